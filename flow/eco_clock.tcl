# ECO round, clock step: on the routed database's extracted parasitics,
# the clock pins over ECO_CLOCK_SLEW_TARGET (slow corner) get a buffer of
# their own for each leaf, which is placed with the old cells locked and
# routed incrementally. Global-route parasitics read r06's worst clock pin
# at 84.2 ps at SS and 79.2 ps at TT, against 60 ps at TT. This step runs
# before the repair step, whose hold repair must see the final clock.
# With ECO_REROUTE at 0 it only reports them. Reads ECO_INPUT and
# ECO_SPEF, writes ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HOOK_DIR)/eco_common.tcl
source $::env(HOOK_DIR)/clock_leaves.tcl
eco_read

lassign [worst_clock_pin] worst worst_pin
puts [format "eco clock: worst clock pin %.1f ps at %s" $worst $worst_pin]
set slow [slow_clock_pins $::env(ECO_CLOCK_SLEW_TARGET)]
if { [dict size $slow] > 0 && !$::env(ECO_REROUTE) } {
  puts "eco clock: [dict size $slow] leaves over $::env(ECO_CLOCK_SLEW_TARGET) ps left as they are, since ECO_REROUTE is 0"
} elseif { [dict size $slow] > 0 } {
  set before [eco_snapshot]
  remove_fillers
  global_route -start_incremental
  # The legalizer must be set up before insert_buffer places a cell, or it
  # stops on a division by zero; with every cell locked nothing moves.
  eco_legalize $before
  set clock_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_SL] 0]
  set count [split_clock_leaves $slow $clock_buffer eco_clock_leaf]
  puts "eco clock: $count leaves split"
  global_connect
  eco_legalize $before
  eco_route $before $::env(REPORTS_DIR)/5_4_clock_drc.rpt
} else {
  puts "eco clock: no clock pin over $::env(ECO_CLOCK_SLEW_TARGET) ps"
}
orfs_write_db $::env(ECO_OUTPUT)
