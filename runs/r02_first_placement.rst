r02 first placement and clock tree
==================================

The full RTL at 4 entries per die went through the flow with CORNERS slow
and fast, 8 threads, synthesis without ABC and an empty adder map. Synthesis
gave 92,562 cells (15,599 flip-flops, 11,658 um2 of cells beside 13,577 um2
of macros). The core was sized from it at 321.30 by 160.65 um (2:1), and the
placed cells, taps and macros fill 52.1% of it. The scan swap kept 41 flops
plain (controllers and synchronizer first stages) and swapped 15,558; the
stitch built 16 chains of 972 or 973 flops.

Placed timing at the slow corner, before setup repair, with ideal clocks::

  WNS clk_core    -60.6 ps  fill_ready -> u_staging.u_fill.fill_data[78]
  WNS clk_fl      114.3 ps  u_core_reset_fl.u_sync.q -> frag_ready
  WNS hclk        782.5 ps  ahb_haddr[10] -> u_registers.hrdata[8]
  tns max -2253.53

95 of the 97 failing endpoints are the fill output register, whose load
enable is ``fill_ready`` itself: 440 ps outside the block, then an input
buffer, an OR2 with a slow edge and three levels of BUFx2 to the 273
enables. The other two are -10.9 ps and -4.0 ps inside the command unit.
With ideal clocks the port budget counts from time zero. Once the tree is
built it counts from the mean arrival at the registers, and the same
paths meet.

After the clock tree and the post-tree repair::

  WNS clk_core      1.1 ps  u_intake.entry_new_valid -> g_channel[1].u_scheduler.age_block
  WNS clk_fl      116.2 ps
  WNS hclk        760.4 ps
  tns max 0.00
  worst slack min 9.85

The repair added 4,074 hold buffers, most of them on memory inputs, and the
block grew to 99,031 cells. SLVT cells are 7.6% of the total.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core WNS
     - TNS
     - hold WNS
     - cells
   * - placed
     - -60.6 ps
     - -2,253.5 ps
     - -15.3 ps
     - 91,614
   * - after the tree
     - +1.1 ps
     - 0
     - +9.85 ps
     - 99,031

Still open after this run: the mean insertion delay is about 450 ps at the
slow corner against 350 ps, and the tree builder copied the clk_fl clock mux
and placed the copy about 210 um away, which breaks the slew limit on its
select net. Routing had not been tried.
