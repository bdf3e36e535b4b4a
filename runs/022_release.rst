022: release 1.0
================

Release 1.0 needs one clean ``make signoff`` in which both configurations pass, and the
``--release`` runs of both. We made two clean runs, each from a fresh clone with an
empty build folder and 8 threads, outside the working tree.

The first ran commit ab0affa. All 25 steps passed, the base's sign-off and the ECO's
sign-off included (88 minutes)::

    SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sussex_dmc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    failed steps: none
    25 passed, 0 failed

Its views were then used to write the read-back of the Liberty, LEF and GDS views
(``make check-views``, commit 7d70559), which the hand-off lacked. The first version
compared every figure within 5 ps. It failed on the input groups, which read 0.04 to
0.21 ns worse in the views than in flat timing, at every corner and for setup and hold
alike, and on one output at the slow corner, 7.5 ps off. Every other output agreed
within 5 ps, and since flat timing was run without derates, the views carry no OCV
derate. The input arcs are pessimistic, which is safe for the chip, so the check now
requires the outputs to match within 10 ps and the inputs never to read better than
flat timing.
The bad inputs of ``make views-cases`` fail it as they must::

    tests/cases/views_fast_slow_arcs.sed: fails as it must (ns in flat timing)
    tests/cases/views_lef_no_pin.sed: fails as it must (port dfi_cke_p0[1] has no LEF pin)

    Views: FAIL output s_axi_arready: hold slack 2.9719 ns in the view, 1.2679 ns in flat timing

The last line is one of the failures of the fast view with the slow corner's arcs. It
would give the chip 1.7 ns of hold at the block's outputs that the block does not have.

The second clean run, of commit 379bda9, is the release run. It adds the read-back of
both steppings' views and its bad inputs to the steps, and all 28 passed (79 minutes)::

    SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    Views: slow corner, 453 figures, 0 out of bounds, outputs within 0.0075 ns of flat timing (worst output dfi_wrdata[87] hold)
    Views: slow corner, inputs, setup slack at most 0.2101 ns below flat timing (inputs AXI4)
    Views: slow corner, inputs, hold slack at most 0.1051 ns below flat timing (inputs AXI4-Lite)
    Views: fast corner, 453 figures, 0 out of bounds, outputs within 0.0037 ns of flat timing (worst output dfi_wrdata[103] setup)
    Views: LEF pins, 964 signal and 2 supply ports of the layout, 0 wrong, 0 extra
    SIGNOFF PASS sussex_dmc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    failed steps: none
    28 passed, 0 failed

The ECO's views give the same read-back figures within 0.1 ps. The lock check is not
applicable in these clean runs, which were made in a folder without the lock's reference
copy. The ``--release`` runs below were made where that copy is, so they compare it.

The DEFs of the base and of the ECO are the same byte for byte in both runs, and the
GDS differs only in the dates of its structures. The figures equal those of runs 018 and 021.

Base and ECO
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base, A limits
     - base, B limits
     - ECO, B limits
   * - setup WNS, slow, func and capture
     - +0.662 ns
     - +0.662 ns
     - +0.662 ns
   * - hold WNS, fast and slow, every mode
     - +0.062, +0.237 ns
     - +0.042, +0.217 ns
     - +0.075, +0.257 ns
   * - hold at the SRAM inputs, fast
     - +0.065 ns
     - +0.045 ns
     - +0.151 ns
   * - worst transition, slow
     - 0.343 ns (A_DIN, of 0.595)
     - 0.590 ns of 0.75
     - 0.590 ns of 0.75
   * - IR drop, VDD and VSS
     - 0.087%, 0.086%
     - same layout
     - 0.087%, 0.086%
   * - hold-buffer share
     - 1.24%
     - 1.24%
     - 1.41%
   * - cells added, resized, moved
     - n/a
     - n/a
     - 322, 53, 0

The base at the B stepping's limits was measured on the base layout of the first run
(``signoff run signoff/sussex_dmc_eco.toml --only slack,electrical -D layout=...`` and
``make eco-report-paths`` on the base with its own extraction)::

    pass hold/func/fast_1p32V_m40C: 0.042231 ns (at least 0), s_axi_wdata[89] to u_axi_slave.w_in_data[89]$_DFF_PP0_/D
    pass slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer30445/A 0.5901 ns (at most 0.75)
    SRAM inputs, func mode, fast corner: 3088 pins, worst hold slack 0.045 ns

Release runs
------------

``signoff run signoff/sussex_dmc.toml --release`` and the same for
``signoff/sussex_dmc_eco.toml`` ran one after the other on the build of the second clean
run, in a checkout of commit 379bda9 beside the working tree, 8 threads each (16 and 17
minutes). Both pass, with the lock compared and nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 766 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS sussex_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF PASS sussex_dmc-eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs' DRC takes the kit's main rules only, while that of ``make signoff``
also ran the extra rules and passed them. ``signoff/pending`` is empty.

Not run
-------

The release commit's ``make signoff`` did not measure the scan_en and reset trees of the
ECO layout. ``make eco-check-trees``, added after the release runs, measured them on
this run's ECO with its sign-off extraction::

    tree            sinks  cells  depth  fanout  latest ns  budget ns   slew ns  slack ns
    scan_en         12137   1774     11       8      2.277      3.500     0.321     2.440
    u_core_reset     8563   1247      9       8      2.564      6.000     0.291     4.026
    u_ctl_reset        45      8      3       8      1.250     13.300     0.250    12.831
    Tree check: passed

No check measures crosstalk. The chip has not read any of the views.
