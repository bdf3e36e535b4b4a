Runs
====

Each row is a run that decided something. Its record, named after the run, gives the
cause, the fix and the figures. Timing is at the slow corner (setup) and the fast corner
(hold), with placement wires and ideal clocks until the clock tree is built, and from
run 012 on as sign-off measures them on its own extraction. Global-routing
overflow and DRC are counted from the routing stages on.

====================  ===========================  =======================  ========  =============  ==========================  ===  ==================
Run                   Stage reached                WNS (ns)                 TNS (ns)  Hold WNS (ns)  Overflow                    DRC  Area (um2)
====================  ===========================  =======================  ========  =============  ==========================  ===  ==================
001 synthesis depths  synthesis at depths 2, 4, 6  -1.5 to -2.0 (estimate)  n/a       n/a            n/a                         n/a  1988249 to 2114061
002 first placement   detailed placement           -2.748                   -5266.5   -0.518         0.0995 (placement density)  n/a  2367356
003 shorter pick      detailed placement           -0.896                   -413.5    -0.489         0.0997 (placement density)  n/a  2344505
004 check cases       global placement (checks)    n/a                      n/a       n/a            n/a                         n/a  n/a
005 ready flags       detailed placement           -0.250                   -8.8      -0.446         0.0992 (placement density)  n/a  2301366
006 depth two         detailed placement           -0.957                   -593.6    -0.418         n/a                         n/a  2258303
007 own checks        broken inputs only           n/a                      n/a       n/a            n/a                         n/a  n/a
008 pick timing       detailed placement           +0.048                   0.0       -0.459         n/a                         n/a  2253206
009 mutants           bench only                   n/a                      n/a       n/a            n/a                         n/a  n/a
010 passed over       detailed placement           +0.083                   0.0       -0.456         n/a                         n/a  2294375
011 macro channels    detailed routing             not recorded             n/a       not recorded   215 (adjusted capacity)     0    n/a
012 first signoff     sign-off, full3 passed       +0.625                   0.0       +0.054         139 (adjusted capacity)     0    1389968
013 clock balance     sign-off, full5 passed       +0.640                   0.0       +0.067         69 (adjusted capacity)      0    1389698
014 route overflow    detailed routing             +0.356 (flow estimate)   0.0       +0.027         0 (adjusted capacity)       0    n/a
015 balance cause     sign-off, three groups       +0.688                   0.0       +0.063         not recorded                0    n/a
016 signal trees      sign-off, four groups        +0.695                   0.0       +0.065         120 (adjusted capacity)     0    n/a
017 IR feed           sign-off, ir only            n/a                      n/a       n/a            n/a                         n/a  n/a
018 base closure      make signoff, SIGNOFF PASS   +0.662                   0.0       +0.062         0 (adjusted capacity)       0    1393985
019 ECO before        base of 013, B limits        +0.640                   0.0       +0.047         n/a                         n/a  n/a
020 ECO first         ECO on the base of 013       +0.640                   0.0       +0.047         n/a                         n/a  n/a
021 ECO on base 018   ECO sign-off, SIGNOFF PASS   +0.662                   0.0       +0.075         n/a                         0    1396293
022 release 1.0       make signoff, both PASS      +0.662                   0.0       +0.062/+0.075  0 (adjusted capacity)       0    1393985/1396293
023 power breakdown   release 1.0 power, by class  n/a                      n/a       n/a            n/a                         n/a  n/a
024 gating trials     sign-off, up to 7 groups     +0.294                   0.0       +0.033         not recorded                0    1408735
025 release 1.1       make signoff, both PASS      +0.127                   0.0       +0.080/+0.084  0 (13 rounds)               0    1413189/1414532
026 correlation       sign-off, slack and power    +0.788                   0.0       +0.060/+0.080  0 on seeds 1 to 3           0    1459960/1463000
027 release 1.2       make signoff, --release      +0.788                   0.0       +0.060/+0.080  0 (21 rounds)               0    1459964/1462978
028 ECO per corner    ECO sign-off, three groups   +0.788                   0.0       +0.040         n/a                         n/a  n/a
029 metal trial       routing of 5 nets, A and B   +0.786/+0.787 (flow)     n/a       +0.051/+0.068  n/a                         0    1459964/1462978
030 spare base        sign-off A and B, 29 and 28  +0.791                   0.0       +0.054/+0.034  0                           0    1470522
031 metal revisions   A1 and B1 routed, 33 nets    +0.816/+0.816 (flow)     n/a       +0.061/+0.041  n/a                         0    1470522
032 late leaves       sign-off extraction only     +0.841 (flow)            n/a       +0.063 (flow)  0                           0    n/a
033 release 1.3       make signoff, 4 databases    +0.811                   0.0       +0.059/+0.039  0                           0    1470522
034 faults            sign-off A and B, --record   +0.884                   0.0       +0.033/+0.074  0                           0    1467516/1468818
035 release 1.4       make signoff, A and B        +0.884                   0.0       +0.033/+0.074  0                           0    1467516/1468818
036 release 1.5       make signoff, B OPEN         +0.668                   0.0       +0.044/+0.024  4 (adjusted, free tracks)   0    1483934/1483934
039 release 1.6       make signoff, A and B        +0.810                   0.0       +0.075/+0.055  8 (adjusted, free tracks)   0    1476346/1476350
040 release 1.7       make signoff, B OPEN         +0.813                   0.0       +0.049/+0.029  1 (adjusted, free tracks)   0    1494746/1494746
====================  ===========================  =======================  ========  =============  ==========================  ===  ==================

From run 011 on, the area is the cell area of the routed layout; before it, the design
area of the placed core as the placement report gives it. Run 012's overflow is that of
its layout rebuilt from the same commit in run 013's session. Run 022 gives the base and
the ECO (hold and area) on either side of the slash. Run 025's global route ended clean
after 13 rounds of congestion repair; its earlier record of 1 track was the last round
that the router printed (run 026).
Run 029's timing is the flow's routed report of the trial revisions A1 and B1, on either
side of the slash, and its area that of the release 1.2 layouts, whose cells they keep.
Run 033's hold is A's and B's on either side of the slash. Its A1 and B1 share A's and B's
cells and have +0.002 ns more setup. Runs 034 to 040 give A and B on either side of the
slash.
