// Check byte of one 32-bit word, extended Hamming (39,32)
module dmc_ecc_encode (
  input  logic [31:0] data,
  output logic [7:0]  check
);

  // Codeword position of each data bit, skipping the powers of two
  function automatic logic [5:0] data_position(input int index);
    int count;
    logic [5:0] result;
    count = 0;
    result = '0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          result = 6'(position);
        end
        count++;
      end
    end
    return result;
  endfunction

  logic [5:0] hamming;
  logic       overall;

  always_comb begin
    hamming = '0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (data_position(i)[j]) begin
          hamming[j] = hamming[j] ^ data[i];
        end
      end
    end
  end

  assign overall = (^data) ^ (^hamming);
  assign check = {1'b0, overall, hamming};

endmodule
