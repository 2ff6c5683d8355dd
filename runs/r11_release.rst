r11 release run
===============

r11 is the flow of ``e6ff39f`` (RTL of ``2abf1b4``) from the clock tree
step to the GDS, at 8 threads, followed by ``signoff run --release`` on
``e6ff39f`` and the project's own checks. Against r10 it changes only the
clock tree step's hook, ``flow/post_cts.tcl``:

- clk_fl's delay chain aims at 350 ps again (r10 aimed at 364 ps);
- a leaf of the tree within 40 um of the clock root (25 um in r10) whose
  sinks arrive 20 ps or more after the mean is fed from the root through a
  chain of its own.

Synthesis, floorplan and placement were not run again. Their inputs (the
RTL, ``flow/config.mk``, the constraints and every hook up to placement)
have the same content at ``e6ff39f`` as at r10's ``67b9d4f``, and the flow
runs at a pinned 8 threads, so r11 starts from r10's ``3_place.odb`` (and the
synthesis and floorplan databases beside it), copied with their dates into
the new build folder. The flow then rebuilt every later stage. r11 is
therefore not a build from an empty folder; r10 was, with these stages.

clk_fl's tree
-------------

The clock tree step logged::

  root_clk_core: 2 buffers, mean arrival 349.9 ps against 350.0 ps
  controller_clk_core: 15 buffers, mean arrival 349.4 ps against 349.9 ps
  root_clk_fl: 4 buffers, mean arrival 347.2 ps against 350.0 ps
  feed_clkbuf_leaf_64_fl_clk: 12 buffers, mean arrival 330.4 ps against 347.2 ps
  controller_clk_fl: 15 buffers, mean arrival 346.1 ps against 349.1 ps

