024: clock gating and the clock network, five layouts
======================================================

Run 023 put 27.9 mW of release 1.0's 76.3 mW in flops clocked straight from the tree.
We added the gates unit by unit and judged each step on a full layout, since the flow
takes under two minutes from the netlist to GDS. Each layout was measured with
``signoff run --only power,slack`` (and more where noted) and broken down with ``make
power-breakdown``. Every RTL step kept the eleven bench logs equal to release 1.0's in
both simulators before it went to layout.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - layout
     - change
     - power (mW)
     - clock tree (mW)
     - setup WNS (ns)
     - hold WNS (ns)
   * - 1.0
     - release 1.0 (run 022)
     - 76.25
     - 15.72
     - +0.662
     - +0.062
   * - A
     - gates on the AXI4 slave's B and completion FIFOs and current line, and on the
       queues' holds, pass counts and pair order
     - 65.06
     - 13.03
     - +0.245
     - +0.029
   * - B
     - A's RTL, tree cells by load from buf_2 up with a 130 ps leaf slew aim, and the
       power-recovery stage
     - 63.66
     - 11.83
     - +0.369
     - -0.026
   * - C
     - A's flow, and gates on the queue heads
     - 62.44
     - not broken down
     - +0.673
     - -0.031
   * - D
     - B's flow with the removal fix below, and gates in the timing unit, scheduler and
       DFI command unit
     - 57.49
     - 10.06
     - pass
     - pass
   * - E
     - D's flow, and gates on the return path's slot flags and ECC counters and the
       write data path's issue taps
     - 53.73
     - 9.48
     - +0.294
     - +0.033

From A to B the RTL is the same, so the 1.2 mW that the tree lost there is the cell
choice alone (1,560 buf_4 became 943 buf_2 and 857 buf_4 at the leaves). The power
recovery stage resized about 2,500 cells and took 6,000 um2 off the cell area, but it
moved the other buffers and inverters by only 0.08 mW, as run 023 expected.

B and C each missed one removal check in shift mode at the fast corner::

    fail removal/shift/fast_1p32V_m40C: -0.026471 ns (at least 0), rst_n to u_csr.u_core_reset_control.stage_second$_DFF_PN0_/RESET_B
    fail removal/shift/fast_1p32V_m40C: -0.031298 ns (at least 0), rst_n to u_core_reset.stage_first$_DFF_PN0_/RESET_B

In shift the tester drives the reset synchronizers' flops straight from the reset
ports, and sign-off times their removal from the shift mode's input budget. The flow's
own mode had no hold check on any reset path, so nothing padded these eight short
paths, and their margin was whatever the clock balance left. It was +0.029 ns in A and
+0.062 ns in release 1.0, and negative where the new trees brought clk_ctl, or one
clk leaf, in later. The flow now times removal at those eight pins from the same
budget and drops hold on the other reset pins only (design review PR7). From D on the
slack check passes in every mode and corner.

E has all of the release's RTL and flow. Besides power and slack, sign-off's clocks,
electrical, sdc, constrained and exceptions checks passed on it::

    figures: power_mw=53.726 period_ns=7.299 setup_slack_ns=0.2944 hold_slack_ns=0.033345 timed_endpoints=1.0168e+05 exceptions=8 excepted_endpoints=17354 max_delays_ns=7.299

Its breakdown, against run 023:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - class
     - release 1.0 (mW)
     - E (mW)
   * - flops clocked from the tree
     - 27.86 (4,953)
     - 9.47 (1,516)
   * - flops behind a gate
     - 8.74 (6,987)
     - 10.01 (10,456)
   * - clock-tree buffers
     - 15.72
     - 9.48
   * - clock gates
     - 0.44 (197)
     - 0.82 (350)
   * - SRAMs
     - 14.89
     - 14.88
   * - other buffers and inverters
     - 6.69
     - 7.12
   * - logic, latches
     - 1.93
     - 1.96
   * - total
     - 76.25
     - 53.73

The setup slack fell from +0.662 to +0.294 ns. Its worst path is still the pick loop, from a
read queue head to the scheduler's command register, which crosses more cells since the
timing unit's gates added loads to the head and ready flags. It is met with margin, and
sign-off judges the clean rebuild (run 025).

Clock targets
-------------

The project's own clock check on E, on sign-off's extraction, passed but with little to
spare::

    clk      slow       11780     1.887     1.985     2.123     0.237
    clk_ctl against clk at the slow corner: means 0.093 ns apart
    clk_ctl against clk at the fast corner: means 0.093 ns apart

