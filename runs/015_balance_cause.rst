015: the clk_ctl balance at its cause
=====================================

Run 013 balanced the clk_ctl tree against clk on the flow's placement estimates and
stopped while they still read clk_ctl 0.2 ns early (CLOCK_BALANCE_LEAD), because those
estimates read the clk_ctl side 0.16 to 0.19 ns earlier against clk than sign-off's
extraction of the routed layout. Without the lead (full4) the own clock check failed
with the means 0.152 ns apart at the slow corner. This run traces the gap to its cause
and removes the lead. The RTL (eb4f02b) and the outline are unchanged.

Trace
-----

``flow/trace_clock_parasitics.tcl`` follows each clock from its port to the register
whose extracted slow-corner arrival lies nearest the clock's mean, and times the same
stages on four sets of parasitics: the flow's layer values on the placement and on the
global routes, the place-and-route tool's estimate from the extraction rules, and
sign-off's extraction. It was run on the routed layout of run 013 with the extraction of
full5, before that layout was rebuilt:

::

    make layout-script SCRIPT=flow/trace_clock_parasitics.tcl LAYOUT=6_final THREADS=4 \
      SPEF_DIR=build/signoff/full5/parasitics TRACE_DIR=build/trace/run013 \
      SPEF_CORNERS="slow slow_1p08V_125C fast fast_1p32V_m40C"

Mean register arrivals, and how far clk_ctl is ahead of clk, in ns:

================================  =====  =======  ========  ========
Parasitics                        clk    clk_ctl  gap slow  gap fast
================================  =====  =======  ========  ========
layer values, placement           2.274  2.065    0.209     0.141
layer values, global routes       2.254  2.120    0.134     0.094
extraction rules, placement       1.926  1.901    0.025     0.044
sign-off's extraction (full5)     1.976  1.927    0.049     0.024
================================  =====  =======  ========  ========

The stages at the slow corner, each with its routed metal, the net's total resistance,
its wire capacitance and the delay from its driver's input to the next input, in the
order layer values on placement, on global routes, extraction rules, sign-off's
extraction:

======  =====================  =======  ===========================  ===================  ======================  ===============
Stage   Net                    Driver   Routed (um)                  R (ohm)              C (fF)                  Delay (ps)
======  =====================  =======  ===========================  ===================  ======================  ===============
clk 1   clknet_0_clk           buf_16   1064, M4 725, M5 334         1346/1063/711/745    159/171/116/128         238/219/177/182
clk 2   clknet_1_0_0_clk       buf_16   828, M4 761, M5 66           1063/751/512/501     135/151/87/97           272/245/181/189
clk 3   clknet_2_0_0_clk       buf_16   1102, M4 1026, M5 73         1446/1096/690/818    181/200/121/129         251/240/175/184
clk 4   clknet_3_0__f_clk      buf_16   931, M4 835, M5 94           1251/995/612/688     151/168/99/107          238/229/175/185
clk 5   clknet_leaf_0_clk      buf_16   1050, M4 370, M5 659         1602/2248/1056/1204  138/171/128/137         211/209/180/190
ctl 1   clock_balance_net_7    buf_2    1.4, M2                      165/147/104/41       0.2/2.7/0.3/0.1         98/105/97/97
ctl 5   clock_balance_net_3    buf_2    4.2, M2                      169/115/106/42       0.7/2.6/0.5/0.5         96/102/95/95
ctl 8   clock_balance_net_0    buf_2    7.1, M2 4, M3 3              172/115/107/83       1.1/2.6/0.8/1.0         131/140/130/130
ctl 9   clknet_0_clk_ctl       buf_16   668, M4 534, M5 132          877/639/443/432      105/113/75/70           184/176/153/151
ctl 10  clknet_1_0_0_clk_ctl   buf_16   683, M4 502, M5 179          872/697/444/594      103/111/77/88           206/190/153/160
ctl 11  clknet_2_0__f_clk_ctl  buf_16   202, M4 186                  463/430/245/330      33/39/23/27             157/154/128/138
ctl 12  clknet_leaf_1_clk_ctl  buf_16   888, M4 714, M5 147          1349/1436/781/852    139/158/107/120         152/156/140/146
======  =====================  =======  ===========================  ===================  ======================  ===============

