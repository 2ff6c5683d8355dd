r03 clock tree to the insertion target
=====================================

The clock tree of the first placement (r02) was rebuilt from the same
placed database, with the flow's slow and fast corners, 4 threads and
``SKIP_CTS_REPAIR_TIMING`` set, so that the repair runs in the post-tree
hook. Insertion delay and skew were measured with
``scripts/check_clock_tree.tcl`` at the slow corner (estimated parasitics,
mission-mode constraints, derates off). Its sinks are every register clock
pin and every memory clock pin of the clock.

Diagnosis
---------

The first tree read 413 ps mean on both gated clocks, with the clk_core
sinks spread over 92 ps. Most of the excess sat in front of the tree, not in
its depth::

  22.8   22.8 ^ clk_core (in)
  27.9   50.7 ^ clkbuf_0_clk_core/Y (BUFx8_ASAP7_75t_SL)
  20.6   71.4 ^ clkbuf_1_0__f_clk_core/Y (BUFx8_ASAP7_75t_SL)
  63.3  135.0 ^ u_core_clock.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
   7.9  142.9 ^ u_core_clock.u_mux.u_mux/A1 (AO22x2_ASAP7_75t_SL)
  24.8  167.8 ^ u_core_clock.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
  27.4  195.3 ^ clkbuf_0_core_clk/Y (BUFx8_ASAP7_75t_SL)

Three effects of the tree builder caused this.

* The controller flops share the clock pin's net with the clock gate. The
  builder splits such a net into a macro branch (the gate counts as a macro
  sink) and a register branch, and puts two buffers (49 ps) ahead of the gate.
  It then balances the eight flops with a chain of 17 delay buffers.
* Before building, the builder clones a clock gate or mux whose sinks lie
  beyond its wire limit, and moves the original to the centre of its sinks
  (``cloneClockGaters`` in TritonCTS). The clk_core mux was moved 80 um north
  to the middle of the core, and its gate then drove 12.9 fF with a 140 ps
  slew. The hclk test mux was moved 86 um west. The clk_fl mux was
  cloned (``clone_1_u_fl_clock.u_mux.u_mux``), and the clone was placed about
  210 um from the select inverter::

    Pin                                    Limit    Slew   Slack
    clone_1_u_fl_clock.u_mux.u_mux/A2     320.00  733.46 -413.46 (VIOLATED)
    u_fl_clock.u_mux.u_mux/A2             320.00  633.55 -313.55 (VIOLATED)

  The builder skips this step for a driver with a fixed placement status.
  It ignores dont_touch, and a dont_touch cell whose pins it has to
  reconnect stops it (ODB-0370).
* Each memory clock pin (25 fF, as much as 40 flops) was joined to the
  nearest leaf net. These leaves came out up to 70 ps late, and their flops
  formed the late tail of the spread (the latest sink was a FIFO ``rclk`` at
  484 ps).

The tree itself has seven H-tree levels with a root and a leaf buffer (about
25 ps a stage), and 1,283 dummy loads on core_clk.

Fix
---

``flow/pre_cts.tcl`` fixes the placement of the controllers' gates and
muxes, so they are neither cloned nor moved, takes the controller flops off
the clock pins' nets, so the pin drives the gate alone, and sets the trunk
layers with ``set_routing_layers -clock M6-M7``. The clock wire estimate was
already set to M6 and M7. ``flow/config.mk`` sets ``MIN_CLK_ROUTING_LAYER``
to M6 for later floorplans, and builds the tree without dummy loads
(``CTS_ARGS`` with ``-dont_use_dummy_load``).

``flow/post_cts.tcl`` then

* makes the gates and muxes dont_touch for the repair,
* gives each memory clock pin a BUFx12 of its own, fed from the net that
  feeds the nearest leaf buffer,
* brings each gated tree to the 350 ps mean with a chain of BUFx8 between
  the mux and the root buffer (2 on clk_core, 5 on clk_fl),
* feeds a leaf that lies within 25 um of the mux and misses the mean by
  more than 20 ps from the mux through a chain of its own (one leaf here,
  with the four clk_fl flops of ``u_core_reset_fl`` beside the clock pins,
  which the H-tree had reached through the far end of the clk_fl region,
  65 ps after the mean),
* and builds the controller flops' branch as a chain of BUFx4 from the clock
  pin, balanced to the mean.

Each chain is sized by timing. Buffers are added until the mean reaches the
target, and with the wires estimated, buffers come off again while that
brings the mean nearer.

Results
-------

The tree was built four times. The first build had the fixed cells, the
separate controller branch and the memory buffers, and read 343 ps on
clk_core but 284 ps on clk_fl, whose tree is four levels deep. The
target chains came next. Their first version counted the new nets without
wire and came out 25 ps late (375 ps), so the chains are now checked again
with the wires estimated. The last two builds differ only in when the
controller target is taken, and gave the same figures. All figures are at
the slow corner with derates off, except the slack, which is the flow's
after the post-tree repair (both corners, 5% derate, 10 ps hold margin).

.. list-table::
   :header-rows: 1

   * - figure
     - r02 tree
     - this tree
   * - clk_core mean insertion
     - 412.8 ps
     - 355.1 ps
   * - clk_core earliest to latest
     - 391.8 to 484.1 ps
     - 332.0 to 401.3 ps
   * - clk_core skew
     - 92.3 ps
     - 69.3 ps
   * - clk_fl mean insertion
     - 411.4 ps
     - 360.6 ps
   * - clk_fl skew
     - 39.7 ps
     - 34.0 ps
   * - clock pin to mux output (clk_core)
     - 167.8 ps
     - 60.1 ps
   * - buffers from clock pin to a flop (clk_core)
     - 10
     - 10 (2 of them target chain)
   * - clock cells, of them dummy loads
     - 3,346, 1,394
     - 2,020, 0
   * - mux clones, select pin slew
     - 1, 734 ps
     - 0, 19 ps
   * - setup WNS, hold WNS
     - +1.06 ps, +9.85 ps
     - +0.46 ps, +8.54 ps
   * - hold buffers, cells
     - 4,074, 99,031
     - 3,452, 97,044

The controller takes 37 ps (gate 18 ps, mux 19 ps) after 23 ps from the
port's driving cell. The controller flops arrive at 358 ps on both clocks,
and the memory clock pins between 350 and 386 ps. SLVT cells are 6.6% of
the total. The latest clk_core sinks are the leaves at the two far ends of
the block (``clkbuf_leaf_1`` to ``_28`` and ``_1478`` to ``_1523``), whose
H-tree branches arrive about 40 ps after the others. They set the 69 ps
skew.

The tree has as many levels as before. With the front of the tree cleared,
it read 343 ps and 284 ps, below the target, so a shallower tree would only
have lengthened the target chains.

In shift mode scan_clk now reaches the fragment FIFO's write-side flops at
394 ps mean (285 ps before), since it passes the same target chain. The
5.4 ns scan_clk latency reported for the cloned mux was not reproduced with
the shift constraints, while its select slew was.

What was not checked
--------------------

The figures rest on placement estimates of the wires. The tree has not
been routed, so the trunk layers, the clock slew after routing and the skew
on extracted parasitics are still open, as is sign-off timing in the three
modes. Capture and shift modes were looked at only for the select slew and
the scan_clk arrival. The clock pin's driving cell in the constraints
(BUFx4, 23 ps) is counted in the insertion delay.
