r17: the drain change for pages in random offset order
======================================================

With each page's fragments back to back but its offsets in a random order,
the RTL of ``f48da80`` lost 0 to 3 fill cycles in the 40,000 of the bench
run ``random_order`` (2, 1 and 0 on seeds 1 to 3). ``d820a4c`` changes the
drain so that none is lost, and r17 is the layout of that RTL.

Cause
-----

A trace of the drain at each lost cycle (seed 1 of ``random_order``, RTL of
``f48da80``) showed the same picture every time. Per slot, the columns are
the arrived and unsent beats in bank pairs 0 to 3, ``R`` once the page's 128
fragments are in and ``y`` with the slot's ready flag:

::

  cycle 5821  pick 2/3  block pair 2  slot 2 Ry 1/2/1/7  slot 3 -- 32/32/29/32
  cycle 5824  pick 2/2  block pair 1  slot 2 Ry 0/1/1/6  slot 3 R- 32/32/32/32
  cycle 5825  no pick   block pair 3  slot 2 Ry 0/0/1/6  slot 3 Ry 32/32/32/32

Slot 2 was ending with seven of its last eleven beats in pair 3, which the
scatter took at cycle 5825, and slot 3 had completed one cycle before, too
late for the order registers. The fill port missed its beat four cycles
later. Scatter and drain both move one beat per
cycle and the scatter never stalled in the window, so the drain ran only
the few beats behind the fill that start-up had left it. Each lost cycle
put it one beat further behind, but a seed still lost a cycle or two in
the window after 5,000 cycles of warm-up. The drain took the pairs in turn
and skipped the one that the scatter took, so with random offsets a slot's
unsent beats piled up in the pairs skipped most.

Trials
------

Each trial is a change of the drain on the RTL of ``f48da80``, run as
``random_order`` in Verilator at the bench's clocks, its 40,000-cycle
window after 5,000 cycles of warm-up:

.. list-table::
   :header-rows: 1

   * - drain
     - seeds
     - seeds that lose a cycle
     - lost cycles
   * - as at ``f48da80``
     - 6
     - 4
     - 9
   * - the slot's least-picked pairs first
     - 8
     - 5
     - 6
   * - a slot eligible and offered to the order in the cycle of its 128th fragment
     - 10
     - 10
     - 23
   * - both of the above
     - 10
     - 7
     - 7
   * - both, and the pairs that the scatter's slot still lacks first
     - 12
     - 6
     - 7
   * - early eligibility and the scatter's missing pairs first
     - 12
     - 10
     - 23
   * - an 8-cycle start hold alone
     - 12
     - 7
     - 7
   * - least-picked pairs first and a 4-cycle start hold (``d820a4c``)
     - 40
     - 0
     - 0
   * - the same with an 8-cycle hold
     - 40
     - 0
     - 0
   * - least-picked first, early eligibility and a 4-cycle hold
     - 40
     - 0
     - 0

Spreading the picks removed the pile-up but not the short lead of the
drain, and the hold gave the lead but not the spread. Together they lost
no cycle, so ``d820a4c`` takes the two smallest parts: a 6-bit pick count
per slot and pair, a registered mask of each slot's least-picked pairs, and
a 3-bit hold counter. The search and the drain order are unchanged. The
hold costs a page without a waiter four cycles of latency when the drain
was idle, and nothing at full rate.

With the change, the bench run ``workload`` (which now ends with the
random-order window), ``make check-fill-rate`` on seeds 1 to 3 and
``random_order`` on seeds 1 to 28 had a fill beat in every cycle. The same
drain with bit 2 of the primary slot register stuck at 0 lost 181 to 230
cycles on every one of 40 seeds.

Layout
------

r17 is ``make eco-round`` on a clean checkout of ``c1c6115`` (the RTL of
``d820a4c`` and the bench that goes with it) with an empty ``build/``, at
the flow's 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - r17
     - r16
   * - synthesis (yosys)
     - 7 min 55 s; 104,104 cells, 26,412 um2
     - 8 min 9 s; 101,443 cells, 26,069 um2
   * - floorplan, placement
     - 2 min 23 s, 23 min 7 s
     - 3 min 12 s, 24 min 23 s
   * - clock tree and repair
     - 29 min 36 s, 3.1 GB; 5,904 hold buffers (943 s)
     - 28 min 13 s, 3.0 GB; 6,311 hold buffers (776 s)
   * - global route and repair
     - 29 min 32 s, 4.7 GB; 45 slew, 14 setup and 413 hold buffers (598 s); setup +25.2 ps, hold +15.0 ps; no overflow
     - 24 min 12 s, 4.5 GB; 44 slew, 21 setup and 422 hold buffers (535 s); setup +25.0 ps, hold +15.0 ps; no overflow
   * - detailed route
     - 2 h 27 min 45 s, 41.6 GB
     - 2 h 25 min 54 s, 41.6 GB

The drain change adds 2,661 cells (2.6%) and 343 um2, mostly the pick
counters and the masks of least-picked pairs. On the placed database the
floorplan check passed its 27 items (utilization 54.5%, SLVT 6,810 of
111,023 cells or 6.1%, 16 chains of 994 to 995 flops), and ``signoff run
--early`` passed lock, placement, exceptions, constrained and sdc.

Timing at placement, slow corner, ideal clocks (``make place-timing``):
clk_core -112.0 ps, TNS -61,490 ps, worst hold -15.4 ps. The worst paths
run from the ``fill_ready`` pin through its buffer tree into the fill
skid's 256 data registers, whose input budget only the clock tree
relieves; r16's worst at the same point was -66.9 ps, at the request
intake. After the tree and its repair the worst setup slack was +17.7 ps
and the worst hold +12.4 ps (r16: +25.2 and +15.0), the last endpoint that
repair worked on a queue macro's address pin, not the drain:

::

  clk_core: registers' mean arrival 350.5 ps on a fresh estimate
  clk_fl: registers' mean arrival 349.8 ps on a fresh estimate
  worst slack max -150.49
  worst slack min -79.66
  [INFO RSZ-0032] Inserted 5904 hold buffers.
  worst slack max 17.73
  worst slack min 12.42

At global route the repair ended at its margins, with the last worst
endpoint in the slot table's arrival bitmap; detailed routing started with
no overflow.

Detailed routing, markers and time of each pass (pin access 9:57 in
r17, 8:31 in r16):

.. list-table::
   :header-rows: 1

   * - pass
     - r17
     - r16
   * - 0
     - 31,412, 43:23
     - 31,138, 42:02
   * - 1
     - 4,354, 51:04
     - 4,267, 49:50
   * - 2
     - 3,027, 26:03
     - 3,117, 27:44
   * - 3
     - 78, 13:23
     - 76, 13:51
   * - 4 and on
     - 4, 4 and 0 in three passes (2:38)
     - 0, 0:52

Nothing else used the machine during detailed routing, and the router's
antenna check found no violation. r17 was stopped once the routed database
and its fill were written, before its ECO round. Not run on r17: the ECO
round, the route check step, the finish steps and the GDS, the views, the
sign-off run and the own checks on the routed layout. They are the next
steps, from r17's routed database.
