set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set core_middle [expr { ($core_left + $core_right) / 2 }]

proc macros_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size { master } {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$cell getWidth] / double($dbu) }] [expr { [$cell getHeight] / double($dbu) }]]
}

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# staging banks: four mirrored pairs flush with the south edge, pins facing
# the pair's own channel; the two middle pairs leave a gap at the core centre
# for the clock controllers
set banks [macros_of fakeram_256x128]
lassign [macro_size fakeram_256x128] bank_width bank_height
set bank_channel 20.0
set clock_gap 24.0
set back_gap [expr { 2 * $halo_x }]
set pair_width [expr { 2 * $bank_width + $bank_channel }]
set pair_left [list \
  [expr { $core_middle - $clock_gap / 2 - 2 * $pair_width - $back_gap }] \
  [expr { $core_middle - $clock_gap / 2 - $pair_width }] \
  [expr { $core_middle + $clock_gap / 2 }] \
  [expr { $core_middle + $clock_gap / 2 + $pair_width + $back_gap }]]

foreach {west east} $banks pair {0 1 2 3} {
  set x [lindex $pair_left $pair]
  place_macro -macro_name $west -location [list $x $core_bottom] -orientation MY
  place_macro -macro_name $east -location [list [expr { $x + $bank_width + $bank_channel }] $core_bottom] -orientation R0
}

# queue memories: west edge, pins facing east, channels 0-3 above 4-7
set queues [macros_of fakeram_256x64]
lassign [macro_size fakeram_256x64] queue_width queue_height
set queue_gap [expr { 2 * $halo_y }]
set queue_bottom [expr { ($core_bottom + $core_top - $queue_gap) / 2 - $queue_height }]
place_macro -macro_name [lindex $queues 1] -location [list $core_left $queue_bottom] -orientation MY
place_macro -macro_name [lindex $queues 0] -location [list $core_left [expr { $queue_bottom + $queue_height + $queue_gap }]] -orientation MY

# fragment lanes: a row in the north-east below the port register band,
# pins facing west, lane 3 flush with the east edge
set lanes [macros_of fakeregfile_64x64]
lassign [macro_size fakeregfile_64x64] lane_width lane_height
set north_band 20.0
set lane_channel 12.0
set lane_bottom [expr { $core_top - $north_band - $lane_height }]
set x [expr { $core_right - $lane_width }]
foreach lane [lreverse $lanes] {
  place_macro -macro_name $lane -location [list $x $lane_bottom] -orientation R0
  set x [expr { $x - $lane_width - $lane_channel }]
}

# keep-outs around every macro
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo_dx [expr { round($halo_x * $dbu) }]
    set halo_dy [expr { round($halo_y * $dbu) }]
    odb::dbBox_create $inst $halo_dx $halo_dy $halo_dx $halo_dy
    $inst setPlacementStatus FIRM
  }
}

# soft blockages at the mouths of the bank channels, so that the placer
# leaves the wiring between the channel and the fill port a clear way out
set mouth 5.0
foreach pair {0 1 2 3} {
  set x [expr { [lindex $pair_left $pair] + $bank_width + $halo_x }]
  set y [expr { $core_bottom + $bank_height }]
  create_blockage -soft -region [list $x [expr { $y - $mouth }] \
    [expr { $x + $bank_channel - 2 * $halo_x }] [expr { $y + $mouth }]]
}
