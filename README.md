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

The block is **not signed off**. The table gives each target with the best
measured figure and the run that measured it. The r04 figures come from the
RTL of commit `d69e463` and the flow of commit `a9c0396`. `signoff/pending`
lists every open item with its figure. The RTL is frozen at commit `d69e463`:
a later RTL change needs a reason from a report, a review or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| fill bandwidth, pages back to back | 28.8 GB/s | 28.803 GB/s | bench `test=workload` |
| fill bandwidth, pages interleaved | recorded | 23.014 GB/s | bench `test=interleaved` |
| promote to `cmd_valid` | 8 cycles | 7 cycles | bench `test=promote` |
| placed setup, clk_core, slow corner | -55 ps | -37.1 ps | r04 placement |
| placed setup, clk_fl, slow corner | -50 ps | +149.8 ps | r04 placement |
| placed setup, hclk, slow corner | met | +763.3 ps | r04 placement |
| setup after the tree, clk_core | 0 | +0.4 ps, hold +8.8 ps | r04 clock tree |
| insertion delay, clk_core / clk_fl | 350 ps | 354.4 / 366.4 ps | r04 clock tree, estimated wires |
| skew, clk_core / clk_fl | 80 ps | 52.5 / 39.7 ps | r04 clock tree, estimated wires |
| global route overflow, router markers | 0, 0 | 0, 0 | r04 |
| routed setup, SS, func and capture | 0 | -22.4 ps, 108 endpoints | r04 sign-off |
| routed hold, every mode and corner | 0 | -34.3 ps on `ahb_hrdata` in shift at FF, others met | r04 sign-off |
| slew | 320 ps, clock pins 60 ps at TT | 12 pins up to 340.2 ps; one hclk clock pin at 100.1 ps | r04 sign-off |
| static IR drop per rail | 2% | VDD 3.18%, VSS 5.40% | r04 sign-off |
| DRC, LVS, routing, grid, equivalence, gate simulation, crossings, constraints | pass | pass | r04 sign-off |
| utilization of the core | 54% | 53.97% routed (core 321.30 x 160.65 um) | r04 sign-off |
| SLVT share of cells | 35% | 6.6% | r03 |
| scan chains | 16, within 5% | 16 of 988 or 989 flops, all flushed | r04 final netlist (`scripts/check_scan.sh`) |
| capture pulses per trigger | 2 in the selected domain | 2, none in the other | r04 final netlist (`scripts/check_pulses.sh`) |
| control outputs known after reset | all | all 24 bits | `scripts/check_reset_x.sh` |
| cells | about 50,000 | 95,463 synthesized, 99,942 placed after routing | r04 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 17 | `signoff --only mutants` |
| coverage, lines / branches | 90% | 98.97% / 98.77% | `signoff --only coverage` |

## Status

Closed: the specification, interface and review table; both protocol models;
the RTL at full size; the testbench (twelve runs, coverage and mutants
passing); the three-mode constraints; the flow to a routed database and GDS
with no router marker; LVS, grid, placement, equivalence and gate-level
simulation on the routed block; the insertion-delay, pulse, scan and
floorplan checks.

Open, each with its figure in `signoff/pending`: routed setup (-22.4 ps) and
shift-mode output hold (-34.3 ps) and 12 slew misses, which wait for an ECO
round on the routed database that has not been written yet; one hclk clock
pin over the clock slew limit; static IR drop at
the north-east FIFO macros, which needs grid straps over them; the `rtl`
check's register mismatch in the die queues, whose cause is not found; and
the die outline, which is 325.62 x 164.97 um around a 2:1 core. The sign-off
of r04 ran in four `--only` parts, so no single whole run has given a
verdict. The
block is about 100,000 instances against the 50,000 estimated.

## Use

The test command, which CI runs, is

    make test

It runs `signoff` on the function checks (lock, design, bench, coverage and
mutants), the flow through global placement, `signoff --early` on the placed
database and the floorplan check. `make signoff` builds everything from a
clean checkout to GDS and runs the whole sign-off and the project's own
checks. `make views` writes the hand-off views (GDS, LEF, Liberty per corner,
netlist, SPEF, the three mode SDCs and the pin file) under `build/views`. They were written from the r04 routed database, where the slow and fast
Liberty views, LEF, netlist and SPEF all came out of one session each.
`make model` runs the two Murphi protocol models.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang`), Verilator, Icarus Verilog, KLayout, and rumur for the models.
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
