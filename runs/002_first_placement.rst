002: first placement at RQ_DEPTH 4
==================================

The first run of the flow on the whole design (RTL of commit 7ee6bc2, depth 4) went
through floorplan, scan swap, global placement with stitching, repair of slew, load and
fanout, and detailed placement. It took under 30 seconds on 8 threads.

Floorplan
---------

The outline came out at 1483 x 2966 um (core 1462.6 x 2944.6 um) for 2235460 um2 of cells,
scan flops and SRAMs, 51.9% of the core. The 11 SRAMs stand in one column against the east
core edge with 50 um channels under their pins, and 12650 flops were swapped for scan
flops. After placement the cells and SRAMs fill 55.0% of the core (2367356 um2, 75925
instances). Detailed placement moved cells 2.1 um on average and 94 um at most.

The first power grid had Metal5 straps across the whole core beside the TopMetal1 straps.
The grid builder stopped with Metal1 rails left without vias between the Metal5 straps
("unable to repair all channels"), since both layers run horizontally. The rails now join
TopMetal1 directly, and Metal5 straps run only over the SRAMs, where they cross the
upright Metal4 supply pins. Both supplies pass the connectivity check.

Scan
----

Eight chains of 1581 or 1582 flops were stitched by location, with 3 lockup latches
where a chain passes from clk to clk_ctl. No chain ends on a reset synchronizer stage.

Timing
------

::

    setup WNS -2.748 ns, TNS -5266.5 ns (slow corner)
    hold WNS -0.518 ns, TNS -16.6 ns
    failing setup endpoints 3371, hold endpoints 108

=================  =======  ======  ============================================================
Group              Slack    Levels  Worst path
=================  =======  ======  ============================================================
clk                -2.748   72      g_bank[4].u_read_queue.valid[2] to u_timing.open_row[89]
clk                -2.271   73      u_scheduler.phase[1] to g_bank[4].u_write_queue.passed[18]
reset recovery     -0.655   49      rst_n through the test bypass to u_wdata_path.dfi_wrdata[140]
clk_ctl            +2.306   12      scan_en to u_csr.s_axil_rdata[31]
=================  =======  ======  ============================================================

The clk paths are the single-cycle pick: a queue head's valid bit or the scheduler's phase,
through the choice among 16 heads, into the open-row registers of the timing unit and the
passed-over counters of every queue. At 72 to 81 levels they need RTL work before any
repair can close them. The reset paths run through a buffer tree of about 48 levels that
only the slew and fanout repair has built so far, and timing repair has not run yet. Hold
misses sit at the SRAM data inputs of the read buffer with ideal clocks, where the macro
asks most hold at the slow corner (the report then printed the hold line under the fast
corner's name, which run 003 corrects).
One SRAM output (u_wbuf_lane2 B_DOUT[27]) carries 0.07 pF against its 0.06 pF limit.

Not checked
-----------

No clock tree, global or detailed routing was run, so there is no routing overflow, DRC
or extracted timing. The read buffer SRAMs were found by a command-line pattern for this
run, since their instance names do not yet carry the numbers 0 to 3.
