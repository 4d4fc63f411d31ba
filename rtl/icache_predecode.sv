// Predecoder for one 64-bit group on its way from the AXI read channel to the arrays. We walk the
// four halfwords from the start phase to find where instructions begin, and record the first direct
// branch or jump that begins in the group with its class and target. The record keeps the phase it
// assumed, because a fetch that enters the group elsewhere can find other starts.
module icache_predecode (
  input  logic [63:0] group_data,
  // Only bits [12:3] are read, because the increment code is relative to the group.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:3] group_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        phase_in,
  output logic [31:0] predecode_word,
  output logic        phase_out
);

  logic [15:0] halfword [4];
  logic [3:0]  length_bits;
  logic [3:0]  start;

  // Length bits and instruction starts
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      halfword[i] = group_data[16*i +: 16];
      length_bits[i] = halfword[i][1:0] == 2'b11;
    end

  end

  assign start[0] = ~phase_in;
  assign start[1] = ~(start[0] & length_bits[0]);
  assign start[2] = ~(start[1] & length_bits[1]);
  assign start[3] = ~(start[2] & length_bits[2]);

  // A 32-bit instruction that begins in slot 3 ends in the next group.
  assign phase_out = start[3] & length_bits[3];

  // Direct branches and jumps per slot
  logic [3:0]  direct;
  logic [31:0] slot_word [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i < 3) begin
        slot_word[i] = {halfword[i+1], halfword[i]};
      end else begin
        slot_word[i] = {16'h0000, halfword[i]};
      end
    end

    for (int i = 0; i < 4; i++) begin
      logic compressed_jump;
      logic compressed_branch;
      logic full_branch;
      logic full_jump;

      compressed_jump = halfword[i][1:0] == 2'b01 && halfword[i][14:13] == 2'b01;
      compressed_branch = halfword[i][1:0] == 2'b01 && halfword[i][15:14] == 2'b11;
      full_branch = slot_word[i][6:0] == 7'b1100011 && slot_word[i][14:13] != 2'b01;
      full_jump = slot_word[i][6:0] == 7'b1101111;

      // The immediate of a 32-bit instruction in slot 3 lies in the next group, so it is never recorded.
      if (i == 3) begin
        full_branch = 1'b0;
        full_jump = 1'b0;
      end

      direct[i] = start[i] & (compressed_jump | compressed_branch | full_branch | full_jump);
    end
  end

  // First recorded slot
  logic [1:0]  slot;
  logic        found;
  logic [31:0] word;

  always_comb begin
    found = 1'b0;
    slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (direct[i]) begin
        found = 1'b1;
        slot = 2'(i);
      end
    end
    word = slot_word[slot];
  end

  // Immediate of the recorded instruction
  logic        is_compressed;
  logic        unconditional;
  logic [21:1] offset;

  assign is_compressed = word[1:0] != 2'b11;
  assign unconditional = is_compressed ? ~word[14] : word[3];

  always_comb begin
    if (!is_compressed && word[3]) begin
      offset = {{2{word[31]}}, word[19:12], word[20], word[30:21]};
    end else if (!is_compressed) begin
      offset = {{10{word[31]}}, word[7], word[30:25], word[11:8]};
    end else if (!word[14]) begin
      offset = {{11{word[12]}}, word[8], word[10:9], word[6], word[7], word[2], word[11], word[5:3]};
    end else begin
      offset = {{14{word[12]}}, word[6:5], word[2], word[11:10], word[4:3]};
    end
  end

  // Target and increment code
  logic [21:1] target_sum;
  logic [8:0]  region_step;
  logic [1:0]  increment;
  logic        in_range;

  assign target_sum = {9'd0, group_address[12:3], slot} + offset;
  assign region_step = target_sum[21:13];

  always_comb begin
    in_range = 1'b1;
    increment = 2'd0;
    if (region_step == 9'h001) begin
      increment = 2'd1;
    end else if (region_step == 9'h1FF) begin
      increment = 2'd2;
    end else if (region_step != 9'h000) begin
      in_range = 1'b0;
    end
  end

  // Predecode word, record fields zero when no record
  logic        record;
  logic [7:0]  byte_parity;
  logic [30:0] fields;

  assign record = found & in_range;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_parity[i] = ^group_data[8*i +: 8];
    end
  end

  assign fields[3:0] = length_bits;
  assign fields[4] = record;
  assign fields[6:5] = record ? slot : 2'd0;
  assign fields[7] = record & unconditional;
  assign fields[19:8] = record ? target_sum[12:1] : 12'd0;
  assign fields[21:20] = record ? increment : 2'd0;
  assign fields[22] = phase_in;
  assign fields[30:23] = byte_parity;

  assign predecode_word = {^fields, fields};

endmodule
