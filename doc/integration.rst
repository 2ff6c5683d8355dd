Canberra-FS integration notes
=============================

Canberra-FS is handed to chip integration as one flat hard block in ASAP7,
closed at 900 MHz in the func, shift and capture modes. Its behaviour at the
ports is given in the Canberra-FS interface, and its structure in the
Canberra-FS specification. These notes give what the chip must provide
around the block and what it receives.

The block was released as 1.0 at commit ``e6ff39f``, with layout r11, on
which ``signoff run --release`` ended SIGNOFF PASS, 29 checks passed. The
RTL has changed since, for faults seen at the ports. The last signed-off
layout is r18: the flow of the RTL of ``07f6705`` from synthesis to the GDS,
on a clean checkout. Its sign-off run (``signoff run --record``) ended
SIGNOFF PASS, 28 checks passed, and every own check of the project passed
on it (r18). The RTL at ``4696c3b`` changed the drain again, and its layout,
r19, was stopped after global route, so the layout figures below are those
of r18 and describe the RTL of ``07f6705``, whose ports, floorplan and
clocks are the same. No release run was made on r18 (see Departures and
open items). Every measured figure below names the run that produced it in
parentheses. Figures marked r05, r06, r09, r10 or r11 come
from those earlier runs.

Views
-----

``make views`` writes every view under ``build/views`` from the routed
database after its ECO round, one OpenROAD session for each corner and for
each mode. ``make check-views`` reads them back. The views of r18 were
written from r18's database after its ECO round, and the view check passed
18 of 18 items, Liberty within 0.000 ps of flat timing at each corner (r18).

========  ===========================================================  ==========================================================================
view      files                                                        contents
========  ===========================================================  ==========================================================================
GDS       ``canberra_fs.gds``                                          layout of the block, with the SRAM macros as the kit's abstracts
LEF       ``canberra_fs.lef``                                          outline, pins and obstructions, supply pins on M8 and M9
Liberty   ``canberra_fs_ss.lib``, ``_tt.lib``, ``_ff.lib``             timing model of the ports in func, one corner a session, with ideal drivers
netlist   ``canberra_fs.v``                                            Verilog after routing, scan insertion and the ECO round, without physical-only cells
SPEF      ``canberra_fs_ss.spef``, ``_tt.spef``, ``_ff.spef``          parasitics extracted from the routed database, one corner a session
SDC       ``canberra_fs_func.sdc``, ``_shift.sdc``, ``_capture.sdc``   each mode's constraints as the timer reads them, written by ``write_sdc``
pin file  ``canberra_fs.pins``                                         every pin with its edge, layer and position, west to east on each edge
========  ===========================================================  ==========================================================================

The view check compares the LEF's pins, edges and order with the pin file,
the pin plan and the RTL ports; the GDS outline with the LEF; the netlist
with the routed one; and each Liberty view's setup, hold and output delay
with flat timing of the routed database at that corner, within 2 ps.

Outline and pins
----------------

============================  ================================  =====
quantity                      value                             run
============================  ================================  =====
die                           327.78 x 163.89 um, 53,719.9 um2  r18
core                          323.46 x 159.57 um, 51,614.5 um2  r18
utilization of the core       56.1% after routing               r18
cells in the routed netlist   112,948                           r18
signal layers                 M1 to M7
supply layers                 M8 and M9
============================  ================================  =====

Every pin is on M5, 0.024 by 0.240 um, at the die edge. The pin file places
them from the outline, so their positions below hold for every run with the
r05 outline. Within a bus, bit 0 is the westmost pin.

The north edge carries the 686 pins of the wide interfaces in the hub's
frozen order, west to east, at a pitch of 0.432 um (nine M5 tracks).

