// Read return path: DFI read data, ECC correction, read buffer and the R sender
// Data cycles are matched in order to the bursts that the scheduler issued, corrected in two
// register stages and written into the read buffer by slot and beat. The sender streams one
// line at a time from the buffer, starting as soon as its first row is in, and keeps reads
// of one ID in acceptance order with a waiting flag per slot that the predecessor clears by
// broadcasting its slot number when its last beat leaves the sender.
module dmc_return
  import dmc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [159:0]    dfi_rddata,
  input  logic [9:0]      dfi_rddata_valid,
  output logic            slot_available,
  output logic [5:0]      slot_next,
  input  logic            alloc_valid,
  input  dmc_read_alloc_t alloc,
  input  logic            issue_valid,
  input  dmc_read_issue_t issue,
  output logic [4:0]      issue_space,
  output logic [7:0]      s_axi_rid,
  output logic [127:0]    s_axi_rdata,
  output logic [1:0]      s_axi_rresp,
  output logic            s_axi_rlast,
  output logic            s_axi_rvalid,
  input  logic            s_axi_rready,
  input  logic            ecc_clear,
  output logic [15:0]     ecc_corrected,
  output logic [15:0]     ecc_uncorrected,
  output logic [29:6]     ecc_address,
  output logic            ecc_address_valid,
  output logic            ecc_address_uncorrectable
);

  localparam int ISSUE_LINES = 16;
  localparam int QUEUE_DEPTH = 3;
  localparam int BEATS_IN_FLIGHT = 4;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct packed {
    logic [127:0]         data;
    logic [ID_BITS-1:0]   id;
    logic [1:0]           resp;
    logic                 last;
    logic [SLOT_BITS-1:0] slot;
  } beat_t;

  // Slot state
  logic [SLOTS-1:0]     slot_busy;
  logic [SLOTS-1:0]     slot_busy_next;
  logic [SLOTS-1:0]     slot_pending;
  logic [SLOTS-1:0]     slot_tail;
  logic [SLOTS-1:0]     slot_waiting;
  logic [SLOTS-1:0]     slot_error;
  logic [SLOTS-1:0]     slot_single;
  logic [SLOTS-1:0]     slot_critical;
  logic [3:0]           slot_written [SLOTS];
  logic [ID_BITS-1:0]   slot_id [SLOTS];
  logic [7:0]           slot_len [SLOTS];
  logic [SLOT_BITS-1:0] slot_wait_on [SLOTS];

  logic [SLOTS-1:0]     alloc_select;
  logic [SLOTS-1:0]     id_match;
  logic                 alloc_has_predecessor;
  logic [SLOT_BITS-1:0] alloc_predecessor;

  logic                 finish_valid;
  logic [SLOT_BITS-1:0] finish_slot;
  logic                 broadcast_valid;
  logic [SLOT_BITS-1:0] broadcast_slot;
  logic [SLOTS-1:0]     broadcast_select;
  logic [SLOTS-1:0]     released;
  logic                 free_valid;
  logic [SLOTS-1:0]     free_select;
  logic [SLOTS-1:0]     free_candidate;

  logic                 write_valid;
  logic [SLOT_BITS-1:0] write_slot;
  logic [1:0]           write_beat;

  // Allocation and order by ID
  always_comb begin
    alloc_select = '0;
    if (alloc_valid) begin
      alloc_select[slot_next] = 1'b1;
    end
  end

  always_comb begin
    alloc_predecessor = '0;
    for (int s = 0; s < SLOTS; s++) begin
      id_match[s] = slot_pending[s] && slot_tail[s] && !broadcast_select[s] && (slot_id[s] == alloc.id);
      if (id_match[s]) begin
        alloc_predecessor = alloc_predecessor | SLOT_BITS'(s);
      end
    end
  end

  assign alloc_has_predecessor = |id_match;

  // The last beat of a line is broadcast a cycle after it leaves the sender, which keeps
  // the pick off the flag updates. The slot stays pending until the broadcast is done,
  // so the sender and an allocation in that cycle skip it, and the waiting slot may
  // already start in the broadcast cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_slot <= '0;
    end else begin
      broadcast_valid <= finish_valid;
      broadcast_slot <= finish_slot;
    end
  end

  always_comb begin
    broadcast_select = '0;
    if (broadcast_valid) begin
      broadcast_select[broadcast_slot] = 1'b1;
    end
  end

  assign slot_busy_next = (slot_busy & ~free_select) | alloc_select;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic flag_clk;
    logic flag_enable;

    assign released[s] = slot_waiting[s] && broadcast_valid && slot_wait_on[s] == broadcast_slot;

    // Slot flag gate
    // For the tail and free events the enable takes a wider condition than the load, which
    // keeps the ID compare and RREADY off it.
    assign flag_enable = alloc_select[s] || broadcast_select[s] || released[s] || free_candidate[s]
                         || (write_valid && write_slot == SLOT_BITS'(s))
                         || (alloc_valid && slot_pending[s] && slot_tail[s]);

    dmc_clock_gate u_flag_gate (
      .clk       (clk),
      .enable    (flag_enable),
      .scan_en   (scan_en),
      .gated_clk (flag_clk)
    );

    logic       busy_held;
    logic       pending_held;
    logic       tail_held;
    logic       waiting_held;
    logic [3:0] written_held;

    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_held <= 1'b0;
        pending_held <= 1'b0;
        tail_held <= 1'b0;
        waiting_held <= 1'b0;
        written_held <= '0;
      end else begin
        busy_held <= slot_busy_next[s];

        if (alloc_select[s]) begin
          pending_held <= 1'b1;
        end else if (broadcast_select[s]) begin
          pending_held <= 1'b0;
        end

        if (alloc_select[s]) begin
          tail_held <= 1'b1;
        end else if (alloc_valid && id_match[s]) begin
          tail_held <= 1'b0;
        end

        // The recorded predecessor is compared only while the flag is set
        if (alloc_select[s]) begin
          waiting_held <= alloc_has_predecessor;
        end else if (released[s]) begin
          waiting_held <= 1'b0;
        end

        if (alloc_select[s]) begin
          written_held <= '0;
        end else if (write_valid && write_slot == SLOT_BITS'(s)) begin
          written_held[write_beat] <= 1'b1;
        end
      end
    end

    assign slot_busy[s] = busy_held;
    assign slot_pending[s] = pending_held;
    assign slot_tail[s] = tail_held;
    assign slot_waiting[s] = waiting_held;
    assign slot_written[s] = written_held;

    // Request fields, loaded at allocation
    dmc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (alloc_select[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [ID_BITS-1:0]   id_held;
    logic [7:0]           len_held;
    logic                 error_held;
    logic                 single_held;
    logic                 critical_held;
    logic [SLOT_BITS-1:0] wait_on_held;

    always_ff @(posedge slot_clk) begin
      id_held <= alloc.id;
      len_held <= alloc.len;
      error_held <= alloc.error;
      single_held <= alloc.len == 8'd0;
      critical_held <= alloc.critical;
      wait_on_held <= alloc_predecessor;
    end

    assign slot_id[s] = id_held;
    assign slot_len[s] = len_held;
    assign slot_error[s] = error_held;
    assign slot_single[s] = single_held;
    assign slot_critical[s] = critical_held;
    assign slot_wait_on[s] = wait_on_held;
  end

  // Free slot for the next allocation, registered from the next state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_available <= 1'b0;
      slot_next <= '0;
    end else begin
      slot_available <= ~&slot_busy_next;
      slot_next <= lowest_set(~slot_busy_next);
    end
  end

  // Lowest set bit, as a two-level tree of eight groups to keep the pick shallow
  function automatic logic [SLOT_BITS-1:0] lowest_set(input logic [SLOTS-1:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    lowest_set = {group, group_low[group]};
  endfunction

  // Issued lines, matched in order to DFI data cycles
  // The second CAS of a line always follows the first by 2 cycles, so the two bursts of a
  // line are next to each other in command order. One entry holds the line from its first
  // CAS to its fourth data cycle, which halves the entries that a round trip takes.
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 rank;
    logic [2:0]           bank;
    logic [ROW_BITS-1:0]  row;
    logic [LINE_BITS-1:0] line;
  } issued_line_t;

  issued_line_t                   issue_entry [ISSUE_LINES];
  logic [$clog2(ISSUE_LINES)-1:0] issue_write_pointer;
  logic [$clog2(ISSUE_LINES)-1:0] issue_read_pointer;
  logic [$clog2(ISSUE_LINES):0]   issue_count;
  logic [$clog2(ISSUE_LINES):0]   issue_count_next;
  logic                           issue_push;
  logic                           issue_pop;
  issued_line_t                   issue_head;
  logic [1:0]                     data_beat;

  assign issue_push = issue_valid && !issue.half;

  for (genvar e = 0; e < ISSUE_LINES; e++) begin : g_issue
    logic entry_clk;

    dmc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (issue_push && issue_write_pointer == e),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    issued_line_t entry_held;

    always_ff @(posedge entry_clk) begin
      entry_held.slot <= issue.slot;
      entry_held.rank <= issue.rank;
      entry_held.bank <= issue.bank;
      entry_held.row <= issue.row;
      entry_held.line <= issue.line;
    end

    assign issue_entry[e] = entry_held;
  end

  // DFI input register (cycle 0)
  logic [155:0] codewords;
  logic [9:0]   rddata_valid_held;
  logic         data_valid;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      codewords[39*b +: 39] <= dfi_rddata[40*b +: 39];
    end
  end

  // Bit 7 of every check byte is written as zero and carries nothing
  logic unused_check_padding;
  assign unused_check_padding = ^{dfi_rddata[159], dfi_rddata[119], dfi_rddata[79], dfi_rddata[39]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rddata_valid_held <= '0;
    end else begin
      rddata_valid_held <= dfi_rddata_valid;
    end
  end

  assign data_valid = &rddata_valid_held;
  assign issue_head = issue_entry[issue_read_pointer];
  assign issue_pop = data_valid && (data_beat == 2'd3);
  assign issue_count_next = issue_count + {4'd0, issue_push} - {4'd0, issue_pop};

  // Free entries after this cycle, in lines, for the scheduler's hold on read CAS
  assign issue_space = 5'(ISSUE_LINES) - issue_count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_write_pointer <= '0;
      issue_read_pointer <= '0;
      issue_count <= '0;
      data_beat <= '0;
    end else begin
      if (issue_push) begin
        issue_write_pointer <= issue_write_pointer + 1'b1;
      end
      if (issue_pop) begin
        issue_read_pointer <= issue_read_pointer + 1'b1;
      end
      issue_count <= issue_count_next;
      if (data_valid) begin
        data_beat <= data_beat + 2'd1;
      end
    end
  end

  // Syndrome stage (cycle 1) and correction stage (cycle 2)
  logic                 syndrome_valid;
  logic [SLOT_BITS-1:0] syndrome_slot;
  logic [1:0]           syndrome_beat;
  logic [29:6]          syndrome_address;
  logic                 correct_valid;
  logic [SLOT_BITS-1:0] correct_slot;
  logic [1:0]           correct_beat;
  logic [29:6]          correct_address;
  logic [127:0]         correct_data;
  logic [3:0]           correct_corrected;
  logic [3:0]           correct_uncorrected;
  logic                 syndrome_clk;
  logic                 correct_clk;

  dmc_ecc_decode u_ecc_decode (
    .clk             (clk),
    .scan_en         (scan_en),
    .syndrome_enable (data_valid),
    .correct_enable  (syndrome_valid),
    .codewords       (codewords),
    .data            (correct_data),
    .corrected       (correct_corrected),
    .uncorrected     (correct_uncorrected)
  );

  dmc_clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (syndrome_clk)
  );

  dmc_clock_gate u_correct_gate (
    .clk       (clk),
    .enable    (syndrome_valid),
    .scan_en   (scan_en),
    .gated_clk (correct_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_slot <= issue_head.slot;
    syndrome_beat <= data_beat;
    syndrome_address <= {issue_head.rank, issue_head.row, issue_head.line, issue_head.bank};
  end

  always_ff @(posedge correct_clk) begin
    correct_slot <= syndrome_slot;
    correct_beat <= syndrome_beat;
    correct_address <= syndrome_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      correct_valid <= 1'b0;
    end else begin
      syndrome_valid <= data_valid;
      correct_valid <= syndrome_valid;
    end
  end

  // Read buffer write (cycle 3)
  logic [15:0] tag_write;

  assign write_valid = correct_valid;
  assign write_slot = correct_slot;
  assign write_beat = correct_beat;

  assign tag_write = {
    3'b000,
    (|correct_uncorrected) ? RESP_SLVERR : RESP_OKAY,
    correct_beat == 2'd3,
    correct_beat,
    slot_id[correct_slot]
  };

  // Sender: one line at a time, beat 0 straight from the pick
  logic [SLOTS-1:0]     slot_ready;
  logic [SLOT_BITS-1:0] start_slot;
  logic [SLOTS-1:0]     start_mask;
  logic [SLOTS-1:0]     critical_candidates;
  logic [SLOTS-1:0]     critical_upper;
  logic [SLOTS-1:0]     normal_candidates;
  logic [SLOTS-1:0]     normal_upper;
  logic                 pick_valid;
  logic                 pick_critical;
  logic [SLOT_BITS-1:0] pick_slot;
  logic                 current_valid;
  logic [SLOT_BITS-1:0] current_slot;
  logic [7:0]           current_beat;
  logic [7:0]           current_len;
  logic                 current_error;
  logic [ID_BITS-1:0]   current_id;
  logic [2:0]           beats_in_flight;
  logic                 credit;
  logic                 send;
  logic [SLOT_BITS-1:0] send_slot;
  logic [7:0]           send_beat;
  logic                 send_last;
  logic                 send_error;
  logic [ID_BITS-1:0]   send_id;

  logic [SLOTS-1:0]     slot_startable;
  logic                 buffer_read;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_startable[s] = slot_pending[s] && (!slot_waiting[s] || released[s]) && (slot_error[s] || slot_written[s][0])
                          && !broadcast_select[s];
      slot_ready[s] = slot_startable[s] && !(current_valid && current_slot == SLOT_BITS'(s));
    end
  end

  // Critical lines first, each class in turn from the slot after the last line started
  // The four lowest-set trees work side by side and only their results are chosen, which
  // keeps the class choice off the depth of the pick. Both classes share one start slot,
  // and so one set of comparators.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      start_mask[s] = SLOT_BITS'(s) > start_slot;
    end
  end

  assign critical_candidates = slot_ready & slot_critical;
  assign normal_candidates = slot_ready & ~slot_critical;
  assign critical_upper = critical_candidates & start_mask;
  assign normal_upper = normal_candidates & start_mask;

  assign pick_valid = |slot_ready;
  assign pick_critical = |critical_candidates;

  always_comb begin
    if (|critical_upper) begin
      pick_slot = lowest_set(critical_upper);
    end else if (pick_critical) begin
      pick_slot = lowest_set(critical_candidates);
    end else if (|normal_upper) begin
      pick_slot = lowest_set(normal_upper);
    end else begin
      pick_slot = lowest_set(normal_candidates);
    end
  end

  assign credit = beats_in_flight < 3'(BEATS_IN_FLIGHT);

  always_comb begin
    if (current_valid) begin
      send_slot = current_slot;
      send_beat = current_beat;
      send_error = current_error;
      send_id = current_id;
      send_last = current_beat == current_len;
      send = credit && (current_error || slot_written[current_slot][current_beat[1:0]]);
    end else begin
      send_slot = pick_slot;
      send_beat = '0;
      send_error = slot_error[pick_slot];
      send_id = slot_id[pick_slot];
      send_last = slot_single[pick_slot];
      send = credit && pick_valid;
    end
  end

  // The macros read whenever a beat may go, and the registers at the macros take only the
  // beats sent. This keeps the row-written check of the current line off the long wires to
  // the macro enables.
  assign buffer_read = credit && (current_valid || (slot_startable != '0));

  assign finish_valid = send && send_last;
  assign finish_slot = send_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      start_slot <= '1;
    end else begin
      if (send) begin
        current_valid <= !send_last;
      end
      if (send && !current_valid) begin
        start_slot <= pick_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      current_slot <= send_slot;
      current_beat <= send_beat + 1'b1;
      current_error <= send_error;
      current_id <= send_id;
    end
    if (send && !current_valid) begin
      current_len <= slot_len[pick_slot];
    end
  end

  // Read buffer read (cycle 4) and the registers at the macros (cycle 5)
  logic                 read_valid;
  logic [SLOT_BITS-1:0] read_slot;
  logic [1:0]           read_beat;
  logic                 read_last;
  logic                 read_error;
  logic [ID_BITS-1:0]   read_id;
  logic [127:0]         buffer_data;
  logic [15:0]          buffer_tag;
  logic                 macro_valid;
  logic [SLOT_BITS-1:0] macro_slot;
  logic [1:0]           macro_beat;
  logic                 macro_last;
  logic                 macro_error;
  logic [ID_BITS-1:0]   macro_id;
  logic [127:0]         macro_data;
  logic [15:0]          macro_tag;
  logic                 macro_clk;

  // Read buffer, one macro per 32-bit word
  dmc_sram_2p #(
    .WIDTH (32)
  ) u_rbuf_word0 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({write_slot, write_beat}),
    .write_data    (correct_data[31:0]),
    .read_enable   (buffer_read),
    .read_address  ({send_slot, send_beat[1:0]}),
    .read_data     (buffer_data[31:0])
  );

  dmc_sram_2p #(
    .WIDTH (32)
  ) u_rbuf_word1 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({write_slot, write_beat}),
    .write_data    (correct_data[63:32]),
    .read_enable   (buffer_read),
    .read_address  ({send_slot, send_beat[1:0]}),
    .read_data     (buffer_data[63:32])
  );

  dmc_sram_2p #(
    .WIDTH (32)
  ) u_rbuf_word2 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({write_slot, write_beat}),
    .write_data    (correct_data[95:64]),
    .read_enable   (buffer_read),
    .read_address  ({send_slot, send_beat[1:0]}),
    .read_data     (buffer_data[95:64])
  );

  dmc_sram_2p #(
    .WIDTH (32)
  ) u_rbuf_word3 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({write_slot, write_beat}),
    .write_data    (correct_data[127:96]),
    .read_enable   (buffer_read),
    .read_address  ({send_slot, send_beat[1:0]}),
    .read_data     (buffer_data[127:96])
  );

  dmc_sram_2p #(
    .WIDTH (16)
  ) u_rtag (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({write_slot, write_beat}),
    .write_data    (tag_write),
    .read_enable   (buffer_read),
    .read_address  ({send_slot, send_beat[1:0]}),
    .read_data     (buffer_tag)
  );

  always_ff @(posedge clk) begin
    if (send) begin
      read_slot <= send_slot;
      read_beat <= send_beat[1:0];
      read_last <= send_last;
      read_error <= send_error;
      read_id <= send_id;
    end
  end

  dmc_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    macro_data <= buffer_data;
    macro_tag <= buffer_tag;
    macro_slot <= read_slot;
    macro_beat <= read_beat;
    macro_last <= read_last;
    macro_error <= read_error;
    macro_id <= read_id;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      read_valid <= send;
      macro_valid <= read_valid;
    end
  end

  // Error reads return zero data with SLVERR
  beat_t macro_beat_out;

  always_comb begin
    macro_beat_out.slot = macro_slot;
    if (macro_error) begin
      macro_beat_out.data = '0;
      macro_beat_out.id = macro_id;
      macro_beat_out.resp = RESP_SLVERR;
      macro_beat_out.last = macro_last;
    end else begin
      macro_beat_out.data = macro_data;
      macro_beat_out.id = macro_tag[7:0];
      macro_beat_out.resp = macro_tag[12:11];
      macro_beat_out.last = macro_tag[10];
    end
  end

  // Skid queue and R output stage (cycle 6)
  beat_t                queue_entry [QUEUE_DEPTH];
  logic [1:0]           queue_write_pointer;
  logic [1:0]           queue_read_pointer;
  logic [1:0]           queue_count;
  logic                 queue_push;
  logic                 queue_pop;
  beat_t                output_beat;
  logic                 output_valid;
  logic                 output_load;
  logic                 output_take;
  beat_t                output_next;
  logic                 output_clk;
  logic                 handshake;

  assign handshake = output_valid && s_axi_rready;
  assign output_take = !output_valid || s_axi_rready;
  assign queue_pop = output_take && queue_count != 2'd0;
  assign queue_push = macro_valid && !(output_take && queue_count == 2'd0);
  assign output_load = output_take && (queue_count != 2'd0 || macro_valid);
  assign output_next = (queue_count != 2'd0) ? queue_entry[queue_read_pointer] : macro_beat_out;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic queue_clk;

    dmc_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (queue_push && queue_write_pointer == q),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    beat_t entry_held;

    always_ff @(posedge queue_clk) begin
      entry_held <= macro_beat_out;
    end

    assign queue_entry[q] = entry_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      output_valid <= 1'b0;
      beats_in_flight <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= (queue_write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (output_take) begin
        output_valid <= queue_count != 2'd0 || macro_valid;
      end
      beats_in_flight <= beats_in_flight + {2'd0, send} - {2'd0, handshake};
    end
  end

  dmc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_beat <= '0;
    end else begin
      output_beat <= output_next;
    end
  end

  assign s_axi_rvalid = output_valid;
  assign s_axi_rid = output_beat.id;
  assign s_axi_rdata = output_beat.data;
  assign s_axi_rresp = output_beat.resp;
  assign s_axi_rlast = output_beat.last;

  // A slot frees once its last beat is taken on R
  assign free_valid = handshake && output_beat.last;

  always_comb begin
    free_select = '0;
    if (free_valid) begin
      free_select[output_beat.slot] = 1'b1;
    end
  end

  // Slot whose last beat waits in the R output register
  always_comb begin
    free_candidate = '0;
    if (output_valid && output_beat.last) begin
      free_candidate[output_beat.slot] = 1'b1;
    end
  end

  // ECC counters and the last error address
  logic [2:0] corrected_words;
  logic [2:0] uncorrected_words;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrected_sum;

  assign corrected_words = 3'(correct_corrected[0]) + 3'(correct_corrected[1])
                         + 3'(correct_corrected[2]) + 3'(correct_corrected[3]);
  assign uncorrected_words = 3'(correct_uncorrected[0]) + 3'(correct_uncorrected[1])
                           + 3'(correct_uncorrected[2]) + 3'(correct_uncorrected[3]);
  assign corrected_sum = {1'b0, ecc_corrected} + {14'd0, corrected_words};
  assign uncorrected_sum = {1'b0, ecc_uncorrected} + {14'd0, uncorrected_words};

  // Counter gate
  // A data cycle without an error adds zero and keeps the address, so only a clear or an
  // error opens the gate.
  logic ecc_enable;
  logic ecc_clk;

  assign ecc_enable = ecc_clear || (correct_valid && |{correct_corrected, correct_uncorrected});

  dmc_clock_gate u_ecc_gate (
    .clk       (clk),
    .enable    (ecc_enable),
    .scan_en   (scan_en),
    .gated_clk (ecc_clk)
  );

  always_ff @(posedge ecc_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected <= '0;
      ecc_uncorrected <= '0;
      ecc_address <= '0;
      ecc_address_valid <= 1'b0;
      ecc_address_uncorrectable <= 1'b0;
    end else if (ecc_clear) begin
      ecc_corrected <= '0;
      ecc_uncorrected <= '0;
      ecc_address <= '0;
      ecc_address_valid <= 1'b0;
      ecc_address_uncorrectable <= 1'b0;
    end else if (correct_valid) begin
      ecc_corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      ecc_uncorrected <= uncorrected_sum[16] ? 16'hFFFF : uncorrected_sum[15:0];
      // Valid is set by every error, held or not, so that its flop keeps its logic.
      if (|{correct_corrected, correct_uncorrected}) begin
        if (!ecc_address_uncorrectable) begin
          ecc_address <= correct_address;
          ecc_address_uncorrectable <= |correct_uncorrected;
        end
        ecc_address_valid <= 1'b1;
      end
    end
  end

  // Checks
  logic unused_tag_spare;
  assign unused_tag_spare = ^macro_tag[15:13];

  assert property (@(posedge clk) !issue_push || issue_count != 5'(ISSUE_LINES) || issue_pop);
  assert property (@(posedge clk) !data_valid || issue_count != '0);
  assert property (@(posedge clk) !issue_valid || !issue.half || issue_count != '0);
  assert property (@(posedge clk) !issue_valid || !issue.half || issue_entry[issue_write_pointer - 1'b1].slot == issue.slot);
  assert property (@(posedge clk) !alloc_valid || slot_available);
  assert property (@(posedge clk) !macro_valid || macro_error || macro_tag[9:8] == macro_beat);
  assert property (@(posedge clk) !queue_push || queue_count != 2'(QUEUE_DEPTH) || queue_pop);

endmodule
