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
measured figure and the run that measured it; `signoff/pending` lists every
open item.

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
| global route overflow | 0 | 0 | r04 |
| utilization of the core | 54% | 52.1% placed | r02 |
| SLVT share of cells | 35% | 6.6% | r03 |
| scan chains | 16, within 5% | 16 of 988 or 989 flops | r04 placement (`scripts/check_floorplan.tcl`) |
| cells | about 50,000 | 95,463 synthesized, 99,579 after the tree | r04 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 17 | `signoff --only mutants` |
| coverage, lines / branches | 90% | 98.97% / 98.77% | `signoff --only coverage` |

## Use

The test command, which CI runs, is

    make test

It runs `signoff` on the function checks (lock, design, bench, coverage and
mutants), the flow through global placement, `signoff --early` on the placed
database and the floorplan check. `make signoff` builds everything from a
clean checkout to GDS and runs the whole sign-off and the project's own
checks. `make views` writes the hand-off views (GDS, LEF, Liberty per corner,
netlist, SPEF, the three mode SDCs and the pin file) under `build/views`.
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
