013: the clock balance on sign-off's extraction
===============================================

Run 012 passed sign-off (full3) but failed one target of the project's own clock
check: on sign-off's extraction the mean clk_ctl register arrival was 0.115 ns after that
of clk at the slow corner, against 0.1 ns. The balance buffers ahead of the clk_ctl tree
are set in the clock-tree stage on the flow's estimates. Two runs followed, both on the
frozen RTL (eb4f02b) and the frozen outline.

full4 took the vias' resistance per cut from the technology LEF (20 ohm on Via1 to
Via4, 4 ohm on TopVia1, 2.2 ohm on TopVia2), where the platform gives a tenth of that,
and balanced the means to within 0.05 ns on those estimates. The estimates then read the
clk_ctl side 0.16 to 0.19 ns early against clk, compared with sign-off's extraction of
the same layout, and the own check failed by more than before: 0.152 ns apart at the
slow corner. The clk_ctl side is a chain of sg13g2_buf_2 ahead of a small tree,
where the clk side is a tree of sg13g2_buf_16; a plausible cause, not traced further, is
that the routed wires load the small buffers more than the placement estimate assumes.
full4 passed every sign-off check up to IR drop, LVS and mutants; its DRC had not ended
when the machine running it was shut down, and its build was lost with the machine.

full5 keeps the LEF via values and stops adding balance buffers while the estimates
still show clk_ctl 0.2 ns early (CLOCK_BALANCE_LEAD): eight buffers, after which the
estimates read clk_ctl 0.221 ns early. Sign-off's extraction then puts
clk_ctl 0.050 ns early at the slow corner and 0.025 ns early at the fast one, and the
own check passes.

The layout of full5 was rebuilt from a clean build folder on a new machine, from the
committed sources of this run, with 8 threads.

Sign-off (full5)
----------------

``signoff run signoff/sussex_dmc.toml --record -j 8``:

::

    PASS  equiv        6 of 6 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  electrical   28 of 28 items passed, 200 s
    PASS  slack        60 of 60 items passed, 212 s
    PASS  gatesim      22 of 22 items passed, 532 s
    PASS  lvs          11 of 11 items passed, 572 s
    PASS  ir           2 of 2 items passed, 601 s
    PASS  mutants      2 of 2 items passed, 808 s
    PASS  drc          3 of 3 items passed, 1784 s
    figures: bench_sustained_pct=83 bench_critical_wait_max=16
          bench_first_beat_latency_max=6 synth_cells=56763 die_area_um2=4.2807e+06
          core_area_um2=4.1887e+06 cell_area_um2=1.3897e+06 wire_length_um=5.7611e+06
          power_mw=75.941 period_ns=7.299 setup_slack_ns=0.63967 hold_slack_ns=0.067357
          timed_endpoints=1.0094e+05 exceptions=8 excepted_endpoints=17290
          max_delays_ns=7.299
    SIGNOFF PASS sussex_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each mode and corner, from the run's timing reports (setup and hold
over every path group, recovery and removal included):

=======  ==========  ==========  ========  =============  ========
Mode     Corner      Setup (ns)  TNS (ns)  Hold (ns)      Hold TNS
=======  ==========  ==========  ========  =============  ========
func     slow        +0.640      0         +0.294         0
func     typical     +1.813      0         +0.153         0
func     fast        +2.482      0         +0.067         0
capture  slow        +0.640      0         +0.294         0
capture  typical     +1.813      0         +0.153         0
capture  fast        +2.482      0         +0.067         0
shift    slow        +18.231     0         +0.294         0
shift    typical     +18.789     0         +0.153         0
shift    fast        +19.097     0         +0.067         0
=======  ==========  ==========  ========  =============  ========

Own checks (full5)
------------------

``make check-clocks CHECK_LAYOUT=6_final SPEF_DIR=build/signoff/full5/parasitics``:

::

    clock    corner registers  least ns   mean ns   most ns   skew ns
    clk      slow       11748     1.872     1.977     2.109     0.237
    clk_ctl  slow         192     1.867     1.927     1.971     0.104
    SRAM clock pins at the slow corner: 22 pins, 1.153 to 1.471 ns, 0.637 ns ahead of the clk registers
    clk_ctl against clk at the slow corner: means 0.050 ns apart
    clk      fast       11748     0.830     0.868     0.911     0.081
    clk_ctl  fast         192     0.827     0.843     0.858     0.031
    SRAM clock pins at the fast corner: 22 pins, 0.537 to 0.772 ns, 0.189 ns ahead of the clk registers
    clk_ctl against clk at the fast corner: means 0.025 ns apart
    Clock check: passed

``make report-paths SPEF_DIR=build/signoff/full5/parasitics`` (func mode, the
sign-off constraints, so without the flow's extra 50 ps at the SRAM clock pins):

::

    SRAM inputs, func mode, slow corner: 3088 pins, worst hold slack 0.413 ns
    SRAM inputs, func mode, fast corner: 3088 pins, worst hold slack 0.121 ns

Both worst paths end on A_DIN of the second read-buffer word, through two inverters
that hold repair added.

The same report gives the paths between the clocks, which carry 0.27 ns of setup and
0.09 ns of hold uncertainty, the ports' 50 ps included:

::

    clk to clk_ctl, func mode, slow corner: worst setup slack 2.470 ns
    clk to clk_ctl, func mode, slow corner: worst hold slack 0.475 ns
    clk_ctl to clk, func mode, slow corner: worst setup slack 3.758 ns
    clk_ctl to clk, func mode, slow corner: worst hold slack 0.686 ns
    clk to clk_ctl, func mode, fast corner: worst setup slack 2.988 ns
    clk to clk_ctl, func mode, fast corner: worst hold slack 0.147 ns
    clk_ctl to clk, func mode, fast corner: worst setup slack 4.608 ns
    clk_ctl to clk, func mode, fast corner: worst hold slack 0.210 ns

This report loads both corners in one session. clk_ctl is defined on its own port, with
no divider inside the block, so no latency of one corner reaches the other; the block's
worst slacks above, from sign-off's one-corner sessions, bound these figures anyway.

Power 75.9 mW at the typical corner; IR drop 0.08% on VDD (0.90 mV) and 0.09% on VSS
(1.08 mV), fed at the TopMetal1 pin shapes; cell area 1,389,700 um2; wire 5.76 m. The
DRC ran the kit's main and extra rules in 1,784 s.

The other own checks on the same layout: floorplan check passed (utilization 55.06% of
the placed core, chains of 1,492 and 1,493 flops); hold buffers 1,361 cells, 13,773 um2,
0.99% of the cell area against 6% at most; scan shift through all eight chains passed
(6,228 cycles); the four-state reset check passed on the RTL and on the routed netlist.

Routing: global routing ended with an overflow of 69 tracks, counted against the
capacity left after the layer adjustments, in the scheduler logic in the south-west;
detailed routing ended with 0 violations and no antenna violation.

A probe outside the flow: the kit's antenna deck, in a stricter form in which a diode
no longer excuses a gate's ratio, was run once by hand on the GDS of full5 (KLayout in
batch mode, 14 minutes, 48.9 million polygons). It reported no violation in any
category. It is not part of ``make signoff``, and was not run on a broken input.

``make signoff`` was then run in a fresh clone of commit f4421d5, with an empty build
folder and 8 threads: the layout came out with the same DEF as full5, and every step
passed (``SIGNOFF PASS``, 29 passed; the lock is not applicable outside the project's
workspace), with the same figures:

::

    failed steps: none
    10 passed, 0 failed
