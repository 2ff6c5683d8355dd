# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fl -period 1000 [get_ports clk_fl]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fl}]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# Mission mode holds scan_mode and scan_en low, which selects the functional
# clock at every clock mux and the functional data at every scan flop.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs, trigger and domain select have no effect with scan_mode
# low (the controllers hold their synchronizers clear), so they are tied here.
set_case_analysis 0 [get_ports {scan_in[*] scan_trigger scan_domain}]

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

# register bus
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1100 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 1100 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# The resets are asynchronous at the pins and reach only their reset
# synchronizers here. They are bounded by the fastest receiving clock (clk_fl)
# and need no hold check, because the synchronizer resolves any arrival.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clk_core and clk_fl are asynchronous. Every path between them ends in a
# two-flop synchronizer on a Gray pointer or reset, or in FIFO words that the
# synchronized pointer qualifies, so it is bounded by the clk_fl period and
# has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fl]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fl]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fl] -to [get_clocks clk_core]

# clk_core and hclk are asynchronous. The paths between them are handshake
# toggles into two-flop synchronizers and the settings and snapshot words that
# those toggles qualify, so they are bounded by the clk_core period and have no
# hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
