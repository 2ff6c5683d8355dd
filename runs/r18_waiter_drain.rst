r18: the drain with waiters in the traffic
==========================================

With 30% of the misses promoted, the RTL of ``d820a4c`` lost fill cycles
that the same traffic without waiters did not: 70, 67, 67 and 81 of 40,000
with each page's offsets in order, and 336, 273, 290 and 303 with the
offsets in a random order (seeds 1 to 4, register defaults, the waiter
traffic of the bench's ``promote`` and ``interleaved`` runs). ``3291c98``
and ``07f6705`` change the drain so that none is lost, and r18 is the
layout of that RTL.

Cause
-----

The gate that held every slot without a waiter once a waited-on slot had a
beat in the search acted a cycle before the order registers named that
slot, so in that cycle neither the primary nor the backup could be picked.
It happened whenever a waited-on page got its first beat while another
slot was sending, and again whenever a waited-on page sent at the fill's
heels ran dry and got its next beat. With the gate removed, a scratch
testbench outside the tree that printed the drain's state in every cycle
in which a readable beat was left unpicked showed two more causes:

::

  prim 2/1 back 2/1 readable 00010000 ready 00010110 blocked 0010 cv1 0010 cv2 0010 cv4 1111
  prim 4/1 back 1/1 readable 00001000 ready 00011110 blocked 0001 cv1 0001 cv2 0001 cv3 1111 cv4 0001

In the first line the backup names the slot that is becoming primary,
because the backup was taken after the current primary, not the new one.
In the second, three slots have beats only in the pair that the scatter
writes, and slot 3, with a candidate in every pair, is named by neither
register. After both were mended, the cycles still lost were ones in which
no slot at all had a beat outside the scatter's pair: one complete slot's
last beats lay in that pair, and the waited-on slots had no data yet. A
waited-on page was never held by the start hold, so it was sent as its
beats arrived and left the drain no beats in hand.

Trials
------

Each trial is a change of the drain on the RTL of ``d820a4c``, run in
Verilator with a scratch hub outside the tree (register defaults, 256
misses outstanding, one request per cycle, 10% of misses promoted with
their request and 20% 1 to 600 cycles after it, pages back to back 0 to 4
cycles after their data-out), lost cycles in a 40,000-cycle window after
5,000 cycles of warm-up:

.. list-table::
   :header-rows: 1

   * - drain
     - offsets in order
     - random offset order
   * - as at ``d820a4c``
     - 70, 67, 67, 81 (seeds 1 to 4)
     - 336, 273, 290, 303
   * - no waiter gate
     - 0 on 4 seeds
     - 11, 16, 14, 10
   * - no gate, and the start hold for waited-on pages too
     - 0 on 4 seeds
     - 15, 16, 14, 15
   * - no gate, a registered spare slot: the next ready slot after the backup
     - 0 on 4 seeds
     - 3, 0, 0, 1
   * - the same, the backup after the new primary
     - 0 on 6 seeds
     - 1, 0, 0, 1, 0, 0
   * - no gate, backup after the new primary, a spare among the slots not named in the cycle with a candidate outside the scatter's next pair
     - 0 on 8 seeds
     - 3 to 8 on each of 8 seeds
   * - the same, a named slot needing two such pairs
     - 0 on 24 seeds
     - 1 lost on 1 of 24 seeds
   * - the same, the spare taken from the search results (``3291c98``)
     - 0 on 32 seeds
     - 1 lost on each of 3 of 32 seeds
   * - no gate, backup after the new primary, a spare found in the pick's own cycle over all eight slots
     - 0 on 6 seeds
     - 1 lost on each of the same 3 of 32 seeds
   * - ``3291c98`` with a 7-cycle start hold
     -
     - the same 3 of 32 seeds
   * - ``3291c98`` with the start hold for waited-on pages too (``07f6705``)
     - 0 on 32 seeds
     - 0 on 64 seeds; 0 on 32 seeds without waiters

The spare found over all eight slots in the pick's own cycle lost exactly
the cycles that the registered spare lost, so what remained was not a
choice of slot. The registered spare keeps the pick as deep as before: it
is a register like the primary and the backup, worked out from the search
results, the slot states and the pair of the fragment entering the
scatter, none of which depends on the pick. The start hold now costs a
waited-on page four cycles of latency when the drain was idle, and nothing
at full rate.

On the bench of ``d0caaae`` with ``3291c98``'s drain, ``waiters_in_order``
and ``waiters_random_order`` passed on seeds 1 to 12 and all twelve
sign-off runs passed. On the RTL of ``d820a4c`` the runs ``promote`` and
``interleaved`` fail on their new windows (74 and 325 lost cycles) and
``make check-fill-rate`` fails on ``waiters_random_order``.

Layout
------

r18 is ``make eco-round`` on a clean checkout of ``07f6705`` with an empty
``build/``, at the flow's 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - r18
     - r17
   * - synthesis (yosys)
     - 7 min 58 s; 105,595 cells, 26,513 um2
     - 7 min 55 s; 104,104 cells, 26,412 um2
   * - floorplan, placement
     - 2 min 50 s, 18 min 11 s
     - 2 min 23 s, 23 min 7 s
   * - clock tree and repair
     - 20 min 13 s, 3.2 GB; 5,985 hold buffers (550 s); setup +24.9 ps, hold +13.5 ps
     - 29 min 36 s, 3.1 GB; 5,904 hold buffers (943 s); setup +17.7 ps, hold +12.4 ps
   * - global route and repair
     - 26 min 17 s, 4.7 GB; 52 slew, 10 setup and 390 hold buffers (541 s); setup +25.0 ps, hold +15.0 ps; no overflow
     - 29 min 32 s, 4.7 GB; 45 slew, 14 setup and 413 hold buffers (598 s); setup +25.2 ps, hold +15.0 ps; no overflow
   * - detailed route
     - 2 h 21 min 28 s, 41.2 GB; markers by pass 33,403, 4,662, 3,074, 96, 2, 2, 0; no antenna violation
     - 2 h 27 min 45 s, 41.6 GB; 31,412, 4,354, 3,027, 78, 4, 4, 0

The drain change adds 1,491 cells (1.4%) and 101 um2 over r17. On the
placed database the floorplan check passed its 27 items (utilization 54.7%,
SLVT 6,495 of 112,615 cells or 5.8%, 16 chains of 994 to 995 flops), and
``signoff run --early`` passed lock, placement, constrained, exceptions and
sdc.

Timing at placement, slow corner, ideal clocks (``make place-timing``):
clk_core -111.4 ps, TNS -8,615 ps, worst hold -15.5 ps (r17: -112.0 ps,
-61,490 ps, -15.4 ps). The worst paths are again those from the
``fill_ready`` pin into the fill skid, which the clock tree's repair closed
in r16 and r17. The drain's own paths, by endpoint group (a scratch report
on each placed database):

