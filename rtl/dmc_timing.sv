// Bank and rank timing of the DRAM, in core cycles.
// Every counter holds the cycles left until its command is legal again, so a command at
// cycle t with a minimum spacing of n loads n-1 and the next one may go at cycle t+n.
// Counters only ever grow to the larger of their remaining and new value. Refresh falls due
// every t_refi cycles per rank (rank 1 half a period later) and up to 8 may be postponed.
module dmc_timing
  import dmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               t_rcd,
  input  logic [3:0]               t_rp,
  input  logic [4:0]               t_ras,
  input  logic [4:0]               t_rc,
  input  logic [3:0]               t_wr,
  input  logic [3:0]               t_rtp,
  input  logic [3:0]               t_rrd,
  input  logic [3:0]               t_faw,
  input  logic [3:0]               t_wtr,
  input  logic [3:0]               t_rtw,
  input  logic [3:0]               t_rank,
  input  logic [5:0]               t_rfc,
  input  logic [11:0]              t_refi,
  input  logic                     refresh_enable,

  // Command picked this cycle
  input  logic                     command_valid,
  input  dmc_command_op_t          command_op,
  input  logic [1:0]               command_ranks,
  input  logic [2:0]               command_bank,
  input  logic [ROW_BITS-1:0]      command_row,

  // Bank state, index {rank, bank}
  output logic [15:0]              bank_open,
  output logic [15:0][ROW_BITS-1:0] open_row,
  output logic [15:0]              activate_ready,
  output logic [15:0]              precharge_ready,
  output logic [15:0]              read_ready,
  output logic [15:0]              write_ready,

  // Rank state
  output logic [1:0]               any_open,
  output logic [1:0]               precharge_all_ready,
  output logic [1:0]               rank_closed_ready,
  output logic [1:0]               refresh_pending,
  output logic [1:0]               refresh_forced
);

  logic [15:0][4:0] cas_count;
  logic [15:0][4:0] precharge_count;
  logic [15:0][4:0] activate_count;
  logic [1:0][4:0]  rrd_count;
  logic [1:0][3:0][4:0] faw_count;
  logic [1:0][5:0]  rank_wait;
  logic [1:0][4:0]  read_count;
  logic [1:0][4:0]  write_count;
  logic [11:0]      refresh_interval;
  logic [1:0][3:0]  postponed;

  // Loads of the programmed values less one
  function automatic logic [4:0] less_one(input logic [4:0] value);
    return (value == 5'd0) ? 5'd0 : value - 5'd1;
  endfunction

  function automatic logic [4:0] count_down(input logic [4:0] value);
    return (value == 5'd0) ? 5'd0 : value - 5'd1;
  endfunction

  function automatic logic [4:0] larger(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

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

  // Command decode
  logic is_activate;
  logic is_read;
  logic is_write;
  logic is_precharge;
  logic is_precharge_all;
  logic is_refresh;
  logic is_mode_register;

  assign is_activate = command_valid && (command_op == CMD_ACTIVATE);
  assign is_read = command_valid && (command_op == CMD_READ);
  assign is_write = command_valid && (command_op == CMD_WRITE);
  assign is_precharge = command_valid && (command_op == CMD_PRECHARGE);
  assign is_precharge_all = command_valid && (command_op == CMD_PRECHARGE_ALL);
  assign is_refresh = command_valid && (command_op == CMD_REFRESH);
  assign is_mode_register = command_valid && (command_op == CMD_MODE_REGISTER);

  // Per-bank counters and open rows
  for (genvar rb = 0; rb < 16; rb++) begin : g_bank
    localparam int RANK = rb / 8;
    localparam int BANK = rb % 8;
    logic selected;
    logic rank_selected;

    assign selected = command_ranks[RANK] && (command_bank == 3'(BANK));
    assign rank_selected = command_ranks[RANK];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_open[rb] <= 1'b0;
        open_row[rb] <= '0;
        cas_count[rb] <= '0;
        precharge_count[rb] <= '0;
        activate_count[rb] <= '0;
      end else begin
        cas_count[rb] <= count_down(cas_count[rb]);
        precharge_count[rb] <= count_down(precharge_count[rb]);
        activate_count[rb] <= count_down(activate_count[rb]);

        if (is_activate && selected) begin
          bank_open[rb] <= 1'b1;
          open_row[rb] <= command_row;
          cas_count[rb] <= load_rcd;
          precharge_count[rb] <= load_ras;
          activate_count[rb] <= load_rc;
        end

        if (is_read && selected) begin
          precharge_count[rb] <= larger(count_down(precharge_count[rb]), load_rtp);
        end

        if (is_write && selected) begin
          precharge_count[rb] <= larger(count_down(precharge_count[rb]), load_wr);
        end

        if ((is_precharge && selected) || (is_precharge_all && rank_selected)) begin
          bank_open[rb] <= 1'b0;
          activate_count[rb] <= larger(count_down(activate_count[rb]), load_rp);
        end
      end
    end

    assign activate_ready[rb] = !bank_open[rb] && (activate_count[rb] == '0) && (rrd_count[RANK] == '0) && (rank_wait[RANK] == '0) && ((faw_count[RANK][0] == '0) || (faw_count[RANK][1] == '0) || (faw_count[RANK][2] == '0) || (faw_count[RANK][3] == '0));
    assign precharge_ready[rb] = bank_open[rb] && (precharge_count[rb] == '0) && (rank_wait[RANK] == '0);
    assign read_ready[rb] = bank_open[rb] && (cas_count[rb] == '0) && (read_count[RANK] == '0) && (rank_wait[RANK] == '0);
    assign write_ready[rb] = bank_open[rb] && (cas_count[rb] == '0) && (write_count[RANK] == '0) && (rank_wait[RANK] == '0);
  end

  // Per-rank counters
  for (genvar r = 0; r < NUM_RANKS; r++) begin : g_rank
    logic selected;
    logic other_selected;
    logic [3:0] faw_load;
    logic [7:0] open_banks;
    logic [7:0] banks_precharge_ok;
    logic [7:0] banks_closed_ok;

    assign selected = command_ranks[r];
    assign other_selected = command_ranks[1-r];

    // First free window slot takes the activate
    always_comb begin
      faw_load = '0;
      if (faw_count[r][0] == '0) begin
        faw_load[0] = 1'b1;
      end else if (faw_count[r][1] == '0) begin
        faw_load[1] = 1'b1;
      end else if (faw_count[r][2] == '0) begin
        faw_load[2] = 1'b1;
      end else begin
        faw_load[3] = 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rrd_count[r] <= '0;
        faw_count[r] <= '0;
        rank_wait[r] <= '0;
        read_count[r] <= '0;
        write_count[r] <= '0;
      end else begin
        rrd_count[r] <= count_down(rrd_count[r]);
        for (int k = 0; k < 4; k++) begin
          faw_count[r][k] <= count_down(faw_count[r][k]);
        end
        rank_wait[r] <= (rank_wait[r] == '0) ? '0 : rank_wait[r] - 6'd1;
        read_count[r] <= count_down(read_count[r]);
        write_count[r] <= count_down(write_count[r]);

        if (is_activate && selected) begin
          rrd_count[r] <= load_rrd;
          for (int k = 0; k < 4; k++) begin
            if (faw_load[k]) begin
              faw_count[r][k] <= load_faw;
            end
          end
        end

        if (is_refresh && selected) begin
          rank_wait[r] <= (t_rfc == '0) ? '0 : t_rfc - 6'd1;
        end

        // Mode register set to any command, tMRD of 2 cycles
        if (is_mode_register && selected) begin
          rank_wait[r] <= 6'd1;
        end

        if (is_write && selected) begin
          read_count[r] <= larger(count_down(read_count[r]), load_wtr);
        end

        if (is_read && selected) begin
          write_count[r] <= larger(count_down(write_count[r]), load_rtw);
        end

        if (is_write && other_selected) begin
          read_count[r] <= larger(count_down(read_count[r]), load_rank);
          write_count[r] <= larger(count_down(write_count[r]), load_rank);
        end

        if (is_read && other_selected) begin
          read_count[r] <= larger(count_down(read_count[r]), load_rank);
          write_count[r] <= larger(count_down(write_count[r]), load_rank_rtw);
        end
      end
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank_state
      assign open_banks[b] = bank_open[r * 8 + b];
      assign banks_precharge_ok[b] = !bank_open[r * 8 + b] || (precharge_count[r * 8 + b] == '0);
      assign banks_closed_ok[b] = !bank_open[r * 8 + b] && (activate_count[r * 8 + b] == '0);
    end

    assign any_open[r] = |open_banks;
    assign precharge_all_ready[r] = (&banks_precharge_ok) && (rank_wait[r] == '0);
    assign rank_closed_ready[r] = (&banks_closed_ok) && (rank_wait[r] == '0);
    assign refresh_pending[r] = (postponed[r] != '0);
    assign refresh_forced[r] = (postponed[r] >= 4'd8);
  end

  // Refresh interval and postponed count
  logic refresh_due_rank0;
  logic refresh_due_rank1;

  assign refresh_due_rank0 = refresh_enable && (refresh_interval == '0);
  assign refresh_due_rank1 = refresh_enable && (refresh_interval == {1'b0, t_refi[11:1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_interval <= '0;
      postponed <= '0;
    end else begin
      if (refresh_enable) begin
        refresh_interval <= (refresh_interval == '0) ? t_refi - 12'd1 : refresh_interval - 12'd1;
      end

      // A due refresh beyond 8 postponed is dropped, which the forced refresh prevents
      for (int r = 0; r < 2; r++) begin
        if (is_refresh && command_ranks[r] && !((r == 0) ? refresh_due_rank0 : refresh_due_rank1)) begin
          postponed[r] <= (postponed[r] == '0) ? '0 : postponed[r] - 4'd1;
        end else if (!(is_refresh && command_ranks[r]) && ((r == 0) ? refresh_due_rank0 : refresh_due_rank1)) begin
          postponed[r] <= (postponed[r] >= 4'd8) ? 4'd8 : postponed[r] + 4'd1;
        end
      end
    end
  end

endmodule
