// Reset synchronizer: asynchronous assertion, release after two clock edges
module icache_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan bypass, so the reset stays controllable from the port in test mode
  assign rst_n_out = test_mode ? async_rst_n : second_stage;

endmodule
