Canberra-FS specification
=========================

Canberra-FS is the flash fill scheduler of the DRAM-cache front end. It
queues cache misses per flash die, issues array-read and data-out commands to
the flash back end, gathers the returned page fragments in staging memory
and streams each page to the DRAM cache. It is one flat ASAP7 block, signed
off at 900 MHz in the func, shift and capture modes. The ports, formats,
registers and the outcome of every error and reset seen at the ports are
given in the Canberra-FS interface. This document describes how the block
produces that behaviour, and derives its main sizes and margins.

===========================================  ===========================================================
item                                         value
===========================================  ===========================================================
channels, dies per channel                   8, 8 (64 dies)
queue entries per die (``ENTRIES_PER_DIE``)  4, chosen at the first synthesis (8 also builds)
outstanding misses                           256 (512 at 8 entries)
staging                                      8 slots of 4 KB, each 128 beats of 256 bits
throughput                                   one fill beat and one command per clk_core cycle, 28.8 GB/s
size                                         about 50,000 instances and 14 memory macros
===========================================  ===========================================================

Units
-----

The top level (``canberra_fs``) holds the units below. Every unit apart
from the fragment FIFO and the register pair runs on one clock. Every
crossing between clocks is a Gray-coded FIFO pointer or a toggle handshake
behind a two-flop synchronizer (``sync_2ff``).

=======================================  ====================  ===================================================================================================
unit                                     clock                 contents
=======================================  ====================  ===================================================================================================
``request_intake``                       clk_core              request and promote pin registers, id and way checks, write buffer, promote match
``channel_scheduler`` (8)                clk_core              entry flops, age matrices, stamps, candidate pipeline, grant, channel buffer, die states and timers
``command_unit``                         clk_core              command order, slot choice, queue SRAM port, command register
``fragment_fifo``                        clk_fl to clk_core    fragment pin register, four FIFO macros, tag array, Gray pointers
``staging``                              clk_core              slot table, scatter, staging banks, drain, fill skid
``restart_control``                      clk_core              restart hold after ``core_rst_n`` or ``fl_rst_n``
``ahb_registers``, ``core_registers``    hclk, clk_core        settings, counters, settings and snapshot handshakes
``clock_controller`` (2), ``clock_mux``  clock roots           on-chip clock controllers for clk_core and clk_fl, hclk test mux
``reset_sync`` (7)                       each receiving clock  one synchronizer per reset and receiving domain
=======================================  ====================  ===================================================================================================

Miss lifecycle
--------------

The hub names each miss by a 9-bit id, ``{channel, die, way}``, and keeps
at most ``ENTRIES_PER_DIE`` misses per die outstanding. The id is therefore
the address of the miss in the entry flops and in the queue SRAM, and a
promote needs no search. A queue entry becomes valid at the edge after the
one that writes its payload into the queue SRAM, so a command never reads a
row before it is written. The entry stays valid until the 128 fragments of
its data-out have arrived in a staging slot. The id remains in use after
that as the owner of the slot, until the fill beat with ``fill_last`` has
transferred.

Each entry keeps a valid, an issued and a waiter bit and an 8-bit stamp
in flops. The issued bit is set at the grant and cleared when the entry is
freed or aborted, and only entries that are valid and not issued are
candidates. The die states and their transitions are listed in the
Canberra-FS interface, Normal operation. The events that move them are:

* the grant, from IDLE to GRANTED,
* ``read_sent_valid``, one cycle after the array read transfers on the
  command port, from GRANTED to READING, which loads the die timer with
  READ_TIME,
* the timer running out after READ_TIME cycles, from READING to READY,
* the data-out leaving the command select stage, from READY to TRANSFER,
* ``slot_done`` for the data-out, from TRANSFER to IDLE, which also frees
  the entry,
* an abort (``fl_rst_n``), from any state to IDLE, with the entry kept
  valid and its issued bit cleared.

Short of an abort, which makes its entries candidates again in any case, a
die is therefore busy for at least the read time plus 128 fragment cycles
after every grant. That is far longer than the two-cycle candidate
pipeline.

Request intake and write buffer
-------------------------------

``req_ready`` comes from a register, gated low by the reset flop, so it
reflects the intake state of the previous cycle. A request accepted at edge 0 is held in the pin register. In
the next cycle its id is checked against the valid entries, the owners of
busy slots, the requests in the write buffer and the entry being announced,
and its way against ``ENTRIES_PER_DIE``. A request that fails is dropped and
counted. One that passes enters the two-entry write buffer at edge 1. The
buffer's head is written into its queue SRAM at the end of the first cycle
in which the command unit does not read that SRAM. The intake raises
``entry_new_valid`` from a register at that edge, and at the next edge the
channel scheduler sets the entry's valid bit, its stamp and its row of the
age matrix. With no conflict the SRAM is written at edge 2 and the entry is
valid at edge 3.

``req_ready`` and ``promote_ready`` are low from the first cycle in which
the reset flop is high. ``req_ready`` is also low while the write buffer
will hold two requests after the current edge, and while any channel's ``age_block`` is
set. Two entries let the registered ready sustain one request per cycle.

