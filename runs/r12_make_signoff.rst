r12 make signoff from an empty build folder
============================================

r12 is ``make signoff`` on a clean checkout of ``45b2795`` (flow and
constraints as at the release commit ``e6ff39f``, RTL of ``2abf1b4``) whose
``build/`` was an empty folder, at the flow's pinned 8 threads. The one
change since ``e6ff39f`` is the ``signoff`` target of the Makefile: once
the GDS is written, it starts ``signoff run --record`` and, beside it, the
views with the view check and the other own checks, where it had run them
one after another. The command reads the layout, not the views.

Flow
----

From the flow's logs (``Elapsed time`` and ``Peak memory`` of each step,
and ``.time`` files of the ECO round). The make started at 10:54 and the
GDS was written at 15:46, 4 h 52 min in all.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - synthesis (canonicalize, yosys, database)
     - 17 s, 6 min 46 s, 25 s
     - 0.2, 0.8, 0.9 GB
   * - floorplan (four steps)
     - 2 min 9 s
     - 1.4 GB
   * - placement (five steps)
     - 13 min 52 s
     - 2.4 GB
   * - clock tree and repair
     - 22 min 22 s
     - 2.8 GB
   * - global route and repair (68 slew buffers, 12 setup buffers, 3,286 hold buffers, no leaf split)
     - 59 min 25 s
     - 4.2 GB
   * - detailed route
     - 2 h 39 min 11 s
     - 41.6 GB
   * - fill cells
     - 32 s
     - 1.3 GB
   * - ECO: extraction, clock step, extraction, repair step
     - 1 min 46 s, 4 min 22 s, 1 min 37 s, 5 min 43 s
     - 1.2, 3.0, 1.2, 3.7 GB
   * - finish: fill, merge, report
     - 27 s, 26 s, 9 min 32 s
     - 1.0, 1.0, 4.8 GB

The first four stages of r12 share r11's inputs. Its global placement and
detailed placement databases are byte for byte r10's (``cmp``), but its
clock tree step's chains logged::

  root_clk_core: 2 buffers, mean arrival 349.9 ps against 350.0 ps
  controller_clk_core: 15 buffers, mean arrival 348.2 ps against 349.9 ps
  root_clk_fl: 4 buffers, mean arrival 347.2 ps against 350.0 ps
  feed_clkbuf_leaf_64_fl_clk: 12 buffers, mean arrival 330.4 ps against 347.2 ps
  controller_clk_fl: 15 buffers, mean arrival 346.1 ps against 349.1 ps

where r11 logged 349.4 ps for ``controller_clk_core`` from the same placed
database. The clock tree step does not repeat exactly at a fixed thread
count, so r12 is a layout of its own, not a copy of r11; the cause has not
been looked for.

Global route ended with no overflow on any layer (M2 33.81%, M3 37.63% of
the resource). The leaf step after it found no clock pin to split; the
worst clock pin read 44.7 ps. Detailed routing left 39,650, 7,165, 5,544,
148, 9, 2, 2 and 0 markers after its passes. It held 14.1 GB at 10% of its
first pass (2 min 53 s), 25.9 GB at 20%, 29.3 GB at 30% and 36.8 GB at its
end, and 34 to 37 GB to the end, as in r10 and r11.

ECO round
---------

The clock step read the worst clock pin at 42.2 ps at SS on extracted
parasitics and changed nothing. The repair step read::

  eco before: slow worst setup slack -2.985723 ps, worst hold slack 28.031605 ps
  eco before: fast worst setup slack 234.511627 ps, worst hold slack 1.270151 ps

swapped 14 cells on 8 setup paths and 5 slew drivers to SLVT, and 65 cells
on hold paths to RVT, and ended::

  eco after: slow worst setup slack 10.759727 ps, worst hold slack 34.519775 ps
  eco after: fast worst setup slack 234.511627 ps, worst hold slack 10.083601 ps
  eco: 0 hold endpoints within 10 ps at the slow corner
  eco: 0 hold endpoints within 10 ps at the fast corner
  eco: 0 pins over 300 ps

With no endpoint and no pin left, the round's buffer branch had nothing to
do, so ``ECO_REROUTE = 0`` changed nothing in r12.

Sign-off run
------------

``signoff run signoff/canberra_fs.toml --record -j 10 --out
build/signoff/canberra_fs``, started by the make when the GDS was written
(15:46), ended at 16:52 (1 h 6 min; the whole make 5 h 58 min, peak
41.6 GB in detailed routing)::

  SIGNOFF FAIL canberra_fs (not signed off): 27 passed; failed: routing;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check passed 5 of its 7 items and failed two on one spot::

  fail rules/Lef58EolKeepOut/M4: 1 ... VDD and net17239 at 103.160 92.049 um
  fail rules/Metal_Spacing/M4: 1 ... VDD and net17239 at 103.160 92.049 um

