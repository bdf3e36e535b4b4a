=============================
sussex-dmc integration notes
=============================

sussex-dmc is a hard block of the SoC that sits between the system cache
bridge and the DDR2 PHY hard macro. It abuts both on its west edge and takes
its control port, clocks, resets and scan on its north edge. These notes list
what the chip must provide and what it may rely on. Ports and registers are in
the *sussex-dmc interface* document.

Clocks
======

The block takes two clocks on their own ports.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - port
     - period
     - source
   * - clk
     - 7.299 ns
     - the core clock, 137 MHz, also the PHY's DFI clock
   * - clk_ctl
     - 14.598 ns
     - clk divided by 2 at chip level, its rising edges aligned with every
       second rising edge of clk

The paths between the two clocks are timed as synchronous and have no
synchronizers. The block balances its own trees against each other, but it
cannot remove a difference that exists at its ports. The rising edges of clk
and clk_ctl that coincide must therefore arrive at the block's ports within 50
ps of each other, in either direction, at every corner. The block's constraints
add these 50 ps to the uncertainty of every path between the two clocks, in
both directions, for setup and hold, in the base and the ECO. With the
base uncertainties this gives 0.27 ns for setup and 0.09 ns for hold on those
paths, and 0.11 ns for hold after the ECO.

In scan shift both clock ports run at 25 MHz (40 ns).

The port budgets count from the mean clock arrival at the block's registers,
so the chip sees the block's tree latency in every port timing. On the routed
layout of release 1.1 (run 025), on sign-off's extraction, the mean register arrival
of clk is 1.875 ns at the slow corner and 0.847 ns at the fast corner, and that of
clk_ctl is 1.844 ns and 0.805 ns, as ``make handoff`` prints them (1.913, 0.871, 1.912
and 0.836 ns in release 1.0). The clk registers spread from 1.80 to 1.99 ns at the
slow corner and from 0.79 to 0.90 ns at the fast one. The SRAMs are clocked ahead of the registers,
which stays inside the block. The hand-off's Liberty views and resolved
constraints carry these latencies.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - port
     - minimum low
     - releases
   * - rst_n
     - see the *sussex-dmc specification*, section Minimum lengths
     - the clk domain, on the second rising clk edge after release
   * - rst_ctl_n
     - 4 clk_ctl cycles
     - the clk_ctl domain, on the second rising clk_ctl edge after release

Both resets are active low and may be asserted asynchronously. Their release
is synchronized inside the block, so the chip needs no timing between them. At
power-up both are asserted while the clocks start, and they may be released in
any order once the clocks run. Both clocks must run during a reset. The clk_ctl
edge of the first AXI4-Lite transfer after rst_ctl_n rises is given in the
*sussex-dmc specification*, section Minimum lengths.

Either may also be asserted alone later. A control reset alone leaves the
memory traffic running. A core reset alone stops the traffic, loses every
queued request and its response, and leaves the controller disabled until
software sets it up again as below. The DRAM is not reset, and no refresh is
issued from the start of a core reset until enable is set again. DDR2 allows
at most 9 refresh intervals of 7.8 us between two refreshes, and up to 8
refreshes may already be postponed when the reset comes. To keep the DRAM
contents, the reset and the set-up below must therefore be done within one
refresh interval in the worst case, or within about 60 us when no refresh was
postponed.

During scan, test_mode = 1 makes the synchronized resets follow the ports, so
the tester controls them directly.

Software set-up
===============

After power-up, and after every core reset, software brings up the controller
through the AXI4-Lite port. The values below are for DDR2 at 274 MHz with CAS
latency 5, burst length 8 and write recovery 5 clocks. The PHY's own latencies
set rd_lat and wr_lat.

A COMMAND write is refused with SLVERR while a command or load is busy, so
software polls STATUS.command_busy and STATUS.load_busy before each command.
Both flags also read 1 until the crossing between the clocks is linked after a
reset, and CTRL writes are refused until then, so software first waits for both
to read 0. Software also times the waits itself.

