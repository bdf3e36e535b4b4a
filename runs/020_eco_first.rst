020: the first B-stepping ECO
==============================

The first ECO ran on the routed base of runs 013 and 019, with sign-off's extraction of
that base (full5):

::

    make eco THREADS=4 ECO_BASE_SIGNOFF=build/signoff/full5

    eco: extraction in build/signoff/full5/parasitics is of the base layout build/flow/sussex_dmc_final.def
    ECO: 14433 clock-tree cells and registers kept as they are
    ECO: start: setup WNS 0.673 ns, hold WNS 0.032 ns, 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO: repaired: setup WNS 0.673 ns, hold WNS 0.032 ns, 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO: 0 cells added (0 hold buffers), 0 resized, 0 removed
    ECO: 0 cells moved
    ECO: 0 nets to route again

The base fails no limit of the B stepping (run 019), so the ECO had nothing to do. The
ECO's own timing reads hold 15 ps lower than sign-off does (0.032 ns against 0.047 ns at
the same endpoint, dfi_rddata[107] into u_return.codewords[105]), which is above its
20 ps margin, so hold repair did not run. The DEF that it wrote equals the base's byte for
byte, and KLayout's layout comparison finds the two GDS files equal. The whole stage took
16 s on 4 threads.

A first version of the script ran both repairs whether or not a limit failed. On the same
base the tool's repair then added 158 hold buffers, padding endpoints that already met
hold by more than the margin, and one buffer ahead of a reset pin, which it adds against
coupling. It resized 11 cells and rerouted 322 nets. No limit asks for any of it, so each
repair now runs only where the ECO's limits fail.

Sign-off
--------

::

    signoff run signoff/sussex_dmc_eco.toml --only frozen,slack,electrical,equiv,rtl,structure,crossings,size,goals,bench,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,clocks,sdc,constrained,exceptions -j 4 -v --out build/signoff_eco

    PASS  equiv        6 of 6 items passed, 33 s
    PASS  frozen       6 of 6 items passed, 115 s
    PASS  electrical   28 of 28 items passed, 323 s
    PASS  slack        60 of 60 items passed, 323 s
    PASS  rtl          7 of 7 items passed, 429 s
        note: not a full proof: 9 of 39398 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 453 s
    PASS  goals        6 of 6 items passed, 0 s
        pass cells_changed: 0 (at most 1500)
        pass cells_moved: 0 (at most 300)
    SIGNOFF PARTIAL sussex_dmc-eco (not signed off): 23 passed; not run: lock, design, coverage,
      mutants, gatesim, drc, lvs, rebuilt, levels, faults, record

Every check that was run passed. The frozen check found no change to ports, logic, clock
tree, pins, pin order or outline, and counted 0 cells added, resized or moved and 0 nets
rerouted. DRC, LVS, gate-level simulation and mutants were not run, so this is no sign-off
verdict. The GDS is the base's, which passed DRC and LVS in run 013.

Own checks on the ECO database
------------------------------

=====================================  =========================  ==========  ==========
Check (command)                        Target                     Base (019)  ECO (020)
=====================================  =========================  ==========  ==========
``make eco-check-hold-buffers``        8% of cell area at most    0.99%       0.99%
``make eco-check-clocks``, clk skew    0.25 ns, slow and fast     0.237       0.237
clk insertion, slow corner             2.5 ns                     2.109       2.109
SRAM clock lead, slow and fast         0.3 to 0.8, 0 to 0.8 ns    0.637       0.637
                                                                  0.189       0.189
clk_ctl against clk, slow and fast     0.1 ns                     0.050       0.050
                                                                  0.025       0.025
``make eco-scan-shift``                all 8 chains               pass (013)  pass
``make eco-reset-x``                   no unknown output          pass (013)  pass
``make eco-equivalence``               equal to the RTL           n/a         EQUIVALENT
=====================================  =========================  ==========  ==========

The clock check on the ECO read the ECO's own sign-off extraction
(``build/signoff_eco/parasitics``), and on the base that of full5. The scan shift ran
6,228 cycles through chains of 1,492 and 1,493 flops, and the equivalence tool proved the
routed netlist equal to the RTL with scan_en held low. ``make eco-cases`` passed: an
extraction beside another layout's DEF stops the ECO, and 8,000 extra delay cells under
the hold repair's names (9.50%) fail the 8% share.

A trial with work to do
-----------------------

To exercise repair, placement and routing on this base, the ECO was run once more in a
folder of its own with a hold margin of 50 ps, above the 32 ps that the base leaves:

::

    make eco THREADS=4 ECO_BASE_SIGNOFF=build/signoff/full5 ECO_VARIANT=eco_trial ECO_HOLD_MARGIN=0.05

    ECO: repaired: setup WNS 0.673 ns, hold WNS 0.093 ns, 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO: 697 cells added (697 hold buffers), 39 resized, 0 removed
    ECO: 0 cells moved
    ECO: 1353 nets to route again

The new cells found legal sites without moving any other cell. Detailed routing ended
with no violation, after curing 8 antenna violations, in 18 s for the whole stage. Sign-off
on that layout (``--only frozen,slack,electrical,equiv,goals,placement,routing,antenna
-D layout=build/flow/results/ihp-sg13g2/sussex_dmc/eco_trial --out build/signoff_eco_trial``)
passed frozen, slack, electrical, equiv, placement, routing and antenna. It counted 697
cells added, 39 resized, 0 moved and 1,544 nets rerouted, since the router also moved
neighbouring wires. Goals could not be judged there, because the bench's figures need
the bench check, which was left out. Setup stayed at +0.640 ns, and hold at the fast
corner rose to +0.093 ns. The own checks passed on the trial too: clocks within 1 ps of
the base, hold buffers 1.35% (2,058 cells), scan shift, reset check and equivalence.
This trial is not the B stepping. It shows what the ECO does on a base that fails, and
its cost here, which is well inside the 1,500 cells and 300 moves.

Before and after
----------------

======================================  ========  ==========  ==========  =============
Figure                                  B limit   base (019)  ECO (020)   trial (020)
======================================  ========  ==========  ==========  =============
Setup WNS, slow corner (ns)             0         +0.640      +0.640      +0.640
Hold WNS, fast corner (ns)              0         +0.047      +0.047      +0.093
Hold WNS, slow corner (ns)              0         +0.274      +0.274      +0.314
Least transition slack, slow (ns)       0         0.092       0.092       0.092
IR drop, VDD and VSS                    3%        not run     0.075%,     not run
                                                              0.090%
Cells added and resized                 1,500     n/a         0           736
Cells moved                             300       n/a         0           0
Nets rerouted                           none set  n/a         0           1,544
======================================  ========  ==========  ==========  =============