.. list-table::
   :header-rows: 1

   * - endpoints
     - r18
     - r17
   * - ``candidate_valid``
     - +58.0 ps, from ``spare_slot``
     - +49.7 ps, from ``sent_offset``
   * - ``candidate_index``
     - +67.7 ps, from ``spare_slot``
     - +63.3 ps, from ``primary_slot``
   * - ``pair_picks``
     - +23.3 ps, from ``spare_slot``
     - +67.8 ps, from ``primary_slot``
   * - ``slot_ready``
     - +37.4 ps, from ``spare_slot``
     - +60.3 ps, from ``primary_slot``
   * - ``spare_slot``
     - +72.0 ps, from ``sent_slot``
     -

The spare register now starts the drain's worst paths, through the last
input of the three-way slot choice, and the pick counters lost 44.5 ps.

The same trials' hub, run on the RTL of ``07f6705`` with other shares of
promoted misses (a third of them with their request, offsets in random
order, seeds 1 to 12), gave:

.. list-table::
   :header-rows: 1

   * - misses promoted
     - lost cycles per seed
   * - 30%, 50%
     - 0 on every seed
   * - 70%
     - 0, except 123 on seed 11
   * - 90%
     - 2, 3, 3, 0, 2, 0, 0, 0, 0, 0, 3, 0
   * - 100%
     - 2, 3, 3, 0, 2, 0, 4, 0, 2, 2, 3, 5