A promote is held in its own pin register and matched in the next cycle
against the request in the pin register, the write buffer, the entry being
announced, the valid entries and the owners of busy slots, all at once. A
request that is matched carries the waiter into its new entry. Every match is
registered and broadcast (``promote_out_valid``), and the channel scheduler
(entry, channel buffer and die state) and the slot table set their waiter
bits at the following edge. An id can match an entry and a
slot at once (a die in TRANSFER), and both are then set. A promote that
matches nothing is dropped and counted. ``promote_ready`` is high except
during reset.

Channel scheduler
-----------------

Each channel has its own scheduler over its entries. Order within a die is
held by an age matrix with one bit per pair of ways (6 bits at 4 ways, 28
at 8). A new entry is marked younger than every valid entry of its die.
Across the dies of a channel, entries are compared by their stamps, which
come from the channel's arrival counter. The counter holds the stamp that
the next entry will take, advances once per new entry and wraps at 256.
Stamps are compared modulo 256, which is exact while the live stamps of a
channel span less than 128.

The age guard keeps that span. Each die offers the stamp of its oldest
candidate and that of its entry in work (granted and not yet freed, kept
through an abort). A channel sets ``age_block`` at the next edge when the
counter, after this cycle's new entry, stands 124 or more ahead of either
stamp of any die, and ``req_ready`` falls at the edge after that. The stamps
are registers of the candidate pipeline and may be a cycle or two stale,
which only makes the distance larger and the guard earlier, so the
reduction stays out of the grant loop. The margin is derived in Sizes and
margins.

The candidate pipeline runs two cycles ahead of the pick:

===========  ==============================================================================================================================================================
stage        work
===========  ==============================================================================================================================================================
owned        per entry, whether it owns a kept slot (busy and not filling), registered from the slot table a cycle ahead of candidate 1
candidate 1  per die, from the valid, issued and waiter bits and the age matrix, the oldest candidate and the oldest waited-on candidate, as ways with their stamps
candidate 2  per pair of dies and for both classes, the modulo-256 stamp compare, giving an 8 by 8 order matrix
pick         among IDLE dies with a candidate, the waited-on class first, the die that is older than every other eligible die in the order matrix
===========  ==============================================================================================================================================================

After ``fl_rst_n`` an entry that owns a kept slot becomes its die's candidate
in both classes, ahead of every other entry of that die. The die keeps the
stamps of its oldest entries and its class, so its place in the channel and
the age guard are unchanged. Without this rule the die could take another
entry, which would then wait for a free slot while the owner of the kept
slot is never granted (model counterexample M3).

The pick and the update of the die state form the block's only single-cycle
loop. The winning die goes to GRANTED, its entry's issued bit is set and the
grant enters the channel buffer, all at the same edge. The pick reads only
registered die states and the registered order matrix, and no stamp compare
or wide reduction lies in that cycle. A candidate up to two cycles old can
name an entry that has since been granted or freed. A granted entry sits at
a die that is no longer IDLE, and a freed entry was already issued when the
candidate was formed, so neither can be picked.

The channel buffer holds one grant ``{die, way, waiter}``, and its waiter is
also set by a promote. A pick is made while the buffer is empty or is taken
by the command select in the same cycle (``buffer_take``), so a channel can
grant in every cycle in which its previous grant is taken. No grant is made
while ENABLE is low, while the first settings transfer after ``core_rst_n``
has not landed, during the restart hold or during ``fl_rst_n``.

Each die has its state, a waiter flag and a 16-bit down timer.
``read_sent_valid`` from the command unit, one cycle after the array read
transfers, loads the timer with the READ_TIME in use. The die stays in
READING for READ_TIME cycles (0 acts as 1) and is then READY,
READ_TIME + 1 cycles after the transfer. READY dies, with their way and
waiter, are offered to the command unit as data-out candidates
(``die_ready``). The way is kept through an abort, so a ``slot_done`` that
follows an abort still frees its entry.

Command unit
------------

The command unit issues at most one command per cycle from the eight
channel buffers and the READY dies. Its order is a waited-on data-out, a
waited-on array read, any other data-out, then any other array read. Each
class has its own round-robin pointer across channels. Within a channel the
lowest-numbered eligible READY die leads its class, a waited-on die first. A
READY die is eligible when its entry owns a kept slot, matched a cycle ahead
from registered flags, or when any slot is free. A data-out takes the kept
slot of its id if there is one (after ``fl_rst_n``), or else the
lowest-numbered free slot found at select. The slot table shows a take one
cycle late, so the free slots exclude the slot being taken and the one taken
in the previous cycle. A die leaves READY at the select edge and needs no
mask.

The command pipeline has three stages:

==========  ====================================================================================================================================================================
stage       work
==========  ====================================================================================================================================================================
select      picks the command, takes the channel buffer or reports the data-out to its scheduler (``dataout_valid``), drives the queue SRAM address ``{channel[1:0], die, way}`` of an array read to SRAM ``channel[2]``, and records the event for the counters
read        the SRAM returns the request (218 ps plus the 10% derate), and a data-out takes its slot (``slot_take_valid``) with the die's waiter
register    the command register next to the pins, which forms ``cmd_data``
==========  ====================================================================================================================================================================

