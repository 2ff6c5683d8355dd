# ECO round on the routed database: slew, setup and hold repair on extracted
# parasitics, clock pins over the slew target, incremental routing and fill.
# Reads ECO_INPUT (a routed 5_route.odb) and writes 5_route.odb and
# 5_route.sdc of this flow variant, from which the flow's finish steps run.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source_env_var_if_exists FASTROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_eco_input.spef

proc extracted_parasitics { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc timing_summary { stage } {
  foreach corner {slow fast} {
    set figures {}
    foreach delay {max min} {
      set worst none
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq "none" || $slack < $worst } {
          set worst $slack
        }
      }
      lappend figures $worst
    }
    puts [format "eco %s: %s worst setup slack %s ps, worst hold slack %s ps" $stage $corner {*}$figures]
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

# placement and nets before the changes
proc placement_snapshot { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_snapshot { } {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

extracted_parasitics $spef
timing_summary before

# The global router skips nets that are routed already, but it needs its
# grid before it can follow the changes of the round.
remove_fillers
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set places [placement_snapshot]
set nets [net_snapshot]
global_route -start_incremental

# clock pins over the slew target
# A register far out on a long leaf net sees a slow clock edge. Such a pin
# gets a buffer of its own beside it, fed from the same leaf net.
set clock_slew_target 70.0
set clock_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_SL] 0]
set index 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $clock_slew_target } {
    continue
  }
  puts [format "eco clock pin %s: slew %.1f ps" [get_full_name $pin] $slew]
  insert_buffer -load_pins $pin -buffer_cell $clock_buffer \
    -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
  incr index
}

# slew, setup and hold
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Only new and resized cells may move, so cells that the round left alone
# keep their routing.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [dict exists $places $name] && [dict get $places $name] eq $now } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: [llength $moved] new, moved or resized cells"

# nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net] } {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extracted_parasitics $::env(RESULTS_DIR)/5_eco_output.spef
timing_summary after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
