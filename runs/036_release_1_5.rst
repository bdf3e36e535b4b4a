036: release 1.5
================

Three faults were found in the RTL of release 1.4. Each mend changes registers or the
scheduler's pick, which no spare group can build, so A and B are laid out again as new
masks. The metal revisions' scripts and patches stay in the tree for release 1.3's commit
aded8d1.

Tests before and after
----------------------

Each fault has a test written from the specification, and each fails on release 1.4's
RTL (commit 5e44f66). Two are directed scenarios at the end of the critical run, since
sign-off takes at most twelve bench runs. On release 1.4's RTL, in the four-state
simulator, the critical run ends with these lines, among others::

    ERROR bench: cycle 47608: critical read A to an open row (rank 0 bank 4 row 700): first read CAS 42 cycles after its AR handshake, limit 40, behind critical read B of rank 1 in the same bank queue 4 cycles earlier
    ERROR bench: cycle 52393: critical read A to an open row (rank 0 bank 4 row 700): first read CAS 44 cycles after its AR handshake, limit 40, behind critical read B of rank 1 in the same bank queue 5 cycles earlier
    read_rate_round_trip: round trip 24 cycles, 94.6% of one line per 4 cycles
    ERROR bench: cycle 83497: read rate at a round trip of 24 cycles (rd_lat 3, PHY delay 21): 946 lines in 4000 cycles, at least 968
    ERROR bench: cycle 89208: read rate at a round trip of 25 cycles (rd_lat 3, PHY delay 22): 919 lines in 4000 cycles, at least 968

``critical_other_rank`` runs 20 positions in a drain in bank 4, where 3 fail in the
four-state simulator and 2 in Verilator (41 to 44 cycles), and 10 cases in bank 1 with
A in the queue's first entry and t_rp and t_rcd at 15, which all fail (46 to 56 cycles).
``read_rate_round_trip`` fails at round trips of 24 to 27 cycles (94.6% down to 86.7%).
On the mended RTL both pass, and the critical run prints, for example::

    critical_other_rank: longest first read CAS of A 24 cycles after its AR handshake
    read_rate_round_trip: round trip 27 cycles, 97.4% of one line per 4 cycles
    read_rate_round_trip: information, round trip 55 cycles, 97.4% of one line per 4 cycles
    read_rate_round_trip: information, round trip 56 cycles, 96.0% of one line per 4 cycles

The full rate holds to a round trip of 55 cycles, as the count in the specification's
section Read path gives (a line holds its entry for the round trip plus 7 cycles, and 16
entries less the one that the hold needs free cover 60 cycles at one line every 4).

The third fault cannot be shown in simulation. ``make reset-crossings`` lists every
register whose next state reads a register that the control reset's synchronizer clears
asynchronously, and compares the list with scripts/reset_crossings.tsv. On release 1.4's
RTL::

    reset crossings: u_csr.dfi_init_start (clk) reads the link and is not listed in scripts/reset_crossings.tsv
    reset crossings: u_csr.enable_core (clk) reads the link and is not listed in scripts/reset_crossings.tsv
    reset crossings: u_csr.ctrl_accept is listed in scripts/reset_crossings.tsv and does not read the link
    reset crossings: FAIL, 3 differences from scripts/reset_crossings.tsv

and on the mended RTL::

    reset crossings: PASS, 11 registers read u_csr.link_ready, each listed in scripts/reset_crossings.tsv

Found on the way
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - what failed
     - cause
     - fix
   * - random run of seed 7 hung once CTRL reached the core a cycle later
     - the DDR2 model left dfi_phyupd_req high for good when the bench turned its update
       generator off during an update, and the controller rightly held every command
     - the model finishes an update in progress (607df90)
   * - floorplan utilization 53.03%, outside 52 +/- 1
     - synthesis took the late write stop, written as a term of its own, at about
       10,000 um2 more (2,025,977 against 2,016,052 um2 for release 1.4's RTL)
     - the same function written as a widened hit condition of the existing stop loop,
       2,019,007 um2 and 52.93% (1865b89)
   * - sign-off's electrical check, s_axi_bready meeting logic with no buffer
     - placement turned the port's input buffer into an inverter, and repair after the
       clock tree folded it into the NAND behind it
     - the cell behind each input port and the driver of each output port of the three
       interfaces are kept from repair after the tree, 923 cells (e71ff6d)
   * - ``make check-clocks``: clk skew 0.253 ns (0.25) and SRAM clock lead 0.918 ns at slow
       (0.3 to 0.8)
     - the register tree came about 0.17 ns later than release 1.4's, and the leaves
       under the R output queue's first gate, whose registers spread over 650 um, stayed
       0.155 ns late at buf_16
     - buffers ahead of the SRAM branch up to a lead of 0.6 ns (3 buffers), and a late
       leaf at buf_16 passes its size step up the tree (d90c5d4): skew 0.202 ns, lead
       0.543 ns
   * - sign-off's mutants: survivor 7 (bank 1's read queue with the readiness of entry
       0 inverted)
     - the bench tried the new queue rule in bank 4 only
     - bank 1 cases of ``critical_other_rank``, which fail 6 of 10 on the mutant in both
       simulators (38d9505)
   * - ``make random-points``
     - sign-off's RTL check leaves a different pair of syndrome registers to random
       cycles on this layout, and another layout of the same RTL gave another pair
     - list, bad cases and the routed base equivalence's bad layout follow this layout's
       list (81387ac)