Two skid entries sit behind the command register, because select cannot see
``cmd_ready``. Select proceeds only while the command register, the skid and
the read stage hold at most two commands between them, so a command read
from the SRAM always has a place when ``cmd_ready`` is low. One cycle after an
array read transfers on the port, ``read_sent_valid`` starts its die's timer.
The queue SRAM read has priority over a request write, which waits in the
write buffer. The two SRAMs are independent, so a read of one and a write of
the other share a cycle. ``fl_rst_n`` clears the read stage, the skid and the
command register, and nothing is selected during the restart hold.

Fragment FIFO
-------------

Fragments enter on clk_fl through a pin register and are written into four
``fakeregfile_64x64`` macros, one 64-bit lane each, at the write pointer.
The 10-bit tag ``{slot, offset}`` is written into a 64-entry flop array at
the same pointer. The pointers are 7 bits (6 address bits and a wrap bit),
kept in Gray code and passed to the other side through two-flop
synchronizers, followed by a Gray-to-binary register. ``frag_ready`` is a
register and falls when fewer than four entries are free against the
synchronized read pointer, which covers the fragment in the pin register,
the one accepted under the registered ready and one more. It is also gated
low from the first cycle of either write-side reset.

The read side on clk_core reads one entry per cycle while the synchronized
write pointer differs from its own. The macro read is one stage, and the
fragment with its tag is then registered next to the FIFO, which starts the
scatter bus. A tag entry is written at least two synchronizer cycles before
the read side can see its pointer, so it is stable when read. The write side
is reset by ``fl_rst_n`` or ``core_rst_n`` (``fl_reset``, ``core_reset_fl``)
and the read side by either through its own synchronizers, so the FIFO is
emptied on both sides by either reset.

Staging
-------

Slot table
~~~~~~~~~~

Each of the eight slots holds its owner id, busy, filling and waiter flags,
an arrival bitmap and a sent bitmap (128 bits each), a count of sent beats,
and a count of the fragments received for its current data-out.

=====================================  =================================================================================================
event                                  effect
=====================================  =================================================================================================
take of a free slot                    busy, filling, owner and waiter set, both bitmaps and both counts cleared
take of a slot the id already owns     filling set, fragment count cleared, bitmaps, sent count and owner kept, waiter set if the die has one
fragment accepted                      arrival bit set, fragment count advanced
128 fragments since the take           ``slot_received`` high, ``slot_done`` reported once for the data-out, filling cleared
``fl_rst_n``                           filling cleared, everything else kept
fill beat with ``fill_last`` taken     busy cleared one cycle later, or once the slot stops filling
=====================================  =================================================================================================

A data-out completes when its own 128 fragments have arrived, counted from
its take, whether or not the slot still counts as filling. The slot table
then reports ``slot_done`` through a register, one slot per cycle, and the
scheduler frees the entry and returns the die to IDLE at the next edge.
Completion rests on the count and not on the bitmap, because after
``fl_rst_n`` the bitmap can be full before the re-read has returned its 128
fragments, and the rest would land in the slot's next page (model
counterexample M1). The report does not wait for filling, because a page's
last fragment can be written in the first cycle of an ``fl_rst_n`` abort.
Without a report that entry would stay valid and its page would be read and
sent a second time. The arrival bitmap is kept across ``fl_rst_n`` and a
repeated take, and the beats it marks may leave before the re-read repeats
them. They are of the same flash row, so they equal the re-read data.

For the drain, a slot is complete (``slot_complete``) when its arrival
bitmap is full. The bitmap is reduced in two register stages, per quarter
and then whole.

Scatter
~~~~~~~

The scatter bus runs west from the FIFO register along the top of the bank
row to an input register beside the banks. There a fragment is dropped and
counted if its slot is not filling, its data-out's 128 fragments have
already arrived, or the restart hold is active. Otherwise
its row ``{slot, offset[6:2]}`` and data are loaded into the access register
of bank pair ``offset[1:0]``, and the arrival bit and the fragment count are
updated at the same edge. The macro is written at the following edge, before
any drain read of that beat can reach it. A scatter write always proceeds.
Every fragment in the input register, dropped or not, is reported to the
restart hold (``fragment_seen``) and names the pair that the drain must
avoid in that cycle. The fragment on its way into the input register names
that pair a cycle earlier, for the drain's spare slot.

Staging banks
~~~~~~~~~~~~~

The eight ``fakeram_256x128`` macros form four single-ported pairs of 256
bits. Consecutive beats rotate over the pairs, so a page returned in order
writes each pair every fourth cycle. Each pair has an access register beside
its macros, in which a write wins over a read, and a read register right
after them. The pair that the scatter writes is known one cycle ahead from
its input register, and the drain reads any of the other three in the same
cycle.

Drain and fill skid
~~~~~~~~~~~~~~~~~~~

