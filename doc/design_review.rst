=========================
sussex-dmc design review
=========================

The plan of sussex-dmc was reviewed against the requirements before design
work, by working concrete cases through it by hand, and reviewed again later
in the same way. Every row below held for the plan as it then stood, and the
plan was changed as the fix column says. The last column names the testbench
run (``+test=NAME``) or the run record that covers the case, and whether it
has been run.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Nine writes to one bank fill its 8-entry write queue while only 8 lines
       are queued in all. The ninth AW stalls the channel, 48 lines are never
       reached and nothing drains. With random banks most write streams fill
       some bank before 48.
     - high
     - Bank bits placed below the line bits. A full bank queue with a completed
       write waiting starts a batch of that bank, and 16 cycles without a
       waiting read start one batch.
     - ``+test=writes``: writes to one bank, and a random write-only stream,
       every B received.
   * - DR2
     - The B sender reads the AWID from u_wtag, but a slot was freed once its
       rows had left for the DFI. With BREADY low the slot is reused and its
       tag overwritten, so B carries the next write's ID and the first write
       never gets a response.
     - high
     - A write slot is freed only after its rows are read out and its B
       response has been sent.
     - ``+test=writes``: BREADY held low through a drain with the buffer
       full, every BID checked. Ordering models (``make model``): freeing a
       slot before its B, seeded as a fault, is found.
   * - DR3
     - A control reset alone in mid-traffic returned the timing and latency
       registers to their reset values while the DRAM kept CAS latency 5, so
       write data landed on the wrong beats and reads were misaligned. The
       register outputs also changed asynchronously to clk.
     - high
     - The core runs on its own clk-domain copies, which only rst_n clears and
       a load handshake fills. The core sees the control reset only through its
       blocking flag and a synchronizer.
     - ``+test=resets``: each reset alone in mid-traffic, then traffic checked
       against the model; ``+test=transfers``: a reset in each cycle of a load
       or command transfer.
   * - DR4
     - A read that matched a queued write was held while writes drained in
       batch order, so it could wait behind 47 older writes, about 195 cycles.
     - high
     - The queued writes to that line are issued next, oldest first, ahead of
       any batch.
     - ``+test=critical``: critical read to a line just written with 47 writes
       queued, wait measured.
   * - DR5
     - Each bank queue presented its oldest row hit, so a critical read to
       another row waited behind a stream of row hits in its bank, up to 252
       cycles. A held read waited behind row-hit writes the same way.
     - high
     - Queues present critical or read-holding entries first, then row hits,
       then age, and an entry passed over 16 times goes first.
     - ``+test=critical``: row-hit stream and a critical read to another row of
       the same bank.
   * - DR6
     - During a drain of 4 batches, a normal read to a full bank read queue
       blocked the in-order AR channel, and a critical read behind it waited
       for all 4 batches, over 130 cycles.
     - high
     - A 4-entry AR parking buffer dispatches around a blocked read, each bank
       queue keeps its last entry for a critical read, and between batches the
       oldest read of each bank with a parked read is served.
     - ``+test=critical``: full bank read queue during a drain, then a critical
       read to another bank.
   * - DR7
     - A batch of 8 lines in closed rows, or with a refresh falling due inside
       it, took 40 to 63 cycles before a waiting critical read could go,
       against the 40-cycle bound.
     - high
     - Batches take writes in open rows, the next batch's rows are opened while
       reads are served, and refresh yields to a critical read until 8 are
       postponed. The specification derives the bound and says what it
       excludes.
     - ``+test=workload`` (``FIGURE critical_wait_max``) and
       ``+test=critical``: a critical read arriving in each cycle of a batch,
       random rows, refresh due.
   * - DR8
     - The per-ID predecessor pointer was compared after the predecessor's slot
       had been freed and reused by a younger read of the same ID. The two
       reads then waited on each other and the R channel hung.
     - high
     - A waiting flag per slot, cleared by a broadcast of the predecessor's
       slot number when its last beat goes out. The number is never compared
       again.
     - Ordering models (``make model``): no error with the fix, and the old
       pointer compare, seeded as a fault, ends in a deadlock.
       ``+test=ordering``: one ID, data returned out of order across banks,
       slots reused.
   * - DR9
     - One-cycle events between clk and clk_ctl were lost when launched on the
       clk edge between two clk_ctl edges, or doubled when a clk_ctl strobe was
       seen for two clk cycles. Static timing passes these paths.
     - high
     - No pulse crosses between the clocks. Counters and error capture stay in
       clk, and commands use a toggle with an acknowledge.
     - ``+test=errors``: errors in consecutive cycles counted exactly, and one
       software command issued exactly once.
   * - DR10
     - The plan's SRAM hold figures were those of the address pins. A_DIN needs
       about 1.0 ns at slow and 0.46 ns at fast, on 320 pins.
     - medium
     - Early clock tap for the SRAMs, room for delay cells sized for A_DIN, and
       base hold at SRAM inputs repaired with 20 ps beyond the uncertainty.
     - Run 013, on sign-off's extraction of the routed layout: hold at the
       SRAM inputs +0.413 ns at slow and +0.121 ns at fast (func mode, worst at
       a read-buffer A_DIN), hold-buffer share 0.99% of the cell area against
       6%. Passed.
   * - DR11
     - The plan counted a spare cycle in the 6-cycle return path. With a
       registered R output stage the first beat comes at cycle 6.
     - low
     - Plan corrected. No stage may be added to the return path.
     - ``+test=workload`` (``FIGURE first_beat_latency_max``, fails above 6)
       and ``+test=ordering``.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - After an odd number of transfers the request toggle in dmc_csr is 1 and
       the core's copy of it is 1. A control reset alone clears the toggle
       asynchronously, and at the next clk edge the core sees a new request
       before the synchronized reset arrives, so it loads cleared timing or
       issues a false command. After an even number nothing happens, so a test
       can pass by chance. A core reset alone causes the reverse mismatch and
       replays the last request.
     - high
     - The raw control reset sets a blocking flag in the clk domain
       asynchronously, and dmc_csr clears its toggle and payload synchronously
       a cycle later. After either reset both sides of the handshake are
       aligned before the crossing opens again.
     - ``+test=resets``: control reset alone after an odd number of
       transfers; ``+test=transfers``: each reset in each cycle of a load or
       command transfer, a command issued once or not at all and never
       replayed, the core's timing old or new and never reset values.
   * - SR2
     - After a core reset alone the timing unit has forgotten an open row that
       the DRAM still holds open, the core's timing copies are cleared, and the
       control side still shows enable = 1. An automatic reload would activate
       an open bank, and a manual one would run traffic on cleared timing.
     - high
     - A core reset also clears enable on the control side and sets
       core_reset_seen. The AXI4 ports stay closed until software has loaded
       the timing, rerun the DRAM initialization from PRECHARGE ALL and set
       enable.
     - ``+test=resets``: core reset alone in mid-traffic, ports closed until
       load, initialization and enable, then traffic checked.
   * - SR3
     - The 40-cycle bound counted one batch and one turnaround only. Writes
       issued next for held normal reads could put a critical read at 51
       cycles, and eight critical reads arriving together left the last one
       waiting 56 cycles.
     - high
     - Critical reads go before writes that hold only normal reads. At most 2
       critical reads may be accepted and not yet issued, enforced at the AR
       port. The specification derives the bound with both.
     - ``+test=critical``: held-read writes and several critical reads behind
       a batch, longest wait at most 40.
   * - SR4
     - clk_ctl enters on its own port, and the constraints took the two clock
       ports as exactly in phase. A path between the clocks that signs off with
       zero hold slack fails by 60 ps if the chip delivers clk_ctl 100 ps
       after clk, and nothing limited that difference.
     - medium
     - The integration notes allow at most 50 ps between the two ports, and the
       constraints add 50 ps to the setup and hold uncertainty between the
       clocks, in both directions, in the base and the ECO.
     - The constraints carry the 50 ps on both directions. Run 013, on
       sign-off's extraction of the routed base layout: worst setup +2.470 ns
       and hold +0.147 ns between the clocks (clk to clk_ctl, func mode), and
       the mean register arrivals of the two trees 0.050 ns apart. Run 018:
       +2.559 ns and +0.153 ns, 0.002 ns apart. Run 021 (ECO, 110 ps):
       hold +0.132 ns between the clocks at the fast corner.

