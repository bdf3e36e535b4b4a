=======================
sussex-dmc closure note
=======================

sussex-dmc ships in two steppings from one RTL. The A stepping is the routed base,
signed off at the base limits. The B stepping is an ECO on that routed database, for a
longer mission profile with aging, with 60 ps of hold uncertainty (110 ps between clk
and clk_ctl), a 0.75 ns core transition limit and up to 8% of cell area in hold
buffers. Its clock tree, macros, pins and outline are those of the base.

Release 1.7 mends three faults of release 1.6's RTL and gives A and B new masks in every
layer. Release 1.6 mended three faults of release 1.5's RTL. Release 1.5 mended three faults of release 1.4's RTL. Release 1.4 mended six faults of release 1.3's RTL. Release 1.3 added spare cells and the metal revisions A1 and B1. Release 1.2
(commit 4a4e7a4, RTL still frozen at 3fe7929) closes the timing margin and the
correlation of the flow with sign-off on the same function. Release 1.1 (commit
947f5dd) and release 1.0 (commit 379bda9, RTL eb4f02b) follow below it. Every figure is
from sign-off's own extraction at the slow corner (1.08 V, 125 C) for setup and
transition and at the fast and slow corners for hold, and power is at the typical
corner on the workload run.

Release 1.7
===========

Release 1.7 mends three faults in the scheduling of critical reads of release 1.6's RTL
(writes held back for as long as a stream of late row misses lasted, a late critical read
held about 145 cycles at t_rank 6 and 9, and a critical read held 48 cycles behind a full
bank queue of the other rank) and lays A and B out again. Every figure in this section is
from run 040.

The new base
------------

Synthesis at effort high gives 56,636 cells with the SRAMs, against 55,836 for release
1.6's RTL, and the floorplan's utilization is 52.90% on the frozen outline. No flow
setting changed. The spare-cell grid placed 902 spare cells in 41 groups, 1.30% of the
69,615 cells at global placement, and the farthest register is 1,024 um from a group
(u_return.macro_data[125]), the mean 199 um. The clock gates are moved to their
registers' median before the tree as in release 1.6, the clk skew is 0.186 ns and the
SRAM lead 0.515 ns at the slow corner, and hold buffers take 1.50% (2,062 cells) of the
cell area.

B's ECO reads A's hold at the fast corner with 60 ps as +0.029 ns and finds no net over
0.75 ns at the slow corner, so it adds, resizes, removes and moves no cell, and B's DEF and
GDS equal A's byte for byte. Sign-off's frozen check stops on a start equal to the final
layout, so the ECO's own count of 0 cells stands for its figures.

Before and after the ECO
------------------------

