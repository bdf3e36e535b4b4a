========================
sussex-dmc interface
========================

sussex-dmc has three interfaces: an AXI4 slave for line reads and writes from
the system cache, a 1:2 DFI to the DDR2 PHY, both on clk, and an AXI4-Lite
slave for its registers on clk_ctl. This document gives every port and register
and what is seen at them, including the outcome wherever two requests meet on
one address or resource. The design and its derivations are in the *sussex-dmc
specification*.

Clocks, resets and scan
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock, 7.299 ns (137 MHz)
   * - clk_ctl
     - in
     - 1
     - control clock, 14.598 ns, clk divided by 2 outside the block, rising
       edges aligned with every second rising edge of clk
   * - rst_n
     - in
     - 1
     - core reset, active low, for at least the minimum length in the
       *sussex-dmc specification*, section Minimum lengths
   * - rst_ctl_n
     - in
     - 1
     - control reset, active low, at least 4 clk_ctl cycles
   * - scan_in
     - in
     - 8
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan chain outputs, low in the RTL and connected when the chains are
       stitched in layout
   * - scan_en
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - test_mode
     - in
     - 1
     - 1 in shift and capture. The reset synchronizers then pass the reset
       ports straight through

AXI4 slave
==========

All AXI4 ports are on clk. Inputs are registered at the port and outputs come
from registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - s_axi_awid
     - in
     - 8
     - write ID
   * - s_axi_awaddr
     - in
     - 30
     - byte address, see the address map below
   * - s_axi_awlen
     - in
     - 8
     - beats minus one; 3 for a line
   * - s_axi_awsize
     - in
     - 3
     - 4 (16 bytes) for a line
   * - s_axi_awburst
     - in
     - 2
     - 1 (INCR) for a line
   * - s_axi_awqos
     - in
     - 4
     - stored with the write, no effect on scheduling
   * - s_axi_awvalid
     - in
     - 1
     -
   * - s_axi_awready
     - out
     - 1
     -
   * - s_axi_wdata
     - in
     - 128
     - beat data, word b in bits [32*b +: 32]
   * - s_axi_wstrb
     - in
     - 16
     - all ones on every beat of a line write
   * - s_axi_wlast
     - in
     - 1
     -
   * - s_axi_wvalid
     - in
     - 1
     -
   * - s_axi_wready
     - out
     - 1
     -
   * - s_axi_bid
     - out
     - 8
     - AWID of the write answered
   * - s_axi_bresp
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - s_axi_bvalid
     - out
     - 1
     -
   * - s_axi_bready
     - in
     - 1
     -
   * - s_axi_arid
     - in
     - 8
     - read ID
   * - s_axi_araddr
     - in
     - 30
     - byte address
   * - s_axi_arlen
     - in
     - 8
     - beats minus one; 3 for a line
   * - s_axi_arsize
     - in
     - 3
     - 4 for a line
   * - s_axi_arburst
     - in
     - 2
     - 1 for a line
   * - s_axi_arqos
     - in
     - 4
     - the read is critical when arqos >= QOS.threshold
   * - s_axi_arvalid
     - in
     - 1
     -
   * - s_axi_arready
     - out
     - 1
     -
   * - s_axi_rid
     - out
     - 8
     - ARID of the read answered
   * - s_axi_rdata
     - out
     - 128
     - beat data, corrected
   * - s_axi_rresp
     - out
     - 2
     - per beat: OKAY (0), or SLVERR (2) for an uncorrectable word in the beat
       or a request that is not a line
   * - s_axi_rlast
     - out
     - 1
     - on the last beat of each read
   * - s_axi_rvalid
     - out
     - 1
     -
   * - s_axi_rready
     - in
     - 1
     -

Address map
-----------

============  ===========  ==================
AXI bits      field        DRAM
============  ===========  ==================
[5:0]         byte         0 for a line
[8:6]         bank         bank
[14:9]        line in row  column [9:4]
[28:15]       row          row
[29]          rank         chip select
============  ===========  ==================

