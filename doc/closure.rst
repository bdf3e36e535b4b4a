=======================
sussex-dmc closure note
=======================

sussex-dmc ships in two steppings from one RTL (commit eb4f02b). The A stepping is the
routed base, signed off at the base limits. The B stepping is an ECO on that routed
database, for a longer mission profile with aging, with 60 ps of hold uncertainty
(110 ps between clk and clk_ctl), a 0.75 ns core transition limit and up to 8% of cell
area in hold buffers. Its clock tree, macros, pins and outline are those of the base.

Every figure below is from sign-off's own extraction at the slow corner (1.08 V,
125 C) for setup and transition and at the fast and slow corners for hold. All come
from run 022, the clean ``make signoff`` of release 1.0 (commit 379bda9), which builds
the base, signs it off, and then builds the ECO on that base and signs the ECO off. The
base at the B stepping's limits was measured on the same base layout with the ECO's
configuration (``--only slack,electrical``). Runs 018 and 021 gave the same figures on
the same layouts.

Results
=======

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
================

Hold
----

On sign-off's timing the base already meets 60 ps of hold, by 42 ps at the fast
corner, on an AXI4 write-data input register. The ECO times the base on sign-off's own
extraction but with the flow's constraints, which add 50 ps at the SRAM clock pins, and
its estimates read hold about 15 ps lower than sign-off. It found one endpoint at
-0.005 ns and repaired every endpoint under its 20 ps margin with 322 hold buffers and
53 resized cells, all in new or resized cells, with no existing cell moved. Hold at
the fast corner rose to +0.075 ns, and at the SRAM inputs from +0.045 ns to +0.151 ns.
The hold-buffer share went from 1.24% to 1.41%, against 8%.

Transition
----------

Nothing to do. The base flow repairs transition to about 0.75 ns already, and the
worst core pin at the slow corner sees 0.590 ns, so no net breaks the B stepping's
limit and the ECO's transition repair, which runs only where a limit fails, made no
change.

Setup, IR drop and the frozen parts
-----------------------------------

Setup is the base's (+0.662 ns, the scheduler's pick loop), since the setup
uncertainty is the same in both steppings and no cell on a setup-critical path was
touched. The grid and the outline are the base's, so the static drop is the same
(0.087% on VDD, 0.086% on VSS, fed at the chip's TopMetal2 crossings). Sign-off's
frozen check found no change in ports, logic, clock tree, pins, pin order or outline,
and the ECO script stops if a macro would move. The ECO's netlist is proved equal to the
unchanged RTL by the equivalence tool and by sign-off's own equivalence and rtl checks.

What was not run
================

The scan_en and reset trees of the ECO layout were measured after the release runs, by
``make eco-check-trees`` on the ECO of run 022 (scan_en 2.277 ns, core reset 2.564 ns,
the same cells as the base), and not inside a clean ``make signoff``. Crosstalk is not
measured by any check of either stepping.
