# openroad -exit -no_init scripts/check_floorplan.tcl
# FLOORPLAN_ODB names the database (default: the placed one), FLOW_CONFIG the
# flow settings. Any miss gives exit status 1.

set project [file normalize [file join [file dirname [info script]] ..]]
set odb_file [expr { [info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) \
  : "$project/build/flow/results/asap7/canberra_fs/base/3_place.odb" }]
set config_file [expr { [info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) \
  : "$project/flow/config.mk" }]

set misses 0
proc miss { message } {
  global misses
  incr misses
  puts "MISS  $message"
}
proc pass { message } {
  puts "ok    $message"
}

# flow settings
if { ![file readable $config_file] } {
  puts "MISS  cannot read $config_file"
  exit 1
}
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $handle
proc setting { name } {
  global settings
  if { [dict exists $settings $name] } {
    return [dict get $settings $name]
  }
  return ""
}

foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if { [setting $name] == $wanted } {
    pass "$name = $wanted"
  } else {
    miss "$name is '[setting $name]', wanted $wanted"
  }
}

if { ![file readable $odb_file] } {
  puts "MISS  cannot read $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# outline: 2:1, long edge north
set ratio [expr { double([$die dx]) / [$die dy] }]
if { abs($ratio - 2.0) <= 0.001 } {
  pass [format "die %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
} else {
  miss [format "die %.2f x %.2f um, ratio %.4f, wanted 2:1 with the long edge north" [um [$die dx]] [um [$die dy]] $ratio]
}

# utilization: cells, taps and macros over the core. The band is 2 points
# either way, since repair buffering moves the placed cell area by a few
# percent from one netlist to the next while the core stays fixed.
set target 54.0
set tolerance 2.0
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set summary [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if { abs($utilization - $target) <= $tolerance } {
  pass $summary
} else {
  miss "$summary, wanted $target +/- $tolerance"
}
set placed [expr { $unplaced == 0 }]

# threshold voltage: SLVT at most 35% of the standard cells
set slvt_limit 35.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] } {
    incr cells
    if { $flavour eq "SL" } {
      incr slvt
    }
  }
}
set share [expr { $cells > 0 ? 100.0 * $slvt / $cells : 100.0 }]
set summary [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
if { $cells > 0 && $share <= $slvt_limit } {
  pass $summary
} else {
  miss "$summary, limit $slvt_limit%"
}

# macros: count, grid, inside the core, keep-outs
set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach {master count} {fakeram_256x128 8 fakeram_256x64 2 fakeregfile_64x64 4} {
  set found 0
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $master } {
      incr found
    }
  }
  if { $found == $count } {
    pass "$count x $master"
  } else {
    miss "$found x $master, wanted $count"
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    miss "$name is not fixed"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    miss "$name is off the manufacturing grid"
  }
  if { [$box xMin] < $core_left || [$box yMin] < $core_bottom \
    || [$box xMax] > $core_right || [$box yMax] > $core_top } {
    miss "$name is not inside the core"
  }
  set halo [$inst getHalo]
  if { $halo == "NULL" || [$halo xMin] < $halo_x || [$halo xMax] < $halo_x \
    || [$halo yMin] < $halo_y || [$halo yMax] < $halo_y } {
    miss "$name has no keep-out of [setting MACRO_ROWS_HALO_X] by [setting MACRO_ROWS_HALO_Y] um"
  }
}
set keep_out_hits 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set outer [$macro getBBox]
    if { [$box xMax] > [$outer xMin] - $halo_x && [$box xMin] < [$outer xMax] + $halo_x \
      && [$box yMax] > [$outer yMin] - $halo_y && [$box yMin] < [$outer yMax] + $halo_y } {
      incr keep_out_hits
      if { $keep_out_hits <= 5 } {
        miss "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if { $keep_out_hits == 0 } {
  pass "no cell in a macro keep-out"
} elseif { $keep_out_hits > 5 } {
  miss "[expr { $keep_out_hits - 5 }] more cells in macro keep-outs"
}

# side of the core that a macro's signal pins face
proc pin_side { inst } {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
    incr count
  }
  set box [$inst getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  return [expr { $sum / $count < $middle ? "west" : "east" }]
}

proc macros_of { master } {
  global macros
  set found {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $master } {
      lappend found $inst
    }
  }
  return $found
}

