`timescale 1ns/1ps

// Cases of the memo review, counted in the low-power copy at the falling edge of clk
module lockstep_cases (
  input  logic clk
);

  string  names [$];
  string  lane_names [8];
  bit     required [string];
  longint counts [string];

  function automatic void declare(string name, bit must = 1);
    names.push_back(name);
    required[name] = must;
    counts[name] = 0;
  endfunction

  function automatic void add(string name, bit condition);
    if (condition)
      counts[name]++;
  endfunction

  initial begin
    declare("redirect after hit");
    declare("redirect with hit");
    declare("align restart after hit");
    declare("align restart with hit");
    declare("BTIC hit after hit");
    declare("BTIC hit with hit");
    declare("INVALIDATE after hit");
    declare("INVALIDATE with hit");
    declare("CTRL change after hit");
    declare("CTRL change with hit");
    declare("first fill write after hit");
    declare("first fill write with hit");
    declare("first fill write with hit, same set and way");
    declare("group 7 into next line, other way");
    declare("group 7 into next line, same way", 0);
    declare("memo read after INVALIDATE");
    declare("memo read with CACHE_EN low");
    declare("INVALIDATE sweep delays");
    declare("CTRL sweep delays");
    declare("memo read behind tag parity error");
    declare("memo reads");
    declare("memo reads that missed");
    declare("memo read on a kept memo");
    declare("memo read on a memo kept over fetch_req low");
    declare("fetch_req drops in mid-line");
    declare("parity error data");
    declare("parity error predecode");
    declare("parity error tag");
    declare("parity error BTIC");
    declare("scan_en pulses");
    declare("scan_en pulses with memo valid");
    declare("SRAM upsets, data bit");
    declare("SRAM upsets, byte parity bit");
    foreach (lane_names[lane]) begin
      lane_names[lane] = $sformatf("parity error data byte %0d alone", lane);
      declare(lane_names[lane]);
    end
    declare("INVALIDATE");
    declare("CACHE_EN off");
    declare("BTIC_EN off");
    declare("BTIC_EN on");
    declare("LOCK change");
    declare("AXI SLVERR beats");
    declare("AXI DECERR beats");
    declare("AXI slow beat cycles");
    declare("instr_ready backpressure cycles");
    declare("BTIC hits");
    declare("fills");
    declare("core resets", 0);
  end

  // Previous cycle
  bit         hit_before = 0;
  bit         invalidate_before = 0;
  bit         sequential_before = 0;
  logic [1:0] way_before;
  logic [31:1] address_before;
  logic       cache_enable_before = 1'b0;
  logic       btic_enable_before = 1'b0;
  logic [3:0] lock_before = 4'd0;
  bit         reset_before = 1;

  function automatic logic [1:0] way_of(logic [3:0] hit);
    for (int w = 3; w >= 0; w--)
      if (hit[w])
        return 2'(w);
    return 2'd0;
  endfunction

  always @(negedge clk) begin
    if (lockstep_tb.u_lp.core_rst_n !== 1'b1) begin
      if (!reset_before)
        counts["core resets"]++;
      reset_before = 1;
      hit_before = 0;
      invalidate_before = 0;
      sequential_before = 0;
    end else begin
      logic [3:0]  lookup_hit;
      bit          hit;
      bit          a_lookup;
      bit          memo_stage_a;
      bit          ctrl_change;
      logic [31:1] a_address;

      lookup_hit = lockstep_tb.u_lp.u_tag.lookup_hit;
      hit = |lookup_hit;
      a_lookup = lockstep_tb.u_lp.u_fetch_addr.a_valid & ~lockstep_tb.u_lp.u_fetch_addr.a_btic;
      memo_stage_a = a_lookup & lockstep_tb.u_lp.u_fetch_addr.a_memo;
      a_address = lockstep_tb.u_lp.u_fetch_addr.a_address;
      ctrl_change = !reset_before && (lockstep_tb.u_lp.cache_enable !== cache_enable_before ||
                                      lockstep_tb.u_lp.btic_enable !== btic_enable_before);

      // Events around a stage-A hit
      add("redirect after hit", hit_before && lockstep_tb.u_lp.redirect);
      add("redirect with hit", hit && lockstep_tb.u_lp.redirect);
      add("align restart after hit", hit_before && lockstep_tb.u_lp.align_restart);
      add("align restart with hit", hit && lockstep_tb.u_lp.align_restart);
      add("BTIC hit after hit", hit_before && lockstep_tb.u_lp.btic_hit);
      add("BTIC hit with hit", hit && lockstep_tb.u_lp.btic_hit);
      add("INVALIDATE after hit", hit_before && lockstep_tb.u_lp.invalidate);
      add("INVALIDATE with hit", hit && lockstep_tb.u_lp.invalidate);
      add("CTRL change after hit", hit_before && ctrl_change);
      add("CTRL change with hit", hit && ctrl_change);
      add("first fill write after hit", hit_before && lockstep_tb.u_lp.tag_write);
      add("first fill write with hit", hit && lockstep_tb.u_lp.tag_write);
      add("first fill write with hit, same set and way", hit && lockstep_tb.u_lp.tag_write &&
          lockstep_tb.u_lp.array_way == way_of(lookup_hit) && lockstep_tb.u_lp.array_address[8:3] == a_address[11:6]);

      // Sequential read from group 7 into group 0 of the next line
      if (hit && hit_before && sequential_before && a_address[5:3] == 3'd0 && address_before[5:3] == 3'd7 &&
          a_address[31:6] == address_before[31:6] + 26'd1) begin
        add("group 7 into next line, other way", way_of(lookup_hit) != way_before);
        add("group 7 into next line, same way", way_of(lookup_hit) == way_before);
      end

      // Memo reads whose valid bit or CACHE_EN went away as they issued
      add("memo read after INVALIDATE", memo_stage_a && invalidate_before);
      add("memo read with CACHE_EN low", memo_stage_a && !lockstep_tb.u_lp.cache_enable);
      add("memo read behind tag parity error", lockstep_tb.u_lp.u_fetch_addr.s_valid && !lockstep_tb.u_lp.s_btic &&
          lockstep_tb.u_lp.u_tag.tag_parity_error && lockstep_tb.u_lp.read_enable && lockstep_tb.u_lp.u_fetch_addr.memo_read);
      add("memo reads", memo_stage_a);
      add("memo reads that missed", memo_stage_a && !hit);

      // Parity errors in stage S by kind
      if (lockstep_tb.u_lp.u_fetch_addr.s_valid && !lockstep_tb.u_lp.s_btic && lockstep_tb.u_lp.way_hit) begin
        add("parity error data", |lockstep_tb.u_lp.u_way_select.byte_error);
        add("parity error predecode", ^lockstep_tb.u_lp.u_way_select.selected_predecode);
        add("parity error tag", lockstep_tb.u_lp.u_tag.tag_parity_error);

        // One byte lane wrong and nothing else, as a single upset data bit gives
        if (!lockstep_tb.u_lp.u_tag.tag_parity_error && !(^lockstep_tb.u_lp.u_way_select.selected_predecode))
          foreach (lane_names[lane])
            add(lane_names[lane], lockstep_tb.u_lp.u_way_select.byte_error == 8'(1 << lane));
      end
      add("parity error BTIC", lockstep_tb.u_lp.btic_invalidate);

      // Traffic
      add("INVALIDATE", lockstep_tb.u_lp.invalidate);
      add("CACHE_EN off", !reset_before && cache_enable_before && !lockstep_tb.u_lp.cache_enable);
      add("BTIC_EN off", !reset_before && btic_enable_before && !lockstep_tb.u_lp.btic_enable);
      add("BTIC_EN on", !reset_before && !btic_enable_before && lockstep_tb.u_lp.btic_enable);
      add("LOCK change", !reset_before && lock_before != lockstep_tb.u_lp.way_lock);
      add("BTIC hits", lockstep_tb.u_lp.btic_hit);
      add("fills", lockstep_tb.u_lp.tag_write);
      add("instr_ready backpressure cycles", lockstep_tb.lp_instr_valid != 2'b00 && !lockstep_tb.instr_ready);
      add("AXI slow beat cycles", lockstep_tb.lp_axi_rready && !lockstep_tb.axi_rvalid);
      if (lockstep_tb.axi_rvalid && lockstep_tb.lp_axi_rready) begin
        add("AXI SLVERR beats", lockstep_tb.axi_rresp == 2'b10);
        add("AXI DECERR beats", lockstep_tb.axi_rresp == 2'b11);
      end

      hit_before = hit;
      way_before = way_of(lookup_hit);
      address_before = a_address;
      invalidate_before = lockstep_tb.u_lp.invalidate;
      sequential_before = lockstep_tb.u_lp.read_enable && !lockstep_tb.u_lp.redirect && !lockstep_tb.u_lp.align_restart &&
                          !lockstep_tb.u_lp.u_fetch_addr.btic_read_done;
      reset_before = 0;
    end
    cache_enable_before = lockstep_tb.u_lp.cache_enable;
    btic_enable_before = lockstep_tb.u_lp.btic_enable;
    lock_before = lockstep_tb.u_lp.way_lock;
  end

  // Sweep delays, SRAM upsets and scan_en pulses are counted by the bench
  function automatic void count(string name);
    counts[name]++;
  endfunction

  function automatic int report();
    int missing;
    missing = 0;
    foreach (names[i]) begin
      string note;
      note = "";
      if (required[names[i]] && counts[names[i]] == 0) begin
        note = "  never reached";
        missing++;
      end
      $display("case %s: %0d%s", names[i], counts[names[i]], note);
    end
    return missing;
  endfunction

endmodule
