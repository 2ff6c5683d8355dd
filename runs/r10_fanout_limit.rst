r10 fanout limit, from an empty build folder
============================================

r10 is the whole flow built by ``make gds`` on an empty build folder at 8
threads, with the RTL of ``2abf1b4`` and the flow of ``67b9d4f``. Against
r09 it changes two things:

- the flow SDC limits every net to 32 pins (``set_max_fanout``), so the
  repairs at placement and global route split any wider net;
- the post-clock-tree delay chain aims clk_fl 14 ps over the 350 ps target
  on the placement estimate.

Slew class: cause and fix
-------------------------

r09's whole run failed electrical on seven pins of ``net14292``, up to
341.1 ps at FF against 320 ps. The net had 64 loads behind ``place14293``,
a BUFx10 inserted by the placement repair, which had no fanout limit: the
repair buffers a net only for slew and capacitance on the placement
estimate, and 64 loads of one buffer sat inside both. The same net routed
at 306.1 ps in r08 and at 341.1 ps in r09, so its slew after extraction
depended on how the router happened to lay its wire. With the limit, the
placement repair of r10 logged::

  [INFO RSZ-0034] Found 17 slew violations.
  [INFO RSZ-0035] Found 1 fanout violations.
  [INFO RSZ-0038] Inserted 52 buffers in 17 nets.

and a scratch session on r10's ``3_place.odb`` counted no signal net over
32 input pins.

clk_fl's insertion delay: cause and fix
---------------------------------------

The delay chain ahead of each tree's root is sized on the placement
estimate. clk_fl's routed mean at SS came out 11.3 ps under that estimate
in r06 and 16.9 ps under it in r08 and r09 (352.9 ps estimated, 336.0 and
336.1 ps routed), while clk_core's stayed within 2 ps. ``flow/post_cts.tcl``
now gives clk_fl's chain a target of 364 ps on the estimate. In r10 it
logged::

  root_clk_core: 2 buffers, mean arrival 349.9 ps against 350.0 ps
  root_clk_fl: 5 buffers, mean arrival 364.5 ps against 364.0 ps

The whole ``make gds`` took 4 h 33 min 23 s, with a peak of 41.0 GB in detailed routing.

Run time and memory
-------------------

From the flow's logs (``Elapsed time`` and ``Peak memory`` of each step):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - synthesis
     - 6 min 11 s
     - 0.8 GB
   * - floorplan, macros, taps, supply grid
     - 1 min 50 s
     - 1.4 GB
   * - placement (global, repair, detailed)
     - 13 min 14 s
     - 2.4 GB
   * - clock tree and repair
     - 18 min 5 s
     - 2.8 GB
   * - global route and repair (62 slew buffers, 3,237 hold buffers, no leaf split)
     - 58 min 40 s
     - 4.2 GB
   * - detailed route
     - 2 h 32 min 14 s (first pass 43 min 31 s)
     - 41.0 GB
   * - fill cells
     - 24 s
     - 1.3 GB
   * - ECO: extraction, clock step, extraction, repair step
     - 1 min 31 s, 2 min 49 s, 1 min 33 s, 4 min 37 s
     - 1.2, 2.9, 1.2, 3.7 GB
   * - finish report and GDS
     - fill 28 s, merge 23 s, report 8 min 24 s
     - 1.0, 1.0, 4.9 GB

Global route ended with no overflow on any layer (M2 33.98%, M3 37.59% of
the resource). Its repair found 778 setup endpoints under the 25 ps margin
and ended at +26.3 ps, and raised 3,222 hold endpoints to +15.0 ps with
3,237 buffers. The step after it split no clock leaf: the worst clock pin
read 37.5 ps on global-route parasitics, under its 50 ps target.

Where detailed routing's memory goes
------------------------------------

The router's own count (``DRT-0267``) and the process's resident size,
sampled each minute with ``ps``:

.. list-table::
   :header-rows: 1

   * - point in detailed routing
     - router's count
     - resident size (``ps``)
   * - pin access done (7 min 17 s)
     - 1.9 GB
     -
   * - guides read, track assignment done
     - 3.5 GB, then 3.7 GB
     -
   * - first pass at 40%, 8,200 markers
     -
     - 29.2 GB
   * - first pass at 80%, 21,679 markers
     -
     - 35.8 GB
   * - end of the first pass, 39,464 markers
     - 36.4 GB (peak 38.1 GB)
     - 37.5 GB
   * - end of the second pass, 7,323 markers
     - 37.5 GB (peak 40.1 GB)
     - 38.5 GB
   * - end of the third pass, 5,672 markers
     - 36.5 GB
     - 37.3 GB
   * - end of routing, 0 markers
     - 36.2 GB
     - 35.2 GB

The later passes left 174, 9 and 0 markers. The memory rises through the
first pass and is not given back when its windows end: 36 GB stay held
through the later passes, which touch only the windows with markers, and
to the end of the step with no marker left. r06's tries with
``MALLOC_ARENA_MAX=2`` and with jemalloc (``runs/r06_closure.rst``) did not
lower it either. What the router keeps after the first pass has not been
found; it is not the markers (0 at 10% and 20% of r06's ECO pass, which held
21.3 and 36.6 GB there), and it is not the windows of a batch, which end
with it. Until it is found, the ECO round inserts no buffer on the routed
database, and the fanout limit and the repair margins at global route carry
the slew and hold classes.

ECO round
---------

