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

The block is **not signed off**. The last whole `signoff run` read r06's
routed database after its ECO round and failed only the clocks check, on
the two items of `signoff/pending`; it was cut off by the loss of its
machine before its routing and record checks ended. r06 was built from the
RTL of `2abf1b4` and the flow of `545be5a`, and its ECO round (threshold
swaps only) ran with the flow of `c63caa9`. r08 is r07's flow (clock leaves within 15 um, a leaf split after global
route) rebuilt from an empty build folder with the flow of `c63caa9`, routed, ECO'd and written to GDS; its slack check passed 54 of 54
items and its clocks check failed only one clk_core port register, 57.86 ps
against 55.55 ps in func and capture, while r06's two clock items are gone
there (`runs/r08_rebuild.rst`). Its whole run on a clean checkout of `ab30528` ended SIGNOFF OPEN: every check passed but clocks, which failed only on that register, listed in `signoff/pending`. The table gives each target with its
best measured figure and the run and commit that measured it. "r06 ECO" is
the whole run of the ECO variant, "r06 router" the whole run of the
router's database before the ECO round (a scratch configuration that names
that database). The RTL was frozen at `d69e463` and changed once since, at
`2abf1b4`, for review finding R23 (`ahb_hreadyout` high in reset, as
AHB-Lite requires). Any further RTL change needs a reason from a report, a
review or a failing test.

| target | limit | measured | run, commit |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: clocks only, on one clk_core port register (pending); 27 checks pass | r08 whole run, `ab30528` |
| fill bandwidth, pages back to back | 28.8 GB/s | 28.803 GB/s | r06 ECO, bench `test=workload` |
| fill bandwidth, pages interleaved | recorded | 23.014 GB/s | r06 ECO, bench `test=interleaved` |
| promote to `cmd_valid` | 8 cycles | 7 cycles | bench `test=promote`, in CI |
| die outline | 2:1, long edge north | 327.78 x 163.89 um | r06 ECO |
| die area | at most 53,720 um2 | 53,719.9 um2 | r06 ECO |
| utilization of the core | 54% | 54.13% routed (sign-off), 52.8% cells, taps and macros (floorplan check) | r05, `1d53e32` |
| routed setup, func / shift / capture, SS | 0 | +19.8 / +508.4 / +19.8 ps, TNS 0 | r06 ECO |
| routed setup, TT and FF | 0 | func +153.7 / +219.8 ps, shift +627.9 / +693.9 ps, capture as func | r06 ECO |
| routed hold, SS / TT / FF | 0 | func and capture +31.0 / +20.0 / +10.0 ps; shift +31.0 / +20.0 / +4.7 ps (-3.3 ps at FF before the ECO round) | r06 ECO; r06 router |
| routed setup and hold, r08 | 0 | setup func and capture +13.3 / +138.8 / +203.6 ps, shift +503.9 / +624.6 / +691.3 ps; hold func and capture +33.7 / +18.7 / +7.7 ps, shift +33.7 / +20.3 / +6.7 ps (SS / TT / FF) | r08 slack check, `c63caa9` |
| insertion delay at SS, clk_core / clk_fl | 350 ps | r08: 350.1 / 336.0 ps on routed parasitics (TT 265.7 / 252.3, FF 220.1 / 207.1); r06: 351.0 / 340.3 ps | r08 and r06 ECO, `scripts/check_clock_tree.tcl` |
| skew, clk_core / clk_fl, SS | 80 ps | r08: 76.1 / 41.2 ps (TT 62.1 / 32.3, FF 54.4 / 27.7); r06: 54.9 / 59.5 ps | r08 and r06 ECO, `scripts/check_clock_tree.tcl` |
| port skew | 50 ps clk_fl, 55.55 ps clk_core (5% of the period) | r08: clk_fl passes; clk_core 57.86 ps at SS in func and capture, one register behind the leaf split (r06: clk_fl 50.08 ps) | r08 clocks check, `c63caa9`; r06 ECO |
| slew | 320 ps | no pin over the limit at any corner | r06 ECO |
| clock pin slew | 60 ps at TT | r08: none over (worst clock pin 39.8 ps at SS on extracted parasitics); r06: 15 clk_core pins over, worst 76.2 ps | r08 clocks check, `c63caa9`; r06 ECO |
| static IR drop per rail | 2% | VDD 1.13% (7.88 mV), VSS 1.30% (9.12 mV) | r08 whole run |
| DRC, routing rules, LVS | pass | drc 3 of 3, routing 6 of 6, lvs 7 of 7 | r08 whole run |
| equivalence, gate simulation, rtl, grid, placement, macros, power, corners, parasitics, constraints, exceptions, crossings, electrical | pass | pass | r06 ECO |
| workload power | recorded | 115.6 mW | r08 whole run |
| SLVT share of cells | 35% | 8.75%, 8,984 of 102,691 instances | r06 ECO netlist |
| scan chains | 16, within 5% | 16 chains of 980 to 981 flops, all flushed | r06 ECO netlist (`scripts/check_scan.sh`) |
| capture pulses per trigger | 2 in the selected domain, at the functional period within the skew, high at least 40% | 2, none in the other domain; timed at SS and FF: 1.1110 ns (clk_core) and 1.0000 ns (clk_fl), high at least 52.7% / 52.9% at SS and 50.3% at FF, 131 of 131 instances annotated | r06 router (`scripts/check_pulses.sh`, untimed and `--timed`) |
| view check | pass | 18 of 18 items | r06 ECO views (`make check-views`) |
| control outputs known after reset | all | all 24 bits | r05 final netlist (`scripts/check_reset_x.sh`) |
| cells | about 50,000 | 96,150 synthesized, 102,691 in the routed netlist | r06 ECO |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20; the survivors are listed below | `signoff run --only lock,design,bench,coverage,mutants` on `d83d443`; CI runs it |
| coverage, lines / branches | 90% | 99.17% / 98.77% | same run |

## Status

Closed: the specification, interface and review table; both protocol models;
the RTL at full size; the testbench (coverage and mutants passing, in CI);
the three-mode constraints; the flow to a routed database and a GDS; routed
setup and hold in every mode and corner; slew; static IR drop; drc,
routing rules and lvs; the view writer and view check; the timed pulse
check; the scan, reset and floorplan checks.

Open, each with its figure in `signoff/pending`:

- clk_core port skew (r08): `u_staging.u_fill.entries[1][144]` is clocked
  57.86 ps after the port registers' mean at SS, against 55.55 ps, because
  the leaf split after global route put a buffer in series before it. r08
  has no clock pin over 60 ps at TT (r06: 15, up to 76.2 ps) and clk_fl's
  port skew passes (r06: 50.08 ps against 50 ps).
- clk_fl's mean insertion delay at SS is 336.0 ps on routed parasitics
  against 350 ps (r08; r06: 340.3 ps).
- The ECO round does not insert buffers on the routed database: the
  detailed router over r06's routed die for 10 changed nets held 41.1 GB at
  30% of its first pass at 8 threads, against the machine's 48 GB
  (`runs/r06_closure.rst`). It swaps thresholds only.
- The whole run of r06's ECO variant did not finish its routing and record
  checks; r08's whole run ended SIGNOFF OPEN on the clk_core port register
  alone. Release 1.0 has not been made.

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