Base closure review
===================

The routed base of run 013 met every limit, and was then read as a hand-off
would be read. Each row is a place where a figure was not yet earned by a
planned cause, or where the chip would have met a surprise.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR1
     - The locked limits gained the outline (4,281,000 um2 at most), the first
       R beat (6 cycles) and the critical read wait (40 cycles) as goals, and
       took the measured 57,000 cells as the planned size. A copy of the older
       limits fails the lock check.
     - medium
     - The limits are copied unchanged into ``signoff/``, and the
       specification and README give the new size figures.
     - ``signoff run --only lock,design,bench`` (lock, design and bench pass,
       critical wait 16, first beat 6); run 018 for the outline.
   * - CR2
     - Detailed routing started with 69 tracks of global-route overflow and
       103 congested edges after the routing stage's repairs, all at the pick
       logic, whose gates have 1.5 times the pins per area of the rest. With
       another placement draw the same cluster overflowed by 300.
     - medium
     - Padding for the fan-in of the scheduler and timing-unit registers,
       swelling in placement to 90% of the tracks, and a Metal2 and Metal3
       derating sized by pin access and the grid's via stacks.
     - Run 014 (three draws: 0, 0 and 0 tracks at the first global route),
       run 018 (0 overflow at every global route of the release flow).
   * - CR3
     - Sign-off fed the grid over the whole TopMetal1 pin shapes, which hides
       the drop along the straps between the chip's feed points.
     - medium
     - The sources are the crossings with an assumed chip TopMetal2 grid (10 um
       straps, a VDD and a VSS every 100 um), written from the layout, and an
       own check reads the current density against the LEF's limits.
     - Run 017, run 018 (``ir`` and ``make check-current-density``).
   * - CR4
     - scan_en reached its 12,137 pins through a repair-built tree up to 21
       cells deep, which no sign-off mode times, and the core reset reached its
       farthest flop through 22 cells.
     - medium
     - Both resets and scan_en are built as buffer trees (fanout 8) before
       global routing. The specification gives scan_en 3.5 ns to settle and
       the resets 6.0 and 13.3 ns to release, and an own check measures them.
     - Run 016, run 018 (``make check-trees`` and its bad input).
   * - CR5
     - The clk_ctl branch was balanced 0.2 ns early on the flow's estimates,
       a lead that was found by trial, not derived.
     - low
     - The trees and the balance are judged on estimates from sign-off's own
       extraction rules, which the trace showed to be the cause (long clock
       trunks read up to 80 ps a stage slow on the layer values). No lead.
     - Run 015, run 018 (``make check-clocks``).
   * - CR6
     - The README named a milestone, and its figures came from a layout that
       the closure changes replace.
     - low
     - The README gives the closed and open items with the commit of the
       figures, and runs/ records the clean rebuild.
     - Run 018 (``make signoff`` from a clean checkout).

ECO and hand-off review
=======================

