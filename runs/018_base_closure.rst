018: base closure from a clean checkout
=======================================

The base layout now carries the closure changes of runs 014 to 017: room for the
pick logic and the routing derating (014), the clock trees judged on estimates from
sign-off's extraction rules with no balance lead (015), scan_en and both resets as
designed buffer trees (016), and the grid fed at the chip's TopMetal2 crossings (017).
The RTL is the frozen one (eb4f02b). ``make signoff`` ran once from a clean clone of
commit 76bcb9b with an empty build folder and 8 threads. Synthesis gave the same netlist as in run 013 (56,763 standard
cells and the 11 SRAMs). The DEF is byte for byte that of a ``make layout`` in the working tree.

Every step passed except the sign-off command, whose one failing check was the
record of run 013's figures:

::

    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 5.9882e+06, recorded as 5.7611e+06 (within 1.15e+05)
    SIGNOFF FAIL sussex_dmc (not signed off): 28 passed; failed: record; ...
    failed steps: signoff
    13 passed, 1 failed

The wire is 4% longer because the padded pick logic is spread over more room (run
014). The figures were then renewed with ``signoff run signoff/sussex_dmc.toml --only
...,record --record`` on the same build, and ``runs/signoff.csv`` was committed. Every
other check passed in the clean run, DRC (main and extra rules, 1,800 s), LVS,
antennas, gate-level simulation and mutants included.

``make signoff`` then ran again from a clean clone of commit aefb082, which holds the
renewed record, with an empty build folder and 8 threads. It rebuilt the same DEF, byte
for byte, and the sign-off command passed:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sussex_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own check of the base passed again (floorplan, clocks, hold buffers, trees and
their bad input, current density, scan shift, reset in four states on the RTL and the
netlist, path report, hand-off views). Its figures are those below, which both clean runs
gave alike. The same run went on to the B-stepping ECO, which run 021 records.

Timing
------

Worst slack of each mode and corner from the clean run's timing reports, setup and
hold over every path group, recovery and removal included:

=======  ==========  ==========  ========  =========  ========
Mode     Corner      Setup (ns)  TNS (ns)  Hold (ns)  Hold TNS
=======  ==========  ==========  ========  =========  ========
func     slow        +0.662      0         +0.237     0
func     typical     +1.844      0         +0.132     0
func     fast        +2.502      0         +0.062     0
capture  slow        +0.662      0         +0.237     0
capture  typical     +1.844      0         +0.132     0
capture  fast        +2.502      0         +0.062     0
shift    slow        +17.953     0         +0.237     0
shift    typical     +18.636     0         +0.132     0
shift    fast        +19.013     0         +0.062     0
=======  ==========  ==========  ========  =========  ========

The worst setup path at the slow corner is the scheduler's pick loop, from the
class-order flags to the command register, 28 cells deep. The data path takes 5.94 ns
of the 7.30 ns period, and the 0.66 ns left is what the loop allows. Its slowest
stage is a ``nand3_1`` that drives 35 fF of wire with a 0.57 ns edge:

::

    Startpoint: u_scheduler.class_before[33]$_DFF_PP0_
    Endpoint: u_scheduler.command[10]$_DFF_PP0_
     7   40.3178    0.1704    0.4980    2.4943 ^ u_scheduler.class_before[33]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     1   35.3829    0.5679    0.6921    4.6153 v remap37832/Y (sg13g2_nand3_1)
                    0.1948    0.0007    7.9370 ^ u_scheduler.command[10]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                             -0.2200    8.8898   clock uncertainty
                             -0.3668    8.5989   library setup time
                                        8.5989   data required time

The worst hold path at the fast corner runs from the AXI4 write data port into its
input register through the port buffer. The input delay is taken at the clock's
mean register latency (0.827 ns), and the capturing register's clock arrives 0.06 ns
later than that, so the 0.06 ns margin is set by the port budget and the 40 ps
uncertainty, not by the logic:

::

    Startpoint: s_axi_wdata[89] (input port clocked by clk)
    Endpoint: u_axi_slave.w_in_data[89]$_DFF_PP0_
                              0.0000    0.8273 v input external delay
     1    6.3963    0.0203    0.0480    0.8971 v input6357/X (sg13g2_buf_1)
                                        0.8976   data arrival time
                    0.0402    0.0039    0.8874 ^ u_axi_slave.w_in_data[89]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                              0.0400    0.9274   clock uncertainty
                             -0.0920    0.8354   library hold time

Own checks and reports
----------------------

::

    clk      slow       11748     1.827     1.914     2.023     0.196
    clk_ctl  slow         192     1.891     1.912     1.934     0.043
    SRAM clock pins at the slow corner: 22 pins, 1.231 to 1.436 ns, 0.550 ns ahead of the clk registers
    clk_ctl against clk at the slow corner: means 0.002 ns apart
    clk      fast       11748     0.832     0.871     0.963     0.131
    clk_ctl  fast         192     0.817     0.836     0.863     0.046
    SRAM clock pins at the fast corner: 22 pins, 0.604 to 0.749 ns, 0.167 ns ahead of the clk registers
    clk_ctl against clk at the fast corner: means 0.035 ns apart
    scan_en         12137   1774     11       8      2.277      3.500     0.321     2.439
    u_core_reset     8563   1247      9       8      2.565      6.000     0.291     4.026
    u_ctl_reset        45      8      3       8      1.250     13.300     0.250    12.831
    Hold buffers: 1766 cells, 17320 um2 of 1393985 um2, 1.24% (target 6.0% at most)
    SRAM inputs, func mode, slow corner: 3088 pins, worst hold slack 0.282 ns
    SRAM inputs, func mode, fast corner: 3088 pins, worst hold slack 0.065 ns
    clk to clk_ctl, func mode, fast corner: worst hold slack 0.153 ns
    Current density check: passed

The tree lines give loads, cells, depth, largest fanout, latest arrival, budget,
worst transition and worst slack (ns). Scan shift passed through all 8 chains, and the
four-state reset check passed on the RTL and on the routed netlist. The trees check's
bad input failed as it must.

=========================================  ====================  ====================
Figure                                     run 013               run 018
=========================================  ====================  ====================
Setup WNS slow, func (ns)                  +0.640                +0.662
Hold WNS fast, every mode (ns)             +0.067                +0.062
Global-route overflow (tracks)             69                    0
Detailed-route violations                  0                     0
IR drop VDD, VSS                           0.08%, 0.09%          0.087%, 0.086%
                                           (whole pin shapes)    (TopMetal2 crossings)
Power, typical (mW)                        75.9                  76.3
scan_en tree: cells, depth, settle (ns)    2,249, 21, 3.245      1,774, 11, 2.277
Core reset tree: cells, depth, release     1,622, 22, 4.845      1,247, 9, 2.565
clk skew, clk_ctl skew, slow (ns)          0.237, 0.104          0.196, 0.043
clk_ctl from clk, slow and fast (ns)       0.050, 0.025          0.002, 0.035
                                           (0.2 ns lead)         (no lead)
Latest clk register, slow (ns)             2.109                 2.023
SRAM lead, slow and fast (ns)              0.637, 0.189          0.550, 0.167
SRAM-input hold, slow and fast (ns)        +0.413, +0.121        +0.282, +0.065
Hold buffers                               0.99% (1,361)         1.24% (1,766)
Cell area (um2)                            1,389,698             1,393,985
Wire (m, sign-off)                         5.76                  5.99
=========================================  ====================  ====================

The run-013 tree figures are those of run 016's check on run 013's layout. The SRAM
inputs keep less hold margin than before at the fast corner: +0.065 ns with the 40 ps
uncertainty in, so +0.045 ns under the B stepping's 60 ps.
