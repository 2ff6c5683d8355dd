# hand-off views of the routed block, one corner a session:
#   VIEW_CORNER=slow|fast openroad -exit -no_init scripts/write_views.tcl
# The slow session also writes the netlist, LEF, SPEF and GDS copy.
set results $::env(FLOW_RESULTS)
set views build/views
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $views

# libraries of the corner, all three thresholds, and the memories
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    # the kit ships a second, newer SIMPLE file at FF; the flow reads the first
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_2*.lib*]] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib]
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $results/6_final.odb

# parasitics from the routed wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/func.sdc

# A driving cell would be counted into every arc of the timing model, so the
# views are written with ideal drivers.
set_drive 0 [all_inputs]
write_timing_model -library_name canberra_fs_$corner $views/canberra_fs_$corner.lib

if {$corner eq "slow"} {
  write_spef $views/canberra_fs.spef
  write_verilog $views/canberra_fs.v
  write_abstract_lef -bloat_occupied_layers $views/canberra_fs.lef
  file copy -force $results/6_final.gds $views/canberra_fs.gds
  foreach mode {func shift capture} {
    file copy -force constraints/$mode.sdc $views/canberra_fs_$mode.sdc
  }
  file copy -force constraints/common.sdc $views/common.sdc
  file copy -force flow/pins.tcl $views/canberra_fs_pins.tcl
}
