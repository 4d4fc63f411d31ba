diff --git a/rtl/icache.sv b/rtl/icache.sv
index ca1c8c7..c7bc373 100644
--- a/rtl/icache.sv
+++ b/rtl/icache.sv
@@ -159,6 +159,13 @@ module icache #(
   logic        btic_read_allowed;
   logic        read_enable;
   logic [11:3] read_address;
+  logic [3:0]  way_read;
+  logic        tag_read;
+  logic        a_memo;
+  logic [3:0]  a_memo_way;
+  logic [3:0]  lookup_hit;
+  logic        array_change;
+  logic [5:0]  array_set;
   logic        a_valid;
   logic        a_btic;
   logic [31:1] a_address;
@@ -206,6 +213,7 @@ module icache #(
   icache_fetch_addr u_fetch_addr (
     .clk                   (clk),
     .rst_n                 (core_rst_n),
+    .scan_en               (scan_en),
     .fetch_req             (fetch_request),
     .redirect              (redirect),
     .redirect_address      (redir_addr),
@@ -215,9 +223,14 @@ module icache #(
     .btic_read_allowed     (btic_read_allowed),
     .read_enable           (read_enable),
     .read_address          (read_address),
+    .way_read              (way_read),
+    .tag_read              (tag_read),
     .a_valid               (a_valid),
     .a_btic                (a_btic),
     .a_address             (a_address),
+    .a_memo                (a_memo),
+    .a_memo_way            (a_memo_way),
+    .lookup_hit            (lookup_hit),
     .s_btic                (s_btic),
     .s_address             (s_address),
     .s_hit                 (s_hit),
@@ -227,6 +240,10 @@ module icache #(
     .btic_parity_error     (btic_parity_error),
     .btic_target           (group_base),
     .fill_hit              (fill_hit),
+    .cache_enable          (cache_enable),
+    .invalidate            (invalidate),
+    .array_change          (array_change),
+    .array_set             (array_set),
     .refill_idle           (refill_idle),
     .array_priority        (array_priority),
     .fill_active           (fill_active),
@@ -369,6 +386,10 @@ module icache #(
     .invalidate_busy (invalidate_busy)
   );
 
+  // Any refill write to a set ends a way memo on that set
+  assign array_change = array_write;
+  assign array_set = array_address[8:3];
+
   // Tag SRAMs, ways 0 and 1 in the first, 2 and 3 in the second
   logic [63:0] tag_word [2];
   logic        tag_parity_error;
