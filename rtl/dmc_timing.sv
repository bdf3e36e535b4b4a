// Bank and rank timing of the DRAM, in core cycles.
// Every counter holds the cycles left until its command is legal again, so a command at
// cycle t with a minimum spacing of n loads n-1 and the next one may go at cycle t+n.
// Counters only ever grow to the larger of their remaining and new value. The ready flags
// are registered from the next counter values, so the scheduler's pick reads them straight
// from flops. Refresh falls due every t_refi cycles per rank, counted from the enable (rank 1
// half a period earlier), and up to 8 may be postponed.
module dmc_timing
  import dmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                t_rcd,
  input  logic [3:0]                t_rp,
  input  logic [4:0]                t_ras,
  input  logic [4:0]                t_rc,
  input  logic [3:0]                t_wr,
  input  logic [3:0]                t_rtp,
  input  logic [3:0]                t_rrd,
  input  logic [3:0]                t_faw,
  input  logic [3:0]                t_wtr,
  input  logic [3:0]                t_rtw,
  input  logic [3:0]                t_rank,
  input  logic [5:0]                t_rfc,
  input  logic [11:0]               t_refi,
  input  logic                      refresh_enable,

  // Command picked this cycle, one-hot over {rank, bank}
  input  logic [15:0]               activate,
  input  logic [15:0]               precharge,
  input  logic [15:0]               read,
  input  logic [15:0]               write,
  input  logic [7:0][ROW_BITS-1:0]  activate_row,
  input  logic [1:0]                precharge_all,
  input  logic [1:0]                refresh,
  input  logic [1:0]                mode_register,

  // Commands the pick may give this cycle, from registers
  input  logic [15:0]               activate_possible,
  input  logic [15:0]               precharge_possible,
  input  logic [1:0]                rank_command_possible,

  // Bank state, index {rank, bank}
  output logic [15:0]               bank_open,
  output logic [15:0][ROW_BITS-1:0] open_row,
  output logic [15:0]               activate_ready,
  output logic [15:0]               precharge_ready,
  output logic [15:0]               read_ready,
  output logic [15:0]               cas_bank_ready,
  output logic [15:0]               write_ready,

  // Rank state
  output logic [1:0]                any_open,
  output logic [1:0]                precharge_all_ready,
  output logic [1:0]                rank_closed_ready,
  output logic [1:0]                refresh_pending_next,
  output logic [1:0]                refresh_forced_next
);

  function automatic logic [4:0] less_one(input logic [4:0] value);
    return (value == 5'd0) ? 5'd0 : value - 5'd1;
  endfunction

  function automatic logic [4:0] count_down(input logic [4:0] value);
    return (value == 5'd0) ? 5'd0 : value - 5'd1;
  endfunction

  function automatic logic [4:0] larger(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

  // Loads of the programmed values less one
  logic [4:0] load_rcd;
  logic [4:0] load_rp;
  logic [4:0] load_ras;
  logic [4:0] load_rc;
  logic [4:0] load_wr;
  logic [4:0] load_rtp;
  logic [4:0] load_rrd;
  logic [4:0] load_faw;
  logic [4:0] load_wtr;
  logic [4:0] load_rtw;
  logic [4:0] load_rank;
  logic [4:0] load_rank_rtw;
  logic [5:0] load_rfc;

  assign load_rcd = less_one({1'b0, t_rcd});
  assign load_rp = less_one({1'b0, t_rp});
  assign load_ras = less_one(t_ras);
  assign load_rc = less_one(t_rc);
  assign load_wr = less_one({1'b0, t_wr});
  assign load_rtp = less_one({1'b0, t_rtp});
  assign load_rrd = less_one({1'b0, t_rrd});
  assign load_faw = less_one({1'b0, t_faw});
  assign load_wtr = less_one({1'b0, t_wtr});
  assign load_rtw = less_one({1'b0, t_rtw});
  assign load_rank = less_one({1'b0, t_rank});
  assign load_rank_rtw = larger(load_rank, load_rtw);
  assign load_rfc = (t_rfc == '0) ? '0 : t_rfc - 6'd1;

  // Rank-level events
  logic [1:0] rank_activate;
  logic [1:0] rank_read;
  logic [1:0] rank_write;

  always_comb begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      rank_activate[r] = (activate[8 * r +: 8] != '0);
      rank_read[r] = (read[8 * r +: 8] != '0);
      rank_write[r] = (write[8 * r +: 8] != '0);
    end
  end

  // Per-bank counters, open rows and bank ready flags
  logic [15:0] activate_bank_ok;
  logic [15:0] precharge_bank_ok;
  logic [15:0] cas_bank_ok;

  for (genvar rb = 0; rb < 16; rb++) begin : g_bank
    localparam int RANK = rb / 8;
    logic [4:0] cas_count;
    logic [4:0] precharge_count;
    logic [4:0] activate_count;
    logic [4:0] cas_down;
    logic [4:0] precharge_down;
    logic [4:0] activate_down;
    logic [4:0] cas_next;
    logic [4:0] precharge_next;
    logic [4:0] activate_next;
    logic       open_next;
    logic       closing;

    assign closing = precharge[rb] || precharge_all[RANK];
    assign cas_down = count_down(cas_count);
    assign precharge_down = count_down(precharge_count);
    assign activate_down = count_down(activate_count);

    always_comb begin
      cas_next = cas_down;
      precharge_next = precharge_down;
      activate_next = activate_down;
      open_next = bank_open[rb];
      if (activate[rb]) begin
        cas_next = load_rcd;
        precharge_next = load_ras;
        activate_next = load_rc;
        open_next = 1'b1;
      end
      if (read[rb]) begin
        precharge_next = larger(precharge_down, load_rtp);
      end
      if (write[rb]) begin
        precharge_next = larger(precharge_down, load_wr);
      end
      if (closing) begin
        activate_next = larger(activate_down, load_rp);
        open_next = 1'b0;
      end
    end

    // Ready flags of the next cycle, built from zero tests that do not wait for the pick
    logic activate_ok_next;
    logic precharge_ok_next;
    logic cas_ok_next;

    always_comb begin
      if (activate[rb]) begin
        activate_ok_next = 1'b0;
        precharge_ok_next = (load_ras == '0);
        cas_ok_next = (load_rcd == '0);
      end else if (closing) begin
        activate_ok_next = (activate_down == '0) && (load_rp == '0);
        precharge_ok_next = 1'b0;
        cas_ok_next = 1'b0;
      end else begin
        activate_ok_next = !bank_open[rb] && (activate_down == '0);
        precharge_ok_next = bank_open[rb] && (precharge_down == '0) && !(read[rb] && (load_rtp != '0)) && !(write[rb] && (load_wr != '0));
        cas_ok_next = bank_open[rb] && (cas_down == '0);
      end
    end

    // Open row, clock gated while an activate may be picked
    logic                row_clk;
    logic [ROW_BITS-1:0] row_q;

    dmc_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (activate_possible[rb]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_q <= '0;
      end else begin
        if (activate[rb]) begin
          row_q <= activate_row[rb % 8];
        end
      end
    end

    assign open_row[rb] = row_q;

    // Activate and CAS counters, open flag and their ready flags
    // Only an activate or a precharge loads them, and a read or write never does. With both
    // counters at zero the ready flags already hold the values that the open flag gives.
    logic bank_clk;
    logic open_q;
    logic activate_ok_q;
    logic cas_ok_q;

    dmc_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (activate_possible[rb] || precharge_possible[rb] || rank_command_possible[RANK] || (cas_count != '0) || (activate_count != '0)),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        open_q <= 1'b0;
        cas_count <= '0;
        activate_count <= '0;
        activate_ok_q <= 1'b1;
        cas_ok_q <= 1'b0;
      end else begin
        open_q <= open_next;
        cas_count <= cas_next;
        activate_count <= activate_next;
        activate_ok_q <= activate_ok_next;
        cas_ok_q <= cas_ok_next;
      end
    end

    assign bank_open[rb] = open_q;
    assign activate_bank_ok[rb] = activate_ok_q;
    assign cas_bank_ok[rb] = cas_ok_q;

    // Precharge counter, loaded by every CAS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        precharge_count <= '0;
        precharge_bank_ok[rb] <= 1'b0;
      end else begin
        precharge_count <= precharge_next;
        precharge_bank_ok[rb] <= precharge_ok_next;
      end
    end
  end

  // Per-rank counters and rank ready flags
  logic [1:0] activate_rank_ok;
  logic [1:0] read_rank_ok;
  logic [1:0] write_rank_ok;
  logic [1:0] rank_idle;
  logic [1:0] rank_waiting;
  logic       refresh_clk;

  for (genvar r = 0; r < NUM_RANKS; r++) begin : g_rank
    logic [4:0]      rrd_count;
    logic [3:0][4:0] faw_count;
    logic [5:0]      rank_wait;
    logic [4:0]      read_count;
    logic [4:0]      write_count;
    logic [4:0]      rrd_next;
    logic [3:0][4:0] faw_next;
    logic [5:0]      wait_next;
    logic [4:0]      read_next;
    logic [4:0]      write_next;
    logic [3:0]      faw_load;

    // First free window slot takes the activate
    always_comb begin
      faw_load = '0;
      if (faw_count[0] == '0) begin
        faw_load[0] = 1'b1;
      end else if (faw_count[1] == '0) begin
        faw_load[1] = 1'b1;
      end else if (faw_count[2] == '0) begin
        faw_load[2] = 1'b1;
      end else begin
        faw_load[3] = 1'b1;
      end
    end

    always_comb begin
      rrd_next = count_down(rrd_count);
      for (int k = 0; k < 4; k++) begin
        faw_next[k] = count_down(faw_count[k]);
      end
      wait_next = (rank_wait == '0) ? '0 : rank_wait - 6'd1;
      read_next = count_down(read_count);
      write_next = count_down(write_count);

      if (rank_activate[r]) begin
        rrd_next = load_rrd;
        for (int k = 0; k < 4; k++) begin
          if (faw_load[k]) begin
            faw_next[k] = load_faw;
          end
        end
      end

      if (refresh[r]) begin
        wait_next = load_rfc;
      end

      // Mode register set to any command, tMRD of 2 cycles
      if (mode_register[r]) begin
        wait_next = 6'd1;
      end

      if (rank_write[r]) begin
        read_next = larger(count_down(read_count), load_wtr);
      end

      if (rank_read[r]) begin
        write_next = larger(count_down(write_count), load_rtw);
      end

      if (rank_write[1 - r]) begin
        read_next = larger(count_down(read_count), load_rank);
        write_next = larger(count_down(write_count), load_rank);
      end

      if (rank_read[1 - r]) begin
        read_next = larger(count_down(read_count), load_rank);
        write_next = larger(count_down(write_count), load_rank_rtw);
      end
    end

    // Zero tests of the next values, from the counters and the loads
    logic [3:0] faw_down_zero;
    logic       rrd_zero;
    logic       faw_zero;
    logic       wait_zero;
    logic       read_zero;
    logic       write_zero;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        faw_down_zero[k] = (count_down(faw_count[k]) == '0);
      end
      rrd_zero = rank_activate[r] ? (load_rrd == '0) : (count_down(rrd_count) == '0);
      faw_zero = rank_activate[r] ? (((faw_down_zero & ~faw_load) != '0) || (load_faw == '0)) : (faw_down_zero != '0);
      wait_zero = !mode_register[r] && (refresh[r] ? (load_rfc == '0) : (rank_wait <= 6'd1));
      read_zero = (count_down(read_count) == '0) && !(rank_write[r] && (load_wtr != '0)) && !((rank_write[1 - r] || rank_read[1 - r]) && (load_rank != '0));
      write_zero = (count_down(write_count) == '0) && !(rank_read[r] && (load_rtw != '0)) && !(rank_write[1 - r] && (load_rank != '0)) && !(rank_read[1 - r] && (load_rank_rtw != '0));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_count <= '0;
        write_count <= '0;
        activate_rank_ok[r] <= 1'b1;
        read_rank_ok[r] <= 1'b1;
        write_rank_ok[r] <= 1'b1;
      end else begin
        read_count <= read_next;
        write_count <= write_next;
        activate_rank_ok[r] <= rrd_zero && wait_zero && faw_zero;
        read_rank_ok[r] <= read_zero && wait_zero;
        write_rank_ok[r] <= write_zero && wait_zero;
      end
    end

    // Activate spacing, clock gated while an activate may be picked or a count runs
    logic activate_window_clk;

    dmc_clock_gate u_activate_window_gate (
      .clk       (clk),
      .enable    ((activate_possible[8 * r +: 8] != '0) || (rrd_count != '0) || (faw_count != '0)),
      .scan_en   (scan_en),
      .gated_clk (activate_window_clk)
    );

    always_ff @(posedge activate_window_clk or negedge rst_n) begin
      if (!rst_n) begin
        rrd_count <= '0;
        faw_count <= '0;
      end else begin
        rrd_count <= rrd_next;
        faw_count <= faw_next;
      end
    end

    // Refresh and mode register wait, on the refresh clock below
    assign rank_waiting[r] = (rank_wait != '0);

    always_ff @(posedge refresh_clk or negedge rst_n) begin
      if (!rst_n) begin
        rank_wait <= '0;
        rank_idle[r] <= 1'b1;
      end else begin
        rank_wait <= wait_next;
        rank_idle[r] <= wait_zero;
      end
    end

    assign any_open[r] = (bank_open[8 * r +: 8] != '0);
    assign precharge_all_ready[r] = ((~bank_open[8 * r +: 8] | precharge_bank_ok[8 * r +: 8]) == '1) && rank_idle[r];
    assign rank_closed_ready[r] = (activate_bank_ok[8 * r +: 8] == '1) && rank_idle[r];
  end

  for (genvar rb = 0; rb < 16; rb++) begin : g_ready
    assign activate_ready[rb] = activate_bank_ok[rb] && activate_rank_ok[rb / 8];
    assign precharge_ready[rb] = precharge_bank_ok[rb] && rank_idle[rb / 8];
    assign read_ready[rb] = cas_bank_ok[rb] && read_rank_ok[rb / 8];
    assign cas_bank_ready[rb] = cas_bank_ok[rb] && rank_idle[rb / 8];
    assign write_ready[rb] = cas_bank_ok[rb] && write_rank_ok[rb / 8];
  end

  // Refresh interval and postponed count
  logic [11:0]     refresh_interval;
  logic [1:0][3:0] postponed;
  logic [1:0][3:0] postponed_next;
  logic [1:0]      refresh_due;

  logic            refresh_running;

  assign refresh_due[0] = refresh_running && (refresh_interval == '0);
  assign refresh_due[1] = refresh_running && (refresh_interval == {1'b0, t_refi[11:1]});

  // The interval restarts whenever the core is enabled, because t_refi may have been loaded
  // anew while it was disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_running <= 1'b0;
      refresh_interval <= '0;
    end else begin
      refresh_running <= refresh_enable;
      if (refresh_enable && !refresh_running) begin
        refresh_interval <= t_refi - 12'd1;
      end else if (refresh_enable) begin
        refresh_interval <= (refresh_interval == '0) ? t_refi - 12'd1 : refresh_interval - 12'd1;
      end
    end
  end

  // Postponed counts and rank waits, clock gated on refresh and rank commands
  dmc_clock_gate u_refresh_gate (
    .clk       (clk),
    .enable    ((rank_command_possible != '0) || (refresh_due != '0) || (rank_waiting != '0)),
    .scan_en   (scan_en),
    .gated_clk (refresh_clk)
  );

  always_ff @(posedge refresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      postponed <= '0;
    end else begin
      postponed <= postponed_next;
    end
  end

  // A due refresh beyond 8 postponed is dropped, which the forced refresh prevents
  always_comb begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      postponed_next[r] = postponed[r];
      if (refresh[r] && !refresh_due[r]) begin
        postponed_next[r] = (postponed[r] == '0) ? '0 : postponed[r] - 4'd1;
      end else if (!refresh[r] && refresh_due[r]) begin
        postponed_next[r] = (postponed[r] >= 4'd8) ? 4'd8 : postponed[r] + 4'd1;
      end
    end
  end

  for (genvar r = 0; r < NUM_RANKS; r++) begin : g_refresh
    assign refresh_pending_next[r] = (postponed_next[r] != '0);
    assign refresh_forced_next[r] = (postponed_next[r] >= 4'd8);
  end

endmodule
