001: synthesis at RQ_DEPTH 2, 4 and 6
=====================================

The RTL of commit 7ee6bc2 was synthesized at the slow corner three times, with RQ_DEPTH
passed as a parameter of the top and the RTL unchanged. Every RTL register keeps its own
flop, the wrappers' clock gates stay, and scan flops are left to the layout. Areas count
cells and the 11 SRAMs (981441 um2).

==========  ======  =======  ===============  =====  ===========  ==============  ===============
RQ_DEPTH    Cells   Buffers  Without buffers  Flops  Clock gates  Cell area um2   With SRAMs um2
==========  ======  =======  ===============  =====  ===========  ==============  ===============
2           54093   2776     51317            11882  197          1006808         1988249
4           56774   3190     53584            12650  213          1059732         2041172
6           60796   3315     57481            13482  229          1132620         2114061
==========  ======  =======  ===============  =====  ===========  ==============  ===============

Every depth lies far above the planned 31,000 cells and 8,600 flops: the queues, slot
state and the per-bank timing counters hold about 12,000 register bits at the smallest
depth. Depth 2 comes nearest the plan, and each step of two entries a bank adds about
800 flops and 3,000 cells. The sign-off ceiling of 62,000 cells holds at all three.

Synthesis estimates the clock missed at every depth (1.5 to 2 ns at 7.299 ns), on the
single-cycle pick: the latest paths run from the read and write queue heads through the
scheduler to the timing unit's open-row and counter registers. The choice of depth is
left to the throughput measurement. The flow was run at depth 4 (run 002).