The targets are 0.25 ns of skew and 0.1 ns between the clocks, and release 1.0 had
0.196 and 0.002 ns. A clean ``make signoff`` of commit ff7f12b, which rebuilt E byte for
byte, passed every sign-off check that it reached (all but DRC, goals and the record)
and was stopped there, so that the clock network could be mended first. Three more
layouts, on E's RTL:

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - layout
     - change from E
     - power (mW)
     - clk skew, slow (ns)
     - clk_ctl ahead, slow (ns)
     - clk_ctl ahead, fast (ns)
   * - F
     - no power recovery
     - not measured
     - 0.231
     - 0.098
     - 0.100
   * - G
     - the clk_ctl balance judged on the mean of the slow and fast corners
     - not measured
     - 0.256 (fails)
     - 0.004
     - 0.057
   * - H
     - as G, and the leaves keep the library's slew aim of 94 ps
     - 54.81
     - 0.201
     - 0.050
     - 0.060

F shows that the power recovery does not move the clocks. The balance works on
estimates from the extraction rules, which read the slow corner nominal. With the
small leaf cells of the 130 ps aim, clk came out 0.09 ns later at the slow corner on
extraction than on those estimates, while the fast corner agreed, so the balance on
the slow corner alone left clk_ctl 0.093 ns ahead at both. Averaging the corners
centres it (G). The same slew aim also made the clk skew 0.237 to 0.256 ns, depending
on small changes of placement, so H goes back to the library's aim and keeps buf_2 in
the list. It costs 1.1 mW against E, of the 5.2 mW left below the target, and leaves
49 ps of skew and 40 ps of balance to spare.

Setup
-----

Sign-off's extraction of H then failed setup at the slow corner in func and capture,
where the flow's own final report read +0.22 ns::

    fail setup/func/slow_1p08V_125C: -0.066581 ns (at least 0), u_scheduler.class_before[35]$_DFF_PP0_/Q to u_scheduler.command[4]$_DFF_PP0_/D; 2 of 24814 endpoints miss, by 0.07901 ns in all

The path is the pick loop, from a head's registered class to the command register,
through about 40 cells, and its launch clock, through a buf_2 of the tree, came 0.2 ns
after its capture clock. Four more layouts sorted out the causes:

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - layout
     - change from H
     - power (mW)
     - setup WNS (ns)
     - hold WNS (ns)
     - clk skew (ns)
   * - I
     - no power recovery
     - not measured
     - +0.233
     - +0.048
     - not measured
   * - J
     - power recovery keeps 0.4 ns of setup in place of 0.1 ns
     - 54.46
     - +0.226
     - +0.053
     - 0.212
   * - K
     - no buf_2 in the tree, recovery to 0.1 ns
     - 54.46
     - +0.169
     - +0.082
     - not measured
   * - L
     - no buf_2 in the tree, recovery to 0.4 ns
     - 54.48
     - +0.127
     - +0.080
     - 0.190

The power recovery, which the flow let go down to the repair's 0.1 ns margin, had
sized down the cells of the pick loop on estimates that read it up to 0.3 ns better
than extraction. With 0.4 ns of margin kept (J, L) it resizes 2,300 to 3,100 cells,
takes about 5,000 um2 off the cell area and leaves the pick loop alone. Without buf_2,
at the library's slew aim (K, L), the tree costs no more power than H's, since buf_2
saved nothing at that aim, and the estimates agree with extraction again. L is the
release layout. Its own clock check on sign-off's extraction::

    clk      slow       11780     1.795     1.876     1.985     0.190
    clk_ctl against clk at the slow corner: means 0.032 ns apart
    clk_ctl against clk at the fast corner: means 0.042 ns apart

Its setup slack of +0.127 ns is the smallest margin of the release, against +0.662 ns
in release 1.0. The worst paths all start at the scheduler's registered head classes,
which since release 1.1 also feed the enable of the passed-over counts' gates, so the
added load is a likely cause, but it was not traced further. Run 025 rebuilds L from a
clean checkout.

ECO
---

The ECO on E, with sign-off's extraction of E, started from a hold WNS of -0.037 ns at
the B stepping's 60 ps and added 315 hold buffers and resized 35 cells, none moved, for
a hold WNS of +0.062 ns on its own estimate.
