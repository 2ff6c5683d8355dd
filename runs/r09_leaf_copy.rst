r09 leaf split beside the leaf driver
=====================================

r09 is r08's build continued from its clock-tree database
(``4_cts.odb``) with the flow of ``923c895``, in which the step after
global route feeds the new buffer of a split clock leaf beside the leaf's
driver: a copy of the driver on the driver's own input net, where r08 put a
BUFx4 in series behind the leaf. The stages up to the clock tree were not
run again; the flow is otherwise r08's (RTL of ``2abf1b4``, 8 threads).
r08's global-route and routed databases were set aside before the run.

Cause
-----

r08's whole run failed clocks only, on one register::

  fail port_skew/func/SS/clk_core: 0.05786 ns (at most 0.05555),
       u_staging.u_fill.entries[1][144]$_DFFE_PP_/CLK at 0.4025, mean 0.3447;
       1 of 1661 port registers over

Its leaf, ``clknet_leaf_862_core_clk``, is driven by a BUFx8 and reached
that pin at 59.6 ps of slew on global-route parasitics, over the step's
50 ps target, so the step moved the pin behind a BUFx4 of its own, fed from
the leaf net. The pin's slew fell to 13.4 ps, and its arrival on r08's
global-route database rose from the leaf's 5,112.8 ps to 5,139.7 ps
(placement of a scratch session, global-route parasitics, the flow's SDC);
on extracted parasitics it came out 57.9 ps after the port registers' mean.

Fix
---

``split_clock_leaves`` (``flow/clock_leaves.tcl``) now gives the pins a
copy of the leaf's driver, fed from the driver's input net, where that
driver is a buffer; behind a clock gate or an inverter it keeps the series
buffer, since a copy there would bypass the gate or flip the clock. On
r08's clock-tree database with the placement estimate, a scratch session
moved that pin to such a copy and read its arrival at 4,989.2 ps against
the leaf's 5,001.1 ps. In r09 the step again found only that pin
(59.6 ps, as in r08, since the stages before it repeat) and logged::

  clock leaf clknet_leaf_862_core_clk: 1 pins on clock_leaf_buffer_023554,
    a copy of its BUFx8_ASAP7_75t_SL fed from clknet_7_28__leaf_core_clk
  clock leaves split after global route: 1, worst clock pin now 32.0 ps

Run time and memory
-------------------

From the flow's logs (``Elapsed time`` and ``Peak memory``):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - global route and repair (3,098 hold buffers, 90 slew buffers, as r08)
     - 1 h 2 min 16 s
     - 4.2 GB
   * - detailed route
     - 2 h 18 min 0 s
     - 41.6 GB
   * - fill cells
     - 27 s
     - 1.3 GB
   * - ECO: extraction, clock step, extraction, repair step
     - 1 min 23 s, 2 min 55 s, 1 min 30 s, 4 min 6 s
     - 1.2, 3.0, 1.2, 3.7 GB
   * - finish report
     - 7 min 56 s
     - 5.0 GB

Detailed routing left 39,605 markers after its first pass (r08: 39,891),
then 7,121, 5,420, 155, 9, 1, 1, 6 and 0.

ECO round
---------

The clock step read the worst clock pin at 29.1 ps at SS on extracted
parasitics (r08: 39.8 ps) and changed nothing. The repair step swapped 17
cells to SLVT (3 setup paths, 6 slew drivers) and 66 on hold paths to RVT;
on the flow's SDC it ended with setup +14.6 ps at the slow corner and hold
+10.0 ps at the fast one. SLVT cells are 8,567 of 102,657 instances
(8.35%) in the final netlist.

Clock tree on the routed database
---------------------------------

``make check-clock-tree`` (extracted SPEF, one corner a session) passes at
every corner:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion delay (earliest to latest sink)
     - skew
   * - clk_core
     - SS
     - 350.5 ps (332.4 to 382.0 ps)
     - 49.7 ps (r08: 76.1 ps)
   * - clk_core
     - TT
     - 266.1 ps (251.5 to 294.2 ps)
     - 42.7 ps
   * - clk_core
     - FF
     - 220.4 ps (207.7 to 247.0 ps)
     - 39.3 ps
   * - clk_fl
     - SS
     - 336.1 ps (330.5 to 371.7 ps)
     - 41.2 ps
   * - clk_fl
     - TT
     - 252.4 ps (247.6 to 279.8 ps)
     - 32.2 ps
   * - clk_fl
     - FF
     - 207.2 ps (202.7 to 230.2 ps)
     - 27.6 ps

The latest clk_core sink is now ``u_staging.u_fill.entries[2][224]``
(382.0 ps at SS); r08's 408.1 ps pin is gone. clk_fl's mean at SS stays
14 ps under the 350 ps target: r09 kept r08's tree.

Own checks
----------

- ``make check-pulses``: the zero-delay run and the timed runs at SS and
  FF pass, 133 of 133 instances and 197 of 197 wires annotated, no SDF
  message. Two edges per trigger in the selected domain and none in the
  others; intervals 1.1110 ns (clk_core) and 1.0000 ns (clk_fl) at both
  corners; high time at least 52.6% (clk_core) and 52.9% (clk_fl) at SS,
  50.3% at FF.
- ``make check-scan``: 16 chains of 980 to 981 flops flushed over 2,595
  shifts.
- ``make check-clock-tree``: the table above.
- ``make check-reset-x``: 24 control output bits known in 917 samples.
- ``make check-floorplan`` (placed database, r08's, which r09 shares):
  die 327.78 x 163.89 um, 52.8% of the core in cells, taps and macros,
  SLVT 6.4% at placement, 16 chains of 980 to 981 flops (0.1%), pin sides
  and order, macro placement: pass.
- ``make views`` (13 min 19 s) and ``make check-views``: 18 of 18 items,
  the Liberty views within 0.000 ps of flat timing at each corner.

Whole sign-off run
------------------

``signoff run signoff/canberra_fs.toml --record -j 6`` on ``6956eb1``,
whose pending list was empty, ended:

::

  SIGNOFF FAIL canberra_fs (not signed off): 27 passed; failed: electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

(1 h 17 min 49 s, 10.5 GB.) clocks passed 27 of 27 items: the clk_core port
registers lie within 31.1 ps of their mean at SS
(``u_staging.u_fill.entries[2][224]``, limit 55.55 ps), clk_fl within
36.2 ps (limit 50 ps), and the worst clock pin is 22.5 ps at TT (limit
60 ps). slack passed 54 of 54, TNS 0, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +14.6 / +144.6 / +208.9
     - +34.0 / +20.6 / +10.0
   * - shift
     - +503.9 / +624.6 / +691.3
     - +34.0 / +20.6 / +8.2
   * - capture
     - +14.6 / +144.6 / +208.9
     - +34.0 / +20.6 / +10.0

drc 3 of 3, routing 6 of 6, lvs 7 of 7, ir 2 of 2 (VDD 1.13%, 7.88 mV;
VSS 1.30%, 9.12 mV), power 5 of 5 (115.6 mW at TT), equiv, gatesim 24 of
24, rtl, bench, coverage, mutants, crossings, constraints and the die
goals passed. electrical failed 9 of its 19 items, the slew item of each
mode and corner, on the net below. The figures went to
``runs/signoff.csv``. Port margins per interface are in the integration
notes (``scripts/port_margins.py`` on this run).

Slew class, new in r09
----------------------

Seven pins of one net are over the 320 ps limit in every mode::

  _132968_/B      0.320000    0.341088   -0.021088 (VIOLATED)   func, FF
  _132978_/D      0.320000    0.341083   -0.021083 (VIOLATED)
  _132973_/C, _132977_/C, _132974_/D, place14291/A, place14292/A

They are the far loads of ``net14292``, 64 loads driven by
``place14293`` (BUFx10, SLVT), a buffer of the placement repair: 341.1 ps
at FF, 326.9 ps at TT and 324.6 ps at SS. r08 routed the same net with
306.1 ps at FF (``_132978_/D``), under the limit; r09's detailed route, on
a database that differs by one buffer, gave it a longer wire. The ECO
round's repair step saw it among 23 pins over 300 ps on the flow's
extraction, but it swaps thresholds only (ECO_REROUTE is 0) and the driver
is SLVT already, so it left the net as it was. The cure needs either a
fanout limit at the placement repair, so that no 64-load net reaches
detailed routing, or buffer insertion on the routed database, which
waits on the routing ECO's memory. Neither has been run. The item is in ``signoff/pending``.

Not checked
-----------

``signoff run --release`` was started beside the whole run and stopped
once electrical failed, since an open item fails it. r09 was not built
from an empty build folder: its stages before global route are r08's.
