// Command scheduler: one DRAM command per cycle.
// Each cycle picks from the 8 read and 8 write queue heads, refresh or a software command,
// and updates the timing unit in the same cycle. Every head gets a class from the policy
// (reads first, critical before normal, writes that hold a read ahead of their batch) and
// the pick re-checks its row against the bank's current open row to find whether it needs an
// activate, a precharge or a CAS. Writes drain in batches of 8 lines. The second CAS of a
// line is reserved and goes out exactly 2 cycles after the first.
module dmc_scheduler
  import dmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      core_enable,

  // Queue heads and occupancy
  input  dmc_read_head_t [7:0]      read_head,
  input  logic [7:0][2:0]           read_count,
  input  dmc_write_head_t [7:0]     write_head,
  input  logic [7:0][3:0]           write_count,
  output logic [7:0]                read_pop,
  output logic [7:0]                write_pop,

  // AXI slave state
  input  logic [7:0]                parked_banks,
  input  logic                      critical_pending_next,
  input  logic [7:0]                critical_late_banks,
  input  logic                      critical_before_batch,
  input  logic                      read_arriving,
  input  logic                      write_full_waiting,
  input  logic [2:0]                write_full_bank,

  // Timing unit
  input  logic [15:0]               bank_open,
  input  logic [15:0][ROW_BITS-1:0] open_row,
  input  logic [15:0]               activate_ready,
  input  logic [15:0]               precharge_ready,
  input  logic [15:0]               read_ready,
  input  logic [15:0]               write_ready,
  input  logic [1:0]                any_open,
  input  logic [1:0]                precharge_all_ready,
  input  logic [1:0]                rank_closed_ready,
  input  logic [1:0]                refresh_pending_next,
  input  logic [1:0]                refresh_forced_next,
  output logic [15:0]               activate_pick,
  output logic [15:0]               precharge_pick,
  output logic [15:0]               read_pick,
  output logic [15:0]               write_pick,
  output logic [7:0][ROW_BITS-1:0]  activate_row,
  output logic [1:0]                precharge_all_pick,
  output logic [1:0]                refresh_pick,
  output logic [1:0]                mode_register_pick,
  output logic [15:0]               activate_possible,
  output logic [15:0]               precharge_possible,
  output logic [1:0]                rank_command_possible,
  output logic [1:0]                rank_refresh,

  // Free entries of the return path's issued-burst queue after this cycle
  input  logic [4:0]                issue_space,

  // Software command
  input  logic                      sw_command_valid,
  input  dmc_sw_command_t           sw_command,
  output logic                      sw_command_done,

  // PHY update stop
  input  logic                      hold,
  output logic                      line_pending,

  // Registered outputs
  output logic                      command_valid,
  output dmc_command_t              command,
  output logic                      issue_valid,
  output dmc_read_issue_t           issue,
  output logic                      write_issue_valid,
  output dmc_write_issue_t          write_issue,
  output logic                      critical_issued,
  output logic                      batch_end
);

  // Head classes, highest first
  localparam logic [2:0] CLASS_NONE = 3'd0;
  localparam logic [2:0] CLASS_OPEN = 3'd1;
  localparam logic [2:0] CLASS_READ_ACTIVATE = 3'd2;
  localparam logic [2:0] CLASS_READ = 3'd3;
  localparam logic [2:0] CLASS_BATCH = 3'd4;
  localparam logic [2:0] CLASS_HOLDS_NORMAL = 3'd5;
  localparam logic [2:0] CLASS_CRITICAL = 3'd6;
  localparam logic [2:0] CLASS_HOLDS_CRITICAL = 3'd7;

  // Batch thresholds in lines
  localparam logic [6:0] DRAIN_START = 7'd48;
  localparam logic [6:0] DRAIN_STOP = 7'd16;
  localparam logic [3:0] BATCH_LINES = 4'd8;
  localparam logic [4:0] IDLE_CYCLES = 5'd16;

  // Policy state
  logic       batch_active;
  logic [3:0] batch_lines;
  logic       batch_bank_only;
  logic [2:0] batch_bank;
  logic       draining;
  logic [4:0] idle_count;
  logic       idle_request;
  logic [7:0] serve_one;
  logic [2:0] rotate;
  logic       last_rank;
  logic [6:0] write_total;
  logic       sw_wait_low;

  // Line in progress: phase 1 to 3 after a first CAS, second CAS in phase 2
  logic [1:0]                 phase;
  logic                       second_write;
  logic                       second_rank;
  logic [2:0]                 second_bank;
  logic [ROW_BITS-1:0]        second_row;
  logic [LINE_BITS-1:0]       second_line;
  logic [SLOT_BITS-1:0]       second_slot;

  assign line_pending = (phase != 2'd0);

  // Room for a line in the return path's queue of issued lines
  // That queue pairs data cycles with lines in order and would overwrite a line still
  // waiting for its data, so a first read CAS waits without room. The flag is taken a cycle
  // ahead from the free entries after that cycle. A first CAS picked in that cycle is not
  // counted yet, but it leaves no CAS to pick in the next one.
  logic read_room;

  // Occupancy summaries
  logic [7:0] read_nonempty;
  logic       reads_present;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_nonempty[b] = (read_count[b] != '0);
    end
    reads_present = (read_nonempty != '0) || (parked_banks != '0) || read_arriving;
  end

  logic batch_wanted;
  logic batch_blocked;
  logic batch_start;
  logic batch_done;

  // A batch may start while critical reads wait, since each one stops a batch once it is
  // late. The next batch waits only for the critical reads that waited at the end of the
  // last one and for one read of each bank that had a parked read, so a steady stream of
  // critical reads cannot hold the drain off.
  assign batch_wanted = draining || write_full_waiting || idle_request;
  assign batch_blocked = critical_before_batch || ((serve_one & read_nonempty) != '0);
  assign batch_start = core_enable && !batch_active && batch_wanted && !batch_blocked && (write_total != '0);

  // A due refresh yields to a waiting critical read and to the batch in progress, until 8
  // are postponed. The decision is registered from the next values of its terms, so the
  // flags from the AXI slave and the timing unit reach the pick from a register close by.
  logic [1:0] refresh_wanted;
  logic [1:0] refresh_wanted_next;
  logic [1:0] refresh_request;
  logic       batch_active_next;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      refresh_wanted_next[r] = refresh_forced_next[r] || (refresh_pending_next[r] && !critical_pending_next && !batch_active_next);
      refresh_request[r] = core_enable && refresh_wanted[r];
    end
  end

  assign rank_refresh = refresh_request;

  // Commands the pick may give, for the timing unit's clock gates
  // These flags enable clock gates, so they must come from registers, never from the pick, and
  // must cover every command that the pick can give. Only a head that misses can precharge. The
  // queue's own hit flag is a cycle old, but a head that hit then still hits while its bank
  // stays open, because only a closed bank takes an activate.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 2; r++) begin
        logic read_head_here;
        logic write_head_here;
        read_head_here = read_head[b].valid && (read_head[b].request.rank == 1'(r));
        write_head_here = write_head[b].valid && (write_head[b].request.rank == 1'(r));
        activate_possible[8 * r + b] = (read_head_here || write_head_here) && activate_ready[8 * r + b];
        precharge_possible[8 * r + b] = ((read_head_here && !read_head[b].hit) || (write_head_here && !write_head[b].hit)) && precharge_ready[8 * r + b];
      end
    end

    // Refresh, precharge all and software commands
    for (int r = 0; r < 2; r++) begin
      rank_command_possible[r] = !core_enable || refresh_wanted[r];
    end
  end

  // Passed-over count of each head, 16 meaning passed over, and the classes of the last cycle
  logic [15:0][4:0] passed;
  logic [15:0]      passed_over;
  logic [15:0][2:0] class_before;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      passed_over[c] = passed[c][4];
    end
  end

  // Candidates: 0..7 read heads, 8..15 write heads
  logic [15:0][2:0]     candidate_class;
  logic [15:0]          candidate_hit;
  logic [15:0]          cas_allowed;
  logic [15:0]          precharge_allowed;
  logic [15:0]          activate_allowed;
  logic [15:0][2:0]     secondary;
  logic [15:0]          turnaround_free;
  logic [7:0]           late_head;
  logic [7:0]           write_stop;
  logic [15:0]          head_hit;
  logic [15:0]          candidate_open;
  logic [15:0]          candidate_rank;
  logic [15:0][3:0]     candidate_bank_index;
  logic [15:0]          candidate_non_cas_ok;
  logic [15:0]          candidate_cas_ok;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] read_index;
      logic [3:0] write_index;

      read_index = {read_head[b].request.rank, 3'(b)};
      write_index = {write_head[b].request.rank, 3'(b)};
      candidate_rank[b] = read_head[b].request.rank;
      head_hit[b] = read_head[b].hit;
      head_hit[b + 8] = write_head[b].hit;
      candidate_rank[b + 8] = write_head[b].request.rank;
      candidate_bank_index[b] = read_index;
      candidate_bank_index[b + 8] = write_index;
      candidate_open[b] = bank_open[read_index];
      candidate_open[b + 8] = bank_open[write_index];

      // Both ranks' rows are compared and the head's rank picks the result, so the rank bit
      // does not fan out into the compares
      candidate_hit[b] = read_head[b].request.rank ? (bank_open[8 + b] && (open_row[8 + b] == read_head[b].request.row)) : (bank_open[b] && (open_row[b] == read_head[b].request.row));
      candidate_hit[b + 8] = write_head[b].request.rank ? (bank_open[8 + b] && (open_row[8 + b] == write_head[b].request.row)) : (bank_open[b] && (open_row[b] == write_head[b].request.row));

      // Read head class
      candidate_class[b] = CLASS_NONE;
      candidate_cas_ok[b] = 1'b0;
      candidate_non_cas_ok[b] = 1'b0;
      if (read_head[b].valid) begin
        if (!batch_active) begin
          if (read_head[b].critical || (read_head[b].critical_behind && critical_late_banks[b])) begin
            candidate_class[b] = CLASS_CRITICAL;
            candidate_cas_ok[b] = 1'b1;
            candidate_non_cas_ok[b] = 1'b1;
          end else begin
            candidate_class[b] = CLASS_READ;
            candidate_cas_ok[b] = 1'b1;
            candidate_non_cas_ok[b] = 1'b1;
          end
        end else if ((read_head[b].critical || read_head[b].critical_behind) && critical_late_banks[b]) begin
          // Late read of this bank, pausing the batch
          candidate_class[b] = CLASS_CRITICAL;
          candidate_cas_ok[b] = 1'b1;
          candidate_non_cas_ok[b] = 1'b1;
        end else if (!candidate_open[b]) begin
          candidate_class[b] = CLASS_READ_ACTIVATE;
          candidate_non_cas_ok[b] = 1'b1;
        end
      end

      // Write head class
      candidate_class[b + 8] = CLASS_NONE;
      candidate_cas_ok[b + 8] = 1'b0;
      candidate_non_cas_ok[b + 8] = 1'b0;
      if (write_head[b].valid) begin
        if (write_head[b].holds_critical) begin
          candidate_class[b + 8] = CLASS_HOLDS_CRITICAL;
          candidate_cas_ok[b + 8] = 1'b1;
          candidate_non_cas_ok[b + 8] = 1'b1;
        end else if (write_head[b].holds_normal) begin
          candidate_class[b + 8] = CLASS_HOLDS_NORMAL;
          candidate_cas_ok[b + 8] = 1'b1;
          candidate_non_cas_ok[b + 8] = 1'b1;
        end else if (batch_active && (!batch_bank_only || (batch_bank == 3'(b)))) begin
          candidate_class[b + 8] = CLASS_BATCH;
          candidate_cas_ok[b + 8] = 1'b1;
          candidate_non_cas_ok[b + 8] = 1'b1;
        end else if (!batch_active && !read_nonempty[b]) begin
          candidate_class[b + 8] = CLASS_OPEN;
          candidate_non_cas_ok[b + 8] = 1'b1;
        end
      end
    end

    // Two heads of one bank on one rank with different rows: only the higher class may
    // open or close the row, so they never take turns closing each other's row.
    for (int b = 0; b < 8; b++) begin
      if ((candidate_class[b] != CLASS_NONE) && (candidate_class[b + 8] != CLASS_NONE) && (candidate_rank[b] == candidate_rank[b + 8]) && (read_head[b].request.row != write_head[b].request.row)) begin
        if (candidate_class[b] > candidate_class[b + 8]) begin
          candidate_non_cas_ok[b + 8] = 1'b0;
        end else begin
          candidate_non_cas_ok[b] = 1'b0;
        end
      end
    end

    // A row-hit head of class HOLDS_NORMAL or above stops the CAS commands of lower classes
    // that go the other direction or to the other rank. Otherwise a stream of those keeps its
    // bus turnaround or rank switch from ever ending. A row-hit head passed over 16 times does
    // the same to the heads of its own and lower classes that were not. The queue's own hit
    // flag and, for the second rule, the classes are a cycle old, which is good enough here
    // and keeps the class compare off the pick.
    // The head of a bank queue with a late critical read stops, while its row is open, every
    // write CAS and the read CAS of heads of the other rank that are not late. No head that
    // is not late stops its own CAS, also where a write holds another critical read and ranks
    // above it, since all writes to that read's line would otherwise go first. Without the
    // read term each read of the other rank starts the late read's rank switch again, and a
    // critical head that has taken over its queue's passed-over count would stop it in turn
    // until that head is late too. The head may be the
    // late read, the other critical read, or a normal read of the other rank passed over 24
    // times with a critical read queued behind it, and it takes class 6 so that it goes at
    // once and the critical read comes next. A normal head with no critical read queued behind
    // it, for example while writes hold the late read, keeps its class. A late head whose row
    // is closed stops nothing while it takes its PRE and ACT, so that a stream of late row
    // misses to one bank leaves the writes their share of the bus. The head does stop the
    // writes then if a critical entry of the other rank in its queue has its row open, since
    // that read waits behind the head's PRE and ACT and each write would add its turnaround,
    // but only while the head may take its PRE and ACT. Where a write of its DRAM bank outranks
    // it for the row, stopping that write would hold both for good.
    for (int b = 0; b < 8; b++) begin
      late_head[b] = read_head[b].valid && (read_head[b].critical || read_head[b].critical_behind) && critical_late_banks[b];
      write_stop[b] = late_head[b] && (read_head[b].hit || (read_head[b].critical_hit && candidate_non_cas_ok[b]));
    end

    for (int c = 0; c < 16; c++) begin
      turnaround_free[c] = 1'b1;
      for (int d = 0; d < 16; d++) begin
        logic stops;
        stops = ((candidate_class[d] >= CLASS_HOLDS_NORMAL) && (candidate_class[d] > candidate_class[c])) || (passed_over[d] && !passed_over[c] && (class_before[d] >= class_before[c])) || ((d < 8) && (c < 8) && late_head[d % 8] && !late_head[c % 8]);
        if ((c < 8) && late_head[c % 8] && !((d < 8) && late_head[d % 8])) begin
          stops = 1'b0;
        end
        if (head_hit[d] && stops && (((d < 8) != (c < 8)) || (candidate_rank[d] != candidate_rank[c]))) begin
          turnaround_free[c] = 1'b0;
        end
        if ((d < 8) && (c >= 8) && write_stop[d % 8]) begin
          turnaround_free[c] = 1'b0;
        end
      end
    end

    for (int c = 0; c < 16; c++) begin
      logic rank_free;
      logic locked;

      rank_free = !refresh_request[candidate_rank[c]];
      locked = (phase != 2'd0) && (second_rank == candidate_rank[c]) && (second_bank == candidate_bank_index[c][2:0]);
      cas_allowed[c] = (candidate_class[c] != CLASS_NONE) && candidate_cas_ok[c] && turnaround_free[c] && rank_free && (phase == 2'd0) && ((c < 8) ? (read_room && read_ready[candidate_bank_index[c]]) : write_ready[candidate_bank_index[c]]);
      precharge_allowed[c] = (candidate_class[c] != CLASS_NONE) && candidate_non_cas_ok[c] && !locked && precharge_ready[candidate_bank_index[c]];
      activate_allowed[c] = (candidate_class[c] != CLASS_NONE) && candidate_non_cas_ok[c] && rank_free && activate_ready[candidate_bank_index[c]];
      secondary[c] = {passed_over[c], (candidate_rank[c] == last_rank), (3'(c % 8) >= rotate)};
    end
  end

  // The row compare is the only late input of a candidate: every other term comes from
  // registers. The pick takes the ready head of the highest class, CAS before activate and
  // precharge, then by the secondary order (passed over 16 times, rank of the last CAS,
  // round robin) and the lowest index. Each pair of heads is ranked apart from the ready
  // flags, so a single reduction over the 16 heads follows them.
  logic [15:0]       candidate_ready;
  logic [15:0][15:0] goes_before;
  logic [15:0]       pick;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      candidate_ready[c] = candidate_hit[c] ? cas_allowed[c] : (candidate_open[c] ? precharge_allowed[c] : activate_allowed[c]);
    end

    // Head d goes before head c
    for (int d = 0; d < 16; d++) begin
      for (int c = 0; c < 16; c++) begin
        logic class_above;
        logic class_same;
        logic secondary_first;

        class_above = (candidate_class[d] > candidate_class[c]);
        class_same = (candidate_class[d] == candidate_class[c]);
        secondary_first = (secondary[d] > secondary[c]) || ((secondary[d] == secondary[c]) && (d < c));
        goes_before[d][c] = class_above || (class_same && ((candidate_hit[d] && !candidate_hit[c]) || ((candidate_hit[d] == candidate_hit[c]) && secondary_first)));
      end
    end

    for (int c = 0; c < 16; c++) begin
      pick[c] = candidate_ready[c];
      for (int d = 0; d < 16; d++) begin
        if ((d != c) && candidate_ready[d] && goes_before[d][c]) begin
          pick[c] = 1'b0;
        end
      end
    end
  end

  // Software command readiness
  logic [1:0] sw_ranks;
  logic       sw_ready;
  logic       sw_issue;

  always_comb begin
    sw_ranks = sw_command.both_ranks ? 2'b11 : (sw_command.rank ? 2'b10 : 2'b01);
    case (sw_command.op)
      SW_PRECHARGE_ALL: sw_ready = ((sw_ranks & precharge_all_ready) == sw_ranks);
      SW_REFRESH: sw_ready = ((sw_ranks & rank_closed_ready) == sw_ranks);
      SW_MODE_REGISTER: sw_ready = ((sw_ranks & rank_closed_ready) == sw_ranks);
      default: sw_ready = 1'b1;
    endcase
    sw_issue = !core_enable && sw_command_valid && !sw_wait_low && sw_ready && (phase == 2'd0) && !hold;
  end

  // Refresh commands
  logic [1:0] refresh_precharge;
  logic [1:0] refresh_command;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic line_here;
      line_here = (phase != 2'd0) && (second_rank == 1'(r));
      refresh_precharge[r] = refresh_request[r] && any_open[r] && precharge_all_ready[r] && !line_here;
      refresh_command[r] = refresh_request[r] && !any_open[r] && rank_closed_ready[r];
    end
  end

  // Sources in order: second CAS, software command, refresh, queue heads
  logic choose_second;
  logic choose_sw;
  logic choose_refresh_precharge;
  logic choose_refresh;
  logic queue_allowed;

  assign choose_second = (phase == 2'd2);
  assign choose_sw = !choose_second && sw_issue;
  assign choose_refresh_precharge = !choose_second && !sw_issue && !hold && (refresh_precharge != '0);
  assign choose_refresh = !choose_second && !sw_issue && !hold && (refresh_precharge == '0) && (refresh_command != '0);
  assign queue_allowed = !choose_second && !sw_issue && !hold && (refresh_precharge == '0) && (refresh_command == '0) && core_enable;

  // Queue pick as per-bank commands
  logic [15:0] pick_queue;
  logic [15:0] pick_cas;
  logic [15:0] pick_precharge;
  logic [15:0] pick_activate;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      pick_queue[c] = queue_allowed && pick[c];
      pick_cas[c] = pick_queue[c] && candidate_hit[c];
      pick_precharge[c] = pick_queue[c] && !candidate_hit[c] && candidate_open[c];
      pick_activate[c] = pick_queue[c] && !candidate_open[c];
    end

    activate_pick = '0;
    precharge_pick = '0;
    read_pick = '0;
    write_pick = '0;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 2; r++) begin
        logic read_here;
        logic write_here;
        read_here = (candidate_rank[b] == 1'(r));
        write_here = (candidate_rank[b + 8] == 1'(r));
        activate_pick[8 * r + b] = (pick_activate[b] && read_here) || (pick_activate[b + 8] && write_here);
        precharge_pick[8 * r + b] = (pick_precharge[b] && read_here) || (pick_precharge[b + 8] && write_here);
        read_pick[8 * r + b] = (pick_cas[b] && read_here) || (choose_second && !second_write && (second_rank == 1'(r)) && (second_bank == 3'(b)));
        write_pick[8 * r + b] = (pick_cas[b + 8] && write_here) || (choose_second && second_write && (second_rank == 1'(r)) && (second_bank == 3'(b)));
      end
    end

    precharge_all_pick = '0;
    refresh_pick = '0;
    mode_register_pick = '0;
    if (choose_sw && (sw_command.op == SW_PRECHARGE_ALL)) begin
      precharge_all_pick = sw_ranks;
    end
    if (choose_sw && (sw_command.op == SW_REFRESH)) begin
      refresh_pick = sw_ranks;
    end
    if (choose_sw && (sw_command.op == SW_MODE_REGISTER)) begin
      mode_register_pick = sw_ranks;
    end
    if (choose_refresh_precharge) begin
      precharge_all_pick = refresh_precharge[0] ? 2'b01 : 2'b10;
    end
    if (choose_refresh) begin
      refresh_pick = refresh_command[0] ? 2'b01 : 2'b10;
    end

    for (int b = 0; b < 8; b++) begin
      read_pop[b] = pick_cas[b];
      write_pop[b] = pick_cas[b + 8];
    end

    // Row of each bank's activate, chosen by the one pick bit rather than the whole pick
    for (int b = 0; b < 8; b++) begin
      activate_row[b] = pick_activate[b + 8] ? write_head[b].request.row : read_head[b].request.row;
    end
  end

  // Passed-over counts
  // A head counts the first CAS commands of other heads of its own or a lower class while it
  // waits, and starts again at its own. The count works a cycle late from the registered
  // pick and classes, so the pick drives one more register and nothing else.
  logic [15:0] cas_before;
  logic [15:0] passed_event;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      passed_event[c] = 1'b0;
      for (int d = 0; d < 16; d++) begin
        if ((d != c) && cas_before[d] && (class_before[d] <= class_before[c]) && (class_before[c] != CLASS_NONE)) begin
          passed_event[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cas_before <= '0;
      class_before <= '0;
    end else begin
      cas_before <= pick_cas;
      class_before <= candidate_class;
    end
  end

  // Counts of the read heads and of the write heads, clock gated after a first CAS
  // A count changes only in the cycle after a first CAS, and only for a head that had a class.
  for (genvar h = 0; h < 2; h++) begin : g_passed
    logic            passed_clk;
    logic [7:0][4:0] count;

    dmc_clock_gate u_passed_gate (
      .clk       (clk),
      .enable    ((cas_before != '0) && (class_before[8 * h +: 8] != '0)),
      .scan_en   (scan_en),
      .gated_clk (passed_clk)
    );

    always_ff @(posedge passed_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        for (int c = 0; c < 8; c++) begin
          if (cas_before[8 * h + c]) begin
            count[c] <= '0;
          end else if (passed_event[8 * h + c] && !passed_over[8 * h + c]) begin
            count[c] <= count[c] + 5'd1;
          end
        end
      end
    end

    assign passed[8 * h +: 8] = count;
  end

  // Fields of the chosen head
  logic                 choose_read;
  logic [2:0]           choose_bank;
  dmc_request_t         chosen_request;
  logic                 chosen_read_critical;
  logic                 chosen_cas;
  logic                 chosen_open;
  dmc_request_t         read_chosen;
  dmc_request_t         write_chosen;

  // The pick is one-hot, so its fields are gathered by AND-OR rather than by a priority chain
  always_comb begin
    choose_read = (pick[7:0] != '0);
    choose_bank = '0;
    chosen_read_critical = 1'b0;
    chosen_cas = 1'b0;
    chosen_open = 1'b0;
    read_chosen = '0;
    write_chosen = '0;
    for (int b = 0; b < 8; b++) begin
      read_chosen = read_chosen | (pick[b] ? read_head[b].request : '0);
      write_chosen = write_chosen | (pick[b + 8] ? write_head[b].request : '0);
      choose_bank = choose_bank | ((pick[b] || pick[b + 8]) ? 3'(b) : 3'd0);
      chosen_read_critical = chosen_read_critical || (pick[b] && read_head[b].critical);
      chosen_cas = chosen_cas || (pick[b] && candidate_hit[b]) || (pick[b + 8] && candidate_hit[b + 8]);
      chosen_open = chosen_open || (pick[b] && candidate_open[b]) || (pick[b + 8] && candidate_open[b + 8]);
    end
    chosen_request = read_chosen | write_chosen;
  end

  // Command for the DFI pipeline
  logic            next_valid;
  dmc_command_op_t next_op;
  logic [1:0]      next_ranks;
  logic [2:0]      next_bank;
  logic [13:0]     next_address;

  always_comb begin
    next_valid = 1'b0;
    next_op = CMD_NONE;
    next_ranks = '0;
    next_bank = '0;
    next_address = '0;
    if (choose_second) begin
      next_valid = 1'b1;
      next_op = second_write ? CMD_WRITE : CMD_READ;
      next_ranks = second_rank ? 2'b10 : 2'b01;
      next_bank = second_bank;
      next_address = {4'b0000, second_line, 1'b1, 3'b000};
    end else if (choose_sw) begin
      next_valid = (sw_command.op != SW_NOP);
      next_ranks = sw_ranks;
      next_bank = sw_command.bank;
      case (sw_command.op)
        SW_PRECHARGE_ALL: begin
          next_op = CMD_PRECHARGE_ALL;
          next_address = 14'(1 << 10);
        end
        SW_REFRESH: next_op = CMD_REFRESH;
        SW_MODE_REGISTER: begin
          next_op = CMD_MODE_REGISTER;
          next_address = sw_command.address;
        end
        SW_CKE_HIGH: next_op = CMD_CKE_HIGH;
        SW_CKE_LOW: next_op = CMD_CKE_LOW;
        default: next_op = CMD_NONE;
      endcase
    end else if (choose_refresh_precharge) begin
      next_valid = 1'b1;
      next_op = CMD_PRECHARGE_ALL;
      next_ranks = precharge_all_pick;
      next_address = 14'(1 << 10);
    end else if (choose_refresh) begin
      next_valid = 1'b1;
      next_op = CMD_REFRESH;
      next_ranks = refresh_pick;
    end else if (pick_queue != '0) begin
      next_valid = 1'b1;
      next_ranks = chosen_request.rank ? 2'b10 : 2'b01;
      next_bank = choose_bank;
      if (chosen_cas) begin
        next_op = choose_read ? CMD_READ : CMD_WRITE;
        next_address = {4'b0000, chosen_request.line, 1'b0, 3'b000};
      end else if (chosen_open) begin
        next_op = CMD_PRECHARGE;
      end else begin
        next_op = CMD_ACTIVATE;
        next_address = chosen_request.row;
      end
    end
  end

  logic first_cas;

  assign first_cas = (pick_queue != '0) && chosen_cas;

  // Line state and registered outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      second_write <= 1'b0;
      second_rank <= 1'b0;
      second_bank <= '0;
      second_row <= '0;
      second_line <= '0;
      second_slot <= '0;
      command_valid <= 1'b0;
      command <= '0;
      issue_valid <= 1'b0;
      issue <= '0;
      write_issue_valid <= 1'b0;
      write_issue <= '0;
      critical_issued <= 1'b0;
      sw_command_done <= 1'b0;
      sw_wait_low <= 1'b0;
      read_room <= 1'b0;
    end else begin
      read_room <= (issue_space != '0);
      phase <= (phase == 2'd0) ? (first_cas ? 2'd1 : 2'd0) : phase + 2'd1;

      if (first_cas) begin
        second_write <= !choose_read;
        second_rank <= chosen_request.rank;
        second_bank <= choose_bank;
        second_row <= chosen_request.row;
        second_line <= chosen_request.line;
        second_slot <= chosen_request.slot;
      end

      command_valid <= next_valid;
      command.op <= next_op;
      command.ranks <= next_ranks;
      command.bank <= next_bank;
      command.address <= next_address;

      issue_valid <= (first_cas && choose_read) || (choose_second && !second_write);
      write_issue_valid <= (first_cas && !choose_read) || (choose_second && second_write);
      // The issue registers load every cycle, because they are read only with their valid
      // flags. So the late first CAS flag does not gate them, and each takes its fields from
      // the heads of its own direction only.
      if (choose_second) begin
        issue.slot <= second_slot;
        issue.half <= 1'b1;
        issue.rank <= second_rank;
        issue.bank <= second_bank;
        issue.row <= second_row;
        issue.line <= second_line;
        write_issue.slot <= second_slot;
        write_issue.half <= 1'b1;
      end else begin
        issue.slot <= read_chosen.slot;
        issue.half <= 1'b0;
        issue.rank <= read_chosen.rank;
        issue.bank <= choose_bank;
        issue.row <= read_chosen.row;
        issue.line <= read_chosen.line;
        write_issue.slot <= write_chosen.slot;
        write_issue.half <= 1'b0;
      end

      critical_issued <= first_cas && choose_read && chosen_read_critical;
      sw_command_done <= choose_sw;
      if (choose_sw) begin
        sw_wait_low <= 1'b1;
      end else if (!sw_command_valid) begin
        sw_wait_low <= 1'b0;
      end
    end
  end

  // Batch and policy state
  logic [6:0] write_total_next;

  always_comb begin
    write_total_next = '0;
    for (int b = 0; b < 8; b++) begin
      write_total_next = write_total_next + {3'b0, write_count[b]};
    end
  end

  assign batch_done = batch_active && ((batch_lines == BATCH_LINES) || (batch_bank_only ? (write_count[batch_bank] == '0) : (write_total == '0)));
  assign batch_active_next = batch_start || (batch_active && !batch_done);
  assign batch_end = batch_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_active <= 1'b0;
      batch_lines <= '0;
      batch_bank_only <= 1'b0;
      batch_bank <= '0;
      draining <= 1'b0;
      idle_count <= '0;
      idle_request <= 1'b0;
      serve_one <= '0;
      rotate <= '0;
      last_rank <= 1'b0;
      write_total <= '0;
      refresh_wanted <= '0;
    end else begin
      write_total <= write_total_next;
      refresh_wanted <= refresh_wanted_next;

      if (write_total >= DRAIN_START) begin
        draining <= 1'b1;
      end else if (write_total <= DRAIN_STOP) begin
        draining <= 1'b0;
      end

      // Idle read side starts one batch
      if (batch_active || reads_present || (write_total == '0)) begin
        idle_count <= '0;
      end else if (idle_count != IDLE_CYCLES) begin
        idle_count <= idle_count + 5'd1;
      end
      if (write_total == '0) begin
        idle_request <= 1'b0;
      end else if (idle_count == IDLE_CYCLES) begin
        idle_request <= 1'b1;
      end

      if (first_cas) begin
        rotate <= choose_bank + 3'd1;
        last_rank <= chosen_request.rank;
      end

      for (int b = 0; b < 8; b++) begin
        if (read_pop[b] || !read_nonempty[b]) begin
          serve_one[b] <= 1'b0;
        end
      end

      if (batch_start) begin
        batch_active <= 1'b1;
        batch_lines <= '0;
        batch_bank_only <= !draining && !idle_request;
        batch_bank <= write_full_bank;
        idle_request <= 1'b0;
        idle_count <= '0;
      end else if (batch_done) begin
        batch_active <= 1'b0;
        serve_one <= parked_banks;
      end else if (batch_active && first_cas && !choose_read) begin
        batch_lines <= batch_lines + 4'd1;
      end
    end
  end

endmodule
