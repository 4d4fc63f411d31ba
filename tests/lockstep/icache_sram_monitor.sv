`timescale 1ns/1ps

// SRAM enables of one icache instance by role, counted over the clk cycles out of core reset
module icache_sram_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] data_enable,
  input  logic [3:0] data_write,
  input  logic [3:0] predecode_enable,
  input  logic [3:0] predecode_write,
  input  logic [1:0] tag_enable,
  input  logic [1:0] tag_write,
  input  logic [1:0] btic_enable,
  input  logic [1:0] btic_write,
  input  logic       memo_read
);

  localparam int DATA = 0;
  localparam int PREDECODE = 1;
  localparam int TAG = 2;
  localparam int BTIC = 3;

  longint cycles = 0;
  longint reads [4] = '{0, 0, 0, 0};
  longint writes [4] = '{0, 0, 0, 0};
  longint memo_reads = 0;

  function automatic int ones(logic [3:0] value);
    return $countones(value);
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      reads[DATA] += ones(data_enable & ~data_write);
      writes[DATA] += ones(data_enable & data_write);
      reads[PREDECODE] += ones(predecode_enable & ~predecode_write);
      writes[PREDECODE] += ones(predecode_enable & predecode_write);
      reads[TAG] += ones({2'b00, tag_enable & ~tag_write});
      writes[TAG] += ones({2'b00, tag_enable & tag_write});
      reads[BTIC] += ones({2'b00, btic_enable & ~btic_write});
      writes[BTIC] += ones({2'b00, btic_enable & btic_write});
      memo_reads += longint'(memo_read === 1'b1);
    end
  end

  function automatic real per_100(longint count);
    return cycles == 0 ? 0.0 : 100.0 * real'(count) / real'(cycles);
  endfunction

  function automatic longint total(int role);
    return reads[role] + writes[role];
  endfunction

  function automatic longint all_enables();
    return total(DATA) + total(PREDECODE) + total(TAG) + total(BTIC);
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // One line per role: reads, writes and both per 100 cycles
  function automatic void report(string label);
    string names [4] = '{"data", "predecode", "tag", "btic"};
    $display("sram %s: %0d cycles, enables per 100 cycles (reads + writes)", label, cycles);
    foreach (names[role])
      $display("sram %s: %s %8.2f = %8.2f + %6.2f", label, padded(names[role], 10), per_100(total(role)),
               per_100(reads[role]), per_100(writes[role]));
    $display("sram %s: %s %8.2f", label, padded("all", 10), per_100(all_enables()));
    $display("sram %s: %s %8.2f (%0d)", label, padded("memo reads", 10), per_100(memo_reads), memo_reads);
  endfunction

  final begin
    string label;
    if ($value$plusargs("sram_report=%s", label))
      report(label);
  end

endmodule
