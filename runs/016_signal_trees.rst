016: designed buffer trees for scan_en and the resets
=====================================================

On the layout of run 013, scan_en reached its 12,137 loads (11,940 scan flops and 197
clock gates) through 2,249 buffers and inverters up to 21 deep, and the synchronized
core reset reached its 8,563 loads through 1,622 buffers up to 22 deep. Neither tree was
planned. Synthesis leaves each as one net, and the flow's repair split it by fanout and
slew, at placement and again after the clock tree. Sign-off holds scan_en by case
analysis in every mode, so nothing timed its arrival at the SCE pins.

The flow now tears these nets down before global routing and builds each as a tree
(``flow/signal_trees.tcl``). The loads are grouped by place into groups of at most 8,
each with a buffer at its centre, level by level up to a root at the scan_en port or
beside the reset synchronizer's bypass gate. A group never spans a macro, wires longer
than 800 um get repeaters, and the buffers grow from their starting sizes until every
pin sees 0.3 ns or less on the flow's estimates. A net that still misses that with the
largest buffer gets a repeater halfway to each slow load. The clock gates' scan enables
have a branch of their own, two levels shorter, because the gates take their clock up
to 1.04 ns before the registers. Every tree cell and net is dont_touch, so the repair
after global routing leaves them as they are. The control reset (u_ctl_reset, 45
clk_ctl registers) is built the same way.

Three tries came before this one, all on the frozen RTL and outline. Sized only to
0.3 to 0.4 ns, with buf_1 leaves, the stages took 0.35 to 0.45 ns each and scan_en
settled no sooner than before (3.355 ns against 3.245 ns), so the buffers now start at
buf_2 for leaves, buf_4 a level up and buf_16 above and on repeaters. Groups cut only by
count put loads above and below a macro together, and the estimates route round the
macro; those nets could not meet the transition, so a cut now follows the macro first.
Built at global placement as well as before routing, the trees changed the placement
that the clock tree starts from. The clk tree came out a level deeper and 130 to 150 ps
later, and the SRAM clock lead reached 0.913 ns against 0.8 (``make check-clocks`` on
the sign-off extraction of that build, which was overwritten since). Built once, before global routing, the clock tree is the
same as run 013's (latency 2.168 to 2.285 ns at the clock-tree step in both).

The layout was rebuilt with ``make layout THREADS=4`` from commit 61fcd67, and the
sign-off groups ran on it with ``signoff run signoff/sussex_dmc.toml --only
parasitics,slack,electrical -j 4 --out build/signoff_trees``. The own figures below come
from that run's extraction at the slow corner.

Before and after
----------------

``make check-trees SPEF_DIR=build/signoff_trees/parasitics THREADS=4``:

::

    tree            sinks  cells  depth  fanout  latest ns  budget ns   slew ns  slack ns
    scan_en         12137   1781     11       8      2.402      3.500     0.283     2.281
    u_core_reset     8563   1244      8       8      2.287      6.000     0.277     4.450
    u_ctl_reset        45      8      3       8      1.127     13.300     0.221    12.893
    Tree check: passed

The same check on a copy of run 013's routed layout, with full5's extraction
(``make layout-script SCRIPT=flow/check_trees.tcl`` with ``SIGNOFF_MODE=func
CLOCK_TREE_BUILT=1 SPEF_DIR=build/signoff/full5/parasitics SPEF_CORNERS="slow
slow_1p08V_125C"``):

::

    tree            sinks  cells  depth  fanout  latest ns  budget ns   slew ns  slack ns
    scan_en         12137   2249     21       8      3.245      3.500     0.431     1.441
    FAIL: scan_en is 21 cells deep, over 12
    u_core_reset     8563   1622     22       8      4.845      6.000     0.389     1.907
    FAIL: u_core_reset is 22 cells deep, over 12
    u_ctl_reset        45     18     10       8      2.282     13.300     0.329    11.743
    Tree check: 2 failures

==============  =====  =====  ======  ======  ==============  ==============  =========  =========
Tree            Cells  Cells  Depth   Depth   Latest (ns)     Latest (ns)     Slew (ns)  Slew (ns)
                013    016    013     016     013             016             013        016
==============  =====  =====  ======  ======  ==============  ==============  =========  =========
scan_en         2,249  1,781  21      11      3.245           2.402           0.431      0.283
core reset      1,622  1,244  22      8       4.845           2.287           0.389      0.277
control reset   18     8      10      3       2.282           1.127           0.329      0.221
==============  =====  =====  ======  ======  ==============  ==============  =========  =========

The latest arrival counts from the scan_en port for scan_en, and from the clock edge at
the synchronizer's second flop for the resets. On run 013 the latest core-reset flop lay
15 buffers behind the bypass gate, 16 cells with the gate, which is the count in the
README; the deepest way had 22 buffers. On this run the latest lies 8 buffers behind it.

Structure
---------

=======================  ==========================  ==========================  =============
Level                    scan_en                     core reset                  control reset
=======================  ==========================  ==========================  =============
leaves                   1,498 buf_2                 1,070 buf_2, 4 buf_4        6 buf_2
second                   192 buf_4                   139 buf_4                   none
third                    30 buf_16                   21 buf_16                   none
fourth                   4 buf_16                    3 buf_16                    none
clock gates' branch      27 leaves (18 buf_2,        none                        none
                         9 buf_4), 4 above
                         (buf_4 to buf_16)