.. list-table::
   :header-rows: 1
   :widths: 6 36 58

   * - step
     - write
     - purpose
   * - 1
     - TIMING0 to TIMING3, QOS
     - DRAM timing in core cycles. The reset values suit the DRAM above
   * - 2
     - CTRL = 0x4
     - load the core's copies. Wait until STATUS.core_config_valid = 1
   * - 3
     - CTRL = 0x2
     - start the PHY initialization. Wait until STATUS.dfi_init_complete = 1
   * - 4
     - COMMAND = 0x24
     - CKE HIGH, both ranks, after at least 200 us of stable clocks. Then
       wait 400 ns
   * - 5
     - COMMAND = 0x21
     - PRECHARGE ALL, both ranks
   * - 6
     - COMMAND_ADDR = 0x2_0000, COMMAND = 0x23
     - EMR2 = 0
   * - 7
     - COMMAND_ADDR = 0x3_0000, COMMAND = 0x23
     - EMR3 = 0
   * - 8
     - COMMAND_ADDR = 0x1_0004, COMMAND = 0x23
     - EMR1: DLL on, 75 ohm termination, additive latency 0
   * - 9
     - COMMAND_ADDR = 0x0_0953, COMMAND = 0x23
     - MR: burst 8, CAS latency 5, write recovery 5, DLL reset
   * - 10
     - COMMAND = 0x21
     - PRECHARGE ALL
   * - 11
     - COMMAND = 0x22, twice
     - REFRESH, both ranks
   * - 12
     - COMMAND_ADDR = 0x0_0853, COMMAND = 0x23
     - MR as in step 9, DLL reset cleared
   * - 13
     - COMMAND_ADDR = 0x1_0384, then 0x1_0004, COMMAND = 0x23 each
     - EMR1: OCD default, then OCD exit
   * - 14
     - CTRL = 0x3
     - enable, at least 200 DRAM clocks (100 core cycles) after step 9

REFRESH and MODE REGISTER SET wait until every bank of the selected ranks is
closed, so a PRECHARGE ALL must come before them whenever rows may be open.
Otherwise command_busy stays 1.

After a core reset alone, the DRAM keeps its mode registers, but dfi_cke has
dropped, its rows may be open and its refresh is late, while the controller
takes every bank as closed. Software clears STATUS.core_reset_seen, runs steps
1 and 2, then CKE HIGH, PRECHARGE ALL and eight REFRESH commands to both ranks,
and step 14. The eight refreshes pay off any that the controller owed when the
reset came, which it has forgotten. The full sequence from step 4 is also
allowed.

After a control reset alone, the traffic goes on and the core keeps its timing
and enable. The registers read their reset values, and CTRL reads 0 while
STATUS.core_enabled reads 1. Software writes CTRL = 0x3 to match the core again
before it writes anything else. A CTRL write with enable = 0 would stop the
traffic. The TIMING and QOS registers need to be written again only before the
next load.

Pins
====

Every AXI4 and DFI pin sits on the west long edge, in the order of the abutting
PHY macro and cache bridge. From the south they are:

#. DFI status (init, ctrlupd and phyupd),
#. DFI command and address (address, bank, ras_n, cas_n, we_n, cs_n, cke, odt
   of both phases),
#. byte lanes 0 to 4, each with its dfi_wrdata, dfi_wrdata_mask, dfi_rddata,
   dfi_wrdata_en, dfi_rddata_en and dfi_rddata_valid bits,
#. the AXI write channels (AW, W, B),
#. the AXI read channels (AR, R).

The north edge carries, from the west: scan_in, scan_en and test_mode, the
AXI4-Lite port, rst_ctl_n, clk_ctl, clk and rst_n, then scan_out. The pin order
file (flow/pin_order.txt) is the hand-off copy and gives every pin bit with its
edge and position. The west edge holds 845 pins and the north edge 119.

Power
=====

The block's supply pins are its TopMetal1 vertical straps, VDD and VSS, 2.2 um
wide. Across the core they alternate 37.8 um apart, so that each net has a strap
every 75.6 um over the full height. Beside the east edge of each SRAM stands a
shorter strap of each net, 152 um long. Inside, the straps feed the Metal1
followpins directly and the SRAMs' Metal4 supply pins through Metal5 straps.
TopMetal2 is left free for the chip.

The chip joins the block from TopMetal2 straps that run east to west across it,
with TopVia2 cuts at every crossing of a chip strap with a block strap of the same
net. The block assumes the following chip grid over it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - TopMetal2 grid
     - assumed
   * - strap width
     - 10 um
   * - pitch, one VDD and one VSS strap in each
     - 100 um
   * - VSS strap centre above the VDD strap centre
     - 50 um
   * - vias
     - TopVia2 over the whole crossing, on the same net only

