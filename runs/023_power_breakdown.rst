023: power breakdown of release 1.0
===================================

Release 1.0 draws 76.3 mW on the workload run at the typical corner, by sign-off's
power check on its own extraction (run 022). Before changing anything for release 1.1
we broke that figure down with ``make power-breakdown`` on run 022's sign-off folder
(``POWER_DIR`` of that run, ``BREAKDOWN_DEF`` its ``layout/final.def``). The script
traces every flop's clock pin upstream in the routed DEF, through buffers and
inverters, to a clock gate or a clock port, so the gated and ungated classes come from
the layout and not from the power figures. It passed its own checks (instances of the
table and DEF agree, every row adds up, the classes add up to the total), and ``make
power-breakdown-cases`` shows it failing on each of its seven bad inputs.

By class
--------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - class
     - cells
     - mW
     - share
   * - flops clocked straight from the tree
     - 4,953
     - 27.86
     - 36.5%
   * - clock-tree buffers
     - 2,178
     - 15.72
     - 20.6%
   * - SRAMs
     - 11
     - 14.89
     - 19.5%
   * - flops behind a clock gate
     - 6,987
     - 8.74
     - 11.5%
   * - other buffers and inverters (repair, hold, ports, signal trees)
     - 23,952
     - 6.69
     - 8.8%
   * - logic
     - 38,076
     - 1.91
     - 2.5%
   * - clock gates
     - 197
     - 0.44
     - 0.6%
   * - lockup latches, physical cells
     - 133,625
     - 0.02
     - 0.0%

Gating coverage is 6,987 of 11,940 flops (58.5%). The clock tree is 1,560 buf_4, 503
buf_8, 108 buf_16 and the 7 buf_2 of the clk_ctl balance. Every tree buffer reaches
only clock pins, and every flop from the tree toggles its clock pin at the full rate
in the activity, which agrees with the trace.

An ungated flop costs about 5.6 uW, almost all of it the clock pin's internal power,
and a gated flop 1.25 uW. A gate costs 2 to 4 uW whatever its enable. Most of the
ungated flops hold state that rarely changes:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 20

   * - register group
     - flops
     - mW
     - bits change on (mean, max)
   * - u_axi_slave.b_fifo
     - 384
     - 1.77
     - 0.05%, 0.08%
   * - u_write_queue.passed
     - 320
     - 1.75
     - 0.07%, 0.35%
   * - u_return.codewords
     - 156
     - 1.58
     - 50%, 51%
   * - u_return.slot_written
     - 256
     - 1.44
     - 0.42%, 2.1%
   * - u_read_queue.head
     - 264
     - 1.35
     - 1.5%, 3.9%
   * - u_write_queue.pair_same, pair_older
     - 448
     - 2.35
     - 0.1%, 0.24%
   * - u_write_queue.head
     - 272
     - 1.28
     - 0.5%, 1.8%
   * - u_timing.open_row
     - 224
     - 1.03
     - 0.19%, 0.31%
   * - u_wdata_path.delay_issue
     - 105
     - 0.81
     - 25%, 40%
   * - u_axi_slave.w_in_data
     - 128
     - 0.79
     - 13%, 14%
   * - u_read_queue.hold
     - 128
     - 0.75
     - 0.00%, 0.04%
   * - u_axi_slave.complete_fifo
     - 124
     - 0.57
     - 0.7%, 1.0%

By unit, the ungated flops draw 6.81 mW in the write queues, 5.40 in the return path,
5.17 in the AXI4 slave, 3.49 in the timing unit, 2.80 in the read queues, 1.81 in the
scheduler, 1.04 in the write data path and 0.93 in the DFI command unit.

The SRAMs draw 14.89 mW. Each read-buffer macro takes 2.50 mW, since the return path
writes and reads it on about 54% of cycles, the read tag macro 1.34 mW, each
write-buffer lane 0.67 mW and the write tag macro 0.22 mW. Their chip enables are
already set per access in the RTL, so nothing there is left to gate.

Expected savings
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - item
     - change
     - expected
   * - clock gating
     - gate every group of 8 flops or more whose enable is on in under 30% of cycles,
       about 4,400 of the 4,953 ungated flops at about 5.4 uW each, less the new
       gates, plus the leaf buffers that stop behind them (about 1 in 8 flops)
     - 13 to 16 mW
   * - clock network
     - leaves and trunks sized by load with buf_2 allowed, and a leaf slew aim of
       130 ps in place of the library's 94 ps
     - about 1 mW
   * - remaining buffers
     - power recovery on the cells that repair left larger than their slack needs
     - under 0.5 mW, since buffers and inverters off the clock draw 6.7 mW in all and
       most of it is wire switching

The sum reaches the 60 mW target with about 1 mW to spare only if the gating reaches
the upper end, so the gating carries the release.
