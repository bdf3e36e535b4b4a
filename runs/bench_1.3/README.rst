Bench logs of release 1.3
=========================

These are the reference logs of the metal revisions A1 and B1, that is of the bench
runs in ``eco/design.json`` on the copy that ``make revision`` patches. ``verilator/``
holds the logs of sign-off's bench check on that design, without the simulator's own
lines (``make revision-bench-logs`` compares a run with them). ``simulator/`` holds the
logs of ``make revision-sim`` in the four-state simulator, without its own messages and
compile warnings (``make revision-sim-logs``). Both sets were written from the testbench
patch and RTL patch of commit 22166aa.

Differences from release 1.2
----------------------------

The logs of release 1.2 are those of ``runs/bench_1.0``, which no release has changed
since 1.0. The eleven runs of release 1.0 give the same logs line for line in both
simulators, cycle counts included, because the testbench patch changes what the bench
expects of ECC_ADDRESS and not what it sends. Every differing line is therefore one of
the new run, which release 1.2 does not have.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - run
     - simulator
     - lines
     - reason
   * - ``test=ecc_address,seed=11``
     - both
     - ``test ecc_address seed 11, ...``, ``checked ... cycles`` and ``BENCH PASS``
     - new run of the error address of A1 and B1
   * - ``test=ecc_address,seed=11``
     - both
     - ``clear sweep: 40 trials, clear taking effect 1 to 1 cycles after its
       handshake, ...``
     - new, the clear latency that explains every trial of the sweep and how
       often the clear met an error cycle
   * - ``test=ecc_address,seed=11``
     - Verilator
     - the four ``SIGNOFF`` lines (place, clock counts of clk and clk_ctl, reset)
     - new, printed by sign-off's own probe in every run

The two simulators give the new run different PHY read delays (4 and 3), as they do for
the runs of release 1.0, so their ``checked`` lines and the number of error cycles met
differ. Each set is compared only with itself.
