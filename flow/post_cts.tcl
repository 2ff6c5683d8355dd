# every net of a clock's tree, and those among them that drive registers;
# the walk passes the controllers' gate and mux and any clone of them
proc clock_tree_nets { port } {
  set nets [dict create]
  set leaves {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $nets [$net getName]] } {
      continue
    }
    dict set nets [$net getName] 1
    set drives_registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$iterm getIoType] != "INPUT" || [$master isBlock] } {
        continue
      }
      if { [$master isSequential] && ![regexp {^ICG} [$master getName]] } {
        set drives_registers 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    if { $drives_registers } {
      lappend leaves $net
    }
  }
  return [list $nets $leaves]
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# memory clock pins join the nearest leaf net of their own register tree
set block [ord::get_db_block]
set trees [dict create]
foreach port {clk_core clk_fl hclk} {
  dict set trees $port [clock_tree_nets $port]
}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best [$block findNet $net_name]
  set best_distance {}
  dict for {port tree} $trees {
    lassign $tree nets leaves
    if { ![dict exists $nets $net_name] } {
      continue
    }
    foreach net $leaves {
      foreach driver [$net getITerms] {
        if { [$driver getIoType] != "OUTPUT" } {
          continue
        }
        lassign [centre [[$driver getInst] getBBox]] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $best_distance == {} || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  puts [format "memory clock %s/%s on %s, %.1f um from its driver" $inst_name $pin_name \
    [$best getName] [expr { $best_distance == {} ? 0 : $best_distance / 1000.0 }]]
}
estimate_parasitics -placement
repair_clock_nets

# constraints again with the tree in place, then setup and hold repair
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
