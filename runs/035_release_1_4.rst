035: release 1.4
================

We cloned commit 350bc72 into a fresh folder with an empty build folder and ran ``make
signoff`` with 8 threads (83 minutes). It rebuilt A and B byte for byte against
eco/base.sha256 (the sums of run 034's layouts) and signed off both::

    build/signoff_steps/signoff-a.log: SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_steps/signoff-b.log: SIGNOFF PASS sussex_dmc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    failed steps: base-equivalence
    open steps: none
    40 passed, 0 open, 1 failed

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - step
     - cause
     - fix
   * - base-equivalence
     - sign-off's RTL check leaves a different pair of syndrome registers to random
       cycles on the new RTL, so the committed list, of which the routed base's
       equivalence makes compare points, no longer matched (2 missing, 2 new)
     - the list and its two bad cases follow sign-off's (9202407); the bad layout of the
       equivalence check changes a syndrome bit that the new list names (0e0eba6)

Those commits change no file that the layout or sign-off reads. In the same build, at
each commit, the three steps that read them passed::

    tests/cases/random_points_missing_register.txt: fails as it must (1 missing, 0 new)
    tests/cases/random_points_other_kind.txt: fails as it must (unparsed line 11)
    equivalence: PASS, 4642 of 4642 compare points proved (460 outputs, 3132 macro pins), the 10 listed registers among them, in 31 s
    tests/cases/equivalence_syndrome_gate.tcl: fails as it must (u_return.u_ecc_decode.g_word[1].syndrome[2]: differs from the RTL)

``signoff run --release`` of both configurations then ran side by side at 4 threads each,
from a clone of 350bc72 beside the lock whose build folder was run 035's (38 minutes)::

    SIGNOFF PASS sussex_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sussex_dmc-eco: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run`` from a fresh clone of 350bc72 with an empty HOME, 3 threads) passed 7 of
7 steps in 17 minutes, while the clean run went on beside it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A
     - B
   * - setup WNS, slow, func and capture; typical; fast
     - +0.884; +1.966; +2.590 ns
     - the same
   * - hold WNS, fast, typical, slow
     - +0.033, +0.090, +0.157 ns (40 ps)
     - +0.074, +0.153, +0.271 ns (60 ps)
   * - SRAM input hold, slow and fast
     - +0.587, +0.206 ns
     - +0.567, +0.186 ns
   * - clk to clk_ctl hold, fast
     - +0.072 ns (90 ps)
     - +0.104 ns (110 ps)
   * - worst core-net transition, slow
     - 0.738 ns of 1.0 (rebuffer12464/A)
     - 0.738 ns of 0.75
   * - IR drop, worse rail; power, typical corner
     - 0.124% (1.49 mV); 55.57 mW
     - 0.124%; 55.60 mW
   * - clk skew slow and fast; clk_ctl skew; clk_ctl against clk, slow and fast
     - 0.216, 0.125; 0.048; 0.086, 0.030 ns
     - the same trees
   * - SRAM clock lead, slow and fast
     - 0.699, 0.217 ns
     - the same trees
   * - scan_en settle; core reset release
     - 2.742 of 3.5 ns; 2.569 of 6.0 ns
     - the same trees
   * - hold-buffer share
     - 1.14% (1,621 cells)
     - 1.23% (1,801 cells)
   * - cells added or resized, moved (B)
     - not applicable
     - 183, 0
   * - equivalence tool, compare points
     - 4,642
     - 4,632
   * - correlation, flow against sign-off, 100 worst endpoints
     - setup 2 ps, hold 1 ps
     - not compared
   * - coupling share: trunks, leaves, core reset, scan_en, worst setup paths
     - 0.5%, 3.9%, 15.8%, 25.1%, 20.7%
     - not measured
   * - hand-off views against flat timing
     - outputs within 7.7 ps, inputs within 1.5 ps
     - outputs within 7.7 ps

Setup rose from release 1.3's +0.811 ns to +0.884 ns. The flow's routed report puts the
worst path at the port, from s_axi_rready to u_return.slot_next[2]. Hold at the fast
corner fell from +0.059 to +0.033 ns on A (shift mode, +0.042 ns in func), so B now
needs hold buffers, and its 180 bring B's worst hold to +0.074 ns at 60 ps. The
worst transition rose from 0.683 to 0.738 ns, within B's 0.75 ns.
