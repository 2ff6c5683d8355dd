r04e ECO round on the routed r04 database
=========================================

The r04 sign-off left 108 setup endpoints at -22.4 ps (func and capture,
slow corner), 12 load pins up to 340.2 ps against the 320 ps slew limit, and
the shift-mode hold misses on ``ahb_hrdata``. This run tried the ECO stage
(``make eco``, ``flow/eco.tcl``) on that database at 8 threads before r05
reached routing.

Extraction
----------

The stage extracts the routed database with the platform's RCX rules and
reads the result for the slow and the fast corner. Its first figures equal
those of sign-off::

  eco before: slow worst setup slack -22.367331 ps
  u_intake.count_error_promote$_SDFF_PP0_/D   1412.31  1434.67  -22.37 (VIOLATED)

First form: repair and incremental routing
------------------------------------------

The first form of the stage ran ``repair_design`` and ``repair_timing``,
legalized only the new and resized cells and destroyed the wires of the
1,115 nets that they touched. ``repair_timing`` found 156 endpoints under the
10 ps margin and stopped at -3.1 ps on the queue memory's address pins; the
hold repair added 478 buffers. The detailed router, started on the routed
database, then reported 1,406,490 violations at 30% of its first pass and
was stopped by the kernel at 46 GB (r04's own detailed route peaked at
38.4 GB). An ECO that needs the detailed router cannot run on this machine.

Second form: threshold swaps only
---------------------------------

The three ASAP7 threshold flavours of a cell share one layout, so a swap
leaves every pin and wire where it is. The stage now moves each data-path
cell of a path under the margin to SLVT, worst paths first, then the driver
of each load pin over 320 ps, and moves back any swapped cell on a path that
then misses hold at the fast corner. No router runs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, slow
     - -22.4 ps
     - +12.9 ps
   * - TNS
     - -754.1 ps
     - 0
   * - slew violators (Liberty limit)
     - 12
     - 0
   * - cells moved to SLVT
     -
     - 303 (291, 4 and 4 in three setup rounds, 4 for slew)
   * - cells moved back for hold
     -
     - 0

The hold misses of ``ahb_hrdata`` in shift (-29.4 ps at the fast corner with
the implementation constraints of r05) are untouched, since a faster cell
cannot add delay. r05 gives those outputs hold budgets against scan_clk
before routing instead. This database was not taken to a GDS or a sign-off
run.