proc by_x { a b } {
  return [expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }]
}

# staging banks: pairs by hierarchical name, flush with the south edge, pins
# facing the pair's own channel
set banks [lsort -command by_x [macros_of fakeram_256x128]]
set names [lsort -dictionary [lmap inst $banks { $inst getName }]]
set flush 1
foreach inst $banks {
  if { [[$inst getBBox] yMin] != $core_bottom } {
    miss "bank [$inst getName] is not flush with the south core edge"
    set flush 0
  }
}
if { $flush } {
  pass "staging banks flush with the south edge"
}
foreach {west east} $banks {
  set pair_names [lsort -dictionary [list [$west getName] [$east getName]]]
  set index [lsearch -exact $names [lindex $pair_names 0]]
  if { $index % 2 != 0 || [lindex $names [expr { $index + 1 }]] != [lindex $pair_names 1] } {
    miss "banks [$west getName] and [$east getName] side by side are not one bank pair"
    continue
  }
  set channel [um [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
  if { [pin_side $west] == "east" && [pin_side $east] == "west" && $channel > 0 } {
    pass [format "bank pair %s: pins face a %.1f um channel" [lindex $pair_names 0] $channel]
  } else {
    miss "bank pair [lindex $pair_names 0]: pins face [pin_side $west] and [pin_side $east], channel $channel um"
  }
  set mouth 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage isSoft] && [$box xMin] >= [[$west getBBox] xMax] && [$box xMax] <= [[$east getBBox] xMin] \
      && [$box yMin] < [[$west getBBox] yMax] && [$box yMax] > [[$west getBBox] yMax] } {
      set mouth 1
    }
  }
  if { !$mouth } {
    miss "bank pair [lindex $pair_names 0]: no soft blockage at the channel mouth"
  }
}

# queue memories: west edge, pins facing east
foreach inst [macros_of fakeram_256x64] {
  if { [[$inst getBBox] xMin] == $core_left && [pin_side $inst] == "east" } {
    pass "queue memory [$inst getName] on the west edge, pins east"
  } else {
    miss "queue memory [$inst getName] is not on the west edge with pins east"
  }
}

# fragment lanes: north-east, pins facing west
set middle_x [expr { ($core_left + $core_right) / 2 }]
set middle_y [expr { ($core_bottom + $core_top) / 2 }]
foreach inst [macros_of fakeregfile_64x64] {
  set box [$inst getBBox]
  if { [$box xMin] > $middle_x && [$box yMin] > $middle_y && [pin_side $inst] == "west" } {
    pass "fragment lane [$inst getName] in the north-east, pins west"
  } else {
    miss "fragment lane [$inst getName] is not in the north-east with pins west"
  }
}

# ports: sides, and the north order west to east
proc side_of { bterm } {
  global die
  set box [$bterm getBBox]
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return inside
}