repeaters                25 buf_16                   6 buf_16                    1 buf_16
root                     1 buf_16                    1 buf_16                    1 buf_16
=======================  ==========================  ==========================  =============

Every net has at most 8 loads. The deepest scan_en way runs from the root at the port in
the north-west corner through a halfway repeater, four repeaters, the fourth-level
buffer, a second halfway repeater and three more levels to a flop. Of the 25 scan_en
repeaters, 11 are halfway repeaters on 6 nets. No cell other than the trees' own sits in
a tree, and every tree net is dont_touch in the final layout.

Sign-off
--------

All three groups passed: parasitics 3 of 3, slack 60 of 60, electrical 28 of 28 (slew,
capacitance, fanout and port buffers in every mode and corner). Worst slack of each kind
in func mode, run 013 (full5) against this run:

========  ========  =============  =============
Check     Corner    013 (ns)       016 (ns)
========  ========  =============  =============
setup     slow      +0.640         +0.695
hold      fast      +0.067         +0.065
recovery  slow      +1.908         +4.450
removal   fast      +0.261         +0.261
========  ========  =============  =============

The worst recovery path ends on a core-reset flop; the worst removal path, in both runs,
is that of the control reset's copy in the clk domain (u_control_reset_core), which the
trees do not touch. At the fast corner the removal slack over the core tree's own
RESET_B pins is +0.607 ns and over the control tree's +0.394 ns. Shift mode: setup
+18.115 ns, hold +0.065 ns; capture mode as func for setup and hold, recovery +3.937 ns.

``signoff run ... --only equiv --out build/signoff_trees_equiv`` proved the final
netlist equal to the synthesized one (6 of 6), with scan_en held at 0.

Other checks
------------

On the same layout: ``make check-clocks CHECK_LAYOUT=6_final
SPEF_DIR=build/signoff_trees/parasitics`` passed (clk skew 0.219 ns at the slow corner,
SRAM lead 0.684 ns slow and 0.220 ns fast, clk_ctl 0.053 ns before clk);
``make check-hold-buffers`` passed (1,252 cells, 0.89%); ``make check-floorplan
CHECK_LAYOUT=3_place`` passed (55.06%, chains of 1,492 and 1,493 flops); ``make
scan-shift LAYOUT=6_final`` shifted through all eight chains (6,228 cycles, ``SCAN SHIFT
PASS``). ``make check-trees-cases`` gave
``tests/cases/trees_scan_en_chain.tcl: fails as it must (FAIL: scan_en reaches its last
load)``: with 48 buffers ahead of one flop's scan enable, scan_en settles in 5.711 ns,
58 cells deep, and misses that flop's setup by 1.047 ns.

Global routing ended 120 tracks over the adjusted capacity (69 in run 013), and detailed
routing with 0 violations.

Not run: DRC, LVS, gate-level simulation, mutants and the rest of the full sign-off. The
equivalence of ``make ci`` is taken at global placement, before the trees exist, so it
no longer sees them; sign-off's equivalence above does. The place-and-route tool notes
that switching neighbours could disturb two nets of the core reset tree
(u_core_reset_tree_2_137_net among them); no sign-off check measures crosstalk, and it
was not traced.
