# clock pins over the slew target on global-route parasitics
# The placement estimate read r06's worst leaf below 40 ps, while global
# route put it at 84 ps at SS (79 ps at TT against 60): the leaf reaches
# seven flops 23 um off on M2 and M3. The slow pins of each leaf get one
# buffer of their own at their centre, fed beside the leaf's driver.
source $::env(HOOK_DIR)/clock_leaves.tcl
set clock_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_SL] 0]
estimate_parasitics -global_routing

set slow [slow_clock_pins 50.0]
set count 0
if { [dict size $slow] > 0 } {
  # the legalizer must be set up before insert_buffer places a cell here, or
  # it stops on a division by zero
  detailed_placement
  global_route -start_incremental
  set count [split_clock_leaves $slow $clock_buffer clock_leaf]
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}
lassign [worst_clock_pin] worst worst_pin
puts [format "clock leaves split after global route: %d, worst clock pin now %.1f ps at %s" $count $worst $worst_pin]
