008: setup closed at placement by shortening the pick
=====================================================

Run 006 missed setup by 0.957 ns at placement. Four RTL changes, each judged by a full
``make place`` at depth 2, brought the placed design to a positive slack on commit 874a096.
The figures are at the slow corner with placement wires, ideal clocks and the scan flops in.

=====  =======  =======  =======  ===========================================================
Run    RTL      WNS ns   TNS ns   Worst path
=====  =======  =======  =======  ===========================================================
006    7f73ee9  -0.957   -593.6   AR input register, line check, critical flag, pick, write
                                  queue pair flags
1      ebd14db  -0.696   -33.4    return path slot to the u_rtag enable
2      add9ab2  -0.089   -0.6     critical wait count to the rank write counter
5      82ddb89  -0.117   -0.4     reset recovery; clk paths +0.101
7      874a096  +0.048   0.0      u_timing.bank_open to u_timing.activate_rank_ok, 45 cells
=====  =======  =======  =======  ===========================================================

The cause was the critical read flag, built from the AR input register's line check and
QoS compare and fed into the refresh request, which gates every head. The flag is now a
register loaded from the port. The pick was three reductions over the 16 heads in a row
(class, secondary order, lowest index); every pair of heads is now ranked ahead of time,
and a ready head is picked when no ready head ranks above it. The picked head's fields are
gathered by AND-OR, the read and write issue registers each take only their own direction's
heads, the refresh request is a register loaded from the next values of its terms, and
BREADY only selects between two precomputed slot-room results.

::

    Synthesis: 53592 cells, 11796 registers
    setup WNS 0.048 ns, TNS 0.0 ns (slow corner)
    hold WNS -0.459 ns, TNS -15.5 ns (both corners; the SRAM inputs need most at the slow one)
    failing setup endpoints 0, hold endpoints 98

Every bench run passed after each change, in Verilator through the sign-off command and in
the four-state simulator, and a sweep of 39 more runs (other seeds) gave logs identical to
those of the RTL before the changes, cycle counts included. Two runs of that sweep
(``+test=workload`` with seeds 21 and 23) fail on the bench's own minimum sample of
critical reads, with the old RTL too. That is a bench matter and stays listed.

Two things remain weak. The clock paths move by 0.2 to 0.3 ns between placements, so the
0.048 ns is no firm margin before the clock tree and routing. The reset recovery path from
rst_n moved between -0.68 and +0.78 ns from run to run, as the flow buffered the reset net
in a chain of up to 40 buffers across the die; the reset net needs its own buffer tree in
the flow. Hold was not repaired at this stage.
