// Reset synchronizer: asserted asynchronously, released after two clock edges
module dmc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Scan controls the reset directly
  assign rst_sync_n = test_mode ? rst_async_n : stage_second;

endmodule
