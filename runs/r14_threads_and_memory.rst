r14 routing threads, the router's memory and a second check grid
================================================================

r14 is ``make signoff`` on a clean checkout of ``fa91ef8`` with an empty
``build/``: the flow of r12 and r13 (``45b2795`` with the route check step
of ``f43435c`` and the clock tree fix of ``1a5abec``), with global and
detailed routing at 12 threads instead of 8 so that the whole make would fit
a working session. Detailed routing gained nothing from the extra threads,
so r14 was stopped 27 minutes into detailed routing, and the flow went back
to 8 threads (``7c89371``). The rest of this record is what r14's stages and
three probes on its databases showed: the placement and clock tree repeat
exactly, the detailed router holds each batch of windows in memory and the
C library's allocator keeps the pages afterwards, and the route check needs
a second window grid.

Stages that ended
-----------------

From the flow's logs (``Elapsed time`` and ``Peak memory``):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - synthesis (canonicalize, yosys, database)
     - 17 s, 6 min 20 s, 27 s
     - 0.2, 0.8, 0.9 GB
   * - floorplan (four steps)
     - 2 min 30 s
     - 1.4 GB
   * - placement (five steps)
     - 17 min 21 s
     - 2.4 GB
   * - clock tree and repair (8 threads)
     - 24 min 45 s
     - 2.8 GB
   * - global route and repair (12 threads, 255% of a core; 85 slew buffers, 21 setup buffers, 3,287 hold buffers, one leaf split)
     - 1 h 9 min 26 s
     - 4.2 GB
   * - detailed route (12 threads), stopped
     - 26 min 53 s
     - 32.2 GB

``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb`` and
``3_place.odb`` are byte for byte r12's (``cmp``). Global route ended with
no overflow (M2 34.02%, M3 37.93% of the resource); its repair's setup
pass ended with ``RSZ-0062`` and one endpoint short of the 25 ps margin
(the margin is not a limit), and the leaf step split one leaf, after which
the worst clock pin read 37.5 ps.

Clock tree
----------

With the chain's end buffers sized head first, then tail (``1a5abec``),
the clock tree step logged::

  root_clk_core: 2 buffers, mean arrival 349.9 ps against 350.0 ps
  controller_clk_core: 15 buffers, mean arrival 349.4 ps against 349.9 ps
  root_clk_fl: 4 buffers, mean arrival 347.2 ps against 350.0 ps
  feed_clkbuf_leaf_64_fl_clk: 12 buffers, mean arrival 335.7 ps against 347.2 ps
  controller_clk_fl: 15 buffers, mean arrival 349.0 ps against 349.2 ps

r11 and r12 logged 330.4 ps for the feed chain and 346.1 ps for
``controller_clk_fl``; the old memory-address order sized that chain tail
first in both. The step was then run a second time from r14's
``3_place.odb`` in another folder, with the hooks read from another
checkout of the same content and another process environment (a 3 kB
variable added), at 8 threads: its ``4_1_cts.odb`` is byte for byte r14's
(``cmp`` exit 0). The clock tree step now repeats exactly. r14's tree is
not r11's or r12's, so a run of this flow is a new layout.

Detailed routing at 12 threads
------------------------------

.. list-table::
   :header-rows: 1

   * - point
     - r14, 12 threads
     - r12, 8 threads
   * - pin access
     - 7 min 17 s
     - 9 min 16 s
   * - first pass, 10%
     - 2:57, 15.1 GB
     - 2:53, 14.1 GB
   * - 20%
     - 6:55, 26.4 GB
     - 6:54, 25.9 GB
   * - 30%
     - 10:02, 30.0 GB
     - 9:19, 29.3 GB
   * - 40%
     - 14:47, 30.0 GB
     - 13:58, 29.5 GB

The router kept 1,069% of a core busy (``top``) and moved no faster than at
8 threads, where r12 used 747%. The machine's 15 processors are one socket
of 15 cores; what limits the router beyond 8 threads was not traced (its
batches, the allocator below, or memory bandwidth). Pin access, which
gained 21%, is a small share of the step.

The router's memory
-------------------

Four probes ran the router from r14's ``5_1_grt.odb`` at 8 threads, as
the flow's step does (``detailed_route`` from the database's guides):

- B: the C library's allocator, as in every run so far; first pass only.
- J: the same with ``LD_PRELOAD=libjemalloc.so.2`` and
  ``MALLOC_CONF=background_thread:true`` (jemalloc 5.3.0 of the machine's
  Debian package ``libjemalloc2``); first pass only.
- F and F2: as J, with every pass (``-droute_end_iter 64``) and the
  database written at the end.

