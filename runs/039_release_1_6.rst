039: release 1.6
================

Three faults were found in the scheduling of critical reads of release 1.5's RTL: two
hangs on legal input and a critical read that waited 45 cycles behind a read of the other
rank at RQ_DEPTH 6. The mends change the read queue's head choice and the scheduler's
late rule, which no spare group can build, so A and B are laid out again as new masks.
The metal revisions' scripts and patches stay in the tree for release 1.3's commit
aded8d1.

Faults and tests
----------------

Each fault has a directed test written from the specification by someone other than the
RTL's author, and each fails on the RTL before its mend. Sign-off takes twelve bench runs
at most, so the depth-2 tests are scenarios at the end of the queues run, and the two
that need RQ_DEPTH 6 run in ``make sim-depth``, which CI and ``make signoff`` call.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - fault, test
     - before the mend
     - after
   * - seven writes to one line hold critical read C; critical read L of another row
       of the bank, late, stops them and may not close their row (``critical_held_bank``)
     - release 1.5's RTL: 6 of 20 cases hang, 6 or 7 lines written, then no command
     - all 20 served, C's first read CAS 19 to 38 cycles after its handshake
   * - t_ras 2 below t_rcd 8: two critical reads to two rows of one bank close each
       other's row (``critical_short_ras``)
     - release 1.5's RTL: all 8 cases hang, 49 ACTIVATE in 300 cycles, no read CAS
     - R1 and R2 at 18 and 33 cycles
   * - RQ_DEPTH 6: a normal read of rank 1 passed over 16 times heads the shared queue
       through a batch (``critical_passed_over``)
     - release 1.5's RTL: 46 cycles in 6 of 32 placements
     - at most 28 cycles

The mends went through five forms before the last, and a review that worked cases
through each form with short probes in the four-state simulator found a fault in each of
them. Each became a test that fails on the form that had it:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - RTL
     - fault of that form
     - test, before and after
   * - 8646d2b
     - a passed-over read waited while any critical read of the other rank was queued,
       so a stream of them held a normal read back for as long as it ran
     - ``critical_stream_normal``: 448 cycles behind all 40 reads, now 184 behind 16;
       ``critical_stream_late``: 15 of 19 cases 516 to 525 cycles behind all 24, now
       348 to 357 behind 16 (the pass-over limit) and 26 to 44 in the other 4
   * - 572b24c
     - the writes of a late read's bank took no PRE or ACT, and a batch of one bank
       whose head was a passed-over normal read could never end
     - ``critical_batch_head``: 7 of 8 cases hang, now every answer within 603 cycles
   * - b1db249
     - the pass-over exception had no limit, and slow timing kept the bank late
     - ``critical_stream_slow``: N behind all 40 (843 cycles), now 507 behind 24
   * - bccc830
     - a normal read that reached 24 passes while a write held it headed the queue in
       front of a late critical read with no class during a batch
     - ``critical_held_passed``: 54, 120 and 56 cycles, now 34, 30 and 36
   * - 86942c7
     - every head of a late bank took class 6, and at RQ_DEPTH 6 normal reads that kept
       heading the queue stopped the writes that held the late read
     - ``critical_held_stream`` (RQ_DEPTH 6): 297 and 291 cycles behind all 60, now 51
       and 48 behind none

The review of the last form (f8ccf02) found no fault of that form. Three faults that the reviews
found are older than release 1.6 and stay open, each stated in the specification and
the README: a critical read that finds its bank queue full of the other rank's reads
waits in the parking buffer (55 cycles, RF17), at t_rank 6 or more a late critical read
waits behind critical reads of the other rank in other banks (145 cycles, RF18), and with
t_rcd and t_rp of 8 a stream of critical reads to one bank holds every write back for as
long as it runs (5,900 cycles behind 300 reads, RF20). Release 1.5's RTL gives the same
figures for all three.

Found on the way
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - what failed
     - cause
     - fix
   * - floorplan utilization 53.00 to 53.06% over ten forms of the same function,
       outside 52 +/- 1 in the frozen outline
     - synthesis draws its cells anew for any change of the text, and release 1.5
       stood at 52.93%
     - synthesis at effort high, which also builds at the default effort and keeps
       the better: 2,014,547 um2 and 52.75% (2aacdac)
   * - ``make random-points``
     - the netlist of effort high leaves other registers to random cycles (the parity
       registers of words 0 to 3, syndrome bit 1 of word 2, bits 2 to 5 of
       write_total)
     - list and bad cases follow (f8b421f)
   * - ``make base-equivalence-cases``: the bad layout failed at an SRAM pin
     - syndrome bit 2 of word 0 is no register compare point of this netlist
     - the bad layout now breaks the xnor2 in front of word 0's parity register, a
       listed register (ca6d501)
   * - ``make eco``: 5 transitions over 0.75 ns at the slow corner after the hold round
     - the hold round put 239 buffers on long scan hops, such as a buf_1 over 738 um
       into u_return.macro_data[2]/SCD (0.941 ns)
     - a third round repairs transition at the slow corner (2 cells added, 4 resized),
       and the check times hold at the fast corner too (+0.062 ns); that check fails
       as it must with 0.26 ns of hold uncertainty (-0.138 ns) (c6ccb6b)
   * - ``make check-clocks`` and ``make eco-check-clocks``: clk skew 0.306 ns at the
       slow corner on sign-off's extraction (own target 0.25), in a full sign-off of A
       and B that otherwise passed (29 and 30 checks)
     - the write-data capture gate stood about 600 um west of its 160 registers, and
       its leaves came up to 0.22 ns after the clk mean with buf_16 already; after the
       second round of leaf sizing the latest leaf read 0.183 ns late on the global
       routes, against 0.163 ns before it
     - before the tree is built, each clock gate whose registers' median lies more than
       150 um away is moved there (205 gates): clk mean 1.87 ns against 2.21, skew
       0.183 ns, no leaf sized up (822faee)

