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

r18 wrote its routed database with 0 markers and was stopped before its ECO
round. Not run on r18: the ECO round, the route check step, the finish
steps and the GDS, the views, the sign-off run and the own checks on the
routed layout. They are the next steps, from r18's routed database.