B and J ran side by side for their first 20 minutes (16 threads on 15
cores); the memory guard stopped B at 16.6 GB, and J was stopped at 30%.
F ran beside r13's sign-off run at 6 jobs, which the guard stopped at 40%
of its first pass; F2 ran beside the same run for its first 35 minutes
(to about 60% of its first pass) and was stopped in its second pass. Their times
are therefore not the flow's; their memory is the router's own. Resident
memory, sampled every 30 s:

.. list-table::
   :header-rows: 1

   * - point
     - B (C library)
     - J (jemalloc)
     - F2 (jemalloc)
   * - pin access
     - 11 min 53 s, 86 min of CPU
     - 8 min 31 s, 61 min of CPU
     - 7 min 13 s, 57 min of CPU
   * - first pass, 10%
     - 5:08, 13.1 GB
     - 4:33, 12.5 GB
     - 4:11, 12.5 GB
   * - highest sample of each batch
     - still climbing at 16.6 GB
     - 26.3 GB
     - 25.9, 29.5, 32.2 and 34.5 GB (near 20, 40, 70 and 90%)
   * - lowest sample after each batch
     -
     - 5.8 GB
     - 5.3, 4.7, 3.9 and 4.1 GB
   * - end of the first pass
     -
     -
     - 47 min 11 s, 39,782 markers, 3.1 GB, router's peak 35.1 GB

With the C library's allocator, r12's router (8 threads, same flow) read
36.7 GB at the end of its first pass and held 34 to 40 GB to the end, 41.6 GB
at its peak. The router keeps the results of each batch of windows until
the batch ends, which is up to 35 GB in the first pass; jemalloc returns
those pages between batches, and the C library's allocator keeps them,
which adds about 6 GB to the peak and keeps the memory high between
batches. This is why the memory followed the share of the die routed
rather than the threads (r12, r13). jemalloc would not take the bulk of
it. F2's first pass ended with 39,782 markers against r12's 39,650 on its
own database. Its second pass, alone on the machine, reached 20%, 30% and
40% at 12:16, 15:57 and 22:49, where r12's took 9:20, 12:51 and 18:53 on
its own database, and its first batch held 35.0 GB; it was stopped at 40%
(33.2 GB and climbing). With jemalloc the router was therefore not faster
past pin access, and its peak stays near 35 GB.

F's first pass, in which jemalloc also ran, read 4:53, 10:24 (23.5 GB),
13:53 (6.9 GB) and 19:49 (19.7 GB) at 10 to 40%, and reached 27.6 GB at
most before the guard stopped it.

The route check's strips gain little: strip 5 of r12's database (grid 0,
4 threads) took 2 min 27 s and 15.1 GB with jemalloc, against 2 min 46 s and
16.0 GB in r13 without it, and found the same 115 markers.

Route check on a second window grid
-----------------------------------

The checker's windows follow the global-route grid, not the strip: a check
of r12's strip 5 with the grid moved by 1,995 nm (half a window) in x and y
reported 60 markers, 58 of them on the moved grid's window edges and the
same two real markers as the first grid, and none of the first grid's 113
edge markers in that strip. ``28e2ec5`` makes the step check every strip
on both grids and keep a marker that either grid finds away from its own
window edges. Run on r12's database after its ECO round (``5_5_eco.odb``,
4 threads a strip, two strips at a time, beside r14's placement)::

  route repair: 2 markers kept, 1699 on the checker's window grids set aside, 1 nets to route again
  Metal Spacing on M4 at (103.160, 92.040) - (103.161, 92.058) um: net:net17239 net:VDD
  Lef58EolKeepOut on M4 at (103.160, 92.040) - (103.161, 92.058) um: net:net17239 net:VDD

in 34 min 53 s at 16.2 GB a strip (1,232 markers on the first grid's
edges, 467 on the second's). The step's parser stopped with exit 1 on a
count file in the old four-field form (``reads '0 19950 3990 3', not x0 x1
step count shift``), and the strip check on ``ROUTE_CHECK_GRID=2``
(``ROUTE_CHECK_GRID is 2, not 0 or 1``); the unedited reports gave the
line above.

Not checked
-----------

- r14 did not reach detailed routing's end, the ECO round, the route
  check, the GDS or sign-off; no own check ran on it.
- The probes' times were taken with other work on the machine; only
  their memory and their markers compare with the flow's runs.
- No probe routed to the end, so jemalloc's whole-route peak, time and
  result, and whether its result repeats exactly, are not known.
- No whole make has run with the two-grid route check.
- What bounds the router's speed above 8 threads was not traced.
