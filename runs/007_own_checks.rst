007: own checks seen failing on broken inputs
=============================================

Every check that the project writes itself was run once on an input broken on purpose,
and failed there.

=============================  ===================================================  ==========================
Check                          Broken input                                         Result
=============================  ===================================================  ==========================
Floorplan and scan targets     ``tests/cases/bad_floorplan.tcl`` (run 004)          10 failures
CI flow check                  ``tests/cases/ci_bad_constraints.sdc`` (run 004)     3 failures
Bench runs in four states      a bench run list with an unknown test name           1 passed, 1 failed
Ordering models                each seeded fault constant of ``model/``             a counterexample for each
Testbench checks               copies of the RTL under build/ with one fault each   BENCH FAIL for each
=============================  ===================================================  ==========================

The testbench faults were, one at a time: a wrong ECC check bit, the write and the read
latency off by one, ODT, tRCD, the returned BID and R data, the ECC counter, dfi_cs_n_p1,
AWREADY while disabled, the critical-read cap and the refresh interval. Those copies were
made by hand and are not kept; the sign-off mutants check (run 006) is the standing
measure of the bench.
