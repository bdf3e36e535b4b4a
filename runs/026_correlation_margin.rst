026: routing, correlation and setup margin
==========================================

Release 1.1 (run 025) signed off with +0.127 ns of setup at the slow corner, against
+0.662 ns in release 1.0, and the flow's routed report disagreed with sign-off. This run
takes the routing first, then the flow's routed timing, then the margin, each on the
layout that the step before it left.

Routing
-------

Global routing in this flow does not accept congestion, so a global route that ended
with any overflow would stop the flow. Release 1.1's first global route needed 13 rounds
of congestion repair, and the "1 track on one Metal3 edge" in its records was the figure
of round 12, the last one the router prints. The route itself ended with none. What
remains is the router's estimate of what detailed routing can fill::

    [INFO GRT-9011] Tightest area (331.2, 907.2) (360.0, 936.0) um: 110% of what detailed routing can fill; 0.2% of the die is above 100%.

That 29 um area holds 52 cells of the scheduler's pick (``a22oi``, ``o21ai``, ``nand``
gates and the repair buffers in front of them) and 106 nets, 16 of which run 250 to
490 um with 5 to 7 pins. They are the fanout of ``u_scheduler.class_before``, which the
pick compares across all 16 heads, buffered by repair and spread over the padded pick
logic. The area is short of tracks for that fanout, not for through traffic.

The clock nets above the leaves now route with twice the layers' spacing
(``flow/clock_spacing.tcl``, a non-default rule on every clock net that reaches no
register or macro pin, 865 nets on seed 1). The rule takes tracks, so the overflow was
judged again on placement seeds 1 to 3 with the other changes of this run in:

========================================  ==========  ==========  ==========
Global routing, this run                  seed 1      seed 2      seed 3
========================================  ==========  ==========  ==========
trunk nets with the spacing rule          865         872         854
rounds of congestion repair, first route  21          23          19
overflow at the end of every route        0           0           0
tightest area (router's estimate)         111%        109%        108%
share of the die above 100%               0.5%        0.3%        0.5%
detailed routing violations at the end    0           0           0
========================================  ==========  ==========  ==========

The spacing costs the first route 8 more rounds and leaves the tightest area where it
was. The release keeps seed 1.

Correlation
-----------

The flow's final report extracted once with the nominal rules and timed both corners in
one session. ``make layout`` now extracts the routed layout with the rules file and cut
resistances that sign-off uses, writes a copy of the SPEF for each corner with
capacitance scaled by 1.12 (slow) and 0.88 (fast), and times each corner in a session
of its own (``flow/extract_corners.tcl``, ``flow/report_routed.tcl``). ``make
correlation`` compares that with a sign-off run of the same layout on sign-off's 100
worst setup endpoints at the slow corner and 100 worst hold endpoints at the fast one.

On release 1.1's layout, three ways of timing it against sign-off:

===============================================  ==============  ==============
Flow's side (release 1.1 layout, func)           setup gap, max  hold gap, max
===============================================  ==============  ==============
sign-off's SPEF, both corners in one session     0.083 ns        0.033 ns
place-and-route tool's own extraction, per       0.075 ns        0.015 ns
corner sessions
sign-off's rules in OpenROAD, per corner         0.008 ns        0.010 ns
sessions (the stage as committed)
===============================================  ==============  ==============

With both corners in one session the port budgets' mean clock arrival mixes the corners,
which moved the AXI4 input registers' hold by 33 ps and ``u_return.slot_next`` setup by
83 ps on the same SPEF. The place-and-route tool's own extraction gave a larger SPEF
(145 MB against 94 MB) that read setup up to 75 ps worse, so the extraction runs in
OpenROAD, as sign-off's does. The first two rows are also the correlation check failing
as it must (``Correlation: FAIL, a gap of 0.075 ns exceeds 0.030 ns``).

On this run's layout (seed 1) the committed stage reads setup +0.786 ns and fast hold
+0.051 ns, against sign-off's +0.788 ns and +0.060 ns, and the largest gaps are 3 ps on
setup and 10 ps on hold.

Setup margin
------------

Sign-off's worst func path of release 1.1 and the same two registers on this run's
layout, on sign-off's extraction at the slow corner::

    release 1.1                                       this run
    1.932  u_scheduler.class_before[25]/CLK           1.958
    3.776  load_slew30196/X  (buf_1, 66 fF, 0.345)   3.643  (buf_2, 59 fF, 0.164)
    4.773  rebuffer15195/X   (buf_1, 80 fF, 0.513)   4.383  (buf_2, 85 fF, 0.278)
    8.314  second_line[0]/D  (a22oi_1, 0.375 slew)   7.543  (inv_4, 0.056 slew)
    8.441  data required time                        8.577
    0.127  slack                                     1.035

The two repeaters that stood as buf_1 in release 1.1 carry the same names here as buf_2:
repair built them at that size and power recovery, which sized down every path with
more than 0.4 ns of slack on the flow's estimates, took them down afterwards. The
recovery margin was set on the flow's estimates, which read this loop up to 0.3 ns
better than extraction (run 024), so it removed more than the margin it meant to keep.
The endpoint's ``a22oi_1`` with a 0.375 ns slew cost 0.43 ns of setup time. The capture
clock of ``second_line[0]`` still arrives 0.19 ns before the launch clock of
``class_before[25]``, as in release 1.1, so the clock was not the cause.

Two changes went in (``flow/config.mk``, ``flow/cts_post.tcl``):

- Power recovery is dropped. Run 024 put its gain near 0.08 mW, and a margin of the
  target plus the measured gap would leave it almost nothing to take.
- Repair after the tree and at global route keeps 0.5 ns of setup in hand instead of
  0.1 ns, the 0.4 ns target with room for the 0.14 ns that release 1.1 lost between the
  repair at global route (+0.267 ns) and sign-off (+0.127 ns) after recovery.

No RTL change was needed, so the RTL freeze of release 1.1 (3fe7929) stands. The
register copy for the gate enables was not tried.

=======================================  ==================  ==================
Sign-off figure, base, slow corner        release 1.1         this run (seed 1)
=======================================  ==================  ==================
setup WNS, func and capture               +0.127 ns           +0.788 ns
worst path                                class_before[25]    batch_active to
                                          to second_line[0]   bank_event_seen
hold WNS, fast                            +0.080 ns           +0.060 ns
power, typical                            54.48 mW            54.83 mW
cell area                                 1,413,189 um2       1,459,960 um2
clk skew, latest register                 0.190, 1.985 ns     0.174, 1.988 ns
SRAM lead slow, fast                      0.524, 0.146 ns     0.529, 0.143 ns
clk_ctl from clk slow, fast               0.032, 0.042 ns     0.050, 0.056 ns
coupling share, clock trunks              4.4%                0.6%
=======================================  ==================  ==================

The figures of this run come from ``signoff run --only slack,power,electrical`` and the
project's clock check and coupling share on that run's extraction. The full sign-off and
the ECO are in run 027.

Not done
--------

The tightest area of the pick logic is unchanged at 108 to 111%, with detailed routing
clean. The gate enables' register copy, the enable taken a stage earlier and useful
skew between ``class_before`` and ``second_line`` were not tried, since the margin was
reached without them. Timing of seeds 2 and 3 was not measured.
