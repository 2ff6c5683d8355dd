# port groups
set core_inputs [get_ports {req_valid req_data[*] promote_valid promote_id[*] fill_ready cmd_ready}]
set core_outputs [get_ports {req_ready promote_ready fill_valid fill_data[*] fill_id[*] fill_offset[*] fill_last cmd_valid cmd_data[*]}]
set fragment_inputs [get_ports {frag_valid frag_data[*] frag_slot[*] frag_offset[*]}]
set fragment_outputs [get_ports frag_ready]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set resets [get_ports {core_rst_n fl_rst_n hresetn}]
set test_inputs [get_ports {scan_trigger scan_domain}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memory macros have only a typical Liberty view, so their own arcs carry
# 10% in place of the 5% above.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
