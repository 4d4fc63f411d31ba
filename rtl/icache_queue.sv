// Four-entry instruction queue. Entries shift towards entry 0, so slots 0 and 1 of the
// instruction port come straight from the flops of entries 0 and 1. Up to four instructions
// enter per cycle from align and up to two leave. instr_ready is used here and nowhere else
// in the block; the number of instructions taken from align goes back to it.
module icache_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  input  logic [2:0]       offer_count,
  input  logic [3:0][31:0] offer_data,
  input  logic [3:0][31:1] offer_pc,
  input  logic [3:0]       offer_taken,
  input  logic [3:0]       offer_fault,
  output logic [2:0]       accept_count,
  output logic [2:0]       count,

  output logic [1:0]       instr_valid,
  output logic [31:0]      instr_data0,
  output logic [31:0]      instr_data1,
  output logic [31:1]      instr_pc0,
  output logic [31:1]      instr_pc1,
  output logic [1:0]       instr_taken,
  output logic [1:0]       instr_fault,
  input  logic             instr_ready
);

  typedef struct packed {
    logic [31:0] data;
    logic [31:1] pc;
    logic        taken;
    logic        fault;
  } entry_t;

  entry_t entry [4];
  entry_t entry_next [4];

  // Dequeue and room
  logic [2:0] leaving;
  logic [2:0] staying;
  logic [2:0] room;

  always_comb begin
    leaving = 3'd0;
    if (instr_ready) begin
      leaving = (count >= 3'd2) ? 3'd2 : count;
    end
  end

  assign staying = count - leaving;
  assign room = 3'd4 - staying;
  assign accept_count = flush ? 3'd0 : ((offer_count < room) ? offer_count : room);

  // Shift and fill
  logic [3:0] load;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_next[i] = entry[i];
      load[i] = 1'b0;
      if (3'(i) < staying) begin
        if (leaving != 3'd0) begin
          entry_next[i] = leaving[1] ? entry[(i + 2) % 4] : entry[(i + 1) % 4];
          load[i] = 1'b1;
        end
      end else if (3'(i) - staying < accept_count) begin
        entry_next[i].data = offer_data[2'(3'(i) - staying)];
        entry_next[i].pc = offer_pc[2'(3'(i) - staying)];
        entry_next[i].taken = offer_taken[2'(3'(i) - staying)];
        entry_next[i].fault = offer_fault[2'(3'(i) - staying)];
        load[i] = 1'b1;
      end
    end
  end

  // Entries, one clock gate each
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic gated_clk;

    icache_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    entry_t stored;

    always_ff @(posedge gated_clk) begin
      stored <= entry_next[i];
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (flush) begin
      count <= 3'd0;
    end else begin
      count <= staying + accept_count;
    end
  end

  // Port
  assign instr_valid = {count >= 3'd2, count != 3'd0};
  assign instr_data0 = entry[0].data;
  assign instr_data1 = entry[1].data;
  assign instr_pc0 = entry[0].pc;
  assign instr_pc1 = entry[1].pc;
  assign instr_taken = {entry[1].taken, entry[0].taken};
  assign instr_fault = {entry[1].fault, entry[0].fault};

endmodule
