Canberra-FS interface
=====================

Canberra-FS takes cache misses from the memory hub, issues array-read and
data-out commands to the flash back end, collects the returned page
fragments and sends each page to the DRAM cache as 128 fill beats of 256
bits. This document gives every port and register, the formats on the
links, the outcome of each error and reset, and the order of events wherever
two requests can meet on one address or resource. It is the reference for
the testbench and the reference model.

Conventions
-----------

Every link uses valid and ready. A transfer takes place at a rising edge of
the link's clock at which both are high. A sender holds valid and its payload
until the transfer, except where a reset says otherwise. All resets are
active low, asynchronous at the pins and synchronized inside. A reset must be
held low for at least 8 cycles of the slowest clock that it reaches, which
is 8 hclk cycles for ``core_rst_n`` and ``hresetn`` and 8 clk_core cycles
for ``fl_rst_n``. Cycle counts in this document are clk_core cycles unless
stated otherwise.

A miss id is 9 bits, ``{channel[2:0], die[2:0], way[2:0]}``. The block is
built with ``ENTRIES_PER_DIE`` queue entries per die, and ways at or above
that number are unused.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``clk_fl``
     - in
     - 1
     -
     - flash back-end clock, 1.0 GHz, asynchronous to ``clk_core``
   * - ``hclk``
     - in
     - 1
     -
     - register bus clock, 400 MHz, asynchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, 100 MHz, used only with ``scan_mode`` high
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the clk_core domain
   * - ``fl_rst_n``
     - in
     - 1
     - async
     - reset of the clk_fl domain and of the flash back end
   * - ``hresetn``
     - in
     - 1
     - async
     - reset of the register bus
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - clk_core
     - miss request handshake
   * - ``req_data``
     - in
     - 64
     - clk_core
     - miss request, see Request format
   * - ``promote_valid``, ``promote_ready``
     - in, out
     - 1, 1
     - clk_core
     - promote handshake
   * - ``promote_id``
     - in
     - 9
     - clk_core
     - id of the miss that has gained a demand waiter
   * - ``fill_valid``, ``fill_ready``
     - out, in
     - 1, 1
     - clk_core
     - fill beat handshake
   * - ``fill_data``
     - out
     - 256
     - clk_core
     - one 32-byte beat of a page
   * - ``fill_id``
     - out
     - 9
     - clk_core
     - miss id of the beat
   * - ``fill_offset``
     - out
     - 7
     - clk_core
     - beat number within the 4 KB page
   * - ``fill_last``
     - out
     - 1
     - clk_core
     - the last beat sent for this id
   * - ``cmd_valid``, ``cmd_ready``
     - out, in
     - 1, 1
     - clk_core
     - command handshake
   * - ``cmd_data``
     - out
     - 64
     - clk_core
     - command, see Command format
   * - ``frag_valid``, ``frag_ready``
     - in, out
     - 1, 1
     - clk_fl
     - fragment handshake
   * - ``frag_data``
     - in
     - 256
     - clk_fl
     - one beat of a page
   * - ``frag_slot``
     - in
     - 3
     - clk_fl
     - staging slot named by the data-out command
   * - ``frag_offset``
     - in
     - 7
     - clk_fl
     - beat number within the page
   * - ``ahb_*``
     - in, out
     -
     - hclk
     - AHB-Lite subordinate, see Registers
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, low in mission mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_trigger``
     - in
     - 1
     - async
     - capture trigger, see Test
   * - ``scan_domain``
     - in
     - 1
     - static
     - capture domain, 0 for clk_core and 1 for clk_fl
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan_clk
     - scan chains; ``scan_out`` is low in mission mode

Request format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``req_data[8:0]``
     - miss id
   * - ``req_data[56:9]``
     - flash row address
   * - ``req_data[63:57]``
     - reserved, ignored

The hub keeps at most ``ENTRIES_PER_DIE`` misses outstanding per die and
reuses an id only after the fill beat with ``fill_last`` for it has
transferred.

Command format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - array read
     - data-out
   * - ``cmd_data[63:62]``
     - ``2'b01``
     - ``2'b10``
   * - ``cmd_data[61:59]``
     - 0
     - staging slot
   * - ``cmd_data[58:57]``
     - 0
     - 0
   * - ``cmd_data[56:9]``
     - row address of the request
     - 0
   * - ``cmd_data[8:0]``
     - miss id
     - miss id