A slot is eligible for draining when it is busy and is finished (complete,
or has received its data-out's 128 fragments), is waited on, or is sent
early (below). The drain pipeline is:

=============  ====================================================================================================================================
stage          work
=============  ====================================================================================================================================
search         per slot and bank pair, the lowest arrived and unsent beat, and the lowest outside the candidate's row, registered with the slot's ready flag
order          a primary and a backup slot, registered: waited-on ready slots first, then finished ones, otherwise the current slot while it stays ready, then round-robin, the backup after the primary
spare          a third slot, registered: the first that will have a candidate outside the pair that the scatter takes next, waited-on slots first, then finished ones
pick           a pair of the primary slot, else the backup, else the spare, that the scatter leaves free, the slot's least-picked pairs first, if a credit is left
access         the pair's access register, with the beat in the sent register
read           the macro read
read register  the register in the bank channel, after which the drain bus runs north to the fill skid
=============  ====================================================================================================================================

The sent register sets the sent bit one cycle after the pick. The search
masks the beat in the sent register. The candidate of a pair read in this
cycle is replaced by the result of a second search that leaves out the
candidate's row, which also finds a lower beat that arrived meanwhile. A
beat is therefore never picked twice, and a pair can be read in consecutive
cycles. Each beat carries the
slot owner as ``fill_id`` and its offset. The 128th beat sent for the slot,
counted across ``fl_rst_n``, carries ``fill_last``.

The primary and the backup are registered from the ready flags, so they
name a slot one cycle after its first beat enters the search or its waiter
is set. The spare serves the cycles in which neither has a pair that the
scatter leaves free, for example when both have just run out or have their
beats only in the scatter's pair. It is worked out a cycle ahead from the
search results and the pair of the fragment entering the scatter. A slot
that is named in the current cycle (primary, backup or the current spare)
may lose a pair to its pick. It
qualifies with two such pairs, or with one that holds a second beat
besides its candidate, so the spare is readable when it is used. The exception is a slot whose pick in the current cycle leaves only
the beat held for ``fill_last`` (below), and the pick then finds no pair in
the spare either, since it checks the spare's candidates like those of the
other two. All three prefer waited-on slots, then finished ones, and the
pick tries the primary first. A slot without a waiter can therefore be picked while a waited-on
slot has a beat to read only when the order registers do not name that
slot yet, or when the waited-on slots that they name have no free pair
(more than two waited-on slots with beats).

Each slot counts the beats picked in each pair while it is busy. Among the
usable pairs the pick takes those with the fewest picks, and among them the
next in turn after the last pair used, so a slot's unsent beats stay spread
over the four pairs. Scatter and drain both move one beat per cycle, and
the scatter can take one pair for several cycles in a row: up to 32 with a
page's offsets grouped by pair, and 64 where two such groups meet across
pages. The drain needs beats outside that pair for all of those cycles.

Finished pages are that reserve. A page without a waiter is therefore held
until it is finished, apart from the early send below, and the drain runs
behind the fill by the pages that it holds. Waited-on pages are sent as their beats arrive. When no slot was
ready in the previous cycle, no pick is made for 40 cycles, so that a page
that finds the drain idle, waited on or not, gives the drain 40 beats in
hand.

With most misses promoted the reserve can run out, since waited-on pages
are sent as they arrive and their data-outs go first. A page without a
waiter would then stop the fill port until it completed. The drain
therefore keeps an estimate of the beats held in the banks, summed over
the slots in two register stages. A finished page adds 128 less its sent
count, and any other busy slot its fragment count less its sent count, an
8-bit difference that wraps. While the estimate stands below 48, every busy
slot that has received 16 fragments of its data-out is sent early, as its
beats arrive. The flag is set at the first cycle in which both hold, and it
stays set until the slot is freed. The estimate only decides when a page is
sent early, and a page sent early or late changes no beat. For a slot kept
across ``fl_rst_n`` the difference wraps to a large value until the re-read
has brought as many fragments as the slot had sent, so no page is sent
early meanwhile.

The beat that would carry ``fill_last`` is held until the current
data-out's 128 fragments have arrived (``slot_received``), because after
``fl_rst_n`` a kept slot can have sent every other beat while the re-read is
still arriving (model counterexample M2). The hold is worked out a cycle
early, from the sent count, the beat in the sent register and the beat being
picked, so the slot drops out of the search and the drain serves another
slot meanwhile. In normal operation the 128th beat sent is also the last to
arrive, and the hold costs nothing.

The fill skid has four entries behind the fill output register at the pins.
A beat from the drain bus loads the output register directly when the skid
is empty and the register is free. The drain holds four credits. One is taken at each pick and returned when a
beat moves into the output register, so every beat picked has a place, low
``fill_ready`` loses nothing, and the four cycles from pick to output are
covered for one beat per cycle. ``fill_last`` is loaded only with a beat, so
it is low whenever ``fill_valid`` is low. The skid reports the slot free one
cycle after the ``fill_last`` beat transfers. The drain and the fill port
keep running during the restart hold.

Restart hold
------------

``restart_control`` holds the block after ``core_rst_n`` or ``fl_rst_n``
(``abort``) so that no command reaches a die that may still be busy and no
fragment of a command issued before the reset or at its first three clk_core
edges is written. It steps through these phases:

#. the reset itself,
#. waiting for the first settings transfer after the reset
   (``settings_valid``), which is already present after ``fl_rst_n`` alone,
#. READ_TIME cycles,
#. QUIET_TIME cycles without a fragment in the scatter input register,
   restarted by each fragment.

While the hold is active, no grant is made, the command unit selects
nothing, and the scatter drops and counts every fragment. A die read started
before the reset has finished by the end of phase 3, and the back end's
stale fragments have stopped by the end of phase 4, which is the back end's
obligation (Canberra-FS integration notes, Flash back end).

Registers and handshakes
------------------------

``ahb_registers`` decodes the AHB-Lite port on hclk and holds CONTROL,
READ_TIME and QUIET_TIME. ``core_registers`` holds the clk_core copy of
the settings and the nine 32-bit counters, which count the events of
``count_event``. The register map is in the Canberra-FS interface,
Registers.

The settings handshake carries all three settings at once. The hclk side
holds the values steady, flips ``settings_toggle`` and waits for
``settings_ack_toggle``. It starts a transfer after every write to a setting
and whenever either side leaves reset, so a clk_core copy reset to its
defaults by ``core_rst_n`` is reloaded with the programmed values. No
transfer starts while clk_core is in reset (``core_reset_ahb``), so the
first one that lands after it carries any values written meanwhile. The
clk_core side captures the values when the synchronized toggle differs from
its own copy, sets ``settings_valid`` and returns the toggle. A write that
arrives during a transfer is sent by the next one. The clk_core side's
handshake state is cleared by ``hresetn`` alone, not by ``core_rst_n``,
because the hclk side keeps its toggles through ``core_rst_n``. A toggle
left at one would otherwise be taken after the reset for a new transfer of
the values from before it. ``hresetn`` leaves the clk_core copy of the
settings as it is.

A counter read flips ``snapshot_toggle`` with the counter index, and
``ahb_hreadyout`` stays low. The clk_core side copies the counter into
``snapshot_data`` and returns the toggle, and the read completes with that
value. A counter read while clk_core is in reset ends with the two-cycle
ERROR response, because the clk_core side takes no snapshot in reset. A
counter read still waiting when clk_core enters reset ends with the ERROR
response too, unless its snapshot was taken before the reset, in which case
it may complete with that snapshot.

``ahb_hreadyout`` is high while the register logic is in reset, as AHB-Lite
requires of every subordinate. ``ahb_reset`` is asserted at the second hclk
edge after ``hresetn`` falls, or at the third if the fall comes too close to
the first edge to be sampled there, and ``ahb_hreadyout`` is high from the
edge after that, the third of the reset in the usual case. A counter read
still waiting then ends with OKAY and zero data, which the manager, itself
in reset, ignores.

``hresetn`` is released synchronously to hclk, as AHB-Lite requires.
``ahb_reset`` is still high at the first two hclk edges after the release
and low from the third. A manager leaves reset at the first of those edges
and can present its first address phase at the second, so the port takes an
address phase while its logic is still in reset, and handles it as in IDLE.
A setting read loads its read data, which is the default, a write is marked
pending, and a counter read starts its snapshot or, with clk_core in reset,
its ERROR response. The data phase ends at the third edge, after the
release, so the transfer gets its usual response. The write pending flag has
no reset for this reason, and it is cleared by the IDLE transfers that the
manager drives during ``hresetn``. An address phase at the first edge after
the rise would have its data phase in reset and is not allowed, which a
manager that leaves reset at that edge never does.

Clocks and test
---------------

========  ============================  ========  ======================  ===============  ====================================
clock     source                        period    func                    shift            capture
========  ============================  ========  ======================  ===============  ====================================
clk_core  DRAM-cache PLL                1.111 ns  through its controller  scan_clk         two pulses per trigger when selected
clk_fl    flash back end, asynchronous  1.0 ns    through its controller  scan_clk         two pulses per trigger when selected
hclk      fabric, asynchronous          2.5 ns    through the test mux    scan_clk         scan_clk
scan_clk  tester                        10 ns     unused                  every scan flop  the hclk domain
========  ============================  ========  ======================  ===============  ====================================

Each clock controller contains a trigger synchronizer and a pulse counter on
the raw functional clock, an ICG cell and a clock mux built from AO22 and
inverter cells, since the kit has no mux cell. The ICG enable always comes
from a controller flop, so no case analysis holds it constant and the
functional registers stay timed in every mode. In func the flop holds the
enable high. In shift the mux passes scan_clk. In capture a rising edge of
``scan_trigger`` opens the ICG for exactly two functional periods, but only
in the controller whose ``DOMAIN`` equals ``scan_domain``. The other fast
domain and the scan_clk domain receive no pulse, so no crossing is captured
at speed. The controller's own flops run in every mode, are not scanned, and
are clocked from a branch balanced to the rest of the tree. The hclk domain
has a plain test mux (``clock_mux``) selected by ``scan_mode``.

=======  =============  ===========  ======================================================
mode     ``scan_mode``  ``scan_en``  clocks in the constraints
=======  =============  ===========  ======================================================
func     0              0            clk_core, clk_fl, hclk
shift    1              1            scan_clk, with clk_core and clk_fl for the controllers
capture  1              0            clk_core, clk_fl, scan_clk
=======  =============  ===========  ======================================================

Clocks are created on their ports under their port names, with no generated
clocks at the controllers. Crossings are bounded by ``set_max_delay
-ignore_clock_latency`` at the faster clock's period with ``set_false_path
-hold``, in every mode. In capture the same bound stands, with the reason
that cross-domain paths are not captured at speed.

Scan uses 16 chains balanced within 5%. Flops are mapped to DFFHQN and
replaced by SDFH cells after synthesis. A chain passes from one clock tree
to another only through a lockup latch. Scan flops have no asynchronous
reset, so the RTL uses synchronous resets behind the reset synchronizers.

Resets
------

Every reset pin is asynchronous and reaches each domain that needs it
through its own ``reset_sync``, which asserts and releases through two
flops of the receiving clock. With ``scan_mode`` high the synchronizer is
bypassed, so the tester controls every reset. The seven synchronizers are:

==============  ==================  =================  ==================
pin             clk_core            clk_fl             hclk
==============  ==================  =================  ==================
``core_rst_n``  ``core_reset``      ``core_reset_fl``  ``core_reset_ahb``
``fl_rst_n``    ``fl_reset_core``   ``fl_reset``
``hresetn``     ``ahb_reset_core``                     ``ahb_reset``
==============  ==================  =================  ==================

The outcome of each reset alone is given in the Canberra-FS interface,
Resets. Inside the block it is reached as follows.

``core_rst_n`` clears every clk_core flop to its default but the clk_core
side's handshake state (see Registers and handshakes). This empties the
entries, dies, slots and counters and returns the settings copy to its
defaults with ``settings_valid`` low. The FIFO is emptied on both sides and
``frag_ready`` is low. The hclk side starts no settings transfer while
``core_reset_ahb`` is high and starts one when it falls, and the restart
hold follows.

``fl_rst_n`` empties the FIFO and, through ``fl_reset_core`` as ``abort``,
flushes the channel buffers and the command pipeline, so ``cmd_valid``
falls. Every die that is not IDLE returns to IDLE and its entry, still
valid, has its issued bit cleared and is picked again. Every slot keeps its
owner, its arrival and sent bitmaps, its counts and its waiter flag, and
stops filling. A ``slot_done`` still due for a page whose last fragment was
written in the first cycle of the abort is reported and frees its entry. An
entry that owns a kept slot is granted before every other entry of its die,
and its data-out takes the same slot again, so a re-read page lands there
and only beats not yet sent leave. The beats kept from before the reset are
of the same flash row, so they equal the data of the re-read. The re-read
completes on its own 128 fragments, and its ``fill_last`` beat waits for
them. The restart hold follows.

``hresetn`` returns the hclk registers to their defaults. The clk_core copy
keeps its values until the settings transfer that the hclk side starts on
leaving reset, which carries the defaults. Traffic goes on.

No port accepts a transfer while the logic behind it is in reset, except
the AHB port in the two hclk edges after ``hresetn`` rises. ``req_ready`` and
``promote_ready`` are low during ``core_rst_n``, ``frag_ready`` during either
``core_rst_n`` or ``fl_rst_n``, and ``cmd_valid`` and ``fill_valid`` during
``core_rst_n``. Inside the block each reset lasts until its synchronizer
releases, two edges of the receiving clock after the pin rises. AHB-Lite
requires ``ahb_hreadyout`` to be high in reset, so the AHB port cannot hold
off a transfer there. It takes the address phase in the last edge of its
reset and ends the data phase after the release (see Registers and
handshakes).

Errors
------

The errors and their counters are listed in the Canberra-FS interface,
Errors. They are detected at these points:

===================================================================  ====================================================
case                                                                 detected in
===================================================================  ====================================================
request with an id in use, or with an unused way                     intake check stage, the cycle after the pin register
promote that matches nothing                                         intake match stage, the cycle after the pin register
fragment for a slot that is not filling, or during the restart hold  scatter input register beside the banks
AHB access to an unmapped address                                    ``ahb_registers`` address decode
counter read while clk_core is in reset                              ``ahb_registers``, from ``core_reset_ahb``
===================================================================  ====================================================

The block relies on the back end returning each offset exactly once per
data-out, and on the end of stale fragments within READ_TIME plus
QUIET_TIME after a reset. A duplicated fragment would complete its slot
early, and a late one could be written into the slot's next page. Neither
can be detected at the port.

Memories
--------

=====================  =====  ==========  =================================================================  =============
macro                  count  size (um)   use                                                                wrapper
=====================  =====  ==========  =================================================================  =============
``fakeram_256x64``     2      16.72 x 42  request payload, SRAM 0 for channels 0 to 3 and SRAM 1 for 4 to 7  ``queue_ram``
``fakeram_256x128``    8      16.72 x 84  staging banks in four pairs of 256 bits                            ``stage_ram``
``fakeregfile_64x64``  4      8.36 x 28   fragment FIFO, one 64-bit lane each, write mask tied on            ``fifo_ram``
=====================  =====  ==========  =================================================================  =============

=================  =====================  ============================
memory             selected by            row
=================  =====================  ============================
queue SRAM         ``channel[2]``         ``{channel[1:0], die, way}``
staging bank pair  ``offset[1:0]``        ``{slot, offset[6:2]}``
FIFO macro         lane (64 bits of 256)  write or read pointer
=================  =====================  ============================

At 4 entries per die, ``way[2]`` is zero and half of each queue SRAM is
unused. All fourteen macros are the kit's abstracts with typical-only
Liberty, so their timing carries a 10% derate and every figure that rests
on them is an estimate. They have no layout. The kit's Verilog model of
``fakeregfile_64x64`` does not match its Liberty pins, so the project keeps
its own behavioural model.

Protocol models
---------------

The miss protocol is checked in two Murphi models before the RTL. The
message model has one channel, two dies, two entries per die and two slots
of two beats, with promotes, ``fl_rst_n`` aborts and id reuse at every
point. Any message that a state does not expect is an error. The pipeline
model follows the pick loop, the candidate pipeline, the channel buffer and
slot allocation cycle by cycle, with the stamps near the age guard. Both
check ownership of ids and slots, that every beat is sent once with the
data of its page, the order of grants, and freedom from deadlock. They found
three faults, each fixed as described above: a re-read slot completing on
its kept bitmap (M1), ``fill_last`` sent before the re-read had arrived (M2),
and a deadlock when a die took another entry ahead of the owner of a kept
slot (M3). Each counterexample becomes a bench test and a row of the design
review.

Verification
------------

The self-checking testbench (``canberra_fs_tb``) drives the ports from
models of the hub, the flash back end and an AHB-Lite manager, and checks
every command, fill beat, counter and register read against the reference
model (``canberra_fs_ref``). A run is chosen with ``+test=NAME``, and every
run ends by checking the counters against the model. The sign-off bench runs
are:

================  ===============================================================================================================================
run               what it covers
================  ===============================================================================================================================
``workload``      a command burst over all 64 dies (at least 0.9 commands per cycle), then sustained traffic with pages returned back to back, at
                  least 0.95 fill beats per cycle, reported as the fill rate and used for the power activity, then 40,000 cycles with each page's
                  offsets in a random order and a fill beat in every cycle, after 5,000 cycles of warm-up
``interleaved``   pages of all channels returned interleaved, reporting the interleaved fill rate, then the waiter traffic below with each page's offsets in a random order
``promote``       the promote latency, promotes at every point of a miss's life, waited-on entries first, a promote before its request, and no beat of a slot without a waiter ahead of a waited-on slot's beats but those picked before the promote matched, then the waiter traffic below with offsets in order
``reset_core``    ``core_rst_n`` alone in mid-traffic, accesses waiting at the ports for its end, the restart hold, the programmed READ_TIME in use
``reset_fl``      ``fl_rst_n`` alone in mid-traffic with pages partly arrived and partly sent, the re-read pages and the restart hold
``reset_ahb``     ``hresetn`` alone in mid-traffic and in the wait states of a counter read, ``ahb_hreadyout`` high from the third hclk edge of the
                  reset, a write, a setting read and a counter read in the first cycle after it, the defaults in use in clk_core, traffic going on
``backpressure``  low ``fill_ready``, ``cmd_ready`` and fragment rates, scatter and drain meeting on one bank pair
``errors``        every error case and its counter, reserved request bits ignored, and a fragment 0 to 24 clk_fl cycles after a page's 128th dropped and counted
``registers``     reset values, unmapped addresses, READ_TIME of 1, counter reads while the counters move, writes to counter addresses
``same_die``      back-to-back misses at one die with ids reused at once, an id requested again with its promote in the cycle after its ``fill_last``, request bursts into one queue SRAM, the age guard and order at its edge
``random``        ``+seed=1``, two rounds of six phases on successive seeds, with random traffic, port rates, back-end order and ENABLE
``test_modes``    capture inputs moving in mission mode, one capture in each domain, and shift with no output moving between scan_clk edges
================  ===============================================================================================================================

The waiter traffic runs at the register defaults with 256 misses
outstanding and one request per cycle. Of the misses, 10% are promoted in
the same cycle as their request and 20% 1 to 600 cycles after it. Pages
return back to back, 0 to 4 cycles after their data-out. After 5,000 cycles
of warm-up, each of 40,000 cycles must carry a fill beat. The runs
``random_order`` and ``waiters_random_order`` (the latter this traffic with
offsets in a random order) are outside the sign-off bench and are run by
``make check-fill-rate`` on three seeds.

The model counterexamples M1 to M3 and the abort case of the slot table are
covered by ``reset_fl``, which will gain a directed case for each. A
four-state simulation checks that no control output is unknown after reset,
including ``fill_last``, and that three counter reads after reset complete
with known data, since the snapshot handshake shows unknown state only once
a read uses it.

Floorplan
---------

The outline is a rectangle of 2:1 with the long edge north. The core is
sized at 54% utilization, counting standard cells and macros.

============  =============================================================================================================================================================================================
region        contents
============  =============================================================================================================================================================================================
north band    port registers in pin order, the fill skid, and the FIFO write side at the east end
north-east    the four FIFO macros, pins facing west to the scatter logic
south         the staging banks in one row flush with the south core edge, two mirrored pairs each side of the clock pins, each pair's pins facing a channel between its two macros that holds its read and write registers
west          the two queue SRAMs flush with the west core edge, pins facing east, with the entry flops and the schedulers beside them
south-west    AHB registers and counters, next to their pins
south centre  both clock controllers and the hclk test mux, at the clock pins
============  =============================================================================================================================================================================================

Keeping the banks off the north edge leaves the north band to the port
registers. The drain bus runs north from the bank channels to the fill pins,
and the scatter bus runs west from the FIFOs along the top of the banks, so
the two 256-bit buses do not cross. Each bus is registered once near its
source and once near its sinks. Macros have halos, and the mouths of the
bank channels have soft blockages.

The wide interfaces sit on the north edge on M5 in the hub's pin order,
west to east. The pins are 0.48 um apart (ten M5 tracks).

=====  ================  ============  =========
group  interface         pins          span (um)
=====  ================  ============  =========
1      request, promote  66 + 11 = 77  37.0
2      fill              275           132.0
3      command           66            31.7
4      fragment return   268           128.6
\      total             686           329.3
=====  ================  ============  =========

The south edge carries the AHB port (86 pins), the test pins (36) and the
clocks and resets (7), 129 pins in all.

The power grid has M1 and M2 rails, M5 and M6 straps over the core and the
macros, and M8 and M9 straps that form the block's supply pins. The macros'
M4 supply stripes connect to the M5 straps. M7 carries signals only, apart
from via stacks.

Clock tree
----------

clk_core and clk_fl each have a mean insertion delay of 350 ps at the slow
corner from the clock pin, through the controller, to every flop and SRAM
clock pin, with every sink inside an 80 ps skew window. The controller takes
at most 90 ps. The trunk runs on M6 and M7 with the clock wire RC set to
those layers, and the clock cells are SLVT. The SRAM clock pins are taken
off the macro tree and hung on the register tree after CTS. hclk and
scan_clk have no insertion or skew target beyond timing closure.

Sizes and margins
-----------------

=====================================  ========================================================  =========================================
quantity                               derivation                                                result
=====================================  ========================================================  =========================================
fill throughput                        32 B x 0.9 GHz                                            28.8 GB/s
fragment port capacity                 32 B x 1.0 GHz                                            32 GB/s
interleaved drain bound                8 x 128 beats per (1,024 + 128) cycles = 1,024/1,152      0.89 beats per cycle, 25.6 GB/s
outstanding misses                     8 channels x 8 dies x 4 (or 8) entries                    256 (or 512)
data-out latency allowed at full rate  8 slots x 128 cycles, less 128 fill and 128 drain cycles  about 768 cycles
macro area                             2 x 16.72 x 42 + 8 x 16.72 x 84 + 4 x 8.36 x 28           13,577 um2
core at 54%                            (18,000 + 13,577) / 0.54, at 2:1                          58,500 um2, about 342 x 171 um
north pins                             686 x 0.48 um                                             329 um of 342 um
clk_core port, inside                  1,111 - 440 - 30                                          641 ps
clk_fl port, inside                    1,000 - 400 - 30                                          570 ps
AHB port, inside                       2,500 - 1,100 - 75                                        1,325 ps
SRAM read                              218 ps x 1.1, then one register                           240 ps of 1,081 ps
insertion delay                        350 - 90 (controller) - about 50 (last stage)             about 210 ps for trunk and branches
age guard                              123 + 4 requests still to be stamped                      newest stamp at most 127 ahead, below 128
IR drop                                2% x 0.7 V                                                14 mV per rail
macro power                            8 x 3 + 2 x 1.5 + 4 x 1 mW                                31 mW
promote latency                        see below                                                 7 of 8 cycles
=====================================  ========================================================  =========================================

Throughput is one beat per cycle when the back end returns each page's
fragments back to back. If all eight channels return their pages
interleaved, every slot fills at an eighth of the rate, so a slot is held
for at least 1,024 fill cycles plus 128 drain cycles per page, and eight
slots carry at most 1,024 beats in 1,152 cycles. The interleaved run
records this figure.

The 18,000 um2 of standard cells is the estimate before synthesis. The
final outline is fixed from the first synthesis, see the run record. The
far registers are about 340 um from the clock pins at the south centre
(171 um across and 171 um up), so the trunk needs SLVT repeaters on M6 and
M7 to stay within about 210 ps.

A port register sits next to its pins, so the inside share of each port
budget holds one flop and the wire to the pin. The SRAM read leaves 841 ps,
less the 5% derate, to reach the register in the bank channel, and the
drain and scatter buses each spend a full cycle between their two
registers.

The age guard counts from the stamp that the next entry will take. In the
cycle in which that distance first reaches 124, the newest entry is 123
ahead of the oldest. ``age_block`` is set at the end of that cycle and
``req_ready`` falls one edge later, so four more requests can still be
stamped: the two accepted in that cycle and the next, the one in the pin
register and the one in the write buffer. The buffer holds at most one
request while ``req_ready`` is high, and its head must be written in that
cycle for a second request to be accepted. The newest stamp is then at most
127 ahead of the oldest, and modulo-256 order stays exact. A guard of 125
would allow 128, which is ambiguous.

The IR budget of 14 mV per rail is the block's share, measured from its M8
and M9 pins at the workload's power.

A promote for an entry accepted at least 4 cycles earlier, at an IDLE die
in an empty channel with ``cmd_ready`` high, reaches ``cmd_valid`` as
follows (edge 0 is the promote transfer):

====  ==============================================
edge  event
====  ==============================================
0     promote in its pin register
1     match registered
2     waiter bit set
3     candidate 1
4     candidate 2
5     pick, die GRANTED, grant in the channel buffer
6     command select, queue SRAM read
7     command register, ``cmd_valid`` high
====  ==============================================

This leaves one cycle of the 8-cycle requirement.
