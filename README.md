# Canberra-FS

Canberra-FS is the flash fill scheduler of a CXL memory expander's DRAM-cache
front end. It queues cache misses per flash die for eight channels of eight
dies, issues array-read and data-out commands to the flash back end, collects
the returned page fragments in eight 4 KB staging slots and streams each page
to the DRAM cache as 128 fill beats of 256 bits. It is one flat ASAP7 block
with 14 memory macros, implemented at 900 MHz in mission, scan shift and
at-speed capture modes with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![layout](runs/layout.png)

The picture is r10's routed GDS, signal metal M2 to M7, drawn by `make layout-image`.

r10 is the whole flow built by `make gds` from an empty build folder on
commit `30a54c6` (RTL of `2abf1b4`), with a 32-pin fanout limit for the
repairs and clk_fl's delay chain aimed at its routed mean
(`runs/r10_fanout_limit.rst`). The whole `signoff run --record` of r10 on
`30a54c6` ended SIGNOFF PASS, 28 checks passed (46 min, 13.2 GB); the own clock-tree check fails on clk_fl, 81.5 ps of skew at SS against 80 ps, so the block is not yet released. r09 had failed electrical alone, on 7 pins of a
64-load net up to 341.1 ps at FF; r10 has no net over 32 pins and passes
electrical 19 of 19. The table gives each target with its best measured
figure and the run and commit that measured it; "r06 ECO" is the whole run
of r06's ECO variant. The RTL was frozen at `d69e463` and changed once
since, at `2abf1b4`, for review finding R23 (`ahb_hreadyout` high in
reset, as AHB-Lite requires). Any further RTL change needs a reason from a
report, a review or a failing test.

