proc expand_ports { names } {
  set ports {}
  foreach name $names {
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base low high] } {
      for { set bit $low } { $bit <= $high } { incr bit } {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

# north edge, west to east, in the hub's order
set north [expand_ports {
  req_valid req_ready req_data[0:63]
  promote_valid promote_ready promote_id[0:8]
  fill_valid fill_ready fill_data[0:255] fill_id[0:8] fill_offset[0:6] fill_last
  cmd_valid cmd_ready cmd_data[0:63]
  frag_valid frag_ready frag_data[0:255] frag_slot[0:2] frag_offset[0:6]
}]

# south edge, west: registers and test
set south_west [expand_ports {
  ahb_hsel ahb_haddr[0:11] ahb_htrans[0:1] ahb_hwrite ahb_hsize[0:2] ahb_hwdata[0:31]
  ahb_hready ahb_hreadyout ahb_hrdata[0:31] ahb_hresp
  scan_mode scan_en scan_trigger scan_domain scan_in[0:15] scan_out[0:15]
}]

# south edge, centre: clocks and resets at the clock controllers
set south_centre {clk_core clk_fl hclk scan_clk core_rst_n fl_rst_n hresetn}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr { [$die yMax] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]

# pins sit on M5 tracks (pitch 0.048, offset 0.012)
set track 0.048
proc on_track { x } {
  return [expr { 0.012 + 0.048 * round(($x - 0.012) / 0.048) }]
}

set inset 4.0
set north_pitch [expr { $track * floor(($core_right - $core_left - 2 * $inset) / [llength $north] / $track) }]
set x [expr { $core_left + $inset }]
foreach port $north {
  place_pin -pin_name $port -layer M5 -location [list [on_track $x] $die_top] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr { $x + $north_pitch }]
}

set south_pitch [expr { 12 * $track }]
set x [expr { $core_left + $inset }]
foreach port $south_west {
  place_pin -pin_name $port -layer M5 -location [list [on_track $x] $die_bottom] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr { $x + $south_pitch }]
}

set clock_pitch [expr { 24 * $track }]
set x [expr { ($core_left + $core_right) / 2 - 3 * $clock_pitch }]
foreach port $south_centre {
  place_pin -pin_name $port -layer M5 -location [list [on_track $x] $die_bottom] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr { $x + $clock_pitch }]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 1 "ports without a place in the pin plan: $unplaced"
}