The pitch follows from what the block needs. A block strap must be crossed over
the full width of a chip strap of its net wherever the chip's grid falls, and the
shortest straps are 152 um long, so the pitch plus the strap width must not
exceed 152 um. At 100 um every block strap gets at least one crossing, and the
long ones get one every 100 um. Release 1.1 draws 45 mA on each rail at 54.5 mW
(63 mA at 75.9 mW in release 1.0), so each of the 29 chip straps of a rail over it
carries about 1.6 mA into the block, 0.16 mA per um of width against the technology
LEF's 16 mA/um, and each crossing about 0.08 mA. A 10 um strap has 2.1 ohm across the
block's 1463 um, so its own drop over the block stays near 1.7 mV even when it is fed
from one side only. The
two straps of a pitch take 20% of TopMetal2 over the block.

The block's static IR drop is at most 3% of 1.2 V, 36 mV, on each of VDD and VSS,
at the power of the sustained workload, from the crossings of such a grid. This
is the block's share of the chip's limit. The drops of the levels add, so the
drop in the chip's TopMetal2 grid, its rings, the package and the supply come on
top of it, and the chip's budget for the path to the crossings is its own limit
less 36 mV on each rail.

In run 025 (release 1.1), sign-off fed the routed layout at the same crossings and
measured 1.12 mV (0.094%) on VDD and 0.95 mV (0.079%) on VSS. In run 018, sign-off fed
the routed layout of release 1.0 at the crossings of the grid above,
with the VDD strap centres 25 um above the block's south edge, and measured
1.05 mV (0.087%) on VDD and 1.03 mV (0.086%) on VSS. In run 017, on the layout
before the closure, the same grid gave 0.92 mV and 1.09 mV. With the chip grid
moved north by half a pitch (VDD strap centres 75 um above the south edge, 568
and 546 crossings) they were 0.91 mV and 1.09 mV, so the drop hardly depends on
where the chip's grid falls.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - scan_in[7:0]
     - inputs of the 8 chains
   * - scan_out[7:0]
     - outputs of the 8 chains, connected when the chains are stitched in
       layout
   * - scan_en
     - 1 during shift. Also enables every clock gate
   * - test_mode
     - 1 during shift and capture. Bypasses the reset synchronizers

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - mode
     - scan_en
     - test_mode
     - clocks
   * - functional
     - 0
     - 0
     - clk and clk_ctl at speed
   * - shift
     - 1
     - 1
     - 25 MHz on both ports
   * - capture
     - 0
     - 1
     - clk and clk_ctl at speed

Each chain holds 1,492 or 1,493 flops (11,940 in all) and stays within one
clock or crosses with a lockup latch. A chain load takes 1,493 shift cycles,
about 60 us at 25 MHz. Every chain ends on a flop with a reset, through a
buffer of its own, so scan_out is known after reset in functional mode too. In
functional mode scan_en and test_mode must be held at 0.

Hand-off views
==============

``make handoff`` writes the views of the base (A stepping) into
``build/handoff/base``, and ``make handoff-eco`` those of the B-stepping ECO into
``build/handoff/eco``, with the same file names. Both are timed on the SPEF of a
sign-off run on the same layout, and the targets stop when that run's copy of the
layout differs from the layout handed over. The corners are slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 40

   * - file
     - stepping
     - corner or mode
     - use
   * - ``sussex_dmc.gds``
     - A, B
     - none
     - layout with the SRAMs, for the chip's GDS merge
   * - ``sussex_dmc.lef``
     - A, B
     - none
     - abstract with pins, blockages and the TopMetal1 supply straps, for the chip's
       floorplan and routing
   * - ``sussex_dmc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - A, B
     - each corner, func
     - timing model of the block, each corner written in a session of its own on
       that corner's extraction, for chip timing with the block as one cell
   * - ``sussex_dmc.v``
     - A, B
     - none
     - netlist without fill cells, for flat chip timing and the chip's LVS
   * - ``sussex_dmc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - A, B
     - each corner
     - sign-off's extraction of the layout, with the netlist for flat timing
   * - ``sussex_dmc_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - A, B
     - each mode
     - the block's constraints, resolved, for flat timing in any STA session
   * - ``pin_order.txt``
     - A, B
     - none
     - every pin bit with its edge and position, for the abutting PHY and bridge