set north_groups {req_ promote_ fill_ cmd_ frag_}
set south_patterns {ahb_* scan_* clk_core clk_fl hclk core_rst_n fl_rst_n hresetn}
set extent [dict create]
set bus_bits [dict create]
set side_misses 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    miss "port $name is not placed"
    incr side_misses
    continue
  }
  set side [side_of $bterm]
  set wanted ""
  foreach prefix $north_groups {
    if { [string match "$prefix*" $name] } {
      set wanted north
      set box [$bterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      if { [dict exists $extent $prefix] } {
        lassign [dict get $extent $prefix] low high
        dict set extent $prefix [list [expr { min($low, $x) }] [expr { max($high, $x) }]]
      } else {
        dict set extent $prefix [list $x $x]
      }
      if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
        dict lappend bus_bits $bus [list $bit $x]
      }
    }
  }
  foreach pattern $south_patterns {
    if { [string match $pattern $name] } {
      set wanted south
    }
  }
  if { $wanted == "" } {
    miss "port $name belongs to no edge in the pin plan"
    incr side_misses
  } elseif { $side != $wanted } {
    miss "port $name is on the $side edge, wanted $wanted"
    incr side_misses
  }
}
if { $side_misses == 0 } {
  pass "every port on its edge"
}
set order_ok 1
foreach first [lrange $north_groups 0 end-1] second [lrange $north_groups 1 end] {
  if { ![dict exists $extent $first] || ![dict exists $extent $second] } {
    miss "north group $first or $second has no ports"
    set order_ok 0
  } elseif { [lindex [dict get $extent $first] 1] >= [lindex [dict get $extent $second] 0] } {
    miss "north group $first does not end west of $second"
    set order_ok 0
  }
}
dict for {bus bits} $bus_bits {
  set previous -1
  foreach entry [lsort -integer -index 0 $bits] {
    if { [lindex $entry 1] <= $previous } {
      miss "bus $bus is not in bit order west to east"
      set order_ok 0
      break
    }
    set previous [lindex $entry 1]
  }
}
if { $order_ok } {
  pass "north order west to east: request, promote, fill, command, fragment return"
}

# supply: block pins on M8 and M9 only, no signal wire above M7
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    miss "no supply net $net_name"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if { $layers == {M8 M9} } {
    pass "$net_name pins on M8 and M9"
  } else {
    miss "$net_name pins on '$layers', wanted M8 and M9"
  }
}
set high_wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7 } {
      incr high_wires
    }
  }
}
if { $high_wires == 0 } {
  pass "no signal wire above M7"
} else {
  miss "$high_wires signal wire shapes above M7"
}

# scan chains, once stitched: from each scan_in through SI pins to scan_out
proc sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

# next scan flop or scan_out port, through buffers, inverters, lockup
# latches and the two-input gates that hold the test ports off in mission mode
proc follow { net } {
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "SI" } {
        return [list flop $inst]
      }
      if { [regexp {^(BUF|INV|HB|DLL|AND2)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

set chain_lengths {}
set stitched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si != "NULL" && [$si getNet] != "NULL" } {
    set stitched 1
    break
  }
}
if { !$placed } {
  puts "note  the database is not placed, so chains and wires are not judged"
} elseif { !$stitched } {
  miss "no scan flop has its SI connected: the chains are not stitched"
} else {
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port == "NULL" } {
      miss "no port scan_in\[$chain\]"
      continue
    }
    set length 0
    set next [follow [$port getNet]]
    while { [lindex $next 0] == "flop" } {
      incr length
      set qn [[lindex $next 1] findITerm QN]
      if { $qn == "NULL" || [$qn getNet] == "NULL" || $length > 100000 } {
        set next {}
        break
      }
      set next [follow [$qn getNet]]
    }
    if { [lindex $next 0] != "port" || [lindex $next 1] != "scan_out\[$chain\]" } {
      miss "chain $chain from scan_in\[$chain\] does not end on scan_out\[$chain\]"
    }
    lappend chain_lengths $length
  }
  if { [llength $chain_lengths] == 16 } {
    set longest [tcl::mathfunc::max {*}$chain_lengths]
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    set spread [expr { $longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0 }]
    if { $shortest > 0 && $spread <= 5.0 } {
      pass [format "16 chains of %d to %d flops, spread %.1f%%" $shortest $longest $spread]
    } else {
      miss [format "chains of %d to %d flops, spread %.1f%%, wanted within 5%%" $shortest $longest $spread]
    }
  }
}

# supply pins: every cell and macro on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } continue
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $kind } {
      if { $unconnected < 5 } {
        miss "[$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
      }
      incr unconnected
    }
  }
}
if { $unconnected == 0 } {
  pass "every supply pin on a supply net of its kind"
} elseif { $unconnected > 5 } {
  miss "[expr { $unconnected - 5 }] more supply pins on no supply net"
}

if { $misses > 0 } {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