| target | limit | measured | run, commit |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed. r09: FAIL on electrical only | r10 whole run, `30a54c6`; r09, `6956eb1` |
| fill bandwidth, pages back to back | 28.8 GB/s | 28.803 GB/s | r06 ECO, bench `test=workload` |
| fill bandwidth, pages interleaved | recorded | 23.014 GB/s | r06 ECO, bench `test=interleaved` |
| promote to `cmd_valid` | 8 cycles | 7 cycles | bench `test=promote`, in CI |
| die outline | 2:1, long edge north | 327.78 x 163.89 um | r06 ECO |
| die area | at most 53,720 um2 | 53,719.9 um2 | r06 ECO |
| utilization of the core | 54% | 54.13% routed (sign-off), 52.8% cells, taps and macros (floorplan check) | r05, `1d53e32` |
| routed setup, func / shift / capture, SS | 0 | +19.8 / +508.4 / +19.8 ps, TNS 0 | r06 ECO |
| routed setup, TT and FF | 0 | func +153.7 / +219.8 ps, shift +627.9 / +693.9 ps, capture as func | r06 ECO |
| routed hold, SS / TT / FF | 0 | func and capture +31.0 / +20.0 / +10.0 ps; shift +31.0 / +20.0 / +4.7 ps (-3.3 ps at FF before the ECO round) | r06 ECO; r06 router |
| routed setup and hold, r10 | 0 | setup func and capture +14.4 / +174.2 / +246.2 ps, shift +488.3 / +611.7 / +680.5 ps; hold func and capture +34.8 / +20.1 / +10.1 ps, shift +34.8 / +19.0 / +9.4 ps (SS / TT / FF), TNS 0 | r10 whole run, `30a54c6` |
| insertion delay at SS, clk_core / clk_fl | 350 ps | r10: 351.6 / 366.4 ps on routed parasitics; r09: 350.5 / 336.1 ps | r10, r09, `scripts/check_clock_tree.tcl` |
| skew, clk_core / clk_fl, SS | 80 ps | r10: 60.4 / **81.5 ps, over** (clk_fl's reset synchronizer at 415.1 ps); r09: 49.7 / 41.2 ps | r10, r09, `scripts/check_clock_tree.tcl` |
| port skew | 50 ps clk_fl, 55.55 ps clk_core (5% of the period) | r10: clocks check 27 of 27, no port register over at any corner | r10 whole run |
| slew | 320 ps | r10: none over (electrical 19 of 19); r09: 7 pins of one 64-load net over, worst 341.1 ps at FF | r10 whole run; r09 whole run |
| clock pin slew | 60 ps at TT | r10: worst 26.5 ps, none over | r10 whole run |
| static IR drop per rail | 2% | r10: worst rail 1.30% (9.11 mV); r09: VDD 1.13%, VSS 1.30% | r10 whole run; r09 |
| DRC, routing rules, LVS | pass | drc 3 of 3, routing 6 of 6, lvs 7 of 7 | r10 whole run |
| equivalence, gate simulation, rtl, grid, placement, macros, power, corners, parasitics, constraints, exceptions, crossings, electrical | pass | pass | r10 whole run |
| workload power | recorded | 115.3 mW | r10 whole run |
| SLVT share of cells | 35% | 7.87%, 8,143 of 103,434 instances | r10 netlist |
| scan chains | 16, within 5% | 16 chains of 980 to 981 flops, all flushed | r10 netlist (`scripts/check_scan.sh`) |
| capture pulses per trigger | 2 in the selected domain, at the functional period within the skew, high at least 40% | 2, none in the other domain; timed at SS and FF: 1.1110 ns (clk_core) and 1.0000 ns (clk_fl), high at least 52.5% / 53.2% at SS and 50.3% at FF, 133 of 133 instances annotated | r10 (`scripts/check_pulses.sh`, untimed and `--timed`) |
| view check | pass | every item, Liberty within 0.000 ps of flat timing | r10 views (`make check-views`) |
| control outputs known after reset | all | all 24 bits | synthesized netlist of the frozen RTL, rerun at r10 (`scripts/check_reset_x.sh`) |
| cells | about 50,000 | 96,150 synthesized, 103,434 placed in the routed database | r10 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20; the survivors are listed below | `signoff run --only lock,design,bench,coverage,mutants` on `d83d443`; CI runs it |
| coverage, lines / branches | 90% | 99.17% / 98.77% | same run |

## Status

Closed: the specification, interface and review table; both protocol models;
the RTL at full size; the testbench (coverage and mutants passing, in CI);
the three-mode constraints; the flow from an empty build folder to a routed
database and a GDS; the whole `signoff run`, SIGNOFF PASS on r10 with
routed setup and hold in every mode and corner, slew, clock pin slew, port
skew, static IR drop, drc, routing rules and lvs; the view writer and view
check; the timed pulse check; the scan, reset and floorplan checks.

Open:

- The own clock-tree check fails on r10 at SS: clk_fl's window is 81.5 ps
  wide against 80 ps, from 333.6 ps to the reset synchronizer
  `u_fl_reset.u_sync` at 415.1 ps, and its mean is 366.4 ps against
  350 ps. r10's post-clock-tree chain aimed clk_fl 14 ps over the target,
  since r06 and r08 had routed it 11 to 17 ps under their estimate; r10 did
  not drop, so the offset is taken out again (flow after `30a54c6`, not yet
  run). The reset synchronizer sits on a leaf 26 um from the
  clock root that the H-tree reaches from its top; the step that feeds such
  a leaf from the root looked only within 25 um, and looks within 40 um in
  the head's flow, not yet run (`runs/r10_fanout_limit.rst`).
- Release 1.0 has not been made: `signoff run --release` has not run, and
  the flow at the head of the branch, without the clk_fl offset, has not
  been built and signed off.
- The ECO round does not insert buffers on the routed database. Detailed
  routing of r10 held 36 GB from the end of its first pass to its end
  (peak 41.0 GB, 2 h 32 min at 8 threads), and a rerouting ECO on r06 held
  41.1 GB at 30% of its first pass, against the machine's 48 GB
  (`runs/r06_closure.rst`, `runs/r10_fanout_limit.rst`). It swaps
  thresholds only; the fanout limit and the repair margins at global route
  carry slew and hold.
- clk_fl's mean insertion delay: r09 336.1 ps, r10 366.4 ps against 350 ps.

Mutants that survive the bench (r06 RTL), as the mutants check names them:

| mutant | what it changes | evidence |
|---|---|---|
| 101, `!abort` stuck at 1 in channel 3's grant enable (`channel_select`) | a grant in the first cycle of an abort at an idle die rewrites that die's way, waiter flag and working stamp and the channel buffer's die and way, each of which is rewritten before it is read | bounded proof over 12 cycles from reset, `tests/cases/mutant_grant_abort.sby` (11 min 57 s; its `enable_high` case fails in frame 4, as it must). abc pdr and k-induction did not finish within 30 minutes, so the age-guard case after 124 or more arrivals lies outside the bound and rests on the invariants the proof asserts |
| 102, a first-level `node_found` bit stuck at 1 in the drain order's primary search (`find_first`) | the round-robin over staging slots falls to slot 3 when none of slots 0 to 3 is a candidate, so fill beats leave in another slot order, up to one cycle later per wrap | visible at the ports (bench `test=promote` and `test=random` pass on both, with `fill_last` one cycle apart and 59 beats in another order), but only in the slot order and timing that the Canberra-FS interface, Normal operation, leaves open; no test can kill it without a rule the interface does not give |
| 29, the fragment FIFO macro's read enable stuck high | nothing at the read path's outputs | full proof, `tests/cases/mutant_fifo_read_enable.sby` |

The interface gives no order between staging slots that contend for the fill
port, so mutant 102 stays; its table of requests meeting on one resource has
no row for that case.
The block is about 100,000 instances against the 50,000 estimated.

## Use

The test command, which CI runs, is

    make test

It runs `signoff` on the function checks (lock, design, bench, coverage and
mutants), the flow through global placement, `signoff --early` on the placed
database and the floorplan check. `make signoff` builds everything from a
clean checkout to GDS and runs the whole sign-off and the project's own
checks. `make views` writes the hand-off views (GDS, LEF, Liberty per corner,
netlist, SPEF, the three mode SDCs and the pin file) under `build/views`.
`make check-views` reads the views back against the RTL ports, the pin
plan, the netlist and flat timing of the routed database (within 2 ps), and
`make check-pulses` runs the capture pulse check untimed and with SDF at SS
and FF. The view writer, the view check and the scan check ran on r06's
routed database after its ECO round, and the timed pulse check on r06's
routed database before it.
`make model` runs the two Murphi protocol models.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang`), Verilator, Icarus Verilog, KLayout, a Python with the
`klayout` module (`$PYTHON_EXE`, for the view check), SymbiYosys for the
mutant proof, and rumur for the models.
The ASAP7 kit comes from `$PDK_ROOT` and the flow's platform.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the behavioural model of the FIFO macro |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models |
| `constraints/` | SDC for func, shift and capture, and the implementation SDC |
| `flow/` | ORFS configuration and hooks: macros, pins, power grid, scan, clock tree |
| `scripts/` | the project's own checks and the view writer |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | run table and run records |
| `tests/` | bench files of the own checks and their failing inputs |