The project's constraints read a helper of the sign-off command to tie each
port budget to the mean register arrival, and the chip has no copy of it. The
handed-over SDC is therefore written by the place-and-route tool after the
constraints were read on the routed layout with its extraction and the clock
trees built. The clocks are propagated, and every budget names the register
clock pin whose arrival lies nearest the mean at both corners as its
``-reference_pin``. A chip session that reads the netlist and SPEF then times each
port from that register, exactly as sign-off does. The driving cell is written
without its library, so the file reads at every corner.

Each resolved SDC is read back in a fresh OpenSTA session on the kit's slow
Liberty, the handed-over netlist and the slow SPEF. The check fails on a command
that is not SDC, on a ``source`` line or a name of the helper, on any warning or
error while the file is read, on a clock with another period, and on a port of
the AXI4, DFI or AXI4-Lite groups whose delays differ from the budget of its mode
or lack a reference register. It also takes the external delay from the timer's
own worst path through each group. The one warning allowed is OpenSTA's 1062 on
clk_ctl, which has no path from clk inside the block because it is divided
outside. ``make handoff-cases`` shows the check failing on a budget changed by
0.1 ns and on a helper line left in.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - stepping
     - mode
     - clocks (ns)
     - budgets, -max (ns)
     - worst setup slack, slow (ns)
   * - A
     - func
     - 7.299, 14.598
     - 3.3, 2.9, 7.3
     - +0.127
   * - A
     - capture
     - 7.299, 14.598
     - 3.3, 2.9, 7.3
     - +0.127
   * - A
     - shift
     - 40, 40
     - 10, 10, 10
     - +18.010
   * - B
     - func
     - 7.299, 14.598
     - 3.3, 2.9, 7.3
     - +0.129
   * - B
     - capture
     - 7.299, 14.598
     - 3.3, 2.9, 7.3
     - +0.129
   * - B
     - shift
     - 40, 40
     - 10, 10, 10
     - +18.010

The budgets are given for the AXI4, DFI and AXI4-Lite ports in that order, every
``-min`` delay is 0, and the figures come from the read-back of ``make handoff``
on the layout of release 1.1 (run 025) and of ``make handoff-eco`` on the ECO that
``make eco`` builds on it.

``make check-views`` and ``make check-views-eco`` read the other views back. Each
Liberty view is linked as the one cell of a top with the block's ports, in a plain
OpenSTA session with only that corner loaded, and timed with the ports at the clock
edge, the functional mode and the 10 fF output load. The same constraints are then
applied to the handed-over netlist with the kit's Liberty and the SPEF of that corner,
and the two must agree. Neither side applies a derate. The worst setup and hold slack
to every AXI4, DFI, AXI4-Lite and scan output, and from each input group, must match
flat timing within 10 ps. The input groups are the AXI4, DFI and AXI4-Lite inputs, the
scan and test inputs (scan_in, with scan_en and test_mode held at 0) and the two resets,
whose release is timed as recovery at their synchronizers and whose assertion is not
timed. The worst slack of a group is taken across all path groups, because flat timing
puts recovery into a group of its own. The read-back prints each input group's setup and
hold difference at each corner with its cause. The LEF must have the layout's outline
and a pin for every port, covering each of the port's shapes on its layer, and the GDS
must be the file that the stepping's sign-off run read. ``make views-cases`` shows the
check failing on a fast view that carries the slow arcs, which is what a session with
several corners loaded writes, on AXI4 hold arcs that read better than flat timing, on
scan setup arcs that read worse, and on a LEF with one pin left out.

The views handed over with release 1.1 (run 025) have input arcs that read 0.047 to
0.227 ns below flat timing, while their outputs match within 7 ps. We traced this to the
constraints' derates. The timing model is written in a session that has read the block's
SDC, and the model writer counts its 5% early and late derates into the setup and hold
arcs of the inputs, though not into the clock-to-output arcs. A setup arc therefore
carries the data path late by 5% and the capture clock early by 5%, and a hold arc the
reverse. Each group's shortfall was 5% of the data arrival plus the clock latency at the
register of its worst path. For the AXI4 setup at the slow corner, 5% of 2.706 ns and
1.830 ns is 0.227 ns. Run 025's slow view holds the setup margin of s_axi_awvalid as
-0.934 ns, where flat timing gives -1.046 ns without derates and -0.934 ns with them.
The other suspects were ruled out on the same layout. Both sides time the ports at zero
slew with propagated clocks, a path that starts at a port shares no clock path with its
register, so there is no reconvergence pessimism to remove, and the input wire is in
both. With a 0.2 ns transition on every input and clock port of both sides, the groups
still agreed within 2 ps at the slow corner.

