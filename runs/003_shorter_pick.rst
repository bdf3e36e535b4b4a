003: placement after the shorter scheduler loop
===============================================

Run 002 showed the single-cycle pick 2.7 ns over the period at 72 to 81 levels. The RTL of
commit b4cbaba registers the timing unit's ready flags, gives each bank its own command
strobe and picks in two flat levels. The flow ran again at depth 4 with unchanged
settings, through detailed placement.

Synthesis now estimates the clock missed by 0.07 ns at depth 4, against 1.98 ns before.
The counts per depth moved little:

==========  ======  =======  ===============  =====  ==============  =====================
RQ_DEPTH    Cells   Buffers  Without buffers  Flops  With SRAMs um2  Estimate
==========  ======  =======  ===============  =====  ==============  =====================
2           52477   1972     50505            11922  1964991         met, 0.02 ns to spare
4           56047   2443     53604            12690  2029861         missed by 0.07 ns
6           60086   2421     57665            13522  2102762         missed by 0.19 ns
==========  ======  =======  ===============  =====  ==============  =====================

::

    setup WNS -0.896 ns, TNS -413.5 ns (slow corner)
    hold WNS -0.489 ns, TNS -15.8 ns (both corners; the SRAM inputs need most at the slow one)
    failing setup endpoints 1556, hold endpoints 96

=============================  ========  ========
Figure                         Run 002   Run 003
=============================  ========  ========
Setup WNS (ns)                 -2.748    -0.896
Setup TNS (ns)                 -5266.5   -413.5
Failing setup endpoints        3371      1556
Levels on the worst clk path   72        55
Reset recovery, worst (ns)     -0.655    +0.379
Cells and SRAMs (um2)          2367356   2344505
=============================  ========  ========

=========  =======  ======  ===============================================================
Group      Slack    Levels  Worst path
=========  =======  ======  ===============================================================
clk        -0.896   55      u_timing.open_row[87] to u_timing.write_rank_ok[0]
clk        -0.872   54      u_timing.open_row[87] to u_timing.read_rank_ok[0]
clk        -0.826   44      u_timing.open_row[202] to u_timing.read_rank_ok[1]
clk        -0.768   42      u_timing.open_row[202] to g_bank[0].u_write_queue.passed[23]
reset      +0.379   32      rst_n through the test bypass to g_bank[2].u_read_queue.head[31]
clk_ctl    +1.965   17      scan_en to u_csr.s_axil_rresp[1]
=========  =======  ======  ===============================================================

The worst paths now start at the open-row registers and end in the rank-ready flags of the
timing unit and the passed-over counters of the queues. They need about 0.9 ns, or 12% of
the period, before timing repair, which has not run at this stage. The worst hold misses
are at the read buffer SRAM data inputs (0.49 ns at the slow corner, 0.19 ns at the fast),
for the repair after the clock tree. One SRAM address pin (u_rbuf_word of slot 2, B_ADDR[1])
sees a 0.71 ns slew against its 0.6 ns limit.

No clock tree, routing or extraction was run.
