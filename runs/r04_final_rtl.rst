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
