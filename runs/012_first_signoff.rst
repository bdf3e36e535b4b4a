012: first full sign-off runs of the routed layout
==================================================

Three full runs of ``signoff run signoff/sussex_dmc.toml --record`` were made on the
routed layout, each on the flow of its time and the frozen RTL (eb4f02b). The first was
dirty, the third passed.

===========================================  ===============  ===============  ============
Figure                                       full1 (4cf7139)  full2 (f54b848)  full3 (4fd0299)
===========================================  ===============  ===============  ============
Setup WNS, slow corner, func (ns)            -0.098           +0.528           +0.625
Failing setup endpoints                      15               0                0
Hold WNS, fast corner (ns)                   +0.047           +0.034           +0.054
Electrical items                             28 of 28         22 of 28         28 of 28
Router violations, DRC, LVS                  0, pass, pass    not run          0, pass, pass
Verdict                                      FAIL (9 checks)  stopped          PASS
===========================================  ===============  ===============  ============

full1 failed in two ways. The SRAM clock branch and the clk_ctl balance buffers had nets
of their instances' names, which a Verilog netlist cannot hold, so every check that reads
the layout's netlist stopped in Yosys (rtl, structure, crossings, equiv, power, ir,
gatesim) and the parasitics of those nets were not annotated. And setup missed in the
scheduler pick:

::

    fail setup/func/slow_1p08V_125C: -0.097899 ns (at least 0),
      g_bank[7].u_write_queue.head[33]$_DFF_PP0_/Q to u_scheduler.command[5]$_DFF_PP0_/D;
      15 of 24599 endpoints miss, by 0.4145 ns in all
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The flow's estimates used the nominal capacitance at both corners and repaired to 50 ps.
They now scale it by 1.12 at the slow corner and 0.88 at the fast one, and setup repair
keeps 0.1 ns. The nets got names of their own.

full2 showed two items more, and was stopped before its decks, since the layout changed:
19 unread inputs (now listed under [[allow]] with their reasons), and slews of up to
1.8 ns on scan_out[0] and scan_out[1], whose new buffers stood at the far end of their
chains. They now stand at their ports. full3 then passed every check:

::

    PASS  slack        60 of 60 items passed, 263 s
    PASS  electrical   28 of 28 items passed, 260 s
    PASS  drc          3 of 3 items passed, 2363 s
    PASS  lvs          11 of 11 items passed, 725 s
    PASS  ir           2 of 2 items passed, 681 s
    figures: ... power_mw=76.308 period_ns=7.299 setup_slack_ns=0.6253 hold_slack_ns=0.054109
    SIGNOFF PASS sussex_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own clock check, run on full3's own extraction, failed one target: the
mean clk_ctl register arrival was 0.115 ns after that of clk at the slow corner, against
0.1 ns. The balance buffers had been set on the flow's estimates, which took the vias at
the platform's 2 ohms, a tenth of the technology LEF's 20 ohms with which sign-off
extracts. The estimates now take the LEF's values (run 013).

::

    clk      slow       11748     1.980     2.102     2.209     0.230
    clk_ctl  slow         192     2.187     2.218     2.267     0.080
    clk_ctl against clk at the slow corner: means 0.115 ns apart
    FAIL: clk_ctl and clk means 0.115 ns apart at the slow corner, over 0.100

The DRC ran the kit's main and extra rules, without the density rules, which the
configuration leaves out for a block. The IR drop is fed at all 68 TopMetal1 pin shapes
of each supply, as the chip will feed them from TopMetal2.
