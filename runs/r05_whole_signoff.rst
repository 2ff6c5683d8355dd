r05 2:1 die, denser grid, threshold ECO, first whole sign-off
=============================================================

Built from commit ``1d53e32`` with ``make gds`` at 8 threads on an empty
build folder: synthesis 5 min, placement 15 min, clock tree 30 min, global
route with repair 32 min, detailed route 2 h 05 min (41.4 GB peak, 0
violations after the last pass; 6,661 after the first reported count shown),
ECO, finish and GDS 12 min. Die 327.78 x 163.89 um.

Global route repair: worst setup +24.6 ps, hold +8.6 ps on the flow's
estimate. ECO round (``flow/eco.tcl``, SPEF per corner): slow setup -0.33 to
+10.1 ps with 51 cells to SLVT on 16 paths and 8 slew drivers to SLVT;
fast hold stayed at -13.1 ps on the implementation SDC.

Whole ``signoff run signoff/canberra_fs.toml --record`` (74 min, -j 10):
SIGNOFF FAIL, 19 checks passed; failed rtl, crossings, ir, slack (stale
pending rows and one hold miss), drc, lvs, routing; open clocks, electrical.

::

  setup SS func/shift/capture   +5.671 / +481.06 / +5.671 ps
  hold  SS                      +28.6 ps every mode
  hold  TT                      +15.2 ps every mode
  hold  FF func/capture/shift   +2.3 / +2.3 / -0.9 ps
  IR drop, worst rail           1.31 % (9.18 mV)
  utilisation                   54.13 %
  power                         119.98 mW
  slew                          22 pins at SS up to 341.3 ps
  clock slew                    u_staging.u_fill.entries[3][47] CLK 97.4 ps at TT
  drc                           M2.S.6 533, M3.S.6 2,945, V1.M2.EN.2 29,834, V1.S.3 13
  gds/wires                     12 M2 shapes of the database missing from the GDS
  routing rules                 corner spacing M2..M7, M2 minimum area 35,835
  crossings                     entry pattern read_pointer[6] matches nothing

The rows for setup, output hold in shift, IR drop and the rtl register
mismatch matched nothing and were removed from ``signoff/pending``. The
crossings entry was corrected after the run, and ``signoff run --only
crossings`` on r05 then passed 12 of 12 items (157 s).

Own checks on ``eco/6_final``: scan flushes 16 chains (14 of 980, 2 of 981
flops), pulses pass, reset check passes, floorplan check passes (52.8% of
the core in cells, taps and macros; SLVT 5.7% of 102,623 placed cells).
Clock tree on the routed SPEF::

  clk_core SS 350.8 ps mean, skew 54.8   TT 267.4, 48.0   FF 222.5, 44.8
  clk_fl   SS 359.2 ps mean, skew 31.1   TT 272.1, 25.8   FF 225.1, 24.1

``runs/signoff.csv`` is generated: ``signoff run --record`` (``make signoff``)
wrote it in this run.