With the gates moved, A's hold at the fast corner with B's 60 ps reads +0.041 ns, so
B's ECO adds no hold buffer. It resizes one cell for three nets over 0.75 ns at the slow
corner (A's worst reads 0.768 ns at _061856_/B) and routes those three nets again, and
its third round and checks find nothing more. B's DEF and GDS therefore differ from A's,
and sign-off's frozen check judges B: 6 of 6 items passed, 1 cell changed. The four
'tool:' rows that stood for that check on release 1.5's base, where B's ECO changed no
cell, are gone from signoff/pending, which is empty.

The clean run
-------------

Before the clean run, full sign-off runs of A and B with ``--record`` on the layout
before the clock gates were moved passed both (29 and 30 checks), and the own checks
then showed the clk skew above. After the fix the record's figures were renewed with
``--record`` on the checks that measure them, and we cloned commit b4e8824 into a fresh
folder with an empty build folder and ran ``make signoff`` with 8 threads (81 minutes).
It rebuilt A and B byte for byte against eco/base.sha256 and ended::

    build/signoff_steps/signoff-a.log: SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_steps/signoff-b.log: SIGNOFF PASS sussex_dmc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    failed steps: none
    open steps: none
    44 passed, 0 open, 0 failed

``signoff run --release`` of A and of B, from a clone of commit 876313c beside the lock on the same build, gave ``SIGNOFF PASS`` for both (A 30 checks, B 31, in 38 minutes side by side at 4 threads each). CI passed 10 of 10 steps on commit b4e8824 from a fresh clone with an
empty HOME in 14 minutes at 4 threads.

The coupling shares are in runs/coupling_039.txt: 0.6% on the clock trunks, 3.9% on the
leaves, 16.5% on the core reset tree, 26.8% on the scan_en tree and 32.9% on the nets of
the five worst setup paths, which now start at the late flags of the AXI slave
(u_axi_slave.critical_late_banks) and end at the timing unit's counters, since those
flags now take part in every read head's class.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, run 039
     - A
     - B
   * - setup WNS, slow, func and capture; typical; fast
     - +0.810; +2.040; +2.641 ns
     - +0.809; +2.040; +2.641 ns
   * - hold WNS, fast, typical, slow
     - +0.075, +0.154, +0.237 ns (40 ps)
     - +0.055, +0.134, +0.217 ns (60 ps)
   * - SRAM input hold, slow and fast
     - +0.238, +0.124 ns
     - +0.218, +0.104 ns
   * - clk to clk_ctl hold, fast
     - +0.077 ns (90 ps)
     - +0.057 ns (110 ps)
   * - worst core-net transition, slow
     - 0.768 ns of 1.0 (_061856_/B)
     - 0.674 ns of 0.75 (rebuffer11744/A)
   * - IR drop, worse rail; power, typical corner
     - 0.088% (1.05 mV); 55.71 mW
     - the same; 55.71 mW
   * - clk skew slow and fast; clk_ctl skew; clk_ctl against clk, slow and fast
     - 0.183, 0.134; 0.048; 0.020, 0.011 ns
     - the same trees
   * - SRAM clock lead, slow and fast; latest clk register
     - 0.451, 0.161; 1.969 ns
     - the same trees
   * - scan_en settle; core reset release
     - 2.476 of 3.5 ns; 2.404 of 6.0 ns
     - the same trees
   * - hold-buffer share
     - 1.48% (2,062 cells)
     - 1.48%
   * - equivalence tool, compare points
     - 4,640
     - passed (eco-equivalence)
   * - correlation, flow against sign-off, 100 worst endpoints
     - setup 14 ps, hold 1 ps
     - not compared
   * - hand-off views against flat timing
     - outputs within 5.7 ps, inputs within 0.5 ps
     - outputs within 5.9 ps (eco-views)
   * - global route; detailed route
     - 8 gcell edges 8 tracks over the adjusted capacity, each with free tracks; 0
       violations
     - the same layout, 3 nets routed again

Setup rose from release 1.5's +0.668 ns to +0.810 ns, 0.41 ns over the goal, and
power rose from 55.51 to 55.71 mW, under the 60 mW goal. Hold at the fast corner rose
from +0.044 to +0.075 ns in A.

Not run or not checked here: the probes of RF17, RF18 and RF20, which stay outside the
bench; the workload run of seed 23, which fails its
floor as before; and the ``--release`` runs of the metal revisions, which stay at release
1.3's commit.
