040: release 1.7
================

Three faults were found in the scheduling of critical reads of release 1.6's RTL: a
stream of critical row misses to one bank at slow row timing that stopped the writes for
as long as it lasted, a late critical read held about 145 cycles behind critical reads
of the other rank at t_rank 6 and 9, and a critical read to an idle bank held 48 cycles
in the parking buffer behind a full bank queue of the other rank. The mends change the
scheduler's late rule and the parking buffer's rule for a queue's last entry, which no
spare group can build, so A and B are laid out again as new masks. The metal revisions'
scripts and patches stay in the tree for release 1.3's commit aded8d1.

Faults and tests
----------------

Each fault has a directed test written from the specification by someone other than the
RTL's author, and each fails on the RTL before its mend. The depth-2 tests are scenarios
at the end of the queues run, and the runs at RQ_DEPTH 6 are in ``make sim-depth``, which
CI and ``make signoff`` call.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - fault, test
     - before the mend
     - after
   * - t_rcd, t_rp and t_ras 8: two critical reads at a time to rank 1 bank 0 that
       alternate rows, with line writes to the other banks (``critical_stream_writes``)
     - release 1.6's RTL: no line written in three windows of 5,000 cycles, the
       oldest write without its B 13,637 cycles after its handshake
     - 96 to 192 lines a window beside about 236 reads, longest B wait 130 to 280
       cycles
   * - t_rank 6 and 9: a critical read A to an idle bank behind a stream of critical
       reads of the other rank in other banks (``critical_rank_switch``)
     - RTL 6bc1dfe and release 1.6's: 142 and 145 cycles, 18 reads of the stream first
     - 30 and 33 cycles, 4 reads first
   * - a normal read and a critical read B of the other rank, held by 8 or 7 writes to
       its line, fill A's bank queue (``critical_full_queue``)
     - RTL b479729: 44 to 51 cycles (8 writes) and 40 to 47 (7 writes), at RQ_DEPTH 2
       and 6
     - 10 to 14 cycles at both depths

Reviews of the mends
--------------------

Two reviews worked cases through the mended RTL with short probes in the four-state
simulator, and a sweep of read streams (alternating ranks, row hits against misses, two
banks, t_rcd and t_rp up to 15, refresh due, PHY updates, slow RREADY and long PHY delays)
measured the write drain against release 1.6's RTL. Three forms of the mends had a fault
that a probe or the sign-off bench showed. Each became a test that fails on the form that
had it:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - RTL
     - fault of that form
     - test, before and after
   * - 4183382
     - the closed-row stop was taken off every late head, so a late critical read B that
       took its PRE and ACT hid the critical read A of the other rank behind it in the
       same queue while the batch's writes went on
     - ``critical_other_rank`` in the critical run: 41 cycles in the sign-off bench
       (Verilator), now at most 26 there
   * - ac35773
     - a critical read P that took over its queue position's pass-over count stopped a
       late read A of the other rank, which stopped P through the new read rule, until P
       was late too
     - ``critical_passed_head``: 41 to 45 cycles in 5 of 6 cases, now 27 to 31
   * - d0c4b48
     - the closed-row stop kept for a critical read behind was given to critical heads
       only, so a normal read passed over 24 times in front of a late read A let the
       writes of its own bank go on (RQ_DEPTH 6)
     - ``critical_passed_writes``: one or two write lines begun after A was late in
       every case, A up to 46 cycles (66 in the probe), now only the line in progress
       and 37 to 40 cycles

The sweep found every stream of its list draining on the final RTL, where release 1.6's
RTL wrote no line in 8 of them (for example rank 0 hits and rank 1 misses at t_rcd and
t_rp of 12 and 15, and two banks of row misses at 8, 12 and 15). It found two older cases
that release 1.6's RTL shares, which stay open (review rows RF24 and RF25): a normal read
passed over 24 times that takes its own PRE and ACT ahead of a late critical read at
RQ_DEPTH 6 (37 to 44 cycles), and alternating late row hits at t_rank 11 to 15 that hold
the writes back (none written at 15).

Mutants
-------

The new RTL gives a new draw. The full sign-off runs of A and B on the new layout caught 25
of 30 mutants over all modules, below the bar of 26, and 17 of 20 in control logic. Two of
the survivors were new and bank-specific: the hold of bank queue 4 ignored (a held read
eligible at once) and the new closed-row stop inverted in one bank's late rule, which the
tests of one bank (``critical_held_bank`` in bank 2, ``critical_stream_writes`` in bank 0)
could not reach. ``critical_held_banks`` and ``critical_stream_banks`` repeat those two
scenarios in every bank index. Each fails on copies of the RTL with the fault in every bank
and in one bank alone, and the queues run grows to 135,496 cycles.