Risks that the B-stepping ECO and the hand-off views brought up, each with the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER1
     - The ECO times the base with the flow's constraints, 50 ps harder at the SRAM
       clock pins, and its estimates read hold about 15 ps lower than sign-off. On the
       base of run 018 it repaired 322 endpoints that sign-off already passed at 60 ps.
     - low
     - Kept, because the extra margin costs 0.17% of cell area and the ECO's own
       figures are the ones it can act on. The closure note gives both readings.
     - Runs 020 and 021.
   * - ER2
     - The place-and-route tool's repair adds and resizes cells even where no limit
       fails (158 hold buffers, a buffer ahead of a reset pin, 11 resizes and 322
       rerouted nets on the base of run
       013, none asked for).
     - medium
     - The ECO runs each repair only where its limit fails on the measured base.
     - Run 020 (no change on a base that meets every limit).
   * - ER3
     - The constraints read the sign-off command's SDC helper, which the chip does not
       have, so the project's SDC cannot be handed over as it is.
     - medium
     - ``make handoff`` writes a resolved SDC per mode and stepping, and reads it back
       in a plain STA session that checks clocks and port budgets.
     - ``make handoff``, ``make handoff-eco``, ``make handoff-cases``.
   * - ER4
     - Sign-off's frozen check has no kind for macro placement, so a moved macro in
       the ECO would not be caught there.
     - low
     - The macros are fixed in the database and the ECO script stops if one moves.
     - Run 021 (macros check passes, no macro moved).
   * - ER5
     - The ECO's configuration first took its supply over the whole TopMetal1 pin
       shapes, unlike the base's.
     - low
     - It includes the base's TopMetal2 sources.
     - Run 021 (``--only ir`` on the ECO layout).
   * - ER6
     - A block's timing views written with several corners loaded give the fast view
       the slow corner's clock-to-output, so the chip would read hold at the block's
       outputs about 1.7 ns better than it is (the bad view of ``make views-cases``).
     - high
     - Each corner's view is written in a session of its own, and ``make
       check-views`` times every view as one cell against flat timing of the
       handed-over netlist and SPEF at its corner.
     - Run 022 (both steppings, outputs within 7.5 ps), ``make views-cases``.
   * - ER7
     - The Liberty views carry no OCV derate, and their input arcs read up to 0.21 ns
       (setup) and 0.11 ns (hold) below flat timing at the slow corner.
     - low
     - The shortfall was the constraints' derates, which the model writer counted into
       the input arcs. The views are now written without them, and the read-back fails
       on any input group more than 10 ps from flat timing either way.
     - Run 022 (``make check-views``), views written again on the layout of run 025
       (every input group within 1 ps, *sussex-dmc integration notes*, section
       Hand-off views).
   * - ER8
     - The abstract LEF was written but never compared with the layout, so a lost pin
       or a wrong outline would reach the chip's floorplan unseen.
     - medium
     - ``make check-views`` compares the LEF's outline and every pin's shapes with the
       routed layout.
     - Run 022, ``make views-cases`` (a LEF with one pin left out fails).

Release 1.1 power review
========================

