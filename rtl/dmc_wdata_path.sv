// Write data path: the write buffer and its read-out onto dfi_wrdata.
// A write burst issued by the scheduler waits write_latency - 1 cycles in a delay line, then
// its two rows are read from the five lane macros on consecutive cycles. The macro output is
// registered at the macro and again at the DFI output, so dfi_wrdata and dfi_wrdata_en follow
// the CAS at the pins by exactly the write latency.
module dmc_wdata_path
  import dmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           write_latency,

  // Buffer write port from the AXI slave, one row of 160 bits
  input  logic                 buffer_write_enable,
  input  logic [7:0]           buffer_write_address,
  input  logic [159:0]         buffer_write_data,

  // Write bursts from the scheduler
  input  logic                 write_issue_valid,
  input  dmc_write_issue_t     write_issue,

  // Slot whose last row has been read out
  output logic                 readout_done,
  output logic [SLOT_BITS-1:0] readout_slot,
  output logic                 busy,

  output logic [159:0]         dfi_wrdata,
  output logic [9:0]           dfi_wrdata_en,
  output logic [19:0]          dfi_wrdata_mask
);

  // Delay line of issued bursts, tap 0 being the scheduler's own register
  logic [14:0]                  delay_valid;
  dmc_write_issue_t [14:0]      delay_issue;
  logic [15:0]                  line_valid;
  dmc_write_issue_t [15:0]      line_issue;
  logic                         tap_valid;
  dmc_write_issue_t             tap_issue;
  logic [3:0]                   delay_clk;

  // Taps of each delay gate, by bits 3 and 0 of the tap number
  // Back-to-back bursts are two cycles apart and pass the even or the odd taps together.
  localparam logic [14:0] DELAY_GROUP [4] = '{15'h0055, 15'h00AA, 15'h5500, 15'h2A00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= line_valid[14:0];
    end
  end

  // Delay tap gates
  // Each tap loads only in the cycles in which a burst enters it, because its issue is read
  // only while its valid bit is set.
  for (genvar g = 0; g < 4; g++) begin : g_delay_gate
    dmc_clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (|(line_valid[14:0] & DELAY_GROUP[g])),
      .scan_en   (scan_en),
      .gated_clk (delay_clk[g])
    );
  end

  for (genvar t = 0; t < 15; t++) begin : g_delay
    dmc_write_issue_t issue_held;

    always_ff @(posedge delay_clk[2 * (t / 8) + t % 2] or negedge rst_n) begin
      if (!rst_n) begin
        issue_held <= '0;
      end else begin
        issue_held <= line_issue[t];
      end
    end

    assign delay_issue[t] = issue_held;
  end

  assign line_valid = {delay_valid, write_issue_valid};
  assign line_issue = {delay_issue, write_issue};
  assign tap_valid = line_valid[write_latency - 4'd1];
  assign tap_issue = line_issue[write_latency - 4'd1];

  // Row address register, two rows per burst
  logic                 second_row;
  logic [7:0]           read_address;
  logic                 read_enable;
  logic                 address_enable;
  logic                 address_clk;

  assign address_enable = tap_valid || second_row;

  dmc_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (tap_valid) begin
      read_address <= {tap_issue.slot, tap_issue.half, 1'b0};
    end else begin
      read_address <= {read_address[7:1], 1'b1};
    end
  end

  logic read_enable_d1;
  logic read_enable_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_row <= 1'b0;
      read_enable <= 1'b0;
      read_enable_d1 <= 1'b0;
      read_enable_d2 <= 1'b0;
      readout_done <= 1'b0;
      readout_slot <= '0;
    end else begin
      second_row <= tap_valid;
      read_enable <= tap_valid || second_row;
      read_enable_d1 <= read_enable;
      read_enable_d2 <= read_enable_d1;
      readout_done <= read_enable && (read_address[1:0] == 2'b11);
      readout_slot <= read_address[7:2];
    end
  end

  // Data enable gate, open only on a change
  logic enable_clk;

  dmc_clock_gate u_enable_gate (
    .clk       (clk),
    .enable    (read_enable_d2 != dfi_wrdata_en[0]),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_wrdata_en <= '0;
    end else begin
      dfi_wrdata_en <= {10{read_enable_d2}};
    end
  end

  // Lane macros, byte lane k of the four DRAM beats
  logic [4:0][31:0] lane_write_data;
  logic [4:0][31:0] lane_read_data;

  for (genvar k = 0; k < 4; k++) begin : g_lane_data
    for (genvar b = 0; b < 4; b++) begin : g_beat
      assign lane_write_data[k][8 * b +: 8] = buffer_write_data[40 * b + 8 * k +: 8];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_check
    assign lane_write_data[4][8 * b +: 8] = buffer_write_data[40 * b + 32 +: 8];
  end

  dmc_sram_2p #(.WIDTH(32)) u_wbuf_lane0 (
    .clk           (clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (lane_write_data[0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (lane_read_data[0])
  );

  dmc_sram_2p #(.WIDTH(32)) u_wbuf_lane1 (
    .clk           (clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (lane_write_data[1]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (lane_read_data[1])
  );

  dmc_sram_2p #(.WIDTH(32)) u_wbuf_lane2 (
    .clk           (clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (lane_write_data[2]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (lane_read_data[2])
  );

  dmc_sram_2p #(.WIDTH(32)) u_wbuf_lane3 (
    .clk           (clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (lane_write_data[3]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (lane_read_data[3])
  );

  dmc_sram_2p #(.WIDTH(32)) u_wbuf_lane4 (
    .clk           (clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (lane_write_data[4]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (lane_read_data[4])
  );

  // Register at the macros, then at the DFI output
  logic             capture_clk;
  logic             output_clk;
  logic [4:0][31:0] capture;

  dmc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_enable_d1),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  dmc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_enable_d2),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= lane_read_data;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_wrdata <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 5; k++) begin
          dfi_wrdata[40 * b + 8 * k +: 8] <= capture[k][8 * b +: 8];
        end
      end
    end
  end

  assign dfi_wrdata_mask = '0;
  assign busy = (delay_valid != '0) || second_row || read_enable || read_enable_d1 || read_enable_d2;

endmodule
