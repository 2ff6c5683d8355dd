Protocol models
===============

The miss protocol and the select pipeline are checked by two Murphi models,
run with rumur at the smallest size at which requests collide: one channel,
two dies, two queue entries per die and two staging slots of two beats. The
message model treats each unit as a state machine that exchanges messages,
and a message that a state does not expect is an error. The pipeline model
updates every register of one channel at each clk_core edge. ``make model``
builds and runs both outside CI, and it fails on any error, on a time-out
and on a verifier that does not run.

Message model
-------------

The model (``model/messages.m``) contains the hub, the queue entries with
their valid, waiter and issued bits, the five die states, the channel
buffer, the staging slots with owner, waiter, arrival and sent records, the
flash back end and the fill port. The hub requests any free id, promotes any
outstanding id at any time, and reuses an id only after its beat with
``fill_last``. The back end reads a row into the die's page register and
returns the fragments of a data-out in any order. ``fl_rst_n`` and
``core_rst_n`` can occur in any state. A core reset also clears the hub's
misses, and the back end keeps sending the fragments of the old data-outs.

A page is named by its id and by the number of core resets modulo 2, so a
stale fragment that is written into a slot is seen as a wrong page.

The following are checked:

- a request never finds its id still held by the block, and a promote of an
  outstanding miss always matches (every outstanding miss is held)
- a slot has one owner, and every fill beat carries its owner's page
- no beat is delivered twice for one miss, and ``fill_last`` comes with the
  last beat of the page
- an array read goes only to a granted die that is not sensing, and a
  data-out only to a die whose array read has completed, for its own row
- a fragment outside the restart hold lands only in a slot whose die is
  transferring
- from every state, a state with no outstanding miss can be reached without
  a further reset

The last is a rumur liveness property. A rule that stops all further resets
gives every state a copy without them, and the property is judged on those
copies, because a reset would otherwise reach the empty state trivially.
This is the progress that Murphi can show: it finds every state from which
a miss can never complete, but not a fair path that starves one.

Pipeline model
--------------

The model (``model/pipeline.m``) has one rule, the clock edge, with the hub's
request, its same-cycle promote and the back end's fragment as inputs. It
contains the request pin register, the one-entry write buffer and the queue
memory port on which a command read has priority, the valid bit set with the
queue write, the age matrix of each die, the candidate registers two cycles
ahead of the pick, the single-cycle grant with its die update, the channel
buffer, the command register and its order of classes, the die timers,
slot allocation and the drain with waited-on slots first. ``req_ready`` is
a register, and the age guard is computed from a registered oldest stamp, so
neither holds a stamp compare in the grant loop.

.. list-table::
   :header-rows: 1

   * - check
     - form
   * - R1, no entry granted twice
     - the granted entry is valid and not issued
   * - R2, no array read before its write
     - the queue memory holds the entry's payload when the command reads it
   * - R3, no data-out before its array read's timer
     - the back end's read time has run out at the data-out
   * - R9, exact stamp compares
     - every live stamp is at most half the modulus behind the arrival counter
   * - ownership
     - one owner per slot, and every outstanding miss is held
   * - drain order
     - no beat of a slot without a waiter leaves while a waited-on slot has a beat ready
   * - deadlock
     - no state in which every clock edge leaves the registers unchanged

The stamps are 4 bits wide and the guard is 4, the same distance below half
the modulus (8) as 124 is below 128. A stamp compare is exact while the live
stamps lie within half the modulus, and the guard keeps them within the guard
plus the number of requests accepted after the compare sees the oldest stamp
reach it. That number is set by the registers between the compare and the
request pins, not by the stamp width, so a 4-bit model with the same margin
decides the 8-bit case. The stamps are held relative to the arrival counter,
which rotates the stamp space and leaves every modular difference unchanged.
A cover property shows that the spread reaches the guard plus one.

READ_TIME is 1, the shortest read time, since 0 acts as 1. It gives the
shortest busy time after a grant and is the hardest case for R1 and R3.

Decisions
---------

The models required these rules, which the specification takes in:

- A promote sets the waiter on everything that holds its id: the request
  path, the queue entry and the slot. A promote during a transfer then
  reaches the slot, and the invariant that an entry's waiter is also its
  slot's holds.
- After ``fl_rst_n``, an entry that owns a slot is granted before every other
  entry of its die, in both classes (counterexample M3).
- A data-out into a slot that its id already owns keeps the slot's arrival
  bitmap and sent record and restarts the count of its fragments. The
  data-out is complete only when its own 128 fragments have arrived, whatever
  the bitmap shows (counterexample M1).
- The beat that will carry ``fill_last`` waits until the current data-out's
  128 fragments have arrived. This changes nothing in normal operation, where
  the 128th beat sent is also the last to arrive (counterexample M2).
- A grant needs a channel buffer that is empty, read from its register. The
  RTL also grants when the buffer is taken by the command select in the same
  cycle, which the pipeline model does not do.
- Within a channel, the lowest-numbered READY die leads its class in the
  command order, and a data-out takes the lowest-numbered free slot.
- In the pipeline model a request's stamp is taken from the arrival counter
  when the request is accepted at the pins. The RTL takes it when the entry
  is created, after its queue write, and the specification derives the guard
  margin for that (Sizes and margins).

