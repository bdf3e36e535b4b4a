004: the CI and floorplan checks on broken inputs
=================================================

Both checks were run once on inputs that must fail them, kept under ``tests/cases``, on
the layout of run 003 (built again from a clean folder, with the same result).

The floorplan check read the global placement after ``tests/cases/bad_floorplan.tcl``
had flipped the tag SRAM of the return path, moved the pin ``dfi_cs_n_p0[0]`` to the south
edge, cut one scan chain and raised the top routing layer. It failed on each edit::

    FAIL: setting MAX_ROUTING_LAYER is TopMetal2, the target Metal5
    FAIL: macro u_return.u_rtag.g_256x16.u_macro is oriented MX, the target R0 (pins south)
    FAIL: macro u_return.u_rtag.g_256x16.u_macro has a channel of -84.94 um below it, the target 50
    FAIL: macro u_return.u_rtag.g_256x16.u_macro lacks its hard halo at 1005.92 1511.11 1045.92 1688.08
    FAIL: pin dfi_cs_n_p0[0] is not on the west edge
    FAIL: chain 1 does not reach scan_out[1] (it ends after 214 flops at ...)
    FAIL: 1372 scan flops are on no chain
    FAIL: chain lengths 1586 214 1586 1587 1586 1586 1586 1587 differ by more than 5%
    Floorplan check: 10 failures

The CI check read the same global placement with ``tests/cases/ci_bad_constraints.sdc``,
which sets the clocks and input delays alone and constrains two objects that do not exist.
It ran as ``make ci-flow`` runs it, with ``SDC_FILE`` pointing at the case::

    FAIL: constraint matches nothing: get_pins no_such_register/D
    FAIL: constraint matches nothing: get_ports no_such_port
    FAIL: timing set-up: Warning: There are 435 unconstrained endpoints.
    CI checks: 3 failures

On the unchanged layout both checks pass. The floorplan check does not hold cells out of
the keep-outs until the placement is legalized, since global placement still overlaps
macros and halos within its density overflow; ``make check-floorplan CHECK_LAYOUT=3_place``
checks them on the detailed placement.
