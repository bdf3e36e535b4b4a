014: global-route overflow at the pick logic
============================================

Run 013 entered detailed routing with 69 tracks of global-route overflow against the
adjusted capacity, and the incremental routes after the repairs of the routing stage
ended with 103 congested gcell edges. Almost all of them lay in one patch of the west
strip, x 200 to 600 um, y 600 to 800 um, just north of the south band.

Cause
-----

A density map of run 013's layout in 60 um bins showed the same cell density there as
elsewhere (55 to 63%, the target being 55%), but 30 to 38 pins per 100 um2 against 10 to
25 in the rest of the core. Of the 9,658 cells in the patch only 222 are flops. The nets
named in the congestion report belong to ``u_timing`` (bank counters and their ok flags)
and ``u_scheduler`` (pick, class and passed-over compares), and 623 of the 753 nets that
cross the hot gcells span less than 150 um, so the patch is short of tracks for its own
wiring, not for through traffic. The pick and the bank checks are built of small
many-input gates (``a22oi``, ``o21ai``, ``nand2``/``nand3``, inverters) at about 1.5
times the pins per area of the rest, timing pulls them into one cluster, and the placer
counts cell area, never pins.

The cluster moves with the placement draw. With the random seed of global placement
changed, the same patch landed beside the south-west corner of the macro column
(seed 3), where the column's halo takes the vertical tracks, and overflowed by 300. A
fix had to hold over several draws, so every idea below was judged at global route on
seeds 1, 2 and 3. The release flow keeps seed 1, the placer's default.

Two of the listed suspects were ruled out. A taller south band (600 um in place of
450 um) with the same placement settings overflowed by 445 on seed 1, mostly on Metal2
under the first channel, because the band's queues then crowded the column's south end.
Padding every master above 0.7 pins per site (ten masters, 24,000 cells, the queues'
``a22oi`` included) raised the overflow to 80, since the queues took the room as well.

Fix
---

Three changes went in together (``flow/place_padding.tcl``, ``flow/config.mk``
Placement, ``flow/fastroute.tcl``):

- The gates in the fan-in of the ``u_scheduler`` and ``u_timing`` registers, found by
  a timing-graph query (12,930 gates behind 926 registers), get two sites of padding on
  their right in global placement, which adds about 40% to their area and brings their
  pin density to that of the rest of the core.
- Global placement swells cells where its routes would use over 90% of the tracks
  (``-routability_target_rc_metric 0.9``, default 1.0). The clock tree and the
  repairs that follow the placer's last look at the routes add about 4.5% of cell area
  (1,330,260 um2 after global placement, 1,389,698 um2 routed in run 013), mostly in
  the timing-critical logic, so a target of 100% left that logic full when the routes
  were final.
- Metal2 and Metal3 keep 70% and 75% of their tracks for global routing, in place of
  35% and 50%. At the densest logic (0.35 pins per um2, 18 pins in a 7.2 um gcell with
  15 Metal2 tracks) the pin stubs take about a quarter of Metal2 and the grid's via
  stacks under the TopMetal1 straps about 6% of each layer. The old values removed
  over twice that, so they showed overflow where the detailed router still had tracks
  free (run 013's router ended with no violation despite its 69).

Results
-------

Overflow in tracks against the adjusted capacity, at the first global route and after
the last repair of the routing stage (congested gcell edges), by placement draw:

=====================================  ==========  ==========  ==========
Settings                               seed 1      seed 2      seed 3
=====================================  ==========  ==========  ==========
run 013 (old settings)                 69 / 103    not run     not run
swelling at 90%                        40 / 55     26 / 30     300 / 206
swelling at 90%, padding               17 / 54     336 / 344   11 / 34
all three changes                      0 / 0       0 / 1       0 / 0
=====================================  ==========  ==========  ==========

Seed 2's one edge is over by one track after the hold repair, with free tracks beside
it, as the router reports. The release flow (seed 1) has no overflow at any global
route of the stage.

=====================================  ==================  ==================
Figure (seed 1, ``make layout``)       run 013             run 014
=====================================  ==================  ==================
Overflow, first global route           69 (M2 21, M3 28,   0
                                       M4 3, M5 17)
Congested edges after the repairs      103                 0
Tightest area (router's estimate)      106%, 0.1% of die   108%, 0.0% of die
                                       over 100%           over 100%
Global-route wire length               7.335 m             7.432 m
Detailed route                         8 iterations,       9 iterations,
                                       703 violations in   743 in the first,
                                       the first, 0 at     0 at the end,
                                       the end, 5.3 s      8.2 s
Setup WNS, flow estimate, slow         +0.640 ns           +0.356 ns
Hold WNS, flow estimate, fast          +0.074 ns           +0.027 ns
=====================================  ==================  ==================

The spread-out pick logic costs about 0.28 ns of setup on the flow's estimates, all of
it on the scheduler loop. Sign-off's figures for the layout with this change and the
other closure changes are in run 018. The router's own estimate of its fill still puts
one 29 um area at 108%, which detailed routing cleared in its second pass.
