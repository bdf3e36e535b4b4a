// Read queue of one bank.
// Entries keep their arrival order in an age matrix. The head is registered a cycle ahead of
// the pick and chosen from the entries that no queued write holds: an entry passed over 16
// times first, then critical, then row hits, then the oldest. Both ranks share the queue, so
// requests of one rank must not hold up a late critical read of the other: a passed-over
// normal entry waits while a critical read of this bank is late and a critical entry of the
// other rank is queued, for up to 8 more passes, and the oldest critical entry of a rank whose
// DRAM bank can take its next command goes ahead of one whose bank cannot. After a pop the
// head is marked invalid for one cycle, because the entry it names is being removed.
module dmc_read_queue
  import dmc_pkg::*;
#(
  parameter int RQ_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // New read from the AXI slave, with the writes that hold it
  input  logic                     push_valid,
  input  dmc_request_t             push_request,
  input  logic                     push_critical,
  input  logic [WQ_DEPTH-1:0]      push_hold,

  // First CAS of the head issued
  input  logic                     pop_valid,

  // Write of this bank issued
  input  logic                     write_pop_valid,
  input  logic [WQ_INDEX_BITS-1:0] write_pop_index,

  // Open rows of this bank in both ranks
  input  logic [1:0]               bank_open,
  input  logic [1:0][ROW_BITS-1:0] open_row,
  input  logic                     bank_event,

  // Bank timing of both ranks, bus turnarounds left out
  input  logic [1:0]               cas_ready,
  input  logic [1:0]               precharge_ready,
  input  logic [1:0]               activate_ready,
  input  logic [1:0]               rank_refresh,

  // A critical read of this bank has waited 20 cycles
  input  logic                     bank_late,

  output dmc_read_head_t           head,
  output logic [2:0]               count,
  output logic [1:0]               rank_entries
);

  logic [RQ_DEPTH-1:0]               valid;
  dmc_request_t [RQ_DEPTH-1:0]       request;
  logic [RQ_DEPTH-1:0]               critical;
  logic [RQ_DEPTH-1:0][WQ_DEPTH-1:0] hold;
  logic [RQ_DEPTH-1:0][4:0]          passed;
  logic [RQ_DEPTH-1:0][RQ_DEPTH-1:0] older;

  // Passed over from 16 on, up to 8 more passes for late critical reads of the other rank
  localparam logic [4:0] PASSED_LAST = 5'd24;

  // One age bit per pair i < j: entry i older than entry j
  localparam int PAIRS = RQ_DEPTH * (RQ_DEPTH - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * RQ_DEPTH - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [PAIRS-1:0] pair_older;

  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      for (int j = 0; j < RQ_DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = pair_older[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = !pair_older[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Free entry for a push
  logic [RQ_DEPTH-1:0] push_select;

  always_comb begin
    push_select = '0;
    for (int i = RQ_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        push_select = '0;
        push_select[i] = push_valid;
      end
    end
  end

  logic [RQ_DEPTH-1:0] pop_select;

  always_comb begin
    pop_select = '0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      pop_select[i] = pop_valid && (head.index == RQ_INDEX_BITS'(i));
    end
  end

  logic [WQ_DEPTH-1:0] write_pop_select;

  always_comb begin
    write_pop_select = '0;
    for (int i = 0; i < WQ_DEPTH; i++) begin
      write_pop_select[i] = write_pop_valid && (write_pop_index == WQ_INDEX_BITS'(i));
    end
  end

  // Entry payload, clock gated on push
  for (genvar i = 0; i < RQ_DEPTH; i++) begin : g_entry
    logic entry_clk;
    dmc_request_t request_q;
    logic critical_q;

    dmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_q <= '0;
        critical_q <= 1'b0;
      end else begin
        request_q <= push_request;
        critical_q <= push_critical;
      end
    end

    assign request[i] = request_q;
    assign critical[i] = critical_q;
  end

  // Entry state. An entry counts a younger entry's pop a cycle late, off the pick path.
  logic [RQ_DEPTH-1:0] popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= '0;
      valid <= '0;
    end else begin
      popped <= pop_select;
      for (int i = 0; i < RQ_DEPTH; i++) begin
        if (pop_select[i]) begin
          valid[i] <= 1'b0;
        end
        if (push_select[i]) begin
          valid[i] <= 1'b1;
        end
      end
    end
  end

  // Holds, pass counts and pair order, clock gated
  // These change only on a push, a pop a cycle late, or a write pop that clears a hold
  // bit that is set, so the enable comes from registers and the registered push, and
  // never from this cycle's pick.
  logic state_clk;
  logic state_enable;

  always_comb begin
    state_enable = push_valid || (popped != '0);
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (hold[i] != '0) begin
        state_enable = 1'b1;
      end
    end
  end

  dmc_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      passed <= '0;
      pair_older <= '0;
    end else begin
      for (int i = 0; i < RQ_DEPTH; i++) begin
        hold[i] <= hold[i] & ~write_pop_select;

        if (valid[i] && ((older[i] & popped) != '0) && (passed[i] != PASSED_LAST)) begin
          passed[i] <= passed[i] + 5'd1;
        end

        if (push_select[i]) begin
          hold[i] <= push_hold & ~write_pop_select;
          passed[i] <= '0;
          for (int j = 0; j < RQ_DEPTH; j++) begin
            if (j < i) begin
              pair_older[pair(j, i)] <= 1'b1;
            end
            if (j > i) begin
              pair_older[pair(i, j)] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Head selection
  logic [RQ_DEPTH-1:0] eligible;
  logic [1:0]          rank_critical;
  logic [RQ_DEPTH-1:0] urgent_group;
  logic [RQ_DEPTH-1:0] critical_group;
  logic [RQ_DEPTH-1:0] rank_first_critical;
  logic [RQ_DEPTH-1:0] ready_critical_group;
  logic [RQ_DEPTH-1:0] hit_group;
  logic [RQ_DEPTH-1:0] bank_ready;
  logic [RQ_DEPTH-1:0] group;
  logic [RQ_DEPTH-1:0] choice;
  logic [RQ_INDEX_BITS-1:0] choice_index;
  dmc_request_t        choice_request;
  logic                choice_hit;
  logic                choice_critical;
  logic                choice_critical_behind;
  logic                choice_critical_hit;

  always_comb begin
    rank_critical = '0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      eligible[i] = valid[i] && (hold[i] == '0);
      critical_group[i] = eligible[i] && critical[i];
      if (critical_group[i]) begin
        rank_critical[request[i].rank] = 1'b1;
      end
    end

    for (int i = 0; i < RQ_DEPTH; i++) begin
      urgent_group[i] = eligible[i] && passed[i][4] && !(bank_late && !critical[i] && rank_critical[!request[i].rank] && (passed[i] != PASSED_LAST));
      hit_group[i] = eligible[i] && bank_open[request[i].rank] && (open_row[request[i].rank] == request[i].row);
      if (rank_refresh[request[i].rank]) begin
        bank_ready[i] = 1'b0;
      end else if (!bank_open[request[i].rank]) begin
        bank_ready[i] = activate_ready[request[i].rank];
      end else if (open_row[request[i].rank] == request[i].row) begin
        bank_ready[i] = cas_ready[request[i].rank];
      end else begin
        bank_ready[i] = precharge_ready[request[i].rank];
      end

      // Two critical entries of one rank share the DRAM bank and keep their age order.
      // Otherwise a younger one whose PRE is allowed would close the row that an older one
      // waits on for its CAS, and the two would take turns opening it.
      rank_first_critical[i] = critical_group[i];
      for (int j = 0; j < RQ_DEPTH; j++) begin
        if (critical_group[j] && older[j][i] && (request[j].rank == request[i].rank)) begin
          rank_first_critical[i] = 1'b0;
        end
      end
      ready_critical_group[i] = rank_first_critical[i] && bank_ready[i];
    end

    if (urgent_group != '0) begin
      group = urgent_group;
    end else if (ready_critical_group != '0) begin
      group = ready_critical_group;
    end else if (critical_group != '0) begin
      group = critical_group;
    end else if (hit_group != '0) begin
      group = hit_group;
    end else begin
      group = eligible;
    end

    // Oldest of the group
    for (int i = 0; i < RQ_DEPTH; i++) begin
      choice[i] = group[i];
      for (int j = 0; j < RQ_DEPTH; j++) begin
        if (group[j] && older[j][i]) begin
          choice[i] = 1'b0;
        end
      end
    end

    choice_index = '0;
    choice_request = '0;
    choice_hit = 1'b0;
    choice_critical = 1'b0;
    choice_critical_behind = ((critical_group & ~choice) != '0);
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (choice[i]) begin
        choice_index = RQ_INDEX_BITS'(i);
        choice_request = request[i];
        choice_hit = hit_group[i];
        choice_critical = critical[i];
      end
    end

    // A critical entry of the other rank whose row is open
    choice_critical_hit = 1'b0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (critical_group[i] && hit_group[i] && (request[i].rank != choice_request.rank)) begin
        choice_critical_hit = 1'b1;
      end
    end
  end

  // Head register, clock gated on the events of the cycle before
  // The head follows the entries and the bank's open rows, and, while two critical entries
  // wait, the bank timing too. Entries and rows change only after a cycle with a state event
  // (the enable of the state gate above) or a pop, seen here as popped, or after a row command
  // to the bank, so the registered events cover every new head, and the gate stays open while
  // the timing can choose or the bank's late flag is set or has just fallen. The valid flag also drops on this cycle's pop and stays on the
  // free clock.
  logic                     head_clk;
  logic                     state_event;
  logic                     bank_event_seen;
  logic                     bank_late_seen;
  logic                     head_valid;
  logic [RQ_INDEX_BITS-1:0] head_index;
  dmc_request_t             head_request;
  logic                     head_critical;
  logic                     head_critical_behind;
  logic                     head_critical_hit;
  logic                     head_hit;
  logic                     critical_choice;

  always_comb begin
    critical_choice = 1'b0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      for (int j = i + 1; j < RQ_DEPTH; j++) begin
        if (critical_group[i] && critical_group[j]) begin
          critical_choice = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_event <= 1'b0;
      bank_event_seen <= 1'b0;
      bank_late_seen <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      state_event <= state_enable;
      bank_event_seen <= bank_event;
      bank_late_seen <= bank_late;
      head_valid <= (eligible != '0) && !pop_valid;
    end
  end

  dmc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (state_event || bank_event_seen || (popped != '0) || critical_choice || bank_late || bank_late_seen),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
      head_request <= '0;
      head_hit <= '0;
      head_critical <= '0;
      head_critical_behind <= '0;
      head_critical_hit <= '0;
    end else begin
      head_index <= choice_index;
      head_request <= choice_request;
      head_hit <= choice_hit;
      head_critical <= choice_critical;
      head_critical_behind <= choice_critical_behind;
      head_critical_hit <= choice_critical_hit;
    end
  end

  assign head = {head_valid, head_index, head_request, head_critical, head_critical_behind, head_critical_hit, head_hit};

  // Occupancy
  always_comb begin
    count = '0;
    rank_entries = '0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      count = count + {2'b0, valid[i]};
      if (valid[i]) begin
        rank_entries[request[i].rank] = 1'b1;
      end
    end
  end

endmodule