The leaf ``clknet_leaf_64_fl_clk`` holds the four flops of the reset
synchronizers ``u_fl_reset.u_sync`` and ``u_core_reset_fl.u_sync``, r10's
latest clk_fl sinks. The clock-tree check, run on r11's clock-tree database
with placement parasitics (a scratch copy of ``scripts/check_clock_tree.tcl``
that also prints each leaf's mean), read:

.. list-table::
   :header-rows: 1

   * - database
     - clk_fl mean at SS
     - earliest to latest sink
     - window
     - leaf 64
   * - r10, clock tree, placement estimate
     - 370.2 ps
     - 338.0 to 418.2 ps
     - 80.3 ps
     - 418.2 ps
   * - r10, routed after its ECO round
     - 366.4 ps
     - 333.6 to 415.1 ps
     - 81.5 ps
     - 415.0 ps
   * - r11, clock tree, placement estimate
     - 365.1 ps
     - 333.2 to 379.0 ps
     - 45.8 ps
     - 351.9 ps
   * - r11, routed after its ECO round
     - 356.3 ps
     - 324.1 to 372.5 ps
     - 48.5 ps
     - 349.7 ps

The chain brought the leaf from 48 ps after the mean to 13 ps before it,
and clk_fl's window from 80.3 to 45.8 ps on the estimate. The mean on the
estimate is 365.1 ps where the chain step logged 347.2 ps; r10 had 370.2
against 364.5 ps. What adds the 18 ps between the chain step and the end of
the clock tree step (r10: 6 ps) has not been found: the chains stay within
1 um of where they were put, and the tree's root buffer output is 4.4 ps
earlier than r10's.

Run time and memory
-------------------

From the flow's logs (``Elapsed time`` and ``Peak memory`` of each step).
The flow from the clock tree step to the GDS took 4 h 17 min 32 s, with a
peak of 41.6 GB in detailed routing. The clock tree and global route steps
shared the machine with a ``signoff run`` on r10 for their first hour.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - synthesis, floorplan, placement
     - not run: r10's databases (6 min 11 s, 1 min 50 s, 13 min 14 s in r10)
     -
   * - clock tree and repair (3,095 hold buffers, 11 setup buffers)
     - 23 min 7 s
     - 2.8 GB
   * - global route and repair (37 slew buffers, 3,263 hold buffers, 1 clock leaf split)
     - 57 min 46 s
     - 4.2 GB
   * - detailed route
     - 2 h 32 min 12 s
     - 41.6 GB
   * - fill cells
     - 35 s
     - 1.3 GB
   * - ECO: extraction, clock step, extraction, repair step
     - 1 min 31 s, 3 min 56 s, 1 min 52 s, 5 min 3 s
     - 1.2, 3.0, 1.2, 3.7 GB
   * - finish: fill, merge, report
     - 22 s, 30 s, 9 min 22 s
     - 1.0, 1.0, 4.9 GB

Global route ended with no overflow on any layer (M2 33.51%, M3 37.11% of
the resource). Its repair ended setup at +25.1 ps on global-route
parasitics (margin 25 ps) and raised hold to +15.0 ps with 3,263 buffers.
The leaf step after it gave three clk_core pins of
``clknet_leaf_847_core_clk`` (66.9 to 67.1 ps at SS) a buffer of their
own; the worst clock pin then read 37.5 ps.

Detailed routing left 40,448, 7,133, 5,485, 198, 4, 1, 1 and 0 markers
after its passes. The process held 28.8 GB ten minutes in, 37.6 GB at the
end of the first pass and 37 to 39 GB to the end, as in r10.

ECO round
---------

The clock step read the worst clock pin at 35.2 ps at SS on extracted
parasitics (``u_fragment_fifo.u_read_side.fetch_tag[0]``) and changed
nothing. The repair step read::

  eco before: slow worst setup slack -1.004530 ps, worst hold slack 27.230301 ps
  eco before: fast worst setup slack 246.548782 ps, worst hold slack 2.669642 ps

swapped 33 cells on 12 setup paths and 4 slew drivers to SLVT, and 51 cells
on hold paths to RVT, and ended::

  eco after: slow worst setup slack 15.796253 ps, worst hold slack 35.407845 ps
  eco after: fast worst setup slack 246.548782 ps, worst hold slack 10.012185 ps
  eco: 0 pins over 300 ps

The routed netlist has 103,318 cells, 8,125 of them SLVT (7.86%).

Release run
-----------

``signoff run signoff/canberra_fs.toml --release -j 10 --out
build/signoff/release``, in a clean worktree of ``e6ff39f`` whose build
folder is a link to this run's, started as soon as the GDS was written,
ended::

  SIGNOFF PASS canberra_fs: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

(59 min 2 s, 11.3 GB, beside the views and own checks.) The record check
passed 20 of 20 against ``runs/signoff.csv``, which holds r10's figures.
Worst slack in ps (report figures ``setup_slack_*`` and ``hold_slack_*``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +15.8 / +173.3 / +247.8
     - +35.4 / +20.0 / +10.0
   * - shift
     - +507.7 / +626.8 / +692.8
     - +35.4 / +20.0 / +8.0
   * - capture
     - +15.8 / +173.3 / +247.8
     - +35.4 / +20.0 / +10.0

TNS is 0 in every mode and corner. Static IR drop: VDD 1.13% (7.89 mV), VSS 1.30% (9.11 mV). Power
115.3 mW on the workload at TT. Slew: none over; worst 298.4 / 260.5 / 255.6 ps at SS / TT / FF; electrical 19 of 19. Clock pin slew:
worst 26.5 ps, none over. Port skew at SS in func: clk_core 28.8 ps, clk_fl 9.9 ps
(r10: 49.3 ps, from the reset synchronizer's late leaf). drc 3 of 3, routing 6 of 6, lvs 7 of 7.
Cells: 96,150 synthesized, 103,318 placed. Mutants 29 of 30 / 18 of 20,
coverage 99.17% / 98.77%.

Own checks
----------

- ``make check-clock-tree``: PASS at SS, TT and FF. clk_core 351.0 ps mean,
  58.8 ps skew at SS; 266.2 ps, 50.1 ps at TT; 220.4 ps, 45.4 ps at FF.
  clk_fl 356.3 ps, 48.5 ps at SS; 267.7 ps, 37.5 ps at TT; 220.2 ps,
  31.4 ps at FF.
- ``make views`` (15 min 48 s, 1.9 GB) and ``make check-views``: 18 of 18
  items pass, each Liberty view within 0.000 ps of flat timing.
- ``make check-pulses``: untimed and timed at SS and FF pass; 131 of 131
  instances and 195 of 195 wires annotated, 0 SDF messages; intervals
  1.1110 ns (clk_core) and 1.0000 ns (clk_fl); high time at least 52.5% /
  52.9% at SS and 50.3% at FF.
- ``make check-scan``: 16 chains of 980 to 981 flops flushed over 2,595
  shifts.
- ``make check-reset-x``: 24 control output bits known in 917 samples.
- ``make check-floorplan`` on the placed database (r10's): pass, 27 items.
- ``make layout-image``: ``runs/layout.png`` from r11's GDS.

Not checked
-----------

The layout was not built from an empty build folder in one run, and
``make signoff`` (the ``--record`` run and the own checks in one make) was
not run on r11; the release run and the own checks were run one by one as
above. ``runs/signoff.csv`` was not renewed from r11. The cause of the
18 ps between the clock tree step's chain log and the clock-tree check on
that step's database is not found. What detailed routing keeps after its
first pass is not found.
