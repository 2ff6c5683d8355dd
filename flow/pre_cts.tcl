# clock cells ahead of the tree on SLVT
# The controllers' gate and mux come from the RTL in RVT. The insertion
# budget leaves them about 90 ps, so they take the SLVT cell of the same size.
set db [ord::get_db]
set pending {}
foreach port {clk_core clk_fl hclk scan_clk} {
  lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
}
set seen [dict create]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$iterm getIoType] != "INPUT" || ![regexp {^(ICG|AO22|BUF|INV)} [$master getName]] } {
      continue
    }
    if { [regexp {^(.*)_R$} [$master getName] -> base] } {
      $inst swapMaster [$db findMaster ${base}_SL]
      puts "clock cell [$inst getName] now ${base}_SL"
    }
    foreach output [$inst getITerms] {
      if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}

# memory clock pins leave the tree builder's sinks
# The builder puts every memory on one macro tree, clocked well ahead of the
# registers, and hold repair then runs out of buffers. The pins are taken off
# here and joined to the register tree's leaf nets once the tree is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [llength $::memory_clock_pins]"
