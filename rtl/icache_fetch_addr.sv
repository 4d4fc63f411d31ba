// Fetch address unit and fetch control. Stage F picks the redirect, a restart from align, the
// next address that the BTIC target SRAM gives in the cycle after a taken hit, or the next
// address register, and drives the cache SRAM address and enable. Every other source
// (sequential, replay, BTIC fall-through, restart after a miss) is written into the register
// one cycle ahead, so the BTIC path to the SRAM pins crosses only the address mux. The unit
// also keeps stages A and S and decides there whether a group goes on to align, waits for
// the refill or is read again.
module icache_fetch_addr (
  input  logic        clk,
  input  logic        rst_n,

  // Core side, already qualified by fetch_ready
  input  logic        fetch_req,
  input  logic        redirect,
  input  logic [31:1] redirect_address,

  // BTIC
  input  logic        btic_hit,
  input  logic [1:0]  btic_hit_slot,
  input  logic [31:1] btic_next_address,
  output logic        btic_read_allowed,

  // Cache SRAM read
  output logic        read_enable,
  output logic [11:3] read_address,

  // Stage A
  output logic        a_valid,
  output logic        a_btic,
  output logic [31:1] a_address,

  // Stage S
  output logic        s_btic,
  output logic [31:1] s_address,
  output logic        s_hit,
  output logic [1:0]  s_hit_slot,
  input  logic        way_hit,
  input  logic        parity_error,
  input  logic        btic_parity_error,
  input  logic [31:1] btic_target,
  output logic        fill_hit,

  // Refill
  input  logic        refill_idle,
  input  logic        array_priority,
  input  logic        fill_active,
  input  logic [31:6] fill_line,
  input  logic [7:0]  fill_ready,
  input  logic        fill_fault,
  output logic        miss_request,
  output logic        parity_request,

  // Align and queue
  output logic        group_valid,
  input  logic        group_accept,
  input  logic        align_restart,
  input  logic [31:1] align_restart_address,
  input  logic        align_halt,
  input  logic [2:0]  align_count,
  input  logic        align_second,
  input  logic [2:0]  queue_count,

  // Side effects of stage S
  output logic        touch,
  output logic        capture_valid,
  output logic        capture_fault,
  output logic        capture_other,
  output logic        btic_invalidate,
  output logic        parity_report,
  output logic [31:6] parity_report_line
);

  logic        s_valid;
  logic        pending;
  logic        waiting;
  logic        halted;
  logic        btic_read_done;
  logic [31:1] next_address;

  // Throttle on registered occupancy: queue, L0's instructions, and four for every group in
  // L1, S and A. Fifteen or more leaves no room for one more group of four.
  logic [1:0] groups;
  logic [4:0] load;
  logic       throttle;

  assign groups = 2'(align_second) + 2'(s_valid) + 2'(a_valid);
  assign load = 5'(queue_count) + 5'(align_count) + {1'b0, groups, 2'b00};
  assign throttle = load >= 5'd15;

  // A waiting fetch goes again once the refill is free or its group is in the fill buffer.
  logic wait_release;

  assign wait_release = refill_idle | (fill_active & (fill_line == next_address[31:6]) & (fill_ready[next_address[5:3]] | fill_fault));

  // Stage F
  logic [31:1] issue_address;
  logic [31:1] sequential_address;

  always_comb begin
    if (redirect) begin
      issue_address = redirect_address;
    end else if (align_restart) begin
      issue_address = align_restart_address;
    end else if (btic_read_done) begin
      issue_address = btic_next_address;
    end else begin
      issue_address = next_address;
    end
  end

  assign sequential_address = {issue_address[31:3] + 29'd1, 2'b00};

  // A jump in stage L flushes every younger group, so its target goes out at once.
  assign read_enable = fetch_req & (redirect | align_restart | (pending & ~halted & (~waiting | wait_release) & ~throttle & ~btic_hit & ~array_priority));
  assign read_address = issue_address[11:3];
  assign btic_read_allowed = fetch_req & ~redirect & ~halted;

  // Stage S: where the group goes
  logic fill_match;
  logic cache_good;
  logic miss;
  logic good;
  logic stage_flush;
  logic restart;
  logic restart_wait;
  logic [31:1] restart_address;

  assign fill_match = fill_active & (fill_line == s_address[31:6]);
  assign fill_hit = fill_match & (fill_ready[s_address[5:3]] | fill_fault);
  assign cache_good = way_hit ? ~parity_error : fill_hit;
  assign miss = ~way_hit & ~fill_hit;
  assign good = s_btic ? ~btic_parity_error : cache_good;
  assign stage_flush = redirect | align_restart | align_halt;

  assign group_valid = s_valid & good & ~stage_flush;
  // A group behind L1 may be off the path (L1 can hold a jump, a BTIC hit or a fault that
  // align has not seen yet), so its miss is only retried, never sent to AXI.
  assign miss_request = s_valid & ~s_btic & miss & ~stage_flush & ~align_second;
  assign parity_request = s_valid & ~s_btic & way_hit & parity_error & ~stage_flush;

  always_comb begin
    restart = 1'b0;
    restart_wait = 1'b0;
    restart_address = s_address;
    if (s_valid && !stage_flush) begin
      if (s_btic && btic_parity_error) begin
        restart = 1'b1;
      end else if (!s_btic && !cache_good) begin
        restart = 1'b1;
        restart_wait = 1'b1;
      end else if (!group_accept) begin
        restart = 1'b1;
        restart_address = s_btic ? btic_target : s_address;
      end
    end
  end

  assign touch = s_valid & ~s_btic & way_hit & ~parity_error;
  assign capture_valid = s_valid & ~s_btic & cache_good & ~(~way_hit & fill_fault);
  assign capture_fault = s_valid & ~s_btic & ~way_hit & fill_hit & fill_fault;
  assign capture_other = s_valid & s_btic;
  assign btic_invalidate = s_valid & s_btic & btic_parity_error;
  assign parity_report = parity_request | (btic_invalidate & ~stage_flush);
  assign parity_report_line = s_btic ? btic_target[31:6] : s_address[31:6];

  // The BTIC fall-through of a group in A is the halfword after the hit slot.
  logic [31:1] fall_through;

  assign fall_through = (btic_hit_slot == 2'd3) ? {next_address[31:3], 2'b00} : {a_address[31:3], btic_hit_slot + 2'd1};

  // Fetch state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      waiting <= 1'b0;
      halted <= 1'b0;
      btic_read_done <= 1'b0;
      a_valid <= 1'b0;
      s_valid <= 1'b0;
    end else if (redirect) begin
      pending <= 1'b1;
      waiting <= 1'b0;
      halted <= 1'b0;
      btic_read_done <= 1'b0;
      a_valid <= read_enable;
      s_valid <= 1'b0;
    end else if (align_restart) begin
      waiting <= 1'b0;
      btic_read_done <= 1'b0;
      a_valid <= read_enable;
      s_valid <= 1'b0;
    end else if (align_halt) begin
      waiting <= 1'b0;
      halted <= 1'b1;
      btic_read_done <= 1'b0;
      a_valid <= 1'b0;
      s_valid <= 1'b0;
    end else if (restart) begin
      waiting <= restart_wait;
      btic_read_done <= 1'b0;
      a_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        waiting <= 1'b0;
      end
      btic_read_done <= btic_hit;
      a_valid <= read_enable | btic_hit;
      s_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (redirect || align_restart) begin
      next_address <= read_enable ? sequential_address : issue_address;
    end else if (restart) begin
      next_address <= restart_address;
    end else if (read_enable) begin
      next_address <= sequential_address;
    end else if (btic_read_done) begin
      next_address <= btic_next_address;
    end

    if (read_enable) begin
      a_address <= issue_address;
      a_btic <= 1'b0;
    end else if (btic_hit) begin
      a_address <= fall_through;
      a_btic <= 1'b1;
    end

    s_btic <= a_btic;
    s_address <= a_address;
    s_hit <= btic_hit;
    s_hit_slot <= btic_hit_slot;
  end

endmodule