.. list-table::
   :header-rows: 1

   * - group
     - pins, west to east
     - pins
     - x of pin centres
   * - 1
     - ``req_valid``, ``req_ready``, ``req_data``, ``promote_valid``, ``promote_ready``, ``promote_id``
     - 77
     - 6.156 to 38.988 um
   * - 2
     - ``fill_valid``, ``fill_ready``, ``fill_data``, ``fill_id``, ``fill_offset``, ``fill_last``
     - 275
     - 39.420 to 157.788 um
   * - 3
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 66
     - 158.220 to 186.300 um
   * - 4
     - ``frag_valid``, ``frag_ready``, ``frag_data``, ``frag_slot``, ``frag_offset``
     - 268
     - 186.732 to 302.076 um

The south edge carries the other 129 pins.

.. list-table::
   :header-rows: 1

   * - pins, west to east
     - pins
     - pitch
     - x of pin centres
   * - AHB port, from ``ahb_hsel`` to ``ahb_hresp`` in the order of the pin file
     - 86
     - 0.576 um
     - 6.156 to 55.116 um
   * - ``scan_mode``, ``scan_en``, ``scan_trigger``, ``scan_domain``, ``scan_in``, ``scan_out``
     - 36
     - 0.576 um
     - 55.692 to 75.852 um
   * - ``clk_core``, ``clk_fl``, ``hclk``, ``scan_clk``, ``core_rst_n``, ``fl_rst_n``, ``hresetn``
     - 7
     - 1.152 um
     - 160.428 to 167.340 um

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load,
clocks included. A weaker driver or a heavier load at the chip moves the
port timing below.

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
controllers count capture pulses on them. Each of the two reaches its flops
and SRAMs through its own controller at the south centre, and hclk through a
test mux beside them. The targets are a
mean insertion delay of 350 ps at SS and a skew of at most 80 ps within
clk_core and within clk_fl. The insertion delay is measured on the routed
parasitics from the clock pin to every flop and SRAM clock pin, without OCV
derates (``scripts/check_clock_tree.tcl``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion delay (earliest to latest sink)
     - skew
     - run
   * - clk_core
     - SS
     - 349.0 ps (327.7 to 380.7 ps)
     - 52.9 ps
     - r18
   * - clk_core
     - TT
     - 266.3 ps (250.2 to 295.6 ps)
     - 45.3 ps
     - r18
   * - clk_core
     - FF
     - 221.5 ps (208.3 to 249.9 ps)
     - 41.6 ps
     - r18
   * - clk_fl
     - SS
     - 346.2 ps (316.4 to 361.8 ps)
     - 45.5 ps
     - r18
   * - clk_fl
     - TT
     - 260.0 ps (237.8 to 271.5 ps)
     - 33.7 ps
     - r18
   * - clk_fl
     - FF
     - 213.7 ps (195.6 to 224.1 ps)
     - 28.5 ps
     - r18
   * - hclk
     - every corner
     - not measured by this check; port registers' mean 185.7 ps at SS in func (r18)
     - not measured
     - r18
   * - scan_clk
     - every corner
     - not measured by this check; port registers' mean 372.4 ps at SS in shift (r18)
     - not measured
     - r18

Both means at SS lie under the 350 ps target on the routed parasitics,
clk_core's by 1.0 ps and clk_fl's by 3.8 ps (r18). The earliest sinks are
``u_staging.u_fill.entries[1][3]`` for clk_core (327.7 ps at SS) and
``u_fragment_fifo.u_write_side.ready`` for clk_fl (316.4 ps at SS); the
latest are ``g_channel[1].u_scheduler.u_select.urgent_before[18]``
(380.7 ps at SS) and an SRAM write clock (``u_fragment_fifo.g_lane[2]``,
361.8 ps at SS) (r18).

The registers on port paths must lie within 5% of the period or 30 ps of
their clock's mean arrival at every corner. The sign-off run's clocks check
reads, at SS in func, 20.4 ps for clk_core (``u_staging.u_fill.entries[1][3]``,
limit 55.55 ps), 28.7 ps for clk_fl (``u_fragment_fifo.u_write_side.ready``,
limit 50 ps) and 5.5 ps for hclk (limit 125 ps), with no port register over
at any corner (r18). No clock pin sees an edge slower than 37.5 ps at TT,
against 60 ps (r18).

Port budgets count from the mean clock arrival at the block's registers, so
the chip must balance each partner's clock against the mean insertion delay
of the table, corner by corner. The hub clocks its registers on the request,
promote, fill and command ports at the mean clk_core insertion delay, and
the flash back end its fragment-return registers at the mean clk_fl
insertion delay. A partner clock that arrives later than that mean takes
the difference from the setup budget outside the block. One that arrives
earlier must be covered by the partner's own hold margin, because the block
assumes a minimum outside delay of 0 ps. For hclk and scan_clk the
port registers' mean arrival of the sign-off run's clocks check stands in
the table (r18).

Port budgets
------------

The budget is the delay allowed outside the block, from the mean clock
arrival at the block's registers. The minimum outside delay is 0 ps on every
clocked port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func and capture
     - shift
   * - request and promote
     - ``req_*``, ``promote_*``
     - clk_core
     - 440 ps
     - 4 ns on scan_clk
   * - fill
     - ``fill_*``
     - clk_core
     - 440 ps
     - 4 ns on scan_clk
   * - command
     - ``cmd_*``
     - clk_core
     - 440 ps
     - 4 ns on scan_clk
   * - fragment return
     - ``frag_*``
     - clk_fl
     - 400 ps
     - 4 ns on scan_clk
   * - AHB
     - ``ahb_*``
     - hclk in func, scan_clk in test
     - 1.1 ns in func, 4 ns on scan_clk in capture
     - 4 ns on scan_clk
   * - scan
     - ``scan_in``, ``scan_out``
     - scan_clk
     - 4 ns for ``scan_in`` in capture
     - 4 ns
   * - resets
     - ``core_rst_n``, ``fl_rst_n``, ``hresetn``
     - asynchronous
     - 1.0 ns to the synchronizers in func, 6 ns in capture
     - 6 ns, changed only between scan_clk edges
   * - capture control
     - ``scan_trigger``, ``scan_domain``
     - asynchronous
     - tied low in func, 1.0 ns to the controllers' synchronizers in capture
     - 1.0 ns

The table gives the worst slack of the paths that start at an input port or
end at an output port of each interface, in func, as printed by
``scripts/port_margins.py`` from the timer's endpoint tables of the slack
check of r18's sign-off run on its routed database after the ECO round
(r18). In capture the fill, command and fragment return ports have the
same figures; the request and promote ports have more setup margin there
(+264.1 / +377.1 / +438.5 ps at SS / TT / FF), and the AHB port, on
scan_clk, +5,364.2 ps of setup at SS and +15.6 ps of hold at FF. Every port path
has at least the block's worst slack of the same mode and corner.

.. list-table:: Port margins in func, worst slack of the interface's port paths
   :header-rows: 1

   * - interface
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - request and promote
     - +177.4 ps (r18)
     - +301.4 ps (r18)
     - +371.5 ps (r18)
     - +57.2 ps (r18)
     - +29.7 ps (r18)
     - +13.3 ps (r18)
   * - fill
     - +15.2 ps (r18)
     - +168.7 ps (r18)
     - +245.3 ps (r18)
     - +103.8 ps (r18)
     - +69.5 ps (r18)
     - +49.0 ps (r18)
   * - command
     - +53.6 ps (r18)
     - +221.8 ps (r18)
     - +309.1 ps (r18)
     - +61.8 ps (r18)
     - +34.8 ps (r18)
     - +20.2 ps (r18)
   * - fragment return
     - +73.6 ps (r18)
     - +229.6 ps (r18)
     - +312.1 ps (r18)
     - +41.8 ps (r18)
     - +24.6 ps (r18)
     - +11.1 ps (r18)
   * - AHB
     - +768.4 ps (r18)
     - +946.9 ps (r18)
     - +1045.7 ps (r18)
     - +59.2 ps (r18)
     - +34.4 ps (r18)
     - +18.0 ps (r18)

The fill interface has the smallest setup margin at SS (+15.2 ps), from
``fill_ready``, and the fragment return the smallest hold margin at FF
(+11.1 ps, from ``frag_offset[1]``), then request and promote (+13.3 ps):
a flash back end whose clock reaches its fragment-return registers more
than 11 ps before the mean clk_fl insertion delay, with no outside delay
to cover it, breaks hold at the fast corner (r18).

In shift the block's worst setup slack is +500.9 / +622.1 / +689.8 ps at SS / TT / FF,
and its worst hold slack +35.0 / +21.0 / +10.4 ps (r18).

Resets
------

``core_rst_n``, ``fl_rst_n`` and ``hresetn`` are asynchronous and active
low. Each reaches every domain that it resets through a two-flop reset
synchronizer of that domain, and each may be asserted and released alone,
in any order with the others. Each must be held low for at least 8 cycles
of the slowest clock that it reaches, with those clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - least width
     - at the ports during the reset
     - after the reset
   * - ``core_rst_n``
     - clk_core, clk_fl, hclk
     - 8 hclk cycles
     - ``req_ready``, ``promote_ready``, ``cmd_valid``, ``fill_valid`` and ``frag_ready`` are low, from the clk_core edges that the Canberra-FS interface, Resets, gives; a request or promote that transfers before then is lost with the reset; a counter read ends with ERROR unless its snapshot was taken before the reset
     - every outstanding miss is gone and no fill comes for it, so the hub must drop or send again every miss that it had outstanding; no command is issued until the first settings transfer has landed and the restart hold has passed
   * - ``fl_rst_n``
     - clk_fl, clk_core
     - 8 clk_core cycles
     - ``frag_ready`` is low and ``cmd_valid`` falls, since the channel buffers and the command register are flushed
     - no miss is lost; pages that were being read are read again into the same slots, and no beat is sent twice; the restart hold applies
   * - ``hresetn``
     - hclk, clk_core
     - 8 hclk cycles
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the third hclk edge of the reset
     - the registers hold their defaults (ENABLE 1, READ_TIME 0x200, QUIET_TIME 0x40), which reach clk_core by the next settings transfer; software must program them again; traffic goes on

``fl_rst_n`` is the same reset that the flash back end receives. The hub
and the back end must keep these times after a reset, counted in clk_core
cycles.

.. list-table::
   :header-rows: 1

   * - after
     - rule
     - at the default settings
   * - ``core_rst_n`` and ``hresetn`` both released
     - the first settings transfer lands within 32 cycles, and no command is issued before it
     - 32 cycles, 35.6 ns
   * - ``core_rst_n`` or ``fl_rst_n`` released
     - once the first settings transfer has landed, no array read or data-out is issued until READ_TIME cycles have passed and the fragment port has then been quiet for QUIET_TIME cycles (the restart hold); fragments that arrive meanwhile are dropped and counted
     - 512 + 64 = 576 cycles, 640 ns
   * - ``core_rst_n`` or ``fl_rst_n`` released
     - the back end returns no fragment of a command issued before the reset or at its first three clk_core edges later than READ_TIME plus QUIET_TIME cycles after the reset ends, counted with the smallest READ_TIME and QUIET_TIME in use from the end of the reset to the end of the hold, because a later one would be written into a slot that may hold another page
     - 576 cycles, 640 ns

Registers may be written while ``core_rst_n`` is held. No settings transfer
starts during that reset, so the first one that lands after it carries the
values written meanwhile.

The register port follows AHB-Lite in reset. The fabric must release
``hresetn`` synchronously to hclk and drive IDLE while it is low and at the
first hclk edge after it rises, as every AHB-Lite manager does. The
register logic stays in reset for two hclk edges after the release, and the
port takes an address phase at the second of them, so the first transfer
that a manager can start after the reset gets its usual response.
``ahb_hreadyout`` is high in reset from the third hclk edge after
``hresetn`` falls (the fourth if the fall is too close to the first edge to
be sampled there). The exact rules are in the Canberra-FS interface,
Registers.

In test mode (``scan_mode`` high) every reset bypasses its synchronizers and
acts directly, so the tester controls it. The tester changes a reset only
between scan_clk edges and never during a capture burst.

Memory hub
----------

The hub owns the 9-bit miss ids ``{channel, die, way}``. The delivered
netlist has ``ENTRIES_PER_DIE`` of 4, so the hub must keep at most four
misses outstanding per die, and ways 4 to 7 are not used. It may reuse an id
only after the fill beat with ``fill_last`` for that id has transferred. A
promote marks a miss that has gained a demand waiter. It may be sent in the
same cycle as its request but never before it. A promote that crosses the
last fill beat is legal and is either matched or counted as ERROR_PROMOTE,
so the hub need not suppress it. The fill port delivers a page in any offset
order, and every beat of a page once.

Fill throughput is 28.8 GB/s, one beat per clk_core cycle, when the back end
returns each page's fragments back to back, in any offset order and with any
share of the misses promoted, once the drain holds its reserve of finished
pages. The bench measured 28.803 GB/s, a fill beat in each cycle of a
40,000-cycle window, with each page's offsets in order, in a random order
and grouped by bank pair (``offset[1:0]``), without waiters, with 30% of
the misses promoted and with all of them, and around a page without a
waiter that follows a run of waited-on pages (RTL of ``4696c3b``). After an
idle drain the first pages without a waiter can leave a gap of up to about
125 cycles while the reserve builds up. With offsets grouped by bank pair
and 70% of the misses promoted, 3 of 24 seeds of a sweep lost 105 cycles
in the window, where the drain's beats ran out while the banks held a page
without a waiter that had not fully arrived. With all eight channels
returning their pages interleaved, the drain sends mostly finished pages,
and the bench run ``interleaved`` measured 22.466 GB/s (RTL of
``4696c3b``). The first beat of a waited-on page that finds the block idle
appears about 45 cycles after its first fragment, because the drain waits
40 cycles after an idle cycle.

Flash back end
--------------

The back end receives array-read and data-out commands and returns each
data-out as 128 fragments tagged with the command's slot and offset, each
offset once, in any order and interleaved with other pages. Full fill rate
holds only when each page's fragments are returned back to back. The back
end must keep the fragment deadline after a reset given in Resets.

Power
-----

The block's supply pins are its M8 and M9 straps. The grid is built by
``flow/pdn.tcl``.

============  ===================================================================================
layer         grid
============  ===================================================================================
M9, M8        VDD and VSS straps 2 um wide and 1.6 um apart, one pair every 7.2 um, the supply pins
M7            one 0.544 um strap under each M9 strap, as the via landing; the rest is for signals
M6            0.288 um straps at a 4.32 um pitch
M5            0.12 um straps at a 2.16 um pitch over the core, and at 1.08 um over the macros
M1, M2        rails along the cell rows
============  ===================================================================================

The static IR drop is measured from feed points that stand for the chip's
bumps over the block. Each 16 um pad feeds the nearest M9 strap of its rail
at five points 3 um apart. The chip's bumps must feed the straps at these
points, or at least as densely, for the figures below to hold.

====  ============================  ==============  ===========
rail  bump grid                     bumps over die  feed points
====  ============================  ==============  ===========
VDD   50 um pitch from (25, 25) um  21 (7 x 3)      105
VSS   50 um pitch from (50, 50) um  18 (6 x 3)      90
====  ============================  ==============  ===========

The drop is taken at the workload's power, with the macros at 3 mW per
``fakeram_256x128``, 1.5 mW per ``fakeram_256x64`` and 1 mW per
``fakeregfile_64x64``. The block was closed against the whole 2% of 0.7 V,
14 mV per rail, from its feed points. The drops of the chip grid and the
block add, so the chip grid from its bumps to these feed points must fit in
what the chip's own budget leaves after the block's drop.

.. list-table::
   :header-rows: 1

   * - rail
     - block share
     - block drop
     - left of the share
     - run
   * - VDD
     - 14 mV (2%)
     - 7.83 mV (1.12%)
     - 6.17 mV
     - r18
   * - VSS
     - 14 mV (2%)
     - 9.15 mV (1.31%)
     - 4.85 mV
     - r18

The workload power was 118.2 mW at TT (r18).

Test
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
shifted on scan_clk at 100 MHz with ``scan_mode`` and ``scan_en`` high.
Chain i takes the next share of one order of all scan flops, so lengths
differ by at most one flop. The order runs through the clk_fl flops, then
the clk_core flops, then the hclk flops, each domain as a serpentine over
10.8 um bands of the core. Each ``scan_in`` is gated by the shift enable, so
it reaches its chain only in shift, and ``scan_out`` is low in mission mode.
The clock controllers' own flops are not scanned.

==================================  =============================================  =====
item                                value                                          run
==================================  =============================================  =====
chains 0 to 8                       995 flops each                                 r18
chains 9 to 15                      994 flops each                                 r18
scan flops                          15,913                                         r18
balance                             995 against 994 flops (0.1%), limit 5%         r18
shift cycles per load               995, 9.95 us at 100 MHz                        r18
16 chains, flushed                  994 to 995 flops each, 2,629 shifts, pass      r18
lockup latches                      not recorded                                   r05
==================================  =============================================  =====

A chain passes from one clock tree to another only through a lockup latch,
a negative-level latch on the launching flop's clock (``u_scan_lockup_*``).
With the domain order above there are at most two, one from clk_fl to
clk_core and one from clk_core to hclk.

=======  =============  ===========  ======================================================
mode     ``scan_mode``  ``scan_en``  clocks
=======  =============  ===========  ======================================================
func     0              0            clk_core, clk_fl, hclk
shift    1              1            scan_clk, with clk_core and clk_fl for the controllers
capture  1              0            clk_core, clk_fl, scan_clk
=======  =============  ===========  ======================================================

A capture pattern runs as follows, with clk_core and clk_fl running at
their functional rate throughout:

#. ``scan_mode`` is high for the whole test session, and ``scan_domain``
   selects the domain of the pattern (0 for clk_core, 1 for clk_fl). It is
   set before the load and held for the whole pattern.
#. The chains are loaded in 995 scan_clk cycles (r18) with ``scan_en`` high.
#. With scan_clk low, ``scan_en`` falls.
#. With scan_clk still low, ``scan_trigger`` rises once. The selected
   controller takes it through a two-flop synchronizer on its own clock and
   gives exactly two pulses at the functional period, on the fourth and fifth
   rising edges of that clock, counting the edge that first samples the
   trigger as the first. The other fast domain and the hclk domain receive no
   pulse. The trigger is held high for at least two cycles of the selected
   clock and falls before the next pattern.
#. After the burst, ``scan_en`` rises with scan_clk low, and the chains are
   unloaded while the next pattern is loaded.

The hclk domain captures on a scan_clk pulse with ``scan_en`` low, outside
a trigger burst. Crossings between domains are not captured at speed, and
the capture-mode constraints say so. The netlist simulation counted two
pulses per trigger in the selected domain and none in the other (r18).
The timed run, with SDF from the same routed database at SS and FF on 131
of the cone's 133 instances (the two memory macros carry none) and 194
wires, measured an interval of 1.1110 ns in clk_core and 1.0000 ns in
clk_fl at the flop and the SRAM clock pins. Each high time was at least
52.8% of the period in clk_core and 52.5% in clk_fl at SS, and at least
50.3% in both at FF (r18).

Estimates
---------

The 14 SRAM macros are the kit's abstracts with typical-only Liberty and no
layout. Their timing is derated by 10%, and every figure that rests on them
(SRAM paths, macro power and the IR drop that includes it) is an estimate.
The block's Liberty model inherits the same limitation.

Departures and open items
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - whole sign-off
     - the RTL of ``4696c3b``, with the drain that keeps finished pages as its reserve, is not yet laid out and signed off; r19 is its layout, stopped after global route (below). r18, the layout of ``07f6705``: SIGNOFF PASS, 28 checks passed with ``--record``, no release run. Release 1.0: SIGNOFF PASS, 29 checks passed with ``--release`` on r11. r09 failed electrical on 7 pins of one 64-load net, which the 32-pin fanout limit of r10 removed
     - r19, r18, r11, r09, r10
   * - fill rate with grouped offsets and waiters
     - a fill beat in every cycle in the bench's windows and in a sweep of seeds 1 to 24 with offsets in a random order (none to all of the misses promoted) and grouped by bank pair (none, 30% and all promoted); with grouped offsets and 70% promoted, 3 of 24 seeds lost 105 of 40,000 cycles (28.724 GB/s at 900 MHz). Measured on the RTL of ``4696c3b`` with a testbench outside the tree
     - 
   * - clock pin slew
     - 15 clk_core clock pins over 60 ps at TT in r06, worst 76.2 ps; none over from r08 on, after the leaf clustering within 15 um and the leaf split after global route
     - r06, r08, r09
   * - port skew of clk_fl
     - ``u_core_reset_fl.u_sync.q``, which drives ``frag_ready``, was clocked 50.08 ps after the port registers' mean at SS in func in r06, against 50 ps; within the window from r08 on
     - r06, r08, r09
   * - port skew of clk_core
     - ``u_staging.u_fill.entries[1][144]``, behind a buffer in series that the leaf split after global route gave it, was clocked 57.86 ps after the port registers' mean at SS in r08, against 55.55 ps; r09 feeds that buffer beside the leaf's driver: 31.1 ps at SS, with no port register over (r09 whole run)
     - r08, r09
   * - clk_fl insertion delay at SS
     - 346.2 ps on routed parasitics against the 350 ps target (clk_core 349.0 ps), every sink within the 80 ps window at every corner (r18). r11 had 356.3 ps (clk_core 351.0 ps), inside the own check's 40 ps band; r10 had 366.4 ps and an 81.5 ps window, from the reset synchronizer's leaf reached through the tree's top, which r11 feeds from the root
     - r18, r11, r10
   * - register port in reset
     - the r05 views hold ``ahb_hreadyout`` low in reset; from r06 on it is high through reset, as the interface describes
     - r05, r06
   * - AHB transfer in reset
     - by design, and against the rule that no port accepts a transfer while the logic behind it is in reset, the register port takes an address phase in the last hclk edge of its reset, as AHB-Lite requires
     -
   * - cell count
     - 105,581 synthesized and 112,948 in the routed netlist, against about 50,000 estimated
     - r18
   * - interleaved fill rate
     - 22.466 GB/s against 28.8 GB/s for pages returned back to back, by architecture (bench run ``interleaved``, RTL of ``4696c3b``)
     - 
   * - insertion delay of hclk and scan_clk
     - not measured
     - r06
   * - port margin per interface
     - AHB at TT and FF, and every interface in shift and capture, not kept; the block's worst slack per mode and corner bounds them
     - r06
   * - lockup latch count
     - not recorded
     - r05
   * - SRAM models
     - typical-only abstracts, so SRAM timing, macro power and IR drop are estimates
     -
