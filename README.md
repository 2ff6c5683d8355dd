# Canberra-FS

Canberra-FS is the flash fill scheduler of a CXL memory expander's DRAM-cache
front end. It queues cache misses per flash die for eight channels of eight
dies, issues array-read and data-out commands to the flash back end, collects
the returned page fragments in eight 4 KB staging slots and streams each page
to the DRAM cache as 128 fill beats of 256 bits. It is one flat ASAP7 block
with 14 memory macros, implemented at 900 MHz in mission, scan shift and
at-speed capture modes with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![layout](runs/layout.png)

The picture is r18's routed GDS (RTL of `07f6705`), signal metal M2 to M7, drawn by `make layout-image`.

## RTL and layout

The RTL changed at `f48da80` for five faults seen at the ports. Settings
written while `core_rst_n` was held could miss the first settings transfer
after it, a slot without a waiter could send while a waited-on slot had
beats left, pages returned in random offset order lost fill cycles, a
fragment right after a page's 128th was written into the page, and
`req_ready` and `promote_ready` were high in the first clk_core cycle of
`core_rst_n`. `f48da80` mended four of them and reduced the lost cycles,
and `d820a4c` mends the fifth in the drain: each slot's least-picked bank
pairs are read first, and a page without a waiter that finds the drain idle
waits four cycles before its first pick. With waiters in the traffic those
mends still lost fill cycles: the waiter gate of `f48da80` stopped the fill
port for a cycle whenever a waited-on slot got a beat, and pages with
waiters in random offset order lost cycles that the start hold did not
cover. `3291c98` and `07f6705` mend both in the drain: the gate is gone,
the backup slot follows the new primary, a registered spare slot serves
the cycles in which neither has a pair that the scatter leaves free, and
the start hold covers waited-on pages too (`runs/r18_waiter_drain.rst`).
Each fault has a check that fails on the RTL before its mend: the bench
runs `reset_core`, `promote`, `errors`, `workload` and `interleaved`, and
the own check `make check-fill-rate`. Release 1.0 is commit `e6ff39f` with
layout r11, and holds the RTL before these changes.

Other sustained traffic still lost fill cycles on `07f6705`: pages with
their offsets grouped by bank pair (1 to 3 cycles a seed without waiters,
3 to 12 with 30% of the misses promoted), every miss promoted (0 to 3),
and a page without a waiter after a long run of waited-on pages, which
stopped the fill port for about a page (122 cycles), since such a page was
sent only once complete. `4696c3b` mends both in the drain: finished pages
are its reserve and go before unfinished ones, the start hold after an
idle cycle is 40 cycles, a page without a waiter is sent early from its
16th fragment while the banks hold fewer than 48 beats, and a named slot
with a second beat in a free pair qualifies as spare
(`runs/r19_drain_reserve.rst`). The bench's windows with grouped offsets
(runs `backpressure` and `promote`), with every miss promoted (`random`)
and with a page without a waiter after waited-on pages (`same_die`) fail
on the RTL before it and pass on it, and `make check-fill-rate` runs all
four on three seeds. One case still loses cycles (Status, below).