The plan for the power-recovery release was read against the requirements, the
specification, the RTL and the flow settings, hunting faults in operation, at limits
and mode changes, and against the budgets. PR1 to PR5 are that reading. PR6 to PR9 came
up while the release was built.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR1
     - The plan asked for fewer, better-loaded clock leaf buffers, but the leaves drive 8
       sinks, which is the kit's fanout limit on clocks too, so any larger cluster fails
       the electrical check. The insertion can drop only about 0.25 ns before the SRAM
       lead falls below its 0.3 ns floor.
     - high
     - Leaves stay at 8. Clock power is recovered by gates above whole leaf clusters,
       cell choice by load and slew, and balance delay that the windows do not need.
     - Runs 024 and 025: clock buffers, clock-network power, insertion and the lead
       windows before and after.
   * - PR2
     - The timing unit's open rows and bank counters load on the same-cycle pick. A gate
       on them puts the pick loop (+0.662 ns at slow) on an enable that must arrive a
       gate lead (up to 1.3 ns plus the gate's delay) before a D input, so the gating
       check fails at slow.
     - high
     - Groups loaded by the pick are gated by a registered enable that covers every
       load cycle, with the exact select kept on D, or stay ungated with the reason
       (*sussex-dmc specification*, section Clock gating).
     - Sign-off's gating checks at every corner in run 025.
   * - PR3
     - The plan's first breakdown split flops by power per flop and called more than
       half ungated. Tracing clock nets gives 6,987 flops behind gates and 4,953 clocked
       from the tree, so a review row or RTL commit would have cited a wrong figure.
     - high
     - The table is restated from the traced clock nets and output activity, by the
       project's own breakdown script, which traces the clock net.
     - ``make power-breakdown`` and its bad inputs, run 023.
   * - PR4
     - With the testbench locked, a mutant that survives the RTL change can only be
       caught by an extra bench, which does not count at a release, so ``--release``
       would fail.
     - medium
     - Mutant and coverage bars are held on the locked bench alone. An equivalent
       survivor is argued, and any other is reported as a weakness of the locked bench
       with the test it needs.
     - Mutants and coverage in CI on each RTL commit.
   * - PR5
     - The plan allowed a listed power miss and still asked for SIGNOFF PASS and a
       release run, which a listed miss cannot give.
     - medium
     - A power miss after three attempts ends with SIGNOFF OPEN on that row alone, no
       release run, and a README that says 1.1 is not signed off on power.
     - README and run 025.
   * - PR6
     - The specification asks for clock gating on queue, buffer and register flops, yet
       release 1.0 clocked 4,953 flops straight from the tree, among them the B FIFO,
       the queues' pass counts, pair order, holds and heads, and the return path's slot
       flags, whose bits change on under 2% of cycles. They drew 27.9 mW of 76.3.
     - high
     - Every group of 8 flops or more whose enable is on in under 30% of cycles is
       gated through dmc_clock_gate, and the function is kept exactly. The eleven bench
       logs, cycle counts included, equal release 1.0's in both simulators.
     - Run 023 (before), ``make bench-logs``, ``make sim-logs``, run 025 (after).
   * - PR7
     - In shift the tester drives the reset synchronizers' flops straight from rst_n
       and rst_ctl_n, and sign-off checks removal there. The flow's own mode drops hold
       on every reset path, so nothing pads these eight paths, and the new clock trees
       of run 024 missed removal at the fast corner by up to 31 ps where clk_ctl came
       late.
     - high
     - The flow times removal at the synchronizers' flops from the shift mode's port
       budget and repairs it, and drops hold on the other reset pins alone.
     - Run 024 (the miss and the fix), run 025.
   * - PR8
     - A clock gate whose enable comes from an AXI4 valid input puts the gate's latch,
       clocked about 1 ns before the registers, on a port path held to the registers'
       mean arrival. The AXI4 input registers (w_in_data and the AW and AR fields) load
       on every cycle for that reason.
     - low
     - Left ungated with that reason (0.9 mW at typical in run 023).
     - *sussex-dmc specification*, section Clock gating.
   * - PR9
     - Gates on the queue heads take their enable from registered events of the cycle
       before, and the timing unit's gates rely on the head's hit flag and on the pick
       never commanding a bank without a valid head. A later change to either would
       break the cover without any check noticing at once.
     - medium
     - The covers are written beside each gate, and the bench logs must equal release
       1.0's for any RTL change of this release.
     - ``make bench-logs``, ``make sim-logs``, mutants and coverage in CI.

Release 1.2 correlation review
==============================

The plan for release 1.2 was read against the requirements, the plan, the runs, the
specification, the integration notes and the flow settings, hunting where it would fail
or mislead. CR1 to CR5 are that reading. CR6 to CR8 came up while the work was done.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR1
     - Power recovery sizes down every path with more slack than its margin. A margin
       of about 0.13 ns (the measured gap plus 30 ps) brings the worst paths back to
       about +0.13 ns, under the +0.4 ns target.
     - high
     - Recovery is dropped. Its gain was near 0.08 mW, and in release 1.1 it had taken
       two repeaters of the worst path from buf_2 to buf_1.
     - Run 026: setup +0.788 ns at 54.8 mW.
   * - CR2
     - The routing fix and the clock spacing came after the setup work. The spacing
       takes tracks and moves trunk delay, so a later change spends the margin and the
       clk_ctl balance measured before it.
     - high
     - Spacing and the routing check first, on seeds 1 to 3, then correlation and
       setup on that layout.
     - Run 026: overflow per seed, setup, clock windows after the spacing.
   * - CR3
     - The correlation aimed at the placement and tree estimates, which already scale
       by 1.12 and 0.88. The gap lay in the flow's routed report.
     - medium
     - The routed layout is extracted per corner with sign-off's rules and timed one
       corner a session; the estimates and the balance stay.
     - ``make correlation`` in ``make signoff``; run 026.
   * - CR4
     - Derated views cannot be written, and the input arcs' pessimism had no known
       cause, so a bound on it had no method.
     - medium
     - Views stay without derate. The cause was the constraints' derates, which the
       view writer counted into the input checks; they are taken off for the view.
     - The views' read-back at each corner (*sussex-dmc integration notes*, section
       Hand-off views).
   * - CR5
     - CI's proof had moved to a netlist beyond global placement, outside CI's flow and
       its 20-minute aim.
     - medium
     - CI keeps its proof after global placement. The routed base is proved in
       ``make signoff``.
     - CI's ``make equivalence``; the routed-base step of ``make signoff``.
   * - CR6
     - The flow timed both corners in one session. The port budgets' mean clock
       arrival then mixes the corners, and on one SPEF the AXI4 input registers read
       33 ps worse hold and ``u_return.slot_next`` 83 ps better setup than sign-off.
     - medium
     - The routed report times each corner in a session of its own.
     - Run 026, the correlation table.
   * - CR7
     - The place-and-route tool's own extraction read setup up to 75 ps worse than
       sign-off's extraction of the same layout.
     - medium
     - The flow's routed extraction runs in OpenROAD with sign-off's rules.
     - Run 026, the correlation table.
   * - CR8
     - The records of release 1.1 gave 1 track of global-routing overflow, which was
       the last printed round of a route that ended clean. The router's fill estimate
       still puts the pick logic at 108 to 111%.
     - low
     - The records now give the end of each route. The tight area is left, since
       detailed routing ends clean on every seed.
     - Run 026, the table of seeds.

Status of the covering runs
===========================