At seed 11 with 70%, slot 6 received a page without a waiter for 128
cycles while every other slot was waiting for its data-out and no finished
page was left, so nothing could be sent until that page was complete. The
drain sends such a page only once it is complete, as the plan has it. At
90% and 100% every slot with data was a waited-on slot sent as its beats
arrived, the drain held a single beat in hand, and the scatter took its
pair. With each page's offsets grouped by bank pair (all of pair 0, then pair 1,
and so on), the same hub lost no cycle without waiters and 6, 9, 12 and 8
cycles with 30% promoted (seeds 1 to 4): a waited-on slot sent as its beats
arrive has them all in the pair that the scatter takes for 32 cycles.
None of these cases is mended here, and ``signoff/pending`` lists them. Two
further trials (the lane that the scatter takes next preferred first, and
waited-on slots held back until eight fragments were ahead of their sent
beats) still lost 0 to 4 cycles a seed at 100%.

A third trial, made after r18 was signed off, lengthened the start hold
(simulation only, the same scratch hub; the RTL keeps four cycles). The
hold sets how many beats the drain has in hand when a page finds it idle,
and each gap in the fragment stream uses up some of them. Lost cycles per
seed, seeds 1 to 12 unless named:

.. list-table::
   :header-rows: 1

   * - traffic
     - hold 4 (``07f6705``)
     - hold 8
     - hold 12
     - hold 16
   * - random order, 90% promoted
     - 2, 3, 3, 0, 2, 0, 0, 0, 0, 0, 3, 0
     - 2, 3, 2, 0, 3, 0, 0, 0, 0, 0, 2, 0
     - 0 on every seed
     - 0 on every seed
   * - random order, 100% promoted
     - 2, 3, 3, 0, 2, 0, 4, 0, 2, 2, 3, 5
     - 2, 3, 2, 0, 3, 0, 3, 0, 1, 1, 2, 4
     - 2 on seed 7, 1 on seed 10, 0 elsewhere
     - 0 on every seed
   * - random order, 70% promoted
     - 123 on seed 11, 0 elsewhere
     - 126 on seed 11
     - 127 on seed 11
     - 127 on seed 11
   * - grouped by bank pair, 30% promoted
     - 6, 9, 12, 8, 9, 12, 9, 11 (seeds 1 to 8)
     -
     - 2, 4, 1, 1, 4, 0, 4, 1, 4, 0, 1, 2
     - 0, 2, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0
   * - grouped by bank pair, 10% promoted with their request
     - 3, 2, 8, 5, 1, 2, 5, 0, 2, 8, 8, 2, 2, 2, 5, 8 (seeds 1 to 16)
     -
     - 5 on seed 7, 0 elsewhere (seeds 1 to 16)
     - 3 on seed 7, 0 elsewhere
   * - random order or grouped, no waiters
     - 0 on every seed
     -
     - 0 on every seed
     -

A hold of 16 cycles removes the losses at 90% and 100% and leaves 0 to 3
cycles a seed with grouped offsets. It adds up to 12 cycles of latency to a
page that finds the drain idle, and leaves the 70% case, which the plan
sets, as it was. With it the bench's twelve runs passed (a Verilator build
outside the sign-off command). It is not in the RTL: the change would need
a new layout and sign-off.

ECO round and sign-off
----------------------

r18 wrote its routed database with 0 markers, and the make was stopped
there. ``make signoff`` then went on from that database on a checkout of
the same layout inputs (``rtl/``, ``flow/``, ``constraints/``,
``design.json`` and ``Makefile`` as at ``07f6705``; the bench as at
``adcc2a4``), with every earlier step up to date, at 8 threads and with no
other run of the flow on the machine. It ended 1 h 47 min after it started
and printed no error.

