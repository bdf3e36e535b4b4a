// Write queue of one bank.
// A write enters once all its W beats are in the write buffer. A read dispatched to the bank
// probes the queue, and every queued write to its line is marked as holding it, so those go
// first. Writes to one line leave oldest first: each entry waits while an older entry of its
// line is queued. Age and same-line relations are kept once per pair of entries. The head
// prefers writes that hold a critical read,
// then writes that hold a read, then an entry passed over 16 times, then row hits, then age.
module dmc_write_queue
  import dmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Completed write
  input  logic                     push_valid,
  input  dmc_request_t             push_request,

  // Read dispatched to this bank
  input  logic                     probe_valid,
  input  logic [20:0]              probe_line,
  input  logic                     probe_critical,
  output logic [WQ_DEPTH-1:0]      probe_match,

  // First CAS of the head issued
  input  logic                     pop_valid,

  input  logic [1:0]               bank_open,
  input  logic [1:0][ROW_BITS-1:0] open_row,
  input  logic                     bank_event,

  output dmc_write_head_t          head,
  output logic [3:0]               count
);

  logic [WQ_DEPTH-1:0]               valid;
  dmc_request_t [WQ_DEPTH-1:0]       request;
  logic [WQ_DEPTH-1:0]               holds_critical;
  logic [WQ_DEPTH-1:0]               holds_normal;
  logic [WQ_DEPTH-1:0][4:0]          passed;
  logic [WQ_DEPTH-1:0][WQ_DEPTH-1:0] older;
  logic [WQ_DEPTH-1:0][WQ_DEPTH-1:0] same;
  logic [WQ_DEPTH-1:0]               blocked;

  // One bit per pair i < j: entry i older than entry j, and entries i and j of one line
  localparam int PAIRS = WQ_DEPTH * (WQ_DEPTH - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * WQ_DEPTH - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [PAIRS-1:0] pair_older;
  logic [PAIRS-1:0] pair_same;

  always_comb begin
    for (int i = 0; i < WQ_DEPTH; i++) begin
      for (int j = 0; j < WQ_DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = pair_older[pair(i, j)];
          same[i][j] = pair_same[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = !pair_older[pair(j, i)];
          same[i][j] = pair_same[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
          same[i][j] = 1'b0;
        end
      end
    end

    for (int i = 0; i < WQ_DEPTH; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < WQ_DEPTH; j++) begin
        if (valid[j] && same[i][j] && older[j][i]) begin
          blocked[i] = 1'b1;
        end
      end
    end
  end


  logic [WQ_DEPTH-1:0] push_select;
  logic [WQ_DEPTH-1:0] pop_select;
  logic [WQ_DEPTH-1:0] push_order;

  always_comb begin
    push_select = '0;
    for (int i = WQ_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        push_select = '0;
        push_select[i] = push_valid;
      end
    end

    // An entry popped in this cycle may still match. Its pop clears its flags and the read
    // queue masks it from the hold, which keeps the pick off these compares.
    for (int i = 0; i < WQ_DEPTH; i++) begin
      pop_select[i] = pop_valid && (head.index == WQ_INDEX_BITS'(i));
      push_order[i] = valid[i] && ({request[i].rank, request[i].row, request[i].line} == {push_request.rank, push_request.row, push_request.line});
      probe_match[i] = probe_valid && valid[i] && ({request[i].rank, request[i].row, request[i].line} == probe_line);
    end
  end

  // Entry payload, clock gated on push
  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_entry
    logic entry_clk;
    dmc_request_t request_q;

    dmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_q <= '0;
      end else begin
        request_q <= push_request;
      end
    end

    assign request[i] = request_q;
  end

  // Entry state. An entry counts a younger entry's pop a cycle late, off the pick path.
  logic [WQ_DEPTH-1:0] popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= '0;
      valid <= '0;
    end else begin
      popped <= pop_select;
      for (int i = 0; i < WQ_DEPTH; i++) begin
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
  // These change only on a push, a probe, a pop a cycle late, or a pop that clears a hold,
  // and a pop clears only an entry whose hold is set. The enable is therefore built from
  // registers and the registered probe and push, and never from this cycle's pick.
  logic state_clk;
  logic state_enable;

  assign state_enable = push_valid || probe_valid || (popped != '0) || (holds_critical != '0) || (holds_normal != '0);

  dmc_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      holds_critical <= '0;
      holds_normal <= '0;
      passed <= '0;
      pair_older <= '0;
      pair_same <= '0;
    end else begin
      for (int i = 0; i < WQ_DEPTH; i++) begin

        if (probe_match[i]) begin
          holds_critical[i] <= holds_critical[i] || probe_critical;
          holds_normal[i] <= holds_normal[i] || !probe_critical;
        end

        if (valid[i] && ((older[i] & popped) != '0) && (passed[i] != 5'd16)) begin
          passed[i] <= passed[i] + 5'd1;
        end

        if (pop_select[i]) begin
          holds_critical[i] <= 1'b0;
          holds_normal[i] <= 1'b0;
        end

        if (push_select[i]) begin
          holds_critical[i] <= 1'b0;
          holds_normal[i] <= 1'b0;
          passed[i] <= '0;
          for (int j = 0; j < WQ_DEPTH; j++) begin
            if (j < i) begin
              pair_older[pair(j, i)] <= 1'b1;
              pair_same[pair(j, i)] <= push_order[j];
            end
            if (j > i) begin
              pair_older[pair(i, j)] <= 1'b0;
              pair_same[pair(i, j)] <= push_order[j];
            end
          end
        end
      end
    end
  end

  // Head selection
  logic [WQ_DEPTH-1:0] eligible;
  logic [WQ_DEPTH-1:0] critical_group;
  logic [WQ_DEPTH-1:0] normal_group;
  logic [WQ_DEPTH-1:0] urgent_group;
  logic [WQ_DEPTH-1:0] hit_group;
  logic [WQ_DEPTH-1:0] group;
  logic [WQ_DEPTH-1:0] choice;
  logic [WQ_INDEX_BITS-1:0] choice_index;
  dmc_request_t        choice_request;
  logic                choice_hit;
  logic                choice_holds_critical;
  logic                choice_holds_normal;

  always_comb begin
    for (int i = 0; i < WQ_DEPTH; i++) begin
      eligible[i] = valid[i] && !blocked[i];
      critical_group[i] = eligible[i] && holds_critical[i];
      normal_group[i] = eligible[i] && holds_normal[i];
      urgent_group[i] = eligible[i] && (passed[i] == 5'd16);
      hit_group[i] = eligible[i] && bank_open[request[i].rank] && (open_row[request[i].rank] == request[i].row);
    end

    if (critical_group != '0) begin
      group = critical_group;
    end else if (normal_group != '0) begin
      group = normal_group;
    end else if (urgent_group != '0) begin
      group = urgent_group;
    end else if (hit_group != '0) begin
      group = hit_group;
    end else begin
      group = eligible;
    end

    for (int i = 0; i < WQ_DEPTH; i++) begin
      choice[i] = group[i];
      for (int j = 0; j < WQ_DEPTH; j++) begin
        if (group[j] && older[j][i]) begin
          choice[i] = 1'b0;
        end
      end
    end

    choice_index = '0;
    choice_request = '0;
    choice_hit = 1'b0;
    choice_holds_critical = 1'b0;
    choice_holds_normal = 1'b0;
    for (int i = 0; i < WQ_DEPTH; i++) begin
      if (choice[i]) begin
        choice_index = WQ_INDEX_BITS'(i);
        choice_request = request[i];
        choice_hit = hit_group[i];
        choice_holds_critical = holds_critical[i];
        choice_holds_normal = holds_normal[i];
      end
    end
  end

  // Head register, clock gated on the events of the cycle before
  // The head follows the entries and the bank's open rows alone. Those change only after a
  // cycle with a state event (the enable of the state gate above) or a pop, seen here as
  // popped, or after a row command to the bank, so the registered events cover every new
  // head. The valid flag also drops on this cycle's pop and stays on the free clock.
  logic                     head_clk;
  logic                     state_event;
  logic                     bank_event_seen;
  logic                     head_valid;
  logic [WQ_INDEX_BITS-1:0] head_index;
  dmc_request_t             head_request;
  logic                     head_holds_critical;
  logic                     head_holds_normal;
  logic                     head_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_event <= 1'b0;
      bank_event_seen <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      state_event <= state_enable;
      bank_event_seen <= bank_event;
      head_valid <= (eligible != '0) && !pop_valid;
    end
  end

  dmc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (state_event || bank_event_seen || (popped != '0)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
      head_request <= '0;
      head_hit <= '0;
      head_holds_critical <= '0;
      head_holds_normal <= '0;
    end else begin
      head_index <= choice_index;
      head_request <= choice_request;
      head_hit <= choice_hit;
      head_holds_critical <= choice_holds_critical;
      head_holds_normal <= choice_holds_normal;
    end
  end

  assign head = {head_valid, head_index, head_request, head_holds_critical, head_holds_normal, head_hit};

  // Occupancy
  always_comb begin
    count = '0;
    for (int i = 0; i < WQ_DEPTH; i++) begin
      count = count + {3'b0, valid[i]};
    end
  end

endmodule
