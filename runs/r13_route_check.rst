r13 route check on r12's routed database
========================================

r13 takes r12's routed database after its ECO round (the repair step's
output, ``5_5_eco.odb`` in the flow's new naming) through the route check
step of ``f43435c`` (``flow/route_check.tcl``, ``flow/route_repair.tcl``,
``flow/route_repair.sh``). It is not a whole-flow run: synthesis to the ECO
round are r12's, and the clock tree hook fix of ``1a5abec`` is not in it.

Cause of r12's routing marker
-----------------------------

r12's sign-off failed two routing items on one spot::

  fail rules/Lef58EolKeepOut/M4: 1 ... VDD and net17239 at 103.160 92.049 um
  fail rules/Metal_Spacing/M4: 1 ... VDD and net17239 at 103.160 92.049 um

The detailed router's checker (``drt::check_drc``) run on the router's own
output, ``5_2_route.odb``, in a 26 by 24 um box around the spot reports the
same two markers, so no step after the router added them. The shapes in
the database are a router patch of ``net17239`` and the M4 landing of the
power grid's via stack on the M5 strap::

  net17239  M4 ( 103077 92028 ) RECT ( 20 -12 53 12 )
  net17239  M4 ( 103077 92028 ) RECT ( 53 -12 84 12 )
  VDD       VIA45_1_2_58_58   M4 103160 92058 103264 92082

The patch extends the M4 line end east of its VIA34 to x = 103.161 um, one
nanometre under the via landing's west edge and 18 nm below it. The router
ended its eighth pass with 0 markers, and its last markers before that
were at (169.7, 43.8) um, far from this spot, so its own count never
held this one. Removing the patch by script (both rectangles) clears the
two markers and leaves a corner spacing marker between ``net17239`` and
``net17846`` at (103.097, 91.992) um, which is what the patch was for;
removing one rectangle of the two leaves corner spacing and end-of-line
markers against VDD. The patch cannot simply go, so the net must be routed
again.

Route check step
----------------

The checker on the whole die at once held 42.7 GB (6 min 6 s, stopped by
the memory guard), so the step checks the die in 16 vertical strips of
five or six checker windows (a window is 7 global-route cells, 3.99 um),
each in an OpenROAD session of its own, two side by side at 4 threads.
The checker reports markers along its window edges wherever shapes cross
them; on r12's database every marker within 0.1 um of that grid is one of
these, and sign-off's routing check on the same layout reported none of
them. The step sets those aside and routes the signal nets of every other
marker again.

Round 1 on r12's database (``5_5_eco.odb``):

.. list-table::
   :header-rows: 1

   * - part
     - time
     - peak memory
     - result
   * - 16 strip checks, two at a time
     - 20 min in all, 1 min 1 s to 3 min 16 s a strip
     - 16.0 GB a strip
     - 1,234 markers, 1,232 on the window grid, 2 kept
   * - repair, router's pass 0
     - 40 min 5 s (pin access and track assignment before it)
     - 41.3 GB
     - ``net17239`` routed again; the router counted 65 markers
   * - repair, router's pass 1
     - 41 min 33 s
     - 41.9 GB
     - the router counted 47 markers
   * - repair session in all (reading, pin access, both passes, writing)
     - 1 h 34 min 7 s
     - 42.9 GB
     -

The two markers kept are exactly sign-off's::

  Metal Spacing on M4 at (103.160, 92.040) - (103.161, 92.058) um: net:net17239 net:VDD
  Lef58EolKeepOut on M4 at (103.160, 92.040) - (103.161, 92.058) um: net:net17239 net:VDD

On a routed database the router keeps the other nets' wires but visits
every window of the die in each pass, and its memory grows with the share
of the die visited (18.4 GB at 10%, 34.9 GB at 20%, 40.5 GB from 70%), as in
a full route. Routing one net again therefore costs what a first pass
costs. In its first pass the router counted 65 markers that it had not
counted at the end of r12's route. With ``-droute_end_iter 1`` the router
still ran a second pass, which again swept the die, so the option counts
the last pass, not the number of passes. The 47 markers of its report are
M1 and M2 spacing between the clock trees' trunk nets, which carry the
tree's non-default rule, and the VDD and VSS rails (for example
``clknet_0_ahb_clk`` and VDD at (25.290, 8.379) um), and two on
``net18397``; the strip check found none of them on r12's database, where
sign-off's routing check passed the same wires.

