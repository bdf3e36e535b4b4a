005: placement after the timing unit's precomputed ready flags
==============================================================

The RTL of commit 236f207 builds the timing unit's next ready flags from zero tests of
its counters and their loads, so that the pick only selects among registered flags. The
flow ran again at depth 4 with unchanged settings, through detailed placement.

Synthesis now estimates the clock met at every depth:

==========  ======  =======  ===============  =====  ==============  =====================
RQ_DEPTH    Cells   Buffers  Without buffers  Flops  With SRAMs um2  Estimate
==========  ======  =======  ===============  =====  ==============  =====================
2           51461   2060     49401            11538  1937330         met, 0.05 ns to spare
4           54195   1988     52207            12266  1994088         met, 0.10 ns to spare
6           58462   2534     55928            13026  2063313         met, 0.02 ns to spare
==========  ======  =======  ===============  =====  ==============  =====================

::

    setup WNS -0.250 ns, TNS -8.8 ns (slow corner)
    hold WNS -0.446 ns, TNS -19.5 ns (both corners; the SRAM inputs need most at the slow one)
    failing setup endpoints 121, hold endpoints 137

=============================  ========  ========
Figure                         Run 003   Run 005
=============================  ========  ========
Setup WNS (ns)                 -0.896    -0.250
Setup TNS (ns)                 -413.5    -8.8
Failing setup endpoints        1556      121
Levels on the worst clk path   55        48
Reset recovery, worst (ns)     +0.379    +0.993
Cells and SRAMs (um2)          2344505   2301366
=============================  ========  ========

=========  =======  ======  ================================================================
Group      Slack    Levels  Worst path
=========  =======  ======  ================================================================
clk        -0.250   48      u_scheduler.batch_bank_only to u_timing.g_rank[0].write_count[2]
clk        -0.241   54      u_scheduler.batch_bank_only to u_scheduler.second_row[11]
clk        -0.225   49      u_scheduler.batch_bank_only to u_timing.g_rank[0].read_count[3]
reset      +0.993   29      rst_n through the test bypass to g_bank[0].u_read_queue.passed[0]
clk_ctl    +2.512   11      scan_en to u_csr.t_rtp[3]
=========  =======  ======  ================================================================

The remaining setup misses, 3.4% of the period, all start at the scheduler's batch flag
and run into the rank counters of the timing unit and the second-CAS row register. They
are within reach of timing repair, which has not run at this stage. Hold misses lie at the
data inputs of the read buffer SRAMs (0.45 ns at the slow corner, 0.18 ns at the fast
one) with ideal clocks, for the repair after the clock tree.

The outline came out at 1462 x 2924 um, 52.0% at the floorplan, with 12266 scan flops in
8 chains and 3 lockup latches. No clock tree, routing or extraction was run.