A case counts as covered only once its run passes on the current RTL. Every
run below passed in sign-off's bench of run 040 (RTL commit ccd5eb2, RQ_DEPTH 2) in
Verilator, and in the four-state simulator. The figures are Verilator's, but for
``make sim-depth``, which runs in the four-state simulator only.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - run
     - result
     - cases and figures
   * - ``+test=workload``
     - pass
     - DR7, DR11. Sustained rate 83%, longest critical wait 32 cycles, first
       beat at most 6 cycles after the DFI input register
   * - ``+test=resets``
     - pass
     - DR3, SR1, SR2
   * - ``+test=transfers``
     - pass
     - DR3, SR1
   * - ``+test=errors``
     - pass
     - DR9
   * - ``+test=writes``
     - pass
     - DR1, DR2. All 64 write slots take their W beats with BREADY low, and
       every BID is checked
   * - ``+test=critical``
     - pass
     - DR4, DR5, DR6, DR7, SR3, RF1 to RF5, RF8, RF9, RF21. Longest critical wait 32
       cycles beyond the bank's own time, 36 with every read critical in
       ``critical_drain``, 32 for the read to an idle bank in ``critical_idle_bank``,
       26 behind a critical read of the other rank in ``critical_other_rank``, and
       97.4% of the peak read rate at round trips of 21 to 27 cycles in
       ``read_rate_round_trip``
   * - ``+test=ordering``
     - pass
     - DR8, DR11, and the ordering models' counterexamples as directed cases
   * - ``+test=queues``
     - pass
     - DR5, DR6 with the queues filled behind a held command bus, the
       normal read bound against the other rank's row hits (longest 79 of 81
       cycles), RF12, RF13, RF15 to RF20 and RF22 (``critical_held_bank``,
       ``critical_short_ras``, ``critical_stream_normal``, ``critical_stream_late``,
       ``critical_batch_head``, ``critical_stream_slow``, ``critical_held_passed``,
       ``critical_rank_switch`` 30 and 33 cycles at t_rank 6 and 9,
       ``critical_full_queue`` 14 cycles, ``critical_passed_head`` 31 cycles,
       ``critical_held_banks``, ``critical_stream_banks`` and ``critical_stream_writes``
       120 to 176 lines a window)
   * - ``make sim-depth`` (RQ_DEPTH 6, four-state simulator only)
     - pass
     - RF14, RF17, RF19 and RF23 (``critical_passed_over``, longest wait 28 cycles;
       ``critical_held_stream``, 51 cycles behind 8 writes to its own line;
       ``critical_full_queue``, 14 cycles; ``critical_passed_writes``, 37 to 40 cycles
       with only the line in progress after A is late)
   * - ``+test=random``
     - pass on seeds 7, 8 and 9
     - every case at random timing values, RF7, RF11

Runs with further seeds, outside the sign-off set, were run in the four-state
simulator on RTL commit ccd5eb2 with the bench of d3f34b2: the queues run with seeds 1
to 40, every other run with seeds 21 to 23, the critical run with seeds 12 and 16 and
the random run with seeds 11 to 14, 73 runs, all passed. The workload run, which fails
when it measures fewer than 10 critical reads to open rows in idle banks, passes with
seeds 23, 504, 530 and 3911, which earlier RTL failed, and still fails with seeds 702,
3926 and 3940 (3, 7 and 9 reads measured). RF10 is covered by ``make reset-crossings``,
which runs in CI and in ``make signoff``.

DR10 and SR4 (base) are covered by the routed layout of run 013, which passed the
full sign-off run. The
ordering models (``make model``) were run on 2 threads in 7 min 18 s: no error
in either model, and a counterexample for each of the eleven seeded faults
(*sussex-dmc specification*, section Ordering models).

Release 1.3 spare cells and metal change review
===============================================

The plan for release 1.3 was read against the requirements, the plan, the RTL, the
testbench, the flow and ECO scripts, the run records and the sign-off command's help,
hunting where it would fail or mislead. SR1 to SR5 are that reading. SR6 to SR11 came up
while the work was done.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - The change was planned in rtl/ and tb/ and the base rebuilt from an older commit
       in a work tree, which an exported checkout lacks, and nothing recorded the base
       layout to compare a rebuild with.
     - high
     - rtl/, tb/ and the flow stay at the base. The change is eco/rtl.patch and
       eco/tb.patch, applied to a copy under build/revision with its own design
       description (eco/design.json). The sums of A's and B's DEF and GDS are committed
       in eco/base.sha256, and a revision stops when a rebuild differs.
     - ``make metal-check-sums`` in ``make signoff``; the bad case
       tests/cases/metal_sums_moved_cell.sed stops A1's first step.
   * - SR2
     - An incremental route also moves neighbours and the clock trunks, which the frozen
       clock-tree check does not see, and sign-off holds the trunks to the LEF spacing
       only.
     - high
     - Every untouched net is held as special wiring in a scratch session from the
       DEF, only the touched nets are routed, and their wiring is spliced back. The
       splice fails unless the rerouted nets are exactly the touched ones and every
       other net is byte-equal to the base's.
     - The splice step of ``make revision-a1`` and ``revision-b1``; clocks, coupling and
       path reports on A1 and B1; its bad case tests/cases/metal_splice_untouched_wire.sed.
   * - SR3
     - The B ECO's remove, repair and fill steps break the base layers, the planned mix
       had no diode and one delay cell, and the new paths are short.
     - high
     - Each group holds two delay cells and two diodes. The metal script applies
       reconnections only and fails on any added, removed, moved or resized cell, fill
       included. Hold on the new paths is timed before routing and mended with spare
       delay cells.
     - Sign-off's frozen base_layers on A1 and B1; the per-layer GDS comparison
       (``make revision-a1-layers``); the estimate step of each revision.
   * - SR4
     - The bench's ECC check expected the DDR model's last error line, so the new rule
       fails it, and the log comparison had no way to accept explained lines.
     - medium
     - The patched model holds the first uncorrectable address, the check reads bit 1,
       a new run covers each outcome of the specification's table, and the patched
       bench keeps its own logs (runs/bench_1.3) with each differing line explained.
     - The bench on eco/design.json in A1's and B1's sign-off runs; ``make
       revision-bench-logs`` and ``revision-sim-logs``; four hand-made bad RTL cases.
   * - SR5
     - Configurations named by their files do not include a locked limits file of that
       name, so the lock check fails in a release run.
     - medium
     - signoff/sussex_dmc_a1.toml and sussex_dmc_b1.toml set name = "sussex_dmc-a1" and
       "sussex_dmc-b1" and include the locked sussex_dmc limits.
     - The lock group of their sign-off runs.
   * - SR6
     - Sign-off's extraction left net10782 of the spare base in two parts (driver and
       loads on separate nodes) while LVS and the router found it whole. Its route began
       at a T-junction on a load pin, and the same shapes written from the driver
       extract whole.
     - high
     - Every DEF handed to sign-off goes through a step that extracts it and writes any
       net that comes out in parts again from its driver, with the same shapes.
     - ``make roots-cases`` and the routed extraction, which stops on a net in parts;
       sign-off's parasitics group.
   * - SR7
     - With one mux a group, the change took its fourth mux from a group 450 um from the
       driver, whose net read 1.14 ns of transition before routing, over A1's 1.0 ns.
     - medium
     - Two muxes a group; weak drivers of nets that gain far loads get the nearest free
       spare buffer.
     - The estimate step of each revision (transition against 1.0 and 0.75 ns).
   * - SR8
     - With every base wire held, two spare mux outputs had no access point, because base
       wires ran on Metal2 over their pins. Keeping Metal2 off every spare cell by
       obstructions in the base cured that, but the base's antenna repair then stopped
       on 3,660 violations against the obstructions and left 5 antenna violations, which
       sign-off failed (run 030).
     - medium
     - The obstructions are not used. A spare whose pins the held wires shut in is left
       out on the next pass, which the second mux of each group makes affordable.
     - The route step of each revision (router violations 0).
   * - SR9
     - The B ECO read the base's hold 34 ps under sign-off at the worst input, because it
       read the constraints before the extraction and both corners in one session, and
       it added 50 ps at the SRAM clock pins that the specification gives no reason for
       once unchanged nets carry sign-off's extraction.
     - medium
     - The ECO times one corner a session on sign-off's extraction, read before the
       constraints; the 50 ps are gone.
     - Run 028; B's sign-off run.
   * - SR10
     - signoff/random_points.txt was a hand copy of sign-off's list, which changed on the
       spare base (11 registers against 10).
     - low
     - ``make base-equivalence`` first checks the committed list against sign-off's.
     - ``make random-points-cases``.
   * - SR11
     - On the spare base the clk skew on sign-off's extraction was 0.253 ns, over the
       specification's 0.25 ns. Two leaves under the write-data capture gate, whose
       subtree spans the five SRAM lanes, came 0.14 ns after the mean, while the tree
       stage, which prices its trunks as straight wires, read no leaf over 0.056 ns late.
     - medium
     - After global routing, clk leaves more than 0.1 ns after the mean on the global
       routes are sized up a step and their nets routed again (flow/grt_post.tcl). The
       base of the masks moved to the commit that adds the step.
     - ``make check-clocks`` in ``make signoff`` (0.197 ns, run 032).

