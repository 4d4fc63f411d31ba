// Stage S. The hitting way is picked with an AND-OR of the four capture registers, and the
// fill buffer group or the BTIC group takes its place. Parity is checked on a way hit (data
// bytes, predecode word, tag) and on both words of a BTIC group.
module icache_way_select (
  input  logic [3:0][63:0] way_data,
  input  logic [3:0][31:0] way_predecode,
  input  logic [3:0]       hit,
  input  logic             tag_parity_error,

  input  logic             btic,
  input  logic [31:1]      address,
  input  logic [63:0]      btic_target_word,
  input  logic [63:0]      btic_instruction_word,

  input  logic             fill_hit,
  input  logic             fill_fault,
  input  logic [63:0]      fill_data,
  input  logic [31:0]      fill_predecode,

  output logic             way_hit,
  output logic             parity_error,
  output logic             btic_parity_error,
  output logic             fault,

  output logic [63:0]      group_data,
  output logic [3:0]       group_length,
  output logic [1:0]       group_start,
  output logic [31:1]      group_base,
  output logic             group_jump,
  output logic [1:0]       group_jump_slot,
  output logic [31:1]      group_jump_address
);

  // Way select
  logic [63:0] selected_data;
  logic [31:0] selected_predecode;

  always_comb begin
    selected_data = '0;
    selected_predecode = '0;
    for (int w = 0; w < 4; w++) begin
      selected_data = selected_data | (way_data[w] & {64{hit[w]}});
      selected_predecode = selected_predecode | (way_predecode[w] & {32{hit[w]}});
    end
  end

  assign way_hit = |hit;

  // Way parity: byte parity in the predecode word, then the word's own parity
  logic [7:0] byte_error;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_error[i] = (^selected_data[8*i +: 8]) ^ selected_predecode[23 + i];
    end
  end

  assign parity_error = way_hit & (tag_parity_error | (|byte_error) | (^selected_predecode));

  // BTIC group: the target word holds the next fetch address [31:1] in [30:0], the length
  // bits in [34:31], the instruction byte parity in [42:35] and its own parity in [63].
  logic [7:0]  btic_byte_error;
  logic [31:3] target_group;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      btic_byte_error[i] = (^btic_instruction_word[8*i +: 8]) ^ btic_target_word[35 + i];
    end
  end

  assign btic_parity_error = btic & ((|btic_byte_error) | (^btic_target_word));
  assign target_group = btic_target_word[30:2] - 29'd1;

  // Group out
  // The phase and parity fields are not used past this point.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] predecode;
  /* verilator lint_on UNUSEDSIGNAL */

  assign predecode = way_hit ? selected_predecode : fill_predecode;
  assign fault = ~btic & ~way_hit & fill_hit & fill_fault;

  always_comb begin
    if (btic) begin
      group_data = btic_instruction_word;
      group_length = btic_target_word[34:31];
      group_start = 2'd0;
      group_base = {target_group, btic_target_word[1:0]};
    end else begin
      group_data = way_hit ? selected_data : fill_data;
      group_length = predecode[3:0];
      group_start = address[2:1];
      group_base = {address[31:3], 2'b00};
    end
  end

  // Jump target: the low bits as recorded, the 8 KB region from the group's by the code
  logic [31:13] jump_region;

  always_comb begin
    case (predecode[21:20])
      2'd1:    jump_region = address[31:13] + 19'd1;
      2'd2:    jump_region = address[31:13] - 19'd1;
      default: jump_region = address[31:13];
    endcase
  end

  assign group_jump = ~btic & ~fault & predecode[4] & predecode[7];
  assign group_jump_slot = predecode[6:5];
  assign group_jump_address = {jump_region, predecode[19:8]};

endmodule
