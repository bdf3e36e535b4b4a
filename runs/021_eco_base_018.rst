021: the B-stepping ECO on the base of run 018
==============================================

The second clean ``make signoff`` of run 018 (commit aefb082) went on from the signed-off
base to the ECO: ``make eco`` on the routed base with sign-off's extraction of it, the
ECO's own sign-off run, and its own checks. The ECO scripts are those of runs 019 and
020, unchanged.

Base at the B stepping's limits
-------------------------------

Measured first on the same base layout, with the ECO's constraints (60 ps hold
uncertainty, 110 ps between the clocks, 0.75 ns transition):

::

    signoff run signoff/sussex_dmc_eco.toml --only slack,electrical -j 4 -v \
      --out build/signoff_eco_before018 -D layout=build/flow/results/ihp-sg13g2/sussex_dmc/base
    pass slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer30445/A 0.5901 ns (at most 0.75)
    pass hold/func/fast_1p32V_m40C: 0.042231 ns (at least 0), s_axi_wdata[89] to u_axi_slave.w_in_data[89]$_DFF_PP0_/D
    SIGNOFF PARTIAL sussex_dmc-eco (not signed off): 2 passed

    make eco-check-hold-buffers ECO_LAYOUT=build/flow/results/ihp-sg13g2/sussex_dmc/base/6_final.odb
    Hold buffers: 1766 cells, 17320 um2 of 1393985 um2, 1.24% (target 8.0% at most)

    make eco-report-paths (base layout, its sign-off extraction)
    SRAM inputs, func mode, fast corner: 3088 pins, worst hold slack 0.045 ns
    clk to clk_ctl, func mode, fast corner: worst hold slack 0.133 ns

The base meets the B stepping's limits on sign-off's timing, with 42 ps of hold at the
fast corner. The ECO's own timing, which adds the flow's 50 ps at the SRAM clock pins
and reads hold about 15 ps lower than sign-off (run 020), found one endpoint at
-0.005 ns and more under its 20 ps margin.

The ECO
-------

::

    ECO: 14334 clock-tree cells and registers kept as they are
    ECO: start: setup WNS 0.662 ns, hold WNS -0.005 ns, 1 hold endpoints, 0 slew and 0 capacitance violations
    ECO: repaired: setup WNS 0.662 ns, hold WNS 0.078 ns, 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO: 322 cells added (322 hold buffers), 53 resized, 0 removed
    ECO: 0 cells moved
    ECO: 642 nets to route again

The ECO database of the clean run and the one built in the working tree give the same
DEF. ``make eco-signoff`` in the clean run passed every check but the record, which had
no row yet for the ECO configuration:

::

    PASS  frozen       6 of 6 items passed, 235 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1882 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sussex_dmc-eco: run once with --record, and commit it
    SIGNOFF FAIL sussex_dmc-eco (not signed off): 29 passed; failed: record; ...

The ECO's figures were then recorded with ``--record`` (``--only`` the checks that give
them, frozen and goals included) and committed. That clean run also drew its IR drop
over the whole TopMetal1 pin shapes, because the ECO's configuration did not yet
include the base's supply sources. It now does, and ``signoff run
signoff/sussex_dmc_eco.toml --only ir`` on the same ECO layout gave the drop in the table.
With both changes committed (949f390), a whole ``make eco-signoff`` on the same ECO
layout in the working tree, whose DEF equals the clean run's, passed:

::

    PASS  frozen       6 of 6 items passed, 279 s
    PASS  ir           2 of 2 items passed, 786 s
    PASS  drc          3 of 3 items passed, 2017 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sussex_dmc-eco: 31 passed; not applicable: rebuilt, levels, faults

One clean ``make signoff`` with both configurations passing has not yet been made.

===========================================  ==================  ==================
Figure (B limits)                            base (run 018)      ECO
===========================================  ==================  ==================
Setup WNS slow, func and capture (ns)        +0.662              +0.662
Setup WNS slow, shift (ns)                   +17.953             +17.952
Hold WNS fast, every mode (ns)               +0.042              +0.075
Hold WNS slow, every mode (ns)               +0.217              +0.257
Worst transition slow, nets over 0.75 ns     0.590 ns, 0         0.590 ns, 0
Hold buffers                                 1.24% (1,766)       1.41% (2,088)
Cells added, resized, moved                  n/a                 322, 53, 0
Nets rerouted (sign-off's count)             n/a                 673
SRAM-input hold, fast (ns)                   +0.045              +0.151
clk to clk_ctl hold, fast (ns)               +0.133              +0.132
IR drop VDD, VSS                             0.087%, 0.086%      0.087%, 0.086%
===========================================  ==================  ==================

The ECO's own checks all passed in the clean run: hold buffers 1.41% against 8%, the
clocks as in the base (SRAM lead 0.549 ns slow and 0.167 ns fast, clk_ctl 0.001 and
0.034 ns from clk), scan shift through every chain, the four-state reset check on the
ECO's netlist, the equivalence tool's proof of the ECO's netlist against the RTL (no
difference, exit 0), and both bad inputs of ``make eco-cases``. Sign-off's own
equivalence check proved all 11,940 registers and 450 outputs equal to the synthesized
netlist, and its rtl check rests 11 of 39,398 compare points on random cycles.
