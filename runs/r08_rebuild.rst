r08 rebuild of r07's flow, routed
=================================

r08 is the flow of ``880b5b3`` to ``c63caa9`` (r07's clock fixes and the
threshold-only ECO round) built by ``make gds`` on an empty build folder at
8 threads, with the RTL of ``2abf1b4``. r07's build was lost with its
machine, so r08 repeats it from synthesis. Its clock tree and global route
match r07's: the clock-tree check reads the same skews on the placement
estimate (clk_core 69.8 ps, clk_fl 78.5 ps; means 352.6 and 352.9 ps against
r07's 351.1 and 353.2 ps), and the step after global route again split one
leaf, taking the worst clock pin from 59.6 to 37.5 ps
(``g_channel[1].u_scheduler.g_die[3].u_queue.stamp[7]``).

Run time and memory
-------------------

From the flow's logs (``Elapsed time`` and ``Peak memory`` of each step):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - synthesis
     - 6 min 50 s
     - 0.8 GB
   * - floorplan
     - 1 min 22 s
     - 1.4 GB
   * - global placement, resizing, detailed placement
     - 16 min 57 s, 1 min 57 s, 1 min 39 s
     - 2.4 GB
   * - clock tree
     - 20 min 37 s
     - 2.7 GB
   * - global route and repair (3,098 hold buffers, 90 slew buffers)
     - 1 h 5 min 50 s
     - 4.2 GB
   * - detailed route
     - 2 h 35 min 24 s
     - 41.0 GB
   * - ECO: extraction, clock step, extraction, repair step
     - 1 min 31 s, 2 min 59 s, 1 min 21 s, 4 min 6 s
     - 1.2, 3.0, 1.2, 3.7 GB

Detailed routing left 39,891 markers after its first pass (r06: 39,189),
then 7,005, 5,380, 280, 3 and 0. Memory stood at 36.7 GB at the end of the
first pass, as in r06, so the same first-pass growth binds the machine.

ECO round
---------

On extracted parasitics at SS the clock step read the worst clock pin at
39.8 ps (``g_channel[1].u_scheduler.g_die[3].u_queue.stamp[7]``), against
83.8 ps on r06's routed database, and found no pin over its 50 ps target,
so it changed nothing. The repair step swapped 61 cells on hold paths to
RVT and 11 to SLVT (5 on one setup path, 6 slew drivers). On the flow's
SDC it ended with setup +13.3 ps at the slow corner and hold +9.9 ps at the
fast one. ``make`` then wrote the finish steps and the GDS from the ECO
variant. SLVT cells are 8,561 of 102,657 instances (8.34%) in its netlist.

Clock tree on the routed database
---------------------------------

``make check-clock-tree`` (extracted SPEF, one corner a session):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion delay (earliest to latest sink)
     - skew
   * - clk_core
     - SS
     - 350.1 ps (332.0 to 408.1 ps)
     - 76.1 ps
   * - clk_core
     - TT
     - 265.7 ps (251.2 to 313.3 ps)
     - 62.1 ps
   * - clk_core
     - FF
     - 220.1 ps (207.4 to 261.8 ps)
     - 54.4 ps
   * - clk_fl
     - SS
     - 336.0 ps (330.5 to 371.7 ps)
     - 41.2 ps
   * - clk_fl
     - TT
     - 252.3 ps (247.5 to 279.8 ps)
     - 32.3 ps
   * - clk_fl
     - FF
     - 207.1 ps (202.6 to 230.2 ps)
     - 27.7 ps

The check passes at every corner. The clk_fl reset synchronizer stands
35.7 ps after the clk_fl mean at SS (r06: 49.7 ps). The latest clk_core
sink is now ``u_staging.u_fill.entries[1][144]`` (408.1 ps), the pin whose
leaf the step after global route split: the new buffer cured its slew and
made it 58 ps late. clk_fl's mean at SS stays 14 ps under the 350 ps target.

Timing at sign-off
------------------

``signoff run --only slack`` (its own folder; 11 min) on the ECO variant
passed 54 of 54 items. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +13.3 / +138.8 / +203.6
     - +33.7 / +18.7 / +7.7
   * - shift
     - +503.9 / +624.6 / +691.3
     - +33.7 / +20.3 / +6.7
   * - capture
     - +13.3 / +138.8 / +203.6
     - +33.7 / +18.7 / +7.7

Setup at SS is 6.5 ps below r06's (+19.8 ps); hold at FF is 2.0 ps above
it in shift (+4.7 ps).

Clocks at sign-off
------------------

``signoff run --only clocks`` (its own folder; 29 min) failed 4 of 29
items::

  fail port_skew/func/SS/clk_core: 0.05786 ns (at most 0.05555),
       u_staging.u_fill.entries[1][144]$_DFFE_PP_/CLK at 0.4025, mean 0.3447;
       1 of 1661 port registers over
  fail port_skew/capture/SS/clk_core: the same
  fail pending/slew/*: nothing fails under the pending row
  fail pending/port_skew/func/SS/clk_fl: nothing fails under the pending row

Both of r06's clock items are gone: no clock pin is over 60 ps at TT, and
the clk_fl reset synchronizer is inside the port skew window. Their rows
are removed from the pending list.

The new miss has one register. ``flow/post_global_route.tcl`` buffers the
slow pins of a leaf behind one new buffer in series, so that pin gains the
buffer's delay. On r08 the only split leaf carried a fill-interface port
register, which came out 57.9 ps after the clk_core port registers' mean
at SS, 2.3 ps over 5% of the period. The next run needs a split that
keeps the pins' arrival, for example one that moves the slow pins to a
buffer of the leaf's own parent net at the leaf driver's size, or one that
leaves port registers on their leaf. Neither has been tried.

Whole sign-off run
------------------

``signoff run signoff/canberra_fs.toml --record -j 6`` on a clean checkout
of ``ab30528`` (its own folder; 1 h 16 min, 10.9 GB) ended::

  SIGNOFF OPEN canberra_fs (not signed off): 27 passed; open: clocks;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but clocks passed: drc 3 of 3 (113 of 561 windows, as the
command draws them), routing 6 of 6, lvs 7 of 7, electrical 19 of 19,
slack 54 of 54, ir 2 of 2 (VDD 1.13%, 7.88 mV; VSS 1.30%, 9.12 mV),
power 5 of 5 (115.6 mW on the workload at TT), equiv, gatesim 24 of 24,
rtl, bench 18 of 18, coverage, mutants, crossings, constraints and the
die goals. clocks is open on the two pending rows, the clk_core port
register above; nothing else fails under it. The figures went to
``runs/signoff.csv`` (setup +13.3 ps, hold +6.7 ps, 819,028 um of wire,
cell area 14,160.8 um2).

Not checked
-----------

The scan, pulse, reset, floorplan and view checks were not run on r08.
