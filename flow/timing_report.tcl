source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
if { [string match "3_*" $::env(REPORT_STAGE)] } {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# worst setup slack per clock at the slow corner
foreach clock {clk_core clk_fl hclk scan_clk} {
  set paths [find_timing_paths -path_delay max -corner slow -path_group $clock -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "WNS $clock: no paths"
    continue
  }
  set path [lindex $paths 0]
  puts [format "WNS %-8s %8.1f ps  %s -> %s" $clock [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_tns
report_worst_slack -min

foreach clock {clk_core clk_fl hclk} {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 5 -format end
  report_checks -path_delay max -corner slow -path_group $clock -fields {slew cap fanout} -digits 1
}