The other stages of both paths (the ports' nets, the clock gates, the trees behind
them and the other five balance buffers) differ by 12 ps at most between the layer
values and the extraction. The whole clk path reads 2.290 ns on the layer values against
1.976 ns extracted, and the clk_ctl path 2.064 ns against 1.927 ns.

Cause
-----

The eight sg13g2_buf_2 of the balance chain are not the cause. Detailed placement and
routing left each of their nets at most 7 um long, and on the layer values each stage
agrees with the extraction within 2 ps (6 ps over the whole chain). The error sits in
the long buf_16 trunks of both trees, which the router lays on Metal4 and Metal5. The
layer values (the platform's fit, scaled by 1.12 at slow) give these nets 1.3 to 2.1
times the extracted resistance and up to 1.5 times the capacitance, so a trunk stage
reads up to 80 ps slow. The global-route estimate on the same values is no better. On
the way to a typical register clk crosses five such trunks with 4,975 um of wire and
clk_ctl four with 2,441 um, so the layer values delay the clk registers by 0.30 ns and
the clk_ctl registers by 0.14 ns on average. That difference is the 0.16 ns by which
run 013 had to lead.

The tool's estimate from the extraction rules (the kit's OpenRCX rules, the same file
with which sign-off extracts) reads every trunk stage within 10 ps of the extraction,
and the gap within 0.025 ns. What remains is the corner scale. Sign-off extracts once
and scales the wire capacitance by 1.12 at slow and 0.88 at fast. The tool's forecast
has a single rules model for every corner, so it is nominal at both. At slow it leaves
the clk registers 0.050 ns and the clk_ctl registers 0.025 ns early on average, so it
reads the gap 0.024 ns small at slow and 0.020 ns large at fast on this layout. Values
given with ``set_layer_rc -fitted`` after the rules are ignored, and a second rules model
is not taken per corner either (both tried in trace sessions).

Fix
---

``flow/cts_pre.tcl`` switches the estimates to the extraction rules
(``EXTRACTION_RULES``, through the hook ``tools/estimate_rules.tcl``) before the tree is
built. The tree builder then sizes and balances the trunks on wires as extraction will
read them, and the balance loop in ``flow/cts_post.tcl`` adds clk_ctl buffers on the
same estimates until the means lie within CLOCK_BALANCE_TOLERANCE (0.05 ns), with no
lead. The loop then gives the layer values back, so repair keeps its per-corner
capacitance. CLOCK_BALANCE_LEAD is removed.

A first build (015a) used the rules for the balance alone and left the tree on the layer
values. It also passed, with 8 balance buffers and the means 0.053 ns apart at slow, but
the clk skew came out at 0.248 ns against the limit of 0.25 ns. With the tree built on the
same estimates, the latest clk register arrives 0.29 ns sooner and the clk skew falls to
0.184 ns.
The SRAM branch is unchanged, so its lead on the shorter clk tree falls from 0.67 ns
(015a) to 0.38 ns at slow, still inside 0.3 to 0.8 ns.

A third build (015b) took every estimate of the flow from the rules. It also passed the
clock check (means 0.041 and 0.049 ns apart), but setup fell to +0.464 ns, because repair
then sees nominal wire capacitance at the slow corner, and it is not kept.

Build and measurements
----------------------

The layout was rebuilt from the committed sources with ``make layout THREADS=4``. The
change to ``tools/flow.mk`` reran synthesis with 4 threads. Its report counts 56,774
cells, the 11 SRAMs included, which sign-off counts as 56,763 standard cells as in run
013, and the netlist is the same as run 013's. The clock-tree stage reported:

::

    cts_post: 5 buffers ahead of the clk_ctl tree, which now arrives 0.032 ns before clk
      at the slow corner (0.026 ns at the fast one)

``signoff run signoff/sussex_dmc.toml --only parasitics,slack,clocks --out
build/signoff_clock -j 4``:

::

    PASS  parasitics   3 of 3 items passed, 190 s
    PASS  slack        60 of 60 items passed, 190 s
    PASS  clocks       24 of 24 items passed, 557 s
    figures: period_ns=7.299 setup_slack_ns=0.68845 hold_slack_ns=0.062783

``make check-clocks CHECK_LAYOUT=6_final SPEF_DIR=build/signoff_clock/parasitics
THREADS=4``:

::

    clock    corner registers  least ns   mean ns   most ns   skew ns
    clk      slow       11748     1.652     1.723     1.835     0.184
    clk_ctl  slow         192     1.676     1.687     1.702     0.026
    SRAM clock pins at the slow corner: 22 pins, 1.221 to 1.422 ns, 0.378 ns ahead of the clk registers
    clk_ctl against clk at the slow corner: means 0.036 ns apart
    clk      fast       11748     0.751     0.785     0.865     0.114
    clk_ctl  fast         192     0.745     0.757     0.771     0.026
    SRAM clock pins at the fast corner: 22 pins, 0.591 to 0.745 ns, 0.091 ns ahead of the clk registers
    clk_ctl against clk at the fast corner: means 0.028 ns apart
    Clock check: passed

The trace on the new layout (same command with ``SPEF_DIR=build/signoff_clock/parasitics``)
puts the gap at 0.021 and 0.024 ns on the rules estimate against 0.035 and 0.028 ns
extracted, and still at 0.108 and 0.093 ns on the layer values.

==================================  =================  ==============  ==============  ==============
Figure                              013 (lead 0.2 ns)  015a            015             015b
==================================  =================  ==============  ==============  ==============
estimates of the balance            layer values       rules           rules           rules
estimates of the tree and repair    layer values       layer values    rules, layer    rules
balance buffers                     8                  8               5               7
gap on the balance's estimates      0.221              0.027           0.032           -0.014
clk_ctl before clk, slow            0.050              0.053           0.036           0.041
clk_ctl before clk, fast            0.025              0.026           0.028           0.049
clk skew, slow                      0.237              0.248           0.184           0.175
clk_ctl skew, slow                  0.104              0.106           0.026           0.035
latest clk register, slow           2.109              2.120           1.835           1.926
SRAM lead, slow and fast            0.637, 0.189       0.666, 0.210    0.378, 0.091    0.437, 0.146
setup WNS, slow                     +0.640             +0.604          +0.688          +0.464
hold WNS, fast                      +0.067             +0.056          +0.063          +0.064
hold buffers                        1,361 (0.99%)      not counted     2,030 (1.37%)   1,413 (1.00%)
==================================  =================  ==============  ==============  ==============

Times are in ns, measured on sign-off's extraction of each layout (``signoff run ...
--only parasitics,slack,clocks``, ``make check-clocks``), except the gap on the
balance's estimates, which the clock-tree stage prints. Run 013's figures are those of
its record.
Setup WNS is that of func and capture, hold WNS that of all three modes. For run 015 the worst
slacks are +0.688, +1.850 and +2.508 ns setup at slow, typical and fast (+18.295 ns in
shift) and +0.243, +0.130 and +0.063 ns hold.

``make report-paths SPEF_DIR=build/signoff_clock/parasitics``: hold at the SRAM inputs
+0.419 ns at slow and +0.117 ns at fast. Between the clocks the worst hold is +0.542 ns
(clk to clk_ctl) and +0.484 ns (clk_ctl to clk) at slow, +0.161 and +0.138 ns at fast.
``make check-hold-buffers CHECK_LAYOUT=6_final``: 2,030 cells, 1.37% of the cell area.
``make check-floorplan``: passed (55.20% of the placed core).
``signoff run signoff/sussex_dmc.toml --only parasitics,electrical --out
build/signoff_clock_electrical -j 4``: electrical passed, 28 of 28 items.

The hold buffers grew from 1,361 to 2,030 (891 added in the clock-tree stage and 1,140
after global routing). Repair still estimates with the layer values, on which the new
clk registers read 0.22 to 0.54 ns late against extraction, a wider spread than the 0.21
to 0.42 ns of run 013. We take it that part of the new buffers answer skew that
extraction does not show, and part the shorter SRAM lead. This was not traced path by
path.

Not run
-------

Only the parasitics, slack, clocks and electrical groups of sign-off ran on this
layout. DRC, LVS, gate-level simulation, equivalence,
mutants, IR drop and power were not run, nor were the scan shift and four-state reset
checks. The netlist changed with the new synthesis, so a whole ``make signoff`` is
needed before this layout replaces that of run 013. 015a and 015b were measured as
above and then rebuilt over. The trace on the layout of run 013 ran the trace script
before small changes to its argument checks, which do not touch what it measures.