Line requests and errors
------------------------

A read or write is a line request when addr[5:0] = 0, len = 3, size = 4 and
burst = INCR. Only line requests reach the DRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - request
     - response
   * - line read
     - 4 beats, RLAST on the fourth, RRESP per beat
   * - read that is not a line request
     - len+1 beats of zero data with RRESP SLVERR, RLAST on the last, in its
       place among the reads of its ID. No DRAM access
   * - line write, every strobe of every beat set
     - one B with OKAY once the fourth beat is in, before the DRAM is written.
       When the controller is otherwise idle, BVALID rises at the seventh clk
       edge after the handshake of the fourth W beat, so the B handshake can
       come at the eighth. A line whose bank write queue is full waits for
       room first
   * - line write with any strobe clear
     - one B with SLVERR. Nothing of the line is written
   * - write that is not a line request
     - the W beats up to WLAST are taken and dropped, then one B with SLVERR.
       No DRAM access
   * - write whose WLAST is not on beat len+1
     - the beats up to WLAST are taken, then one B with SLVERR. Nothing is
       written
   * - line read with an uncorrectable word
     - that beat has RRESP SLVERR, its uncorrectable words as read and its
       other words corrected. The other beats are unaffected
   * - line read with a corrected word
     - RRESP OKAY and the corrected data

Ready and flow control
----------------------

AWREADY, WREADY and ARREADY are low while rst_n is asserted and while the core's
copy of CTRL.enable is 0, which it also is after a core reset until software has
enabled the controller again. Every ready output comes from a register, and
each channel has a small skid buffer behind its input register. With enable
set:

* AWREADY is low unless every AW already accepted, and one more, will find a
  free write slot (64 slots, one line each).
* WREADY is low while the W skid buffer is full. W beats may come before
  their AW, and a few are taken before the port waits for the AW.
* BREADY held low holds back only the B responses. Complete lines still enter
  their bank queues and are written to the DRAM, and the port takes AWs until
  all 64 write slots wait for their B.
* ARREADY is low unless every read already accepted, and one more, will find
  both a read slot (64 slots, held until the last R beat) and an entry in the
  4-entry parking buffer.
* At most 2 critical reads are accepted and not yet issued (their first CAS)
  at any time. ARREADY cannot look at ARQOS, so it is low for every read in a
  cycle in which one more handshake could break that cap. With one critical
  read outstanding the port therefore takes at most one read every second
  cycle, and with two it takes none until one of them issues. Only line reads
  count toward the cap, and a read that is not a line request never does.
* BVALID and RVALID wait for BREADY and RREADY for as long as needed, and no
  response is dropped or reordered while they are low.

R beats of different reads are never interleaved. Among reads that are ready
to return, lines of critical reads go first. A line's four beats follow each
other when RREADY is high and its rows have arrived from the DRAM. The first R
beat of a line is on the R channel no more than 6 cycles after the cycle in
which its first DFI data cycle is held in the DFI input register, when nothing
of its ID is ahead, no other line is being sent and RREADY is high (see the
*sussex-dmc specification*, section Return path). After RREADY has been low,
beats already in the R pipeline go first, so the next line may take 7 or 8
cycles.

A critical read to an open row has its first read CAS on the DFI no more than
40 cycles after its AR handshake when its DRAM bank (rank and bank) has no other
request waiting from its AR handshake to its first CAS and the PHY's delay lets
the full read rate through (section Commands). The *sussex-dmc
specification* (section Critical read bound) gives the derivation, which
requests count and what the bound excludes.

