// Range of the R output queue's pointers and count in dmc_return, bound into it for the proof
module dmc_return_queue_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] queue_write_pointer,
  input logic [1:0] queue_read_pointer,
  input logic [1:0] queue_count
);

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The queue holds three entries, so each pointer stops at 2
  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
    end
    write_pointer_range: assert (queue_write_pointer <= 2'd2);
    read_pointer_range: assert (queue_read_pointer <= 2'd2);
    count_range: assert ({1'b0, queue_count} <= 3'd3);
  end

endmodule

bind dmc_return dmc_return_queue_check u_queue_check (.*);
