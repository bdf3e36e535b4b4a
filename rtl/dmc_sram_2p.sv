// Two-port SRAM macro wrapper, port A writes and port B reads
module dmc_sram_2p #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [7:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [7:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] unused_a_dout;

  // Macro selection by width
  if (WIDTH == 16) begin : g_256x16
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write_enable),
      .A_WEN       (write_enable),
      .A_REN       (1'b0),
      .A_ADDR      (write_address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (unused_a_dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}}),
      .B_CLK       (clk),
      .B_MEN       (read_enable),
      .B_WEN       (1'b0),
      .B_REN       (read_enable),
      .B_ADDR      (read_address),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (read_data),
      .B_BM        ({WIDTH{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'd0),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );
  end else begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write_enable),
      .A_WEN       (write_enable),
      .A_REN       (1'b0),
      .A_ADDR      (write_address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (unused_a_dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}}),
      .B_CLK       (clk),
      .B_MEN       (read_enable),
      .B_WEN       (1'b0),
      .B_REN       (read_enable),
      .B_ADDR      (read_address),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (read_data),
      .B_BM        ({WIDTH{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'd0),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );
  end

endmodule
