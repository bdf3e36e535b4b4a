// SEC-DED (39,32) decode of one DFI data cycle, four words, two register stages
module dmc_ecc_decode (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         syndrome_enable,
  input  logic         correct_enable,
  input  logic [155:0] codewords,
  output logic [127:0] data,
  output logic [3:0]   corrected,
  output logic [3:0]   uncorrected
);

  // Data bits covered by check bits 0 to 5 (data bit i sits at the i-th
  // codeword position that is not a power of two)
  localparam logic [31:0] CHECK_MASK [6] = '{
    32'h56AA_AD5B,
    32'h9B33_366D,
    32'hE3C3_C78E,
    32'h03FC_07F0,
    32'h03FF_F800,
    32'hFC00_0000
  };

  // Codeword position of each data bit
  localparam logic [5:0] DATA_POSITION [32] = '{
    6'd3,  6'd5,  6'd6,  6'd7,  6'd9,  6'd10, 6'd11, 6'd12,
    6'd13, 6'd14, 6'd15, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21,
    6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29,
    6'd30, 6'd31, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38
  };

  logic syndrome_clk;
  logic correct_clk;

  dmc_clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (syndrome_enable),
    .scan_en   (scan_en),
    .gated_clk (syndrome_clk)
  );

  dmc_clock_gate u_correct_gate (
    .clk       (clk),
    .enable    (correct_enable),
    .scan_en   (scan_en),
    .gated_clk (correct_clk)
  );

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic [31:0] word_in;
    logic [6:0]  check_in;
    logic [5:0]  syndrome_next;
    logic [31:0] word_held;
    logic [5:0]  syndrome;
    logic        parity;
    logic [31:0] flip;
    logic        single_error;
    logic        syndrome_zero;
    logic        syndrome_in_range;
    logic [31:0] word_out;
    logic        corrected_out;
    logic        uncorrected_out;

    assign word_in = codewords[39*w +: 32];
    assign check_in = codewords[39*w + 32 +: 7];

    // Syndrome and overall parity
    for (genvar j = 0; j < 6; j++) begin : g_check
      assign syndrome_next[j] = ^(word_in & CHECK_MASK[j]) ^ check_in[j];
    end

    always_ff @(posedge syndrome_clk) begin
      word_held <= word_in;
      syndrome <= syndrome_next;
      parity <= ^{word_in, check_in};
    end

    // Correction
    for (genvar i = 0; i < 32; i++) begin : g_flip
      assign flip[i] = parity && (syndrome == DATA_POSITION[i]);
    end

    assign syndrome_zero = (syndrome == 6'd0);
    assign syndrome_in_range = (syndrome <= 6'd38);
    assign single_error = parity && syndrome_in_range;

    // A syndrome of zero or a power of two with odd parity names a check bit,
    // so no data bit flips but the word still counts as corrected
    always_ff @(posedge correct_clk) begin
      word_out <= word_held ^ flip;
      corrected_out <= single_error;
      uncorrected_out <= (!parity && !syndrome_zero) || (parity && !syndrome_in_range);
    end

    assign data[32*w +: 32] = word_out;
    assign corrected[w] = corrected_out;
    assign uncorrected[w] = uncorrected_out;
  end

endmodule
