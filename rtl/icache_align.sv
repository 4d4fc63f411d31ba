// Stage L. Two group registers, L0 and L1, and the carry (the first half of a 32-bit
// instruction that ends in the next group). L0 is split from its start pointer into up to four
// instructions per cycle. What the queue does not take stays in L0 with the start pointer
// moved, and L1 holds the following group meanwhile. The length walk confirms a BTIC hit and a
// predecoded jump before either may change the fetch path. A jump in L1 is followed as soon
// as the end of L0 gives its carry, so the target is fetched while L0 still drains. A direct
// jump without a record (far target, or inside a BTIC group) is decoded here and followed.
module icache_align (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  // Group from stage S
  input  logic             group_valid,
  input  logic [63:0]      group_data,
  input  logic [3:0]       group_length,
  input  logic [1:0]       group_start,
  input  logic [31:1]      group_base,
  input  logic             group_btic,
  input  logic             group_fault,
  input  logic             group_hit,
  input  logic [1:0]       group_hit_slot,
  input  logic             group_jump,
  input  logic [1:0]       group_jump_slot,
  input  logic [31:1]      group_jump_address,
  output logic             group_accept,

  // Queue
  output logic [2:0]       offer_count,
  output logic [3:0][31:0] offer_data,
  output logic [3:0][31:1] offer_pc,
  output logic [3:0]       offer_taken,
  output logic [3:0]       offer_fault,
  input  logic [2:0]       accept_count,

  // Fetch control
  output logic             restart,
  output logic [31:1]      restart_address,
  output logic             halt,
  output logic             second_valid,
  output logic             carry
);

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  length;
    logic [1:0]  start;
    logic [31:1] base;
    logic        btic;
    logic        fault;
    logic [1:0]  limit;
    logic        taken;
    logic        check;
    logic        jump;
    logic [1:0]  jump_slot;
    logic [31:1] jump_address;
  } group_t;

  group_t incoming;
  group_t first;
  group_t second;
  group_t first_next;
  group_t second_view;
  logic   first_valid;

  // A BTIC hit limits the group to the hit slot, to be confirmed by the walk.
  always_comb begin
    incoming.data = group_data;
    incoming.length = group_length;
    incoming.start = group_start;
    incoming.base = group_base;
    incoming.btic = group_btic;
    incoming.fault = group_fault;
    incoming.limit = group_hit ? group_hit_slot : 2'd3;
    incoming.taken = group_hit;
    incoming.check = group_hit;
    incoming.jump = group_jump;
    incoming.jump_slot = group_jump_slot;
    incoming.jump_address = group_jump_address;
  end

  // Instruction starts from a start pointer, a carried half included
  function automatic logic [3:0] walk(input logic [1:0] start, input logic carry_in, input logic [3:0] length);
    logic [2:0] begin_position;
    logic [3:0] starts;

    begin_position = {1'b0, start} + {2'd0, carry_in};
    for (int p = 0; p < 4; p++) begin
      if (3'(p) == begin_position) begin
        starts[p] = 1'b1;
      end else if (3'(p) > begin_position && p > 0) begin
        starts[p] = ~(starts[(p + 3) % 4] & length[(p + 3) % 4]);
      end else begin
        starts[p] = 1'b0;
      end
    end
    return starts;
  endfunction

  // Carry
  logic        carry_valid;
  logic [15:0] carry_halfword;
  logic [31:1] carry_pc;

  assign carry = carry_valid;

  // Halfwords of L0 and their PCs. Only a BTIC group, which starts at any halfword, crosses
  // into the next group.
  logic [15:0] halfword [4];
  logic [31:3] base_next;
  logic [31:1] halfword_pc [4];

  assign base_next = first.base[31:3] + 29'd1;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [2:0] low;

      halfword[p] = first.data[16*p +: 16];
      low = {1'b0, first.base[2:1]} + 3'(p);
      halfword_pc[p] = {low[2] ? base_next : first.base[31:3], low[1:0]};
    end
  end

  // L0 walk and the ends of its instructions
  logic [3:0] starts;
  logic [3:0] ends;

  assign starts = walk(first.start, carry_valid, first.length);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      ends[p] = (carry_valid && first.start == 2'(p)) | (starts[p] & ~first.length[p]);
      if (p > 0) begin
        ends[p] = ends[p] | (starts[p-1] & first.length[p-1]);
      end
    end
  end

  // Direct jumps without a record (jal, c.j, c.jal). Each halfword's target is added in
  // parallel with the walk, which then only picks the first jump that starts.
  logic [3:0]       jump_here;
  logic [3:0][31:1] jump_target;
  logic             carry_jump;
  logic [31:1]      carry_target;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [31:0] word;
      logic [20:1] offset;

      word = {halfword[(p + 1) % 4], halfword[p]};
      if (first.length[p]) begin
        jump_here[p] = (p < 3) && word[6:0] == 7'b1101111;
        offset = {word[31], word[19:12], word[20], word[30:21]};
      end else begin
        jump_here[p] = word[1:0] == 2'b01 && word[14:13] == 2'b01;
        offset = {{10{word[12]}}, word[8], word[10:9], word[6], word[7], word[2], word[11], word[5:3]};
      end
      jump_target[p] = halfword_pc[p] + {{11{offset[20]}}, offset};
    end
  end

  logic [15:0] carry_upper;
  logic [20:1] carry_offset;

  assign carry_upper = halfword[first.start];
  assign carry_jump = carry_halfword[6:0] == 7'b1101111;
  assign carry_offset = {carry_upper[15], carry_upper[3:0], carry_halfword[15:12], carry_upper[4], carry_upper[14:5]};
  assign carry_target = carry_pc + {{11{carry_offset[20]}}, carry_offset};

  logic        decoded;
  logic [1:0]  decoded_end;
  logic [31:1] decoded_address;

  always_comb begin
    decoded = 1'b0;
    decoded_end = 2'd0;
    decoded_address = carry_target;
    if (carry_valid && carry_jump) begin
      decoded = 1'b1;
      decoded_end = first.start;
    end else begin
      for (int p = 3; p >= 0; p--) begin
        if (starts[p] && jump_here[p]) begin
          decoded = 1'b1;
          decoded_end = 2'(p) + 2'(first.length[p]);
          decoded_address = jump_target[p];
        end
      end
    end
  end

  // L0 decisions. A jump that ends before the BTIC slot, or a BTIC slot that the walk does
  // not end on, sends the fetch to the jump target or on to the next group.
  logic [2:0] jump_end;
  logic       jump_confirmed;
  logic       mismatch;
  logic       jump_first;
  logic [1:0] predicted_limit;
  logic       predicted_taken;
  logic       follow;
  logic [1:0] limit;
  logic       taken;
  logic       fire;

  assign jump_end = {1'b0, first.jump_slot} + {2'd0, first.length[first.jump_slot]};
  assign jump_confirmed = first.jump & starts[first.jump_slot] & (jump_end <= 3'd3);
  assign mismatch = first.check & ~ends[first.limit];
  assign jump_first = jump_confirmed & (~first.taken | mismatch | (jump_end[1:0] < first.limit));
  assign predicted_limit = jump_first ? jump_end[1:0] : (mismatch ? 2'd3 : first.limit);
  assign predicted_taken = jump_first | (~mismatch & first.taken);

  // A decoded jump that ends before the predicted limit, or at an untaken one, is followed.
  assign follow = decoded & ((decoded_end < predicted_limit) | (decoded_end == predicted_limit & ~predicted_taken));
  assign limit = follow ? decoded_end : predicted_limit;
  assign taken = follow | predicted_taken;
  assign fire = first_valid & ~first.fault & (jump_first | mismatch | follow);
  assign halt = first_valid & first.fault & ~flush;

  // Split
  logic [2:0]       count;
  logic [3:0][31:0] split_data;
  logic [3:0][31:1] split_pc;
  logic [3:0][1:0]  split_end;
  logic [2:0]       position;
  logic             carry_out;

  always_comb begin
    logic finished;

    count = 3'd0;
    position = {1'b0, first.start};
    split_data = '0;
    split_pc = '0;
    split_end = '0;
    finished = 1'b0;

    if (carry_valid) begin
      split_data[0] = {halfword[first.start], carry_halfword};
      split_pc[0] = carry_pc;
      split_end[0] = first.start;
      count = 3'd1;
      position = position + 3'd1;
    end

    for (int i = 0; i < 4; i++) begin
      if (!finished && position <= {1'b0, limit}) begin
        if (!first.length[position[1:0]]) begin
          split_data[count[1:0]] = {16'h0000, halfword[position[1:0]]};
          split_pc[count[1:0]] = halfword_pc[position[1:0]];
          split_end[count[1:0]] = position[1:0];
          count = count + 3'd1;
          position = position + 3'd1;
        end else if (position + 3'd1 <= {1'b0, limit}) begin
          split_data[count[1:0]] = {halfword[position[1:0] + 2'd1], halfword[position[1:0]]};
          split_pc[count[1:0]] = halfword_pc[position[1:0]];
          split_end[count[1:0]] = position[1:0] + 2'd1;
          count = count + 3'd1;
          position = position + 3'd2;
        end else begin
          finished = 1'b1;
        end
      end
    end
  end

  // The count and the carry come straight from the walk, which keeps them off the long split
  // chain; both feed the fetch enable.
  logic [2:0] end_count;

  always_comb begin
    end_count = 3'd0;
    for (int p = 0; p < 4; p++) begin
      if (ends[p] && 2'(p) <= limit) begin
        end_count = end_count + 3'd1;
      end
    end
  end

  assign carry_out = ~first.fault & (limit == 2'd3) & starts[3] & first.length[3];

  // L1 jump, walked with the carry that L0 leaves
  logic [3:0] second_starts;
  logic [2:0] second_jump_end;
  logic       second_fire;

  assign second_starts = walk(second.start, carry_out, second.length);
  assign second_jump_end = {1'b0, second.jump_slot} + {2'd0, second.length[second.jump_slot]};
  assign second_fire = first_valid & second_valid & ~first.fault & ~fire & ~second.fault & second.jump &
                       second_starts[second.jump_slot] & (second_jump_end <= 3'd3) &
                       (~second.taken | (second_jump_end[1:0] < second.limit));

  always_comb begin
    second_view = second;
    if (second_fire) begin
      second_view.limit = second_jump_end[1:0];
      second_view.taken = 1'b1;
      second_view.check = 1'b0;
      second_view.jump = 1'b0;
    end
  end

  assign restart = (fire | second_fire) & ~flush;

  always_comb begin
    if (second_fire) begin
      restart_address = second.jump_address;
    end else if (follow) begin
      restart_address = decoded_address;
    end else if (jump_first) begin
      restart_address = first.jump_address;
    end else begin
      restart_address = {base_next, 2'b00};
    end
  end

  // Offer. A faulted group gives one instruction with data 0 and nothing after it.
  always_comb begin
    offer_count = 3'd0;
    offer_data = split_data;
    offer_pc = split_pc;
    offer_fault = 4'd0;
    for (int i = 0; i < 4; i++) begin
      offer_taken[i] = taken & (split_end[i] == limit);
    end

    if (first_valid && first.fault) begin
      offer_count = 3'd1;
      offer_data[0] = 32'd0;
      offer_pc[0] = carry_valid ? carry_pc : halfword_pc[first.start];
      offer_taken = 4'd0;
      offer_fault = 4'd1;
    end else if (first_valid) begin
      offer_count = end_count;
    end
  end

  // L0 and L1 movement
  logic       done;
  logic       first_free;
  logic       second_load;
  logic       first_load;
  logic       younger_flush;
  logic [1:0] next_start;

  assign done = first_valid & (accept_count == offer_count);
  assign first_free = ~first_valid | done;
  assign younger_flush = fire | second_fire | halt;
  assign group_accept = ~flush & ~younger_flush & (first_free | ~second_valid);
  assign second_load = group_valid & group_accept & (first_free ? second_valid : ~second_valid);
  assign first_load = first_free & (second_valid | (group_valid & group_accept));

  assign next_start = (accept_count == 3'd0) ? first.start : split_end[2'(accept_count - 3'd1)] + 2'd1;

  always_comb begin
    first_next = first;
    if (first_free) begin
      first_next = second_valid ? second_view : incoming;
    end else begin
      first_next.start = next_start;
      first_next.limit = limit;
      first_next.taken = taken;
      first_next.check = 1'b0;
      first_next.jump = 1'b0;
    end
  end

  // Group registers, one clock gate each
  logic   first_clock;
  logic   second_clock;
  logic   first_enable;
  logic   second_enable;
  group_t second_next;

  assign first_enable = first_load | (first_valid & ~done & ((accept_count != 3'd0) | first.check | first.jump));
  assign second_enable = second_load | second_fire;
  assign second_next = second_load ? incoming : second_view;

  icache_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_enable),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  icache_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_enable),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first <= first_next;
  end

  always_ff @(posedge second_clock) begin
    second <= second_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (flush) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (fire | halt) begin
      first_valid <= ~done;
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_load | (first_valid & ~done);
      second_valid <= second_load | (second_valid & ~first_free);
    end
  end

  // Carry, consumed with the first instruction and refilled when L0 is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else if (flush) begin
      carry_valid <= 1'b0;
    end else if (done) begin
      carry_valid <= carry_out;
    end else if (first_valid && accept_count != 3'd0) begin
      carry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done && carry_out) begin
      carry_halfword <= halfword[3];
      carry_pc <= halfword_pc[3];
    end
  end

endmodule