An array read asks the die ``{channel, die}`` to read the row into its page
register. A data-out asks for the page, and the back end returns it as 128
fragments, each with the slot of the command and its beat offset, in any
order and interleaved with other pages.

Normal operation
----------------

A request is accepted when ``req_valid`` and ``req_ready`` are high. Its id
must not be in use, and its unused way bits must be zero. The miss becomes a
queue entry a few cycles later, once its payload is in the queue memory.

Each die is in one of five states.

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - left when
   * - IDLE
     - reset, an abort, or its page has fully arrived
     - one of its entries is granted
   * - GRANTED
     - the grant
     - the array read transfers on the command port
   * - READING
     - the array read has transferred, which loads the die timer with READ_TIME
     - the timer expires after READ_TIME cycles
   * - READY
     - the timer expires
     - a data-out for the die is issued
   * - TRANSFER
     - the data-out is issued
     - all 128 beats of its page have arrived, and the entry is then freed

Per channel and per cycle, the block grants among its IDLE dies the oldest
entry that has a waiter, or else the oldest entry. Age is the order of
acceptance within a channel. The command port then carries one command per
cycle in this order of preference: a data-out for an entry with a waiter, an
array read for an entry with a waiter, any other data-out, any other array
read. Each class is served round-robin across channels. A data-out needs a
free staging slot. It takes the lowest-numbered free slot, or the slot that
already belongs to its id (see ``fl_rst_n``).

A slot holds a page. Fragments are written into the slot by offset. A slot
sends its arrived beats on the fill port once all 128 have arrived, or as
they arrive if its miss has a waiter. A slot without a waiter is also sent
as its beats arrive, once it holds 16 fragments, if the staging banks then
hold fewer than 48 beats (see the specification, Drain and fill skid). Slots
with a waiter are served first. When no beat was ready to send in the
previous cycle, the drain waits 40 cycles before its next pick, so the first
beat of a waited-on page that finds the block idle appears on ``fill_valid``
about 45 cycles after its first fragment is written. Beats
of one slot may leave in any offset order. Every beat of a page is sent
exactly once, with ``fill_id`` set to the miss id and ``fill_offset`` to its
offset, and the 128th beat sent for the id carries ``fill_last``. The slot is
free again after that beat has transferred, and a request may reuse the id in
the next cycle.

A promote with an id sets the waiter of the matching miss, wherever it is:
in the request path, in the queue, or as the owner of a slot. It has no other
effect. A promote may arrive in the same cycle as its request, never before
it.

Throughput is one command and one fill beat per clk_core cycle when the
back end returns each page's fragments back to back, in any offset order,
and ``fill_ready`` and ``cmd_ready`` stay high. This is 28.8 GB/s at
900 MHz, with any share of the misses promoted, once the drain holds its
reserve of finished pages. After an idle drain the first pages without a
waiter can leave a gap of up to about 125 cycles while that reserve builds
up. One case in sustained traffic is an exception. With each page's
offsets grouped by bank pair (``offset[1:0]``) and about 70% of the misses
promoted, the beats that the drain may send can run out while the banks
still hold 48 beats or more, most of them in a page without a waiter that
has not fully arrived. The fill port then waits for that page, up to about
125 cycles (105 measured).

A promote to an IDLE die with an empty channel, no other command waiting and
``cmd_ready`` high reaches ``cmd_valid``, as the array read of that entry,
within 8 cycles of its transfer on the promote port. The request for the
entry must have been accepted at least 4 cycles before the promote.

Errors
------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - counter
   * - request with an id in use (queued, in the request path, or owner of a slot)
     - dropped
     - ERROR_ID_BUSY
   * - request with a way at or above ``ENTRIES_PER_DIE``
     - dropped
     - ERROR_WAY
   * - promote whose id matches nothing
     - dropped
     - ERROR_PROMOTE
   * - fragment for a slot that is not filling
     - dropped
     - FRAGMENTS_DROPPED
   * - fragment during the restart hold
     - dropped
     - FRAGMENTS_DROPPED
   * - AHB access to an unmapped address
     - reads 0, writes ignored, OKAY response
     -
   * - AHB counter read while clk_core is in reset
     - ERROR response
     -

A request that has both faults is counted once, as ERROR_WAY.

