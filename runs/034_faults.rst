034: faults of release 1.3 and the new base
===========================================

Six faults were found in the RTL that release 1.3 ships (rtl/ with the change of A1 and
B1). None can be mended from spare cells alone: the mends add registers to the AXI
slave, the scheduler and the control registers, and new select logic to the R sender.
The RTL therefore takes the change of A1 and B1 into rtl/ and tb/ (ebda97b), the faults
are mended there, and A and B are laid out again as a new base. The metal revisions
and their scripts stay in the tree for release 1.3's commit aded8d1.

Tests before and after
----------------------

Each fault has a test in the bench, written from the specification and the interface.
The critical run ends with the five directed scenarios after a core reset, since
sign-off takes at most twelve bench runs. On release 1.3's RTL with the new bench, in
the four-state simulator, the critical run ends with these lines, among others::

    ERROR: rtl/dmc_return.sv:809: [ProcAssertFail] concurrent assertion failed   (17 times)
    ERROR bench: cycle 29238: long read round trip (rd_lat 3, PHY delay 30): 24 scoreboard errors, R beats did not carry their own line's data
    ERROR bench: cycle 36653: long read round trip (rd_lat 15, PHY delay 13): 16 line reads without their R beats
    ERROR bench: cycle 52056: critical drain: 0 lines written to the DRAM in 15000 cycles with every read critical, at least 240
    ERROR bench: cycle 53262: critical read A to an idle bank (rank 0 bank 5 row 601): first read CAS 41 cycles after its AR handshake, limit 40, behind critical read B of a line with 7 queued writes
    ERROR bench: cycle 55329: critical first: normal line (ID 2) started on R in cycle 55321, before the critical line (ID 3) in cycle 55325, both read CAS commands by cycle 55081
    ERROR bench: cycle 58874: critical at port: 10 of the ten lines not written to the DRAM 3000 cycles after their B, with a critical read waiting at the AR port
    ERROR bench: cycle 58874: critical at port: rank 0 got 23 refreshes where 30 fell due in 3000 cycles (t_refi 100), 7 owed at the end, at most 2

The wait of the read to the idle bank depends on the phase of the writes, so the
scenario places A's handshake 1 to 6 cycles after B's. On release 1.3's RTL the gaps give
40, 41, 40, 38, 38 and 38 cycles. On the mended RTL all twelve runs pass in both
simulators, and the scenarios print, for example::

    critical_drain: 2154 reads and 1124 writes offered, 1100 lines written to the DRAM in 15000 cycles, longest B wait 132 cycles, 221 critical reads measured, longest 36 cycles beyond own bank timing
    critical_idle_bank: longest first read CAS of A 32 cycles after its AR handshake
    critical_at_port: rank 0, 30 refreshes fell due and 30 went in 3000 cycles, 0 owed at the end

The sixth fault is structural. With the crossing rows of rst_n and rst_ctl_n narrowed to
the synchronizer flops that their reason names, sign-off's crossing check fails on
release 1.3's RTL::

    fail reset/rst_n#2: rst_n to u_csr.u_core_reset_control.stage_first: stage 2 of 3 (u_csr.u_core_reset_control.stage_second) must feed one flip-flop of its own clock and nothing else, and feeds u_csr.clear_request, u_csr.command_request, u_csr.ctrl_enable and 14 more

With the write channel deciding on clk_ctl copies of the core's state it passes, 8 of 8
items. The check reads clk_ctl as part of clk's domain, so it sees the synchronizer's
fan-out but not the clk flops that rst_n clears and the control side reads. Those now
reach write_go and write_error only through the copies, which was read in the RTL and is
not checked by any tool.

Found on the way
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - what failed
     - cause
     - fix
   * - sign-off's design check, on a thirteenth bench run
     - sign-off takes at most twelve bench runs
     - the directed scenarios end the critical run (f121986)
   * - the random run of seed 8 in Verilator: a critical read 41 cycles after its
       handshake
     - with a read only offered at the AR port no longer holding refresh off, a refresh
       picked in the cycle before the handshake goes on, and t_rfc 33 and t_rcd 5 lie
       above their reset values; the bench allowed nothing for that, which the
       specification does
     - the bench measures the bound as the specification states it (fdae602)
   * - sign-off's crossing check on the first new layout: a lockup latch loads
       u_csr.u_control_reset_core.stage_first
     - the stitching kept synchronizer stages off the end of a chain but not off the end
       of a clock's part of it, and that synchronizer was not among the stages named
     - neither end may be a synchronizer stage, and the floorplan check fails a hand-over
       after one (93d1db8); the bad case tests/cases/bad_scan_hand_over.tcl fails it
   * - the floorplan check: utilization 53.09% against 52% with a point either way
     - the R sender's mend gave each class its own start slot, which with its
       comparators and selects cost 12,962 um2 in synthesis
     - both classes share one start slot (8a76371)

Synthesis of the R sender's forms, everything else as in 8a76371:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - R sender
     - cells
     - area (um2)
     - synthesis estimate of the worst slack (ns)
   * - release 1.3 (round robin, no class)
     - 57,685
     - 2,015,208
     - 0.075
   * - a start slot a class, four trees
     - 58,726
     - 2,028,170
     - 0.111
   * - class chosen before two trees, one start slot chosen by class
     - 58,095
     - 2,023,647
     - 0.170
   * - class chosen before two trees, two start slots
     - 57,833
     - 2,021,520
     - 0.136
   * - class chosen before two trees, one shared start slot
     - 57,187
     - 2,016,021
     - 0.167
   * - four trees, one shared start slot (taken)
     - 57,318
     - 2,016,052
     - 0.175

The estimate moves by about 0.1 ns from run to run, so it only showed that no form was
far worse. The shared start slot keeps the class choice after the trees.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - layout (flow's routed report, slow corner setup, fast corner hold)
     - floorplan utilization
     - setup (ns)
     - hold (ns)
     - crossings
   * - release 1.3's RTL with the change of A1 and B1 (ebda97b)
     - not measured
     - +0.710
     - +0.048
     - not run
   * - the mends, first layout
     - 53.09%
     - +0.541
     - +0.076
     - fail (lockup latch)
   * - with the stitching mended
     - 53.09%
     - +0.606
     - +0.049
     - pass
   * - with the shared start slot (8a76371, 93d1db8)
     - 52.79%
     - +0.885
     - +0.042
     - pass

On the last layout the B-stepping ECO is no longer empty. At the fast corner with 60 ps
of hold uncertainty, sign-off's extraction of A reads hold at +0.013 ns, and the ECO adds
180 hold buffers and resizes 3 cells (hold +0.073 ns), with no cell moved and 338 nets
routed again; setup stays +0.885 ns at the slow corner. B's layout therefore differs
from A's, and its frozen check measures it again.

A first ECO stopped before routing. Its copy of sign-off's SPEF without the touched nets
compared the layout's names, which keep the backslashes of bracketed register nets,
with the extraction's names without them, and missed 17 nets. Both sides are now
compared without escapes (28ca78c).

Sign-off with ``--record`` renewed both rows of runs/signoff.csv on these layouts, at 5
threads each, side by side (49 minutes each)::

    SIGNOFF PASS sussex_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sussex_dmc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

B's frozen check passed 6 of 6 items, so the four 'tool:' rows of B left the pending
list, which is now empty.
