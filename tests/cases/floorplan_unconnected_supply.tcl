# bad input for scripts/check_floorplan.tcl: a placed database with one
# cell's power pin taken off its net
#   BAD_FROM=build/flow/results/asap7/canberra_fs/base/3_place.odb BAD_TO=build/bad_supply.odb \
#     openroad -exit -no_init tests/cases/floorplan_unconnected_supply.tcl
#   FLOORPLAN_ODB=build/bad_supply.odb openroad -exit -no_init scripts/check_floorplan.tcl   (must fail)
read_db $::env(BAD_FROM)
set inst [lindex [[ord::get_db_block] getInsts] 100]
foreach iterm [$inst getITerms] {
  if { [[$iterm getMTerm] getSigType] eq "POWER" } {
    $iterm disconnect
  }
}
write_db $::env(BAD_TO)
