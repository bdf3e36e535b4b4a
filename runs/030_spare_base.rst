030: spare cells in the base, A and B rebuilt
=============================================

Release 1.3 puts spare cells into the base so that a later functional change costs only
metal and via masks. The RTL stays at 3fe7929, so the bench and the equivalence are
those of release 1.2 by construction. The spares are placed after global placement,
ahead of the scan chains, and fixed after legalization (*sussex-dmc specification*,
section Spare cells). The layout below is that of commit d62cba8 and later, rebuilt
with 12 threads; the B ECO and the sums in eco/base.sha256 are of the same build. The base of
the masks later moved to commit 5c254ba (run 032), whose sums eco/base.sha256 now holds.

How the base got there
----------------------

The first base had 44 groups with one mux each. Sign-off failed its parasitics group on
one net, although LVS and routing passed::

    fail slow_1p08V_125C: 1 of 83388 loaded nets have no or partial parasitics (unrouted or open?): net10782

The extraction put the driver and the four loads of net10782 on two nodes with no
resistor between them. The route began at a T-junction on a load pin, and the same
shapes written from the driver outward extracted whole. Routing the net again gave the
same route. Every DEF handed to sign-off now passes through a step that extracts it and
writes any net that comes out in parts again from its driver, with its shapes
unchanged (``scripts/route_roots.py``, review row SR6). In this base one net is written
again (spare_39_low_1), in A1 and B1 one each.

A first trial of the metal change on that base took its fourth mux from a group 450 um
from the driver, and the net read 1.14 ns of transition before routing. Each group now
holds two muxes (41 groups of 17 cells and 5 tie cells). A coverage rule that gave a
group to every 200 um tile with 100 registers first raised the largest distance from a
register to a group to 1,248 um and cost 0.13 ns of setup, so it was dropped. Keeping
Metal2 off every spare cell by obstructions, so that the metal change could reach every
spare pin, stopped the router's antenna repair on 3,660 violations against the
obstructions and left five antenna violations that sign-off failed, so that was dropped
as well (review row SR8).

Cost of the spares
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2 (run 027)
     - release 1.3 base
     - difference
   * - cells, fill aside
     - 81,250
     - 82,478
     - +1,228 (902 spares)
   * - cell area
     - 1,459,964 um2
     - 1,470,522 um2
     - +10,558 um2 (+0.72%), spares 13,390 um2
   * - utilization of the core
     - 58.28%
     - 58.54%
     - +0.26 points
   * - power, typical corner, workload
     - 54.83 mW
     - 55.56 mW
     - +0.73 mW
   * - setup WNS, slow, func and capture
     - +0.788 ns
     - +0.791 ns
     - +0.003 ns

The spares are 1.09% of the base's cells. The 82 spare flops are clocked, which accounts
for most of the power. The largest distance from a register to a group is 1,046 um
(u_return.macro_data[127], in the channel of u_rbuf_word3, whose pin front holds no
group) and the mean is 195 um.

Sign-off
--------

A (signoff/sussex_dmc.toml, 6 threads, 52 minutes) passed every check but the record,
whose excepted endpoints moved from 17,354 to 17,518 with the spare flops::

    SIGNOFF FAIL sussex_dmc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=1.4705e+06 ... power_mw=55.562 ... setup_slack_ns=0.79068 hold_slack_ns=0.053841

The record is renewed with ``--record`` (see the README for its state).

The B ECO, now timed one corner a session on sign-off's extraction (run 028), found
nothing to repair: at B's limits the base holds +0.034 ns at the fast corner and 0.683 ns
of transition (rebuffer14718/A), so it changed no cell and B's DEF and GDS are A's::

    ECO: fast corner, start: setup WNS 2.569 ns, hold WNS 0.048 ns, 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO: 0 cells added (0 hold buffers), 0 resized, 0 removed

Sign-off of B (signoff/sussex_dmc_eco.toml) passed timing, electrical, DRC, LVS, power
and the rest, but its frozen check refuses a start that is the final layout itself, so
the goals on cells changed and moved and the record's cells_changed cannot be measured::

    ERROR frozen       0 of 1 items passed, 15 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL sussex_dmc-eco (not signed off): 28 passed; failed: frozen, goals, record

That item stands in signoff/pending as a fault of the command. The ECO's own count (0
added, 0 resized, 0 moved) and the equal DEF stand in for it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, sign-off
     - A
     - B (same layout)
   * - setup WNS, slow / typical / fast, func and capture
     - +0.791 / +1.907 / +2.544 ns
     - +0.791 / +1.907 / +2.544 ns
   * - setup WNS, shift, slow
     - +18.197 ns
     - +18.197 ns
   * - hold WNS, fast / typical / slow, every mode
     - +0.054 / +0.105 / +0.189 ns
     - +0.034 / +0.085 / +0.169 ns
   * - worst core-net transition, slow
     - 0.683 ns (rebuffer14718/A) of 1.0 ns
     - 0.683 ns of 0.75 ns
   * - worst SRAM input transition, slow
     - 0.291 ns (u_wbuf_lane1 A_ADDR[7]) of 0.595 ns
     - the same
   * - IR drop, worse rail
     - 0.081% (0.97 mV)
     - 0.081%
   * - power, typical corner
     - 55.56 mW
     - 55.56 mW

Own checks on A, on this layout and sign-off's extraction of it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - spares (``make check-spares``, ``spares-cases``)
     - 902 of 902 in place with their masters at every stage; the three bad edits fail
   * - floorplan and chains
     - pass; chains of 1,506 or 1,507 flops
   * - hold buffers
     - 1,831 cells, 1.30% of cell area (at most 6%)
   * - signal trees
     - pass; scan_en settles in 2.673 ns (budget 3.5), the core reset in 2.402 ns
   * - scan shift, four-state reset on the routed netlist
     - pass
   * - routed base equivalence
     - 4,642 of 4,642 compare points proved, the 10 registers that sign-off's RTL check
       left to random cycles among them. That list changed twice with the layout, and
       the new random-points step stopped the proof both times until the committed copy
       followed it
   * - clocks (``make check-clocks``)
     - FAIL: clk skew 0.253 ns at the slow corner against the own 0.25 ns target
       (0.174 ns in release 1.2). The latest registers are u_wdata_path.capture[152:159]
       at 2.074 ns; the spare flops are not at either end. Insertion 2.075 ns, SRAM lead
       0.570 ns slow and 0.159 ns fast, clk_ctl within 0.020 ns of clk, all within
       their targets. The miss stands in signoff/pending

Not run: the correlation, path report, hand-off views and their read-back on this base,
and the ECO's own checks on B, which ``make signoff`` runs.
