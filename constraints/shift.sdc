# clocks
# clk_core and clk_fl still run the clock controllers' own registers, which
# sit ahead of the clock muxes.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fl -period 1000 [get_ports clk_fl]

set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fl}]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds scan_mode and scan_en high, which selects scan_clk at every
# clock mux and the scan input at every scan flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# tester
# Every register runs on scan_clk here, so the tester drives and strobes the
# functional ports with the same budget as the scan ports.
set outside [at_mean_arrival scan_clk]
set inputs [concat $core_inputs $fragment_inputs $bus_inputs [get_ports {scan_in[*]}]]
set outputs [concat $core_outputs $fragment_outputs $bus_outputs [get_ports {scan_out[*]}]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# In test mode each reset bypasses its synchronizer and reaches the registers
# of its domain directly. The tester changes it only between scan_clk edges,
# so it has the 6 ns that a scan input has and needs no hold check.
set_max_delay 6000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The capture trigger and domain select are asynchronous to clk_core and clk_fl
# and enter through the controllers' two-flop synchronizers. They are bounded
# by the clk_fl period and need no hold check.
set_max_delay 1000 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs
