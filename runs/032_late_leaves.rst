032: late clk leaves on the spare base
======================================

On the spare base of release 1.3 (run 030) the own clock check measured 0.253 ns of clk
skew at the slow corner on sign-off's extraction, against its 0.25 ns target. Release
1.2 had 0.174 ns. We listed the arrival of every clk register on the same extraction
(11,858 registers, midway between early and late edge) and read the two ends.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - registers
     - arrival (ns)
     - clock path
   * - u_wdata_path.capture[152:159]
     - 2.073 to 2.075
     - clkbuf_leaf_18__000931_ (buf_4, 8 sinks, 0.261 ns) under the capture gate
   * - u_wdata_path.capture[145:151]
     - 2.066
     - clkbuf_leaf_16__000931_ (buf_4, 7 sinks, 0.253 ns) under the same gate
   * - next latest, u_axi_slave.buffer_write_data[159]
     - 2.015
     - free branch
   * - mean of all clk registers
     - 1.934
     -
   * - earliest, g_bank[0].u_read_queue.state_event
     - 1.821
     -

Fifteen registers behind two leaves of u_wdata_path.u_capture_gate come 0.13 to 0.14 ns
after the mean. Without them the skew is 0.194 ns. The wire from the gate subtree's
second buffer to each of the two leaves adds 0.088 ns, and the leaves drive their
registers with buf_4.

The capture gate clocks the 160 capture registers of all five write-data lanes, so its
subtree spans 1,160 by 915 um with SRAMs between its leaves. The routed trunks of the
subtree are far longer than their loads' spread would suggest, because the SRAMs block
Metal1 to Metal4 and the trunks go round them or up to Metal5.

.. list-table:: Routed trunks of the capture gate's subtree (DEF of run 030)
   :header-rows: 1
   :widths: 40 15 45

   * - net
     - loads
     - routed wire
   * - clknet_0__000931_
     - 4
     - 1,950 um (Metal4 967, Metal5 974)
   * - clknet_2_2__f__000931_
     - 8
     - 1,575 um (Metal4 330, Metal5 1,242), loads within 420 by 230 um
   * - clknet_leaf_18__000931_
     - 8
     - 121 um

First attempt, at the tree stage
--------------------------------

After the tree, with the estimates from the extraction rules that the clk_ctl balance
already uses, each clk leaf whose latest register came more than 0.1 ns after the mean
was to be sized up a step (buf_4, buf_8, buf_16), for up to three rounds. The step
found no leaf to size::

    cts_post: round 1, latest leaf clkbuf_leaf_2__000798_ 0.056 ns after the clk mean of 1.859 ns
    cts_post: 0 late leaves of clk sized up

At the tree stage the estimates read no leaf more than 0.056 ns late. The 0.14 ns comes
from the routed trunks above the two leaves, which the tree stage prices as straight
wires. With no leaf sized, the rebuilt base was byte-equal to the committed one (DEF and
GDS sums of eco/base.sha256), so the step was taken out again.

Second attempt, after global routing
------------------------------------

The same rule runs after global routing (flow/grt_post.tcl), on the global routes
priced with the extraction rules, which go round the SRAMs as the final wires do. It
found exactly the two leaves, sized them to buf_8 and routed their nets again in an
incremental global route::

    grt_post: round 1, latest leaf clkbuf_leaf_18__000931_ 0.117 ns after the clk mean of 1.871 ns
    grt_post: leaf clkbuf_leaf_16__000931_ 0.109 ns late, sg13g2_buf_4 -> sg13g2_buf_8
    grt_post: leaf clkbuf_leaf_18__000931_ 0.117 ns late, sg13g2_buf_4 -> sg13g2_buf_8
    grt_post: round 2, latest leaf clkbuf_leaf_19__000732_ 0.081 ns after the clk mean of 1.871 ns
    grt_post: 2 late leaves of clk sized up

On sign-off's extraction of the rebuilt base (``signoff run --only parasitics``), the own
clock check then passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, sign-off's extraction
     - run 030 base
     - with the step
   * - clk registers, slow: least, mean, most
     - 1.821, 1.934, 2.075 ns
     - 1.825, 1.938, 2.022 ns
   * - clk skew, slow (target 0.25 ns)
     - 0.253 ns
     - 0.197 ns
   * - clk skew, fast
     - 0.136 ns
     - 0.131 ns
   * - SRAM clock lead, slow and fast
     - 0.570, 0.159 ns
     - 0.569, 0.158 ns
   * - clk_ctl against clk, slow and fast
     - 0.020, 0.018 ns
     - 0.018, 0.016 ns
   * - flow's routed setup, slow, func
     - +0.814 ns
     - +0.841 ns
   * - flow's routed hold, fast, capture
     - +0.061 ns
     - +0.063 ns

The B ECO again changes no cell on this base (hold +0.038 ns at the fast corner with 60 ps
of uncertainty on the same extraction), so B's layout is A's. The spare check passed at
every stage. The step changes the base, so the masks of release 1.3 are those of the
commit that adds it, with new sums in eco/base.sha256. The sign-off of this base is
run 033.
