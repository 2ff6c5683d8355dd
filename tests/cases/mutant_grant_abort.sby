# A grant in channel 3 while abort is high ('!abort' stuck at 1 in the
# grant enable, mutant survivor 101) changes nothing that the command unit or
# the intake reads. The enable_high task, 'enable' stuck at 1 in the same
# term, is the failing case that shows the proof can fail.
# The proof is bounded at 12 cycles from reset. abc pdr and k-induction by
# smtbmc with yices did not finish within 30 minutes, with or without the
# asserted invariants, so the age guard after 124 arrivals stays outside it.
# Run from the project root:
# sby -f --prefix build/proofs/grant_abort tests/cases/mutant_grant_abort.sby

[tasks]
stuck_high mutant
enable_high

[options]
mode bmc
depth 12
enable_high: expect fail

[engines]
abc bmc3

[script]
read_slang fs_pkg.sv find_first.sv die_queue.sv die_state.sv channel_select.sv channel_scheduler.sv mutant_grant_abort.sv --top scheduler_view
hierarchy -top scheduler_view
rename scheduler_view gold
read_slang fs_pkg.sv find_first.sv die_queue.sv die_state.sv channel_select.sv channel_scheduler.sv mutant_grant_abort.sv --top scheduler_view
rename -enumerate -pattern grant_enable_% scheduler_view/t:$logic_and scheduler_view/a:src=*channel_select.sv:74.20-74.36 %i
mutant: mutate -mode const1 -module scheduler_view -cell grant_enable_0 -port B -portbit 0
enable_high: mutate -mode const1 -module scheduler_view -cell grant_enable_0 -port A -portbit 0
rename scheduler_view gate
proc
memory_map
flatten gold gate
setundef -zero -init gold gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

[files]
rtl/fs_pkg.sv
rtl/find_first.sv
rtl/die_queue.sv
rtl/die_state.sv
rtl/channel_select.sv
rtl/channel_scheduler.sv
tests/cases/mutant_grant_abort.sv