Requests meeting on one resource
--------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a request and a promote for one id in one cycle
     - the promote matches the request, and the entry is created with its waiter set
   * - a promote before its request
     - not allowed; the promote is dropped and counted as ERROR_PROMOTE
   * - a promote in the cycle in which the entry's data-out is issued
     - the waiter is set on both the entry and the new slot
   * - a promote after the page has fully arrived but before ``fill_last``
     - matches the slot owner, sets the slot's waiter, and the slot is sent ahead of slots without a waiter
   * - a promote close to the fill beat with ``fill_last``
     - the order is free: a promote that reaches the block before that beat transfers is matched, one that arrives later is counted as ERROR_PROMOTE; a promote up to 4 cycles after ``fill_last`` may go either way, unless it comes in one cycle with a new request for the id, which it then matches
   * - scatter write and drain read on one bank pair in one cycle
     - the scatter write proceeds and the drain reads a beat from another pair or waits; no beat is lost or repeated
   * - a request write and a command read on one queue memory in one cycle
     - the read proceeds, and the write waits in a two-entry buffer; ``req_ready`` falls while the buffer cannot take the requests still in flight
   * - two or more slots ready to send on the fill port
     - slots with a waiter go first. Beats of slots without a waiter that were picked before the drain sees a waiter or a waited-on beat still leave first: those in the output register and the fill skid, and those picked in the four cycles after the promote transfers or the fragment is written. After that, a beat of a slot without a waiter leaves ahead of a waited-on slot's beats only while those beats lie in the bank pair that fragments are being written to, while three or more waited-on slots have beats, or while a kept slot's beat that would carry ``fill_last`` waits for the re-read after ``fl_rst_n``; between slots of the same kind the order is free, and beats of different slots may leave interleaved; each beat still leaves once, with its own ``fill_id`` and ``fill_offset``, and ``fill_last`` on the 128th beat of each id
   * - two dies wanting the last free slot
     - the data-out with the higher class in the command order takes it, then the round-robin order
   * - a fragment for a slot that is not filling
     - dropped and counted
   * - a counter read during ``core_rst_n``
     - ERROR response

Backpressure
------------

``req_ready`` is low while clk_core is in reset, while the request write
buffer is full, and while any channel's arrival counter stands 124 or more
ahead of that channel's oldest live entry. ``promote_ready`` is low only
while clk_core is in reset. ``frag_ready`` is low while the fragment FIFO is
nearly full and while either clk_fl or clk_core is in reset. Low ``fill_ready``
and ``cmd_ready`` stall the fill and command ports with no loss.
``ahb_hreadyout`` is low only in the wait states of a counter read and in
the first cycle of an ERROR response. It is high while the register logic
is in reset (see Registers).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - every miss, die, slot, counter and clk_core copy of the settings returns to its default, and the fragment FIFO is emptied on both sides; ``req_ready`` and ``promote_ready`` are low from the second clk_core edge of the reset and ``cmd_valid`` and ``fill_valid`` from the third, so the third and the fourth edge are the first to sample them low; a request or promote that transfers at an earlier edge is lost with the reset, like every outstanding miss; after it, the restart hold applies
   * - ``fl_rst_n``
     - the fragment FIFO is emptied on both sides, the channel buffers and the command register are flushed, and ``cmd_valid`` is low from the third clk_core edge of the reset, which the fourth is the first to sample; every die that is not IDLE returns to IDLE, and its entry, still valid, is picked again; every slot keeps its owner, its arrived beats and its record of sent beats, so a page is read again into the same slot and no beat is sent twice; an entry that owns such a slot is granted before every other entry of its die; the re-read completes when its own 128 fragments have arrived, and the beat with ``fill_last`` leaves only after that; after the reset, the restart hold applies
   * - ``hresetn``
     - the registers return to their defaults, which reach clk_core by the next settings transfer; ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the third hclk edge of the reset; traffic goes on

The restart hold follows the end of ``core_rst_n`` or of ``fl_rst_n``. No
array read and no data-out is issued until READ_TIME cycles have passed and
then the fragment port has been quiet for QUIET_TIME cycles. Fragments that
arrive during the hold belong to commands issued before the reset or at its
first three clk_core edges, and they are dropped and counted in
FRAGMENTS_DROPPED. The hold starts once the
first settings transfer after the reset has landed. It takes the READ_TIME
in use when its READ_TIME phase starts, and the QUIET_TIME in use whenever
its quiet phase starts or is restarted by a fragment. The back end must not
return fragments for commands issued before a reset or at its first three
clk_core edges later than READ_TIME plus QUIET_TIME cycles after that reset
ends, counted with the smallest
READ_TIME and QUIET_TIME in use from the end of the reset to the end of the
hold.

