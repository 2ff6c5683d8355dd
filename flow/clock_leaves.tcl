# Clock leaves whose sinks see a slow edge get a buffer of their own for
# those sinks, at their centre, fed from the leaf net. Used after global
# route (global-route parasitics) and in the ECO round on the routed
# database (extracted parasitics). The caller sets up the legalizer and
# starts incremental global routing before split_clock_leaves.

# clock pins over target_ps, as a dict from leaf net name to pins
proc slow_clock_pins { target_ps } {
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $target_ps } {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend slow $net $pin
    puts [format "clock pin %s at %.1f ps on %s" [get_full_name $pin] $slew $net]
  }
  return $slow
}

# one buffer for each leaf's slow pins; returns the number of buffers
proc split_clock_leaves { slow buffer_cell prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  dict for {net pins} $slow {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      set x [expr { $x + double($pin_x) / $dbu / [llength $pins] }]
      set y [expr { $y + double($pin_y) / $dbu / [llength $pins] }]
    }
    insert_buffer -load_pins $pins -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
    set new_net [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
    $new_net setSigType CLOCK
    incr index
  }
  return $index
}

# the slowest clock pin, as a list of slew and pin name
proc worst_clock_pin {} {
  set worst 0.0
  set worst_pin none
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}
