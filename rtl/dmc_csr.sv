// Control registers: AXI4-Lite slave on clk_ctl and the core's own copies on clk
// Software programs the registers on clk_ctl. Load, software commands and ECC clear reach
// the core as request toggles with acknowledges, and CTRL is followed as a level once the
// crossing is linked. Either reset unlinks the crossing at once, the control side clears
// its requests and payload one cycle later, and the core aligns its side of every toggle
// before it links again, so no request is invented or replayed.
module dmc_csr
  import dmc_pkg::*;
(
  input  logic            clk_ctl,
  input  logic            rst_ctl_n,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_n_raw,
  input  logic            rst_ctl_n_raw,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [7:0]      s_axil_awaddr,
  input  logic            s_axil_awvalid,
  output logic            s_axil_awready,
  input  logic [31:0]     s_axil_wdata,
  input  logic [3:0]      s_axil_wstrb,
  input  logic            s_axil_wvalid,
  output logic            s_axil_wready,
  output logic [1:0]      s_axil_bresp,
  output logic            s_axil_bvalid,
  input  logic            s_axil_bready,
  input  logic [7:0]      s_axil_araddr,
  input  logic            s_axil_arvalid,
  output logic            s_axil_arready,
  output logic [31:0]     s_axil_rdata,
  output logic [1:0]      s_axil_rresp,
  output logic            s_axil_rvalid,
  input  logic            s_axil_rready,
  output dmc_config_t     core_config,
  output logic            core_config_valid,
  output logic            core_enable,
  output logic            dfi_init_start,
  output logic            sw_command_valid,
  output dmc_sw_command_t sw_command,
  input  logic            sw_command_done,
  output logic            ecc_clear,
  input  logic            dfi_init_complete,
  input  logic            dfi_phyupd_req,
  input  logic [1:0]      dfi_phyupd_type,
  input  logic            dfi_ctrlupd_ack,
  input  logic [15:0]     ecc_corrected,
  input  logic [15:0]     ecc_uncorrected,
  input  logic [29:6]     ecc_address,
  input  logic            ecc_address_valid,
  input  logic            ecc_address_uncorrectable
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_COMMAND = 6'h02;
  localparam logic [5:0] REG_COMMAND_ADDR = 6'h03;
  localparam logic [5:0] REG_TIMING0 = 6'h04;
  localparam logic [5:0] REG_TIMING1 = 6'h05;
  localparam logic [5:0] REG_TIMING2 = 6'h06;
  localparam logic [5:0] REG_TIMING3 = 6'h07;
  localparam logic [5:0] REG_QOS = 6'h08;
  localparam logic [5:0] REG_ECC_CORRECTED = 6'h09;
  localparam logic [5:0] REG_ECC_UNCORRECTED = 6'h0A;
  localparam logic [5:0] REG_ECC_ADDRESS = 6'h0B;
  localparam logic [5:0] REG_ECC_CLEAR = 6'h0C;

  // Each reset as seen in the other domain
  logic core_reset_control_n;
  logic control_reset_core_n;
  logic link_reset_n;

  dmc_reset_sync u_core_reset_control (
    .clk         (clk_ctl),
    .rst_async_n (rst_n_raw),
    .test_mode   (test_mode),
    .rst_sync_n  (core_reset_control_n)
  );

  dmc_reset_sync u_control_reset_core (
    .clk         (clk),
    .rst_async_n (rst_ctl_n_raw),
    .test_mode   (test_mode),
    .rst_sync_n  (control_reset_core_n)
  );

  assign link_reset_n = rst_n && control_reset_core_n;

  // Crossing registers clear one clk_ctl cycle after the control reset, when the
  // core has already stopped taking requests
  logic control_running;
  logic control_clear;

  always_ff @(posedge clk_ctl or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      control_running <= 1'b0;
    end else begin
      control_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_ctl) begin
    control_clear <= !control_running;
  end

  // Core side of the crossing: link, toggles and acknowledges
  logic            link_ready;
  logic            load_request;
  logic            load_seen;
  logic            load_accept;
  logic            command_request;
  logic            command_seen;
  logic            command_ack;
  logic            command_accept;
  logic            clear_request;
  logic            clear_seen;
  logic            clear_accept;
  logic            ctrl_accept;
  logic            reset_flag_request;
  logic            reset_flag_seen;
  logic            core_reset_flag;
  logic            aligning;
  dmc_config_t     config_control;
  dmc_sw_command_t command_control;
  logic            ctrl_enable;
  logic            ctrl_init_start;
  logic            ctrl_written;
  logic            enable_core;
  logic            config_clk;
  logic            command_clk;

  assign aligning = !link_ready && !sw_command_valid && !command_accept;

  always_ff @(posedge clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_ready <= 1'b0;
    end else if (aligning) begin
      link_ready <= 1'b1;
    end
  end

  // Sticky flag of a core reset, kept on the core side so that it also records a core
  // reset that the control side spends in its own reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
      reset_flag_seen <= 1'b0;
    end else begin
      if (link_ready && reset_flag_request != reset_flag_seen) begin
        core_reset_flag <= 1'b0;
      end
      reset_flag_seen <= reset_flag_request;
    end
  end

  // One register takes each request, so a link dropped asynchronously next to a
  // clock edge cannot split the action between registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_accept <= 1'b0;
      command_accept <= 1'b0;
      clear_accept <= 1'b0;
      ctrl_accept <= 1'b0;
    end else begin
      load_accept <= link_ready && (load_request != load_seen) && !load_accept;
      command_accept <= link_ready && (command_request != command_seen) && !command_accept && !sw_command_valid;
      clear_accept <= link_ready && (clear_request != clear_seen) && !clear_accept;
      ctrl_accept <= link_ready && ctrl_written;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_seen <= 1'b0;
      command_seen <= 1'b0;
      command_ack <= 1'b0;
      clear_seen <= 1'b0;
      sw_command_valid <= 1'b0;
      core_config_valid <= 1'b0;
      enable_core <= 1'b0;
      dfi_init_start <= 1'b0;
    end else begin
      if (load_accept || !link_ready) begin
        load_seen <= load_request;
      end

      if (clear_accept || !link_ready) begin
        clear_seen <= clear_request;
      end

      if (command_accept || aligning) begin
        command_seen <= command_request;
      end

      if (sw_command_done) begin
        command_ack <= command_seen;
      end else if (aligning) begin
        command_ack <= command_request;
      end

      if (command_accept) begin
        sw_command_valid <= 1'b1;
      end else if (sw_command_done) begin
        sw_command_valid <= 1'b0;
      end

      if (load_accept) begin
        core_config_valid <= 1'b1;
      end

      if (ctrl_accept) begin
        enable_core <= ctrl_enable;
        dfi_init_start <= ctrl_init_start;
      end
    end
  end

  assign core_enable = enable_core && core_config_valid;
  assign ecc_clear = clear_accept;

  // Core copies
  dmc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (load_accept),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_config <= CONFIG_RESET;
    end else begin
      core_config <= config_control;
    end
  end

  dmc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_command <= '0;
    end else begin
      sw_command <= command_control;
    end
  end

  // DFI status, registered at the port
  logic       init_complete_held;
  logic       phyupd_req_held;
  logic [1:0] phyupd_type_held;
  logic       ctrlupd_ack_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_complete_held <= 1'b0;
      phyupd_req_held <= 1'b0;
      phyupd_type_held <= '0;
      ctrlupd_ack_held <= 1'b0;
    end else begin
      init_complete_held <= dfi_init_complete;
      phyupd_req_held <= dfi_phyupd_req;
      phyupd_type_held <= dfi_phyupd_type;
      ctrlupd_ack_held <= dfi_ctrlupd_ack;
    end
  end

  // Core state as the control side takes it
  // Either reset clears the core's side at any instant, so every clk_ctl decision reads
  // these copies. A reset next to a clk_ctl edge then reaches a write as one registered
  // value and cannot split it between the write channel's registers.
  logic core_running_control;
  logic link_ready_control;
  logic load_seen_control;
  logic command_ack_control;
  logic clear_seen_control;
  logic config_valid_control;
  logic enable_core_control;

  always_ff @(posedge clk_ctl or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      core_running_control <= 1'b0;
      link_ready_control <= 1'b0;
      load_seen_control <= 1'b0;
      command_ack_control <= 1'b0;
      clear_seen_control <= 1'b0;
      config_valid_control <= 1'b0;
      enable_core_control <= 1'b0;
    end else begin
      core_running_control <= core_reset_control_n;
      link_ready_control <= link_ready;
      load_seen_control <= load_seen;
      command_ack_control <= command_ack;
      clear_seen_control <= clear_seen;
      config_valid_control <= core_config_valid;
      enable_core_control <= enable_core;
    end
  end

  // AXI4-Lite write channel
  logic       aw_full;
  logic [5:0] aw_register;
  logic       w_full;
  logic [31:0] w_data;
  logic       write_go;
  logic       write_wait;
  logic       write_error;
  logic       write_ok;

  // Writes are whole words
  logic unused_write_strobe;
  assign unused_write_strobe = ^{s_axil_wstrb, s_axil_awaddr[1:0], s_axil_araddr[1:0], w_data[31:30], w_data[23:21], w_data[15:14]};

  assign write_go = aw_full && w_full && !s_axil_bvalid && !write_wait;
  assign write_ok = write_go && !write_error;

  always_ff @(posedge clk_ctl or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_full <= 1'b1;
      end else if (write_go) begin
        aw_full <= 1'b0;
      end
      s_axil_awready <= !(aw_full || (s_axil_awvalid && s_axil_awready)) || write_go;

      if (s_axil_wvalid && s_axil_wready) begin
        w_full <= 1'b1;
      end else if (write_go) begin
        w_full <= 1'b0;
      end
      s_axil_wready <= !(w_full || (s_axil_wvalid && s_axil_wready)) || write_go;

      if (write_go) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_register <= s_axil_awaddr[7:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
    end
  end

  // Access rules
  logic load_busy;
  logic command_busy;
  logic clear_busy;
  logic enable_refused;
  logic load_refused;
  logic command_refused;
  logic latency_refused;

  // The crossing counts as busy until the core has realigned after either reset, and
  // CTRL is held while the core reset is still seen here
  assign load_busy = (load_request != load_seen_control) || !link_ready_control || !core_running_control;
  assign command_busy = (command_request != command_ack_control) || !link_ready_control || !core_running_control;
  assign clear_busy = (clear_request != clear_seen_control) || !link_ready_control;

  assign enable_refused = w_data[0] && (!config_valid_control || load_busy || command_busy);
  assign load_refused = w_data[2] && (w_data[0] || ctrl_enable || enable_core_control || load_busy || command_busy);
  assign command_refused = ctrl_enable || enable_core_control || load_busy || command_busy || (w_data[2:0] > 3'd5);
  assign latency_refused = (w_data[19:16] == 4'd0) || (w_data[27:24] == 4'd0);

  // An ECC clear waits for the previous one, until the core's acknowledge is in the copy
  assign write_wait = aw_register == REG_ECC_CLEAR && w_data[0] && clear_busy;

  always_comb begin
    case (aw_register)
      REG_CTRL: write_error = enable_refused || load_refused || !core_running_control;
      REG_COMMAND: write_error = command_refused;
      REG_TIMING3: write_error = latency_refused;
      default: write_error = 1'b0;
    endcase
  end

  // Registers, cleared synchronously after the control reset
  logic       timing0_clk;
  logic       timing1_clk;
  logic       timing2_clk;
  logic       timing3_clk;
  logic       qos_clk;
  logic       command_register_clk;
  logic       command_address_clk;
  logic [2:0] command_op;

  dmc_clock_gate u_timing0_gate (
    .clk       (clk_ctl),
    .enable    (control_clear || (write_ok && aw_register == REG_TIMING0)),
    .scan_en   (scan_en),
    .gated_clk (timing0_clk)
  );

  dmc_clock_gate u_timing1_gate (
    .clk       (clk_ctl),
    .enable    (control_clear || (write_ok && aw_register == REG_TIMING1)),
    .scan_en   (scan_en),
    .gated_clk (timing1_clk)
  );

  dmc_clock_gate u_timing2_gate (
    .clk       (clk_ctl),
    .enable    (control_clear || (write_ok && aw_register == REG_TIMING2)),
    .scan_en   (scan_en),
    .gated_clk (timing2_clk)
  );

  dmc_clock_gate u_timing3_gate (
    .clk       (clk_ctl),
    .enable    (control_clear || (write_ok && aw_register == REG_TIMING3)),
    .scan_en   (scan_en),
    .gated_clk (timing3_clk)
  );

  dmc_clock_gate u_qos_gate (
    .clk       (clk_ctl),
    .enable    (control_clear || (write_ok && aw_register == REG_QOS)),
    .scan_en   (scan_en),
    .gated_clk (qos_clk)
  );

  dmc_clock_gate u_command_register_gate (
    .clk       (clk_ctl),
    .enable    (control_clear || (write_ok && aw_register == REG_COMMAND)),
    .scan_en   (scan_en),
    .gated_clk (command_register_clk)
  );

  dmc_clock_gate u_command_address_gate (
    .clk       (clk_ctl),
    .enable    (control_clear || (write_ok && aw_register == REG_COMMAND_ADDR)),
    .scan_en   (scan_en),
    .gated_clk (command_address_clk)
  );

  logic [3:0]  t_rcd;
  logic [3:0]  t_rp;
  logic [4:0]  t_ras;
  logic [4:0]  t_rc;
  logic [3:0]  t_wr;
  logic [3:0]  t_rtp;
  logic [3:0]  t_rrd;
  logic [3:0]  t_faw;
  logic [3:0]  t_wtr;
  logic [3:0]  t_rtw;
  logic [3:0]  t_rank;
  logic [5:0]  t_rfc;
  logic [11:0] t_refi;
  logic [3:0]  wr_lat;
  logic [3:0]  rd_lat;
  logic [3:0]  qos_threshold;
  logic        command_rank;
  logic        command_both_ranks;
  logic [13:0] command_address;
  logic [2:0]  command_bank;

  always_ff @(posedge timing0_clk) begin
    if (control_clear) begin
      t_rcd <= CONFIG_RESET.t_rcd;
      t_rp <= CONFIG_RESET.t_rp;
      t_ras <= CONFIG_RESET.t_ras;
      t_rc <= CONFIG_RESET.t_rc;
    end else begin
      t_rcd <= w_data[3:0];
      t_rp <= w_data[11:8];
      t_ras <= w_data[20:16];
      t_rc <= w_data[28:24];
    end
  end

  always_ff @(posedge timing1_clk) begin
    if (control_clear) begin
      t_wr <= CONFIG_RESET.t_wr;
      t_rtp <= CONFIG_RESET.t_rtp;
      t_rrd <= CONFIG_RESET.t_rrd;
      t_faw <= CONFIG_RESET.t_faw;
    end else begin
      t_wr <= w_data[3:0];
      t_rtp <= w_data[11:8];
      t_rrd <= w_data[19:16];
      t_faw <= w_data[27:24];
    end
  end

  always_ff @(posedge timing2_clk) begin
    if (control_clear) begin
      t_wtr <= CONFIG_RESET.t_wtr;
      t_rtw <= CONFIG_RESET.t_rtw;
      t_rank <= CONFIG_RESET.t_rank;
      t_rfc <= CONFIG_RESET.t_rfc;
    end else begin
      t_wtr <= w_data[3:0];
      t_rtw <= w_data[11:8];
      t_rank <= w_data[19:16];
      t_rfc <= w_data[29:24];
    end
  end

  always_ff @(posedge timing3_clk) begin
    if (control_clear) begin
      t_refi <= CONFIG_RESET.t_refi;
      wr_lat <= CONFIG_RESET.wr_lat;
      rd_lat <= CONFIG_RESET.rd_lat;
    end else begin
      t_refi <= w_data[11:0];
      wr_lat <= w_data[19:16];
      rd_lat <= w_data[27:24];
    end
  end

  always_ff @(posedge qos_clk) begin
    if (control_clear) begin
      qos_threshold <= CONFIG_RESET.qos_threshold;
    end else begin
      qos_threshold <= w_data[3:0];
    end
  end

  always_ff @(posedge command_register_clk) begin
    if (control_clear) begin
      command_op <= '0;
      command_rank <= 1'b0;
      command_both_ranks <= 1'b0;
    end else begin
      command_op <= w_data[2:0];
      command_rank <= w_data[4];
      command_both_ranks <= w_data[5];
    end
  end

  always_ff @(posedge command_address_clk) begin
    if (control_clear) begin
      command_address <= '0;
      command_bank <= '0;
    end else begin
      command_address <= w_data[13:0];
      command_bank <= w_data[18:16];
    end
  end

  assign config_control = '{
    t_rcd: t_rcd,
    t_rp: t_rp,
    t_ras: t_ras,
    t_rc: t_rc,
    t_wr: t_wr,
    t_rtp: t_rtp,
    t_rrd: t_rrd,
    t_faw: t_faw,
    t_wtr: t_wtr,
    t_rtw: t_rtw,
    t_rank: t_rank,
    t_rfc: t_rfc,
    t_refi: t_refi,
    wr_lat: wr_lat,
    rd_lat: rd_lat,
    qos_threshold: qos_threshold
  };

  assign command_control = '{
    op: dmc_sw_op_t'(command_op),
    rank: command_rank,
    both_ranks: command_both_ranks,
    address: command_address,
    bank: command_bank
  };

  // CTRL and the request toggles
  logic write_ctrl;
  logic write_command;
  logic write_clear;

  assign write_ctrl = write_ok && aw_register == REG_CTRL;
  assign write_command = write_ok && aw_register == REG_COMMAND;
  assign write_clear = write_ok && aw_register == REG_ECC_CLEAR && w_data[0];

  always_ff @(posedge clk_ctl) begin
    if (control_clear) begin
      ctrl_enable <= 1'b0;
      ctrl_init_start <= 1'b0;
      ctrl_written <= 1'b0;
      load_request <= 1'b0;
      command_request <= 1'b0;
      clear_request <= 1'b0;
      reset_flag_request <= 1'b0;
    end else begin
      if (!core_running_control) begin
        ctrl_enable <= 1'b0;
        ctrl_init_start <= 1'b0;
      end else if (write_ctrl) begin
        ctrl_enable <= w_data[0];
        ctrl_init_start <= w_data[1];
      end

      if (write_ctrl) begin
        ctrl_written <= 1'b1;
      end

      if (write_ctrl && w_data[2]) begin
        load_request <= !load_request;
      end

      if (write_command) begin
        command_request <= !command_request;
      end

      if (write_clear) begin
        clear_request <= !clear_request;
      end

      if (write_ok && aw_register == REG_STATUS && w_data[4]) begin
        reset_flag_request <= !reset_flag_request;
      end
    end
  end

  // AXI4-Lite read channel; core values are read as held clk registers
  logic        ar_full;
  logic [5:0]  ar_register;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (ar_register)
      REG_CTRL: begin
        read_value[0] = ctrl_enable;
        read_value[1] = ctrl_init_start;
      end
      REG_STATUS: begin
        read_value[0] = init_complete_held;
        read_value[1] = config_valid_control;
        read_value[2] = load_busy;
        read_value[3] = command_busy;
        read_value[4] = core_reset_flag;
        read_value[5] = phyupd_req_held;
        read_value[7:6] = phyupd_type_held;
        read_value[8] = ctrlupd_ack_held;
        read_value[9] = core_enable;
      end
      REG_COMMAND: begin
        read_value[2:0] = command_op;
        read_value[4] = command_rank;
        read_value[5] = command_both_ranks;
      end
      REG_COMMAND_ADDR: begin
        read_value[13:0] = command_address;
        read_value[18:16] = command_bank;
      end
      REG_TIMING0: begin
        read_value[3:0] = t_rcd;
        read_value[11:8] = t_rp;
        read_value[20:16] = t_ras;
        read_value[28:24] = t_rc;
      end
      REG_TIMING1: begin
        read_value[3:0] = t_wr;
        read_value[11:8] = t_rtp;
        read_value[19:16] = t_rrd;
        read_value[27:24] = t_faw;
      end
      REG_TIMING2: begin
        read_value[3:0] = t_wtr;
        read_value[11:8] = t_rtw;
        read_value[19:16] = t_rank;
        read_value[29:24] = t_rfc;
      end
      REG_TIMING3: begin
        read_value[11:0] = t_refi;
        read_value[19:16] = wr_lat;
        read_value[27:24] = rd_lat;
      end
      REG_QOS: begin
        read_value[3:0] = qos_threshold;
      end
      REG_ECC_CORRECTED: begin
        read_value[15:0] = ecc_corrected;
      end
      REG_ECC_UNCORRECTED: begin
        read_value[15:0] = ecc_uncorrected;
      end
      REG_ECC_ADDRESS: begin
        read_value[29:6] = ecc_address;
        read_value[1] = ecc_address_uncorrectable;
        read_value[0] = ecc_address_valid;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk_ctl or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      ar_full <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        ar_full <= 1'b1;
      end else if (!s_axil_rvalid) begin
        ar_full <= 1'b0;
      end
      s_axil_arready <= !(ar_full || (s_axil_arvalid && s_axil_arready)) || (ar_full && !s_axil_rvalid);

      if (ar_full && !s_axil_rvalid) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rdata <= read_value;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (s_axil_arvalid && s_axil_arready) begin
      ar_register <= s_axil_araddr[7:2];
    end
  end

endmodule