The clock step read the worst clock pin at 35.1 ps at SS on extracted
parasitics (``u_fragment_fifo.u_read_side.fetch_tag[0]``) and changed
nothing. The repair step found on the flow's extraction::

  eco before: slow worst setup slack 3.923750 ps, worst hold slack 34.825836 ps
  eco before: fast worst setup slack 242.729172 ps, worst hold slack 0.690337 ps

and swapped 30 cells on 8 setup paths and 6 slew drivers to SLVT, and 118
cells on hold paths to RVT::

  eco after: slow worst setup slack 14.369284 ps, worst hold slack 34.825836 ps
  eco after: fast worst setup slack 242.729172 ps, worst hold slack 9.263285 ps
  eco: 0 pins over 300 ps

r09's repair step had read 23 pins over 300 ps there, net14292's among
them; r10 has none.

Whole sign-off run
------------------

``signoff run signoff/canberra_fs.toml --record -j 12`` on ``30a54c6``
(empty pending list), started as soon as the GDS was written, ended::

  SIGNOFF PASS canberra_fs: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

(46 min 16 s, 13.2 GB.) electrical passed 19 of 19 (r09: failed 9 of 19 on
net14292), clocks 27 of 27, slack 54 of 54 with TNS 0; drc 3 of 3, routing
6 of 6, lvs 7 of 7, ir, power, equiv, gatesim 24 of 24, bench, coverage,
mutants, rtl, sdc, crossings and the die goals passed. Worst slack in ps
(report figures ``setup_slack_*`` and ``hold_slack_*``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +14.4 / +174.2 / +246.2
     - +34.8 / +20.1 / +10.1
   * - shift
     - +488.3 / +611.7 / +680.5
     - +34.8 / +19.0 / +9.4
   * - capture
     - +14.4 / +174.2 / +246.2
     - +34.8 / +20.1 / +10.1

Other figures of the run: worst static IR drop 1.30% (9.11 mV), power
115.3 mW on the workload at TT, worst clock pin slew 26.5 ps, 103,434
placed cells, 808,380 um of wire, no router violation. The figures went to
``runs/signoff.csv``.

Own checks
----------

- ``make check-pulses``: the zero-delay run and the timed runs at SS and
  FF pass, 133 of 133 instances and 197 of 197 wires annotated, 0 SDF
  messages. Two edges per trigger in the selected domain and none in the
  others; intervals 1.1110 ns (clk_core) and 1.0000 ns (clk_fl) at both
  corners; high time at least 52.5% (clk_core) and 53.2% (clk_fl) at SS,
  50.3% at FF.
- ``make check-scan``: 16 chains of 980 to 981 flops flushed over 2,595
  shifts.
- ``make views`` (14 min 56 s) and ``make check-views``: every item
  passes, the Liberty views within 0.000 ps of flat timing at each corner.
- ``make check-floorplan`` on r10's placed database: pass (die 327.78 x
  163.89 um, 16 chains of 980 to 981 flops, pin sides and order, macros).
- ``make check-clock-tree`` **fails** at SS:

  ::

    clock_tree: clk_core slow, 14651 sinks, insertion mean 351.6 ps,
      321.6 ps (u_fragment_fifo.u_read_side.fetch_tag[0]) to 382.0 ps, skew 60.4 ps
    clock_tree: clk_fl slow, 959 sinks, insertion mean 366.4 ps,
      333.6 ps (u_fragment_fifo.u_tags.entries[8][0]) to 415.1 ps
      (u_fl_reset.u_sync.meta), skew 81.5 ps
    clock_tree: FAIL, clk_fl skew 81.5 ps is over 80 ps

  At TT and FF (run by hand after the SS session stopped ``make``) it
  passes: clk_core 266.6 ps mean, 51.2 ps skew at TT and 220.7 ps, 46.4 ps
  at FF; clk_fl 276.0 ps, 62.5 ps at TT and 227.6 ps, 52.0 ps at FF, the
  latest sink again ``u_fl_reset.u_sync.meta``.

clk_fl's tree: what r10 shows
-----------------------------

The 14 ps aim did not come back off after routing: r10's clk_fl estimate
was 364.5 ps and its routed mean 366.4 ps, where r08's had dropped from
352.9 to 336.0 ps. The drop of r06 and r08 is therefore not a property of
the estimate, and the offset overshoots; it is taken out of
``flow/post_cts.tcl`` after this run. clk_fl's window is now 81.5 ps wide
at SS against 80 ps, set by the two flops of the reset synchronizer
``u_fl_reset.u_sync`` at 415.1 ps (r09's latest clk_fl sink was
``u_core_reset_fl.u_sync`` at 371.7 ps). A trace of that clock path on r10's
routed database: the flops sit on ``clknet_leaf_64_fl_clk`` at (170.4,
21.3) um, about 26 um from the clock mux at (161.6, 3.0) um, and the tree
reaches that leaf through its top buffers at (243.1, 90.7), (253.0, 115.3),
(235.0, 131.5) and (217.1, 130.1) um and back down through a wire buffer at
(194.9, 73.4) um. This is the detour that r07's record named for r06. The
step that feeds a late leaf from the root through a chain of its own looks
only within 25 um of the root, so it passed this leaf by. The radius is
40 um in the flow after this run; that has not been run yet.

Not checked
-----------

``signoff run --release`` was not run: the own clock-tree check fails, and
the session had no time for it after the whole run. ``make check-reset-x`` passed after this run, on
the synthesized netlist: 24 control output bits known in 917 samples. The run is of the working tree at ``30a54c6`` with an empty build
folder, not of a fresh clone.
