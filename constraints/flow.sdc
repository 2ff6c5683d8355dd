# clocks
# The first period here is also the one that synthesis maps for.
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fl -period 1000 [get_ports clk_fl]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fl}]
set_clock_uncertainty -setup 75 [get_clocks {hclk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# Implementation times mission mode and shift together. scan_mode and scan_en
# stay free, so scan_clk reaches every register through the clock muxes and
# the shift paths, including those between clock trees, get hold repair.
# scan_clk and the functional clocks never drive one register at the same
# time, since a mux passes only one of them.
set_clock_groups -logically_exclusive -group {clk_core clk_fl hclk} -group scan_clk

# The flow copies this file before reading it, so the shared part is found
# from the project folder.
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : "."}]
source $project/constraints/common.sdc
source /opt/signoff/sdc.tcl

# request, promote, fill and command
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 440 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 440 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# fragment return
set outside [at_mean_arrival clk_fl]
set_input_delay {*}$outside -max 400 $fragment_inputs
set_input_delay {*}$outside -min 0 $fragment_inputs
set_output_delay {*}$outside -max 400 $fragment_outputs
set_output_delay {*}$outside -min 0 $fragment_outputs

# register bus
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1100 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 1100 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# tester
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# In shift every register runs on scan_clk, and the tester also drives and
# strobes the functional ports against it. Only the hold side is given here:
# it makes the registers that launch port paths meet hold against the scan
# clock's mean arrival, while a -max budget would also tighten the reset
# bounds below, which end at the same outputs.
set inputs [concat $core_inputs $fragment_inputs $bus_inputs]
set outputs [concat $core_outputs $fragment_outputs $bus_outputs]
set_input_delay {*}$outside -min 0 -add_delay $inputs
set_output_delay {*}$outside -min 0 -add_delay $outputs

# The resets are asynchronous at the pins. The mission-mode bound of the
# clk_fl period is kept here for the test-mode bypass too, which is the
# tighter of the two.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The capture trigger and domain select enter through the controllers'
# two-flop synchronizers.
set_max_delay 1000 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs

# The zero input delays only give the timer a start for the bounds above, so
# that the synchronizers' first stages count as constrained.
set_input_delay 0 -clock clk_core [concat $resets $test_inputs]

# clk_core and clk_fl are asynchronous. Every path between them ends in a
# two-flop synchronizer or in FIFO words that a synchronized pointer
# qualifies, so it is bounded by the clk_fl period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fl]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fl]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fl] -to [get_clocks clk_core]

# clk_core and hclk are asynchronous. The paths between them are handshake
# toggles into two-flop synchronizers and the words that those toggles
# qualify, so they are bounded by the clk_core period and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Design rule for the repairs: no net drives more than 32 pins. r09's
# placement repair left a BUFx10 driving 64 pins (net14292), whose far pins
# reached 341.1 ps at FF after extraction against the 320 ps slew limit,
# though the repair at global route had seen it within its margin. With the
# load split, each branch keeps its slew well inside the limit after routing.
set_max_fanout 32 [current_design]