After ``core_rst_n`` ends, the block issues no command until the first
settings transfer from the register side has landed, which takes at most 32
cycles after both resets are released.

Registers
---------

The registers sit on an AHB-Lite subordinate port of 12 address bits. Every
register is 32 bits wide and word aligned. Accesses are taken as words
whatever ``ahb_hsize`` says. Bits not named read 0, and writes to them are
ignored. A write completes with no wait state. A read of a setting completes
with no wait state. A counter read inserts wait states until a snapshot of
the counter arrives from clk_core, which takes at most 16 hclk cycles, and
returns that snapshot. A counter read still waiting when clk_core enters
reset ends with the ERROR response, unless its snapshot was taken before the
reset, in which case it may complete with that snapshot.

``hresetn`` must be released synchronously to hclk, as AHB-Lite requires,
and the manager drives IDLE while it is low. ``ahb_hreadyout`` is high and
``ahb_hresp`` low from the third hclk edge after ``hresetn`` falls (the
fourth if the fall comes too close to the first edge to be sampled there)
until the first counter read after the reset. A counter read still waiting
when ``hresetn`` falls ends at that edge with OKAY and zero data. The
register logic stays in reset for the first two hclk edges after
``hresetn`` rises. A transfer whose address phase is at the second of them,
the first that a manager can drive after leaving reset at the first, gets
its usual response: a write completes with no wait state and lands, a read
of a setting completes with no wait state and returns the default, and a
counter read waits for its snapshot, or ends with ERROR while clk_core is
in reset. The manager must drive IDLE at the first hclk edge after
``hresetn`` rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - CONTROL
     - read, write
     - 0x1
     - bit 0 ENABLE; with ENABLE low no grant is made
   * - 0x004
     - READ_TIME
     - read, write
     - 0x200
     - bits 15:0, die read time in clk_core cycles; 0 acts as 1
   * - 0x008
     - QUIET_TIME
     - read, write
     - 0x40
     - bits 15:0, fragment quiet time in clk_core cycles
   * - 0x010
     - REQUESTS
     - read
     - 0
     - requests accepted into the queue
   * - 0x014
     - PROMOTES
     - read
     - 0
     - promotes that matched a miss
   * - 0x018
     - ARRAY_READS
     - read
     - 0
     - array reads issued
   * - 0x01C
     - DATA_OUTS
     - read
     - 0
     - data-outs issued
   * - 0x020
     - FILL_BEATS
     - read
     - 0
     - fill beats transferred
   * - 0x024
     - FRAGMENTS_DROPPED
     - read
     - 0
     - fragments dropped
   * - 0x028
     - ERROR_ID_BUSY
     - read
     - 0
     - requests dropped for an id in use
   * - 0x02C
     - ERROR_WAY
     - read
     - 0
     - requests dropped for an unused way
   * - 0x030
     - ERROR_PROMOTE
     - read
     - 0
     - promotes that matched nothing

The counters are 32 bits, wrap, and are cleared only by ``core_rst_n``. The
settings reach clk_core through a toggle handshake, started after every write
to CONTROL, READ_TIME or QUIET_TIME and whenever either side leaves reset. A
setting written on the bus is in use in clk_core at most 32 cycles later.
Array reads and data-outs count when the command unit selects them. A
command that ``fl_rst_n`` flushes before it reaches ``cmd_data`` is still
counted.

Test
----

With ``scan_mode`` high, ``scan_en`` high shifts the 16 chains on
``scan_clk``. With ``scan_en`` low, a rising edge on ``scan_trigger`` makes
the clock controller of the domain that ``scan_domain`` selects give exactly
two clock pulses at the functional period. The other fast domain and the
scan_clk domain receive no pulse, so no crossing is captured at speed. The
tester holds ``scan_domain`` for the whole pattern. In shift, every register is clocked by scan_clk alone, so no output changes
between scan_clk edges while the mode and reset inputs are held. Each capture
pulse is a rising edge of its domain's clock, so a handshake held at that
domain's ports transfers once per pulse, and when ``scan_mode`` returns low
without a reset the block goes on from the state that the pulses left. With
``scan_mode`` high the reset inputs bypass their synchronizers and act
directly, and the register bus runs on ``scan_clk``. In mission mode
(``scan_mode`` low) the test inputs have no effect.
