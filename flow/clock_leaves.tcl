# Clock leaves whose sinks see a slow edge get a buffer of their own for
# those sinks, at their centre (split_clock_leaves says what feeds it).
# Used after global route (global-route parasitics) and in the ECO round
# on the routed database (extracted parasitics). The caller sets up the
# legalizer and starts incremental global routing before
# split_clock_leaves.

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

# One buffer for each leaf's slow pins; returns the number of buffers.
# Where the leaf's driver is a buffer, the new buffer is a copy of it fed
# from the driver's own input net, so that the pins keep the leaf's
# arrival. In series behind the leaf, as r08 had it, a 1-pin split added
# about 58 ps of insertion delay and broke the port registers' skew
# limit. Behind any other driver (a clock gate or an inverter) the new
# buffer stays in series, since a copy there would change the clock's
# gating or its sense.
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
    set leaf [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    lassign [clock_leaf_source $leaf] parent_net driver_master
    set cell $buffer_cell
    if { $parent_net ne "" } {
      set cell [lindex [get_lib_cells */[$driver_master getName]] 0]
    }
    insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] \
      -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
    # insert_buffer appends a number to the names it is given, so the new
    # buffer is found as the driver of the pins' new net
    set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    $new_net setSigType CLOCK
    set buffer [[lindex [clock_net_driver $new_net] 0] getInst]
    if { $parent_net ne "" } {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $parent_net
      puts [format "clock leaf %s: %d pins on %s, a copy of its %s fed from %s" \
        $net [llength $pins] [$buffer getName] [$driver_master getName] [$parent_net getName]]
    } else {
      puts [format "clock leaf %s: %d pins on %s in series, since its driver is no buffer" \
        $net [llength $pins] [$buffer getName]]
    }
    incr index
  }
  return $index
}

# The input net and master of a leaf net's driver (odb objects) where that
# driver is a buffer with one input A; otherwise two empty strings.
proc clock_leaf_source { net } {
  foreach iterm [clock_net_driver $net] {
    set master [[$iterm getInst] getMaster]
    set input [[$iterm getInst] findITerm A]
    if { [string match BUFx* [$master getName]] && $input ne "NULL" && [$input getNet] ne "NULL" } {
      return [list [$input getNet] $master]
    }
  }
  return [list "" ""]
}

# the output pins that drive a net, as odb iterms
proc clock_net_driver { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  return $drivers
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
