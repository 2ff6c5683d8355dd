# feed points for the static IR check, printed as the [power] sources of
# signoff/canberra_fs.toml: each rail has bumps on a 50 um grid (VSS offset
# by half a pitch), and each bump's 16 um pad feeds the nearest M9 strap of
# its net at five points under the pad
#   FEED_ODB=build/flow/results/asap7/canberra_fs/eco/6_final.odb openroad -exit -no_init scripts/feed_points.tcl
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]

foreach {name offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  if {[llength $straps] == 0} { error "no M9 strap on $name" }

  set points {}
  for {set x $offset} {$x < $width} {set x [expr {$x + 50.0}]} {
    for {set y $offset} {$y < $height} {set y [expr {$y + 50.0}]} {
      set best {}
      foreach strap $straps {
        lassign $strap strap_x low high
        if {$y < $low || $y > $high} continue
        if {$best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} { set best $strap }
      }
      if {$best eq ""} { error "no $name strap reaches y $y" }
      foreach step {-6 -3 0 3 6} {
        lappend points [format {["M9", %.2f, %.2f]} [lindex $best 0] [expr {$y + $step}]]
      }
    }
  }
  puts "sources.$name = \[\n  [join $points ",\n  "]\n\]"
}
