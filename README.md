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

The picture is r09's routed GDS, signal metal M2 to M7, drawn by `make layout-image`.

The block is **not signed off**. The last whole `signoff run` read r09,
the routed database after its ECO round built with the flow of `923c895`
(RTL of `2abf1b4`), on commit `6956eb1`, and ended SIGNOFF FAIL on one
class: 7 pins of one 64-load net over the 320 ps slew limit, up to 341.1 ps
at FF (`runs/r09_leaf_copy.rst`, listed in `signoff/pending`). Its clocks check passed 27 of 27 items: the clk_core port registers lie within 31.1 ps of their mean, against 55.55 ps.
r08's whole run, on the flow of `c63caa9`, ended SIGNOFF OPEN on the clocks
check alone: one clk_core port register 57.86 ps from the port registers'
mean against 55.55 ps, behind a clock-leaf buffer in series that r09 feeds
beside the leaf's driver (`runs/r08_rebuild.rst`). The table gives each target with its
best measured figure and the run and commit that measured it; "r06 ECO"
and "r06 router" are the whole runs of r06's ECO variant and of its
router's database (a scratch configuration that names that database). The RTL was frozen at `d69e463` and changed once since, at
`2abf1b4`, for review finding R23 (`ahb_hreadyout` high in reset, as
AHB-Lite requires). Any further RTL change needs a reason from a report, a
review or a failing test.

| target | limit | measured | run, commit |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: electrical only (7 pins of one net over the slew limit, pending); 27 checks pass. r08: OPEN on clocks only | r09 whole run, `6956eb1`; r08, `ab30528` |
| fill bandwidth, pages back to back | 28.8 GB/s | 28.803 GB/s | r06 ECO, bench `test=workload` |
| fill bandwidth, pages interleaved | recorded | 23.014 GB/s | r06 ECO, bench `test=interleaved` |
| promote to `cmd_valid` | 8 cycles | 7 cycles | bench `test=promote`, in CI |
| die outline | 2:1, long edge north | 327.78 x 163.89 um | r06 ECO |
| die area | at most 53,720 um2 | 53,719.9 um2 | r06 ECO |
| utilization of the core | 54% | 54.13% routed (sign-off), 52.8% cells, taps and macros (floorplan check) | r05, `1d53e32` |
| routed setup, func / shift / capture, SS | 0 | +19.8 / +508.4 / +19.8 ps, TNS 0 | r06 ECO |
| routed setup, TT and FF | 0 | func +153.7 / +219.8 ps, shift +627.9 / +693.9 ps, capture as func | r06 ECO |
| routed hold, SS / TT / FF | 0 | func and capture +31.0 / +20.0 / +10.0 ps; shift +31.0 / +20.0 / +4.7 ps (-3.3 ps at FF before the ECO round) | r06 ECO; r06 router |
| routed setup and hold, r09 | 0 | setup func and capture +14.6 / +144.6 / +208.9 ps, shift +503.9 / +624.6 / +691.3 ps; hold func and capture +34.0 / +20.6 / +10.0 ps, shift +34.0 / +20.6 / +8.2 ps (SS / TT / FF), TNS 0 | r09 whole run, `6956eb1` |
| routed setup and hold, r08 | 0 | setup func and capture +13.3 / +138.8 / +203.6 ps, shift +503.9 / +624.6 / +691.3 ps; hold func and capture +33.7 / +18.7 / +7.7 ps, shift +33.7 / +20.3 / +6.7 ps (SS / TT / FF) | r08 slack check, `c63caa9` |
| insertion delay at SS, clk_core / clk_fl | 350 ps | r09: 350.5 / 336.1 ps on routed parasitics (TT 266.1 / 252.4, FF 220.4 / 207.2) | r09, `scripts/check_clock_tree.tcl` |
| skew, clk_core / clk_fl, SS | 80 ps | r09: 49.7 / 41.2 ps (TT 42.7 / 32.2, FF 39.3 / 27.6); r08: 76.1 / 41.2 ps | r09, `scripts/check_clock_tree.tcl` |
| port skew | 50 ps clk_fl, 55.55 ps clk_core (5% of the period) | r09: clk_core 31.1 ps, clk_fl 36.2 ps at SS, none over at any corner (r08: clk_core 57.86 ps) | r09 whole run |
| slew | 320 ps | r09: 7 pins of one net over, worst 341.1 ps at FF (r08: none over, worst 311.9 ps) | r09 whole run; r08 whole run |
| clock pin slew | 60 ps at TT | r09: worst 22.5 ps at TT, none over | r09 whole run |
| static IR drop per rail | 2% | VDD 1.13% (7.88 mV), VSS 1.30% (9.12 mV) | r09 whole run |
| DRC, routing rules, LVS | pass | drc 3 of 3, routing 6 of 6, lvs 7 of 7 | r09 whole run |
| equivalence, gate simulation, rtl, grid, placement, macros, power, corners, parasitics, constraints, exceptions, crossings, electrical | pass | pass | r09 whole run |
| workload power | recorded | 115.6 mW | r09 whole run |
| SLVT share of cells | 35% | 8.35%, 8,567 of 102,657 instances | r09 netlist |
| scan chains | 16, within 5% | 16 chains of 980 to 981 flops, all flushed | r09 netlist (`scripts/check_scan.sh`) |
| capture pulses per trigger | 2 in the selected domain, at the functional period within the skew, high at least 40% | 2, none in the other domain; timed at SS and FF: 1.1110 ns (clk_core) and 1.0000 ns (clk_fl), high at least 52.6% / 52.9% at SS and 50.3% at FF, 133 of 133 instances annotated | r09 (`scripts/check_pulses.sh`, untimed and `--timed`) |
| view check | pass | 18 of 18 items | r09 views (`make check-views`) |
| control outputs known after reset | all | all 24 bits | synthesized netlist of the frozen RTL, rerun at r09 (`scripts/check_reset_x.sh`) |
| cells | about 50,000 | 96,150 synthesized, 102,657 in the routed netlist | r09 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20; the survivors are listed below | `signoff run --only lock,design,bench,coverage,mutants` on `d83d443`; CI runs it |
| coverage, lines / branches | 90% | 99.17% / 98.77% | same run |

