r06 closure run: deck markers, slew, clock slew and hold
========================================================

r06 was built on an empty build folder at 8 threads with the RTL of commit
``2abf1b4`` (``ahb_hreadyout`` high in reset) and the flow of ``2b3d738``.
Global routing stopped twice on errors in the new hooks and was stopped once
by hand (see Hold). It completed on its fourth start from the clock-tree
database, with the flow of ``545be5a``. Detailed routing, the finish steps
and the GDS followed with the same flow. The ECO round (thresholds only)
ran with the flow of ``c63caa9``. Two whole sign-off runs read r06: one of
the router's database and one of the ECO variant (see Sign-off).

Deck, routing rules and GDS
---------------------------

r05's ECO round extracted parasitics and then wrote the database in the same
session. ``extract_parasitics`` drops the detailed router's patch shapes
(the short M2 and M3 rectangles that meet minimum area and via enclosure),
so every database and GDS after the ECO round lost them. The finish steps
and the GDS ran from the ECO variant, and r04, whose GDS came from the
router's own database, passed drc and routing.

``scripts/route_patches.tcl`` counts the DEF patch items of a routed
database before and after extraction in one session. On the flow's routed
gcd test block (ASAP7, 441 nets)::

  route patches M2   before extraction     404, after       0
  route patches M3   before extraction      86, after       0
  route patches M4   before extraction      16, after       0
  route patches M5   before extraction       1, after       0

On the same database after an extraction and a write, the script finds no
patch and exits with status 1.

The routing check (``signoff run --only routing``, a folder each) was run on
three databases of that block. The router's own database passes, 4 of 4
items. The same database after extraction and a write, as r05's ECO round
made it, fails on r05's classes::

  fail rules/Corner_Spacing/M2: 3
  fail rules/Corner_Spacing/M3: 17
  fail rules/Min_Area/M2: 319
  fail rules/Min_Area/M3: 15
  fail rules/Min_Area/M4: 10
  note: no wire has a patch: extract_parasitics drops them, so write the
  database and the DEF before it

The database of the new ECO round, with 20 hold buffers routed in, passes
4 of 4.

r05's markers fit this. It had 35,835 M2 minimum-area markers and 29,834
V1.M2.EN.2 via-enclosure markers, the rules that these patches serve. r04e's
rerouting ECO extracted in the session that then ran the router. That router
found 1,406,490 violations at 30% of its first pass and ran out of memory.
The bisection over r05's saved databases could not be run, because r05's
build folder was lost with its machine. It has not been run on r06 either,
because r06 has not yet left detailed routing. The cause above is the
mechanism shown on the test block, and the r05 figures are read in its
light. The routing check has not yet confirmed it on a canberra_fs database.
The test block is the flow's gcd design, and its sign-off configurations
were scratch files that are not kept.

Fix: ``flow/eco_extract.tcl`` writes the SPEF in a session of its own, and
``flow/eco.tcl`` reads it and never extracts. On the test block, an ECO
round through both scripts added 20 hold buffers, rerouted 40 nets (24
router markers, then 0) and kept the patches (M2 407, M3 89, M4 17, M5 3).

Slew
----

Repair at global route now keeps 20% of the slew and cap limits in hand. It
found 112 slew violations and added 150 buffers on 86 nets. On the routed
r06 global-route database, read with global-route parasitics one corner at
a time:

.. list-table::
   :header-rows: 1

   * - corner
     - pins over 320 ps
     - worst
   * - SS
     - 12
     - 334.6 ps, ``place17246/A``
   * - TT
     - 0
     - 305.0 ps
   * - FF
     - 0
     - 296.8 ps

All 12 pins are loads of one scan-enable net, which this run kept away from
repair. repair_design had stopped on it with RSZ-3006, because the net also
feeds the hclk clock mux, a dont_touch cell. From ``d2b834b`` on, the other
loads of such a net are split off behind a buffer before repair. On r06's
clock-tree database, repair_design with the 20% margins then ran through
and buffered the split net.

On the routed database, the electrical check (slew, capacitance and fanout
against Liberty's and the SDC's limits) passed 19 of 19 items in both whole
runs of r06 (see Sign-off), so no pin is over 320 ps at any corner there.

Clock slew and insertion delay
------------------------------

Leaf clusters were limited to 16 sinks within 30 um, and each delay chain
now sizes its end buffers toward the target. ``scripts/check_clock_tree.tcl``
on the clock-tree database, with placement estimates:

.. list-table::
   :header-rows: 1

   * - clock
     - SS mean / skew
     - TT mean / skew
     - r04, SS, same estimate
   * - clk_core
     - 351.2 / 67.9 ps
     - 266.9 / 55.5 ps
     - 354.4 / 52.5 ps
   * - clk_fl
     - 351.6 / 77.7 ps
     - 264.6 / 62.2 ps
     - 366.4 / 39.7 ps

