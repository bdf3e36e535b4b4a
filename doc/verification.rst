===============================
sussex-dmc verification notes
===============================

The RTL of sussex-dmc is simulated with one testbench, tb_sussex_dmc, in eleven
runs that design.json selects with ``+test`` and ``+seed``. A scoreboard checks
every AXI4 response against the reference model (tb/dmc_model.sv), and the
DDR2 model behind the DFI checks every command against the programmed timing.
All eleven runs take about 10 seconds together in Verilator.

Code coverage
=============

Coverage is measured by the sign-off coverage check, which builds the bench
with Verilator's line coverage and merges all runs. A line point is a block of
statements, and every arm of an ``if``, of a conditional operator and of a
``case`` counts as a branch. The bar is 90% of each.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - testbench
     - lines
     - branches
   * - 0398a77
     - 1716 of 1716 (100%)
     - 615 of 616 (99.8%)
   * - 864977b
     - 1716 of 1716 (100%)
     - 616 of 616 (100%)

The branch that the earlier bench missed is the limit of the postponed
refresh count in dmc_timing, where a rank that already owes 8 refreshes drops
the next one that falls due. No refresh can issue while a PHY update holds the
command bus, so the critical run now holds one for 10 intervals at t_refi =
600. It then checks that each rank gets exactly 8 refreshes before its next
due, where a count without the limit would give 10.

No code is excluded from coverage and no pragma switches it off. The check
leaves out 5 points that lie in constant functions or in code that parameters
switch off.