## Status

Closed: the specification, interface and review table; both protocol models;
the RTL at full size; the testbench (coverage and mutants passing, in CI);
the three-mode constraints; the flow to a routed database and a GDS; routed
setup and hold in every mode and corner; clock pin slew and port skew
(r09); static IR drop; drc, routing rules and lvs; the view writer and view check; the timed pulse
check; the scan, reset and floorplan checks.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- Slew (r09): 7 pins of `net14292`, the far loads of a 64-load net driven
  by `place14293` (BUFx10, SLVT already), reach 341.1 ps at FF, 326.9 ps at
  TT and 324.6 ps at SS against 320 ps. r08 routed the same net at
  306.1 ps. The cure is a fanout limit at the placement repair or buffer
  insertion on the routed database; neither has been run.
- clk_fl's mean insertion delay at SS is 336.1 ps on routed parasitics
  against 350 ps (r09, whose tree is r08's; r06: 340.3 ps). The own
  clock-tree check passes it within its 40 ps tolerance.
- The ECO round does not insert buffers on the routed database: the
  detailed router over r06's routed die for 10 changed nets held 41.1 GB at
  30% of its first pass at 8 threads, against the machine's 48 GB
  (`runs/r06_closure.rst`); full detailed routing of r09 peaked at 41.6 GB
  (2 h 18 min). It swaps thresholds only.
- r09 is r08's build continued from its clock-tree database; no run has
  gone from an empty build folder to SIGNOFF PASS. Release 1.0 has not been
  made: `signoff run --release` was stopped once the whole run's
  electrical check had failed.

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