Both means are now within 2 ps of 350 ps. Skew grew, and clk_fl stands
2.3 ps inside the 80 ps window on this estimate. Its latest sink is
``u_core_reset_fl.u_sync.meta`` at 400.1 ps.

Global-route parasitics still show a slow clock edge. The worst clock pin
was 84.2 ps at SS and 79.2 ps at TT, against 60 ps at TT, on
``clknet_leaf_834_core_clk``. That leaf is a BUFx8 with 16 sinks, and it
reaches seven flops of ``g_channel[1].u_scheduler.g_die[5]`` 23 um away on
M2 and M3. The placement estimate that the pre-route clock-pin buffering
reads had put every clk_core pin at 41.1 ps or less. From ``d2b834b`` on, leaves
span at most 15 um. A new step after global routing
(``flow/post_global_route.tcl``) gives the slow pins of each leaf one
buffer at their centre. On r06's global-route database it split 19 pins on
5 leaves, and the worst clock pin fell to 43.7 ps at SS.

Hold
----

A 25 ps hold margin at global route put 14,659 endpoints under repair, and
that run was stopped. With 15 ps, repair found 3,091 endpoints and added
3,069 hold buffers, and ended at +15.0 ps on the estimate. Setup ended at
+2.1 ps against its 25 ps margin. r05's shift hold miss after extraction is
left to the ECO round, which now inserts hold buffers and routes them
incrementally. That round has run only on the test block.

Run time and memory
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - synthesis
     - 7 min 35 s
     - 0.8 GB
   * - placement (global, with timing repair)
     - 20 min 17 s
     - 2.4 GB
   * - clock tree with repair
     - 22 min 4 s
     - 2.8 GB
   * - global route with repair
     - 1 h 12 min 30 s
     - 4.3 GB
   * - detailed route
     - 2 h 30 min 39 s (first pass 45 min)
     - 41.3 GB (``/usr/bin/time``), 40.4 GB by the router's own count

In detailed routing, memory stood at 3.7 GB after pin access and track
assignment, with 3.7 million V1 shapes and 0.59 million V8 shapes in the
region query from the supply grid. It then grew with the first pass: 14.3 GB
at 10%, 26.0 GB at 20%, 29.4 GB at 30%, 36.4 GB at 80% and 37.1 GB at its
end. The memory therefore goes into the first pass's work, not into the
database or the guides. Which part of it is kept has not been found. The
first pass ended with 39,189 markers, against 6,661 for r05, and most of
them were on M2::

  Viol/Layer      M1     V1     M2     V2     M3     V3     M4
  EOL              0      0   2335      0    516      0    179
  Metal Spacing  213      0    859      0   2195      0    153
  Recheck         39      0   6535      0   4062      0   1083
  Short            0      1   3485    107   1171     19    195
  eolKeepOut       0      0  12762      0   1488      0    804

The later passes left 7,080, 5,365, 204, 7, 2, 2 and 0 markers, and
detailed routing ended with no violation after 2 h 19 min of routing
(log ``5_2_route.log``; the run's first session had ended before that, and
the step finished on its own)::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 827054 um.
  Elapsed time: 2:30:39[h:]min:sec. ... Peak memory: 41322884KB.

r06 carries 3,069 more hold buffers from global route than r05, and global
route put M2 at 34.0% and M3 at 38.6% of their capacity. Whether the extra
cells or the crowded M2 raised the markers has not been checked.

Bisection of the deck and routing classes
-----------------------------------------

r05's build is lost, so the bisection was run on r06's databases, which
carry the same flow steps after the router except the new ECO round. Each
routing check ran with ``--only routing`` and a folder of its own, from
scratch configurations that differ from ``signoff/canberra_fs.toml`` only
in the database and GDS they name. The whole run named second read the
flow's finish steps and GDS made straight from the router's database.

.. list-table::
   :header-rows: 1

   * - database
     - routing
     - drc on its GDS
     - lvs
   * - router's ``base/5_route.odb``
     - pass, 6 of 6 (43 min 43 s, 10.4 GB)
     -
     -
   * - finish steps from it, ``base/6_final.odb`` and its GDS (whole run)
     - pass, 6 of 6
     - pass, 3 of 3
     - pass, 7 of 7
   * - ECO round (thresholds only), ``eco/6_final.odb`` and its GDS (whole run)
     - see Sign-off
     - see Sign-off
     - see Sign-off

No database from the router on shows a marker of r05's classes, and none of
them was extracted and written in one session. This agrees with the cause
shown on the test block. The bisection of r05's own databases, which would
name the step that added r05's markers, cannot be run, since that build is
lost.