The flow now takes the derates off before the model is written, so the chip's own
derate is the only one applied to the block's cell. The table gives the difference of
the view from flat timing (ns, negative where the view is pessimistic) for the views of
run 025 and for views written again with the changed script from the same layout and
extraction. The scan and reset groups of run 025's views are timed here by the new
read-back.

.. list-table::
   :header-rows: 1
   :widths: 18 14 17 17 17 17

   * - inputs
     - corner
     - setup, run 025
     - setup, rewritten
     - hold, run 025
     - hold, rewritten
   * - AXI4
     - slow
     - -0.227
     - +0.0001
     - -0.102
     - -0.0002
   * - AXI4
     - typical
     - -0.142
     - +0.0005
     - -0.066
     - -0.0001
   * - AXI4
     - fast
     - -0.094
     - +0.0004
     - -0.046
     - -0.0001
   * - DFI
     - slow
     - -0.159
     - +0.0004
     - -0.098
     - -0.0007
   * - DFI
     - typical
     - -0.099
     - +0.0003
     - -0.065
     - -0.0007
   * - DFI
     - fast
     - -0.065
     - +0.0002
     - -0.045
     - -0.0005
   * - AXI4-Lite
     - slow
     - -0.153
     - +0.0001
     - -0.105
     - -0.0002
   * - AXI4-Lite
     - typical
     - -0.096
     - +0.0002
     - -0.067
     - -0.0002
   * - AXI4-Lite
     - fast
     - -0.065
     - 0.0000
     - -0.047
     - -0.0002
   * - scan and test
     - slow
     - -0.168
     - -0.0001
     - -0.100
     - -0.0003
   * - scan and test
     - typical
     - -0.105
     - +0.0002
     - -0.066
     - -0.0006
   * - scan and test
     - fast
     - -0.071
     - +0.0003
     - -0.046
     - -0.0002
   * - resets
     - slow
     - -0.203
     - -0.0002
     - not timed
     - not timed
   * - resets
     - typical
     - -0.127
     - -0.0001
     - not timed
     - not timed
   * - resets
     - fast
     - -0.086
     - 0.0000
     - not timed
     - not timed

What remains is under 1 ps in every group. It comes from the clock tree's delay as the
writing session calculates it on the place-and-route database, against OpenSTA on the
netlist and SPEF. At dfi_rddata_valid[5], the worst DFI hold at the slow corner, the
writing session has the register's clock at 1.8039 ns and flat timing at 1.8033 ns. The
outputs are unchanged (within 6.6, 3.9 and 3.1 ps at the slow, typical and fast
corners). The B stepping's views, written again from the ECO layout of run 025 and its
sign-off extraction, pass the same read-back with every input group within 0.7 ps.

The clock pins' minimum period now counts no derate either (6.738 ns at the slow corner,
against 7.172 ns in run 025's view). The block's own register paths are covered by its
sign-off at 7.299 ns with the derates, where setup holds by 0.127 ns.

Crosstalk
=========

No crosstalk analysis runs on the block. Neither sign-off nor the flow computes the
delay change or the glitch that a switching neighbour causes on a net. We keep coupling
down by design instead, and the clock trunks route at double spacing, since a delay
change on a trunk moves every register behind it.

