# clock cells ahead of the tree on SLVT, fixed in place
# The controllers' gate and mux come from the RTL in RVT, and the insertion
# budget leaves them about 90 ps. The tree builder clones a gate or mux and
# moves it to the centre of its sinks unless its placement is fixed. They get
# dont_touch after the tree, because the builder stops (ODB-0370) on a
# dont_touch cell whose pins it has to reconnect.
set db [ord::get_db]
set block [ord::get_db_block]
set pending {}
foreach port {clk_core clk_fl hclk scan_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen [dict create]
set ::clock_cells {}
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
    if { [regexp {^(ICG|AO22)} [$master getName]] && ![$inst isFixed] } {
      $inst setPlacementStatus FIRM
      lappend ::clock_cells [$inst getName]
      puts "clock cell [$inst getName] fixed in place"
    }
    foreach output [$inst getITerms] {
      if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}

# controller flops leave the clock pins' nets
# With these flops beside the gate, the builder splits each pin's net into a
# gate branch and a register branch and puts two buffers ahead of the gate.
# The pin then drives the gate alone, and the flops get their own branch,
# balanced to the tree, once the tree is built.
set ::controller_clock_pins {}
foreach port {clk_core clk_fl} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm getIoType] != "INPUT" || ![$master isSequential] || [regexp {^ICG} [$master getName]] } {
      continue
    }
    lappend ::controller_clock_pins [list $port [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "controller clock pins taken off the tree: [llength $::controller_clock_pins]"

# memory clock pins leave the tree builder's sinks
# The builder puts every memory on one macro tree, clocked well ahead of the
# registers, and hold repair then runs out of buffers. The pins are taken off
# here and joined to the register tree once the tree is built.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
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

# trunk layers
# Nets between clock buffers route on M6 and M7, the layers that the clock
# wire estimate assumes. Leaf nets stay on the signal layers.
set_routing_layers -clock M6-M7
