# clocks
# clk_core and clk_fl reach their domains as bursts of two functional pulses,
# and scan_clk clocks the hclk domain through its test mux.
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fl -period 1000 [get_ports clk_fl]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fl}]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Capture holds scan_mode high and scan_en low, which selects the gated
# functional clock at the controllers' muxes and the functional data at every
# scan flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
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

# register bus and scan inputs
# The hclk domain runs on scan_clk here, so the tester drives and strobes the
# bus with the scan budget.
set outside [at_mean_arrival scan_clk]
set inputs [concat $bus_inputs [get_ports {scan_in[*]}]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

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

# Cross-domain paths are not captured at speed, since only the domain that
# scan_domain selects is pulsed. Between clk_core and clk_fl they keep the
# mission-mode bound of the clk_fl period and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fl]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fl]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fl] -to [get_clocks clk_core]

# Cross-domain paths are not captured at speed, since the hclk domain on
# scan_clk takes no pulse in a burst. Between clk_core and scan_clk they keep
# the bound of the clk_core period and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