``make coupling-share`` measures the coupling share of a net, its coupling capacitance
over its total capacitance, on the extraction of a sign-off run at the slow corner
(``COUPLING_DIR``, the base's sign-off folder by default). It traces the clk and clk_ctl
trees in the layout netlist from the ports through the tree buffers and clock gates to
the register and SRAM clock pins, and splits the trunk nets, which drive other tree
cells, from the leaf nets. The core reset is traced from the synchronizer in
u_core_reset through the test_mode bypass and its buffer tree, and scan_en from its port
through its tree. The last group holds the data nets of the five setup checks of least
slack in sign-off's func report at the slow corner. Each group is listed with its ten nets
of the highest share. The extractions of the three corners differ only in their
capacitance unit, so the share is the same at every corner, as we checked on run 025.
Note that the extraction grounds every coupling below 0.1 fF, so the share counts only
the larger ones. ``make coupling-share-cases`` shows the script failing on nine bad
inputs.

Release 1.1 (run 025) gives the figures before the double spacing, and release 1.2
(run 026, the layout of release 1.2) those after it. The rule covers the 865 nets whose
loads are all tree buffers. The script's trunk group also holds the nets into clock
gates, which keep the default rule, so it counts 946 nets.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - group
     - nets
     - share, release 1.1
     - share, release 1.2
   * - clock trunks
     - 946
     - 4.4% (1,632 of 37,109 fF)
     - 0.6% (218 of 35,436 fF)
   * - clock leaves
     - 1,820
     - 3.5%
     - 3.7%
   * - core reset tree
     - 1,254
     - 15.9%
     - 15.1%
   * - scan_en tree
     - 1,797
     - 26.6%
     - 24.6%
   * - five worst setup paths
     - 99 and 85
     - 32.0% (slack 0.127 to 0.192 ns)
     - 29.7% (slack 0.788 to 0.833 ns)

The clock trees couple little as a whole. In release 1.1 the ten trunk nets of the
highest share (49% to 61%) were clock gate outputs of 0.8 to 8 fF, each feeding the first
buffer behind its gate; in release 1.2 the highest are nets under 1 fF. The reset and scan_en trees and the worst setup paths are routed as ordinary
signals and couple several times as much.

Spare cells and metal revisions
===============================

The block carries 41 groups of spare cells (see the *sussex-dmc specification*,
section Spare cells). Release 1.3's metal revisions A1 and B1 carried the ECC_ADDRESS
change (see the *sussex-dmc interface*, section ECC error address) on release 1.3's
masks, and the design now carries it in every layer.

A metal-only change is made this way:

1. The RTL change and its test change go into eco/rtl.patch and eco/tb.patch, the
   specification states the new behaviour, and the patched bench's logs replace those
   of runs/bench_1.3 with each changed line explained.
2. ``make revision-edits`` synthesizes the patched RTL, compares it with the base's
   synthesis and with the routed layout, and maps the changed registers' cones onto
   free spares, nearest first. Spares used by an earlier revision are taken as used,
   because their outputs have loads. The script proves its edits on random patterns
   before it writes them.
3. ``make revision-a1`` and ``revision-b1`` check the base sums in eco/base.sha256,
   apply the edits, time the new paths before routing, route the touched nets with
   every other wire held, and splice the result into the base DEF. A hold miss is
   mended with a spare delay cell, and a spare that the held wires shut in is left out
   on the next pass.
4. Each revision is signed off with its own configuration, which holds the base layers,
   clock tree, ports, pins, pin order and outline to the base, and proved equal to the
   patched RTL.

A change needs a new configuration name (for example sussex_dmc-a2), a copy of the
revision's make rules with its own edit list, and a new sums file only when the base
changes, which a metal-only change never does. These scripts last ran on release 1.3's
base, at its commit aded8d1. On release 1.6's base, whose sums eco/base.sha256 holds, a
change starts from a new patch against the current RTL.

Checks left to the chip
=======================

The block is signed off alone, so the chip must check the following itself.

- The rising edges of clk and clk_ctl that coincide arrive at the block's ports
  within 50 ps of each other at every corner, and clk_ctl is clk divided by 2 in
  phase with it.
- Every path outside the block to and from the AXI4, DFI and AXI4-Lite ports fits
  its share of the period (3.3 ns, 2.9 ns and 7.3 ns outside, counted from the
  block's mean register arrival), and holds with the block's 0 ns minimum delays.
- The chip's TopMetal2 grid over the block is the one assumed under Power, with
  TopVia2 at every crossing of the same net, and the drop from the supply to the
  crossings stays within the chip's limit less the block's 36 mV.
- The antenna rule on the nets that join the block's pins, whose wires outside the
  block its own check cannot see, and the density rules, which the block's DRC
  leaves out.
- LVS and DRC of the merged chip, and crosstalk on the nets at the boundary, which
  no check of the block measures.
- Timing with the block's Liberty view applies the chip's own OCV derate to the
  block's cell, since the view carries none.
- The resets are held low while the clocks start, and scan_en and test_mode are
  held at 0 in functional mode.
