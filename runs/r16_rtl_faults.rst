r16: layout of the RTL of f48da80
=================================

r16 is ``make signoff`` on a clean checkout of ``f48da80`` with an empty
``build/``, at the flow's 8 threads, with no other run of the flow on the
machine. ``f48da80`` changes the RTL for five faults seen at the ports
(settings written during ``core_rst_n``, the waiter order and the rate on
the fill port, a fragment after a page's 128th, and the readies in the
first clk_core cycle of ``core_rst_n``), and carries the flow of r15 with
the hold margin of ``b5561e2`` and the clock tree hook of ``30f35fd``, which
had not been routed before. The bench's new checks of those faults, the
interface and specification text and the own check ``make
check-fill-rate`` came after ``f48da80`` and change no input of the layout.

Stages
------

From the flow's logs. Simulations and the mutants check of the bench
shared the machine during detailed routing.

.. list-table::
   :header-rows: 1

   * - step
     - r16
     - r15
   * - synthesis (yosys, database)
     - 8 min 9 s, 31 s; 101,443 cells, 26,069 um2
     - 9 min 14 s, 33 s; 96,150 cells
   * - floorplan, placement
     - 3 min 12 s, 24 min 23 s
     - 3 min 4 s, 20 min 57 s
   * - clock tree and repair
     - 28 min 13 s, 3.0 GB; 6,311 hold buffers (776 s)
     - 23 min 31 s, 2.8 GB; hold margin 10 ps
   * - global route and repair
     - 24 min 12 s, 4.5 GB; 21 setup and 422 hold buffers (535 s); setup +25.0 ps, hold +15.0 ps; no overflow
     - 58 min 56 s, 4.4 GB; 3,295 hold buffers
   * - detailed route
     - 2 h 25 min 54 s, 41.6 GB
     - 2 h 15 min 46 s, 40.8 GB

Clock tree step, on the placement estimate: clk_core's registers' mean
arrival 349.8 ps and clk_fl's 350.2 ps (hook's own print on a fresh
estimate).

Detailed routing, markers and time of each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - r16
     - r15
   * - pin access
     - 8:31
     - 8:29
   * - 0
     - 31,138, 42:02
     - 30,409, 43:12
   * - 1
     - 4,267, 49:50
     - 4,103, 43:55
   * - 2
     - 3,117, 27:44
     - 3,132, 21:56
   * - 3
     - 76, 13:51
     - 99, 12:16
   * - 4
     - 0, 0:52
     - 5, 5, 0 in three passes

Wire after detailed routing: 831,075 um (M2 121,458, M3 243,438, M4
170,552, M5 122,629, M6 153,788, M7 19,207).

The synthesized netlist is 5.5% larger than r15's, mostly from the drain's
second search per slot and bank pair (32 searches of 32 bits). At placement
the drain's candidate registers had +4.8 ps at SS on the placement
estimate, and the worst clk_core path (-66.9 ps) ran from the request
intake's pin register into its write buffer, as before. At global route
the repair's last worst endpoint was ``u_staging.u_drain.slot_ready[5]``, at
the 25 ps margin.

ECO round and finish
--------------------

The ECO round took 2 min 58 s (extraction), 2 min 3 s (clock step), 6 min
9 s (repair step) and 2 min 15 s (extraction). Its own figures:

::

  eco before: slow worst setup slack 4.000022 ps, worst hold slack 28.886587 ps
  eco before: fast worst setup slack 254.830276 ps, worst hold slack 2.425587 ps
  eco setup round 0: 4 paths, 23 cells to SLVT
  eco hold: 46 cells to RVT on hold paths, 0 kept for setup
  eco after: slow worst setup slack 7.387868 ps, worst hold slack 28.886587 ps
  eco after: fast worst setup slack 254.830276 ps, worst hold slack 7.112005 ps

The GDS was written 4 h 24 min 54 s after the make started.

Own checks on the finished layout
---------------------------------

From the make's log, beside the sign-off run:

::

  clock_tree: clk_core slow, 14651 sinks, insertion mean 347.3 ps, ... skew 56.4 ps
  clock_tree: clk_fl slow, 959 sinks, insertion mean 344.5 ps, ... skew 26.5 ps
  clock_tree: clk_core typical, ... insertion mean 264.6 ps, ... skew 48.9 ps
  clock_tree: clk_fl typical, ... insertion mean 260.1 ps, ... skew 19.9 ps
  clock_tree: clk_core fast, ... insertion mean 219.9 ps, ... skew 45.6 ps
  clock_tree: clk_fl fast, ... insertion mean 214.8 ps, ... skew 16.1 ps
  pulses: fast PASS
  pulses: timed PASS
  reset_x: PASS, 24 control output bits known in 917 samples
  scan: PASS, 16 chains over 2595 shifts
  ok    utilization 53.8% (cells and taps 14206 um2, macros 13577 um2, core 51615 um2)
  ok    SLVT 5833 of 108651 cells, 5.4%
  ok    16 chains of 980 to 981 flops, spread 0.1%

