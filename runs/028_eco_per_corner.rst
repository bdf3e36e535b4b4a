028: ECO timed one corner a session
===================================

On release 1.2's base the B-stepping ECO read hold well under sign-off and changed 513
cells (411 hold buffers, 102 resized), where sign-off already passed the base at every
hold end. We timed the base with the ECO's constraints in func mode on sign-off's
extraction, in four kinds of session, and compared each end's hold slack at the fast
corner. Both things that the ECO did differently from sign-off move the port paths. It
loaded slow and fast together, so the port budgets (``at_mean_arrival``) chose their
reference registers at one corner for both. It also read the constraints before the
extraction, so the reference registers were chosen on clock arrivals without wires.

.. list-table:: worst hold slack at the fast corner, base of release 1.2, ECO constraints, func mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - session
     - worst (ns)
     - ends under 20 ps
     - ends that differ from sign-off's order
   * - fast only, extraction first (sign-off's order)
     - +0.040
     - 0
     - none
   * - fast only, constraints first
     - +0.031
     - 0
     - 813, by -18 to +32 ps
   * - both corners, extraction first
     - +0.040
     - 0
     - 332, all on port paths, by -29 to +30 ps
   * - both corners, constraints first (release 1.2's ECO)
     - +0.006
     - 6
     - 983, 487 of them by -34 ps

The generated clock clk_ctl plays no part here, since it is defined on its own port and
has no path from clk (STA-1062). The ECO now runs one session a corner and reads the
extraction before the constraints. A first session at the slow corner repairs
transition, a second at the fast corner repairs hold, and a third at the slow corner
checks setup and transition. Each reads sign-off's extraction without the nets that
the sessions before it changed. The 50 ps that the ECO's constraints added at the SRAM
clock pins in the flow's mode are gone, with the base's flow margin there, since the
ECO times unchanged nets on sign-off's extraction. The SRAM clock pins take the clocks'
60 ps, and the ECO's 20 ps hold margin stays for the nets that it changes.

``make eco`` on release 1.2's build, 2 threads (45 s)::

    ECO: slow corner, start: setup WNS 0.786 ns, hold WNS 0.219 ns, 0 hold endpoints, 3 slew and 0 capacitance violations
    ECO: 0 cells added (0 hold buffers), 1 resized, 0 removed
    ECO: fast corner, start: setup WNS 2.543 ns, hold WNS 0.040 ns, 0 hold endpoints, 0 slew and 0 capacitance violations
    ECO: 0 cells added (0 hold buffers), 0 resized, 0 removed
    ECO: slow corner, checked: setup WNS 0.786 ns, hold WNS 0.219 ns, 0 slew, capacitance and fanout violations

The one resized cell is ``rebuffer15071`` (buf_2), the driver of ``net15047``, the
base's slowest core net (0.786 ns into ``_081126_/A2``). Sign-off on the new ECO, ``signoff
run signoff/sussex_dmc_eco.toml --only slack,electrical -j 2`` (8 minutes) and ``--only
frozen`` (2 minutes)::

    PASS  electrical   28 of 28 items passed, 494 s
    PASS  slack        60 of 60 items passed, 496 s
    figures: period_ns=7.299 setup_slack_ns=0.78841 hold_slack_ns=0.040465
    PASS  frozen       6 of 6 items passed, 116 s

.. list-table:: ECO of release 1.2 (run 027) and of this run, on the same base
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - run 028
   * - cells added, resized, moved
     - 411, 102, 2
     - 0, 1, 0
   * - nets routed again
     - 937
     - 2
   * - ECO hold WNS, fast, after repair
     - +0.080 ns (both corners)
     - +0.040 ns
   * - ECO setup WNS, slow
     - +0.786 ns (both corners)
     - +0.786 ns
   * - sign-off hold WNS, fast, typical, slow (60 ps)
     - +0.080, +0.161, +0.292 ns
     - +0.040, +0.105, +0.220 ns
   * - sign-off setup WNS, slow, func and capture
     - +0.788 ns
     - +0.788 ns
   * - worst transition, slow (0.75 ns)
     - 0.646 ns (``_085368_/A_N``)
     - 0.646 ns (``_085368_/A_N``)
   * - hold-buffer share (``make eco-check-hold-buffers``)
     - 1.63%
     - 1.42%, all of them the base's

Not run on this ECO: the full sign-off (DRC, LVS, antennas, power, IR drop, equivalence
and the others), ``make signoff`` and the ECO's own checks other than the hold-buffer
share. The flow's routed report (``make routed-report``) and the correlation still read the
constraints before the extraction, one corner a session, and their hold is up to 10 ps
under sign-off at the ports for that reason.