Found on the way
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - what failed
     - cause
     - fix
   * - ``critical_full_queue`` in sign-off's mutant build: the bench does not build
     - the test read ``dut.RQ_DEPTH``, and the mutant build compiles the bench without
       the design's parameters
     - the depth comes as ``+rq_depth`` (2 unless given), and ``make sim-depth`` gives 6
       (55bb611, 0429a85)
   * - sign-off's frozen check of B: "frozen.start is the final layout itself"
     - B's ECO changes no cell on this base (hold at the fast corner +0.029 ns with 60 ps,
       worst transition 0.691 ns), so B's DEF and GDS equal A's
     - three 'tool:' rows in signoff/pending, the ECO's own count and the sums stand in;
       B ends ``SIGNOFF OPEN``
   * - ``make random-points``: 1 new register
     - sign-off's RTL check of this layout also leaves syndrome bit 1 of word 1 to random
       cycles
     - list and bad cases follow, 9 registers, all proved by ``make base-equivalence``

The worst setup path moved from the late flags of the AXI slave to the return path's
read-buffer address (u_return.broadcast_slot[5] to u_return.u_rbuf_word3 B_ADDR[4],
+0.813 ns). On one intermediate layout of the mends (RTL d0c4b48) the flow's routed
report read +0.525 ns there, behind two delay cells that hold repair had put on the path,
and the next layout of the final RTL read +0.812 ns again with the same flow.

The clean run
-------------

Before the clean run, full sign-off runs of A and B with ``--record`` on the same layout
renewed runs/signoff.csv. We cloned commit d3f34b2 into a fresh folder with an empty
build folder and ran ``make signoff`` with 8 threads (89 minutes). It rebuilt A and B byte
for byte against eco/base.sha256 and ended::

    build/signoff_steps/signoff-a.log: SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_steps/signoff-b.log: SIGNOFF OPEN sussex_dmc-eco (not signed off): 28 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults
    failed steps: none
    open steps: signoff
    43 passed, 1 open, 0 failed

``signoff run --release`` of A, from a clone of the release commit c58eb4f beside the lock
on the same build, gave ``SIGNOFF PASS`` (30 checks, in 31 minutes at 8 threads), with 27
of 30 mutants and 17 of 20 caught by that commit's bench. B was not given to
``--release``, since its 'tool:' rows stay open. CI passed 10 of 10 steps on c58eb4f from
a fresh clone with an empty HOME in 21 minutes at 6 threads.

The coupling shares are in runs/coupling_040.txt: 0.4% on the clock trunks, 3.3% on the
leaves, 15.9% on the core reset tree, 25.4% on the scan_en tree and 20.0% on the nets of
the five worst setup paths.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, run 040
     - A
     - B
   * - setup WNS, slow, func and capture; typical; fast
     - +0.813; +1.930; +2.554 ns
     - the same
   * - hold WNS, fast, typical, slow
     - +0.049, +0.090, +0.140 ns (40 ps)
     - +0.029, +0.070, +0.120 ns (60 ps)
   * - SRAM input hold, slow and fast
     - +0.728, +0.232 ns
     - +0.708, +0.212 ns
   * - clk to clk_ctl hold, fast
     - +0.092 ns (90 ps)
     - +0.072 ns (110 ps)
   * - worst core-net transition, slow
     - 0.691 ns of 1.0 (_079193_/D)
     - 0.691 ns of 0.75
   * - IR drop, worse rail; power, typical corner
     - 0.078% (0.94 mV); 55.69 mW
     - the same
   * - clk skew slow and fast; clk_ctl skew; clk_ctl against clk, slow and fast
     - 0.186, 0.168; 0.048; 0.078, 0.004 ns
     - the same trees
   * - SRAM clock lead, slow and fast; latest clk register
     - 0.515, 0.137; 2.204 ns
     - the same trees
   * - scan_en settle; core reset release
     - 2.327 of 3.5 ns; 2.407 of 6.0 ns
     - the same trees
   * - hold-buffer share
     - 1.50% (2,062 cells)
     - 1.50%
   * - equivalence tool, compare points
     - 4,641
     - passed (eco-equivalence)
   * - correlation, flow against sign-off, 100 worst endpoints
     - setup 1 ps, hold 1 ps
     - not compared
   * - hand-off views against flat timing
     - outputs within 5 ps
     - read back
   * - global route; detailed route
     - 1 gcell edge 1 track over the adjusted capacity, with free tracks; 0 violations
     - the same layout
   * - mutants, all and control; coverage, lines and branches
     - 26 of 30 (27 on the release commit's bench), 17 of 20; 99.9%, 99.6%
     - the same bench

Not run: no further review of the last form of the mends (ccd5eb2) beyond its own test
and the sweep of read streams, which were run on it.
