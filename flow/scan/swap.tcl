source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# plain flops, and any other register that would be left off the chains
set flops {}
set strangers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [scan::twin $master_name] != "" } {
    lappend flops $inst
  } elseif { [regexp {^SDF} $master_name] } {
    error "scan: [$inst getName] is a scan flop already; the swap runs once, on the synthesized netlist"
  } elseif { [regexp {^(DFF|DHL|DLL|ASYNC)} $master_name] } {
    lappend strangers "[$inst getName] ($master_name)"
  }
}
if { [llength $strangers] > 0 } {
  error "scan: [llength $strangers] registers have no scan twin: [lrange $strangers 0 9]"
}
if { [llength $flops] == 0 } {
  error "scan: the design has no DFFHQN flops to swap"
}

# Shift enable for every scan flop. It is scan_en qualified by scan_mode,
# because the test inputs must have no effect in mission mode.
set flavour [scan::flavour [[[lindex $flops 0] getMaster] getName]]
set shift_gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_$flavour] u_scan_shift]
set shift [odb::dbNet_create $block scan_shift_enable]
[$shift_gate findITerm A] connect [[$block findBTerm scan_en] getNet]
[$shift_gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
[$shift_gate findITerm Y] connect $shift

# swap, keeping each register's name
# The controllers' own registers and the synchronizers' first stages stay
# plain. SI is tied to the flop's own output until the chains are stitched.
set swapped 0
set kept 0
foreach inst $flops {
  if { [scan::domain $inst] == "raw" || [scan::is_first_stage $inst] } {
    incr kept
    continue
  }

  set name [$inst getName]
  set master [$db findMaster [scan::twin [[$inst getMaster] getName]]]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block "${name}_qn"]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $shift
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops, $kept kept plain"
