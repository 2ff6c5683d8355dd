# bad input for scripts/check_floorplan.tcl: a placed database with every
# cell moved to SLVT
#   BAD_FROM=build/flow/results/asap7/canberra_fs/base/3_place.odb BAD_TO=build/bad_slvt.odb \
#     openroad -exit -no_init tests/cases/floorplan_slvt.tcl
#   FLOORPLAN_ODB=build/bad_slvt.odb openroad -exit -no_init scripts/check_floorplan.tcl   (must fail)
read_db $::env(BAD_FROM)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(.*_ASAP7_75t)_(R|L)$} [[$inst getMaster] getName] -> stem] } {
    set master [$db findMaster ${stem}_SL]
    if { $master ne "NULL" } {
      $inst swapMaster $master
    }
  }
}
write_db $::env(BAD_TO)
