`timescale 1ns/1ps

// Port monitor of the BTIC's zero-cycle promise. After an instruction that the cache delivers
// with instr_taken set, we count the cycles in which the core is ready, fetch_req is high and
// no slot is valid, until the next instruction is presented. Direct jumps (jal, c.j, c.jal)
// can also be followed by align, which may cost up to two cycles, so their waits are counted
// apart and do not fail the check. A wait that ends at the instruction after the branch is the
// fall-through of a BTIC parity error and is dropped. A redirect, a reset or fetch_req falling
// ends a wait, and the cycles counted before it stand.
module icache_bubble_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fetch_req,
  input  logic        fetch_ready,
  input  logic        redir_valid,
  input  logic [1:0]  instr_valid,
  input  logic [31:0] instr_data0,
  input  logic [31:0] instr_data1,
  input  logic [31:1] instr_pc0,
  input  logic [31:1] instr_pc1,
  input  logic [1:0]  instr_taken,
  input  logic        instr_ready
);

  typedef enum int {KIND_PREDICTED, KIND_JUMP} wait_kind_t;

  // Totals per kind
  longint instructions = 0;
  longint taken [2] = '{0, 0};
  longint bubbles [2] = '{0, 0};
  longint lost [2] = '{0, 0};
  longint longest [2] = '{0, 0};
  longint cut = 0;
  longint fall_through = 0;
  longint histogram [8] = '{default: 0};
  int     listed = 0;
  int     list_limit = 20;

  // Wait in progress
  bit          waiting = 0;
  wait_kind_t  kind;
  logic [31:0] branch_pc;
  logic [31:0] branch_next;
  longint      branch_cycle;
  longint      counted = 0;
  longint      cycle = 0;

  initial
    void'($value$plusargs("bubble_list=%d", list_limit));

  // Length and class of an instruction from its first halfword
  function automatic bit compressed(logic [31:0] data);
    return data[1:0] != 2'b11;
  endfunction

  function automatic bit direct_jump(logic [31:0] data);
    if (!compressed(data))
      return data[6:0] == 7'b1101111;
    return data[1:0] == 2'b01 && (data[15:13] == 3'b101 || data[15:13] == 3'b001);
  endfunction

  function automatic void close_wait(bit keep);
    if (keep && counted > 0) begin
      bubbles[kind]++;
      lost[kind] += counted;
      if (counted > longest[kind])
        longest[kind] = counted;
      if (kind == KIND_PREDICTED) begin
        histogram[counted > 7 ? 7 : counted]++;
        if (listed < list_limit) begin
          listed++;
          $display("bubble: %0d cycles after the predicted branch at %08h delivered in cycle %0d (%0t)",
                   counted, branch_pc, branch_cycle, $time);
        end
      end
    end
    waiting = 0;
    counted = 0;
  endfunction

  function automatic wait_kind_t kind_of(logic [31:0] data);
    return direct_jump(data) ? KIND_JUMP : KIND_PREDICTED;
  endfunction

  function automatic void open_wait(logic [31:0] pc, logic [31:0] data);
    waiting = 1;
    counted = 0;
    kind = kind_of(data);
    branch_pc = pc;
    branch_next = pc + (compressed(data) ? 32'd2 : 32'd4);
    branch_cycle = cycle;
  endfunction

  // A slot that is presented ends the wait: at the fall-through it is dropped, else kept
  function automatic void presented(logic [31:0] pc);
    if (!waiting)
      return;
    if (pc == branch_next) begin
      fall_through++;
      close_wait(0);
    end else begin
      close_wait(1);
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (waiting)
        close_wait(1);
    end else begin
      cycle++;
      if (instr_valid[0]) begin
        presented({instr_pc0, 1'b0});
      end else if (waiting && instr_ready && fetch_req) begin
        counted++;
      end

      if (instr_ready && instr_valid[0]) begin
        instructions++;
        if (instr_taken[0])
          taken[kind_of(instr_data0)]++;
        if (instr_valid[1]) begin
          instructions++;
          if (instr_taken[1])
            taken[kind_of(instr_data1)]++;
        end
        if (instr_valid[1] && instr_taken[1])
          open_wait({instr_pc1, 1'b0}, instr_data1);
        else if (!instr_valid[1] && instr_taken[0])
          open_wait({instr_pc0, 1'b0}, instr_data0);
      end

      // The core's redirect or a stop of the fetch ends the wait
      if (waiting && ((redir_valid && fetch_ready) || !fetch_req)) begin
        cut++;
        close_wait(1);
      end
    end
  end

  final begin
    real per_thousand;
    real lost_per_thousand;
    per_thousand = instructions > 0 ? 1000.0 * real'(bubbles[KIND_PREDICTED]) / real'(instructions) : 0.0;
    lost_per_thousand = instructions > 0 ? 1000.0 * real'(lost[KIND_PREDICTED]) / real'(instructions) : 0.0;
    $display("bubble: %0d instructions, %0d predicted taken, %0d bubbles, %0d cycles lost, longest %0d",
             instructions, taken[KIND_PREDICTED], bubbles[KIND_PREDICTED], lost[KIND_PREDICTED],
             longest[KIND_PREDICTED]);
    $display("bubble: per 1000 instructions %0.2f bubbles, %0.2f cycles lost", per_thousand, lost_per_thousand);
    $display("bubble: lengths 1..7+ %0d %0d %0d %0d %0d %0d %0d", histogram[1], histogram[2], histogram[3],
             histogram[4], histogram[5], histogram[6], histogram[7]);
    $display("bubble: direct jumps %0d taken, %0d waits, %0d cycles, longest %0d",
             taken[KIND_JUMP], bubbles[KIND_JUMP], lost[KIND_JUMP], longest[KIND_JUMP]);
    $display("bubble: %0d waits ended by a redirect or fetch_req low, %0d parity fall-throughs dropped",
             cut, fall_through);
  end

endmodule
