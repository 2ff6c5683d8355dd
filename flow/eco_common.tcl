# Steps shared by the ECO round's clock step (flow/eco_clock.tcl) and its
# repair step (flow/eco.tcl): both read a routed database with the SPEF
# that flow/eco_extract.tcl wrote from it, change cells, and route only the
# nets whose pins changed. Nothing here extracts parasitics, so the
# router's patches stay in the database.

proc eco_read { } {
  read_db $::env(ECO_INPUT)
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
  set_thread_count $::env(NUM_CORES)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# every instance's master, location and placement status
proc eco_snapshot { } {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $before
}

# Legalize with every unchanged cell locked, so that only new and resized
# cells move; where a new cell finds no gap, its neighbours may move too.
proc eco_legalize { before } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [$inst getMaster] eq [lindex [dict get $before $name] 0] } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  set locked_failed [catch { detailed_placement } message]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus [lindex [dict get $before $name] 3]
    }
  }
  if { $locked_failed } {
    puts "eco: placement with the old cells locked failed ($message), so they may move"
    detailed_placement
  }
}

# Wires of every net on a new, resized or moved cell are removed, the
# incremental global route ends, and the detailed router routes them.
proc eco_route { before drc_report } {
  set block [ord::get_db_block]
  check_placement -verbose
  set changed_nets [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master x y
      lassign [$inst getLocation] new_x new_y
      if { $master eq [$inst getMaster] && $x == $new_x && $y == $new_y } {
        continue
      }
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed_cells cells new, resized or moved; [dict size $changed_nets] nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