Ordering at one address or resource
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests that meet
     - outcome
   * - read after write to one line, the write's B handshake before the read's
       AR handshake
     - the read returns that write's data, or a later write's
   * - read and write to one line, the write's B handshake not before the
       read's AR handshake (the same cycle counts as not before)
     - order is free: the read returns the line before or after the write,
       never a mix of the two within the line
   * - write after read to one line
     - order is free, as above
   * - write after write to one line
     - written in AW order. The DRAM holds the last accepted line, and a later
       read (after both B responses) returns it
   * - two reads of one ID
     - R data in AR order, one whole read after the other
   * - error responses among reads of one ID
     - each error read takes its place in AR order like a line read
   * - reads of different IDs
     - order is free
   * - B responses
     - in AW acceptance order, for all IDs, errors included
   * - a read and a write with the same ID
     - no relation. The channels are independent

DFI
===

All DFI ports are on clk, with a frequency ratio of 1:2. Phase 0 carries every
command. Phase 1 carries a deselect (dfi_cs_n_p1 is always 2'b11) and repeats
phase 0's address, bank, ras_n, cas_n and we_n, so those lines change at most
once per cycle. dfi_cke and dfi_odt are equal on both phases.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - port
     - dir
     - width
     - function
   * - dfi_address_p0, dfi_address_p1
     - out
     - 14
     - row for ACT, column for CAS, A10 for PRE, mode value for MRS
   * - dfi_bank_p0, dfi_bank_p1
     - out
     - 3
     - bank, or mode register for MRS
   * - dfi_ras_n_p0, dfi_ras_n_p1
     - out
     - 1
     - DDR2 command encoding
   * - dfi_cas_n_p0, dfi_cas_n_p1
     - out
     - 1
     -
   * - dfi_we_n_p0, dfi_we_n_p1
     - out
     - 1
     -
   * - dfi_cs_n_p0, dfi_cs_n_p1
     - out
     - 2
     - bit r selects rank r, active low
   * - dfi_cke_p0, dfi_cke_p1
     - out
     - 2
     - per rank, low after a core reset, changed only by the CKE HIGH and CKE
       LOW commands
   * - dfi_odt_p0, dfi_odt_p1
     - out
     - 2
     - per rank, high for the rank being written from its write CAS to the
       last data cycle of the burst
   * - dfi_wrdata
     - out
     - 160
     - byte lane k of DRAM beat b at bits [40*b + 8*k +: 8], lane 4 the check
       byte
   * - dfi_wrdata_mask
     - out
     - 20
     - always 0, whole lines only
   * - dfi_wrdata_en
     - out
     - 10
     - bit 5*p + k for phase p, lane k, all ten equal
   * - dfi_rddata
     - in
     - 160
     - same layout as dfi_wrdata
   * - dfi_rddata_en
     - out
     - 10
     - as dfi_wrdata_en
   * - dfi_rddata_valid
     - in
     - 10
     - a data cycle is taken when all ten bits are high
   * - dfi_init_start
     - out
     - 1
     - follows CTRL.init_start
   * - dfi_init_complete
     - in
     - 1
     - read in STATUS
   * - dfi_ctrlupd_req
     - out
     - 1
     - always 0, the controller never requests an update
   * - dfi_ctrlupd_ack
     - in
     - 1
     - read in STATUS
   * - dfi_phyupd_req
     - in
     - 1
     - PHY update request
   * - dfi_phyupd_type
     - in
     - 2
     - read in STATUS
   * - dfi_phyupd_ack
     - out
     - 1
     - rises after dfi_phyupd_req once no command is in the pipeline, no line
       is half issued, no write data or read burst is outstanding and ODT is
       low. Falls after the request falls. No command issues while it is high

Data layout
-----------

One DFI data cycle holds DRAM beats 0 to 3 in time order. Beat b holds word b of
the AXI beat (AXI data bits [32*b +: 32]) in lanes 0 to 3, byte k of the word in
lane k, and the word's check bits in lane 4 bits [6:0], with bit 7 zero. An AXI
beat, a buffer row and a DFI data cycle are the same 160 bits. A line is 4 data
cycles: the burst at column bit 3 = 0 carries AXI beats 0 and 1, the burst at
column bit 3 = 1 beats 2 and 3.

For example, an AXI beat whose data is 0x1234_5678 in every word goes out as
four DRAM beats of 0x6D_12_34_56_78 (lane 4 down to lane 0).

Commands
--------

Commands use the DDR2 encoding on cs_n, ras_n, cas_n and we_n of phase 0. A
software command to both ranks drives both chip selects low in the same cycle.
A cycle without a command has both chip selects high.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - command
     - address and bank
   * - ACTIVATE
     - row on address [13:0], bank
   * - READ, WRITE
     - column {line, h, 3'b000} on address [9:0], A10 = 0 (no auto
       precharge), other bits 0, bank
   * - PRECHARGE
     - A10 = 0, bank
   * - PRECHARGE ALL
     - A10 = 1
   * - REFRESH
     - one rank when automatic, the selected ranks from software
   * - MODE REGISTER SET
     - COMMAND_ADDR address and bank, from software only
   * - CKE high or low
     - dfi_cke of the selected ranks, from software only

A line is two CAS commands to the same bank and row, exactly 2 cycles apart,
burst 0 (column bit 3 = 0) first, so its four data cycles are contiguous.
dfi_rddata_en is high for 2 cycles starting rd_lat cycles after a read CAS.
dfi_wrdata_en is high for 2 cycles starting wr_lat cycles after a write CAS, and
dfi_wrdata carries the burst's two rows in the same cycles. The PHY returns read
data cycles in the order of the read commands, after a delay that the controller
does not need to know. At most 16 lines wait for their data in the return path's
queue. The full read rate of one line every 4 cycles holds up to the round trip
given in the *sussex-dmc specification*, section Read path. A longer delay lowers
the read rate, and a read CAS then also waits for room in that queue.

For example, with rd_lat = 3 a line whose read CAS commands are on the pins in
cycles 10 and 12 has dfi_rddata_en high in cycles 13 to 16.

Every programmed timing rule holds between the commands, counted in core cycles
(two DRAM clocks each). The fields are in the TIMING registers below. A
software command waits for the same rules, and the next command to that rank
comes at least 2 cycles after a MODE REGISTER SET (tMRD).

AXI4-Lite slave and registers
=============================

Ports
-----

All on clk_ctl.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - s_axil_awaddr
     - in
     - 8
     - byte offset of the register
   * - s_axil_awvalid
     - in
     - 1
     -
   * - s_axil_awready
     - out
     - 1
     -
   * - s_axil_wdata
     - in
     - 32
     -
   * - s_axil_wstrb
     - in
     - 4
     - ignored, every write is a whole word
   * - s_axil_wvalid
     - in
     - 1
     -
   * - s_axil_wready
     - out
     - 1
     -
   * - s_axil_bresp
     - out
     - 2
     - OKAY (0) or SLVERR (2) for a refused write
   * - s_axil_bvalid
     - out
     - 1
     -
   * - s_axil_bready
     - in
     - 1
     -
   * - s_axil_araddr
     - in
     - 8
     - byte offset of the register
   * - s_axil_arvalid
     - in
     - 1
     -
   * - s_axil_arready
     - out
     - 1
     -
   * - s_axil_rdata
     - out
     - 32
     -
   * - s_axil_rresp
     - out
     - 2
     - always OKAY
   * - s_axil_rvalid
     - out
     - 1
     -
   * - s_axil_rready
     - in
     - 1
     -

No ready is given while rst_ctl_n is asserted. The slave takes one write and
one read at a time. AW and W may come in either order, a write is done once
both are taken, and its B response must be accepted before the next write is
done. Address bits [1:0] are ignored.

Register map
------------

Registers are 32 bits, little endian, at byte offsets. Timing fields count core
cycles of 7.299 ns (two DRAM clocks). Unmapped offsets read 0, and a write to
them answers OKAY and is ignored, as is a write to a read-only register. Fields
not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 18 73

   * - offset
     - register
     - function
   * - 0x00
     - CTRL
     - enable, PHY initialization start, load of the timing copies
   * - 0x04
     - STATUS
     - PHY and core state, read only but for one clear bit
   * - 0x08
     - COMMAND
     - issues one DRAM command
   * - 0x0C
     - COMMAND_ADDR
     - address and bank for MODE REGISTER SET
   * - 0x10
     - TIMING0
     - row timing
   * - 0x14
     - TIMING1
     - recovery and activate windows
   * - 0x18
     - TIMING2
     - bus turnarounds, refresh cycle time
   * - 0x1C
     - TIMING3
     - refresh interval, DFI latencies
   * - 0x20
     - QOS
     - critical read threshold
   * - 0x24
     - ECC_CORRECTED
     - corrected word count
   * - 0x28
     - ECC_UNCORRECTED
     - uncorrectable word count
   * - 0x2C
     - ECC_ADDRESS
     - line address of the last error, or of the first uncorrectable one
   * - 0x30
     - ECC_CLEAR
     - clears the three ECC registers

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 16 9 8 10 57

   * - register
     - bits
     - access
     - reset
     - function
   * - CTRL
     - [0]
     - rw
     - 0
     - enable: AXI4 ports open and requests scheduled. Cleared by a core
       reset
   * - CTRL
     - [1]
     - rw
     - 0
     - init_start, drives dfi_init_start. Cleared by a core reset
   * - CTRL
     - [2]
     - w1
     - 0
     - load: copies TIMING0 to TIMING3 and QOS into the core. Reads 0
   * - STATUS
     - [0]
     - ro
     - 0
     - dfi_init_complete
   * - STATUS
     - [1]
     - ro
     - 0
     - core_config_valid: the core's copies were loaded since the last core
       reset
   * - STATUS
     - [2]
     - ro
     - 0
     - load_busy: a load is on its way to the core, or the crossing is not
       linked after a reset
   * - STATUS
     - [3]
     - ro
     - 0
     - command_busy: a command is waiting to be issued, or the crossing is not
       linked after a reset
   * - STATUS
     - [4]
     - w1c
     - 1
     - core_reset_seen: set by every core reset, power-on included. Write 1 to
       clear
   * - STATUS
     - [5]
     - ro
     - 0
     - dfi_phyupd_req
   * - STATUS
     - [7:6]
     - ro
     - 0
     - dfi_phyupd_type
   * - STATUS
     - [8]
     - ro
     - 0
     - dfi_ctrlupd_ack
   * - STATUS
     - [9]
     - ro
     - 0
     - core_enabled: enable as seen by the core
   * - COMMAND
     - [2:0]
     - rw
     - 0
     - op: 0 NOP, 1 PRECHARGE ALL, 2 REFRESH, 3 MODE REGISTER SET, 4 CKE HIGH,
       5 CKE LOW. Reads return the last accepted command
   * - COMMAND
     - [4]
     - rw
     - 0
     - rank
   * - COMMAND
     - [5]
     - rw
     - 0
     - both ranks (rank is then ignored)
   * - COMMAND_ADDR
     - [13:0]
     - rw
     - 0
     - address for MODE REGISTER SET
   * - COMMAND_ADDR
     - [18:16]
     - rw
     - 0
     - bank for MODE REGISTER SET (0 MR, 1 EMR1, 2 EMR2, 3 EMR3)
   * - TIMING0
     - [3:0]
     - rw
     - 3
     - t_rcd: ACT to CAS, same bank
   * - TIMING0
     - [11:8]
     - rw
     - 3
     - t_rp: PRE to ACT, same bank
   * - TIMING0
     - [20:16]
     - rw
     - 7
     - t_ras: ACT to PRE, same bank
   * - TIMING0
     - [28:24]
     - rw
     - 9
     - t_rc: ACT to ACT, same bank
   * - TIMING1
     - [3:0]
     - rw
     - 7
     - t_wr: write CAS to PRE, same bank
   * - TIMING1
     - [11:8]
     - rw
     - 3
     - t_rtp: read CAS to PRE, same bank
   * - TIMING1
     - [19:16]
     - rw
     - 2
     - t_rrd: ACT to ACT, same rank
   * - TIMING1
     - [27:24]
     - rw
     - 6
     - t_faw: window for four ACT, same rank
   * - TIMING2
     - [3:0]
     - rw
     - 6
     - t_wtr: write CAS to read CAS, same rank
   * - TIMING2
     - [11:8]
     - rw
     - 4
     - t_rtw: read CAS to write CAS
   * - TIMING2
     - [19:16]
     - rw
     - 3
     - t_rank: CAS to CAS across ranks
   * - TIMING2
     - [29:24]
     - rw
     - 18
     - t_rfc: REFRESH to any command, same rank
   * - TIMING3
     - [11:0]
     - rw
     - 1068
     - t_refi: refresh interval per rank (7.8 us)
   * - TIMING3
     - [19:16]
     - rw
     - 2
     - wr_lat: write CAS to dfi_wrdata_en and dfi_wrdata, 1 or more
   * - TIMING3
     - [27:24]
     - rw
     - 3
     - rd_lat: read CAS to dfi_rddata_en, 1 or more
   * - QOS
     - [3:0]
     - rw
     - 8
     - threshold: a read with arqos at or above it is critical
   * - ECC_CORRECTED
     - [15:0]
     - ro
     - 0
     - corrected words, saturating at 0xFFFF
   * - ECC_UNCORRECTED
     - [15:0]
     - ro
     - 0
     - words with an uncorrectable error, saturating at 0xFFFF
   * - ECC_ADDRESS
     - [29:6]
     - ro
     - 0
     - AXI line address of the last error up to the first uncorrectable one,
       which is then held (see ECC error address below)
   * - ECC_ADDRESS
     - [1]
     - ro
     - 0
     - uncorrectable: the held address is of an uncorrectable error
   * - ECC_ADDRESS
     - [0]
     - ro
     - 0
     - valid
   * - ECC_CLEAR
     - [0]
     - w1
     - 0
     - write 1 to clear the three ECC registers. Reads 0

The core's copies of TIMING0 to TIMING3 and QOS reset to the same values as
the registers, but core_config_valid stays 0 until the first load.

ECC error address
-----------------

The chip's safety reaction needs the address of an uncorrectable error, so a
later corrected error does not overwrite it.

After a core reset or an ECC_CLEAR, ECC_ADDRESS reads 0. Each DFI read data
cycle that holds a corrected or an uncorrectable word writes its line address
into [29:6], sets valid, and sets [1] when one of its words is uncorrectable.
Once [1] is set, later errors leave [29:6] and [1] as they are until the next
ECC_CLEAR or core reset. Valid stays set.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - ECC_ADDRESS afterwards
   * - corrected error, nothing held
     - its line address, [1] = 0, valid
   * - uncorrectable error, nothing held
     - its line address, [1] = 1, valid
   * - corrected and uncorrectable words in one data cycle, nothing held
     - that line address, [1] = 1. Both counters count their words
   * - any error while an address is held
     - unchanged. The counters still count
   * - error in the same clk cycle as the clear reaches the core
     - lost. The register and counters read 0, and the next error is taken
   * - ECC_CLEAR while an address is held
     - 0. The next error's address is taken
   * - core reset alone, in mid-traffic
     - 0. The first read after the reset returns 0
   * - control reset alone, in mid-traffic
     - unchanged, since the register lives in the clk domain. The first read
       after the reset returns the held value with [1]

The timing fields are supported from these lowest values up, which are also
the lowest that the testbench programs: t_rcd, t_rp, t_rtp, t_rrd, wr_lat and
rd_lat 1; t_ras, t_wr, t_rtw and t_rank 2; t_wtr 3; t_faw four times t_rrd;
t_rc at least t_ras plus t_rp; t_rfc 10; t_refi 60. Smaller values, 0 among
them, are not supported and are not tested.

Register access rules
---------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - access
     - outcome
   * - COMMAND write while CTRL.enable is 0 and no command or load is busy
     - OKAY, and command_busy is set until the core has issued exactly one
       command, as soon as its timing allows
   * - COMMAND write while enable is 1 (in CTRL or as seen by the core), or
       while a command or load is busy
     - SLVERR. Nothing happens
   * - CTRL write with load = 1 while enable is 0 and nothing is busy
     - OKAY, and load_busy is set until the core holds the new copies, and
       core_config_valid is then 1
   * - CTRL write with load = 1 while enable is 1, with enable = 1 in the same
       write, or while something is busy
     - SLVERR. Nothing of the write takes effect
   * - CTRL write of enable = 1 while core_config_valid is 0 or a load or
       command is busy
     - SLVERR. Nothing of the write takes effect
   * - any CTRL write while the end of a core reset has not yet been seen on
       clk_ctl (up to 3 clk_ctl edges after rst_n rises)
     - SLVERR. Nothing of the write takes effect
   * - COMMAND write with op 6 or 7
     - SLVERR. Nothing happens
   * - TIMING3 write with wr_lat or rd_lat 0
     - SLVERR. The register keeps its value
   * - TIMING or QOS write during traffic
     - OKAY. Only the register changes, and the core uses the value after the
       next load, which needs enable = 0
   * - ECC_CLEAR during traffic
     - errors in the same clk cycle as the clear are lost. Later errors count
   * - ECC_CLEAR while ECC_ADDRESS holds an uncorrectable error's address
     - cleared with the counters (see ECC error address)
   * - ECC_CLEAR while the previous clear is still on its way to the core, or
       while the crossing is not linked
     - the write waits (its B response comes later) until the previous clear is
       done and the crossing is linked
   * - ECC_CLEAR with bit 0 clear
     - OKAY. Nothing happens
   * - REFRESH or MODE REGISTER SET while a bank of the selected ranks is open
     - the command waits until every bank of those ranks is closed, which only
       a PRECHARGE ALL does while enable is 0. Software issues PRECHARGE ALL
       first, or command_busy stays 1
   * - CTRL, load or COMMAND after a control reset alone, while the core is
       still enabled
     - CTRL reads 0 but STATUS.core_enabled reads 1. Load and COMMAND answer
       SLVERR until CTRL has been written with enable = 0. A CTRL write with
       load = 1 and enable = 0 is such a load. It is answered SLVERR, nothing
       changes, and it does not count as the write with enable = 0
   * - enable cleared during traffic
     - the AXI4 ports close. Accepted requests stay queued and are served once
       enable is set again. Responses that need no further DRAM command (B
       responses, error reads and lines already read) still go out while
       enable is 0
   * - STATUS write with bit 4 set
     - clears core_reset_seen. Other bits are ignored
   * - dfi_phyupd_req during traffic
     - commands stop once the data in flight is done, dfi_phyupd_ack rises and
       traffic resumes when the request falls

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - reset
     - AXI4 and DFI side
     - AXI4-Lite side
   * - rst_n alone
     - no ready while in reset and after it until enable is set again; DFI
       outputs idle (deselect, CKE low), queued requests and their responses
       are lost
     - CTRL.enable and CTRL.init_start cleared, STATUS.core_reset_seen set, a
       pending command or load dropped, core_config_valid 0
   * - rst_ctl_n alone
     - traffic goes on with the loaded timing and enable unchanged
     - registers at reset values, no ready while in reset, a transfer in
       progress is dropped. A CTRL write reaches the core whole or not at all. A command or load is dropped when rst_ctl_n falls
       before the third clk edge after the clk_ctl edge that takes the last of
       its AW, its W and the B handshake of the write before, where the core
       takes it, and is carried out once when the reset falls later. No other
       request reaches the core
   * - both
     - as rst_n alone
     - as rst_ctl_n alone

After rst_n alone the DRAM is not reset. Software reloads the timing, runs the
DRAM initialization from PRECHARGE ALL on (see the *sussex-dmc integration
notes*) and sets enable again.
