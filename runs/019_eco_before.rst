019: the base against the B stepping's limits
==============================================

Before the first ECO, the routed base was measured against the B stepping's limits as
it is. The layout is that of run 013 (full5): its DEF equals the one that sign-off read
there. Timing used the ECO's constraints (``constraints/sussex_dmc_eco.sdc``), with 60 ps
of hold uncertainty, 110 ps between clk and clk_ctl and a 0.75 ns transition limit, on
sign-off's own extraction of the base.

::

    signoff run signoff/sussex_dmc_eco.toml --only slack,electrical -j 4 -v \
      --out build/signoff_eco_before -D layout=build/flow/results/ihp-sg13g2/sussex_dmc/base

    PASS  electrical   28 of 28 items passed, 198 s
        pass slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer11855/A 0.6581 ns (at most 0.75)
    PASS  slack        60 of 60 items passed, 198 s
        pass setup/func/slow_1p08V_125C: 0.63967 ns (at least 0), s_axi_rready to u_return.slot_next[0]$_DFF_PP0_/D
        pass hold/func/fast_1p32V_m40C: 0.047357 ns (at least 0), dfi_rddata[107] to u_return.codewords[105]$_DFF_P_/D
    SIGNOFF PARTIAL sussex_dmc-eco (not signed off): 2 passed

The base meets every limit of the B stepping. Hold lost exactly the 20 ps that the
uncertainty grew by, at the same endpoint as in run 013, and no net comes near 0.75 ns,
because the flow already repairs transition to that value. Setup is unchanged, since the
setup uncertainty is the same in both steppings.

==========================================  ========  ======================  ======================
Figure                                      B limit   base, A limits (013)    base, B limits (019)
==========================================  ========  ======================  ======================
Setup WNS, slow corner (ns)                 0         +0.640                  +0.640
Hold WNS, fast corner, every mode (ns)      0         +0.067                  +0.047
Hold WNS, slow corner, every mode (ns)      0         +0.294                  +0.274
Pins over their transition limit            0         0                       0
Least transition slack, slow corner (ns)    0         0.334 (SRAM A_ADDR)     0.092 (0.658 of 0.75)
Hold buffers, share of cell area            8%        0.99%                   0.99%
IR drop, VDD and VSS                        3%        0.08%, 0.09%            not run (same layout)
==========================================  ========  ======================  ======================

The hold buffers were counted by the own check with the B stepping's share:

::

    make eco-check-hold-buffers ECO_LAYOUT=build/flow/results/ihp-sg13g2/sussex_dmc/base/6_final.odb
    Hold buffers: 1361 cells, 13773 um2 of 1389698 um2, 0.99% (target 8.0% at most)

The paths that the tightened uncertainty bears on most, on the extraction of run 013 in
func mode (``make eco-report-paths ECO_LAYOUT=build/flow/results/ihp-sg13g2/sussex_dmc/base/6_final.odb
ECO_CHECK_SPEF=build/signoff/full5/parasitics``):

::

    SRAM inputs, func mode, fast corner: 3088 pins, worst hold slack 0.101 ns
    clk to clk_ctl, func mode, fast corner: worst hold slack 0.127 ns
    clk_ctl to clk, func mode, fast corner: worst hold slack 0.190 ns

Each is 20 ps below its figure in run 013. IR drop, DRC and LVS were not run here. The
layout is the one that passed them in run 013, and neither the uncertainty nor the
transition limit enters them.
