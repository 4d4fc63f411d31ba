diff --git a/rtl/icache.sv b/rtl/icache.sv
index 0e74023..ca1c8c7 100644
--- a/rtl/icache.sv
+++ b/rtl/icache.sv
@@ -179,6 +179,7 @@ module icache #(
   logic        fill_fault;
   logic        miss_request;
   logic        parity_request;
+  logic        parity_waiting;
   logic        group_valid;
   logic        group_accept;
   logic        align_restart;
@@ -232,6 +233,7 @@ module icache #(
     .fill_line             (fill_line),
     .fill_ready            (fill_ready),
     .fill_fault            (fill_fault),
+    .parity_waiting        (parity_waiting),
     .miss_request          (miss_request),
     .parity_request        (parity_request),
     .group_valid           (group_valid),
@@ -332,6 +334,7 @@ module icache #(
     .parity_request  (parity_request),
     .parity_group    (s_address[31:3]),
     .parity_way      (hit_way),
+    .parity_waiting  (parity_waiting),
     .idle            (refill_idle),
     .fill_active     (fill_active),
     .fill_line       (fill_line),
diff --git a/rtl/icache_fetch_addr.sv b/rtl/icache_fetch_addr.sv
index 8ece026..44629b4 100644
--- a/rtl/icache_fetch_addr.sv
+++ b/rtl/icache_fetch_addr.sv
@@ -47,6 +47,7 @@ module icache_fetch_addr (
   input  logic [31:6] fill_line,
   input  logic [7:0]  fill_ready,
   input  logic        fill_fault,
+  input  logic        parity_waiting,
   output logic        miss_request,
   output logic        parity_request,
 
@@ -136,7 +137,10 @@ module icache_fetch_addr (
   // A group behind L1 may be off the path (L1 can hold a jump, a BTIC hit or a fault that
   // align has not seen yet), so its miss is only retried, never sent to AXI.
   assign miss_request = s_valid & ~s_btic & miss & ~stage_flush & ~align_second;
-  assign parity_request = s_valid & ~s_btic & way_hit & parity_error & ~stage_flush;
+  // A parity error that meets a waiting refetch leaves its line valid and is not reported.
+  // The group is read again once the refill is idle, so the error is taken then and the
+  // line is refetched into its own way, which a locked way needs.
+  assign parity_request = s_valid & ~s_btic & way_hit & parity_error & ~stage_flush & ~parity_waiting;
 
   always_comb begin
     restart = 1'b0;
diff --git a/rtl/icache_refill.sv b/rtl/icache_refill.sv
index df40ef8..75f9d56 100644
--- a/rtl/icache_refill.sv
+++ b/rtl/icache_refill.sv
@@ -25,6 +25,7 @@ module icache_refill (
   input  logic        parity_request,
   input  logic [31:3] parity_group,
   input  logic [1:0]  parity_way,
+  output logic        parity_waiting,
   output logic        idle,
 
   // Fill buffer
@@ -94,6 +95,7 @@ module icache_refill (
   logic [31:3] start_group;
 
   assign idle = (state == REFILL_IDLE) & ~write_pending & ~parity_pending;
+  assign parity_waiting = parity_pending;
   assign start_parity = (state == REFILL_IDLE) & ~write_pending & parity_pending & fetch_req;
   assign start = start_parity | ((state == REFILL_IDLE) & ~write_pending & ~parity_pending & fetch_req & miss_request);
   assign start_group = start_parity ? parity_pending_group : miss_group;
diff --git a/tb/README.rst b/tb/README.rst
index 63e4426..61724bf 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -148,7 +148,8 @@
                                                   miss's victim (M4); then a data error in every way of every
                                                   set, set 0 with the park loop moved to set 1, each read
                                                   again while its refetch waits behind a burst held at its
-                                                  first beat; STATUS, ERR_ADDR and ERR_COUNT checked
+                                                  first beat; STATUS, ERR_ADDR and ERR_COUNT checked; at the
+                                                  end the case of ``+test=parity_wait``
 7   ``+test=axi_error +seed=1``                   SLVERR and DECERR on each beat of the wrap, a refetch after
                                                   each fault, slow beats under the handler's redirect (M3), each
                                                   failed line visited whole afterwards (exactly one more burst),
@@ -184,6 +185,13 @@
                                                   ``instr_ready`` high 35% of the time, long stalls and slow AXI
 === ============================================= =============================================================
 
+``+test=parity_wait +seed=1`` runs the last case of run 6 alone. A data error in a line
+of a fully locked set is found while the refetch of another line's data error waits
+behind a burst held at its first beat. Only the first error may be reported until that
+burst ends, and then both lines are refetched, the locked one into its own way. In three
+rounds, each after a miss elsewhere has taken the fill buffer, every locked line hits
+with no burst, and LOCK, STATUS, ERR_ADDR and ERR_COUNT are checked.
+
 Runs 9 and 10 cannot start the cache from a random state in Verilator. The four-state
 simulator runs them so with ``START_STATE``.
 
@@ -249,5 +257,8 @@
 * scan: ``scan_en``, ``test_mode`` and ``scan_in`` stay 0,
 * unknown values in Verilator, which has two states, so those checks act in the
   simulator only,
+* the second parity error of ``parity_wait`` in a set with only some ways locked, where
+  a line that lost its refetch would come back into an unlocked way and still hit, and
+  that the group was read while the first refetch waited, which no port shows,
 * ``BTIC_ENTRIES`` other than its default. The BTIC runs assume no size within 48 to 64,
   but only the default is built.
diff --git a/tb/icache_tb.sv b/tb/icache_tb.sv
index 05d2f7e..e8b3748 100644
--- a/tb/icache_tb.sv
+++ b/tb/icache_tb.sv
@@ -2167,6 +2167,111 @@
     check_all_registers();
   endtask
 
+  // End of run 6, and run parity_wait alone: a second parity error while the first line's refetch
+  // waits behind an open burst.
+  // Line B sits in a locked way of a fully locked set, so a line that lost its refetch could
+  // only be served from the fill buffer, and a miss on another line in between makes every
+  // later visit of B show as a burst.
+  task automatic test_parity_wait();
+    logic [31:0] line_a;
+    logic [31:0] line_b;
+    logic [31:0] line_c;
+    logic [31:0] line_d;
+    logic [31:0] locked [4];
+    int ar_before;
+    int ar_a;
+    int ar_b;
+
+    random_image();
+    put_park();
+    for (int i = 0; i < 4; i++) begin
+      locked[i] = line_in_set(20, i + 1);
+      put_line(locked[i]);
+    end
+    line_b = locked[0];
+    line_a = line_in_set(21, 1);
+    line_c = line_in_set(22, 1);
+    line_d = line_in_set(23, 1);
+    put_line(line_a);
+    put_line(line_c);
+    put_line(line_d);
+    power_on();
+    enable_cache();
+    start_core(park);
+    wait_executions(park, u_core.executions(park) + 3);
+
+    // A and B filled with a data error, then B's set filled and every way locked
+    reg_write(REG_ERR_INJECT, INJECT_DATA);
+    visit(line_a);
+    registers.inject = 4'h0;
+    reg_write(REG_ERR_INJECT, INJECT_DATA);
+    visit(line_b);
+    registers.inject = 4'h0;
+    for (int i = 1; i < 4; i++)
+      visit(locked[i]);
+    reg_write(REG_LOCK, 32'hF);
+    reg_check(REG_ERR_INJECT);
+    check_all_registers();
+
+    // C's burst held at its first beat
+    ar_before = u_axi.ar_count;
+    at_negedge();
+    u_axi.stop_at_beat = 0;
+    jump(line_c);
+    for (int waited = 0; u_axi.ar_count == ar_before && waited < 100; waited++)
+      @(posedge clk);
+    if (u_axi.ar_count != ar_before + 1 || u_axi.ar_log[ar_before] != line_c)
+      report_error($sformatf("no burst for line %08h to hold", line_c));
+    ar_before = u_axi.ar_count;
+    ar_a = u_axi.ar_count_of(line_a);
+    ar_b = u_axi.ar_count_of(line_b);
+
+    // A's refetch has to wait, and B's error falls while it does. Only A may be reported
+    // until the held burst ends.
+    jump(line_a);
+    clocks(16);
+    jump(line_b);
+    clocks(16);
+    registers.parity_event(line_a);
+    check_all_registers();
+    if (u_axi.ar_count != ar_before)
+      report_error($sformatf("%0d bursts started while the burst of %08h was open", u_axi.ar_count - ar_before, line_c));
+
+    // Release, then A's refetch and B's own
+    at_negedge();
+    u_axi.stop_at_beat = -1;
+    wait_executions(park, u_core.executions(park) + 2);
+    registers.parity_event(line_b);
+    check_all_registers();
+    if (u_axi.ar_count_of(line_a) != ar_a + 1)
+      report_error($sformatf("line %08h: %0d bursts after its parity error, expected 1", line_a, u_axi.ar_count_of(line_a) - ar_a));
+    if (u_axi.ar_count_of(line_b) != ar_b + 1)
+      report_error($sformatf("line %08h: %0d bursts after its parity error, expected 1", line_b, u_axi.ar_count_of(line_b) - ar_b));
+
+    // Every locked line and A hit, each round after a miss on D has taken the fill buffer
+    for (int round = 0; round < 3; round++) begin
+      int others;
+      visit(line_d);
+      ar_before = u_axi.ar_count;
+      ar_b = u_axi.ar_count_of(line_b);
+      for (int i = 0; i < 4; i++)
+        visit(locked[i]);
+      visit(line_a);
+      visit(line_b);
+      ar_b = u_axi.ar_count_of(line_b) - ar_b;
+      others = u_axi.ar_count - ar_before - ar_b;
+      if (ar_b != 0)
+        report_error($sformatf("round %0d: locked line %08h missed on %0d of 2 visits after its parity error, so it left its way",
+                               round, line_b, ar_b));
+      if (others != 0)
+        report_error($sformatf("round %0d: %0d bursts for the other locked lines or %08h, expected none", round, others, line_a));
+    end
+    check_all_registers();
+    jump(park);
+    quiesce();
+    check_all_registers();
+  endtask
+
   // A miss whose stream jumps from its critical group, or the next one, over a failing beat to
   // a later group of the wrap. The jump is a c.j or jal, which the cache follows itself, or a
   // taken branch that is not predicted, so the core redirects to the target. The failing beat
@@ -2919,7 +3024,11 @@
       "backpressure": test_random(1);
       "btic": test_btic();
       "straddle": test_straddle();
-      "parity": test_parity();
+      "parity": begin
+        test_parity();
+        test_parity_wait();
+      end
+      "parity_wait": test_parity_wait();
       "axi_error": test_axi_error();
       "invalidate": test_invalidate();
       "reset_core": test_reset_core();