Faults of release 1.3
=====================

Six faults of the RTL as release 1.3 ships it (with the change of A1 and B1) were found
after its masks, by working cases through the RTL against the requirements, the
specification and the interface. RF7 came up while they were mended. Each fix is in the
RTL of release 1.4, and each case has a test that fails on release 1.3's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RF1
     - rd_lat 3 and a PHY read delay of 30 cycles, line reads to open rows at full rate:
       a 17th burst overwrote the oldest entry of the return path's 16-entry queue of
       issued bursts, and reads returned other lines' data with RRESP OKAY. Any round
       trip over 27 cycles from read CAS to data failed.
     - high
     - The first read CAS of a line waits until that queue has room for both bursts,
       from a flag registered a cycle ahead (*sussex-dmc specification*, section Read
       path).
     - ``long_return`` in ``+test=critical``
   * - RF2
     - QOS.threshold 0 with a steady stream of reads: a critical read was always
       pending, so no batch started, writes stalled once the 64 write slots were
       taken, and a started batch paused for as long as any critical read waited.
     - high
     - A batch may start while critical reads wait. Only those still waiting when the
       last batch ended hold the next one, and each critical read pauses a batch once
       it has waited 20 cycles, until its first CAS (section Write batches).
     - ``critical_drain`` in ``+test=critical``
   * - RF3
     - A critical read to an idle bank waited more than 40 cycles (41 in the bench's
       scenario) behind seven writes that held another critical read, since those writes
       ranked above critical reads.
     - medium
     - A late critical read stops every write CAS, those of writes that hold another
       critical read too (section Critical read bound).
     - ``critical_idle_bank`` in ``+test=critical``
   * - RF4
     - The R sender took ready lines round robin by slot and never looked at the
       read's class, so a normal line went before a critical one.
     - medium
     - Ready critical lines start first, each class in turn by slot. An error read is
       never critical there (section Read path).
     - ``critical_first`` in ``+test=critical``
   * - RF5
     - A critical read only offered at the AR port, with ARREADY low, held off every
       batch and postponed refresh until 8 were owed.
     - medium
     - The AR port term of the pending flag includes ARREADY, so only a handshake
       counts.
     - ``critical_at_port`` in ``+test=critical``
   * - RF6
     - rst_n asserted alone next to a clk_ctl edge reached the AXI4-Lite write
       channel's decision through clk flops and the core reset's synchronizer, so one
       write could be split between its registers (B sent with the data kept, or no
       B).
     - high
     - The write channel decides on clk_ctl copies of that state (section Resets).
       The sign-off crossing rows of rst_n and rst_ctl_n name the synchronizer flops
       alone.
     - Sign-off's crossing check with the narrowed rows, which fails on release 1.3's
       RTL. It sees the synchronizer's fan-out only, not the copies of the clk flops.
   * - RF7
     - With RF5 mended, a refresh may start in the cycle before a critical read's
       handshake. The random run of seed 8 (t_rfc 33, t_rcd 5) then measured 41 cycles,
       since the bench allowed nothing for programmed values above the reset values.
     - low
     - The bench measures the bound as the specification states it, less the amount by
       which t_wtr, and behind a refresh t_rp, t_rfc and t_rcd, exceed their reset
       values.
     - ``+test=random +seed=8``

Faults of release 1.4
=====================

