// AXI4 slave: request intake, write buffer fill, B responses and read dispatch.
// Every channel input is registered and then queued in a three-entry skid FIFO, so the
// ready outputs come from registers. A write takes a buffer slot at AW, its W beats are ECC
// encoded into the slot's rows, and the finished line enters its bank write queue before its
// B is queued, in AW order. A read takes a read slot in AR order and waits in a four-entry
// parking buffer, which dispatches any read whose bank queue has room, critical first.
module dmc_axi_slave
  import dmc_pkg::*;
#(
  parameter int RQ_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     core_enable,
  input  logic [3:0]               qos_threshold,

  // Write address
  input  logic [7:0]               s_axi_awid,
  input  logic [29:0]              s_axi_awaddr,
  input  logic [7:0]               s_axi_awlen,
  input  logic [2:0]               s_axi_awsize,
  input  logic [1:0]               s_axi_awburst,
  input  logic [3:0]               s_axi_awqos,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,

  // Write data
  input  logic [127:0]             s_axi_wdata,
  input  logic [15:0]              s_axi_wstrb,
  input  logic                     s_axi_wlast,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,

  // Write response
  output logic [7:0]               s_axi_bid,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,

  // Read address
  input  logic [7:0]               s_axi_arid,
  input  logic [29:0]              s_axi_araddr,
  input  logic [7:0]               s_axi_arlen,
  input  logic [2:0]               s_axi_arsize,
  input  logic [1:0]               s_axi_arburst,
  input  logic [3:0]               s_axi_arqos,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,

  // Read slot allocation in the return path
  input  logic                     slot_available,
  input  logic [SLOT_BITS-1:0]     slot_next,
  input  logic                     read_slot_release,
  output logic                     alloc_valid,
  output dmc_read_alloc_t          alloc,

  // Read dispatch to the bank queues
  output logic                     dispatch_valid,
  output logic [2:0]               dispatch_bank,
  output dmc_request_t             dispatch_request,
  output logic                     dispatch_critical,
  input  logic [7:0][2:0]          read_count,
  input  logic [7:0][1:0]          read_rank_entries,
  input  logic                     critical_issued,
  input  logic [SLOT_BITS-1:0]     issue_slot,
  input  logic                     batch_end,

  // Parking state for the scheduler
  output logic [7:0]               parked_banks,
  output logic                     critical_pending_next,
  output logic [7:0]               critical_late_banks,
  output logic                     critical_before_batch,
  output logic                     read_arriving,

  // Completed writes to the bank write queues
  output logic                     write_push_valid,
  output logic [2:0]               write_push_bank,
  output dmc_request_t             write_push_request,
  input  logic [7:0][3:0]          write_count,
  output logic                     write_full_waiting,
  output logic [2:0]               write_full_bank,

  // Write buffer
  output logic                     buffer_write_enable,
  output logic [7:0]               buffer_write_address,
  output logic [159:0]             buffer_write_data,
  input  logic                     readout_done,
  input  logic [SLOT_BITS-1:0]     readout_slot
);

  localparam int SKID_DEPTH = 3;
  localparam int PARK_DEPTH = 4;
  localparam int COMPLETE_DEPTH = 4;
  localparam int B_DEPTH = SLOTS;

  // Decoded line request from an AW or AR
  typedef struct packed {
    logic [ID_BITS-1:0]   id;
    logic [7:0]           len;
    logic [3:0]           qos;
    logic                 error;
    logic                 rank;
    logic [ROW_BITS-1:0]  row;
    logic [LINE_BITS-1:0] line;
    logic [2:0]           bank;
  } address_t;

  function automatic address_t decode(input logic [7:0] id, input logic [29:0] address, input logic [7:0] len, input logic [2:0] size, input logic [1:0] burst, input logic [3:0] qos);
    address_t result;
    result.id = id;
    result.len = len;
    result.qos = qos;
    result.error = (address[5:0] != 6'd0) || (len != 8'd3) || (size != 3'd4) || (burst != 2'd1);
    result.rank = address[29];
    result.row = address[28:15];
    result.line = address[14:9];
    result.bank = address[8:6];
    return result;
  endfunction

  // Input registers

  logic     aw_in_valid;
  address_t aw_in;
  logic     w_in_valid;
  logic [127:0] w_in_data;
  logic [15:0]  w_in_strb;
  logic         w_in_last;
  logic     ar_in_valid;
  address_t ar_in;

  logic [7:0]  aw_id_q;
  logic [29:0] aw_addr_q;
  logic [7:0]  aw_len_q;
  logic [2:0]  aw_size_q;
  logic [1:0]  aw_burst_q;
  logic [3:0]  aw_qos_q;
  logic [7:0]  ar_id_q;
  logic [29:0] ar_addr_q;
  logic [7:0]  ar_len_q;
  logic [2:0]  ar_size_q;
  logic [1:0]  ar_burst_q;
  logic [3:0]  ar_qos_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_in_valid <= 1'b0;
      w_in_valid <= 1'b0;
      ar_in_valid <= 1'b0;
      aw_id_q <= '0;
      aw_addr_q <= '0;
      aw_len_q <= '0;
      aw_size_q <= '0;
      aw_burst_q <= '0;
      aw_qos_q <= '0;
      w_in_data <= '0;
      w_in_strb <= '0;
      w_in_last <= 1'b0;
      ar_id_q <= '0;
      ar_addr_q <= '0;
      ar_len_q <= '0;
      ar_size_q <= '0;
      ar_burst_q <= '0;
      ar_qos_q <= '0;
    end else begin
      aw_in_valid <= s_axi_awvalid && s_axi_awready;
      w_in_valid <= s_axi_wvalid && s_axi_wready;
      ar_in_valid <= s_axi_arvalid && s_axi_arready;
      aw_id_q <= s_axi_awid;
      aw_addr_q <= s_axi_awaddr;
      aw_len_q <= s_axi_awlen;
      aw_size_q <= s_axi_awsize;
      aw_burst_q <= s_axi_awburst;
      aw_qos_q <= s_axi_awqos;
      w_in_data <= s_axi_wdata;
      w_in_strb <= s_axi_wstrb;
      w_in_last <= s_axi_wlast;
      ar_id_q <= s_axi_arid;
      ar_addr_q <= s_axi_araddr;
      ar_len_q <= s_axi_arlen;
      ar_size_q <= s_axi_arsize;
      ar_burst_q <= s_axi_arburst;
      ar_qos_q <= s_axi_arqos;
    end
  end

  assign aw_in = decode(aw_id_q, aw_addr_q, aw_len_q, aw_size_q, aw_burst_q, aw_qos_q);
  assign ar_in = decode(ar_id_q, ar_addr_q, ar_len_q, ar_size_q, ar_burst_q, ar_qos_q);

  // Critical reads accepted and not yet issued, at most 2. ARREADY is a register and cannot
  // look at ARQOS, so it drops for every AR while one more critical read could pass the cap.
  // The scheduler sees a critical read from the cycle after its handshake, so a refresh that
  // has not started yet waits for it. A read's class is fixed in the AR input register and
  // kept in the skid FIFO, so that a new QOS.threshold cannot change it between the count
  // and the allocation.
  logic [1:0] critical_count;
  logic [1:0] critical_count_next;
  logic       critical_room;
  logic       park_room;
  logic       slot_room;
  logic       read_slot_room;
  logic       critical_accepted;
  logic       critical_at_port;
  logic       ar_in_critical;

  assign ar_in_critical = (ar_in.qos >= qos_threshold);
  assign critical_accepted = ar_in_valid && !ar_in.error && ar_in_critical;
  assign critical_count_next = critical_count + (critical_accepted ? 2'd1 : 2'd0) - (critical_issued ? 2'd1 : 2'd0);
  assign critical_room = ({1'b0, critical_count_next} + {2'b0, s_axi_arready}) <= 3'd1;

  // The scheduler's flag is registered from the port, so the line check of the AR input
  // register stays off the pick path. It is high while the count or the AR input register
  // holds a critical read. A read that is only offered is not accepted, so ARREADY joins in.
  assign critical_at_port = s_axi_arvalid && s_axi_arready && !decode(s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arqos).error && (s_axi_arqos >= qos_threshold);
  assign critical_pending_next = (critical_count_next != '0) || critical_at_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      critical_count <= '0;
    end else begin
      critical_count <= critical_count_next;
    end
  end

  // Skid FIFOs. Ready for the next cycle is given only while the FIFO can take both the
  // beat in the input register and one more handshake, so no input is ever lost.

  address_t [SKID_DEPTH-1:0] aw_fifo;
  logic [1:0] aw_head;
  logic [1:0] aw_tail;
  logic [1:0] aw_count;
  logic       aw_pop;

  logic [SKID_DEPTH-1:0][144:0] w_fifo;
  logic [1:0] w_head;
  logic [1:0] w_tail;
  logic [1:0] w_count;
  logic       w_pop;

  address_t [SKID_DEPTH-1:0] ar_fifo;
  logic [SKID_DEPTH-1:0]     ar_fifo_critical;
  logic [1:0] ar_head;
  logic [1:0] ar_tail;
  logic [1:0] ar_count;
  logic       ar_pop;

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'(SKID_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  function automatic logic ready_next(input logic [1:0] count, input logic push, input logic pop, input logic ready);
    logic [2:0] occupancy;
    occupancy = {1'b0, count} + {2'b0, push} - {2'b0, pop} + {2'b0, ready} + 3'd1;
    return occupancy <= 3'(SKID_DEPTH);
  endfunction

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic aw_clk;
    logic w_clk;
    logic ar_clk;
    address_t aw_entry;
    logic [144:0] w_entry;
    address_t ar_entry;
    logic ar_entry_critical;

    dmc_clock_gate u_aw_gate (
      .clk       (clk),
      .enable    (aw_in_valid && (aw_tail == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (aw_clk)
    );

    dmc_clock_gate u_w_gate (
      .clk       (clk),
      .enable    (w_in_valid && (w_tail == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (w_clk)
    );

    dmc_clock_gate u_ar_gate (
      .clk       (clk),
      .enable    (ar_in_valid && (ar_tail == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (ar_clk)
    );

    always_ff @(posedge aw_clk or negedge rst_n) begin
      if (!rst_n) begin
        aw_entry <= '0;
      end else begin
        aw_entry <= aw_in;
      end
    end

    always_ff @(posedge w_clk or negedge rst_n) begin
      if (!rst_n) begin
        w_entry <= '0;
      end else begin
        w_entry <= {w_in_last, w_in_strb, w_in_data};
      end
    end

    always_ff @(posedge ar_clk or negedge rst_n) begin
      if (!rst_n) begin
        ar_entry <= '0;
        ar_entry_critical <= 1'b0;
      end else begin
        ar_entry <= ar_in;
        ar_entry_critical <= ar_in_critical;
      end
    end

    assign aw_fifo[i] = aw_entry;
    assign w_fifo[i] = w_entry;
    assign ar_fifo[i] = ar_entry;
    assign ar_fifo_critical[i] = ar_entry_critical;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_head <= '0;
      aw_tail <= '0;
      aw_count <= '0;
      w_head <= '0;
      w_tail <= '0;
      w_count <= '0;
      ar_head <= '0;
      ar_tail <= '0;
      ar_count <= '0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      if (aw_in_valid) begin
        aw_tail <= next_pointer(aw_tail);
      end
      if (aw_pop) begin
        aw_head <= next_pointer(aw_head);
      end
      aw_count <= aw_count + {1'b0, aw_in_valid} - {1'b0, aw_pop};
      s_axi_awready <= core_enable && ready_next(aw_count, aw_in_valid, aw_pop, s_axi_awready) && slot_room;

      if (w_in_valid) begin
        w_tail <= next_pointer(w_tail);
      end
      if (w_pop) begin
        w_head <= next_pointer(w_head);
      end
      w_count <= w_count + {1'b0, w_in_valid} - {1'b0, w_pop};
      s_axi_wready <= core_enable && ready_next(w_count, w_in_valid, w_pop, s_axi_wready);

      if (ar_in_valid) begin
        ar_tail <= next_pointer(ar_tail);
      end
      if (ar_pop) begin
        ar_head <= next_pointer(ar_head);
      end
      ar_count <= ar_count + {1'b0, ar_in_valid} - {1'b0, ar_pop};
      s_axi_arready <= core_enable && ready_next(ar_count, ar_in_valid, ar_pop, s_axi_arready) && critical_room && park_room && read_slot_room;
    end
  end

  // Write slots. A slot is busy from AW until its rows have been read out for the DRAM and
  // its B has been sent, because the B sender reads the ID from the slot's last tag row.

  logic [SLOTS-1:0] data_pending;
  logic [SLOTS-1:0] response_pending;
  logic             b_handshake;
  logic [SLOT_BITS-1:0] response_slot;
  logic             slot_free_any;
  logic [SLOT_BITS-1:0] slot_free;

  always_comb begin
    slot_free_any = 1'b0;
    slot_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!data_pending[s] && !response_pending[s]) begin
        slot_free_any = 1'b1;
        slot_free = SLOT_BITS'(s);
      end
    end
  end

  // Write being filled
  logic                 current_valid;
  address_t             current;
  logic [SLOT_BITS-1:0] current_slot;
  logic [7:0]           current_beat;
  logic                 current_error;

  address_t aw_head_entry;
  logic     allocate;

  assign aw_head_entry = (aw_head == 2'd2) ? aw_fifo[2] : ((aw_head == 2'd1) ? aw_fifo[1] : aw_fifo[0]);

  // Completion FIFO in AW order
  typedef struct packed {
    logic                 error;
    logic [2:0]           bank;
    dmc_request_t         request;
  } completion_t;

  completion_t [COMPLETE_DEPTH-1:0] complete_fifo;
  logic [1:0] complete_head;
  logic [1:0] complete_tail;
  logic [2:0] complete_count;
  logic       complete_push;
  logic       complete_pop;
  completion_t complete_entry;

  // W beat consumption
  logic [144:0] w_head_entry;
  logic [127:0] beat_data;
  logic [15:0]  beat_strb;
  logic         beat_last;
  logic         beat_take;
  logic         beat_error;
  logic [159:0] beat_row;

  assign w_head_entry = (w_head == 2'd2) ? w_fifo[2] : ((w_head == 2'd1) ? w_fifo[1] : w_fifo[0]);
  assign beat_data = w_head_entry[127:0];
  assign beat_strb = w_head_entry[143:128];
  assign beat_last = w_head_entry[144];
  assign beat_take = current_valid && (w_count != '0) && (complete_count != 3'(COMPLETE_DEPTH));
  assign w_pop = beat_take;
  assign beat_error = current_error || (beat_strb != 16'hffff) || (beat_last != (current_beat == current.len));
  assign complete_push = beat_take && beat_last;
  assign allocate = (aw_count != '0) && slot_free_any && (!current_valid || complete_push);
  assign aw_pop = allocate;

  // Slots in use. AWREADY is given only while every AW in flight, and one more, will find a
  // free slot, so no more than 64 writes wait for their B.
  logic [SLOT_BITS:0] slots_used;
  logic [1:0]         slots_freed;
  logic [SLOT_BITS:0] slots_used_next;
  logic [SLOT_BITS:0] aw_waiting_next;

  // The room is worked out both with and without a B handshake, and BREADY only selects,
  // because it comes late from the port
  logic [1:0]         freed_without_b;
  logic [1:0]         freed_with_b;
  logic [SLOT_BITS:0] slots_claimed;

  always_comb begin
    freed_without_b = '0;
    if (readout_done && !response_pending[readout_slot]) begin
      freed_without_b = freed_without_b + 2'd1;
    end
    freed_with_b = '0;
    if (readout_done && !response_pending[readout_slot] && (response_slot != readout_slot)) begin
      freed_with_b = freed_with_b + 2'd1;
    end
    if (!data_pending[response_slot]) begin
      freed_with_b = freed_with_b + 2'd1;
    end
    if (data_pending[response_slot] && readout_done && (readout_slot == response_slot)) begin
      freed_with_b = freed_with_b + 2'd1;
    end
    slots_freed = b_handshake ? freed_with_b : freed_without_b;
    slots_used_next = slots_used + {6'b0, allocate} - {5'b0, slots_freed};
    aw_waiting_next = {5'b0, aw_count} + {6'b0, aw_in_valid} - {6'b0, aw_pop} + {6'b0, s_axi_awready};
    slots_claimed = slots_used + {6'b0, allocate} + aw_waiting_next;
    slot_room = b_handshake ? ((slots_claimed - {5'b0, freed_with_b}) < 7'(SLOTS)) : ((slots_claimed - {5'b0, freed_without_b}) < 7'(SLOTS));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_used <= '0;
    end else begin
      slots_used <= slots_used_next;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_encode
    dmc_ecc_encode u_encode (
      .data  (beat_data[32 * b +: 32]),
      .check (beat_row[40 * b + 32 +: 8])
    );

    assign beat_row[40 * b +: 32] = beat_data[32 * b +: 32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_beat <= '0;
      current_error <= 1'b0;
    end else begin
      if (beat_take) begin
        current_beat <= current_beat + 8'd1;
        current_error <= beat_error;
      end
      if (complete_push) begin
        current_valid <= 1'b0;
      end
      if (allocate) begin
        current_valid <= 1'b1;
        current_beat <= '0;
        current_error <= aw_head_entry.error;
      end
    end
  end

  // Current line, clock gated on allocation
  logic current_clk;

  dmc_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (allocate),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      current_slot <= '0;
    end else begin
      current <= aw_head_entry;
      current_slot <= slot_free;
    end
  end

  // Buffer and tag write registers
  logic         buffer_clk;
  logic         tag_write_enable;
  logic [7:0]   tag_write_address;
  logic [15:0]  tag_write_data;

  dmc_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (beat_take),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_address <= '0;
      buffer_write_data <= '0;
      tag_write_address <= '0;
      tag_write_data <= '0;
    end else begin
      buffer_write_address <= {current_slot, current_beat[1:0]};
      buffer_write_data <= beat_row;
      tag_write_address <= {current_slot, beat_last ? 2'b11 : current_beat[1:0]};
      tag_write_data <= {current.id, current.qos, current_beat[1:0], beat_error, beat_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_enable <= 1'b0;
      tag_write_enable <= 1'b0;
    end else begin
      buffer_write_enable <= beat_take && !current.error && (current_beat[7:2] == '0);
      tag_write_enable <= beat_take;
    end
  end

  // Completion FIFO, each entry clock gated on its push
  for (genvar i = 0; i < COMPLETE_DEPTH; i++) begin : g_complete
    logic        entry_clk;
    completion_t entry;

    dmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (complete_push && (complete_tail == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry.error <= beat_error;
        entry.bank <= current.bank;
        entry.request.rank <= current.rank;
        entry.request.row <= current.row;
        entry.request.line <= current.line;
        entry.request.slot <= current_slot;
      end
    end

    assign complete_fifo[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_head <= '0;
      complete_tail <= '0;
      complete_count <= '0;
    end else begin
      if (complete_push) begin
        complete_tail <= complete_tail + 2'd1;
      end
      if (complete_pop) begin
        complete_head <= complete_head + 2'd1;
      end
      complete_count <= complete_count + {2'b0, complete_push} - {2'b0, complete_pop};
    end
  end

  assign complete_entry = complete_fifo[complete_head];

  // Completed line to its bank write queue, then its B in order
  // One B entry per write slot, so BREADY held low never stops lines from entering their
  // write queues before the whole buffer is in use
  logic [B_DEPTH-1:0][SLOT_BITS-1:0] b_fifo;
  logic [SLOT_BITS-1:0] b_head;
  logic [SLOT_BITS-1:0] b_tail;
  logic [SLOT_BITS:0]   b_count;
  logic       b_push;
  logic       b_pop;
  logic       bank_room;
  logic [4:0] bank_occupancy;

  assign bank_occupancy = {1'b0, write_count[complete_entry.bank]} + ((write_push_valid && (write_push_bank == complete_entry.bank)) ? 5'd1 : 5'd0);
  assign bank_room = (bank_occupancy < 5'(WQ_DEPTH));
  assign complete_pop = (complete_count != '0) && (b_count != 7'(B_DEPTH)) && (complete_entry.error || bank_room);
  assign b_push = complete_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_push_valid <= 1'b0;
      write_push_bank <= '0;
      write_push_request <= '0;
      write_full_waiting <= 1'b0;
      write_full_bank <= '0;
    end else begin
      write_push_valid <= complete_pop && !complete_entry.error;
      write_push_bank <= complete_entry.bank;
      write_push_request <= complete_entry.request;
      write_full_waiting <= (complete_count != '0) && !complete_entry.error && !bank_room;
      write_full_bank <= complete_entry.bank;
    end
  end

  // B FIFO entries, clock gated in eight groups of eight on the push
  for (genvar g = 0; g < B_DEPTH / 8; g++) begin : g_b_group
    logic                     group_clk;
    logic [7:0][SLOT_BITS-1:0] entries;

    dmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (b_push && (b_tail[SLOT_BITS-1:3] == 3'(g))),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
      end else begin
        for (int e = 0; e < 8; e++) begin
          if (b_tail[2:0] == 3'(e)) begin
            entries[e] <= complete_entry.request.slot;
          end
        end
      end
    end

    assign b_fifo[8 * g +: 8] = entries;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_head <= '0;
      b_tail <= '0;
      b_count <= '0;
    end else begin
      if (b_push) begin
        b_tail <= b_tail + 6'd1;
      end
      if (b_pop) begin
        b_head <= b_head + 6'd1;
      end
      b_count <= b_count + {6'b0, b_push} - {6'b0, b_pop};
    end
  end

  // B sender: tag read, register at the macro, output register. At most two responses are
  // in flight, so the capture register never has to drop one while BVALID waits.
  logic                 tag_read_enable;
  logic [7:0]           tag_read_address;
  logic [15:0]          tag_read_data;
  logic                 tag_data_valid;
  logic                 capture_valid;
  // The B sender uses only the ID and error bits of the tag row
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]          capture_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 capture_clk;
  logic [SLOT_BITS-1:0] capture_slot;
  logic [SLOT_BITS-1:0] data_slot;
  logic [1:0]           responses_in_flight;
  logic                 capture_load;
  logic                 output_load;

  assign b_handshake = s_axi_bvalid && s_axi_bready;
  assign b_pop = (b_count != '0) && (responses_in_flight < 2'd2);
  assign output_load = capture_valid && (!s_axi_bvalid || b_handshake);
  assign capture_load = tag_data_valid;

  // Tag register at the macro
  dmc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_load),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_tag <= '0;
      capture_slot <= '0;
    end else begin
      capture_tag <= tag_read_data;
      capture_slot <= data_slot;
    end
  end

  dmc_sram_2p #(.WIDTH(16)) u_wtag (
    .clk           (clk),
    .write_enable  (tag_write_enable),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read_enable <= 1'b0;
      tag_read_address <= '0;
      tag_data_valid <= 1'b0;
      data_slot <= '0;
      capture_valid <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bid <= '0;
      s_axi_bresp <= '0;
      response_slot <= '0;
      responses_in_flight <= '0;
    end else begin
      tag_read_enable <= b_pop;
      if (b_pop) begin
        tag_read_address <= {b_fifo[b_head], 2'b11};
      end
      tag_data_valid <= tag_read_enable;
      data_slot <= tag_read_address[7:2];

      if (capture_load) begin
        capture_valid <= 1'b1;
      end else if (output_load) begin
        capture_valid <= 1'b0;
      end

      if (output_load) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bid <= capture_tag[15:8];
        s_axi_bresp <= capture_tag[1] ? 2'b10 : 2'b00;
        response_slot <= capture_slot;
      end else if (b_handshake) begin
        s_axi_bvalid <= 1'b0;
      end

      responses_in_flight <= responses_in_flight + {1'b0, b_pop} - {1'b0, b_handshake};
    end
  end

  // Slot state, clock gated on its events
  logic slot_clk;
  logic slot_event;

  assign slot_event = allocate || readout_done || (complete_pop && complete_entry.error) || b_handshake;

  dmc_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_event),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pending <= '0;
      response_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (readout_done && (readout_slot == SLOT_BITS'(s))) begin
          data_pending[s] <= 1'b0;
        end
        if (complete_pop && complete_entry.error && (complete_entry.request.slot == SLOT_BITS'(s))) begin
          data_pending[s] <= 1'b0;
        end
        if (b_handshake && (response_slot == SLOT_BITS'(s))) begin
          response_pending[s] <= 1'b0;
        end
        if (allocate && (slot_free == SLOT_BITS'(s))) begin
          data_pending[s] <= 1'b1;
          response_pending[s] <= 1'b1;
        end
      end
    end
  end

  // Read allocation in AR order, then parking

  address_t ar_head_entry;
  logic     ar_critical;
  logic [PARK_DEPTH-1:0] park_valid;
  logic     park_free_any;
  logic [PARK_DEPTH-1:0] park_push;

  assign ar_head_entry = (ar_head == 2'd2) ? ar_fifo[2] : ((ar_head == 2'd1) ? ar_fifo[1] : ar_fifo[0]);
  assign ar_critical = (ar_head == 2'd2) ? ar_fifo_critical[2] : ((ar_head == 2'd1) ? ar_fifo_critical[1] : ar_fifo_critical[0]);
  assign park_free_any = (park_valid != '1);
  assign ar_pop = (ar_count != '0) && slot_available && (ar_head_entry.error || park_free_any);
  assign alloc_valid = ar_pop;
  assign alloc.id = ar_head_entry.id;
  assign alloc.len = ar_head_entry.len;
  assign alloc.error = ar_head_entry.error;
  // Only line reads are critical on R, as toward the cap
  assign alloc.critical = ar_critical && !ar_head_entry.error;

  always_comb begin
    park_push = '0;
    for (int i = PARK_DEPTH - 1; i >= 0; i--) begin
      if (!park_valid[i]) begin
        park_push = '0;
        park_push[i] = ar_pop && !ar_head_entry.error;
      end
    end
  end

  dmc_request_t [PARK_DEPTH-1:0] park_request;
  logic [PARK_DEPTH-1:0][2:0]    park_bank;
  logic [PARK_DEPTH-1:0]         park_critical;
  logic [PARK_DEPTH-1:0][PARK_DEPTH-1:0] park_older;
  logic [PARK_DEPTH-1:0]         park_eligible;
  logic [PARK_DEPTH-1:0]         park_group;
  logic [PARK_DEPTH-1:0]         park_choice;
  logic [PARK_DEPTH-1:0]         park_take;

  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_park
    logic park_clk;
    dmc_request_t request_q;
    logic [2:0] bank_q;
    logic critical_q;

    dmc_clock_gate u_park_gate (
      .clk       (clk),
      .enable    (park_push[i]),
      .scan_en   (scan_en),
      .gated_clk (park_clk)
    );

    always_ff @(posedge park_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_q <= '0;
        bank_q <= '0;
        critical_q <= 1'b0;
      end else begin
        request_q.rank <= ar_head_entry.rank;
        request_q.row <= ar_head_entry.row;
        request_q.line <= ar_head_entry.line;
        request_q.slot <= slot_next;
        bank_q <= ar_head_entry.bank;
        critical_q <= ar_critical;
      end
    end

    assign park_request[i] = request_q;
    assign park_bank[i] = bank_q;
    assign park_critical[i] = critical_q;
  end

  // ARREADY is given only while every AR in flight, and one more, will find a parking entry.
  // A read accepted behind parked reads of full banks would otherwise wait in the skid FIFO,
  // and a critical read behind it with it, while a wait at the port does not count.
  // An entry leaves whenever one is eligible, so the count takes the eligible flags and not
  // the choice among them, which is a long way from the queue counts to ARREADY.
  logic [3:0] park_count_next;
  logic [3:0] in_flight_next;

  always_comb begin
    park_count_next = (park_eligible != '0) ? 4'hf : 4'h0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      park_count_next = park_count_next + {3'b0, park_valid[i]} + {3'b0, park_push[i]};
    end
    in_flight_next = {2'b0, ar_count} + {3'b0, ar_in_valid} - {3'b0, ar_pop} + {3'b0, s_axi_arready};
    park_room = (park_count_next + in_flight_next) < 4'(PARK_DEPTH);
  end

  // Read slots in use, counted from allocation to the last R beat. ARREADY is given only while
  // every AR in flight, and one more, will find a read slot, so an accepted read never waits
  // for one behind a stalled R channel.
  logic [SLOT_BITS:0] read_slots_used;
  logic [SLOT_BITS:0] read_slots_used_next;

  always_comb begin
    read_slots_used_next = read_slots_used + {6'b0, ar_pop} - {6'b0, read_slot_release};
    read_slot_room = ({1'b0, read_slots_used_next} + {4'b0, in_flight_next}) < 8'(SLOTS);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slots_used <= '0;
    end else begin
      read_slots_used <= read_slots_used_next;
    end
  end

  // The last queue entry of a bank is kept for a critical read whose DRAM bank has no read in
  // the queue. A critical read of a rank that already has a read there waits for another entry,
  // so that it never takes the last one from a critical read of the other rank to an idle bank.
  always_comb begin
    for (int i = 0; i < PARK_DEPTH; i++) begin
      logic [3:0] occupancy;
      logic       rank_queued;
      occupancy = {1'b0, read_count[park_bank[i]]} + ((dispatch_valid && (dispatch_bank == park_bank[i])) ? 4'd1 : 4'd0);
      rank_queued = read_rank_entries[park_bank[i]][park_request[i].rank] || (dispatch_valid && (dispatch_bank == park_bank[i]) && (dispatch_request.rank == park_request[i].rank));
      if (park_critical[i]) begin
        park_eligible[i] = park_valid[i] && ((occupancy < 4'(RQ_DEPTH - 1)) || ((occupancy < 4'(RQ_DEPTH)) && !rank_queued));
      end else begin
        park_eligible[i] = park_valid[i] && (occupancy < 4'(RQ_DEPTH - 1));
      end
    end

    park_group = ((park_eligible & park_critical) != '0) ? (park_eligible & park_critical) : park_eligible;

    for (int i = 0; i < PARK_DEPTH; i++) begin
      park_choice[i] = park_group[i];
      for (int j = 0; j < PARK_DEPTH; j++) begin
        if (park_group[j] && park_older[j][i]) begin
          park_choice[i] = 1'b0;
        end
      end
    end

    park_take = '0;
    for (int i = PARK_DEPTH - 1; i >= 0; i--) begin
      if (park_choice[i]) begin
        park_take = '0;
        park_take[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_valid <= '0;
      park_older <= '0;
      dispatch_valid <= 1'b0;
      dispatch_bank <= '0;
      dispatch_request <= '0;
      dispatch_critical <= 1'b0;
    end else begin
      for (int i = 0; i < PARK_DEPTH; i++) begin
        if (park_take[i]) begin
          park_valid[i] <= 1'b0;
        end
        if (park_push[i]) begin
          park_valid[i] <= 1'b1;
          for (int j = 0; j < PARK_DEPTH; j++) begin
            park_older[i][j] <= 1'b0;
            park_older[j][i] <= park_valid[j] && !park_take[j] && (j != i);
          end
        end
      end

      dispatch_valid <= (park_take != '0);
      for (int i = 0; i < PARK_DEPTH; i++) begin
        if (park_take[i]) begin
          dispatch_bank <= park_bank[i];
          dispatch_request <= park_request[i];
          dispatch_critical <= park_critical[i];
        end
      end
    end
  end

  always_comb begin
    parked_banks = '0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      if (park_valid[i]) begin
        parked_banks[park_bank[i]] = 1'b1;
      end
    end
  end

  assign read_arriving = ar_in_valid || (ar_count != '0) || dispatch_valid;

  // Wait of each critical read in flight
  // An entry is made when a critical read is accepted and takes the read's slot at its
  // allocation, which is in AR order, so that the read's first CAS removes exactly that entry
  // whatever order the banks issue in. A bank is late once a read of it has waited
  // LATE_CYCLES, and the flag is registered from the next state so that it rises in the
  // cycle in which the wait reaches LATE_CYCLES and falls in the cycle after the issue report.
  localparam logic [4:0] LATE_CYCLES = 5'd20;

  logic [1:0]                track_valid;
  logic [1:0]                track_bound;
  logic [1:0][SLOT_BITS-1:0] track_slot;
  logic [1:0][2:0]           track_bank;
  logic [1:0][4:0]           track_wait;
  logic [1:0]                track_before_batch;
  logic                      track_first_older;
  logic [1:0]                track_issued;
  logic                      track_bind_any;
  logic [1:0]                track_bind;
  logic [1:0]                track_make;
  logic [1:0]                track_valid_next;
  logic [1:0][2:0]           track_bank_next;
  logic [1:0][4:0]           track_wait_next;
  logic [1:0]                track_before_batch_next;
  logic [7:0]                late_banks_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      track_issued[e] = critical_issued && track_valid[e] && track_bound[e] && (track_slot[e] == issue_slot);
    end

    // Slot to the older entry still without one
    track_bind_any = ar_pop && ar_critical && !ar_head_entry.error;
    track_bind[0] = track_bind_any && track_valid[0] && !track_bound[0] && (track_first_older || !track_valid[1] || track_bound[1]);
    track_bind[1] = track_bind_any && !track_bind[0] && track_valid[1] && !track_bound[1];

    // New read into a free entry, or one whose read issues now
    track_make[0] = critical_accepted && (!track_valid[0] || track_issued[0]);
    track_make[1] = critical_accepted && !track_make[0];

    late_banks_next = '0;
    for (int e = 0; e < 2; e++) begin
      track_valid_next[e] = track_make[e] || (track_valid[e] && !track_issued[e]);
      track_bank_next[e] = track_make[e] ? ar_in.bank : track_bank[e];
      if (track_make[e]) begin
        track_wait_next[e] = 5'd1;
      end else if (track_wait[e] != LATE_CYCLES) begin
        track_wait_next[e] = track_wait[e] + 5'd1;
      end else begin
        track_wait_next[e] = track_wait[e];
      end
      track_before_batch_next[e] = track_valid_next[e] && (batch_end || (track_before_batch[e] && !track_make[e]));
      if (track_valid_next[e] && (track_wait_next[e] == LATE_CYCLES)) begin
        late_banks_next[track_bank_next[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_bound <= '0;
      track_slot <= '0;
      track_bank <= '0;
      track_wait <= '0;
      track_before_batch <= '0;
      track_first_older <= 1'b0;
      critical_late_banks <= '0;
      critical_before_batch <= 1'b0;
    end else begin
      track_valid <= track_valid_next;
      track_bank <= track_bank_next;
      track_wait <= track_wait_next;
      track_before_batch <= track_before_batch_next;
      critical_late_banks <= late_banks_next;
      critical_before_batch <= (track_before_batch_next != '0);
      for (int e = 0; e < 2; e++) begin
        if (track_make[e]) begin
          track_bound[e] <= 1'b0;
        end else if (track_bind[e]) begin
          track_bound[e] <= 1'b1;
          track_slot[e] <= slot_next;
        end
      end
      if (track_make[0]) begin
        track_first_older <= 1'b0;
      end else if (track_make[1]) begin
        track_first_older <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) !track_make[1] || !track_valid[1] || track_issued[1]);
  assert property (@(posedge clk) !track_bind_any || (track_bind != '0));
  assert property (@(posedge clk) !critical_issued || (track_issued != '0));

endmodule