Setup and hold are sign-off's, on its own extraction, in every mode. Setup in capture
mode equals func mode. A and B are one layout, so the column "A at B's limits" is B.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, sign-off
     - A
     - B (A at B's limits)
   * - setup WNS, slow, func and capture (TNS 0)
     - +0.813 ns
     - +0.813 ns
   * - setup WNS, typical and fast
     - +1.930, +2.554 ns
     - +1.930, +2.554 ns
   * - setup WNS, shift, slow, typical and fast
     - +18.925, +19.181, +19.353 ns
     - +18.925, +19.181, +19.353 ns
   * - hold WNS, fast, typical and slow
     - +0.049, +0.090, +0.140 ns
     - +0.029, +0.070, +0.120 ns
   * - hold uncertainty (clk and clk_ctl)
     - 40 ps (90 ps)
     - 60 ps (110 ps)
   * - worst core-net transition, slow
     - 0.691 ns of 1.0 (_079193_/D)
     - 0.691 ns of 0.75 (_079193_/D)
   * - SRAM input transition against the SRAM view's limits
     - 0 pins over at every corner
     - 0 pins over at every corner
   * - IR drop, worse rail (limit 3%)
     - 0.078% (0.94 mV)
     - 0.078% (0.94 mV)
   * - power, typical corner (goal 60 mW)
     - 55.69 mW
     - 55.69 mW
   * - clk skew, slow and fast (own target 0.25 ns)
     - 0.186, 0.168 ns
     - the same tree
   * - hold-buffer share (limit 6% A, 8% B)
     - 1.50% (2,062 cells)
     - 1.50% (2,062 cells)
   * - cells added or resized, and moved (limits 1,500 and 300)
     - not applicable
     - 0 and 0 (the ECO's own count)

The worst setup path runs from the return path's broadcast slot register to the address of
a read-buffer SRAM (u_return.broadcast_slot[5] to u_return.u_rbuf_word3 B_ADDR[4]), and the
worst hold at the fast corner is the AXI4 input port s_axi_awaddr[20] into its register.
The faults and their tests are in run 040's record and the *sussex-dmc design review*,
section Faults of release 1.6.

Release 1.6
===========

Release 1.6 mends three faults in the scheduling of critical reads of release 1.5's RTL
(two hangs and a critical read held 45 cycles at RQ_DEPTH 6 behind a read of the other
rank) and lays A and B out again. Every figure in this section is from run 039.

The new base
------------

Synthesis now runs at effort high and gives 55,847 cells and 2,012,025 um2 with the
SRAMs, against 57,928 cells and 2,019,007 um2 for release 1.5's RTL at the default
effort. The floorplan's utilization is 52.75% on the frozen outline. The spare-cell grid
placed 902 spare cells in 41 groups, 1.31% of the 68,865 cells at global placement, and
the farthest register is 938 um from a group (u_return.macro_data[127]), the mean 187 um.

Before the tree is built, 205 clock gates are moved to the median of their registers
(*sussex-dmc specification*, section Clock trees). The mean clk register arrival at the
slow corner falls from 2.21 to 1.87 ns, the SRAM lead is 0.451 ns, and no clk leaf needs
sizing up after global routing. Hold buffers take 1.48% of the cell area (2,062 cells).

B's ECO resizes one cell for three nets over 0.75 ns at the slow corner and adds none,
since A's layout already reads +0.041 ns of hold at the fast corner with 60 ps. Sign-off's
frozen check counts 1 cell changed and 4 nets routed again, with the clock tree, ports,
pins, pin order and outline unchanged.

Before and after the ECO
------------------------

Setup and hold are sign-off's, on its own extraction, in every mode. Setup in capture
mode equals func mode. The column "A at B's limits" is the ECO's own reading of A's
layout on sign-off's extraction with B's constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, sign-off
     - A
     - A at B's limits
     - B
   * - setup WNS, slow, func and capture (TNS 0)
     - +0.810 ns
     - +0.810 ns
     - +0.809 ns
   * - setup WNS, typical and fast
     - +2.040, +2.641 ns
     - not measured
     - +2.040, +2.641 ns
   * - setup WNS, shift, slow, typical and fast
     - +18.729, +19.161, +19.366 ns
     - not measured
     - +18.729, +19.161, +19.366 ns
   * - hold WNS, fast, typical and slow
     - +0.075, +0.154, +0.237 ns
     - +0.041 ns at fast
     - +0.055, +0.134, +0.217 ns
   * - hold uncertainty (clk and clk_ctl)
     - 40 ps (90 ps)
     - 60 ps (110 ps)
     - 60 ps (110 ps)
   * - worst core-net transition, slow
     - 0.768 ns of 1.0 (_061856_/B)
     - 3 nets over 0.75 ns
     - 0.674 ns of 0.75 (rebuffer11744/A)
   * - SRAM input transition against the SRAM view's limits
     - 0 pins over at every corner
     - not measured
     - 0 pins over at every corner
   * - IR drop, worse rail (limit 3%)
     - 0.088% (1.05 mV)
     - not measured
     - 0.088% (1.05 mV)
   * - power, typical corner (goal 60 mW)
     - 55.71 mW
     - not measured
     - 55.71 mW
   * - clk skew, slow and fast (own target 0.25 ns)
     - 0.183, 0.134 ns
     - the same tree
     - 0.183, 0.134 ns
   * - hold-buffer share (limit 6% A, 8% B)
     - 1.48% (2,062 cells)
     - not applicable
     - 1.48% (2,062 cells)
   * - cells added or resized, and moved (limits 1,500 and 300)
     - not applicable
     - not applicable
     - 1 and 0

The faults and their tests are in run 039's record and the *sussex-dmc design review*,
section Faults of release 1.5.

Release 1.5
===========

Release 1.5 mends three faults of release 1.4's RTL (a critical read held back by a
critical read of the other rank in its bank queue, the read rate at round trips of 24 to
27 cycles, and a CTRL write split by a control reset) and lays A and B out again. Every
figure in this section is from the clean ``make signoff`` of run 036.

The new base
------------

Synthesis gives 57,928 cells and 2,019,007 um2 with the SRAMs, against 57,318 cells and
2,016,052 um2 for release 1.4's RTL. The floorplan's utilization is 52.93% on the frozen
outline. The spare-cell grid placed 924 spare cells in 42 groups, 1.30% of the 70,952
cells at global placement, and the farthest register is 975 um from a group
(u_return.macro_data[124]), the mean 193 um.

The register tree came about 0.17 ns later than on release 1.4's layout. Three buffers
ahead of the SRAM clock branch hold the SRAM lead at 0.543 ns at the slow corner, and
the buffer above the late leaves of the R output queue's first clock gate is sized to
buf_16, for a clk skew of 0.202 ns (*sussex-dmc specification*, section Clock trees).
The SRAM clocks now come later against the registers than in release 1.4 (0.699 ns of
lead), so hold at the SRAM inputs is the worst hold of the layout and took more buffers:
1.80% of the cell area against 1.14%.

B's ECO adds, resizes and moves no cell, since A's layout already reads +0.024 ns of
hold at the fast corner with 60 ps and no net over 0.75 ns. B's DEF and GDS therefore
equal A's, and B is not signed off: sign-off's frozen check stops on a start that equals
the final layout (a fault of the command, listed in ``signoff/pending``), and every
other check of B passes at B's limits.

A and B
-------

Setup and hold are sign-off's, on its own extraction, in every mode. Setup in capture
mode equals func mode. B's layout is A's, read at B's limits.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, sign-off
     - A
     - B
   * - setup WNS, slow, func and capture (TNS 0)
     - +0.668 ns
     - +0.668 ns
   * - setup WNS, typical and fast
     - +1.832, +2.497 ns
     - +1.832, +2.497 ns
   * - setup WNS, shift, slow, typical and fast
     - +18.776, +19.185, +19.343 ns
     - the same
   * - hold WNS, fast, typical and slow
     - +0.044, +0.137, +0.111 ns
     - +0.024, +0.117, +0.091 ns
   * - hold uncertainty (clk and clk_ctl)
     - 40 ps (90 ps)
     - 60 ps (110 ps)
   * - worst core-net transition, slow
     - 0.722 ns of 1.0 (rebuffer22445/A)
     - 0.722 ns of 0.75
   * - SRAM input transition against the SRAM view's limits
     - 0 pins over at every corner
     - 0 pins over at every corner
   * - IR drop, worse rail (limit 3%)
     - 0.085% (1.02 mV)
     - 0.085% (1.02 mV)
   * - power, typical corner (goal 60 mW)
     - 55.51 mW
     - 55.51 mW
   * - clk skew, slow and fast (own target 0.25 ns)
     - 0.202, 0.164 ns
     - the same tree
   * - hold-buffer share (limit 6% A, 8% B)
     - 1.80% (2,561 cells)
     - 1.80%
   * - cells added or resized, and moved (limits 1,500 and 300)
     - not applicable
     - 0 and 0 (the ECO's count)

The faults and their tests are in run 036's record and the *sussex-dmc design review*,
section Faults of release 1.4.

Release 1.4
===========

Release 1.4 mends six faults of release 1.3's RTL and lays A and B out again, with the
ECC_ADDRESS hold of release 1.3's metal revisions in the RTL. Every figure in this
section is from the clean ``make signoff`` of run 035 unless a run is named.

The new base
------------

Synthesis gives 57,307 cells and 2,016,052 um2 with the SRAMs, against 57,757 cells and
2,014,484 um2 for release 1.3's RTL with the ECC_ADDRESS hold (run 034). The
floorplan's utilization is 52.79% on the frozen outline. The R sender's first mend gave
each class its own start slot and took it to 53.09%, so both classes now share one
(run 034). The spare-cell grid placed 902 spare cells in 41 groups again, 1.29% of the 70,052 cells at
global placement, and the farthest register is 1,048 um from a group
(u_return.macro_data[126]), the mean 193 um. Scan stitching now also keeps a
synchronizer stage off the end of a clock's part of a chain, which the narrowed crossing
rows require (run 034).

The B ECO adds 180 hold buffers and resizes 3 cells at the fast corner, where A's
layout reads +0.013 ns of hold against 60 ps. It moves no cell and routes 338 nets
again, so B's layout differs from A's and its frozen check measures it. The sums of A's
and B's DEF and GDS are in eco/base.sha256, and the clean run rebuilt them byte for
byte.

Before and after the ECO
------------------------

Setup and hold are sign-off's, on its own extraction, in every mode. Setup in capture
mode equals func mode. The column "A at B's limits" is the ECO's own reading of A's
layout on sign-off's extraction with B's constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, sign-off
     - A
     - A at B's limits
     - B
   * - setup WNS, slow, func and capture (TNS 0)
     - +0.884 ns
     - +0.885 ns
     - +0.884 ns
   * - setup WNS, typical and fast
     - +1.966, +2.590 ns
     - not measured
     - +1.966, +2.590 ns
   * - setup WNS, shift, slow, typical and fast
     - +18.309, +18.822, +19.117 ns
     - not measured
     - +18.309, +18.822, +19.117 ns
   * - hold WNS, fast, typical and slow
     - +0.033, +0.090, +0.157 ns (the fast figure in shift mode, +0.042 in func)
     - +0.013 ns at fast
     - +0.074, +0.153, +0.271 ns
   * - hold uncertainty (clk and clk_ctl)
     - 40 ps (90 ps)
     - 60 ps (110 ps)
     - 60 ps (110 ps)
   * - worst core-net transition, slow
     - 0.738 ns of 1.0 (rebuffer12464/A)
     - 0 slew violations at 0.75 ns
     - 0.738 ns of 0.75 (rebuffer12464/A)
   * - SRAM input transition against the SRAM view's limits
     - 0 pins over at every corner
     - not measured
     - 0 pins over at every corner
   * - IR drop, worse rail (limit 3%)
     - 0.124% (1.49 mV)
     - not measured
     - 0.124% (1.49 mV)
   * - power, typical corner (goal 60 mW)
     - 55.57 mW
     - not measured
     - 55.60 mW
   * - clk skew, slow and fast (own target 0.25 ns)
     - 0.216, 0.125 ns
     - the same tree
     - 0.216, 0.125 ns
   * - hold-buffer share (limit 6% A, 8% B)
     - 1.14% (1,621 cells)
     - not applicable
     - 1.23% (1,801 cells)
   * - cells added or resized, and moved (limits 1,500 and 300)
     - not applicable
     - not applicable
     - 183 and 0

The faults and their tests are in run 034's record and the *sussex-dmc design review*,
section Faults of release 1.3.

Release 1.3
===========

Release 1.3 puts spare cells into the base, signs that base off as the all-layer masks
of A and B, and makes the first functional change in metal and via layers only, as the
revisions A1 (from A) and B1 (from B). Every figure in this section is from the clean
``make signoff`` of run 033 unless a run is named.

Spare cells
-----------

41 groups of 17 spare cells and 5 tie cells, 902 cells in all, 1.09% of the base's
82,478 cells (*sussex-dmc specification*, section Spare cells). Each group holds two
scan flops with reset, NAND2, NOR2, AOI21, OAI21, AOI22, two MUX2, XOR2, two inverters, a
drive-4 buffer, two delay cells and two antenna diodes, with their inputs on the group's
tie cells and their outputs open. Two groups hold clk_ctl flops, the others clk flops.
The farthest register from a group is u_return.macro_data[127], 1,046 um away in an SRAM
pin channel where no group may stand, and the mean distance is 195 um. The spares cost
10,558 um2 of cell area (+0.72%, the spares themselves 13,390 um2), 0.26 points of
utilization and 0.73 mW at the typical corner, mostly in the clocks of the 82 spare
flops (run 030).

Base of the masks
-----------------

The base of the masks is commit 5c254ba. It differs from run 030's base by one step
after global routing, which sizes up the two clk leaves that came 0.14 ns late under the
write-data capture gate and so brings the clk skew from 0.253 to 0.197 ns (run 032). The
B ECO changes no cell on this base, so B's layout is A's, judged at B's limits. The sums
of A's and B's DEF and GDS are in eco/base.sha256. Both clean builds of run 033 rebuilt
them byte for byte.

Timing and power
----------------

Setup and hold are sign-off's, on its own extraction, in every mode. Setup in capture
mode equals func mode in every database, and hold is the same in all three modes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure, sign-off
     - A
     - B
     - A1
     - B1
   * - setup WNS, slow, func and capture (TNS 0)
     - +0.811 ns
     - +0.811 ns
     - +0.813 ns
     - +0.813 ns
   * - setup WNS, typical and fast
     - +1.920, +2.553 ns
     - +1.920, +2.553 ns
     - +1.922, +2.554 ns
     - +1.922, +2.554 ns
   * - setup WNS, shift, slow, typical and fast
     - +18.204, +18.769, +19.094 ns
     - +18.204, +18.769, +19.094 ns
     - +18.206, +18.770, +19.094 ns
     - +18.206, +18.770, +19.094 ns
   * - hold WNS, fast, typical, slow, every mode
     - +0.059, +0.112, +0.201 ns
     - +0.039, +0.092, +0.181 ns
     - +0.059, +0.113, +0.202 ns
     - +0.039, +0.093, +0.182 ns
   * - hold uncertainty (clk and clk_ctl)
     - 40 ps (90 ps)
     - 60 ps (110 ps)
     - 40 ps (90 ps)
     - 60 ps (110 ps)
   * - worst core-net transition, slow
     - 0.683 ns of 1.0 (rebuffer14718/A)
     - 0.683 ns of 0.75
     - 0.771 ns of 1.0 (_022197_)
     - 0.771 ns of 0.75 (_022197_), missed
   * - worst SRAM input transition, slow
     - 0.291 ns of 0.595
     - 0.291 ns of 0.595
     - the base's, no SRAM input net touched
     - the base's, no SRAM input net touched
   * - IR drop, worse rail (limit 3%)
     - 0.081% (0.97 mV)
     - 0.081%
     - 0.081%
     - 0.081%
   * - power, typical corner (goal 60 mW)
     - 55.56 mW
     - 55.56 mW
     - 55.56 mW
     - 55.56 mW
   * - clk skew, slow and fast (own target 0.25 ns)
     - 0.197, 0.131 ns
     - 0.197, 0.131 ns
     - 0.197, 0.131 ns
     - 0.197, 0.131 ns
   * - hold-buffer share (limit 6% A, 8% B)
     - 1.30%
     - 1.30%
     - the base's
     - the base's

Sign-off names only the pin with the least slack against its own limit, so both
transition figures are given: the worst core net and the worst SRAM input, whose limit
is the SRAM view's 0.595 ns. In release 1.1 sign-off named an SRAM address pin
(0.318 ns), in release 1.2 a core pin (0.786 ns, net15047).

The metal change
----------------

A1 and B1 take the same 96 edits on their bases: 25 changed registers and one new one,
10 pins rewired, and 13 spare gates and one spare flop used (the o21ai, nand2, inverters,
the muxes of groups 19, 21, 31 and 33, an a22oi and an a21oi used as NAND2, and four buf_4,
with spare_31_flop_1 as the new register and spare_31_mux2_1 as its hold mux). No spare
delay cell or diode was needed. 33 nets were routed with every other wire held, 33
rerouted against 33 touched, 82,846 nets byte-equal to the base and 0 router or antenna
violations. The GDS of each revision differs from its base on Metal1 to Metal5 and Via1
to Via4 only, and sign-off's frozen base_layers check passed on both.

On the flow's extraction with sign-off's rules the new paths have at least +2.26 ns of
setup at the slow corner. Hold on them at the fast corner is at least +0.155 ns (A1) and
+0.135 ns (B1), on the scan path out of the new flop, and the ECC registers reach the
clk_ctl read data with +0.132 ns (A1, 90 ps) and +0.112 ns (B1, 110 ps) of hold. Their
worst transition is 0.770 ns on _022197_, whose driver in the base now also reaches
spare_31_mux2_1/S and spare_21_a22oi/A1. That is within A1's 1.0 ns and over B1's
0.75 ns, where sign-off reads 0.771 ns. The miss stays listed after the three attempts of
run 031.

Both revisions are proved equal to the patched RTL by sign-off's equiv and rtl checks
and by the equivalence tool on all 4,632 compare points. Their clock windows equal the
base's within 2 ps (clk skew 0.197 ns, SRAM lead 0.569 and 0.159 ns, clk_ctl 0.017 and
0.016 ns from clk). A1's and B1's coupling shares are 0.8% on the clock trunks, 3.8% on the
leaves, 15.4% on the core reset tree, 25.1% on the scan_en tree and 25.0% on the worst
setup paths.

Release 1.2
===========

All figures of this section come from run 027, the clean ``make signoff`` of commit
4a4e7a4, unless a run is named. The layout is run 026's seed 1, rebuilt byte for byte.
Release 1.1's base and ECO are in brackets.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - base, A limits
     - ECO, B limits
   * - setup WNS / TNS, slow, func and capture (goal +0.4 ns)
     - +0.788 / 0 ns (+0.127)
     - +0.788 / 0 ns (+0.129)
   * - setup WNS, typical and fast, func and capture
     - +1.935, +2.543 ns (+1.701, +2.424)
     - +1.935, +2.543 ns (+1.701, +2.424)
   * - setup WNS, slow, shift
     - +17.943 ns (+18.010)
     - +17.943 ns (+18.010)
   * - hold WNS, fast, typical and slow, every mode
     - +0.060, +0.125, +0.240 ns (+0.080, +0.162, +0.300)
     - +0.080, +0.161, +0.292 ns (+0.084, +0.167, +0.298)
   * - power, typical corner (goal 60 mW)
     - 54.83 mW (54.48)
     - 54.91 mW (54.52)
   * - worst transition, slow
     - 0.786 ns of 1.0 ns
     - 0.646 ns, 0 nets over 0.75 ns
   * - IR drop, worse rail (limit 3%)
     - 0.092% (1.10 mV)
     - 0.095% (1.14 mV)
   * - hold-buffer share (limit 6% A, 8% B)
     - 1.42% (2,010 cells)
     - 1.63% (2,421 cells)
   * - cells added, resized, moved (limits 1,500 and 300)
     - not applicable
     - 411 added, 102 resized, 2 moved (229 and 0 in release 1.1)
   * - global-routing overflow at the end of each route
     - 0, on seeds 1 to 3 (run 026)
     - incremental route of 865 nets, 0 violations
   * - sign-off verdict
     - ``SIGNOFF PASS`` (29 checks), goals 6 of 6
     - ``SIGNOFF PASS`` (30 checks), goals 8 of 8

The ECO starts from sign-off's extraction of the base with 3 slew and no hold violation
at its own 20 ps margin, and ends with hold at +0.080 ns on its own timing.

Correlation
-----------

The flow's routed report is now extracted with sign-off's rules and scaling and timed one
corner a session. Against sign-off on the same layout, on sign-off's 100 worst endpoints
of each kind (``make correlation``, run 026 for release 1.1's layout):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - setup at slow, largest gap
     - hold at fast, largest gap
   * - release 1.1, the flow's former method (both corners in one session)
     - 0.083 ns
     - 0.033 ns
   * - release 1.1, the committed stage
     - 0.008 ns
     - 0.010 ns
   * - release 1.2 (run 027)
     - 0.003 ns
     - 0.010 ns

Clock trees and coupling
------------------------

The clock trunks route with double spacing. The windows hold at both corners, and the
trunks' coupling share falls from 4.4% to 0.6% (run 026, ``make coupling-share``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - clk skew, latest register, slow (limits 0.25, 2.5 ns)
     - 0.190, 1.985 ns
     - 0.174, 1.988 ns
   * - SRAM clock lead, slow and fast
     - 0.524, 0.146 ns
     - 0.529, 0.143 ns
   * - clk_ctl against clk, slow and fast (limit 0.1 ns)
     - 0.032, 0.042 ns
     - 0.050, 0.056 ns
   * - coupling share: clock trunks, leaves
     - 4.4%, 3.5%
     - 0.6%, 3.7%
   * - coupling share: core reset tree, scan_en tree
     - 15.9%, 26.6%
     - 15.1%, 24.6%
   * - coupling share: nets of the five worst setup paths
     - 32.0%
     - 29.7%

No crosstalk delay or glitch analysis runs. The share is a measurement of sign-off's
extraction, not a check.

Proofs
------

The equivalence tool proves every compare point of the routed base against the RTL in
``make signoff``, among them the 10 points that sign-off's own check leaves to random
cycles, and the ECO's netlist likewise. The R output queue's pointers are proved in
range from reset (*sussex-dmc verification notes*, section Proofs).

Release 1.1
===========

All figures of this section come from run 025, the clean ``make signoff`` of commit
947f5dd, which builds the base, signs it off, and then builds the ECO on that base and
signs the ECO off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base, A limits
     - ECO, B limits
     - release 1.0, base and ECO
   * - power, typical corner (limit 60 mW)
     - 54.48 mW
     - 54.52 mW
     - 76.25, 76.31 mW
   * - setup WNS / TNS, slow, func and capture
     - +0.127 / 0 ns
     - +0.129 / 0 ns
     - +0.662 / 0 ns
   * - setup WNS, slow, shift
     - +18.010 ns
     - +18.010 ns
     - +17.953, +17.952 ns
   * - hold WNS, fast, every mode
     - +0.080 ns
     - +0.084 ns
     - +0.062, +0.075 ns
   * - hold WNS, slow, every mode
     - +0.300 ns
     - +0.298 ns
     - +0.237, +0.257 ns
   * - worst transition, slow
     - 0.318 ns of its 0.595 ns limit (SRAM B_ADDR)
     - 0.691 ns, 0 nets over 0.75 ns
     - 0.343, 0.590 ns
   * - IR drop, VDD and VSS (limit 3%)
     - 0.094%, 0.079% (1.12, 0.95 mV)
     - 0.096%, 0.079% (1.15, 0.95 mV)
     - 0.087%, 0.086%
   * - hold-buffer share (limit 6% A, 8% B)
     - 1.41% (2,017 cells)
     - 1.51% (2,206 cells)
     - 1.24%, 1.41%
   * - cells added, resized, moved (limits 1,500 added plus resized, 300 moved)
     - not applicable
     - 189 added, 40 resized, 0 moved (229 of 1,500 changed); 438 nets rerouted
     - 322, 53, 0
   * - sign-off verdict
     - ``SIGNOFF PASS`` (29 checks)
     - ``SIGNOFF PASS`` (30 checks)
     - ``SIGNOFF PASS`` for both

Power
-----

Sign-off measures power on the workload run of the bench over its whole length, at
7.299 ns and the typical corner, on its own extraction. Release 1.1 gates every group
of at least 8 flops whose enable is on in under 30% of the workload's cycles
(*sussex-dmc specification*, section Clock gating), and the clock tree, sized by load,
carries far fewer always-running leaves. The classes come from ``make
power-breakdown``, which traces each flop's clock in the layout.

.. list-table:: Power by class, mW at the typical corner
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - class
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - flops clocked from the tree
     - 27.86
     - 9.53
     - 27.86
     - 9.53
   * - flops behind a gate
     - 8.74
     - 10.02
     - 8.74
     - 10.02
   * - clock-tree buffers
     - 15.72
     - 10.15
     - 15.72
     - 10.16
   * - clock gates
     - 0.44
     - 0.82
     - 0.44
     - 0.82
   * - SRAMs
     - 14.89
     - 14.88
     - 14.89
     - 14.88
   * - other buffers and inverters
     - 6.69
     - 7.13
     - 6.74
     - 7.17
   * - logic and latches
     - 1.93
     - 1.95
     - 1.93
     - 1.95
   * - total
     - 76.25
     - 54.48
     - 76.31
     - 54.52

.. list-table:: Power by unit, mW at the typical corner (A stepping; the ECO moves no unit by more than 0.04 mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - release 1.0
     - release 1.1
     - of which ungated flops, 1.1
   * - return path (u_return)
     - 22.55
     - 19.57
     - 2.17
   * - clock tree
     - 15.72
     - 10.15
     - 
   * - top level (signal trees, repair and hold buffers, logic)
     - 8.62
     - 9.08
     - 
   * - write queues
     - 7.51
     - 1.86
     - 0.82
   * - AXI4 slave
     - 6.89
     - 4.46
     - 2.55
   * - write data path
     - 5.29
     - 4.64
     - 0.18
   * - timing unit
     - 3.49
     - 1.18
     - 0.84
   * - read queues
     - 3.02
     - 0.77
     - 0.32
   * - scheduler
     - 1.81
     - 1.47
     - 1.37
   * - DFI command unit
     - 0.93
     - 0.87
     - 0.87
   * - control registers (u_csr)
     - 0.43
     - 0.42
     - 0.40

Gating coverage rose from 6,987 of 11,940 flops (58.5%, 197 gates) to 10,456 of 11,972
(87.3%, 350 gates). The SRAMs did not change: their enables were already per access,
and the read buffer, written and read on about 54% of cycles, takes 10 mW of the 14.9.
The power-recovery stage after repair resized 2,263 cells and took 4,900 um2 off the
cell area, but buffers and inverters off the clock still draw 0.44 mW more than in
release 1.0 (7.13 mW against 6.69). The layout has 251 more hold buffers (2,017 against
1,766), and more repair buffers on the gates' enables.

The ECO of release 1.1
----------------------

The ECO times the base on sign-off's extraction of run 025 against the B stepping's
limits, with the flow's constraints, which add 50 ps at the SRAM clock pins. It found no
slew or capacitance violation and a hold WNS of +0.017 ns on its own estimate, under its
20 ps margin. It added 189 hold buffers and resized 40 cells, none moved (229 of 1,500
changed, 0 of 300 moved), and rerouted 438 nets. On sign-off's extraction the ECO has
+0.084 ns of hold at the fast corner in every mode, +0.143 ns at the SRAM inputs and
+0.153 ns between clk and clk_ctl at 110 ps. Its worst core transition is 0.691 ns of
the 0.75 ns limit, and no net is over it. Setup is the base's (+0.129 ns), since no cell
on a setup path was touched, the drop is 0.096% on VDD and 0.079% on VSS, and hold
buffers take 1.51% of the cell area. Sign-off's frozen check found no change in ports,
logic, clock tree, pins, pin order or outline, and the equivalence tool proved the ECO
netlist equal to the RTL with scan_en held low. The power is the base's within 0.04 mW.

Release 1.0
===========

All figures of this section come from run 022, the clean ``make signoff`` of release 1.0
(commit 379bda9). The base at the B stepping's limits was measured on the same base
layout with the ECO's configuration (``--only slack,electrical``). Runs 018 and 021 gave
the same figures on the same layouts.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base, A limits
     - base, B limits
     - ECO, B limits
   * - setup WNS / TNS, slow, func
     - +0.662 / 0 ns
     - +0.662 / 0 ns
     - +0.662 / 0 ns
   * - setup WNS / TNS, slow, capture
     - +0.662 / 0 ns
     - +0.662 / 0 ns
     - +0.662 / 0 ns
   * - setup WNS / TNS, slow, shift
     - +17.953 / 0 ns
     - +17.953 / 0 ns
     - +17.952 / 0 ns
   * - hold WNS, fast, every mode
     - +0.062 ns
     - +0.042 ns
     - +0.075 ns
   * - hold WNS, slow, every mode
     - +0.237 ns
     - +0.217 ns
     - +0.257 ns
   * - worst transition, slow, and nets over 0.75 ns
     - 0.343 ns of its 0.595 ns limit (SRAM A_DIN), 0 over
     - 0.590 ns, 0 over
     - 0.590 ns, 0 over
   * - IR drop, VDD and VSS (limit 3%)
     - 0.087%, 0.086%
     - same layout
     - 0.087%, 0.086% (1.05 mV, 1.03 mV)
   * - hold-buffer share (limit 6% A, 8% B)
     - 1.24% (1,766 cells)
     - 1.24%
     - 1.41% (2,088 cells)
   * - cells added, resized, moved (limits 1,500 added plus resized, 300 moved)
     - not applicable
     - not applicable
     - 322 added, 53 resized, 0 moved (375 of 1,500 changed); 673 nets rerouted
   * - sign-off verdict
     - ``SIGNOFF PASS`` (29 checks)
     - slack and electrical pass (partial run)
     - ``SIGNOFF PASS`` (30 checks)

What the ECO did
----------------

Hold
~~~~

On sign-off's timing the base already meets 60 ps of hold, by 42 ps at the fast
corner, on an AXI4 write-data input register. The ECO times the base on sign-off's own
extraction but with the flow's constraints, which add 50 ps at the SRAM clock pins, and
its estimates read hold about 15 ps lower than sign-off. It found one endpoint at
-0.005 ns and repaired every endpoint under its 20 ps margin with 322 hold buffers and
53 resized cells, all in new or resized cells, with no existing cell moved. Hold at
the fast corner rose to +0.075 ns, and at the SRAM inputs from +0.045 ns to +0.151 ns.
The hold-buffer share went from 1.24% to 1.41%, against 8%.

Transition
~~~~~~~~~~

Nothing to do. The base flow repairs transition to about 0.75 ns already, and the
worst core pin at the slow corner sees 0.590 ns, so no net breaks the B stepping's
limit and the ECO's transition repair, which runs only where a limit fails, made no
change.

Setup, IR drop and the frozen parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is the base's (+0.662 ns, the scheduler's pick loop), since the setup
uncertainty is the same in both steppings and no cell on a setup-critical path was
touched. The grid and the outline are the base's, so the static drop is the same
(0.087% on VDD, 0.086% on VSS, fed at the chip's TopMetal2 crossings). Sign-off's
frozen check found no change in ports, logic, clock tree, pins, pin order or outline,
and the ECO script stops if a macro would move. The ECO's netlist is proved equal to the
unchanged RTL by the equivalence tool and by sign-off's own equivalence and rtl checks.

What was not run
----------------

The scan_en and reset trees of the ECO layout were measured after the release runs, by
``make eco-check-trees`` on the ECO of run 022 (scan_en 2.277 ns, core reset 2.564 ns,
the same cells as the base), and not inside a clean ``make signoff``. Crosstalk is not
measured by any check of either stepping.
