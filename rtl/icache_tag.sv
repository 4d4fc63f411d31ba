// Tag compare, valid bits, pseudo-LRU and victim choice. The four tags are compared in stage
// A on the fetch address register and the hit vector is registered for stage S. The stored
// tag parity bits are registered beside it and checked in stage S against the parity of the
// address tag, so only the compare sits behind the slow tag SRAM output.
module icache_tag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cache_enable,
  input  logic        invalidate,
  input  logic [3:0]  way_lock,

  // Stage A
  input  logic        lookup,
  input  logic [31:6] address,
  // Bits [31:21] of each half are always 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tag_word0,
  input  logic [63:0] tag_word1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  hit,
  output logic        tag_parity_error,
  output logic        hit_enabled,

  // Stage S
  input  logic [5:0]  set,
  input  logic        touch,
  input  logic [3:0]  touch_way,
  output logic [1:0]  victim_way,
  output logic        victim_found,

  // Refill and parity
  input  logic        fill_clear,
  input  logic        fill_set,
  input  logic [5:0]  fill_index,
  input  logic [1:0]  fill_way,
  input  logic        parity_clear
);

  logic [3:0] valid [64];
  logic [2:0] lru [64];

  // Compare
  logic [20:0] stored [4];
  logic [3:0]  match;

  assign stored[0] = tag_word0[20:0];
  assign stored[1] = tag_word0[52:32];
  assign stored[2] = tag_word1[20:0];
  assign stored[3] = tag_word1[52:32];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      match[w] = lookup & cache_enable & valid[address[11:6]][w] & ~|(stored[w][19:0] ^ address[31:12]);
    end
  end

  // A miss may write the arrays only if its lookup ran with the cache enabled. A lookup that
  // ran disabled cannot tell whether the line is already in a way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 4'd0;
      hit_enabled <= 1'b0;
    end else begin
      hit <= match;
      hit_enabled <= cache_enable;
    end
  end

  // Tag parity, checked in stage S on the hitting way
  logic [3:0] stored_parity;
  logic       address_parity;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      stored_parity[w] <= stored[w][20];
    end
    address_parity <= ^address[31:12];
  end

  assign tag_parity_error = |(hit & (stored_parity ^ {4{address_parity}}));

  // Victim: an invalid unlocked way, else the pseudo-LRU walk over the unlocked ways
  logic [3:0] candidate;
  logic [3:0] empty;
  logic [2:0] order;
  logic       right;

  assign candidate = ~way_lock;
  assign empty = candidate & ~valid[set];
  assign order = lru[set];
  assign victim_found = |candidate;
  assign right = (candidate[2] | candidate[3]) & (~(candidate[0] | candidate[1]) | order[0]);

  always_comb begin
    if (empty[0]) begin
      victim_way = 2'd0;
    end else if (empty[1]) begin
      victim_way = 2'd1;
    end else if (empty[2]) begin
      victim_way = 2'd2;
    end else if (empty[3]) begin
      victim_way = 2'd3;
    end else if (right) begin
      victim_way = (candidate[3] & (~candidate[2] | order[2])) ? 2'd3 : 2'd2;
    end else begin
      victim_way = (candidate[1] & (~candidate[0] | order[1])) ? 2'd1 : 2'd0;
    end
  end

  // Most recently used: bit 0 points at the other pair, bits 1 and 2 at the other way
  function automatic logic [2:0] promote(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] result;

    result = state;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  logic [1:0] touch_index;

  always_comb begin
    touch_index = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (touch_way[w]) begin
        touch_index = 2'(w);
      end
    end
  end

  // Valid bits and LRU state. The parity clear acts on the set and way of stage S.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        valid[s] <= 4'd0;
        lru[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (invalidate) begin
          valid[s] <= 4'd0;
        end else begin
          for (int w = 0; w < 4; w++) begin
            if (fill_index == 6'(s) && fill_way == 2'(w) && (fill_clear || fill_set)) begin
              valid[s][w] <= fill_set;
            end else if (parity_clear && set == 6'(s) && touch_way[w]) begin
              valid[s][w] <= 1'b0;
            end
          end
        end

        if (fill_set && fill_index == 6'(s)) begin
          lru[s] <= promote(lru[s], fill_way);
        end else if (touch && set == 6'(s)) begin
          lru[s] <= promote(lru[s], touch_index);
        end
      end
    end
  end

endmodule
