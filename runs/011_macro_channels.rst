011: clock trees, routing and the macro channels
================================================

The first run through the clock tree and routing (flow commit 4cf7139 and the runs
before it, RTL eb4f02b) met timing after the tree but overflowed global routing at the
east edge of the macro column. No layer runs north and south over a macro, so every wire
between two channels has to pass the column at an end. With a north band of about 250 um
left free above the column, the placer put the read logic there, the read-buffer
capture registers with it, and their wires went up the 10 um between the column and the
die edge.

Holding each macro's capture registers in the strip under its pins, by a placement
region, made it far worse: the strips filled with logic tied to other strips, and global
routing failed. Sharing the height out evenly between the channels (75.6 um each, with a
100 um north band) moved the overflow to the write-buffer half of the east edge. A
corridor of 25 um free of cells between the column and the east core edge then carried
those wires.

==============================================  ==============  ==================================
Floorplan                                       Overflow        Where
==============================================  ==============  ==================================
channels of 50 um, free north band              739             east edge beside the read buffer
channels of 60 um, capture regions everywhere   19396           every channel's west end
channels of 50 um, capture regions on reads     9964 (failed)   east edge beside the read buffer
channels shared out, no regions                 1341            east edge beside the write buffer
channels shared out, east corridor              337             scheduler logic, south-west
same, wire capacitance per corner, margin 0.1   215             scheduler logic, south-west
==============================================  ==============  ==================================

The overflow is counted against the capacity left after the layer adjustments (Metal2
0.65, Metal3 0.5, above 0.15). Every edge in the last two rows still had free tracks, and
detailed routing ended with no violations in both.

::

    Total          2554697        804637           31.50%             3 /  2 / 215
    [INFO DRT-0199]   Number of violations = 0.

The clock trees of the same runs, by ``make check-clocks`` on extracted parasitics of the
routed layout (corridor run, before the capacitance scaling):

::

    clock    corner registers  least ns   mean ns   most ns   skew ns
    clk      slow       11748     1.739     1.848     1.972     0.234
    clk_ctl  slow         192     1.877     1.935     1.983     0.105
    SRAM clock pins at the slow corner: 22 pins, 1.053 to 1.259 ns, 0.679 ns ahead of the clk registers
    clk_ctl against clk at the slow corner: means 0.087 ns apart
    clk      fast       11748     0.798     0.833     0.881     0.084
    clk_ctl  fast         192     0.846     0.857     0.871     0.025
    SRAM clock pins at the fast corner: 22 pins, 0.516 to 0.703 ns, 0.203 ns ahead of the clk registers
    clk_ctl against clk at the fast corner: means 0.023 ns apart
    Clock check: passed

The first SRAM branch started at the clock port and put a buffer on four macros at a
time. It clocked the SRAMs 0.03 ns after the registers and left 0.8 ns slews at their
clock pins. It now starts at the root buffer, with one leaf buffer under each macro. The
remaining overflow sits in the scheduler's pick logic, which is dense by nature. It was
left, since detailed routing is clean.
