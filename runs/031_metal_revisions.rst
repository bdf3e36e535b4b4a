031: the metal revisions A1 and B1
==================================

The first functional change after the masks holds the address of the first
uncorrectable error in ECC_ADDRESS and adds ECC_ADDRESS[1] (*sussex-dmc interface*,
section ECC error address in A1 and B1). It is eco/rtl.patch and eco/tb.patch on a copy
of the RTL and the testbench, built in metal and via layers only on the routed A and B
of run 030, whose sums in eco/base.sha256 each revision checks first.

The change
----------

The patched synthesis differs from the base's at 25 registers (u_return.ecc_address[29:6]
and u_csr.s_axil_rdata[1]) and has one new register, u_return.ecc_address_uncorrectable.
The edit script matched every other register, enable, macro pin and port of the patched
netlist to the routed layout by random simulation, and rewired 10 pins: the load and
keep selects that the address bits share (``_067285_/A``, ``rebuffer14266/A``,
``fanout53706/A``, ``_067291_/A``) and the read data's ECC_ADDRESS term (``_064761_/B1``).
The new register sits on spare_31_flop_1, a clk sink of the tree and the reset tree,
with spare_31_mux2_1 holding it while the ECC gate is closed. A1 and B1 take the same
96 edits. The script proves the edited layout equal to the patched netlist at 15,905
compare points on 2,048 random patterns before it writes them.

.. list-table::
   :header-rows: 1
   :widths: 28 16 12 44

   * - spare
     - master
     - from loads, um
     - net it drives
   * - spare_31_flop_1
     - sg13g2_sdfrbpq_1
     - 0
     - the held bit (its scan net keeps its place in the chain)
   * - spare_31_mux2_1
     - sg13g2_mux2_1
     - 5
     - the held bit's D
   * - spare_21_o21ai, spare_21_nand2, spare_21_inv_0, spare_21_mux2_1
     - as named
     - 14 to 122
     - the gated load and keep selects
   * - spare_21_a22oi, spare_21_a21oi
     - a NAND2 each, other inputs tied
     - 54, 77
     - the held bit's next value, with spare_21_o21ai
   * - spare_19_mux2_1, spare_33_mux2_0
     - sg13g2_mux2_1
     - 400, 342
     - the read data term and one select branch
   * - spare_31_buf4, spare_21_buf4, spare_19_buf4, spare_33_buf4
     - sg13g2_buf_4
     - 12 to 49
     - repeaters for far loads and a 11-load select

Three spares (spare_21_mux2_0, spare_31_mux2_0, spare_31_inv_1) had no access point with
every base wire held, and the next pass left them out.

Routing and layers
------------------

Each revision routed 33 touched nets in a scratch session from the DEF with every other
net held as special wiring, and spliced them back::

    Route: 33 of 33 nets routed, 0 violations
    Route: 0 antenna violations on the routed nets
    Splice: 33 nets rerouted, 33 touched, 82846 kept byte-equal to the start, 0 removed

No cell was added, removed, moved or resized, and fill stayed (``make check-spares``
finds all 902 spares with their masters and places). The per-layer comparison of each
revision's GDS with its base's finds the 210,324 placed cells with device layers equal
and these layers changed, in A1 and B1 alike:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layer
     - change
   * - Metal1 (8/0), Via1 (19/0)
     - 13 vias placed
   * - Metal2 (10/0), Via2 (29/0)
     - wires; 65 and 52 vias
   * - Metal3 (30/0), Via3 (49/0)
     - wires; 124 and 72 vias
   * - Metal4 (50/0), Via4 (66/0)
     - wires; 159 and 87 vias
   * - Metal5 (67/0)
     - wires; 87 vias

No base layer differs. TopMetal1, TopVia1 and the pin layers are unchanged.

New paths
---------

On the flow's routed extraction per corner with sign-off's rules (the routed report):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A1
     - B1
   * - worst setup through a touched net, slow
     - +2.141 ns
     - +2.141 ns
   * - worst hold through a touched net, fast
     - +0.157 ns
     - +0.137 ns
   * - hold, ECC registers into the clk_ctl read data, fast
     - +0.128 ns (90 ps uncertainty)
     - +0.108 ns (110 ps)
   * - worst transition on a touched net, slow
     - 0.860 ns (rev_net_13) of 1.0 ns
     - 0.860 ns of 0.75 ns, a miss
   * - layout WNS setup / hold, func
     - +0.816 / +0.061 ns
     - +0.816 / +0.041 ns

