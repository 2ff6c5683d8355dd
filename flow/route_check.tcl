# The detailed router's checker on one vertical strip of a routed database
# (ROUTE_CHECK_ODB), strip ROUTE_CHECK_STRIP of ROUTE_CHECK_STRIPS. The
# router's own count can miss a marker: r12 ended detailed routing with 0,
# and this checker then found one on M4 between VDD and a router patch.
# On the whole die at once it held 42 GB, and a strip of an eighth of the
# die up to 27 GB, so the die is checked in sixteen strips, each in a
# session of its own. Strip edges lie on the checker's window
# grid, seven global-route cells, where its artifacts fall anyway. The
# windows follow the global-route grid, not the strip, so ROUTE_CHECK_GRID
# 1 checks on a second window grid half a window from the first.
read_db $::env(ROUTE_CHECK_ODB)
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_CHECK_THREADS)

set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  error "route check: the database has no global-route grid"
}
set gcells_x [$grid getGridX]
set gcells_y [$grid getGridY]
set origin [lindex $gcells_x 0]
set pitch [expr { [lindex $gcells_x 1] - $origin }]
set step [expr { 7 * $pitch }]

# ROUTE_CHECK_GRID 1 moves the global-route grid, and with it the checker's
# windows, by half a window in x and y (the database is not written), so
# that a marker on the first window grid lies 2 um from the second one.
set grid_index [expr { [info exists ::env(ROUTE_CHECK_GRID)] ? $::env(ROUTE_CHECK_GRID) : 0 }]
if { $grid_index ni {0 1} } {
  error "route check: ROUTE_CHECK_GRID is $grid_index, not 0 or 1"
}
set shift [expr { $grid_index * $step / 2 }]
if { $shift != 0 } {
  set origin_y [lindex $gcells_y 0]
  set pitch_y [expr { [lindex $gcells_y 1] - $origin_y }]
  $grid resetGrid
  $grid addGridPatternX [expr { $origin + $shift }] [llength $gcells_x] $pitch
  $grid addGridPatternY [expr { $origin_y + $shift }] [llength $gcells_y] $pitch_y
  set origin [expr { $origin + $shift }]
}

# strips start and end on window edges, the first at the die's edge
set die [$block getDieArea]
set first [expr { $origin - int(ceil(double($origin - [$die xMin]) / $step)) * $step }]
set windows [expr { int(ceil(double([$die xMax] - $first) / $step)) }]
set strip $::env(ROUTE_CHECK_STRIP)
set strips $::env(ROUTE_CHECK_STRIPS)
if { $strips > $windows } {
  error "route check: $strips strips for $windows windows"
}
set x0 [expr { max($first + ($strip * $windows / $strips) * $step, [$die xMin]) }]
set x1 [expr { min($first + (($strip + 1) * $windows / $strips) * $step, [$die xMax]) }]

file delete $::env(ROUTE_CHECK_REPORT)
drt::check_drc -box [list $x0 [$die yMin] $x1 [$die yMax]] \
  -output_file $::env(ROUTE_CHECK_REPORT) -marker_name route_check
set category [$block findMarkerCategory route_check]
set count [expr { $category eq "NULL" ? 0 : [$category getMarkerCount] }]

# the count file says that the strip was checked to the end
set out [open $::env(ROUTE_CHECK_REPORT).count w]
puts $out "$x0 $x1 $step $count $shift"
close $out
puts "route check: grid $grid_index, strip $strip, x $x0 to $x1, $count markers"
