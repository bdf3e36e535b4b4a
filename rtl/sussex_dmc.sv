// sussex-dmc top level
module sussex_dmc
  import dmc_pkg::*;
#(
  parameter int RQ_DEPTH = 2
) (
  input  logic         clk,
  input  logic         clk_ctl,
  input  logic         rst_n,
  input  logic         rst_ctl_n,

  // AXI4 slave
  input  logic [7:0]   s_axi_awid,
  input  logic [ADDR_BITS-1:0] s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic [3:0]   s_axi_awqos,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_arid,
  input  logic [ADDR_BITS-1:0] s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic [3:0]   s_axi_arqos,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [7:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // DFI 1:2
  output logic [13:0]  dfi_address_p0,
  output logic [13:0]  dfi_address_p1,
  output logic [2:0]   dfi_bank_p0,
  output logic [2:0]   dfi_bank_p1,
  output logic         dfi_ras_n_p0,
  output logic         dfi_ras_n_p1,
  output logic         dfi_cas_n_p0,
  output logic         dfi_cas_n_p1,
  output logic         dfi_we_n_p0,
  output logic         dfi_we_n_p1,
  output logic [1:0]   dfi_cs_n_p0,
  output logic [1:0]   dfi_cs_n_p1,
  output logic [1:0]   dfi_cke_p0,
  output logic [1:0]   dfi_cke_p1,
  output logic [1:0]   dfi_odt_p0,
  output logic [1:0]   dfi_odt_p1,
  output logic [159:0] dfi_wrdata,
  output logic [19:0]  dfi_wrdata_mask,
  output logic [9:0]   dfi_wrdata_en,
  input  logic [159:0] dfi_rddata,
  output logic [9:0]   dfi_rddata_en,
  input  logic [9:0]   dfi_rddata_valid,
  output logic         dfi_init_start,
  input  logic         dfi_init_complete,
  output logic         dfi_ctrlupd_req,
  input  logic         dfi_ctrlupd_ack,
  input  logic         dfi_phyupd_req,
  input  logic [1:0]   dfi_phyupd_type,
  output logic         dfi_phyupd_ack,

  // AXI4-Lite slave
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Scan, stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Resets
  logic rst_core_n;
  logic rst_ctl_sync_n;

  dmc_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_n)
  );

  dmc_reset_sync u_ctl_reset (
    .clk         (clk_ctl),
    .rst_async_n (rst_ctl_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_ctl_sync_n)
  );

  // The scan chains are stitched into the netlist by location, so the RTL leaves scan_in
  // unconnected and ties scan_out low.
  assign scan_out = '0;
  assign dfi_ctrlupd_req = 1'b0;

  // Control registers
  dmc_config_t     core_config;
  logic            core_config_valid;
  logic            core_enable;
  logic            sw_command_valid;
  dmc_sw_command_t sw_command;
  logic            sw_command_done;
  logic            ecc_clear;
  logic [15:0]     ecc_corrected;
  logic [15:0]     ecc_uncorrected;
  logic [29:6]     ecc_address;
  logic            ecc_address_valid;
  logic            ecc_address_uncorrectable;

  dmc_csr u_csr (
    .clk_ctl           (clk_ctl),
    .rst_ctl_n         (rst_ctl_sync_n),
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rst_n_raw         (rst_n),
    .rst_ctl_n_raw     (rst_ctl_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .core_config       (core_config),
    .core_config_valid (core_config_valid),
    .core_enable       (core_enable),
    .dfi_init_start    (dfi_init_start),
    .sw_command_valid  (sw_command_valid),
    .sw_command        (sw_command),
    .sw_command_done   (sw_command_done),
    .ecc_clear         (ecc_clear),
    .dfi_init_complete (dfi_init_complete),
    .dfi_phyupd_req    (dfi_phyupd_req),
    .dfi_phyupd_type   (dfi_phyupd_type),
    .dfi_ctrlupd_ack   (dfi_ctrlupd_ack),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrected   (ecc_uncorrected),
    .ecc_address       (ecc_address),
    .ecc_address_valid (ecc_address_valid),
    .ecc_address_uncorrectable (ecc_address_uncorrectable)
  );

  // The core runs only on loaded copies
  logic core_run;

  assign core_run = core_enable && core_config_valid;

  // AXI4 slave
  logic            slot_available;
  logic [5:0]      slot_next;
  logic            alloc_valid;
  dmc_read_alloc_t alloc;
  logic            dispatch_valid;
  logic [2:0]      dispatch_bank;
  dmc_request_t    dispatch_request;
  logic            dispatch_critical;
  logic            critical_issued;
  logic [7:0]      parked_banks;
  logic            critical_pending_next;
  logic [7:0]      critical_late_banks;
  logic            critical_before_batch;
  logic            batch_end;
  dmc_read_issue_t issue;
  logic            read_arriving;
  logic            write_push_valid;
  logic [2:0]      write_push_bank;
  dmc_request_t    write_push_request;
  logic            write_full_waiting;
  logic [2:0]      write_full_bank;
  logic            buffer_write_enable;
  logic [7:0]      buffer_write_address;
  logic [159:0]    buffer_write_data;
  logic            readout_done;
  logic [5:0]      readout_slot;
  logic [7:0][2:0] read_count;
  logic [7:0][1:0] read_rank_entries;
  logic [7:0][3:0] write_count;

  dmc_axi_slave #(
    .RQ_DEPTH (RQ_DEPTH)
  ) u_axi_slave (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .core_enable          (core_run),
    .qos_threshold        (core_config.qos_threshold),
    .s_axi_awid           (s_axi_awid),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awlen          (s_axi_awlen),
    .s_axi_awsize         (s_axi_awsize),
    .s_axi_awburst        (s_axi_awburst),
    .s_axi_awqos          (s_axi_awqos),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wlast          (s_axi_wlast),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bid            (s_axi_bid),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_arid           (s_axi_arid),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arlen          (s_axi_arlen),
    .s_axi_arsize         (s_axi_arsize),
    .s_axi_arburst        (s_axi_arburst),
    .s_axi_arqos          (s_axi_arqos),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .slot_available       (slot_available),
    .slot_next            (slot_next),
    .read_slot_release    (s_axi_rvalid && s_axi_rready && s_axi_rlast),
    .alloc_valid          (alloc_valid),
    .alloc                (alloc),
    .dispatch_valid       (dispatch_valid),
    .dispatch_bank        (dispatch_bank),
    .dispatch_request     (dispatch_request),
    .dispatch_critical    (dispatch_critical),
    .read_count           (read_count),
    .read_rank_entries    (read_rank_entries),
    .critical_issued      (critical_issued),
    .issue_slot           (issue.slot),
    .batch_end            (batch_end),
    .parked_banks         (parked_banks),
    .critical_pending_next (critical_pending_next),
    .critical_late_banks  (critical_late_banks),
    .critical_before_batch (critical_before_batch),
    .read_arriving        (read_arriving),
    .write_push_valid     (write_push_valid),
    .write_push_bank      (write_push_bank),
    .write_push_request   (write_push_request),
    .write_count          (write_count),
    .write_full_waiting   (write_full_waiting),
    .write_full_bank      (write_full_bank),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .readout_done         (readout_done),
    .readout_slot         (readout_slot)
  );

  // Timing unit
  logic [15:0]               bank_open;
  logic [15:0][ROW_BITS-1:0] open_row;
  logic [15:0]               activate_ready;
  logic [15:0]               precharge_ready;
  logic [15:0]               read_ready;
  logic [15:0]               cas_bank_ready;
  logic [1:0]                rank_refresh;
  logic [15:0]               write_ready;
  logic [1:0]                any_open;
  logic [1:0]                precharge_all_ready;
  logic [1:0]                rank_closed_ready;
  logic [1:0]                refresh_pending_next;
  logic [1:0]                refresh_forced_next;
  logic [15:0]               activate_pick;
  logic [15:0]               precharge_pick;
  logic [15:0]               read_pick;
  logic [15:0]               write_pick;
  logic [7:0][ROW_BITS-1:0]  activate_row;
  logic [1:0]                precharge_all_pick;
  logic [1:0]                refresh_pick;
  logic [1:0]                mode_register_pick;
  logic [15:0]               activate_possible;
  logic [15:0]               precharge_possible;
  logic [1:0]                rank_command_possible;

  dmc_timing u_timing (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .t_rcd               (core_config.t_rcd),
    .t_rp                (core_config.t_rp),
    .t_ras               (core_config.t_ras),
    .t_rc                (core_config.t_rc),
    .t_wr                (core_config.t_wr),
    .t_rtp               (core_config.t_rtp),
    .t_rrd               (core_config.t_rrd),
    .t_faw               (core_config.t_faw),
    .t_wtr               (core_config.t_wtr),
    .t_rtw               (core_config.t_rtw),
    .t_rank              (core_config.t_rank),
    .t_rfc               (core_config.t_rfc),
    .t_refi              (core_config.t_refi),
    .refresh_enable      (core_run),
    .activate            (activate_pick),
    .precharge           (precharge_pick),
    .read                (read_pick),
    .write               (write_pick),
    .activate_row        (activate_row),
    .precharge_all       (precharge_all_pick),
    .refresh             (refresh_pick),
    .mode_register       (mode_register_pick),
    .activate_possible   (activate_possible),
    .precharge_possible  (precharge_possible),
    .rank_command_possible (rank_command_possible),
    .bank_open           (bank_open),
    .open_row            (open_row),
    .activate_ready      (activate_ready),
    .precharge_ready     (precharge_ready),
    .read_ready          (read_ready),
    .cas_bank_ready      (cas_bank_ready),
    .write_ready         (write_ready),
    .any_open            (any_open),
    .precharge_all_ready (precharge_all_ready),
    .rank_closed_ready   (rank_closed_ready),
    .refresh_pending_next (refresh_pending_next),
    .refresh_forced_next (refresh_forced_next)
  );

  // Bank queues
  dmc_read_head_t [7:0]  read_head;
  dmc_write_head_t [7:0] write_head;
  logic [7:0]            read_pop;
  logic [7:0]            write_pop;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [WQ_DEPTH-1:0] probe_match;
    logic                bank_event;

    // A row of this bank opens or closes, in either rank
    assign bank_event = activate_pick[b] || activate_pick[8 + b] || precharge_pick[b] || precharge_pick[8 + b] || (precharge_all_pick != '0);

    dmc_write_queue u_write_queue (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .scan_en      (scan_en),
      .push_valid   (write_push_valid && (write_push_bank == 3'(b))),
      .push_request (write_push_request),
      .probe_valid  (dispatch_valid && (dispatch_bank == 3'(b))),
      .probe_line   ({dispatch_request.rank, dispatch_request.row, dispatch_request.line}),
      .probe_critical (dispatch_critical),
      .probe_match  (probe_match),
      .pop_valid    (write_pop[b]),
      .bank_open    ({bank_open[8 + b], bank_open[b]}),
      .open_row     ({open_row[8 + b], open_row[b]}),
      .bank_event   (bank_event),
      .head         (write_head[b]),
      .count        (write_count[b])
    );

    dmc_read_queue #(
      .RQ_DEPTH (RQ_DEPTH)
    ) u_read_queue (
      .clk             (clk),
      .rst_n           (rst_core_n),
      .scan_en         (scan_en),
      .push_valid      (dispatch_valid && (dispatch_bank == 3'(b))),
      .push_request    (dispatch_request),
      .push_critical   (dispatch_critical),
      .push_hold       (probe_match),
      .pop_valid       (read_pop[b]),
      .write_pop_valid (write_pop[b]),
      .write_pop_index (write_head[b].index),
      .bank_open       ({bank_open[8 + b], bank_open[b]}),
      .open_row        ({open_row[8 + b], open_row[b]}),
      .bank_event      (bank_event),
      .cas_ready       ({cas_bank_ready[8 + b], cas_bank_ready[b]}),
      .precharge_ready ({precharge_ready[8 + b], precharge_ready[b]}),
      .activate_ready  ({activate_ready[8 + b], activate_ready[b]}),
      .rank_refresh    (rank_refresh),
      .bank_late       (critical_late_banks[b]),
      .head            (read_head[b]),
      .count           (read_count[b]),
      .rank_entries    (read_rank_entries[b])
    );
  end

  // Scheduler
  logic             hold;
  logic             line_pending;
  logic             command_valid;
  dmc_command_t     command;
  logic             issue_valid;
  logic [4:0]       issue_space;
  logic             write_issue_valid;
  dmc_write_issue_t write_issue;

  dmc_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .core_enable         (core_run),
    .read_head           (read_head),
    .read_count          (read_count),
    .write_head          (write_head),
    .write_count         (write_count),
    .read_pop            (read_pop),
    .write_pop           (write_pop),
    .parked_banks        (parked_banks),
    .critical_pending_next (critical_pending_next),
    .critical_late_banks (critical_late_banks),
    .critical_before_batch (critical_before_batch),
    .read_arriving       (read_arriving),
    .write_full_waiting  (write_full_waiting),
    .write_full_bank     (write_full_bank),
    .bank_open           (bank_open),
    .open_row            (open_row),
    .activate_ready      (activate_ready),
    .precharge_ready     (precharge_ready),
    .read_ready          (read_ready),
    .write_ready         (write_ready),
    .any_open            (any_open),
    .precharge_all_ready (precharge_all_ready),
    .rank_closed_ready   (rank_closed_ready),
    .refresh_pending_next (refresh_pending_next),
    .refresh_forced_next (refresh_forced_next),
    .issue_space         (issue_space),
    .activate_pick       (activate_pick),
    .precharge_pick      (precharge_pick),
    .read_pick           (read_pick),
    .write_pick          (write_pick),
    .activate_row        (activate_row),
    .precharge_all_pick  (precharge_all_pick),
    .refresh_pick        (refresh_pick),
    .mode_register_pick  (mode_register_pick),
    .activate_possible   (activate_possible),
    .precharge_possible  (precharge_possible),
    .rank_command_possible (rank_command_possible),
    .rank_refresh        (rank_refresh),
    .sw_command_valid    (sw_command_valid),
    .sw_command          (sw_command),
    .sw_command_done     (sw_command_done),
    .hold                (hold),
    .line_pending        (line_pending),
    .command_valid       (command_valid),
    .command             (command),
    .issue_valid         (issue_valid),
    .issue               (issue),
    .write_issue_valid   (write_issue_valid),
    .write_issue         (write_issue),
    .critical_issued     (critical_issued),
    .batch_end           (batch_end)
  );

  // DFI command outputs
  logic write_data_busy;

  dmc_dfi_cmd u_dfi_cmd (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .read_latency     (core_config.rd_lat),
    .write_latency    (core_config.wr_lat),
    .command_valid    (command_valid),
    .command          (command),
    .line_pending     (line_pending),
    .write_data_busy  (write_data_busy),
    .hold             (hold),
    .dfi_address_p0   (dfi_address_p0),
    .dfi_address_p1   (dfi_address_p1),
    .dfi_bank_p0      (dfi_bank_p0),
    .dfi_bank_p1      (dfi_bank_p1),
    .dfi_ras_n_p0     (dfi_ras_n_p0),
    .dfi_ras_n_p1     (dfi_ras_n_p1),
    .dfi_cas_n_p0     (dfi_cas_n_p0),
    .dfi_cas_n_p1     (dfi_cas_n_p1),
    .dfi_we_n_p0      (dfi_we_n_p0),
    .dfi_we_n_p1      (dfi_we_n_p1),
    .dfi_cs_n_p0      (dfi_cs_n_p0),
    .dfi_cs_n_p1      (dfi_cs_n_p1),
    .dfi_cke_p0       (dfi_cke_p0),
    .dfi_cke_p1       (dfi_cke_p1),
    .dfi_odt_p0       (dfi_odt_p0),
    .dfi_odt_p1       (dfi_odt_p1),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_phyupd_req   (dfi_phyupd_req),
    .dfi_phyupd_ack   (dfi_phyupd_ack)
  );

  // Write data path and write buffer
  dmc_wdata_path u_wdata_path (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .write_latency        (core_config.wr_lat),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .write_issue_valid    (write_issue_valid),
    .write_issue          (write_issue),
    .readout_done         (readout_done),
    .readout_slot         (readout_slot),
    .busy                 (write_data_busy),
    .dfi_wrdata           (dfi_wrdata),
    .dfi_wrdata_en        (dfi_wrdata_en),
    .dfi_wrdata_mask      (dfi_wrdata_mask)
  );

  // Return path
  dmc_return u_return (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .slot_available    (slot_available),
    .slot_next         (slot_next),
    .alloc_valid       (alloc_valid),
    .alloc             (alloc),
    .issue_valid       (issue_valid),
    .issue             (issue),
    .issue_space       (issue_space),
    .s_axi_rid         (s_axi_rid),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rlast       (s_axi_rlast),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .ecc_clear         (ecc_clear),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrected   (ecc_uncorrected),
    .ecc_address       (ecc_address),
    .ecc_address_valid (ecc_address_valid),
    .ecc_address_uncorrectable (ecc_address_uncorrectable)
  );

endmodule