Between r12's database and the repaired one, 18 nets' wires changed.
``net17239`` was routed again (126,092 to 124,784 nm of wire). The other 17,
``net18397`` and 16 clock nets (``core_clk``, ``fl_clk``, ``ahb_clk``,
``scan_clk`` and their trunk nets), kept their wire length and gained six
or seven wire entries each, the size of one patch rectangle.

Round 2, the step's check of the repaired database (``route_repair.sh``
with no repair round left, so it only checks), took 20 min 23 s at
16.0 GB a strip and ended::

  route repair: 0 markers kept, 1232 on the checker's window grid set aside, 0 nets to route again
  route check: no marker left after round 1

The same 1,232 markers on the window grid stood in both rounds, and r12's
two markers are gone. The flow's finish steps and GDS were then run on the
repaired database (report 8 min 53 s, 4.8 GB), and
``signoff run signoff/canberra_fs.toml --only routing -j 14`` on it took
1,471 s::

  pass rules: 0 violations
  pass opens: 0 of 105209 signal nets open
  pass shorts: 0 shorts
  fail pending/rules/*: nothing fails under the pending row canberra_fs:routing:rules/*: remove the row
  note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

so the routing rules pass on r13, and the pending row for r12's marker was
removed.

Whole sign-off run
------------------

Later, ``signoff run signoff/canberra_fs.toml -j 6 --out
...`` in a clean worktree of ``28e2ec5`` read r13's finished database and
GDS (r12's synthesis netlist) and ended::

  SIGNOFF PASS canberra_fs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 1 h 37 min 49 s at 10.3 GB, with the router probes of r14 on the
machine beside it. Its figures against r12's:

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r12
   * - setup, func SS / TT / FF
     - +10.8 / +164.8 / +238.5 ps
     - +10.8 / +164.7 / +238.6 ps
   * - hold, func SS / TT / FF
     - +34.5 / +20.4 / +10.1 ps
     - +34.5 / +20.4 / +10.1 ps
   * - setup and hold, shift, worst
     - +506.8 ps (SS), +6.4 ps (FF)
     - +506.8 ps (SS), +6.4 ps (FF)
   * - port skew at SS in func, clk_core / clk_fl
     - 38.8 / 9.7 ps
     - 38.8 / 9.7 ps
   * - IR drop, VDD / VSS
     - 1.13% (7.89 mV) / 1.30% (9.11 mV)
     - 1.13% / 1.30%
   * - routing
     - 6 of 6, 0 violations, 0 opens, 0 shorts
     - 5 of 7 (the marker)

TNS is 0 in every mode and corner; electrical 19 of 19 (worst slew
294.4 ps at SS), drc 3 of 3, lvs 7 of 7, clocks 27 of 27 (worst clock pin
36.0 ps at TT), record 20 of 20 against ``runs/signoff.csv``. The patches
on the clock nets moved no reported figure by more than 0.2 ps. The own
checks were not run again on r13's database; they passed on r12's.

r13 ran the step's parts by hand: round 1's strip checks with ``c21fec1``'s
scripts (the same check scripts as ``f43435c``), a first repair with two
rounds allowed that was stopped in the router's pass 1 at 20:10 once the
passes were seen to sweep the die, the repair above with ``f43435c``, and
round 2 through ``route_repair.sh`` of ``f43435c``.

Checks of the step's own inputs
-------------------------------

``route_repair.tcl`` was run on edited strip reports of r12's database
with routing turned off. Each bad input stopped it with an error and exit
status 1:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - strip 1's count file removed
     - ``strip 1 was not checked to the end (missing_1.rpt.count is missing)``
   * - one report line replaced by text
     - ``unparsed line in unparsed_2.rpt: garbled line from a cut report``
   * - count file one marker short
     - ``count_2.rpt holds 34 markers, its check counted 33``

The unedited reports gave ``2 markers kept, 315 on the checker's window
grid set aside, 1 nets to route again``.

Not checked, and weaknesses
---------------------------

- A real marker within 0.1 um of the checker's window grid is set aside
  with the artifacts. Since ``28e2ec5`` the step checks a second grid half
  a window away, which covers it (r14's record).
- The step adds about 20 minutes to every flow run, and a repair adds a
  whole router pass or two (40 to 80 minutes, 41 GB) and a second check.
- The own checks were not run on r13's database (they passed on r12's).
