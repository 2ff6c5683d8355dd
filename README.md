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
| setup, clk_core, slow corner, placed | -55 ps at placement | -60.6 ps (ideal clock), +1.1 ps after the tree | r02 |
| setup, clk_fl, slow corner, placed | -50 ps at placement | +114.3 ps | r02 |
| setup, hclk, slow corner, placed | met | +782.5 ps | r02 |
| insertion delay, clk_core / clk_fl | 350 ps mean | 412.8 / 411.4 ps | r02 (`scripts/check_clock_tree.tcl`) |
| skew, clk_core / clk_fl | 80 ps | 92.3 / 39.7 ps | r02 |
| utilization of the core | 54% | 52.1% placed, 53.7% after the tree | r02 |
| SLVT share of cells | 35% | 7.6% | r02 |
| scan chains | 16, within 5% | 16 of 972 or 973 flops | r02 (`scripts/check_scan.sh`) |
| cells | about 50,000 | 92,562 synthesized | r02 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 17 | `signoff --only mutants` |
| coverage, lines and branches | 90% | passes | `signoff --only coverage` |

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
