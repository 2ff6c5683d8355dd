# Reads the strip reports of flow/route_check.tcl on ROUTE_REPAIR_INPUT,
# sets aside the checker's artifacts, and routes the signal nets of every
# other marker again: their wires are removed and the detailed router runs
# on the routed database, which keeps the other nets' wires. Writes the
# markers kept to ROUTE_REPAIR_REPORT and, when ROUTE_REPAIR_REROUTE is 1
# and a net was routed again, the database to ROUTE_REPAIR_OUTPUT.
read_db $::env(ROUTE_REPAIR_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# strip reports
# A marker with an edge within 0.1 um of the checker's window grid is an
# artifact of the window edge. On r12's routed database every one of 283
# markers in two strips lay on that grid, and sign-off's routing check on
# the same layout reported none of them.
proc near_grid { value origin step } {
  set offset [expr { ($value - $origin) % $step }]
  return [expr { min($offset, $step - $offset) <= 100 }]
}
# With a second grid (ROUTE_CHECK_PREFIX names the reports of each), a
# marker is kept when either grid finds it away from its own window edges;
# the grids lie half a window apart, so every marker is away from one of them.
set kept {}
set kept_keys [dict create]
set artifacts 0
set grid [$block getGCellGrid]
set grid_x [lindex [$grid getGridX] 0]
set grid_y [lindex [$grid getGridY] 0]
foreach prefix $::env(ROUTE_CHECK_PREFIX) {
for { set strip 0 } { $strip < $::env(ROUTE_CHECK_STRIPS) } { incr strip } {
  set report ${prefix}_$strip.rpt
  if { ![file exists $report.count] } {
    error "route repair: strip $strip was not checked to the end ($report.count is missing)"
  }
  set in [open $report.count]
  set fields [gets $in]
  close $in
  if { [llength $fields] != 5 || [llength [lsearch -all -not -regexp $fields {^[0-9]+$}]] > 0 } {
    error "route repair: $report.count reads '$fields', not x0 x1 step count shift"
  }
  lassign $fields x0 x1 step count shift
  set origin_x [expr { $grid_x + $shift }]
  set origin_y [expr { $grid_y + $shift }]
  set markers {}
  if { $count > 0 } {
    set in [open $report]
    set marker {}
    while { [gets $in line] >= 0 } {
      if { [regexp {^violation type: (.*)$} $line -> type] } {
        if { $marker ne {} } {
          lappend markers $marker
        }
        set marker [dict create type $type srcs {} boxes {}]
      } elseif { [regexp {^\s*srcs: (.*)$} $line -> sources] } {
        dict set marker srcs $sources
      } elseif { [regexp {^\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} \
                    $line -> bx0 by0 bx1 by1 layer] } {
        dict lappend marker boxes [list $layer {*}[lmap v [list $bx0 $by0 $bx1 $by1] \
          { expr { round($v * $dbu) } }]]
      } elseif { [string trim $line] ne "" } {
        error "route repair: unparsed line in $report: $line"
      }
    }
    if { $marker ne {} } {
      lappend markers $marker
    }
    close $in
  }
  if { [llength $markers] != $count } {
    error "route repair: $report holds [llength $markers] markers, its check counted $count"
  }
  foreach marker $markers {
    lassign [lindex [dict get $marker boxes] 0] layer bx0 by0 bx1 by1
    if { [near_grid $bx0 $origin_x $step] || [near_grid $bx1 $origin_x $step]
         || [near_grid $by0 $origin_y $step] || [near_grid $by1 $origin_y $step] } {
      incr artifacts
    } elseif { ![dict exists $kept_keys [list [dict get $marker type] {*}[lindex [dict get $marker boxes] 0]]] } {
      dict set kept_keys [list [dict get $marker type] {*}[lindex [dict get $marker boxes] 0]] 1
      lappend kept $marker
    }
  }
}
}

# nets to route again
set nets [dict create]
set out [open $::env(ROUTE_REPAIR_REPORT) w]
foreach marker $kept {
  lassign [lindex [dict get $marker boxes] 0] layer bx0 by0 bx1 by1
  puts $out [format "%s on %s at (%.3f, %.3f) - (%.3f, %.3f) um: %s" [dict get $marker type] $layer \
    [expr { $bx0 / double($dbu) }] [expr { $by0 / double($dbu) }] \
    [expr { $bx1 / double($dbu) }] [expr { $by1 / double($dbu) }] [dict get $marker srcs]]
  set signal 0
  foreach source [dict get $marker srcs] {
    if { ![regexp {^net:(.*)$} $source -> name] } {
      continue
    }
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets $name $net
      set signal 1
    }
  }
  if { !$signal } {
    puts $out "  no signal net to route again"
  }
}
close $out
puts "route repair: [llength $kept] markers kept, $artifacts on the checker's window grids set aside,\
 [dict size $nets] nets to route again"

if { $::env(ROUTE_REPAIR_REROUTE) && [dict size $nets] > 0 } {
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # On the routed database each of the router's passes visits the whole die:
  # r13's repair of one net took 40 and 42 min at 42 GB for passes 0 and 1.
  # The router's last pass is ROUTE_REPAIR_END_ITER (1 gives two passes),
  # and the strip check of the next round judges the result.
  set_thread_count $::env(ROUTE_REPAIR_THREADS)
  detailed_route -output_drc $::env(ROUTE_REPAIR_DRC) -verbose 1 \
    -droute_end_iter $::env(ROUTE_REPAIR_END_ITER)
  write_db $::env(ROUTE_REPAIR_OUTPUT)
}
