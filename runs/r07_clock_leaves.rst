r07 clock leaves within 15 um and the leaf split after global route
===================================================================

r07 is the clock-slew fix of the flow, run from r06's placed database
(``3_place.odb``, RTL of ``2abf1b4``) with the flow of ``880b5b3``: leaf
clusters of at most 16 sinks within 15 um (r06: 30 um), the scan-enable
net's other loads split off the dont_touch clock mux before repair at
global route, and the new step after global route
(``flow/post_global_route.tcl``) that buffers the slow pins of a leaf. It
ran in a build folder of its own at 8 threads, through the clock tree and
global route only. Detailed routing was not started, because it needs
about 41 GB (r06) and the machine then ran r06's sign-off.

Clock tree
----------

``scripts/check_clock_tree.tcl`` at SS, placement estimate on the clock-tree
database, and a copy of it that reads global-route parasitics on the
global-route database (the copy differs only in
``estimate_parasitics -global_routing``; it is a diagnostic and not kept):

.. list-table::
   :header-rows: 1

   * - run, stage, parasitics
     - clk_core mean / skew
     - clk_fl mean / skew
     - latest clk_fl sink
   * - r06 clock tree, placement estimate
     - 351.2 / 67.9 ps
     - 351.6 / 77.7 ps
     - ``u_core_reset_fl.u_sync.meta`` 400.1 ps
   * - r07 clock tree, placement estimate
     - 351.1 / 69.8 ps
     - 353.2 / 78.5 ps
     - ``u_core_reset_fl.u_sync.meta`` 402.6 ps
   * - r06 global route, global-route parasitics
     - 364.6 / 55.9 ps
     - 358.9 / 62.5 ps
     - ``u_core_reset_fl.u_sync.meta`` 410.1 ps
   * - r07 global route, global-route parasitics
     - 363.5 / 67.1 ps
     - 360.2 / 43.7 ps
     - ``u_core_reset_fl.u_sync.meta`` 398.1 ps
   * - r06 routed, extracted (sign-off database)
     - 351.0 / 54.9 ps
     - 340.3 / 59.5 ps
     - ``u_core_reset_fl.u_sync.meta`` 390.0 ps

The tree builder made 1,157 clock buffers for clk_core (934 leaves),
against r06's 1,139 (916 leaves).

Global-route parasitics read both clocks 14 to 19 ps later than the routed
database of r06, but they give the reset synchronizer's offset from the
clk_fl mean within 2 ps: 51.2 ps at global route and 49.7 ps routed (r06).
That offset is what failed r06's port skew check (50.08 ps against 50 ps).
r07 reads it at 37.9 ps at global route. A trim of the controller
branch after global route was tried on r07's global-route database in a
scratch session: the controller flops' mean stood 1.0 ps (clk_fl) and
-0.8 ps (clk_core) from the rest of each tree on global-route parasitics, so
no buffer came off, and the trim was not kept. The reset synchronizer is
not on that branch. On r06's routed database its two flops sit on
``clknet_leaf_60_fl_clk`` (4 sinks) at (170.7, 21.9) um, about 29.5 um from the
clock root at the south centre, and the H-tree reaches that leaf from the
far end of its region: root, top buffer at (243.4, 91.8) um, two more
levels up to (217.6, 133.7) um, then back down through a wire buffer at
(194.9, 75.6) um. ``flow/post_cts.tcl`` feeds a leaf beside the root
through a chain of its own only within 25 um of the root, so this one kept
the detour. Widening that radius is the next fix; it has not been tried.

clk_fl's routed mean in r06 was 11.3 ps under its placement estimate, and
clk_core's 0.2 ps. r07's estimate puts clk_fl at 353.2 ps, so its routed
mean may again fall near 342 ps. Not yet measured.

Clock pin slew
--------------

On global-route parasitics at SS, the worst clock pin before the new split
was 59.6 ps (``u_staging.u_fill.entries[1][144]`` CLK on
``clknet_leaf_862_core_clk``), against r06's 84.2 ps on the same
parasitics. The split gave that leaf's slow pin a buffer of its own, and the
worst clock pin then read 37.5 ps
(``g_channel[1].u_scheduler.g_die[3].u_queue.stamp[7]`` CLK). r06's 84.2 ps
at global route came out at 83.8 ps at SS on extracted parasitics and
76.2 ps at TT at sign-off, so global-route parasitics have tracked the
routed clock edge on this block.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - setup after repair (estimate, 25 ps margin)
     - +2.1 ps
     - +25.0 ps
   * - hold after repair (estimate, 15 ps margin)
     - +15.0 ps
     - +15.0 ps
   * - hold endpoints repaired, buffers
     - 3,091, 3,069
     - 3,141, 3,166
   * - slew violations found by repair_design
     - 112
     - 93
   * - overflow
     - 0
     - 0
   * - M2 / M3 usage
     - 34.0% / 38.6%
     - 34.0% / 38.6%
   * - cells after repair
     - 102,672 with taps
     - 102,756 with taps
   * - global route step, time and peak
     - 1 h 12 min 30 s, 4.3 GB
     - 1 h 43 min 16 s, 4.2 GB

r07's global route ran beside r06's sign-off and view runs on a loaded
machine, so its time is not comparable with r06's. Hold repair took
4,037 s of it.

Not checked
-----------

Detailed routing, extraction and sign-off of r07; slew of signal pins on
global-route parasitics at TT and FF.
