Runs
====

Every run of the flow that decided something, with the slow-corner figures
of clk_core (the binding clock) at the last stage it reached. Slack is in
ps, area in um2 of standard cells (macros are 13,577 um2 more). Each run
has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
   * - r01
     - cell count at 8 and 4 entries per die
     - synthesis
     -
     -
     -
     -
     -
     - 91,444 / 64,645
   * - r02
     - first full placement, first tree
     - placement
     - -60.6
     - -2,253.5
     - -15.3
     -
     -
     - 91,614
   * - r02
     -
     - clock tree
     - +1.1
     - 0
     - +9.9
     -
     -
     - 99,031
   * - r02
     -
     - detailed route
     -
     -
     -
     - 0
     - 0
     - 100,862
   * - r03
     - clock tree to 350 ps (fixed clock cells, own branches)
     - clock tree
     - +0.5
     - 0
     - +8.5
     -
     -
     - 97,044
   * - r04
     - RTL with the model fixes, r03 tree
     - placement
     - -37.1
     - -1,643.4
     - -15.5
     -
     -
     -
   * - r04
     -
     - clock tree
     - +0.4
     - 0
     - +8.8
     -
     -
     -
   * - r04
     -
     - detailed route, sign-off parts
     - -22.4
     - -754
     - -34.3 (shift output)
     - 0
     - 0
     - 99,942
   * - r04e
     - threshold-only ECO on r04
     - ECO
     - +12.9
     - 0
     -
     -
     -
     - 99,942
   * - r05
     - 2:1 die, denser grid, threshold ECO
     - whole sign-off
     - +5.7
     - 0
     - -0.9 (shift, FF)
     - 0
     - fail
     - 102,623
   * - r06
     - HREADYOUT in reset; clustering and insertion trim; repair margins at global route; ECO without extraction in its session
     - clock tree
     - +25.2
     - 0
     - +8.7
     -
     -
     -
   * - r06
     -
     - global route
     - +2.1
     - 0
     - +15.0
     - 0
     -
     - 102,672 with taps
   * - r06
     -
     - detailed route
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - r06
     - finish and GDS from the router's database (scratch configuration)
     - whole sign-off
     - +19.8
     - 0
     - -3.3 (shift output hold, FF)
     - 0
     - pass
     - 102,691 in the netlist
   * - r06
     - ECO round: thresholds only, hold paths to RVT
     - whole sign-off (cut off before routing and record ended)
     - +19.8
     - 0
     - +4.7 (shift, FF)
     - 0
     - pass
     - 102,691 in the netlist
   * - r07
     - leaves within 15 um, scan-enable net split, leaf split after global route
     - global route
     - +25.0
     - 0
     - +15.0
     - 0
     -
     - 102,756 with taps
   * - r08
     - r07's flow from an empty build folder, routed, threshold ECO
     - detailed route
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - r08
     -
     - slack check
     - +13.3
     - 0
     - +6.7 (shift, FF)
     -
     -
     - 102,657 in the netlist
   * - r08
     -
     - whole sign-off: OPEN on clocks only (two pending rows)
     - +13.3
     - 0
     - +6.7 (shift, FF)
     -
     - pass
     - 102,657 in the netlist
   * - r09
     - leaf split fed beside the leaf's driver; from r08's clock-tree database
     - whole sign-off: FAIL on electrical only (7 slew pins of one net); clocks pass
     - +14.6
     - 0
     - +8.2 (shift, FF)
     - 0
     - pass
     - 102,657 in the netlist
   * - r10
     - fanout limit of 32 for the repairs, clk_fl's chain aimed at its routed mean; from an empty build folder
     - detailed route
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - r10
     -
     - whole sign-off: SIGNOFF PASS, 28 passed; own clock-tree check fails (clk_fl skew 81.5 ps at SS)
     - +14.4
     - 0
     - +9.4 (shift, FF)
     - 0
     - pass
     - 103,434 in the netlist
   * - r11
     - feed chain for late leaves within 40 um of the clock root, clk_fl aimed at 350 ps; from r10's placement
     - detailed route
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - r11
     -
     - release run: SIGNOFF PASS with ``--release``, 29 passed; every own check passes (clk_fl 356.3 ps mean, 48.5 ps skew at SS)
     - +15.8
     - 0
     - +8.0 (shift, FF)
     - 0
     - pass
     - 103,318 in the netlist
   * - r12
     - ``make signoff`` on a clean checkout of ``45b2795``, empty build folder
     - detailed route
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - r12
     -
     - ``make signoff``: SIGNOFF FAIL, 27 passed, routing fails on one M4 spacing and end-of-line marker (VDD and net17239); every own check passes
     - +10.8
     - 0
     - +6.4 (shift, FF)
     - 0
     - 1 (routing check)
     - 103,378 in the netlist
   * - r13
     - route check step (``f43435c``) on r12's routed database after its ECO round
     - route check and repair
     -
     -
     -
     - 0
     - 0 kept by the route check after the repair; sign-off routing check 0
     - 103,378 in the netlist
   * - r13
     -
     - whole sign-off on the repaired, finished database: SIGNOFF PASS, 29 passed
     - +10.8
     - 0
     - +6.4 (shift, FF)
     - 0
     - pass
     - 103,378 in the netlist
   * - r14
     - ``make signoff`` on a clean checkout of ``fa91ef8``, empty build folder, routing at 12 threads; placement and clock tree byte for byte repeatable
     - global route (one leaf split, 3,287 hold buffers)
     -
     -
     -
     - 0
     -
     -
   * - r14
     -
     - detailed route, stopped at 40% of the first pass: no faster than 8 threads; the router's memory is the C library allocator's (jemalloc: 5.7 GB between batches, 26.7 GB at most)
     -
     -
     -
     -
     -
     -
   * - r15
     - ``make signoff`` on a clean checkout of ``26d4ecc``, empty build folder: M2 and M3 derated at global route, route check beside sign-off
     - global route (32 slew, 14 setup and 3,295 hold buffers)
     -
     -
     -
     - 0
     -
     -
   * - r15
     -
     - detailed route, 2 h 15 min 46 s and 40.8 GB (r12: 2 h 39 min 11 s, 41.6 GB); 30,409 markers after the first pass (r12: 39,650)
     -
     -
     -
     -
     - 0
     -
   * - r15
     -
     - sign-off command alone on the finished layout (not the make's pass, no route check, no own checks): SIGNOFF PASS, 29 passed
     - +20.9
     - 0
     - +8.0
     - 0
     - pass
     - 96,150 synthesized
   * - r16
     - ``make signoff`` on a clean checkout of ``f48da80`` (RTL of the five port faults), empty build folder
     - placement
     - -66.9
     - -6,894.7
     - -15.5
     -
     -
     - 101,443 synthesized
   * - r16
     -
     - clock tree (6,311 hold buffers)
     - +25.2
     -
     - +15.0
     -
     -
     -
   * - r16
     -
     - global route (44 slew, 21 setup and 422 hold buffers)
     - +25.0
     -
     - +15.0
     - 0
     -
     -
   * - r16
     -
     - detailed route, 2 h 25 min 54 s and 41.6 GB; 31,138 markers after the first pass
     -
     -
     -
     -
     - 0
     -
   * - r16
     -
     - sign-off run: SIGNOFF PASS, 28 passed; view check passed; the route check step, run again on the same database after the stop, kept no marker and routed no net again
     - +7.4
     - 0
     - +6.5
     - 0
     - pass
     - 109,380 placed
   * - r17
     - ``make eco-round`` on a clean checkout of ``c1c6115`` (the drain change of ``d820a4c``), empty build folder
     - placement
     - -112.0
     - -61,490.3
     - -15.4
     -
     -
     - 104,104 synthesized
   * - r17
     -
     - clock tree (5,904 hold buffers)
     - +17.7
     -
     - +12.4
     -
     -
     -
   * - r17
     -
     - global route (45 slew, 14 setup and 413 hold buffers)
     - +25.2
     -
     - +15.0
     - 0
     -
     -
   * - r17
     -
     - detailed route, 2 h 27 min 45 s and 41.6 GB; 31,412 markers after the first pass
     -
     -
     -
     -
     - 0
     -
   * - r18
     - ``make eco-round`` on a clean checkout of ``07f6705`` (the drain with waiters), empty build folder
     - placement
     - -111.4
     - -8,615.1
     - -15.5
     -
     -
     - 105,595 synthesized
   * - r18
     -
     - clock tree (5,985 hold buffers)
     - +24.9
     -
     - +13.5
     -
     -
     -
   * - r18
     -
     - global route (52 slew, 10 setup and 390 hold buffers)
     - +25.0
     -
     - +15.0
     - 0
     -
     -
   * - r18
     -
     - detailed route, 2 h 21 min 28 s and 41.2 GB; 33,403 markers after the first pass
     -
     -
     -
     -
     - 0
     -
   * - r18
     -
     - ECO round (3 cells to SLVT, 81 to RVT) and sign-off run: SIGNOFF PASS, 28 passed; view check and own checks passed; the route check step kept no marker and routed no net again
     - +15.2
     - 0
     - +10.4
     - 0
     - pass
     - 112,948 placed
   * - r19
     - ``make cts`` and global route on a clean checkout of ``4696c3b`` (the drain's reserve of finished pages), empty build folder
     - placement
     - -148.6
     - -33,418.7
     - -15.3
     -
     -
     - 106,072 synthesized
   * - r19
     -
     - clock tree (5,627 hold buffers)
     - +22.9
     -
     - +13.6
     -
     -
     -
   * - r19
     -
     - global route (74 slew, 52 setup and 366 hold buffers); stopped here
     - +25.1
     -
     - +15.0
     - 0
     -
     -
