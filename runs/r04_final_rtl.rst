r04 RTL with the model fixes, clock tree of r03
===============================================

The RTL with the kept-slot rules of the message model and the known
``fill_last`` after reset went through the whole flow with the clock tree
hooks of r03, at 8 threads. Synthesis gave 95,463 cells (25,576 um2 with the
macros), 3.1% more than r02 because of the per-entry owner match.

Placed timing at the slow corner, ideal clocks::

  WNS clk_core    -37.1 ps  u_intake.arrival_data[0] -> u_intake.buffer_waiter[0]
  WNS clk_fl      149.8 ps  u_core_reset_fl.u_sync.q -> frag_ready
  WNS hclk        763.3 ps  ahb_haddr[10] -> u_registers.hrdata[5]
  tns max -1643.38

After the clock tree and its repair (3,298 hold buffers, 99,579 cells)::

  WNS clk_core      0.4 ps  u_command.stage_free_slot[1] -> u_command.g_memory[1].u_queue_ram.u_ram/addr_in[0]
  WNS clk_fl      128.5 ps
  WNS hclk        738.9 ps
  tns max 0.00
  worst slack min 8.80

``scripts/check_clock_tree.tcl`` on the tree, slow corner, estimated wires::

  clock_tree: clk_core slow, 14789 sinks, insertion mean 354.4 ps, 336.6 ps to 389.1 ps, skew 52.5 ps
  clock_tree: clk_fl slow, 959 sinks, insertion mean 366.4 ps, 347.0 ps to 386.8 ps, skew 39.7 ps
  clock_tree: PASS

Global routing found no overflow (961,091 um of wire, M3 the fullest layer
at 36%) and the repair there added 325 hold buffers. The first detailed
routing of this database was stopped by the kernel at 34.7 GB while a
sign-off run and a CI rehearsal shared the machine, and was started again
alone.

Detailed routing ended with no violation after five optimization passes
(37,726 markers after the first). Sign-off ran on the routed database in four
parts with ``--only`` (timing, layout and logic checks, decks, and the
netlist checks), each in its own folder, because a whole run could not end
within the session.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, crossings, placement, grid, macros, routing, power
     - pass (99,942 placed cells, 53.97% of the core, 119.7 mW on the workload)
   * - equiv, gatesim, drc, lvs, parasitics, corners
     - pass
   * - slack
     - setup -22.4 ps in func and capture at SS (108 endpoints, TNS -754 ps, worst ``u_intake.promote_pin_id[1]`` to ``u_intake.count_error_promote``); hold on ``ahb_hrdata`` in shift, -14.4 ps SS, -26.2 ps TT, -34.3 ps FF
   * - electrical
     - 12 pins over the 320 ps slew limit at SS, worst 340.2 ps
   * - sdc, constrained, exceptions
     - pass
   * - clocks
     - one hclk clock pin (``u_core_reset_ahb.u_sync.meta``) at 100.1 ps slew at TT, limit 60 ps
   * - ir
     - VDD 3.18%, VSS 5.40% at the fragment FIFO macros, limit 2%
   * - rtl
     - 366 of 15,241 register next states differ in the die queues' candidate-way registers from free start states, while equiv and gatesim pass
   * - goals
     - not judged in these parts, since the bench ran elsewhere (28.803 GB/s)

The setup misses are 22 ps on paths that the placed database met with the
estimated wires, and the hold misses are on outputs that the implementation
SDC times against hclk, not against scan_clk as shift does. Both call for
one ECO round on the routed database (repair_design, setup and hold repair,
incremental routing), which has not been run. The IR drop sits at the
north-east FIFO macros, which lie outside the last M8 strap pair.

The project's own checks on the routed database: ``scripts/check_clock_tree.tcl``
passes at both corners with estimated wires (clk_core 354.4 ps mean and
52.5 ps skew at SS, 223.4 ps and 40.6 ps at FF; clk_fl 366.4 ps and 39.7 ps,
228.1 ps and 28.0 ps), and ``scripts/check_pulses.sh`` passes on the final
netlist, ``scripts/check_scan.sh`` flushes all 16 chains of the final
netlist (988 or 989 flops each), and ``scripts/check_reset_x.sh`` finds no
control output unknown after reset. The clock tree was not measured on
extracted parasitics.
