read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] == "CORE_WELLTAP" || [$master isEndCap] } {
    set kind tap
  } elseif { [$master isSequential] } {
    set kind register
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set box [$bterm getBBox]
  puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
