// Branch target instruction cache. The entries live in flops (valid, group tag, slot of the
// branch's last halfword, 2-bit counter) and are compared in stage A with the fetch address
// register. The lowest slot at or after the fetch offset
// whose entry predicts taken wins and reads the target and instruction SRAMs at once, so the
// next fetch address and the target's first 64 bits arrive one cycle later. Training runs two
// cycles behind the port, and a new entry is written only when the 64 bits at its target
// have been captured from the fetch that its redirect started.
module icache_btic #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        invalidate,
  input  logic        inject,
  output logic        inject_done,

  // Lookup in stage A
  input  logic        lookup,
  input  logic [31:1] lookup_address,
  input  logic        read_allowed,
  output logic        hit,
  output logic [1:0]  hit_slot,
  output logic [31:1] next_address,

  // BTIC group in stage S
  output logic [63:0] target_word,
  output logic [63:0] instruction_word,
  input  logic        parity_error,

  // Training from the core
  input  logic        train_valid,
  input  logic [31:1] train_pc,
  input  logic        train_compressed,
  input  logic        train_taken,
  input  logic        redirect,
  input  logic [31:1] redirect_address,

  // Groups passing stage S, for the capture of a new entry
  input  logic        capture_valid,
  input  logic        capture_fault,
  input  logic        capture_other,
  input  logic [31:3] capture_group,
  input  logic [63:0] capture_data,
  input  logic [3:0]  capture_length
);

  logic        entry_valid   [ENTRIES];
  logic [31:3] entry_tag     [ENTRIES];
  logic [1:0]  entry_slot    [ENTRIES];
  logic [1:0]  entry_counter [ENTRIES];

  // Lookup. Allocation never holds one group and slot twice, so at most one entry matches
  // per slot and the row of each slot is an OR of the matching entries' indices.
  logic [3:0]      slot_hit;
  logic [3:0][5:0] slot_row;
  logic            taken_hit;
  logic [5:0]      read_row;
  logic            write_ready;
  logic            write_now;

  always_comb begin
    slot_hit = 4'd0;
    slot_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      logic equal;

      equal = entry_valid[e] & entry_counter[e][1] & ~|(entry_tag[e] ^ lookup_address[31:3]);
      for (int k = 0; k < 4; k++) begin
        if (equal && entry_slot[e] == 2'(k) && 2'(k) >= lookup_address[2:1]) begin
          slot_hit[k] = 1'b1;
          slot_row[k] = slot_row[k] | 6'(e);
        end
      end
    end
  end

  always_comb begin
    if (slot_hit[0]) begin
      hit_slot = 2'd0;
    end else if (slot_hit[1]) begin
      hit_slot = 2'd1;
    end else if (slot_hit[2]) begin
      hit_slot = 2'd2;
    end else begin
      hit_slot = 2'd3;
    end
  end

  assign read_row = slot_row[hit_slot];
  assign taken_hit = lookup & enable & (|slot_hit);
  assign hit = taken_hit & read_allowed;

  // Capture of a new entry
  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_FIRST,
    CAPTURE_SECOND,
    CAPTURE_READY
  } capture_state_t;

  capture_state_t capture_state;
  logic [31:1]    capture_target;
  logic [31:3]    capture_next_group;
  logic [63:0]    capture_buffer;
  logic [3:0]     capture_lengths;
  logic [5:0]     allocate_index;
  logic           allocate_index_valid;
  logic [31:3]    allocate_tag;
  logic [1:0]     allocate_slot;

  // SRAMs. A read for a hit goes first, and a new entry waits for a cycle without one.
  logic [7:0]  write_byte_parity;
  logic [62:0] write_target_body;
  logic [63:0] write_target_word;
  logic [63:0] target_read;
  logic [63:0] instruction_read;
  logic [5:0]  sram_address;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_byte_parity[i] = ^capture_buffer[8*i +: 8];
    end
  end

  assign write_target_body = {20'd0, write_byte_parity, capture_lengths, capture_next_group, capture_target[2:1]};
  assign write_target_word = {(^write_target_body) ^ inject, write_target_body};
  assign sram_address = hit ? read_row : allocate_index;
  assign inject_done = write_now & inject;

  icache_sram_64x64 u_target_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (hit | write_ready),
    .write      (write_now),
    .address    (sram_address),
    .write_data (write_target_word),
    .write_mask ({64{1'b1}}),
    .read_data  (target_read)
  );

  icache_sram_64x64 u_instruction_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (hit | write_ready),
    .write      (write_now),
    .address    (sram_address),
    .write_data (capture_buffer),
    .write_mask ({64{1'b1}}),
    .read_data  (instruction_read)
  );

  // The raw target word goes to the fetch address mux, the capture to stage S.
  assign next_address = target_read[30:0];

  logic       read_done;
  logic [5:0] read_row_done;
  logic [5:0] group_row;
  logic       capture_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      read_row_done <= read_row;
    end
  end

  icache_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    target_word <= target_read;
    instruction_word <= instruction_read;
    group_row <= read_row_done;
  end

  // Training, first cycle: the port. The branch's group and the next one are both
  // registered, so the compare in the next cycle starts after a single multiplexer.
  logic        train1_valid;
  logic        train1_allocate;
  logic        train1_taken;
  logic        train1_carry;
  logic [31:3] train1_pc_group;
  logic [31:3] train1_next_group;
  logic [1:0]  train1_slot;
  logic [31:3] train1_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train1_valid <= 1'b0;
      train1_allocate <= 1'b0;
    end else begin
      train1_valid <= train_valid & enable;
      train1_allocate <= train_valid & enable & train_taken & redirect;
    end
  end

  always_ff @(posedge clk) begin
    if (train_valid) begin
      train1_carry <= ~train_compressed & (train_pc[2:1] == 2'd3);
      train1_pc_group <= train_pc[31:3];
      train1_next_group <= train_pc[31:3] + 29'd1;
      train1_slot <= train_pc[2:1] + {1'b0, ~train_compressed};
      train1_taken <= train_taken;
    end
  end

  // Training, second cycle: last halfword's group, compare and victim. The match is
  // registered one-hot and encoded in the third cycle, so the encoder stays off the compare.
  assign train1_group = train1_carry ? train1_next_group : train1_pc_group;

  logic [ENTRIES-1:0] train_match;
  logic [63:0]        free;
  logic [5:0]         free_index;
  logic [5:0]         round_robin;

  always_comb begin
    free = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      train_match[e] = entry_valid[e] & ~|(entry_tag[e] ^ train1_group) & (entry_slot[e] == train1_slot);
      free[e] = ~entry_valid[e];
    end
  end

  // Lowest free entry, as eight groups of eight
  logic [7:0]      free_group;
  logic [7:0][2:0] free_low;
  logic [2:0]      free_group_index;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      free_group[g] = |free[8*g +: 8];
      free_low[g] = lowest(free[8*g +: 8]);
    end
    free_group_index = lowest(free_group);
    free_index = {free_group_index, free_low[free_group_index]};
  end

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    logic [2:0] index;

    index = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  logic               train2_valid;
  logic               train2_allocate;
  logic               train2_taken;
  logic               train2_any;
  logic [ENTRIES-1:0] train2_match;
  logic [5:0]         train2_match_index;
  logic [5:0]         train2_victim;
  logic [31:3]        train2_tag;
  logic [1:0]         train2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train2_valid <= 1'b0;
      train2_allocate <= 1'b0;
    end else begin
      train2_valid <= train1_valid & enable;
      train2_allocate <= train1_allocate & enable & ~redirect & ~invalidate;
    end
  end

  always_ff @(posedge clk) begin
    if (train1_valid) begin
      train2_taken <= train1_taken;
      train2_match <= train_match;
      train2_victim <= (|free_group) ? free_index : round_robin;
      train2_tag <= train1_group;
      train2_slot <= train1_slot;
    end
  end

  // Allocation never holds one group and slot twice, so the match is one-hot and its index
  // is an OR of the matching entries' indices.
  always_comb begin
    train2_any = |train2_match;
    train2_match_index = 6'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (train2_match[e]) begin
        train2_match_index = train2_match_index | 6'(e);
      end
    end
  end

  // Training, third cycle: counters, re-allocation, victim. An entry allocated again keeps
  // predicting with its old words until the new ones are written over them in one cycle;
  // invalidating it first would let a short loop miss its own branch on every pass.
  logic apply_counter;
  logic apply_allocate;

  assign apply_counter = train2_valid & ~train2_allocate & train2_any & enable;
  assign apply_allocate = train2_allocate & ~redirect & ~invalidate & enable & (capture_state != CAPTURE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= 6'd0;
    end else if (apply_allocate && !train2_any) begin
      round_robin <= (round_robin == 6'(ENTRIES - 1)) ? 6'd0 : round_robin + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_index_valid <= 1'b0;
    end else if (redirect || invalidate || !enable || write_now) begin
      allocate_index_valid <= 1'b0;
    end else if (apply_allocate) begin
      allocate_index_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_allocate) begin
      allocate_index <= train2_any ? train2_match_index : train2_victim;
      allocate_tag <= train2_tag;
      allocate_slot <= train2_slot;
    end
  end

  // Capture of the 64 bits at the target, from one group or two
  logic [1:0]  offset;
  logic [63:0] rotated_data;
  logic [3:0]  rotated_length;
  logic        first_group;
  logic        second_group;

  assign capture_next_group = capture_target[31:3] + 29'd1;
  assign offset = capture_target[2:1];
  assign first_group = capture_valid & (capture_group == capture_target[31:3]);
  assign second_group = capture_valid & (capture_group == capture_next_group);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rotated_data[16*j +: 16] = capture_data[16*((j + 32'(offset)) % 4) +: 16];
      rotated_length[j] = capture_length[(j + 32'(offset)) % 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_IDLE;
    end else if (redirect) begin
      capture_state <= (train_valid & enable & train_taken) ? CAPTURE_FIRST : CAPTURE_IDLE;
    end else if (invalidate || !enable) begin
      capture_state <= CAPTURE_IDLE;
    end else begin
      case (capture_state)
        CAPTURE_FIRST: begin
          if (first_group) begin
            capture_state <= (offset == 2'd0) ? CAPTURE_READY : CAPTURE_SECOND;
          end else if (capture_fault) begin
            capture_state <= CAPTURE_IDLE;
          end
        end
        CAPTURE_SECOND: begin
          if (second_group) begin
            capture_state <= CAPTURE_READY;
          end else if (capture_fault || capture_other || (capture_valid && !first_group)) begin
            capture_state <= CAPTURE_IDLE;
          end
        end
        CAPTURE_READY: begin
          if (write_now) begin
            capture_state <= CAPTURE_IDLE;
          end
        end
        default: begin
          capture_state <= CAPTURE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (redirect) begin
      capture_target <= redirect_address;
    end

    if (capture_state == CAPTURE_FIRST && first_group) begin
      capture_buffer <= rotated_data;
      capture_lengths <= rotated_length;
    end else if (capture_state == CAPTURE_SECOND && second_group) begin
      for (int j = 0; j < 4; j++) begin
        if (j >= 4 - 32'(offset)) begin
          capture_buffer[16*j +: 16] <= rotated_data[16*j +: 16];
          capture_lengths[j] <= rotated_length[j];
        end
      end
    end
  end

  assign write_ready = (capture_state == CAPTURE_READY) & allocate_index_valid & enable & ~invalidate;
  assign write_now = write_ready & ~hit;

  // Entries. Tag and slot change only when an entry is written and sit behind one clock gate
  // per entry; the valid bit and the counter are plain flops.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic written;
    logic counted;
    logic cleared;
    logic entry_clock;

    assign written = write_now & (allocate_index == 6'(e));
    assign counted = apply_counter & train2_match[e];
    assign cleared = invalidate | (parity_error & (group_row == 6'(e)));

    icache_clock_gate u_gate (
      .clk       (clk),
      .enable    (written),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic        valid;
    logic [31:3] tag;
    logic [1:0]  slot;
    logic [1:0]  counter;

    always_ff @(posedge entry_clock) begin
      tag <= allocate_tag;
      slot <= allocate_slot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (cleared) begin
        valid <= 1'b0;
      end else if (written) begin
        valid <= 1'b1;
      end
    end

    // The counter is data behind the valid bit, so it has no reset.
    always_ff @(posedge clk) begin
      if (written) begin
        counter <= 2'd2;
      end else if (counted && train2_taken && counter != 2'd3) begin
        counter <= counter + 2'd1;
      end else if (counted && !train2_taken && counter != 2'd0) begin
        counter <= counter - 2'd1;
      end
    end

    assign entry_valid[e] = valid;
    assign entry_tag[e] = tag;
    assign entry_slot[e] = slot;
    assign entry_counter[e] = counter;
  end

endmodule
