Canberra-FS design review
=========================

The plan of Canberra-FS was reviewed against its requirements before design
work, by reviewers who had no part in it. Each finding below is a failing
case worked through the plan, and each was fixed in the plan before the
specification was written. R1 to R16 come from the review of the plan. R17
to R20 come from a second review of the plan, on reset and capture, that
followed, and their chosen behaviour is stated in the Canberra-FS interface.
M1 to M3 are the counterexamples of the protocol models. R21 was found while
fixing M1, and R22 by the four-state reset simulation. Each of these five
was fixed in the RTL. R23 changed the reset behaviour of the register port
after the RTL was frozen, and its chosen behaviour is stated in the
Canberra-FS interface, Registers. R24 to R30 come from a review of the drain's order,
spare slot and start hold and of the fill port's waiter order, made after
those changed in the RTL, by a reviewer given only the requirements, the
specification and the interface. R31 and R33 to R41 come from a second such
review, made after the drain began to keep finished pages as its reserve, to
send a page without a waiter early when the banks run low, and to hold 40
cycles after an idle cycle. R32 was found by the fill-rate sweep of that
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The 128th beat of entry E arrives at edge T, the die goes IDLE and E is freed. The pick at T+1 uses candidates formed at T-1, when E was still valid, so E is granted, read and filled a second time under an id the hub may already have reused.
     - serious
     - An issued bit per entry, set at the grant and cleared when the entry is freed or aborted. Only valid entries that are not issued are candidates, and a die stays busy far longer than the two-cycle candidate pipeline.
     - pipeline model, same_die
   * - R2
     - Requests R0 to R3 for queue SRAM 0 are granted and their reads hold the SRAM for four cycles. R4 waits in the write buffer with its valid bit already set, is granted, and its read puts the old row on ``cmd_data``.
     - serious
     - An entry becomes valid only at the edge that writes its payload into the SRAM.
     - workload, backpressure
   * - R3
     - A die granted while its command waits in the channel buffer is READING with its timer at 0, goes READY at once, and its data-out can leave before its own array read.
     - serious
     - A GRANTED state between IDLE and READING. The timer loads when the array read transfers, and only READING counts.
     - message and pipeline models, workload (every data-out at least READ_TIME after its array read)
   * - R4
     - A request and its promote are accepted in the same cycle. The promote tests the valid bit before the request is written and is dropped as an error, so a demand miss is served as a plain one.
     - serious
     - A promote may come with its request but never before it, and it is matched against the requests in the intake, then valid entries, then slot owners.
     - promote
   * - R5
     - A promote after the page has fully arrived but before ``fill_last``, which can be 896 cycles behind seven full slots, is dropped as an error. A promote in the cycle of the data-out misses the new slot's waiter flag.
     - serious
     - Promotes match slot owners until the slot frees, a promote in the data-out cycle also sets the new slot's waiter, and waited-on slots drain first.
     - promote
   * - R6
     - Eight channels return their pages interleaved and each slot fills at an eighth of the rate. A drain of full slots then reaches about 1,024/1,152 = 0.89 beats per cycle (25.6 GB/s), below 28.8 GB/s.
     - serious
     - No design change. The specification states that full rate holds for pages returned back to back, as the bench's flash model returns them in the workload, and the interleaved figure is recorded separately.
     - workload (``bench_fill_gbps``), interleaved
   * - R7
     - With ``core_rst_n`` alone mid-transfer, the back end keeps three data-outs, a new data-out takes slot 0 after the reset, and the old page's fragments for slot 0 are drained under the new id. With ``fl_rst_n`` alone, commands held in the channel buffers or the command register reach the back end after its reset.
     - serious
     - After ``core_rst_n`` the restart hold drops and counts fragments until the fragment port has been quiet for QUIET_TIME. ``fl_rst_n`` flushes the channel buffers and the command pipeline.
     - reset_core, reset_fl
   * - R8
     - Software sets the read time and enable, then ``core_rst_n`` pulses alone. Both handshake toggles reset equal, so the clk_core copy keeps its defaults while the registers read back the programmed values, and commands stop or go to busy dies.
     - serious
     - The clk_core copy resets to its defaults, the hclk side starts a settings transfer whenever either side leaves reset, and nothing is granted until the first transfer lands.
     - reset_core
   * - R9
     - Back-to-back requests with the channel counter 125 ahead of the oldest entry. The registered ``req_ready`` admits three more, stamped up to 128 ahead, and modulo-256 order across that span is undefined.
     - serious
     - ``req_ready`` falls while the counter is 124 or more ahead of the oldest live entry, so the newest stamp is at most 127 ahead.
     - pipeline model, backpressure
   * - R10
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so the constraints of every mode fail to read.
     - serious
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - constraints (timing and early runs, all three modes)
   * - R11
     - A counter read while ``core_rst_n`` is held waits for a snapshot that never comes. After the reset the cleared toggle never asks again, and the AHB bus hangs until ``hresetn``.
     - serious
     - A counter read while clk_core is in reset ends at once with an ERROR response.
     - reset_core, registers
   * - R12
     - The far registers are about 340 um from the clock pins at the south centre. A controller of 108 ps (LVT ICG and AO22 mux), a trunk of 230 ps and a last stage of 48 ps give about 408 ps, outside 350 ps and the skew window.
     - serious
     - The controller takes at most 90 ps, the trunk runs on M6 and M7 with the clock wire RC set to those layers, clock cells are SLVT, and the controller flops hang on a balanced branch.
     - insertion-delay and skew script
   * - R13
     - At 8 entries per die, per-die comparator trees on 8-bit stamps cost about 33,000 cells and flops exceed 13,000, so the block lands near 80,000 instances against the 50,000 estimate.
     - serious
     - An age matrix within each die and stamps only across dies. Synthesis is counted at 8 and 4 entries, and ``ENTRIES_PER_DIE`` is set to come nearest 50,000.
     - first synthesis record in runs/
   * - R14
     - The kit's ``fakeregfile_64x64`` already has ``wclk``, ``rclk`` and separate addresses, so a project-made two-clock abstract is not needed.
     - minor
     - The kit's LEF and Liberty are used with the project's own behavioural model.
     - signoff macros check
   * - R15
     - (18,000 + 13,577) um2 in a 340 by 170 um die is 54.6% before taps and the core margin, about 57% of the core.
     - minor
     - The core, not the die, is sized at 54%.
     - utilization script
   * - R16
     - An ICG enable built from ``scan_mode`` is held at 1 by case analysis in func. OpenSTA then passes no edge through the ICG, and the functional registers are untimed.
     - minor
     - The enable comes from a controller flop.
     - CI check for unconstrained endpoints
   * - R17
     - A waited-on slot drains early and the host then stores to the line. ``fl_rst_n`` pulses with 60 of 128 beats arrived. If the slot were freed and the page read again, all 128 beats would be sent again, and beat 5 would overwrite the host's store in the DRAM cache.
     - serious
     - On ``fl_rst_n`` every slot keeps its owner, arrived beats and sent-beat record. The entry is picked again, its data-out reuses the same slot, and only beats not yet sent leave. The slot completes on 128 fragments of the new data-out, not on its bitmap.
     - reset_fl
   * - R18
     - A die read of 45,000 cycles is under way when ``core_rst_n`` at cycle 1,000 loses its timer. A new read at 1,100 either returns the wrong row or waits until 90,000.
     - serious
     - After ``core_rst_n`` or ``fl_rst_n``, no array read and no data-out until READ_TIME has passed and the fragment port has then been quiet for QUIET_TIME (the restart hold).
     - reset_core, reset_fl
   * - R19
     - After ``fl_rst_n`` with eight data-outs outstanding, other channels' dies reuse the slots after 4,700 cycles while old fragments for slot 7 still arrive until 8,200, and they fill the reused slot.
     - serious
     - The restart hold applies after ``fl_rst_n`` as after ``core_rst_n``, and fragments arriving during it are dropped and counted.
     - reset_fl
   * - R20
     - One ``scan_trigger`` pulsing both fast domains captures crossings at speed at an arbitrary phase. Scan-out then differs between runs, while timing sign-off, which states that those paths are not captured at speed, passes.
     - serious
     - A static input ``scan_domain`` selects the one controller that responds to a trigger. The other fast domain and scan_clk receive no pulse.
     - bench run test_modes (exactly two pulses in the selected domain, none in the other), pulse check on the netlist, capture-mode constraints
   * - M1
     - A die's data-out has written beat 0 of slot 0 when ``fl_rst_n`` comes. The entry is granted again and its page is read again into slot 0. Beat 1 arrives, the kept bitmap is full, the slot completes, the die goes IDLE and the entry is freed, and the repeated beat 0 then arrives for a slot whose die is not transferring.
     - serious
     - A data-out completes when its own 128 fragments have arrived, counted from its take (``slot_received``). The arrival bitmap is kept across ``fl_rst_n`` and the repeated take, and only marks the beats that may be sent.
     - message model, reset_fl
   * - M2
     - A waited-on slot has sent beat 0 when ``fl_rst_n`` comes. The page is read again, beat 1 arrives first and is sent with ``fill_last``. The slot and the id are freed while the repeated beat 0 is still on its way, so the hub may reuse the id while fragments of the old page still come.
     - serious
     - The beat that would carry ``fill_last`` is held until the current data-out's 128 fragments have arrived. The hold is worked out a cycle early, so the drain serves another slot meanwhile.
     - message model, reset_fl
   * - M3
     - Die 0 owns slot 0 and die 1 owns slot 1 for data-outs that ``fl_rst_n`` aborts. Another entry of each die has a waiter, is granted first, reaches READY and waits for a free slot, while the owners of the kept slots are never granted again. No rule can fire.
     - serious
     - After ``fl_rst_n`` an entry that owns a kept slot becomes its die's candidate in both classes, ahead of every other entry of that die, and the die keeps its stamps and class in the channel. A READY die whose entry owns a kept slot issues its data-out with no slot free.
     - message model, reset_fl
   * - R21
     - The 128th fragment of a page is written in the first cycle of an ``fl_rst_n`` abort, at the edge that clears filling. Completion waits for filling, so no ``slot_done`` is reported, the entry stays valid, and the page is read and sent a second time.
     - serious
     - ``slot_done`` is reported once per data-out when its fragment count reaches 128, whether or not the slot still counts as filling. The die keeps its way through the abort, so the report frees the entry.
     - reset_fl
   * - R22
     - After ``core_rst_n`` the fill output register loads ``fill_last`` from the drain's beat tag, which has no reset, while ``fill_valid`` is low, so ``fill_last`` is unknown at the port. A hub that ignores it while ``fill_valid`` is low is unaffected, but a control output is unknown after reset.
     - minor
     - ``fill_last`` is loaded only with a beat, so it is low whenever ``fill_valid`` is low.
     - four-state reset simulation
   * - R23
     - ``hresetn`` is low on a fabric shared with other subordinates. ``ahb_hreadyout`` is low from the reset until the hclk edge after ``ahb_reset`` releases, which is the third edge after ``hresetn`` rises. AHB-Lite requires every subordinate to drive HREADYOUT high during reset, and a bus that samples it low there stalls every other subordinate on it.
     - serious
     - ``ahb_hreadyout`` is high in reset. The port takes an address phase while its logic is still in reset and handles it as in IDLE, so a transfer whose address phase comes at the second hclk edge after ``hresetn`` rises, the first that a manager can drive, gets its usual response with its data phase after the release. This is the one exception to the rule that no port accepts a transfer while the logic behind it is in reset.
     - reset_ahb
   * - R24
     - Slot 2 has a waiter, and its only unsent beats are offsets 9 and 21 in pair 1. Offset 5 arrives in pair 1 while 9 is picked. If the candidate were replaced by the next beat after it, 9 would be picked twice, and 21 as well, while 5 waited.
     - serious
     - The second search leaves out the candidate's row, so it also finds a lower beat that arrived meanwhile. The RTL already searched this way, and the specification's description was wrong. It now states the search.
     - random_order and waiters_random_order (the reference model checks each beat once)
   * - R25
     - A kept slot after ``fl_rst_n`` has two beats left and is picked as backup. Its last beat is then held for ``fill_last``, yet it qualifies as spare, because it had two free pairs, and the spare is said to be always readable.
     - moderate
     - The pick checks the spare's candidates like those of the other two, so no beat leaves early, but the cycle is lost if both named slots are blocked. This is left as it is, and the specification states the exception.
     - reset_fl (no early ``fill_last``)
   * - R26
     - The start hold was described per slot. A waited-on slot held after an idle drain would let a slot without a waiter that became ready a cycle later send first.
     - moderate
     - The RTL holds every pick for the start hold (40 cycles) after a cycle with no slot ready, and the specification says so.
     - promote (waited-on slots first)
   * - R27
     - The interface's waiter order rule allowed one cycle after a promote or an arrival, did not name the beats already in the fill skid, nor the beat held for ``fill_last``, and spoke of arrival, which the ports do not show.
     - moderate
     - The row now allows the beats in the output register and the skid and the picks of the three cycles after a promote transfers or a fragment is written, and names the ``fill_last`` hold. The arrival of a fragment stays internal, so the bench checks the rule with complete pages (at most five beats ahead).
     - promote
   * - R28
     - A page returned with its offsets grouped by bank pair keeps the scatter on one pair for 32 cycles, so the four-cycle hold does not keep beats in hand in every offset order.
     - moderate
     - The start hold is 40 cycles, finished pages are the drain's reserve and go before unfinished ones, and a named slot with a second beat in a free pair qualifies as spare. With grouped offsets and none, 30% or all of the misses promoted, no cycle was lost on seeds 1 to 24 of a sweep (RTL of ``4696c3b``). With 70% promoted 3 of 24 seeds lost 105 cycles (R32).
     - bench windows with grouped offsets; the 70% case is listed as pending (``fill_rate``)
   * - R29
     - The interface lets a request reuse an id in the cycle after ``fill_last``, and lets a promote up to 4 cycles after ``fill_last`` go either way, while a request and a promote for one id in one cycle must match. A paired request and promote in the cycle after ``fill_last`` falls under both rows.
     - moderate
     - The paired rule holds: a request for the id in the cycle after ``fill_last`` is accepted, and a promote in the same cycle matches the new entry. The row for promotes close to ``fill_last`` now says so.
     - same_die (a request with its promote in the cycle after ``fill_last``)
   * - R30
     - If every beat passed through a skid entry, a pick would reach the output register in five cycles and four credits would give four beats in five cycles.
     - minor
     - A beat loads the output register straight from the drain bus when the skid is empty, and the specification now says so.
     - workload (28.803 GB/s)
   * - R31
     - Offsets in order, no waiters, drain idle. The first page is sent early from its 16th fragment and the 40-cycle hold leaves about 57 beats in hand, at or above 48, so the second page is not sent early. The first runs out when the second holds about 73 fragments, and the fill port waits for the second page and another hold, about 97 cycles.
     - moderate
     - None in the RTL. The gap comes once after an idle drain, while the reserve of finished pages builds up. The interface now says that full rate holds once the drain holds that reserve, and that the first pages after an idle drain can leave a gap of up to about 125 cycles. Sustained traffic is measured after 5,000 cycles of warm-up.
     - not covered by a test; stated in the interface
   * - R32
     - With 70% of misses promoted and grouped offsets, the beats that the drain may send run out while the banks still hold 48 beats or more, most in a page without a waiter that is not yet complete, so it is not sent early. The fill port waits for that page and then the hold.
     - moderate
     - None in the RTL. Seen on 3 of 24 seeds, 105 cycles each. Variants that sent a page early on a smaller reserve lost cycles with 30% promoted. The interface states the case, with a bound of about 125 cycles.
     - listed as pending (``fill_rate``)
   * - R33
     - All misses promoted, grouped offsets, a page whose last group is in pair 3 followed by one whose first is in pair 3. The scatter holds pair 3 for 64 cycles while the 40-cycle hold leaves about 41 beats in hand, all of a waited-on page, so about 23 cycles could find no beat.
     - moderate
     - None in the RTL. No cycle was lost with all misses promoted and grouped offsets on seeds 1 to 24, in which such page boundaries occur about once in four, because the least-picked rule spreads the beats in hand. The case is not proven impossible and stands as a weakness.
     - grouped window with all misses promoted in the sweep; not in the bench
   * - R34
     - A promote for a slot whose beats were not yet eligible sets its waiter two edges after the transfer, the ready flag one edge later and the order register one more, so beats of another slot without a waiter are picked in four cycles, where the interface allowed three.
     - moderate
     - The interface's row for two or more slots ready to send now allows the picks of the four cycles after the promote transfers.
     - promote
   * - R35
     - The interface's list of beats that may still leave first names internal events (a pick, a fragment written) and leaves out beats in the access and read registers, so a testbench at the ports cannot time it.
     - minor
     - None. The bench checks the rule with complete pages, at most five beats ahead, as in R27.
     - promote
   * - R36
     - The 40-cycle hold is visible at the ports, since the first beat of a waited-on page reaches ``fill_valid`` about 45 cycles after its first fragment, but the interface did not state it, and the ready flag that starts it was not defined.
     - minor
     - The interface now states the hold and its effect on the first beat. A slot is ready when it has an eligible, arrived, unsent beat that is not held for ``fill_last``.
     - promote (promote latency)
   * - R37
     - The bound "about 105 cycles" for the exception of R32 is a measured figure, not a bound. The least case that the condition allows waits for 80 fragments, about 3 cycles and the hold.
     - minor
     - The interface gives up to about 125 cycles, with 105 measured.
     - not covered by a test
   * - R38
     - The estimate was undefined for a slot kept across ``fl_rst_n``, whose sent count can exceed its fragment count after the repeated take.
     - minor
     - The specification now defines each slot's term as an 8-bit difference that wraps, so such a slot blocks early sends until its re-read has brought as many fragments as it had sent. Throughput right after ``fl_rst_n`` is not claimed.
     - reset_fl (no beat sent twice)
   * - R39
     - The interface said that pages that have fully arrived are served before other pages without a waiter, and also that the order between slots of the same kind is free. A pick of an early slot while the finished page is blocked breaks the first.
     - minor
     - The interface now says only that slots with a waiter go first. The preference for finished pages is internal.
     - not a port rule
   * - R40
     - It was unclear whether the slot named as spare in the current cycle counts as named. If not, a spare picked for its last beat would qualify again and the next pick would find nothing.
     - minor
     - The specification now says that the current spare counts as named, as the RTL does.
     - workload and the sweep (no lost cycle)
   * - R41
     - A credit returns when a beat moves into the output register at the north edge, and a pick four cycles after its own must see it. The return crosses about 170 um to the pick logic at the banks in that cycle, and the floorplan gives it no budget. With one more register the loop would take five cycles and four credits would give 0.8 beats per cycle.
     - minor
     - None. The return is not registered, and the path meets timing in every mode in r18 (setup +15.2 ps at SS, worst path elsewhere). The fill windows measure a beat in every cycle.
     - workload (28.803 GB/s)