No hold miss arose before routing, so no spare delay cell was used. B1 misses its
transition limit on rev_net_13 (0.860 ns, the o21ai of group 21 driving the held bit's
mux in group 31, 210 um away) and on _022197_ (0.811 ns, the base nand2b that gives the ECC gate its enable and now
also drives the select of that mux). Three fixes were tried, each justified by the
report of the one before: spare buffers near weak drivers of nets with far loads, then
inverter pairs where no buffer was free, and wider spare gates with tied inputs in place
of simple ones that were far. Each took B1's worst new net down (1.18, 0.91, 0.86 ns) but
not to 0.75 ns, because the ECC logic has only two spare groups within 150 um. A fourth,
a spare XOR as repeater, made one net 1.13 ns and was taken out. The miss stands in
signoff/pending for sussex_dmc-b1.

Sign-off and own checks
-----------------------

A1 (signoff/sussex_dmc_a1.toml, name sussex_dmc-a1, 6 threads) passed 30 checks, among
them frozen with base_layers (6 of 6), equiv against the patched RTL's synthesis, rtl,
the bench of eco/design.json with its mutants and coverage, DRC, LVS, antennas and both
goals. Its only failure is the record, which has no row for the new configuration yet::

    PASS  frozen       6 of 6 items passed, 574 s
    PASS  equiv        6 of 6 items passed
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sussex_dmc-a1: run once with --record, and commit it
    SIGNOFF FAIL sussex_dmc-a1 (not signed off): 30 passed; failed: record
    figures: ... power_mw=55.57 ... setup_slack_ns=0.79212 hold_slack_ns=0.054109

A second run of the same layout with ``--record``, which writes the record rows of the
new configuration, passed::

    SIGNOFF PASS sussex_dmc-a1: 30 passed; not applicable: rebuilt, levels, faults, record

B1's run with ``--record`` ended on its listed miss alone::

    SIGNOFF OPEN sussex_dmc-b1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Sign-off matched the spare flop to the new register unaided, so no 'tool:' row was
needed for it. B1 (sussex_dmc_b1.toml, 5 threads) passed 29 checks, frozen, equiv and
rtl among them, and failed the record likewise and the electrical group on the two
new nets::

    FAIL  electrical   25 of 28 items passed, 744 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst spare_31_mux2_1/A1 0.8607 ns (at most 0.75), spare_21_o21ai/Y 0.8606 ns (at most 0.75)

The equivalence tool proved A1 and B1 equal to the patched RTL at 4,632 of 4,632 compare
points (201 s and 165 s). The scan shift through every chain and the four-state reset
check pass on both netlists, and the per-layer GDS comparison passes for both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - measured again
     - A1 (B1 where it differs)
     - A (run 030)
   * - clk skew, insertion, slow (own check)
     - 0.253 ns (a miss, as A), 2.075 ns
     - 0.253 ns, 2.075 ns
   * - SRAM clock lead, slow / fast
     - 0.571 / 0.159 ns
     - 0.570 / 0.159 ns
   * - clk_ctl against clk, slow / fast
     - 0.021 / 0.018 ns
     - 0.020 / 0.018 ns
   * - SRAM input hold, slow / fast
     - +0.552 / +0.153 ns (B1, 60 ps: +0.532 / +0.133)
     - not run on A
   * - clk to clk_ctl hold, fast
     - +0.128 ns at 90 ps (B1: +0.108 ns at 110 ps)
     - not run on A
   * - coupling share: trunks, leaves, core reset, scan_en, worst paths
     - 0.9, 3.6, 15.4, 25.0, 26.2%
     - not run on A (release 1.2: 0.6, 3.7, 15.1, 24.6, 29.7%)

The clock trees are untouched, so A1's windows are A's within 6 ps, and B1's equal
A1's, its skew miss included. B1's coupling shares equal A1's to the tenth of a percent.
The coupling output is runs/coupling_031_a1.txt.