.. list-table::
   :header-rows: 1

   * - step
     - r18
   * - ECO round, clock step (extraction 3 min 55 s, step 1 min 49 s)
     - worst clock pin 44.7 ps, none over 50 ps, no buffer added
   * - ECO round, repair step (extraction 4 min 41 s, step 1 min 58 s)
     - slow setup +3.7 to +12.7 ps (3 cells to SLVT), fast hold +3.8 to +10.1 ps (81 cells to RVT); no slew driver swapped
   * - route check step, beside the rest
     - 1 h 13 min 28 s, 16.4 GB; no marker kept, 1,651 on the checker's window edges set aside, no net routed again; the checked database byte-identical to the repair step's, so the run beside it stands
   * - finish steps and GDS
     - GDS written 22 min after the make started
   * - sign-off run (``signoff run --record -j 10``)
     - **SIGNOFF PASS, 28 passed** in 5,054 s; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - views and view check
     - 18 of 18 items, Liberty within 0.000 ps of flat timing at SS, TT and FF
   * - own checks
     - clock tree, capture pulses (untimed and timed at SS and FF), scan, reset, floorplan and fill rate passed

Setup from the sign-off run (WNS; TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func and capture
     - +15.2 ps
     - +168.7 ps
     - +245.3 ps
   * - shift
     - +500.9 ps
     - +622.1 ps
     - +689.8 ps

The worst setup path runs from ``fill_ready`` into the fill skid
(``u_staging.u_fill.entries[3][214]``), as at placement. Hold is +35.0,
+21.0 and +10.4 ps at SS, TT and FF in every mode, the worst at FF from
``g_channel[1].u_scheduler.arrival_count[2]`` to
``u_select.urgent_before[11]``.

Other figures of the sign-off run: port skew at SS in func 20.4 ps for
clk_core (limit 55.55 ps), 28.7 ps for clk_fl (limit 50 ps) and 5.5 ps for
hclk (27 of 27 clock items); clock pin slew 37.5 ps at TT; worst slew
299.9, 250.8 and 235.0 ps at SS, TT and FF against 320 ps; static IR drop
VDD 1.12% (7.83 mV) and VSS 1.31% (9.15 mV); workload power 118.2 mW;
105,581 cells synthesized, 112,948 placed, of which 8,056 SLVT (7.1%);
utilization 56.1%; wire 856,843 um; drc 3 of 3, routing 6 of 6, lvs 7 of
7; bench 18 of 18, coverage 99.20% of lines and 98.86% of branches,
mutants 27 of 30 and 19 of 20 control, with survivors 7, 10, 29 and 102.

The own checks on r18's layout:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean insertion delay (earliest to latest sink)
     - skew
   * - clk_core, SS
     - 349.0 ps (327.7 to 380.7 ps)
     - 52.9 ps
   * - clk_core, TT
     - 266.3 ps (250.2 to 295.6 ps)
     - 45.3 ps
   * - clk_core, FF
     - 221.5 ps (208.3 to 249.9 ps)
     - 41.6 ps
   * - clk_fl, SS
     - 346.2 ps (316.4 to 361.8 ps)
     - 45.5 ps
   * - clk_fl, TT
     - 260.0 ps (237.8 to 271.5 ps)
     - 33.7 ps
   * - clk_fl, FF
     - 213.7 ps (195.6 to 224.1 ps)
     - 28.5 ps

Capture pulses: two per trigger in the selected domain and none in the
other, 1.1110 ns and 1.0000 ns apart, high at least 52.8% (clk_core) and
52.5% (clk_fl) of the period at SS and 50.3% at FF, with SDF on 131 of the
133 instances of the cone (the 2 memory macros have none). Scan: 16 chains
of 994 to 995 flops, flushed over 2,629 shifts. Reset: 24 control output
bits known in 917 samples, 3 counter reads after reset completed. Fill
rate: ``random_order`` and ``waiters_random_order`` a beat in each of
40,000 cycles on seeds 1 to 3 (28.803 GB/s at 1.111 ns).