The RTL at this commit is `4696c3b`'s, and it is not signed off: its
layout, r19, was run from synthesis to global route only. r18 is the
signed-off layout of `07f6705`, the RTL before that change
(`runs/r18_waiter_drain.rst`). `make eco-round` on a clean checkout with an
empty `build/`, at 8 threads, reached the routed database with no overflow
at global route (setup +25.0 ps and hold +15.0 ps at the repair margins)
and 0 markers at the detailed router's end (2 h 21 min 28 s at 41.2 GB).
`make signoff` then went on from that routed database, with no other run
of the flow on the machine: the ECO round (12 min 22 s; 3 cells to SLVT
for setup, 81 to RVT for hold), the finish steps and the GDS, and beside
them the route check step (1 h 13 min 28 s, 16.4 GB: no marker kept, 1,651
on the checker's window edges set aside, no net routed again, the checked
database byte-identical to the ECO round's), the views and the own checks.
Its sign-off run (`signoff run --record -j 10`) ended **SIGNOFF PASS, 28
checks passed** (1 h 24 min), with setup +15.2 ps (func and capture, SS)
and the worst hold +10.4 ps (FF, every mode). The view check, the clock
tree check at SS, TT and FF, the capture pulse check untimed and timed,
the scan, reset, floorplan and fill-rate checks all passed on it; the make
printed no error and ended 1 h 47 min after it started.

r16 (`runs/r16_rtl_faults.rst`) was the signed-off layout of `f48da80`,
whose drain still had the waiter gate (SIGNOFF PASS, 28 checks passed,
setup +7.4 ps, hold +6.5 ps). r17 (`runs/r17_fill_rate.rst`), the layout
of `d820a4c`, reached its routed database and was stopped before its ECO
round, since its drain was changed again. No ECO or metal change was made
for these RTL changes: each was laid out by a new run from synthesis.

The runs before r16, from the first placement to r15, are kept in `runs/`
with the run table `runs/runs.rst`.

## Targets

Each target against the figure of the run that the row names. Rows that
name r18 are from its sign-off run (`--record`) or from the own checks
that `make signoff` ran on its layout, RTL of `07f6705`; the RTL at this
commit (`4696c3b`) has no layout past global route yet. Function figures
come from the bench on the RTL of `4696c3b`.

| target | limit | measured | run, commit |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | not run on the RTL of `4696c3b` (r19 stopped after global route); SIGNOFF PASS, 28 checks passed on r18 (not applicable: frozen, antenna, rebuilt, levels, faults, record) | r18 sign-off run, `07f6705` |
| fill bandwidth, pages back to back, no waiters | 28.8 GB/s | 28.803 GB/s | bench `test=workload` on the RTL of `4696c3b` |
| fill bandwidth, pages back to back in random offset order, no waiters | 28.8 GB/s, a beat in every cycle | 28.803 GB/s at 1.111 ns (28.800 GB/s at 900 MHz), a beat in each of 40,000 cycles | bench `test=workload` and `make check-fill-rate` (seeds 1 to 3) on the RTL of `4696c3b` |
| fill bandwidth, offsets grouped by bank pair, no waiters | 28.8 GB/s, a beat in every cycle | 28.803 GB/s, a beat in each of 40,000 cycles | bench `test=backpressure` and `make check-fill-rate` (seeds 1 to 3) on the RTL of `4696c3b` |
| fill bandwidth with 30% of misses promoted, offsets in order, in random order and grouped by bank pair | 28.8 GB/s, a beat in every cycle | 28.803 GB/s, a beat in each of 40,000 cycles in each | bench `test=promote` and `test=interleaved`, `make check-fill-rate` (seeds 1 to 3) on the RTL of `4696c3b` |
| fill bandwidth, every miss promoted, random offset order | 28.8 GB/s, a beat in every cycle | 28.803 GB/s, a beat in each of 40,000 cycles | bench `test=random` and `make check-fill-rate` (seeds 1 to 3) on the RTL of `4696c3b` |
| fill bandwidth around a page without a waiter after a run of waited-on pages | 28.8 GB/s, a beat in every cycle | a beat in each of the window's 9,603 cycles, until that page's last beat | bench `test=same_die` and `make check-fill-rate` (seeds 1 to 3) on the RTL of `4696c3b` |
| fill bandwidth, offsets grouped by bank pair, 70% of misses promoted | 28.8 GB/s, a beat in every cycle | **missed**: 105 of 40,000 cycles lost on 3 of 24 seeds (28.724 GB/s at 900 MHz), none on the others | sweep outside the tree, RTL of `4696c3b` (`runs/r19_drain_reserve.rst`) |
| fill bandwidth, pages interleaved | recorded | 22.466 GB/s | bench `test=interleaved` on the RTL of `4696c3b` |
| promote to `cmd_valid` | 8 cycles | 7 cycles | bench `test=promote`, in CI |
| die outline | 2:1, long edge north | 327.78 x 163.89 um | r18 sign-off run |
| die area | at most 53,720 um2 | 53,719.9 um2 | r18 sign-off run |
| utilization of the core | 54% | 54.7% placed (`make check-floorplan`), 56.1% routed (sign-off figure) | r18 |
| routed setup, SS / TT / FF | 0 | func and capture +15.2 / +168.7 / +245.3 ps; shift +500.9 / +622.1 / +689.8 ps; TNS 0 | r18 sign-off run |
| routed hold, SS / TT / FF | 0 | +35.0 / +21.0 / +10.4 ps in func, shift and capture | r18 sign-off run |
| insertion delay at SS, clk_core / clk_fl | 350 ps | 349.0 / 346.2 ps on routed parasitics | r18, `make check-clock-tree` |
| skew, clk_core / clk_fl, SS / TT / FF | 80 ps | clk_core 52.9 / 45.3 / 41.6 ps, clk_fl 45.5 / 33.7 / 28.5 ps | r18, `make check-clock-tree` |
| port skew | 50 ps clk_fl, 55.55 ps clk_core (5% of the period) | clk_core 20.4 ps and clk_fl 28.7 ps at SS in func; clocks check pass, 27 of 27 items | r18 sign-off run |
| slew | 320 ps | none over; worst 299.9 / 250.8 / 235.0 ps at SS / TT / FF; electrical 19 of 19 | r18 sign-off run |
| clock pin slew | 60 ps at TT | worst 37.5 ps, none over | r18 sign-off run |
| static IR drop per rail | 2% | VDD 1.12% (7.83 mV), VSS 1.31% (9.15 mV) | r18 sign-off run (ir 2 of 2) |
| DRC, routing rules, LVS | pass | drc 3 of 3, routing 6 of 6, lvs 7 of 7 | r18 sign-off run |
| equivalence, gate simulation, rtl, grid, placement, macros, power, corners, parasitics, constraints, exceptions, crossings, electrical | pass | pass | r18 sign-off run |
| workload power | recorded | 118.2 mW | r18 sign-off run |
| SLVT share of cells | 35% | 7.1%, 8,056 of 112,948 standard cells | r18 netlist |
| scan chains | 16, within 5% | 16 chains of 994 to 995 flops, all flushed over 2,629 shifts | r18 netlist (`make check-scan`) |
| capture pulses per trigger | 2 in the selected domain, at the functional period within the skew, high at least 40% | 2, none in the other domain; timed at SS and FF: 1.1110 ns (clk_core) and 1.0000 ns (clk_fl), high at least 52.8% / 52.5% at SS and 50.3% / 50.3% at FF; 131 of the cone's 133 instances carry delays, the 2 memory macros none | r18 (`make check-pulses`, untimed and `--timed`) |
| view check | pass | 18 of 18 items, Liberty within 0.000 ps of flat timing at each corner | r18 views (`make check-views`) |
| control outputs known after reset | all | all 24 bits, 917 samples, and 3 counter reads after reset completed with known data | gate netlist that the check synthesizes from the RTL of `4696c3b` (`make check-reset-x`) |
| floorplan | 54% of the core, SLVT at most 35%, 16 chains within 5%, pin sides and order, macros | pass, 27 items: utilization 54.7% (cells, taps and macros), SLVT 5.8% at placement, 16 chains spread 0.1% | r18's placed database, `make check-floorplan` |
| cells | about 50,000 | 105,581 synthesized, 112,948 placed in the routed database | r18 sign-off run |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 (2 more proved equivalent); the survivors are listed below | function checks (`make test`) on the RTL of `4696c3b` and the bench at this commit; CI runs them on this commit |
| coverage, lines / branches | 90% | 99.21% / 98.89% | function checks (`make test`) on the RTL of `4696c3b` and the bench at this commit |

## Status

Closed: the specification, interface and review table; both protocol
models; the RTL at full size; the testbench (coverage and mutants passing,
in CI); the three-mode constraints; the flow to a routed database and a
GDS; SIGNOFF PASS on r18 (RTL of `07f6705`) and with `--release` on r11
(release 1.0), with routed setup and hold in every mode and corner, slew,
clock pin slew, port skew, static IR drop, drc, routing rules and lvs; the
own clock-tree check at every corner; the view writer and view check; the
timed pulse check; the scan and floorplan checks, all on r18; the reset
check on the RTL of `4696c3b`; one fill beat
in every cycle with pages in order, in random offset order and grouped by
bank pair, without waiters, with 30% of the misses promoted and with all of
them, and around a page without a waiter after a run of waited-on pages
(`make check-fill-rate` and the bench, RTL of `4696c3b`).

Open:

- The RTL at this commit (`4696c3b`) is not signed off. Its layout, r19,
  was run on a clean checkout from synthesis to global route only
  (`runs/r19_drain_reserve.rst`); its detailed route, ECO round, sign-off
  run and own checks on the layout have not run. The item stands in
  `signoff/pending` as `layout`. r18 is the last signed-off layout, of the
  RTL before the drain change, and no release run was made on it.
  Release 1.0 (r11) remains the last released layout.
- With each page's offsets grouped by bank pair and 70% of the misses
  promoted, 3 of 24 seeds of a sweep lost 105 of 40,000 cycles (RTL of
  `4696c3b`, a scratch testbench outside the tree). The waited-on pages ran
  out while the banks held 48 beats or more, most of them in a page
  without a waiter that had not fully arrived, so that page was not sent
  early. Variants that sent pages early on a smaller reserve lost cycles
  with 30% promoted, and a count without the page itself lost up to 32
  cycles there (`runs/r19_drain_reserve.rst`). The item stands in
  `signoff/pending` as `fill_rate`, and the interface states it.
- Weaknesses found by the review of the change (review table R31 and R33)
  and not mended: after an idle drain the first pages without a waiter can
  leave a gap of up to about 125 cycles while the reserve of finished pages
  builds up; and with every miss promoted and grouped offsets, two groups
  of one pair across a page boundary hold the scatter for 64 cycles against
  about 41 beats in hand. The second was not seen on seeds 1 to 24.
- `make test` took 65 minutes on a clean clone of `86e6397` (bench 978 s,
  coverage 1,151 s, mutants 1,540 s, then the flow through placement and
  the early and floorplan checks), against the 20 minutes that CI aims at.
  The bench's 40,000-cycle fill windows under the coverage build take most
  of it, and the mutants check runs them again for each mutant.
- The sign-off run's equivalence checks compare with `scan_en` and
  `scan_mode` low only, and leave the 16 `scan_out` bits out; the scan
  check stands for the chains. Its `rtl` check is not a full proof: 2 of
  50,056 compare points (`u_intake.buffer_data[2]` and `[66]`) rest on
  20,000 random cycles (r18 sign-off run).
- Mutants 7, 10, 23 and 29 (all) and 102 and 103 (control) survive the
  bench (below). 23 and 103 came with the drain of `4696c3b`; no traffic
  tried so far tells them from the RTL, so they have no killing test.
  10 cannot be told apart at the ports from the reset state that the bench
  starts in; the four-state reset check fails on it.
- The ECO round does not insert buffers on the routed database. Detailed
  routing holds about 41 GB (r18: 41.2 GB at its peak, 2 h 21 min at 8
  threads) against the machine's 48 GB, and routing one net again takes as
  much, because the router visits the whole die in each pass
  (`runs/r13_route_check.rst`, `runs/r14_threads_and_memory.rst`). The round
  swaps thresholds only; the fanout limit and the repair margins at global
  route carry slew and hold.

Mutants that survive the bench (RTL of `4696c3b`, the bench at this
commit, the function checks of `make test`), as
the mutants check names them. Mutant numbers follow the draw over the RTL.
97, a `node_found` bit of the drain order's primary search stuck at 1,
survived on the RTL of `d820a4c`, where the waiter gate held back the
wrong primary that it names. With the gate gone, that primary sends ahead
of the waited-on slot and the run `promote` catches it.

| mutant | what it changes | evidence |
|---|---|---|
| 7, `use_backup` stuck at 0 as the select between the backup's and the spare's pairs in the drain's `lane_usable` | when the primary has no free pair, the pick is made only if the spare has one, so a cycle in which the backup alone has a free pair is lost; the slot and pair chosen are unchanged | not killed. It changes no beat, only whether one leaves in such a cycle, and in the traffic tried the spare names a readable slot in each of them. A sweep outside the tree (seeds 1 to 12 of seven traffics: offsets in a random order with 70%, 90% and all misses promoted, grouped by bank pair with none, 30%, 70% and all promoted) gave the mutant exactly the fill beats of the RTL of `4696c3b`, including the three grouped runs at 70% (seeds 16, 23 and 24) in which the RTL loses 105 cycles, with the same first lost cycle. No traffic is known in which it differs |
| 10, `ahb_reset` stuck at 0 as the reset of the clk_core side's snapshot receive state (`core_registers`) | that state (seen, capture, ready and acknowledge toggle) is never cleared. After `hresetn` the register side's toggle restarts at zero, and the clk_core side follows it to zero within four clk_core cycles, or takes one snapshot of its own when clk_core leaves a reset held across `hresetn` | not killed. A scratch testbench outside the tree drove the RTL and the mutant side by side through their ports over 43,771 sequences (odd and even numbers of counter reads, then `hresetn` alone, `core_rst_n` held across `hresetn` and released from 6 ns before to 10 ns after it in 0.1 ns steps at 10 clk_core phases, and either reset falling into a waiting read) with a counter read as early as the interface allows. Both gave the same OKAY and ERROR responses, every value was a snapshot of the counter taken during its read, and the worst wait was 8 hclk cycles on the mutant and 7 on the RTL, against the interface's 16. The mutant hangs every counter read only from a power-up state with the acknowledge toggle 1 and seen 0; the bench's simulator starts every flop at zero and cannot reach it. The four-state reset check reaches it: `make check-reset-x` makes three counter reads after reset, which complete on the RTL and never end on this change (`tests/cases/reset_x_snapshot_reset.patch`, `ahb_hreadyout` still low after 40 hclk cycles) |
| 23, bit 3 of `other_finished` stuck at 0 in the backup's choice (`drain_order`) | when slot 3 is the only finished page besides the primary, the backup is chosen among all ready slots instead, so a page sent early can be named in its place | not killed. It changes which slot without a waiter sends a beat, an order that the interface leaves free, and can only cost a cycle. The same sweep as for 7 (and offsets in a random order with none and 30% promoted, seeds 1 to 8) lost no cycle on the mutant, as on the RTL apart from the three grouped runs at 70%, which it does not lose |
| 29, the fragment FIFO macro's read enable stuck high | nothing at the read path's outputs | full proof, `tests/cases/mutant_fifo_read_enable.sby` |
| 102 (control), `!abort` stuck at 1 in channel 3's grant enable (`channel_select`) | a grant in the first cycle of an abort at an idle die rewrites that die's way, waiter flag and working stamp and the channel buffer's die and way, each of which is rewritten before it is read | bounded proof over 12 cycles from reset, `tests/cases/mutant_grant_abort.sby` (11 min 57 s on the RTL of `f48da80`, whose channel logic is unchanged at `4696c3b`; its `enable_high` case fails in frame 4, as it must). abc pdr and k-induction did not finish within 30 minutes, so the age-guard case after 124 or more arrivals lies outside the bound and rests on the invariants the proof asserts |
| 103 (control), the reset of the drain's per-pair pick counts held on (`pair_picks` cleared in every cycle) | the least-picked rule is off, and each pick takes the next usable pair in turn after the last one used | not killed. It changes the offset order within a page, which the interface leaves free, and can only cost cycles. The same sweep as for 23 lost no cycle on the mutant; with finished pages as the reserve and the 40-cycle hold, the beats in hand stayed spread without the rule in every traffic tried, so no window fails on it |

The block is about 100,000 instances against the 50,000 estimated.

## Build, test and hand-off

The RTL was frozen at `d69e463` and changed since at `2abf1b4`, for
review finding R23 (`ahb_hreadyout` high in reset, as AHB-Lite requires),
and at `f48da80`, `d820a4c`, `3291c98`, `07f6705` and `4696c3b`, for the
faults above, each shown by a failing test.
Any further RTL change needs a reason from a report, a review or a failing
test.


The test command, which CI runs, is

    make test

It runs `signoff` on the function checks (lock, design, bench, coverage and
mutants), the flow through global placement, `signoff --early` on the placed
database and the floorplan check. `make signoff` builds everything from a
clean checkout through the ECO round, then runs the route check step beside
the finish steps, the GDS and the whole sign-off (`--record`, its log in
`build/signoff/canberra_fs.log`), the views and the project's own checks,
on the ECO round's database. A check that routes nets again makes the
finish steps, the sign-off run and the own checks run a second time on the
repaired database, and only that pass counts (`flow/signoff.sh`). The target
fails if any of them fails. `make gds` alone runs the check before the
finish steps. Make runs a recipe that calls make even under `make -n`, so a
dry run of `signoff`, `signoff-layout` or `views` starts real steps. `make views` writes the hand-off views (GDS, LEF, Liberty per corner,
netlist, SPEF, the three mode SDCs and the pin file) under `build/views`.
`make check-views` reads the views back against the RTL ports, the pin
plan, the netlist and flat timing of the routed database (within 2 ps), and
`make check-pulses` runs the capture pulse check untimed and with SDF at SS
and FF. `make check-fill-rate` runs the bench runs `random_order`,
`waiters_random_order`, `grouped_order`, `waiters_grouped_order`,
`all_waiters_random_order` and `plain_after_waiters`, which are not among
the sign-off bench's twelve runs, on three seeds each at the default
settings and requires a fill beat in every cycle of each window. The run
`workload` ends with the same window at its own settings.
`signoff run signoff/canberra_fs.toml --release` runs the release bars,
with nothing open allowed.
`make model` runs the two Murphi protocol models.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang`), Verilator, Icarus Verilog, KLayout, a Python with the
`klayout` module (`$PYTHON_EXE`, for the view check), SymbiYosys for the
mutant proof, and rumur for the models.
The ASAP7 kit comes from `$PDK_ROOT` and the flow's platform.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the behavioural model of the FIFO macro |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models |
| `constraints/` | SDC for func, shift and capture, and the implementation SDC |
| `flow/` | ORFS configuration and hooks: macros, pins, power grid, scan, clock tree |
| `scripts/` | the project's own checks and the view writer |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | run table and run records |
| `tests/` | bench files of the own checks and their failing inputs |
