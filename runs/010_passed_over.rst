010: placement with the passed-over rule between queue heads
============================================================

A bench probe found a normal read to the rank other than that of the last CAS waiting
584 to 700 cycles behind a stream of row hits, because the scheduler prefers the last
CAS's rank within a class and the queue's own passed-over rule never saw the read passed
over. RTL commit eb4f02b gives every queue head a count of the first CAS commands of its
own or lower class picked while it waits; at 16 it goes first within its class and its
row hit stops their CAS commands to the other rank or direction. The same probe then
measured 75 to 88 cycles. The count is worked a cycle late from the registered pick, so
the pick stays as short as in run 008.

=============================  ========  ========
Figure                         Run 008   Run 010
=============================  ========  ========
RTL commit                     874a096   eb4f02b
Cells after synthesis          53581     56763
Setup WNS (ns)                 +0.048    +0.083
Setup TNS (ns)                 0.0       0.0
Hold WNS (ns)                  -0.459    -0.456
Failing hold endpoints         98        143
Cells and SRAMs (um2)          2253206   2294375
Die (um)                       1451 x    1463 x
                               2902      2926
Utilization at floorplan       52.6%     52.4%
=============================  ========  ========

::

    setup WNS 0.083 ns, TNS 0.0 ns (slow corner)
    hold WNS -0.456 ns, TNS -22.5 ns (both corners; the SRAM inputs need most at the slow one)
    failing setup endpoints 0, hold endpoints 143

Every sign-off bench run passed on the new RTL, and the mutants check gave 26 of 30 and
17 of 20. The bench then took the case in (bench commit 4329953): ``+test=queues`` puts a
normal row hit to rank 1 against a stream of rank-0 row hits once per bank, and checks it
against the bound that the specification derives, 81 cycles at the reset t_rank plus the
read's own bank timing. Its longest wait was 79 cycles, with seeds 1 to 40. The same run
failed, as it should, with the limit set to 20 in a throwaway copy. Hold was not repaired at this stage; clock tree, routing
and extraction were not run.