The clock tree check passed at every corner. The new hook's chains hold on
routed parasitics: clk_fl's mean insertion delay at SS is 344.5 ps, where
r11's routed tree gave 356.3 ps.

Sign-off run
------------

``signoff run signoff/canberra_fs.toml --record -j 10`` on the ECO round's
database, beside the route check step. Lines from its log:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 87 s
  PASS  structure    7 of 7 items passed, 112 s
  PASS  design       14 of 14 items passed, 134 s
  PASS  placement    4 of 4 items passed, 134 s
  PASS  grid         7 of 7 items passed, 207 s
  PASS  crossings    12 of 12 items passed, 360 s
  PASS  bench        18 of 18 items passed, 445 s
  PASS  equiv        6 of 6 items passed, 707 s
  PASS  lvs          7 of 7 items passed, 906 s
  PASS  coverage     3 of 3 items passed, 1180 s
  PASS  macros       15 of 15 items passed, 1446 s
  PASS  power        5 of 5 items passed, 1590 s
  PASS  electrical   19 of 19 items passed, 1727 s
  PASS  parasitics   3 of 3 items passed, 1727 s
  PASS  slack        54 of 54 items passed, 1735 s
  PASS  corners      14 of 14 items passed, 1735 s
  PASS  gatesim      24 of 24 items passed, 2008 s
  PASS  rtl          7 of 7 items passed, 2127 s
  PASS  ir           2 of 2 items passed, 2661 s
  PASS  drc          3 of 3 items passed, 3070 s
  PASS  mutants      2 of 2 items passed, 3420 s
  PASS  exceptions   3 of 3 items passed, 3595 s
  PASS  clocks       27 of 27 items passed, 3595 s
  PASS  constrained  26 of 26 items passed, 3595 s
  PASS  sdc          32 of 32 items passed, 3597 s

  PASS  routing      6 of 6 items passed, 3876 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS canberra_fs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup +7.4 ps (func and capture, SS), +175.3 and
+251.6 ps at TT and FF; shift +503.4, +624.2 and +691.0 ps; hold +28.9,
+19.5 and +10.0 ps (func and capture), +28.9, +19.5 and +6.5 ps (shift);
static IR drop 1.30% (9.12 mV) on the worst rail; workload power 115.6 mW;
101,429 synthesized and 109,380 placed cells; 831,075 um of wire; 0 router
and DRC violations. ``runs/signoff.csv`` holds the 18 figures that the run
recorded.

Views and route check step
--------------------------

The views were written and the view check passed before r16 was stopped.
From the make's log:

::

  views: netlist        PASS  109394 instances, 43 ports, the same cells and connections as build/flow/results/asap7/canberra_fs/eco/6_final.v
  views: liberty_ss     PASS  setup 748 arcs, worst -0.000 ps, hold 748 arcs, worst -0.000 ps, output 744 arcs, worst +0.000 ps; ...
  views: liberty_ff     PASS  setup 748 arcs, worst -0.000 ps, hold 748 arcs, worst +0.000 ps, output 744 arcs, worst +0.000 ps; ...
  views: PASS

The route check step had done 24 of its 32 strips at the stop. It was run
again afterwards on the same database with the command line of its make
rule (two strips side by side, as the step runs when nothing runs beside
it), and took 36 min 18 s at 16.3 GB:

::

  route repair: 0 markers kept, 1580 on the checker's window grids set aside, 0 nets to route again
  route check: no marker left after round 1

No net was routed again and the checked database is byte-identical to the
repair step's (``cmp``), so the sign-off run beside it stands. Every step of
r16's make has thus ended, the route check step in a second call.

Function checks of the later bench
----------------------------------

r16's sign-off ran the bench of ``f48da80``. The bench with the checks of
the five faults (joined into the runs ``reset_core``, ``promote`` and
``errors``) was run on the same RTL with
``signoff run signoff/canberra_fs.toml --only lock,design,bench,coverage,mutants -j 4``:
lock, design, bench (18 of 18), coverage (lines 99.17%, branches 98.78%)
and mutants (27 of 30 caught, control 18 of 20) passed. Survivors: 10, 23
and 29 (all), 101 and 102 (control); the README gives each.
``make check-fill-rate`` on the same RTL:

::

  fill_rate: seed 1 FAIL, random order: 39998 fill beats in 40000 cycles, 0.99995 beats per cycle, 28.801 GB/s at 1.111 ns, 28.799 GB/s at 900 MHz
  fill_rate: seed 2 FAIL, random order: 39999 fill beats in 40000 cycles, 0.99997 beats per cycle, 28.802 GB/s at 1.111 ns, 28.799 GB/s at 900 MHz
  fill_rate: seed 3 pass, random order: 40000 fill beats in 40000 cycles, 1.00000 beats per cycle, 28.803 GB/s at 1.111 ns, 28.800 GB/s at 900 MHz

On the RTL before ``f48da80`` the same run lost 5, 8 and 5 cycles.