B's ECO adds, resizes and moves no cell on this base: the ECO reads A's hold at the fast
corner with 60 ps as +0.024 ns and no net over 0.75 ns. B's DEF and GDS therefore equal
A's, and sign-off's frozen check stops with "frozen.start is the final layout itself", as
on release 1.3's base. It was tried again with sign-off 1.6d and stays listed as a fault
of the command, with the goals and the record figure that only that check measures
(four 'tool:' rows of signoff/pending). ``make metal-check-sums`` stands in: it finds B's
sums equal to A's.

The clean run
-------------

We cloned commit 4047737 into a fresh folder with an empty build folder and ran ``make
signoff`` with 8 threads (91 minutes). It rebuilt A and B byte for byte against
eco/base.sha256 and ended::

    build/signoff_steps/signoff-a.log: SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_steps/signoff-b.log: SIGNOFF OPEN sussex_dmc-eco (not signed off): 27 passed; open: frozen, goals, record; not applicable: lock, rebuilt, levels, faults
    failed steps: prove-queue prove-queue-cases coupling
    open steps: signoff
    39 passed, 1 open, 3 failed

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - step
     - cause
     - fix
   * - prove-queue, prove-queue-cases
     - the proof's script counts the assertion cells of dmc_return before it takes off
       the module's own, and the line queue added two, so the proof stopped before any
       property was tried
     - the count is 11 (de76352)
   * - coupling
     - repair put a buffer between the core reset synchronizer's last stage and the
       test_mode bypass, and the walk took the buffer's own output pin for a second gate
     - only input pins count, and a bad case with a NAND beside the bypass still fails
       (9994e18)

Neither commit changes a file that the layout or sign-off reads. In the same build, at
commit 9994e18, the steps passed::

    queue proof: PASS, pointers <= 2 and count <= 3 from reset, for all inputs
    tests/cases/queue_read_wrap.patch: fails as it must (Assert failed in dmc_return: u_queue_check.read_pointer_range)
    tests/cases/coupling_share_reset_second_gate.v: fails as it must (the flops of u_core_reset feed 2 gates)

The coupling shares are in runs/coupling_036.txt: 0.6% on the clock trunks, 3.9% on the
leaves, 15.7% on the core reset tree, 24.7% on the scan_en tree and 20.1% on the nets of
the five worst setup paths, which now start at s_axi_rready.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, run 036
     - A
     - B (A's layout at B's limits)
   * - setup WNS, slow, func and capture; typical; fast
     - +0.668; +1.832; +2.497 ns
     - the same
   * - hold WNS, fast, typical, slow
     - +0.044, +0.137, +0.111 ns (40 ps)
     - +0.024, +0.117, +0.091 ns (60 ps)
   * - SRAM input hold, slow and fast
     - +0.111, +0.044 ns
     - +0.091, +0.024 ns
   * - clk to clk_ctl hold, fast
     - +0.074 ns (90 ps)
     - +0.054 ns (110 ps)
   * - worst core-net transition, slow
     - 0.722 ns of 1.0 (rebuffer22445/A)
     - 0.722 ns of 0.75
   * - IR drop, worse rail; power, typical corner
     - 0.085% (1.02 mV); 55.51 mW
     - the same
   * - clk skew slow and fast; clk_ctl skew; clk_ctl against clk, slow and fast
     - 0.202, 0.164; 0.030; 0.078, 0.007 ns
     - the same trees
   * - SRAM clock lead, slow and fast
     - 0.543, 0.204 ns
     - the same trees
   * - scan_en settle; core reset release
     - 2.871 of 3.5 ns; 2.675 of 6.0 ns
     - the same trees
   * - hold-buffer share
     - 1.80% (2,561 cells)
     - the same
   * - equivalence tool, compare points
     - 4,642
     - passed (eco-equivalence)
   * - correlation, flow against sign-off, 100 worst endpoints
     - setup 10 ps, hold 1 ps
     - not compared
   * - hand-off views against flat timing
     - outputs within 8.3 ps, inputs within 0.9 ps
     - passed (eco-views)
   * - global route; detailed route
     - 4 gcell edges 4 tracks over the adjusted capacity, each with free tracks; 0
       violations
     - the same layout

Setup fell from release 1.4's +0.884 ns to +0.668 ns, still 0.27 ns over the goal. The
worst path, in sign-off's report and the flow's routed report alike, runs from the
s_axi_rready port to u_return.slot_next[2]. On the layout before the clock-tree mends it
was the pick loop, from a read queue's head_critical to a rank's write counter, at
+0.645 ns. The SRAM clocks come later
against the registers (lead 0.543 against 0.699 ns), so hold at the SRAM inputs is now
the worst hold and the hold-buffer share rose from 1.14% to 1.80%.

``signoff run --release`` of A, from a clone of 9994e18 beside the lock whose build folder
was run 036's, at 6 threads (30 minutes)::

    SIGNOFF PASS sussex_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

B's release run was not made, since its four 'tool:' rows are open items. CI (``.ci/run``
from a fresh clone of 4047737 with an empty HOME, 4 threads) passed 9 of 9 steps in 15
minutes, with mutants 27 of 30 and 17 of 20.
