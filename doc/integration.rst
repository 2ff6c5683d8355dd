Canberra-FS integration notes
=============================

Canberra-FS is handed to chip integration as one flat hard block in ASAP7,
closed at 900 MHz in the func, shift and capture modes. Its behaviour at the
ports is given in the Canberra-FS interface, and its structure in the
Canberra-FS specification. These notes list what the chip must provide and
what it receives.

Views
-----

The Makefile builds every view from the block's own checkout.

===========  ================================================================
view         contents
===========  ================================================================
GDS          layout of the block, with the SRAM macros as empty abstracts
LEF          outline, pins and obstructions, supply pins on M8 and M9
Liberty      timing model of the block's ports
netlist      Verilog netlist after routing and scan insertion
SPEF         parasitics extracted from the routed database
SDC          constraints for func, shift and capture, one file per mode
pin file     north-edge pin order of the hub, and the south-edge pins
===========  ================================================================

The outline is a 2:1 rectangle of 327.78 by 163.89 um with the long edge
north, around a core of 323.46 by 159.57 um. All 686 wide
interface pins are on the north edge on M5, in the hub's order from west to
east: request and promote, fill, command, fragment return. AHB, test,
clock and reset pins are on the south edge.

Clocks
------

========  ====================================  ========  =========================
clock     source                                period    modes
========  ====================================  ========  =========================
clk_core  DRAM-cache PLL (DDR5-7200 at 1:4)     1.111 ns  func, shift, capture
clk_fl    flash back end, asynchronous          1.0 ns    func, shift, capture
hclk      fabric, asynchronous                  2.5 ns    func
scan_clk  tester                                10 ns     shift, capture
========  ====================================  ========  =========================

clk_core and clk_fl must run in every mode, because the on-chip clock
controllers use them to count capture pulses. The mean insertion delay of
clk_core and clk_fl is 350 ps from the clock pin to the flops and SRAMs at
the slow corner, so the chip balances the hub's clock against that figure.
Port budgets are counted from the mean clock arrival at the block's port
registers: 440 ps outside the block for clk_core ports, 400 ps for clk_fl
ports, 1.1 ns for AHB and 4 ns for scan.

Reset sequencing
----------------

``core_rst_n``, ``fl_rst_n`` and ``hresetn`` are asynchronous and active
low, and may be asserted and released in any order. Each must be held for
at least 8 cycles of the slowest clock that it reaches (8 hclk cycles for
``core_rst_n`` and ``hresetn``, 8 clk_core cycles for ``fl_rst_n``), with
those clocks running. ``fl_rst_n`` is the same reset that the flash back
end receives.

After ``core_rst_n`` the block issues no command until its first settings
transfer from the register side has landed, at most 32 clk_core cycles
after both ``core_rst_n`` and ``hresetn`` are released. After
``core_rst_n`` or ``fl_rst_n`` the restart hold then adds at least
READ_TIME plus QUIET_TIME cycles before the first array read or data-out.
Registers may be written while ``core_rst_n`` is held. No settings transfer
starts during that reset, so the first one that lands after it carries the
values written meanwhile.

``ahb_hreadyout`` is low while the register logic is in reset. That reset
lasts until two hclk edges after ``hresetn`` rises, and ``ahb_hreadyout``
rises at the edge after, so a transfer started in the first cycle after
``hresetn`` waits. This departs from the AHB-Lite recommendation that
HREADYOUT be high during reset. It is deliberate, because no port of the
block accepts a transfer while the logic behind it is in reset. The
interconnect must therefore not assume that the block's HREADYOUT is high
during or right after ``hresetn``.

Memory hub
----------

The hub owns the 9-bit miss ids ``{channel, die, way}``. It must keep at
most ``ENTRIES_PER_DIE`` misses outstanding per die, and it may reuse an id
only after the fill beat with ``fill_last`` for that id has transferred.
Ways at or above ``ENTRIES_PER_DIE`` are not used. A promote marks a miss
that has gained a demand waiter. It may be sent in the same cycle as its
request but never before it. A promote that crosses the last fill beat is
legal and is either matched or counted as ERROR_PROMOTE, so the hub need
not suppress it. The
fill port delivers a page in any offset order, and every beat of a page
exactly once.

Flash back end
--------------

The back end receives array-read and data-out commands and returns each
data-out as 128 fragments tagged with the command's slot and offset, each
offset exactly once, in any order and interleaved with other pages. Full
fill rate holds when each page's fragments are returned back to back.
Interleaving all eight channels' pages lowers the fill rate to about 0.89
beats per cycle.

After ``fl_rst_n`` or ``core_rst_n``, fragments of data-outs issued before
the reset must stop within READ_TIME plus QUIET_TIME clk_core cycles of the
end of that reset. The block drops and counts fragments that arrive during
this restart hold, but a fragment arriving after it would be written into a
slot that may already hold another page.

Power
-----

The block's supplies are the M8 and M9 straps, which form its supply pins.
They are 2 um wide and 7.2 um apart per rail, with a 0.544 um M7 strap under
each M9 strap. The rest of M7 is kept for signals. The static IR drop limit
is 2% of 0.7 V, 14 mV per rail, at the workload's power, with the macros at
3 mW per ``fakeram_256x128``, 1.5 mW per ``fakeram_256x64`` and 1 mW per
``fakeregfile_64x64``.

The drop is measured with the block fed at points that stand for the chip's
bumps. VDD bumps lie on a 50 um grid from (25, 25) um and VSS bumps on a
50 um grid from (50, 50) um, and each 16 um pad feeds the nearest M9 strap
of its rail at five points 3 um apart. The drops of the chip grid and the
block add, so the chip's budget must leave the block this share.

Scan
----

The block has 16 scan chains (``scan_in[15:0]``, ``scan_out[15:0]``)
balanced within 5%, shifted on scan_clk with ``scan_mode`` and ``scan_en``
high. ``scan_out`` is low in mission mode. In capture (``scan_en`` low),
each rising edge of ``scan_trigger`` gives two functional-rate pulses in the
one fast domain that ``scan_domain`` selects (0 for clk_core, 1 for
clk_fl), and none in the other. The hclk domain captures on scan_clk. The
test controller must meet these rules:

* ``scan_mode`` is static for a test session, and low in mission mode,
* ``scan_domain`` is static for the whole of a capture pattern,
* a capture pattern uses exactly one trigger,
* scan_clk is held low during a trigger and while ``scan_en`` changes.

Crossings between domains are not captured at speed, and the capture-mode
constraints say so. Each reset follows its pin in test mode, so the tester
controls it.

Estimates
---------

The 14 SRAM macros are the kit's abstracts with typical-only Liberty and no
layout. Their timing is derated by 10%, and every figure that rests on them
(SRAM paths, macro power and the IR drop that includes it) is an estimate.
The block's Liberty model inherits the same limitation.

Status
------

The measured figures (timing in every mode and corner, insertion delay and
skew, utilization, IR drop, SLVT share, scan chain balance and the fill
throughput) are given in the README and in runs/, each with the name of the
run that produced it. Whatever has not yet signed off is listed there with
its best figure.