Three faults of the RTL of release 1.4 were found after its masks, by working cases
through the RTL against the requirements and the specification. RF11 came up while they
were mended. Each fix is in the RTL of release 1.5, and each case has a test that fails
on release 1.4's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RF8
     - A critical read to an open row waited 41 cycles behind an older critical read of
       the other rank in its bank queue, whose row a batch had closed. The queue
       presents one head, the older read, and its closed row neither stopped the
       writes nor let its bank go on until write recovery, precharge and activate were
       over. Random traffic gave 46 cycles, and 42 behind a refresh of the other rank.
     - high
     - The queue presents a critical read whose bank can take its next command ahead
       of an older one whose bank cannot, and a late head whose row is closed stops
       every write CAS while a critical read of the other rank behind it in the queue
       has its row open (*sussex-dmc specification*, sections Queue heads,
       Read-first policy and Critical read bound).
     - ``critical_other_rank`` in ``+test=critical``
   * - RF9
     - Line reads at full rate lost rate from a round trip of 24 cycles (95.2% at 24,
       91.9% at 25), where release 1.3 kept the peak to 27. Room for both bursts of a
       line in 16 burst entries, counted a cycle late, took 4 cycles of round trip.
     - medium
     - The return path pairs data with issued lines, 16 entries of one line each, and a
       first read CAS waits for one free entry (section Read path).
     - ``read_rate_round_trip`` in ``+test=critical``
   * - RF10
     - rst_ctl_n falling next to the clk edge at which the core takes a new CTRL could
       leave enable_core and dfi_init_start resolved apart, since both read link_ready,
       which that reset clears asynchronously.
     - medium
     - One register, ctrl_accept, reads the link, and both load from it (section
       Resets).
     - ``make reset-crossings``, which lists the registers that read the link and
       fails on release 1.4's RTL
   * - RF11
     - The DDR2 model left dfi_phyupd_req high for good when the bench turned its update
       generator off during an update, so the controller held every command. Once CTRL
       took a cycle more, the random run of seed 7 hung this way.
     - low
     - The model finishes an update in progress.
     - ``+test=random +seed=7``

Faults of release 1.5
=====================

Three faults of the RTL of release 1.5 were found after its masks, by working cases
through the RTL against the requirements and the specification. Six reviews of the
mends, each working cases through one form of the mended RTL with short probes in the
simulator, found RF15 to RF20. The fixes of RF12 to RF16 and RF19 are in the RTL of release 1.6,
and those of RF17, RF18 and RF20 in the RTL of release 1.7. Each case has a test that
fails on the RTL that it names.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RF12
     - Seven writes to one line of rank 0 bank 2 held a critical read C of that line,
       and a critical read L of another row of the bank became late. L stopped every
       write CAS, while the writes, as the higher class, kept L from closing their
       row. No command issued again, and neither read was answered.
     - high
     - A late critical read whose row is closed stops no write CAS, except for a
       critical read of the other rank with its row open behind it (*sussex-dmc
       specification*, section Read-first policy).
     - ``critical_held_bank`` in ``+test=queues``, which hangs on release 1.5's RTL
   * - RF13
     - With t_ras 2 and t_rcd 8, two critical reads to two rows of one DRAM bank
       closed each other's row for good. The queue presented the younger read, whose
       PRE its bank could take, while the older one waited out t_rcd for its CAS.
     - high
     - Only the oldest critical entry of each rank goes ahead for its bank's
       readiness (section Queue heads).
     - ``critical_short_ras`` in ``+test=queues``, which hangs on release 1.5's RTL
   * - RF14
     - At RQ_DEPTH 6 a normal read of rank 1, passed over by 16 row hits of rank 0,
       headed the shared bank queue through a batch with no class, and a critical
       read to the open row of rank 0 waited 45 cycles.
     - high
     - A normal entry passed over 16 times waits while a critical read of its bank is
       late and a critical entry of the other rank is queued (section Queue heads).
     - ``critical_passed_over`` at RQ_DEPTH 6 in ``make sim-depth``, 46 cycles on
       release 1.5's RTL
   * - RF15
     - The first form of the RF14 fix kept a passed-over entry back whenever a
       critical entry of the other rank was queued. A stream of critical reads of
       rank 0 then held a normal read of rank 1 back for as long as it ran (1,130
       cycles behind 100 reads, against 184 on release 1.5's RTL).
     - high
     - The exception holds only while a critical read of the bank is late, for normal
       entries only, and for at most 8 more passes. With slow timing (t_rcd, t_rp and
       t_ras 8) two critical reads at a time keep their bank late, and the form
       without the limit held the normal read behind a whole stream again (1,263
       cycles behind 60 on RTL b1db249, 507 cycles and 24 reads now).
     - ``critical_stream_normal`` and ``critical_stream_slow`` in ``+test=queues``,
       which fail on RTL 8646d2b and b1db249
   * - RF16
     - With t_ras 2 and t_rcd 8, a late critical read of rank 0 waited out t_rcd while
       the queue presented critical reads of rank 1, and the batch's write head closed
       its row each time. Under RF15's form it waited behind a whole stream (1,272
       cycles behind 60). A second form, which kept the writes of a late read's bank
       from PRE and ACT, hung a batch of one bank whose queue head was a normal read
       passed over 16 times, since that read has no class during a batch.
     - medium
     - Neither form is kept. The read goes first once 16 reads have passed it over
       (348 cycles behind 60). Its bank has writes waiting, so the critical bound is
       not given for it (section Queue heads).
     - ``critical_stream_late`` in ``+test=queues``, which fails on RTL 8646d2b, and
       ``critical_batch_head`` there, which hangs on RTL 572b24c
   * - RF17
     - A critical read that finds every entry of its bank queue taken waits in the
       parking buffer and is no queue head, so it stops no write. Behind a normal
       read and a critical read of the other rank that 8 writes to its own line hold,
       at RQ_DEPTH 2, it waited 55 cycles, on release 1.4's and 1.5's RTL as well.
     - medium
     - The last entry of a bank queue is kept for a critical read whose DRAM bank has
       no read in the queue, so a critical read of a rank that already has a read
       there waits for an entry below the last (sections Read path and Critical read
       bound).
     - ``critical_full_queue`` in ``+test=queues`` and at RQ_DEPTH 6 in ``make
       sim-depth``, 44 to 51 cycles on RTL b479729
   * - RF18
     - At t_rank of 6 or more a late critical read of rank 0 waited behind a stream of
       critical reads of rank 1 in other banks, 145 cycles at t_rank 6 against 14 at
       t_rank 3, with its own bank idle. Within class 6 the pick prefers the rank of
       the last CAS, and each read of rank 1 starts the rank switch again. Release
       1.5's RTL gives the same 145 cycles.
     - medium
     - A late critical read with its row open stops the read CAS of the other rank's
       heads that are not late (section Read-first policy).
     - ``critical_rank_switch`` in ``+test=queues``, 142 and 145 cycles at t_rank 6
       and 9 on RTL 6bc1dfe
   * - RF19
     - A normal read of rank 1 that a write held while 24 critical row hits of rank 0
       passed it reached the end of its count without yielding, and then headed the
       bank queue in front of a late critical read of rank 0. During a batch it had no
       class, so the batch went on, and the critical read waited 54 to 120 cycles with
       its own bank idle (56 outside a batch, behind writes that held another critical
       read).
     - high
     - The read at the head of a bank queue with a late critical read takes class 6
       and stops the writes, if it is critical or has a critical read queued behind
       it (section Read-first policy). A first form raised every head of a late bank,
       and at RQ_DEPTH 6 normal reads that kept heading the queue stopped the writes
       that held the late read to its own line, so it waited behind all of them
       (1,251 cycles behind 300).
     - ``critical_held_passed`` in ``+test=queues``, which fails on RTL bccc830, and
       ``critical_held_stream`` at RQ_DEPTH 6 in ``make sim-depth``, which fails on
       RTL 86942c7
   * - RF20
     - With t_rcd, t_rp and t_ras 8, a stream of 300 critical reads to one bank, two
       accepted at a time, kept that bank late for 5,893 of 5,900 cycles, and its
       queue head stopped every write CAS in every bank. A full-bank batch issued
       nothing until the stream ended (first write CAS 5,900 cycles after the writes
       were queued). Release 1.5's RTL gives the same figure.
     - high
     - A late read whose row is closed stops no write while it takes its PRE and ACT,
       unless a critical read of the other rank with its row open waits behind it
       (sections Read-first policy and Write batches).
     - ``critical_stream_writes`` in ``+test=queues``, no line written in 15,000
       cycles on release 1.6's RTL