``net17239`` runs from ``place17240`` (a BUFx3 at x = 79.4 um) east to
seven loads at x = 110 to 136 um, and passes a VDD shape on M4 at that
point, over the scan flops of ``g_channel[1].u_scheduler.g_die[5]``. The
detailed router had ended with 0 markers. Neither the cause (why the
router accepts what the check's rule deck rejects there) nor a fix has been
looked into: the run ended 52 minutes before the end of the session, and a
new detailed route takes 2.5 hours. r11, the same flow, passed the routing
check with 0 markers. No pending row was added for it, so ``make signoff``
fails as it should until the marker is gone.

With ``--record`` the command wrote its 18 figures to ``runs/signoff.csv``
in the worktree; that file was not committed, since r12 was not signed
off, and ``runs/signoff.csv`` keeps r10's figures. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func and capture
     - +10.8 / +164.7 / +238.6
     - +34.5 / +20.4 / +10.1
   * - shift
     - +506.8 / +626.0 / +692.4
     - +34.5 / +20.4 / +6.4

TNS is 0 in every mode and corner. Static IR drop: VDD 1.13% (7.89 mV),
VSS 1.30% (9.11 mV). Power 115.4 mW. Slew: none over; worst 294.4 / 266.2 /
261.8 ps at SS / TT / FF. Clock pin slew: worst 36.0 ps. Port skew at SS in
func: clk_core 38.8 ps, clk_fl 9.7 ps. drc 3 of 3, lvs 7 of 7. Cells:
96,150 synthesized, 103,378 placed. Mutants 29 of 30 / 18 of 20, coverage
99.17% / 98.77%.

Own checks
----------

Run by the same make, on r12's routed database after its ECO round:

- ``make check-clock-tree``: PASS at SS, TT and FF. clk_core 352.7 ps mean,
  69.6 ps skew at SS; 267.4 ps, 59.0 ps at TT; 221.4 ps, 53.5 ps at FF.
  clk_fl 354.4 ps, 48.5 ps at SS; 266.2 ps, 37.5 ps at TT; 218.9 ps,
  31.5 ps at FF. The latest clk_core sink is again
  ``u_staging.u_fill.entries[2][212]`` (391.8 ps at SS, 380.3 ps in r11).
- ``make views`` and ``make check-views``: 18 of 18 items pass, each
  Liberty view within 0.000 ps of flat timing. Each corner's view is
  written in an openroad session of its own, from constraints without a
  driving cell on the clock ports.
- ``make check-pulses``: untimed and timed at SS and FF pass; 131 of 131
  instances and 195 of 195 wires annotated, 0 SDF messages; intervals
  1.1110 ns (clk_core) and 1.0000 ns (clk_fl); high time at least 52.5% /
  52.9% at SS and 50.3% at FF.
- ``make check-scan``: 16 chains of 980 to 981 flops flushed over 2,595
  shifts.
- ``make check-reset-x``: 24 control output bits known in 917 samples.
- ``make check-floorplan`` on r12's placed database: pass, 27 items
  (utilization 52.8%, SLVT 6.4% at placement, 16 chains spread 0.1%).

Detailed routing memory
-----------------------

The router's memory was measured again on r11's global-route database
(``base/5_1_grt.odb``), with ``detailed_route -droute_end_iter 1 -verbose 1``
in a scratch session at 3 threads beside r12's first stages, and set against
r11's own detailed route at 8 threads (``DRT-0267`` and the progress lines
of each log):

.. list-table::
   :header-rows: 1

   * - point of the run
     - 3 threads (trial)
     - 8 threads (r11)
   * - after pin access
     - 0.8 GB, 19 min 43 s
     - 1.9 GB, 6 min 50 s
   * - after track assignment
     - 2.4 GB
     - 3.6 GB
   * - 10% of the first pass
     - 12.0 GB, 8 min 47 s
     - 14.2 GB, 3 min 10 s
   * - 20% of the first pass
     - 23.7 GB, 20 min 5 s
     - 25.8 GB, 6 min 54 s

The trial was stopped at 27.5 GB (``ps``), 23 minutes into the pass. With
fewer than half the threads, the router held 8 to 15% less at the same share
of the pass: the memory follows the share of the die that has been routed,
not the number of windows routed at once. Two allocator settings were tried
in the same way. With ``MALLOC_ARENA_MAX=2`` pin access had not ended after
28 minutes (about 50,000 of its groups), as in r06, and the trial was
stopped. A trial with ``MALLOC_MMAP_THRESHOLD_=131072`` was stopped in pin
access, before routing, to keep the machine for r12's detailed route; it
gave no figure. r06 had tried jemalloc, which held as much.

The global route's grid, which the router takes over, has 575 by 287
cells of 0.57 um (``DRT-0176``, ``DRT-0177``: step 570 at 1,000 database
units a micron). The router's first pass cuts the die into windows of 7 by
7 of these cells, about 4 um a side, and runs them in four checkerboard
groups (OpenROAD's ``FlexDR::searchRepair``, read in its source). Memory
rises mostly through the first group (0 to 25% of the pass) and by about
3 GB in each later group, and the router does not give it back afterwards.
The windows are small against their safety margins, so each holds the
shapes of an area several times its own. What the windows keep after they
are routed has not been measured, and no setting that the flow passes to
the router changes the window size or the group size. A coarser global
route grid would give larger windows; it changes global and detailed
routing and has not been run.

The ECO round therefore still swaps thresholds only (``ECO_REROUTE = 0``).

Not checked
-----------

The routing marker's cause. Why the clock tree step gave another tree from
a byte-identical placed database. What the detailed router's windows keep
after they are routed. The trial with ``MALLOC_MMAP_THRESHOLD_`` gave no
figure. ``runs/layout.png`` stays r11's, the signed-off layout.