Routing ECO on the routed database
----------------------------------

The ECO round gained a clock step (``flow/eco_clock.tcl``) ahead of the
repair step. On r06's routed database with extracted parasitics at SS it
read the worst clock pin at 83.8 ps
(``g_channel[1].u_scheduler.g_die[1].u_queue.stamp[26]`` on
``clknet_leaf_856_core_clk``) and found 19 pins over its 50 ps target on
five leaves. It gave each leaf one buffer, legalized them with every old
cell locked, and removed the wires of the 10 nets that changed. The
incremental global route ended, and the detailed router then started over
the whole die, as it does for any routed database. At 8 threads it held
(``DRT-0267`` and the progress lines of ``5_4_clock.log``, and ``ps``)::

  pin access, track assignment      6.8 GB
  10% of the first pass   2 min 16 s  21.3 GB, 0 violations
  20% of the first pass   5 min 12 s  36.6 GB, 0 violations
  30% of the first pass   7 min 55 s  41.1 GB, 28 violations

It was stopped there, with 4 GB of the machine's 48 GB left. Two allocator
settings were tried on the same step. With ``MALLOC_ARENA_MAX=2`` pin
access alone took about three times as long, and the run was stopped
before routing. With jemalloc (``LD_PRELOAD``) the router counted 19.7 GB
at 10% and the process held 28.7 GB shortly after, so the growth is not the
C library's arenas. The violations were 0 at 10% and 20%, so it is not
markers either. In the OpenROAD source, the first pass creates every
routing window of the iteration up front and ends them in batches of a
quarter of the die (the checkerboard groups of ``optimizationFlow`` and
``endWorkersBatch``). Each window keeps its routed nets until its batch
ends. That would hold a quarter of the die's routing in the router's own
form at once. This reading of the source has not been checked by a
measurement.

The ECO round therefore does not insert buffers on the routed database
(``ECO_REROUTE = 0`` in ``flow/config.mk``). It swaps thresholds only, which
keeps every wire. Clock-leaf, hold and slew buffers come before detailed
routing: leaves within 15 um at the tree, the leaf split after global
route, and the hold and slew margins of the repair at global route.

Sign-off
--------

The whole run of the router's database (``base/6_final.*``, a scratch
configuration that differs from ``signoff/canberra_fs.toml`` only in the
database, GDS, netlist and parasitics it names; 1 h 12 min, 11.6 GB) ended
SIGNOFF FAIL on three checks::

  slack   output_hold/shift/FF  -3.3 ps  ahb_hrdata[26]
  clocks  port_skew/func/SS/clk_fl  50.08 ps against 50 ps
          slew at TT  76.2 ps, 15 clock pins over 60 ps
  record  no row (a scratch configuration is not recorded)

Every other check passed, among them drc 3 of 3, routing 6 of 6, lvs 7 of
7, electrical 19 of 19, ir (VDD 1.12%, 7.87 mV; VSS 1.30%, 9.11 mV) and
power (115.76 mW).

The whole run of the ECO variant (``eco/6_final.*``, with
``signoff/canberra_fs.toml`` and ``--record``) was cut off by the loss of
its machine before its routing and record checks ended. Until then it had
passed lock, size, structure, placement, design, grid, crossings, bench,
equiv, coverage, electrical, parasitics, slack (54 of 54), corners, macros,
power, gatesim, drc (3 of 3), rtl, mutants, ir, exceptions, constrained
and sdc. clocks failed on the two pending items only. Its worst slack per
mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +19.8 / +153.7 / +219.8
     - +31.0 / +20.0 / +10.0
   * - shift
     - +508.4 / +627.9 / +693.9
     - +31.0 / +20.0 / +4.7
   * - capture
     - as func
     - as func

The ECO round's 77 RVT swaps on hold paths took shift's output hold at FF
from -3.3 to +4.7 ps. ``make check-views`` passed all 18 items on the ECO
variant's views, and the scan check passed (16 chains of 980 to 981 flops).
The pulse check passed untimed and timed on the router's database: at SS
every high time was at least 52.7% of the period (clk_core) and 52.9%
(clk_fl), at FF 50.3%, with intervals of 1.1110 and 1.0000 ns and 131 of
131 instances annotated. SLVT cells are 8,984 of 102,691 instances (8.75%)
in the ECO variant's netlist.

Not checked
-----------

The routing and record checks of the ECO variant's whole run did not end,
and lvs was not seen to end in it; its routing equals the router's (the
round swaps thresholds only), whose run passed routing and lvs. The pulse,
reset and floorplan checks were not run to their end on the ECO variant.
The build folder of r06 was lost with its machine, so none of this can be
read again; r07 rebuilds it from the committed flow.
