// Check byte of one 32-bit word, extended Hamming (39,32)
module dmc_ecc_encode (
  input  logic [31:0] data,
  output logic [7:0]  check
);

  // Data bits covered by each Hamming check bit. Data bit i sits at the i-th codeword
  // position that is not a power of two, starting at position 3.
  function automatic logic [5:0][31:0] coverage();
    logic [5:0][31:0] masks;
    int index;
    masks = '0;
    index = 0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 6; j++) begin
          masks[j][index] = position[j];
        end
        index++;
      end
    end
    return masks;
  endfunction

  localparam logic [5:0][31:0] COVERAGE = coverage();

  logic [5:0] hamming;
  logic       overall;

  for (genvar j = 0; j < 6; j++) begin : g_check
    assign hamming[j] = ^(data & COVERAGE[j]);
  end

  assign overall = (^data) ^ (^hamming);
  assign check = {1'b0, overall, hamming};

endmodule
