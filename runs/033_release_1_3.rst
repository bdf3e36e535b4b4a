033: release 1.3
================

Release 1.3 needs one clean ``make signoff`` that builds A and B, checks their sums,
builds A1 and B1 and signs off all four, and then the ``--release`` runs. We made two.
The first, of the mask base itself, found five faults of the project's own steps, which
were mended before the second.

First run, commit 5c254ba
-------------------------

We cloned commit 5c254ba, the base of the masks, into a fresh folder with an empty
build folder and ran ``make signoff`` with 12 threads (125 minutes). It rebuilt A and B
byte for byte against eco/base.sha256 and built A1 and B1::

    build/signoff_steps/signoff-a.log: SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_steps/signoff-b.log: SIGNOFF FAIL sussex_dmc-eco (not signed off): 27 passed; failed: record; open: frozen, goals; not applicable: lock, rebuilt, levels, faults
    build/signoff_steps/revision-b1-signoff.log: SIGNOFF OPEN sussex_dmc-b1 (not signed off): 29 passed; open: electrical; not applicable: lock, rebuilt, levels, faults
    failed steps: signoff random-points-cases correlation revision-b1 revision-signoff a1-clocks a1-trees a1-report-paths a1-coupling revision-bench-logs
    57 passed, 0 open, 10 failed

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - step
     - cause
     - fix
   * - signoff (B)
     - B's record still held release 1.2's 17,354 excepted endpoints; the spare flops
       made them 17,518, and only A's row had been renewed
     - ``--record`` on B's exceptions check (ce1e77e)
   * - random-points-cases
     - the bad case was a copy of release 1.2's list, so it differed in two registers
       where it should differ in one
     - both cases rebuilt from the current list (dadb07d)
   * - correlation
     - the flow's routed report read its constraints before the extraction, so the
       port budgets took their reference register on unextracted wires, 30 ps early
       (largest gap 0.031 ns against 0.030 ns, on s_axi_rready to u_return.slot_next)
     - extraction read first, as sign-off reads it: gaps 0.005 ns (setup) and
       0.002 ns (hold) on the same build (dadb07d)
   * - revision-b1
     - B1's routed timing stops on the transition of _022197_, the miss that stands in
       signoff/pending
     - the step counts as open on that row (dadb07d)
   * - revision-signoff and the A1 steps after it
     - the A1 and B1 sign-offs were started as two makes side by side, which wrote the
       same stage key at once, so A1's stopped before sign-off ran; the A1 checks then
       had no sign-off run to read. The bad sum case had also remade A1's first step
       with another DEF, which changed A1's stage key, so the next step built A1 again
     - both pairs call the sign-off command directly, and the sum case runs the sum
       check alone (b151f89)

Second run, commit aded8d1
--------------------------

We cloned commit aded8d1, with those fixes and the renewed row of B's record, into a
fresh folder with an empty build folder and ran ``make signoff`` with 10 threads
(119 minutes). It rebuilt A and B byte for byte against eco/base.sha256 again, built A1
and B1, and signed off all four, two at a time::

    build/signoff_steps/signoff-a.log: SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_steps/signoff-b.log: SIGNOFF OPEN sussex_dmc-eco (not signed off): 27 passed; open: frozen, goals, record; not applicable: lock, rebuilt, levels, faults
    build/signoff_steps/revision-a1-signoff.log: SIGNOFF PASS sussex_dmc-a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    build/signoff_steps/revision-b1-signoff.log: SIGNOFF OPEN sussex_dmc-b1 (not signed off): 29 passed; open: electrical; not applicable: lock, rebuilt, levels, faults
    failed steps: none
    open steps: signoff revision-b1 revision-signoff
    64 passed, 3 open, 0 failed

B's open rows are those of its frozen check, which stops on a start equal to the final
layout, and B1's is its transition row, both in signoff/pending. Every figure of A, B
and B1 equals that of the first run. Among the own steps::

    clk      slow       11858     1.825     1.938     2.022     0.197
    Correlation: setup at the slow corner, 100 endpoints, largest gap 0.005 ns
    Correlation: hold at the fast corner, 100 endpoints, largest gap 0.002 ns
    equivalence: PASS, 4642 of 4642 compare points proved (460 outputs, 3132 macro pins), the 10 listed registers among them, in 16 s
    Splice: 33 nets rerouted, 33 touched, 82846 kept byte-equal to the start, 0 removed
    GDS layers: 9 layers differ, 9 of the top's layers are equal
    equivalence: PASS, 4632 of 4632 compare points proved (450 outputs, 3132 macro pins), in 70 s
    bench logs: 12 of 12 logs equal the reference in runs/bench_1.3/simulator

The nine layers that differ between each revision's GDS and its base are Metal1 to
Metal5 and Via1 to Via4. The equivalence tool proved B, A1 and B1 on all 4,632 compare
points, A1 and B1 against the patched RTL. A1's and B1's coupling shares are 0.8% on the
clock trunks, 3.8% on the leaves, 15.4% on the core reset tree, 25.1% on the scan_en tree
and 25.0% on the worst setup paths.

Release runs
------------

``signoff run --release`` for A and A1 ran on the layouts of the first run, whose sums
equal those of the second, from a checkout of commit b151f89 where the lock is compared
(its design files equal aded8d1's, which changed only rows of signoff/pending that
name B and B1). Both passed with nothing open, the DRC on the kit's main rules only::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sussex_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 369 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sussex_dmc-a1: 31 passed; not applicable: rebuilt, levels, faults

No ``--release`` run is claimed for B or B1, whose runs end ``SIGNOFF OPEN``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure, sign-off
     - A
     - B
     - A1
     - B1
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (frozen, a fault of the command)
     - PASS
     - SIGNOFF OPEN (transition)
   * - setup WNS, slow, func and capture
     - +0.811 ns
     - +0.811 ns
     - +0.813 ns
     - +0.813 ns
   * - hold WNS, fast, typical, slow
     - +0.059, +0.112, +0.201 ns
     - +0.039, +0.092, +0.181 ns
     - +0.059, +0.113, +0.202 ns
     - +0.039, +0.093, +0.182 ns
   * - worst transition, slow
     - 0.683 ns of 1.0
     - 0.683 ns of 0.75
     - 0.771 ns of 1.0 (spare_31_mux2_1/S)
     - 0.771 ns of 0.75
   * - power, typical corner
     - 55.56 mW
     - 55.56 mW
     - 55.56 mW
     - 55.56 mW
   * - clk skew on sign-off's extraction (own check)
     - 0.197 ns
     - 0.197 ns
     - 0.197 ns
     - 0.197 ns

Not run or left open
--------------------

B's frozen check stops on a start equal to the final layout, since the B ECO changes
no cell, and so cells changed and moved go unmeasured by sign-off. B1 misses 0.75 ns on
one net by 21 ps. Both stand in signoff/pending, and no ``--release`` run is claimed for
B or B1. The DRC of ``make signoff`` runs the kit's main and extra rules, that of the
``--release`` runs the main rules only.
