// Stage A capture flops of one way, placed at its data and predecode SRAMs
module icache_way_capture (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [63:0] data_in,
  input  logic [31:0] predecode_in,
  output logic [63:0] data,
  output logic [31:0] predecode
);

  logic gated_clk;

  icache_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Pure data behind the stage S valid bit, so no reset
  always_ff @(posedge gated_clk) begin
    data <= data_in;
    predecode <= predecode_in;
  end

endmodule