Faults of release 1.6
=====================

Release 1.7 mends RF17, RF18 and RF20 of the table above. Two reviews of the mends,
each working cases through the RTL with short probes in the four-state simulator, and a
sweep of read streams against the write drain found RF21 to RF25. RF21 to RF23 were
faults of a form of the mends, and each is fixed in release 1.7's RTL with a test that
fails on the form that had it. RF24 and RF25 are older than release 1.7, since release
1.6's RTL gives the same figures, and have no fix.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RF21
     - With the write stop kept to a late head's own open row, a late critical read B
       of rank 1 that took its PRE and ACT hid the critical read A of rank 0 behind it
       in the same bank queue, and the batch's write lines went on until B's row was
       open. A's first read CAS came 41 cycles after its handshake.
     - high
     - A late head whose row is closed stops the writes while a critical read of the
       other rank behind it in its queue has its row open (*sussex-dmc specification*,
       section Read-first policy).
     - ``critical_other_rank`` in ``+test=critical``, 41 cycles in the sign-off bench
       on RTL 4183382
   * - RF22
     - The pass-over count belongs to a queue's position. A critical read P of rank 1
       that headed a queue whose normal read had been passed over 16 times took that
       count over, and at class 6 it stopped a late critical read A of rank 0, which
       stopped P through the new rule on the other rank's reads. No CAS went until P
       was late too, and A waited up to 45 cycles with its bank idle.
     - high
     - No head that is not late stops a late head's CAS (section Read-first policy).
     - ``critical_passed_head`` in ``+test=queues``, 41 to 45 cycles on RTL ac35773
   * - RF23
     - With the closed-row stop kept to critical heads, at RQ_DEPTH 6 a normal read N
       passed over 24 times headed the queue in front of a late critical read A, and
       writes to another row of N's DRAM bank went on after A was late, each adding
       write recovery before N's PRE. A waited up to 66 cycles.
     - high
     - The closed-row stop applies to every late head, as long as no write of its
       DRAM bank outranks it for the row (section Read-first policy).
     - ``critical_passed_writes`` at RQ_DEPTH 6 in ``make sim-depth``, which fails on
       RTL d0c4b48
   * - RF24
     - In the input of RF23, the writes stop after the line in progress, but N takes
       its own PRE and ACT before A, since a normal read passed over 24 times heads
       the queue whatever waits. A waits 37 to 44 cycles, 11 of 16 placements over 40,
       with its bank idle. Release 1.6's RTL gives the same figures. It was shown at
       RQ_DEPTH 6 only.
     - medium
     - None in release 1.7. The queue would present A while N's bank cannot take its
       next command, a change of the head choice beyond these mends. The README lists
       it.
     - a four-state probe outside the bench
   * - RF25
     - With t_rank 11 to 15 and critical row hits that alternate between the ranks, two
       at a time, each read waits out the rank switch as a late head with its row open
       and stops the writes meanwhile. At t_rank 15 no write line went in 15,000 cycles,
       and at 11 to 14 the writes drained below the batch rules (backlogs of 83 to 160
       lines). Release 1.6's RTL gives the same figures. The interface allows t_rank up
       to 15, and the DDR2 part needs far less.
     - medium
     - None in release 1.7. The README lists it.
     - a four-state probe outside the bench

