006: placement at RQ_DEPTH 2 after the critical read changes
============================================================

RQ_DEPTH was set to 2, the depth whose synthesis comes nearest the planned 31,000 cells
(51,461 cells at 2, 54,195 at 4, 58,462 at 6 in run 005's synthesis). The bench at depth 2
gave a sustained rate of 83% in ``+test=workload +seed=1`` and 80 to 81% at seeds 11 to 13,
against the goal of 80%. The flow ran through detailed placement with unchanged settings
on RTL commit 7f73ee9.

::

    Synthesis: 52892 cells, 1959580 um2 with the SRAMs
    setup WNS -0.957 ns, TNS -593.6 ns (slow corner)
    hold WNS -0.418 ns, TNS -12.8 ns (both corners; the SRAM inputs need most at the slow one)
    failing setup endpoints 1348, hold endpoints 106

=============================  ========  ========
Figure                         Run 005   Run 006
=============================  ========  ========
RQ_DEPTH                       4         2
Setup WNS (ns)                 -0.250    -0.957
Setup TNS (ns)                 -8.8      -593.6
Failing setup endpoints        121       1348
Hold WNS (ns)                  -0.446    -0.418
Cells and SRAMs (um2)          2301366   2258303
=============================  ========  ========

The worst path now starts at the AR input register (``u_axi_slave.ar_addr_q``), runs
through the line check and the critical-read flag that holds off a refresh or a batch,
then through the pick into the write queues' pair flags, ``u_timing.open_row`` and the
scheduler's command registers, about 60 cells. It came with the RTL changes between the
two runs that let a critical read still in the AR path hold off refresh and batches. The
depth change alone does not explain it, because the pick has the same 16 heads at both
depths. The fix belongs in the RTL: the flag must come from registered state a cycle
earlier, so that the pick loop starts at registers of its own.

The sign-off mutants check ran on the same RTL and bench for the first time: 23 of 30
drawn mutants were caught (at least 26 needed), and the control group passed. The seven
survivors sit in the read-queue row-hit and passed-over logic, the write-queue ordering
guard, a write tag bit, the AXI slot-free condition and the precharge guard between ranks.
They need better tests.

Clock tree, routing and extraction were not run.
