source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set band_height 10.8

set shift [$block findNet scan_shift_enable]
if { $shift == "NULL" } {
  error "scan: no net scan_shift_enable; the flop swap has not run"
}

# scan flops by clock domain, each domain in a serpentine over horizontal
# bands of the core
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [$core yMin]
set core_left [$core xMin]
set by_domain [dict create fl {} core {} ahb {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan: [$inst getName] is not placed; the chains are ordered after global placement"
  }
  set box [$inst getBBox]
  set x [expr { (([$box xMin] + [$box xMax]) / 2 - $core_left) / double($units) }]
  set y [expr { (([$box yMin] + [$box yMax]) / 2 - $core_bottom) / double($units) }]
  set band [expr { int($y / $band_height) }]
  set key [expr { $band % 2 ? -$x : $x }]
  set domain [scan::domain $inst]
  dict set domain_of [$inst getName] $domain
  dict lappend by_domain $domain [list $band $key $inst]
}

# The domains follow one another as fl, core, ahb, so a chain that changes
# clock tree does so only between clk_core and one of the others.
set order {}
foreach domain {fl core ahb} {
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $by_domain $domain]]] {
    lappend order [lindex $entry 2]
  }
}
set total [llength $order]
if { $total < $chain_count } {
  error "scan: only $total scan flops for $chain_count chains"
}

# Follow buffers from a net towards its loads while it feeds only one.
proc scan_forward { net } {
  while { 1 } {
    set sinks [scan::loads $net]
    if { [llength $sinks] != 1 || [llength [$net getBTerms]] > 1 } {
      return $net
    }
    set cell [[lindex $sinks 0] getInst]
    if { ![scan::is_buffer $cell] } {
      return $net
    }
    set net [[$cell findITerm Y] getNet]
  }
}

# net that only this sink uses
proc scan_exclusive { net sink } {
  set sinks [concat [scan::loads $net] [$net getBTerms]]
  return [expr { [llength $sinks] == 1 }]
}

# Sink that a scan output's chain should drive, past the output buffers that
# feed only this port: the port itself or the input of the first of them.
proc scan_output_sink { bterm } {
  set sink $bterm
  set net [$bterm getNet]
  while { [scan_exclusive $net $sink] } {
    set source [scan::driver $net]
    if { $source == "" || ![scan::is_buffer [$source getInst]] } {
      break
    }
    set sink [[$source getInst] findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

proc scan_place_at { inst neighbour } {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setOrient [$neighbour getOrient]
  $inst setPlacementStatus PLACED
}

proc scan_place_at_pin { inst bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A port that switches needs a buffer of its own, and the ports of new chains
# have none yet.
proc scan_port_buffer { name master input output } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# chains
# Chain i takes the next share of the serpentine order, so lengths differ by
# at most one flop. A negative-level latch on the launching flop's clock holds
# its data for half a cycle wherever the chain changes clock tree.
set report {}
set lockups 0
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
  set members [lrange $order $start [expr { $start + $length - 1 }]]
  incr start $length
  set first [lindex $members 0]
  set last [lindex $members end]
  set flavour [scan::flavour [[$first getMaster] getName]]
  set and_master [$db findMaster AND2x2_ASAP7_75t_$flavour]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]

  # scan_in, gated so that it reaches the chain only in shift
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [scan_forward [$in_port getNet]]
  if { $port_net == [$in_port getNet] } {
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    scan_place_at_pin [scan_port_buffer "u_scan_in_buffer_$chain" $buffer_master $port_net $buffered] $in_port
    set port_net $buffered
  }
  set head [odb::dbInst_create $block $and_master "u_scan_in_gate_$chain"]
  set head_net [odb::dbNet_create $block "scan_in_gated_$chain"]
  [$head findITerm A] connect $port_net
  [$head findITerm B] connect $shift
  [$head findITerm Y] connect $head_net
  scan_place_at $head $first
  set previous_net $head_net
  set previous {}
  set names {}

  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    if { $previous != {} && [dict get $domain_of [$previous getName]] != [dict get $domain_of [$inst getName]] } {
      set latch_flavour [scan::flavour [[$previous getMaster] getName]]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$latch_flavour] "u_scan_lockup_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      scan_place_at $latch $previous
      lappend names [$latch getName]
      set previous_net $latch_net
      incr lockups
    }
    $si connect $previous_net
    lappend names [$inst getName]
    set previous $inst
    set previous_net [[$inst findITerm QN] getNet]
  }

  # scan_out, gated so that it stays low outside shift
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set sink [scan_output_sink $out_port]
  set old_net [$sink getNet]
  set tail [odb::dbInst_create $block $and_master "u_scan_out_gate_$chain"]
  set tail_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$tail findITerm A] connect $previous_net
  [$tail findITerm B] connect $shift
  [$tail findITerm Y] connect $tail_net
  scan_place_at $tail $last
  $sink disconnect
  if { $sink == $out_port } {
    set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
    scan_place_at_pin [scan_port_buffer "u_scan_out_buffer_$chain" $buffer_master $tail_net $buffered] $out_port
    $sink connect $buffered
  } else {
    $sink connect $tail_net
  }

  # the tie cell that held the output low, once nothing else uses it
  if { $old_net != "NULL" && [llength [scan::loads $old_net]] == 0 && [llength [$old_net getBTerms]] == 0 } {
    set source [scan::driver $old_net]
    if { $source != "" } {
      odb::dbInst_destroy [$source getInst]
    }
    odb::dbNet_destroy $old_net
  }

  lappend report [list $chain $length $names]
}

# every scan flop must now be on a chain
set loose 0
foreach inst $order {
  if { [[$inst findITerm SI] getNet] == [[$inst findITerm QN] getNet] } {
    incr loose
  }
}
if { $loose > 0 } {
  error "scan: $loose scan flops are left off the chains"
}

# chain list for the shift simulation and the floorplan checks
set lengths [lmap entry $report { lindex $entry 1 }]
set file [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
foreach entry $report {
  lassign $entry chain length names
  puts $file "chain $chain flops $length elements [llength $names]"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
