r19: finished pages as the drain's reserve
==========================================

The drain of ``07f6705`` (r18) kept a fill beat in every cycle with each
page's offsets in order or in a random order and 30% of the misses
promoted. Other sustained traffic of the same kind still lost cycles. With
each page's offsets grouped by bank pair (the four pairs in a random order,
each pair's 32 offsets in a random order) it lost 1 to 3 cycles a seed with
no misses promoted and 3 to 12 with 30% promoted; with every miss promoted
and offsets in a random order, 0 to 3. With 70% promoted and offsets in a
random order, seed 16 lost 122 cycles in one run. ``4696c3b`` changes the
drain, and r19 is the layout of that RTL.

Cause
-----

A trace of the drain at each lost cycle showed two pictures. Per slot, the
columns are ``W`` for a waiter, ``R`` once the data-out's 128 fragments are
in, the ready flag, and the arrived and unsent beats in bank pairs 0 to 3.
In the first, with grouped offsets and 30% promoted, every beat in hand lay
in the pair that the scatter was writing for 32 cycles:

::

  cycle 9428  no pick  block pair 2  s1 W- r1 [0 0 21 0]  s6 WR r1 [0 0 32 0]  s7 -R r1 [1 0 11 0]
  cycle 9432  no pick  block pair 2  s1 W- r1 [0 0 25 0]  s6 WR r1 [0 0 32 0]  s7 -R r1 [0 0 11 0]

Slot 6's last group and slot 1's first group were both in pair 2, so the
scatter held pair 2 for 64 cycles, and the drain, four beats behind the
fill, ran out of beats elsewhere. In a second variant of the same traffic
the spare slot dropped out every other cycle: a slot named as spare needed
two free pairs, and a slot with 30 beats in the one free pair did not
qualify.

In the second picture, with 70% promoted, every page for thousands of
cycles had been a waited-on page, sent as its fragments arrived, because
data-outs for waited-on misses go first. The banks held only the few beats
that the start hold had left. Then a page without a waiter arrived, and no
beat could leave until it was complete.

Trials
------

Each trial is a drain of the RTL of ``8ef0cf6`` changed in a scratch copy,
run with a sweep testbench outside the tree (the bench's hub and back end,
a 40,000-cycle window after 5,000 cycles of warm-up, Verilator, the
reference model's rule that a page without a waiter starts only once
complete taken out). Lost cycles per seed:

.. list-table::
   :header-rows: 1

   * - drain
     - grouped, none promoted
     - grouped, 30%
     - random, all
     - random, 70%, seed 16
   * - as at ``8ef0cf6`` (seeds 1 to 8)
     - 1 to 3
     - 3 to 12
     - 0 to 3
     - 122
   * - every busy slot sent as it arrives, hold 16, 24 or 40 (seeds 1 to 8)
     - 0
     - 13 to 60
     - 0
     - not run
   * - the above with the spare rule of ``4696c3b`` (seeds 1 to 8)
     - 0
     - 0 to 64
     - 0
     - not run
   * - as at ``8ef0cf6``, hold 40, spare rule (seeds 1 to 8)
     - 0
     - 0
     - 0
     - 127
   * - and any page sent from its 32nd fragment, finished pages first (seeds 1 to 8)
     - 0
     - 4 to 23
     - 0
     - 0
   * - and a page sent early while no finished page without a waiter has beats (seeds 1 to 8)
     - 0 to 2
     - 0 to 16
     - 0
     - 127
   * - and a page sent early while finished and waited-on beats are below 48, or below what the page still lacks (seeds 1 to 8)
     - 0
     - 0 to 18
     - 0
     - 0
   * - ``4696c3b``: a page sent early from its 16th fragment while the banks hold fewer than 48 beats (seeds 1 to 24)
     - 0
     - 0
     - 0
     - 0
   * - the same with 64 beats (seeds 1 to 8)
     - 0
     - 0 to 89
     - 0
     - 0
   * - the same with 48 beats counted without the page itself, no hold for a finished page (seeds 1 to 24)
     - 0
     - 0 to 32
     - 0
     - 0

The variants that sent pages early on a smaller reserve emptied the banks
once, during warm-up or later, and then never built the reserve again:
each page was read as it arrived, and grouped offsets then found the beats
in hand in one pair. ``4696c3b`` sends a page early only when the banks as a
whole hold fewer than 48 beats, so the reserve of finished pages stays once
built.

Sweep of ``4696c3b``
--------------------

Seeds 1 to 24, lost cycles per seed (random order with none and 30%
promoted: seeds 1 to 8):

.. list-table::
   :header-rows: 1

   * - offsets
     - promoted
     - lost cycles
   * - random order
     - none, 30%, 70%, 90%, all
     - 0
   * - grouped by pair
     - none, 30%, all
     - 0
   * - grouped by pair
     - 70%
     - 105 on seeds 16, 23 and 24, 0 on the others

The last row is open, in signoff/pending as ``fill_rate``. In each of those
runs the waited-on pages ran out while the banks held more than 48 beats,
most of them in a page without a waiter that had not fully arrived, so it
was not sent early; the fill port waited for that page and the 40-cycle
hold.

Bench
-----

The bench's new windows need a fill beat in every cycle: offsets grouped by
bank pair with no misses promoted (run ``backpressure``) and with 30%
(``promote``), offsets in a random order with every miss promoted
(``random``), and a page without a waiter issued while only waited-on
pages sent as they arrive hold the banks (``same_die``, which checks that
this case occurred). On the RTL of ``8ef0cf6`` they lost 2, 13, 4 and 127
cycles in those runs, and on ``4696c3b`` none. ``make check-fill-rate``
runs all four, and the two windows it ran before, on seeds 1 to 3, and
passed 18 of 18 on ``4696c3b``. The function checks of ``make test`` on
``4696c3b`` passed: bench 18 of 18 (978 s), coverage 99.21% of lines and
98.89% of branches, mutants 26 of 30 and 18 of 20 control.

Layout
------

r19 is ``make cts`` and the flow's global route on a clean checkout of
``4696c3b`` with an empty build folder, at 8 threads. It was stopped after
global route, so detailed routing, the ECO round, the sign-off run and the
own checks on its layout have not run.

.. list-table::
   :header-rows: 1

   * - stage
     - r19
     - r18
   * - synthesis, cells
     - 106,072
     - 105,595
   * - placement, setup WNS / TNS, hold
     - -148.6 ps / -33,418.7 ps, -15.3 ps
     - -111.4 ps / -8,615.1 ps, -15.5 ps
   * - clock tree, setup / hold at the repair margins
     - +22.9 / +13.6 ps, 5,627 hold buffers
     - +24.9 / +13.5 ps, 5,985 hold buffers
   * - global route, setup / hold at the repair margins
     - +25.1 / +15.0 ps; 74 slew, 52 setup and 366 hold buffers
     - +25.0 / +15.0 ps; 52 slew, 10 setup and 390 hold buffers
   * - global route overflow
     - 0
     - 0

The worst placement path is the fill port's input ``fill_ready`` to
``u_staging.u_fill.fill_data[142]``, as in r18, which the repair after the
tree closes. After global route the worst setup endpoint is the drain's
ready flag ``u_staging.u_drain.slot_ready[2]``, at the repair margin.