@@ -381,7 +402,7 @@ module icache #(
     icache_sram_64x64 u_tag_sram (
       .clk        (clk),
       .scan_en    (scan_en),
-      .enable     (read_enable | tag_write_here),
+      .enable     (tag_read | tag_write_here),
       .write      (tag_write_here),
       .address    (read_enable ? read_address[11:6] : array_address[8:3]),
       .write_data ({11'd0, tag_data, 11'd0, tag_data}),
@@ -398,8 +419,11 @@ module icache #(
     .way_lock         (way_lock),
     .lookup           (a_valid & ~a_btic),
     .address          (a_address[31:6]),
+    .memo             (a_memo),
+    .memo_way         (a_memo_way),
     .tag_word0        (tag_word[0]),
     .tag_word1        (tag_word[1]),
+    .lookup_hit       (lookup_hit),
     .hit              (hit),
     .tag_parity_error (tag_parity_error),
     .hit_enabled      (hit_enabled),
@@ -433,7 +457,7 @@ module icache #(
     icache_sram_512x64 u_data_sram (
       .clk        (clk),
       .scan_en    (scan_en),
-      .enable     (read_enable | write_here),
+      .enable     (way_read[w] | write_here),
       .write      (write_here),
       .address    (array_sram_address),
       .write_data (array_data),
@@ -444,7 +468,7 @@ module icache #(
     icache_sram_512x32 u_predecode_sram (
       .clk        (clk),
       .scan_en    (scan_en),
-      .enable     (read_enable | write_here),
+      .enable     (way_read[w] | write_here),
       .write      (write_here),
       .address    (array_sram_address),
       .write_data (array_predecode),
@@ -455,7 +479,7 @@ module icache #(
     icache_way_capture u_capture (
       .clk          (clk),
       .scan_en      (scan_en),
-      .enable       (a_valid & ~a_btic),
+      .enable       (a_valid & ~a_btic & (~a_memo | a_memo_way[w])),
       .data_in      (data_read),
       .predecode_in (predecode_read),
       .data         (way_data[w]),
diff --git a/rtl/icache_fetch_addr.sv b/rtl/icache_fetch_addr.sv
index 44629b4..62f509d 100644
--- a/rtl/icache_fetch_addr.sv
+++ b/rtl/icache_fetch_addr.sv
@@ -4,10 +4,12 @@
 // (sequential, replay, BTIC fall-through, restart after a miss) is written into the register
 // one cycle ahead, so the BTIC path to the SRAM pins crosses only the address mux. The unit
 // also keeps stages A and S and decides there whether a group goes on to align, waits for
-// the refill or is read again.
+// the refill or is read again. A way memo keeps the way and line of the last hit, so that a
+// sequential read in that line enables only its way's data and predecode SRAMs.
 module icache_fetch_addr (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // Core side, already qualified by fetch_ready
   input  logic        fetch_req,
@@ -23,11 +25,16 @@ module icache_fetch_addr (
   // Cache SRAM read
   output logic        read_enable,
   output logic [11:3] read_address,
+  output logic [3:0]  way_read,
+  output logic        tag_read,
 
   // Stage A
   output logic        a_valid,
   output logic        a_btic,
   output logic [31:1] a_address,
+  output logic        a_memo,
+  output logic [3:0]  a_memo_way,
+  input  logic [3:0]  lookup_hit,
 
   // Stage S
   output logic        s_btic,
@@ -40,6 +47,12 @@ module icache_fetch_addr (
   input  logic [31:1] btic_target,
   output logic        fill_hit,
 
+  // Array state seen by the memo
+  input  logic        cache_enable,
+  input  logic        invalidate,
+  input  logic        array_change,
+  input  logic [5:0]  array_set,
+
   // Refill
   input  logic        refill_idle,
   input  logic        array_priority,
@@ -112,7 +125,10 @@ module icache_fetch_addr (
   assign sequential_address = {issue_address[31:3] + 29'd1, 2'b00};
 
   // A jump in stage L flushes every younger group, so its target goes out at once.
-  assign read_enable = fetch_req & (redirect | align_restart | (pending & ~halted & (~waiting | wait_release) & ~throttle & ~btic_hit & ~array_priority));
+  logic read_next;
+
+  assign read_next = pending & ~halted & (~waiting | wait_release) & ~throttle & ~btic_hit & ~array_priority;
+  assign read_enable = fetch_req & (redirect | align_restart | read_next);
   assign read_address = issue_address[11:3];
   assign btic_read_allowed = fetch_req & ~redirect & ~halted;
 
@@ -172,6 +188,95 @@ module icache_fetch_addr (
 
   assign fall_through = (btic_hit_slot == 2'd3) ? {next_address[31:3], 2'b00} : {a_address[31:3], btic_hit_slot + 2'd1};
 
+  // Way memo
+  // A read from the next address register in the memo's line opens only the memo's way.
+  // Redirects and restarts read every way, so the memo's own terms are all registers.
+  logic        memo_valid;
+  logic [1:0]  memo_way;
+  logic [31:6] memo_line;
+  logic        memo_next;
+  logic [3:0]  memo_shut;
+  logic        memo_read;
+
+  assign memo_read = memo_next & ~redirect & ~align_restart;
+
+  for (genvar w = 0; w < 4; w++) begin : g_way_read
+    assign way_read[w] = fetch_req & (redirect | align_restart | (read_next & ~memo_shut[w]));
+  end
+
+  assign tag_read = fetch_req & (redirect | align_restart | (read_next & ~memo_next));
+
+  // The memo is set by any stage-A hit and cleared by every event that can end the line's
+  // sequential run or change the line's way. A clear wins over a set in the same cycle.
+  logic        memo_set;
+  logic        memo_clear;
+  logic        line_crossing;
+  logic        memo_valid_new;
+  logic [1:0]  memo_way_new;
+  logic [31:6] memo_line_new;
+  logic        memo_next_new;
+  logic        line_match;
+  logic [1:0]  lookup_way;
+
+  always_comb begin
+    lookup_way = 2'd0;
+    for (int w = 0; w < 4; w++) begin
+      if (lookup_hit[w]) begin
+        lookup_way = 2'(w);
+      end
+    end
+  end
+
+  assign memo_set = |lookup_hit;
+  assign memo_clear = redirect | align_restart | restart | btic_hit | btic_read_done
+                    | (s_valid & ~s_btic & (miss | parity_error | (~way_hit & fill_hit)))
+                    | (array_change & ((array_set == a_address[11:6]) | (array_set == memo_line[11:6])))
+                    | invalidate | ~cache_enable | scan_en;
+  assign line_crossing = read_enable & (next_address[5:3] == 3'd7);
+
+  assign memo_valid_new = (memo_set | memo_valid) & ~memo_clear;
+  assign memo_way_new = memo_set ? lookup_way : memo_way;
+  assign memo_line_new = memo_set ? a_address[31:6] : memo_line;
+
+  // Both line compares run beside the tag compare, which only picks one, because the hit
+  // arrives late behind the tag SRAMs
+  assign line_match = memo_set ? (next_address[31:6] == a_address[31:6]) : (next_address[31:6] == memo_line);
+  assign memo_next_new = memo_valid_new & ~line_crossing & line_match;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      memo_valid <= 1'b0;
+      memo_way <= 2'd0;
+      memo_line <= '0;
+      memo_next <= 1'b0;
+      memo_shut <= 4'd0;
+    end else begin
+      memo_valid <= memo_valid_new;
+      memo_way <= memo_way_new;
+      memo_line <= memo_line_new;
+      memo_next <= memo_next_new;
+      for (int w = 0; w < 4; w++) begin
+        memo_shut[w] <= memo_next_new & (memo_way_new != 2'(w));
+      end
+    end
+  end
+
+  // Stage A of a memo read
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      a_memo <= 1'b0;
+      a_memo_way <= 4'd0;
+    end else if (read_enable) begin
+      a_memo <= memo_read;
+      for (int w = 0; w < 4; w++) begin
+        a_memo_way[w] <= memo_read & (memo_way == 2'(w));
+      end
+    end else if (btic_hit) begin
+      a_memo <= 1'b0;
+      a_memo_way <= 4'd0;
+    end
+  end
+
   // Fetch state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/icache_tag.sv b/rtl/icache_tag.sv
index 73010f4..2008014 100644
--- a/rtl/icache_tag.sv
+++ b/rtl/icache_tag.sv
@@ -12,11 +12,14 @@ module icache_tag (
   // Stage A
   input  logic        lookup,
   input  logic [31:6] address,
+  input  logic        memo,
+  input  logic [3:0]  memo_way,
   // Bits [31:21] of each half are always 0.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [63:0] tag_word0,
   input  logic [63:0] tag_word1,
   /* verilator lint_on UNUSEDSIGNAL */
+  output logic [3:0]  lookup_hit,
   output logic [3:0]  hit,
   output logic        tag_parity_error,
   output logic        hit_enabled,
@@ -48,21 +51,30 @@ module icache_tag (
   assign stored[2] = tag_word1[20:0];
   assign stored[3] = tag_word1[52:32];
 
+  // A memo read leaves the tag SRAMs idle and takes the memo's way in place of the compare.
+  // The valid bit and CACHE_EN still count, as in the compare.
   always_comb begin
     for (int w = 0; w < 4; w++) begin
-      match[w] = lookup & cache_enable & valid[address[11:6]][w] & ~|(stored[w][19:0] ^ address[31:12]);
+      match[w] = lookup & cache_enable & valid[address[11:6]][w]
+               & (memo ? memo_way[w] : ~|(stored[w][19:0] ^ address[31:12]));
     end
   end
 
+  assign lookup_hit = match;
+
   // A miss may write the arrays only if its lookup ran with the cache enabled. A lookup that
   // ran disabled cannot tell whether the line is already in a way.
+  logic s_memo;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hit <= 4'd0;
       hit_enabled <= 1'b0;
+      s_memo <= 1'b0;
     end else begin
       hit <= match;
       hit_enabled <= cache_enable;
+      s_memo <= lookup & memo;
     end
   end
 
@@ -77,7 +89,9 @@ module icache_tag (
     address_parity <= ^address[31:12];
   end
 
-  assign tag_parity_error = |(hit & (stored_parity ^ {4{address_parity}}));
+  // The idle tag SRAMs of a memo read show an older word. The line's tag was checked in
+  // stage S of the read that set the memo.
+  assign tag_parity_error = ~s_memo & |(hit & (stored_parity ^ {4{address_parity}}));
 
   // Victim: an invalid unlocked way, else the pseudo-LRU walk over the unlocked ways
   logic [3:0] candidate;
