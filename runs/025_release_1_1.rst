025: release 1.1
================

Release 1.1 needs one clean ``make signoff`` in which both configurations pass with the
power goal of 60 mW, and the ``--release`` runs of both. We cloned commit 947f5dd into a
fresh folder with an empty build folder and ran ``make signoff`` with 8 threads
(91 minutes). It rebuilt layout L of run 024 byte for byte, the DEF equal to the one of
the record run, and then its ECO::

    SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sussex_dmc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    failed steps: none
    29 passed, 0 failed

The lock check is not applicable in this clean clone, which has no reference copy of
the lock beside it. The ``--release`` runs below were made where that copy is.

``signoff run signoff/sussex_dmc.toml --release`` and the same for the ECO
configuration, on that build, from a checkout of the same design files where the lock
is compared, both passed with nothing open::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sussex_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sussex_dmc-eco: 31 passed; not applicable: rebuilt, levels, faults

Their DRC takes the kit's main rules only, as sign-off does for a release of over
10,000 cells. CI (``.ci/run`` in a fresh clone with an empty HOME) passed 7 of 7 steps on
commit 947f5dd in 13 minutes with 4 threads.

Base
----

Every sign-off check passed, the record of run 024's L included (18 of 18 figures
within 2%)::

    PASS  slack        60 of 60 items passed, 343 s
    PASS  power        4 of 4 items passed, 690 s
    PASS  drc          3 of 3 items passed, 2555 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: power_mw=54.479 setup_slack_ns=0.1266 hold_slack_ns=0.08 ir_drop_pct=0.0937

The project's own checks on the base::

    clk      slow       11780     1.795     1.876     1.985     0.190
    clk_ctl against clk at the slow corner: means 0.032 ns apart
    clk_ctl against clk at the fast corner: means 0.042 ns apart
    Hold buffers: 2017 cells, 19982 um2 of 1413189 um2, 1.41% (target 6.0% at most)
    scan_en         12322   1796     11       8      2.620      3.500     0.315     2.093
    u_core_reset     8595   1252      8       8      2.329      6.000     0.279     4.353
    SRAM inputs, func mode, fast corner: 3088 pins, worst hold slack 0.087 ns
    clk to clk_ctl, func mode, fast corner: worst hold slack 0.173 ns
    SCAN SHIFT PASS

The scan shift, the four-state reset checks of the RTL and of the routed netlist, the
current density, the hand-off views and their read-back and every bad input of the own
checks passed too.

ECO
---

The ECO timed the base on sign-off's extraction of this run against the B stepping's
limits and found no slew or capacitance violation and a hold WNS of +0.017 ns on its
own estimate, under its 20 ps margin::

    ECO: start: setup WNS 0.127 ns, hold WNS 0.017 ns, 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO: repaired: setup WNS 0.127 ns, hold WNS 0.084 ns, 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO: 189 cells added (189 hold buffers), 40 resized, 0 removed
    ECO: 0 cells moved

Its sign-off passed every check with the power goal, the frozen table (6 of 6) and its
cell budget (229 of 1,500 changed, 0 of 300 moved): hold +0.084 ns at the fast corner,
setup +0.129 ns, worst transition 0.691 ns of 0.75 ns, drop 0.096% and 0.079%. Its own
checks passed too: hold buffers 1.51% of cell area against 8%, the same clocks and trees
as the base, SRAM inputs +0.143 ns of hold at the fast corner, scan shift, the
four-state reset check, the equivalence tool (EQUIVALENT, exit 0) and the hand-off views.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - power, typical corner
     - 76.25 mW
     - 54.48 mW
     - 76.31 mW
     - 54.52 mW
   * - flops clocked from the tree
     - 27.86 mW
     - 9.53 mW
     - 27.86 mW
     - 9.53 mW
   * - clock-tree buffers
     - 15.72 mW
     - 10.15 mW
     - 15.72 mW
     - 10.16 mW
   * - gating coverage
     - 58.5%
     - 87.3%
     - 58.5%
     - 87.3%

The breakdown by class and unit is in the closure note (*sussex-dmc closure note*,
section Power), from ``make power-breakdown`` on both sign-off folders of this run.

The clock-tree cells by the loads on their output, from ``make power-breakdown`` on the
base's sign-off folder of this run and of run 022, show how little balance delay the tree
holds. A cell that drives one other tree cell only is a repeater or a delay.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree cells
     - release 1.0 (run 022)
     - release 1.1 (run 025)
   * - driving one other tree cell
     - 46 cells, 0.49 mW
     - 50 cells, 0.26 mW
   * - of them, the clk_ctl balance (buf_2)
     - 7 cells, 0.01 mW
     - 10 cells, 0.02 mW
   * - driving 2 to 8 loads, or one sink
     - 2,132 cells, 15.23 mW
     - 2,364 cells, 9.89 mW

Not run or left open
--------------------

The DRC of this run takes the kit's main and extra rules, and that of the
``--release`` runs the main rules only. Density is left to the chip. Crosstalk is
measured by no check. The global route ends with an overflow of 1 track on one
gcell edge of Metal3, and detailed routing with 0 violations.
