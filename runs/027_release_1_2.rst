027: release 1.2
================

Release 1.2 needs one clean ``make signoff`` in which both configurations pass with the
power goal of 60 mW and the new setup goal of +0.4 ns, and the ``--release`` runs of
both. We cloned commit 4a4e7a4 into a fresh folder with an empty build folder and ran
``make signoff`` with 12 threads (88 minutes). It rebuilt run 026's layout (seed 1) byte for
byte, the DEF equal to that of run 026, and then its ECO::

    SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sussex_dmc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    failed steps: none
    34 passed, 0 failed

The lock check is not applicable in this clean clone, which has no reference copy of
the lock beside it. ``signoff run signoff/sussex_dmc.toml --release`` and the same for the ECO
configuration, on that build, from a checkout of the same design files where the lock
is compared, both passed with nothing open (DRC on the kit's main rules only)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sussex_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sussex_dmc-eco: 31 passed; not applicable: rebuilt, levels, faults

Its routing check notes that nets with a non-default rule were held to the LEF's
spacing, not to that rule's, so sign-off does not check the trunks' double spacing.

CI (``.ci/run`` in a fresh clone with an empty HOME, 3 threads) passed 7 of 7 steps on
commit 4a4e7a4 in about 20 minutes.

Base
----

Every sign-off check passed, both goals and the record of run 026 included (18 of 18
figures within 2%)::

    PASS  slack        60 of 60 items passed, 185 s
    PASS  power        4 of 4 items passed, 444 s
    PASS  drc          3 of 3 items passed, 2244 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: power_mw=54.832 setup_slack_ns=0.78822 hold_slack_ns=0.060433

The project's own checks on the base, the new steps among them::

    clk      slow       11780     1.813     1.900     1.988     0.174
    clk_ctl against clk at the slow corner: means 0.050 ns apart
    clk_ctl against clk at the fast corner: means 0.056 ns apart
    Hold buffers: 2010 cells, 20740 um2 of 1459964 um2, 1.42% (target 6.0% at most)
    equivalence: PASS, 4642 of 4642 compare points proved (460 outputs, 3132 macro pins), the 10 listed registers among them, in 22 s
    Correlation: setup at the slow corner, 100 endpoints, largest gap 0.003 ns
    Correlation: hold at the fast corner, 100 endpoints, largest gap 0.010 ns
    Views: slow corner, inputs AXI4, setup slack 6.5290 ns in the view and 6.5288 ns flat (+0.0002), hold slack -1.5023 ns in the view and -1.5020 ns flat (-0.0003), within 0.010 ns, the writing session's delay calculation

The R output queue proof and its bad case, the scan shift, the four-state reset checks,
the current density, the hand-off views with their read-back and every bad input of the
own checks passed too.

ECO
---

The ECO timed the base on sign-off's extraction of this run against the B stepping's
limits, found 3 slew violations and a hold WNS of +0.006 ns on its own estimate, under
its 20 ps margin, and repaired both::

    ECO: start: setup WNS 0.786 ns, hold WNS 0.006 ns, 0 hold endpoints, 3 slew and 0 capacitance violations
    ECO: repaired: setup WNS 0.786 ns, hold WNS 0.080 ns, 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO: 411 cells added (411 hold buffers), 102 resized, 0 removed
    ECO: 2 cells moved

Its sign-off passed every check with both goals, the frozen table (6 of 6) and its cell
budget (513 of 1,500 changed, 2 of 300 moved): setup +0.788 ns, hold +0.080 ns at the
fast corner, worst transition 0.646 ns of 0.75 ns, drop 0.095% and 0.077%, power
54.91 mW. Its own checks passed too: hold buffers 1.63% of cell area against 8%, the
same clocks and trees as the base, SRAM inputs +0.171 ns of hold at the fast corner,
scan shift, the four-state reset check, the equivalence tool (4,632 of 4,632 compare
points) and the hand-off views.

The ECO changed more cells than in release 1.1 (513 against 229), because the base now
has +0.060 ns of fast hold against +0.080 ns, so more endpoints lie under the B
stepping's 60 ps and the ECO's 20 ps margin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - A, 1.1
     - A, 1.2
     - B, 1.1
     - B, 1.2
   * - setup WNS, slow, func and capture
     - +0.127 ns
     - +0.788 ns
     - +0.129 ns
     - +0.788 ns
   * - setup WNS, typical, fast
     - +1.701, +2.424 ns
     - +1.935, +2.543 ns
     - +1.701, +2.424 ns
     - +1.935, +2.543 ns
   * - hold WNS, fast, typical, slow
     - +0.080, +0.162, +0.300 ns
     - +0.060, +0.125, +0.240 ns
     - +0.084, +0.167, +0.298 ns
     - +0.080, +0.161, +0.292 ns
   * - power, typical corner
     - 54.48 mW
     - 54.83 mW
     - 54.52 mW
     - 54.91 mW

Not run or left open
--------------------

The DRC of this run takes the kit's main and extra rules, and that of the
``--release`` runs the main rules only. Density is left to the chip. No crosstalk delay
or glitch analysis runs; the coupling shares are in run 026.
