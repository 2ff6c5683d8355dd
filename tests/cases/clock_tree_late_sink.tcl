# one register clocked through eight extra buffers, which breaks the skew window
# CLOCK_TREE_ODB=IN LATE_SINK_ODB=OUT openroad -exit -no_init tests/cases/clock_tree_late_sink.tcl
read_db $::env(CLOCK_TREE_ODB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    set sink [$inst findITerm CLK]
    break
  }
}
puts "late sink [[$sink getInst] getName]"

lassign [[$sink getInst] getLocation] x y
set net [$sink getNet]
for { set index 0 } { $index < 8 } { incr index } {
  set buffer [odb::dbInst_create $block $buffer_master late_sink_buffer_$index]
  set next [odb::dbNet_create $block late_sink_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $next
}
$sink disconnect
$sink connect $net
write_db $::env(LATE_SINK_ODB)