Findings
--------

Each counterexample below becomes a testbench run at full size. M1 to M3 were
protocol faults, fixed by the decisions above. P1, P2 and P3 were found by
models with a fault put in on purpose, and show that R1, R9 and R3 are
reachable checks.

.. list-table::
   :header-rows: 1

   * - id
     - counterexample
     - testbench run
   * - M1
     - A die's data-out fills beat 0 of slot 0, and ``fl_rst_n`` follows. The
       entry is picked again and its page read again into slot 0. Beat 1
       arrives, the slot counts as full, the die goes IDLE and the entry is
       freed, and the repeated beat 0 then arrives for a slot whose die is
       not transferring.
     - ``fl_rst_n`` after part of a page has arrived, the back end returning
       the repeated page with the missing beats first. Every fragment after
       the hold is written, FRAGMENTS_DROPPED counts only fragments of the
       hold, and the die takes no new grant before the last fragment.
   * - M2
     - A waited-on slot has sent beat 0 when ``fl_rst_n`` comes. The page is
       read again and beat 1 arrives first and is sent with ``fill_last``. The
       slot and the id are freed while the repeated beat 0 is still on its
       way, so the hub may reuse the id before the old page has ended.
     - A waited-on miss, ``fl_rst_n`` after some beats have been sent, and a
       repeated page that returns the unsent beats first. ``fill_last``
       comes after the last fragment of the repeated page, each offset is
       sent once, and a request that reuses the id in the cycle after
       ``fill_last`` is accepted.
   * - M3
     - Die 0 holds slot 0 and die 1 holds slot 1 for data-outs that have not
       completed, and ``fl_rst_n`` aborts both. The other entry of each die has a waiter and
       is granted first, reaches READY and waits for a free slot, while the
       entries that own the slots are never granted again. No rule can move.
     - Every slot owned by a different die, ``fl_rst_n`` mid-transfer, and a
       promote to another entry of each of those dies before the hold ends.
       Every miss gets ``fill_last``.
   * - P1
     - With the issued bit left out of the candidates, an entry granted at
       a die that has just gone IDLE is granted again from a candidate
       formed before its grant (13 cycles).
     - Back-to-back misses at one die with READ_TIME 1, as in the review's
       R1 run. No id is read twice or filled twice.
   * - P2
     - With the guard at half the modulus (8 of 16), the back end holds one
       die's page while the other die's misses complete and are reissued.
       After 48 cycles a live stamp is 9 behind the counter. A guard of 7
       still passes.
     - One entry aged past the guard while the other dies keep completing.
       ``req_ready`` falls at 124 and the waited-on and oldest order stays
       correct.
   * - P3
     - With the die set to READING at the grant, the timer of a die whose
       array read is still in the channel buffer expires at once (message
       model, three rules).
     - The review's R3 assertion that every data-out follows its die's
       array read by at least READ_TIME.

Results
-------

Both models were run with 4 threads. The time is the verifier's own, for
the state search and, in the message model, the liveness search that
follows it.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 4,258,440
     - 37,967,760
     - 143 s
     - no error
   * - pipeline
     - 557,898
     - 1,394,578
     - 8 s
     - no error, cover hit

What the models leave out
-------------------------

The message model merges the request path into the queue entry, because a
promote sets the waiter in either, and merges the command register into the
transfer on the command port. A repeated data-out clears the model's arrival
record of its slot, which then stands for the RTL's count of the data-out's
own fragments. The RTL keeps its arrival bitmap across ``fl_rst_n`` and may
send a kept beat before the re-read repeats it. Such a beat is of the same
row and so carries the same data, but that order is not explored. Neither the age order nor the command order is
modelled, so any free entry may be granted and any READY die may issue, which
allows more orders than the design. READ_TIME is taken as the back end's
bound on an array read, so the timer expires with the read. The restart hold
ends once no fragment of an old command is in flight, which is the contract's
bound on the back end and not a count of cycles. The fragment FIFO, the
settings, ENABLE, the registers and ``hresetn`` are not modelled.

The pipeline model was cut to finish in five minutes. Versions with promotes
at any time, any fragment order within a page or a stalling ``cmd_ready`` ran
past five minutes at 4 to 11 million states. The cut model promotes only in the
cycle of the request, holds ``cmd_ready`` and ``fill_ready`` high, and returns
one fragment a cycle, in beat order within a page but from any page and with
any delay. Later promotes, out-of-order beats and the resets are covered by
the message model. Bank conflicts between scatter and drain, the settings
and the other seven channels' share of the command port are not modelled,
and neither is a stamp taken at entry creation instead of at the pins, the
RTL's second write-buffer entry, nor a grant in the cycle in which the
command select takes the channel buffer.

Running the models
------------------

``make model`` calls ``make -C model``, which translates each model to C with
rumur, compiles it with ``cc -O2 -mcx16`` and runs it. The generated C, the
verifiers and their logs go to ``build/model`` (``BUILD``). ``THREADS``
(default 4) sets the verifier's threads and ``TIME_LIMIT`` (default 300 s)
the time after which a run fails. A failing run leaves its trace in its log.
