// Instruction cache with BTIC, top level
module icache #(
  parameter int BTIC_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        fetch_req,
  output logic        fetch_ready,
  input  logic        redir_valid,
  input  logic [31:1] redir_addr,
  input  logic        redir_branch_valid,
  input  logic [31:1] redir_branch_pc,
  input  logic        redir_branch_compressed,
  input  logic        redir_branch_taken,

  output logic [1:0]  instr_valid,
  output logic [31:0] instr_data0,
  output logic [31:0] instr_data1,
  output logic [31:1] instr_pc0,
  output logic [31:1] instr_pc1,
  output logic [1:0]  instr_taken,
  output logic [1:0]  instr_fault,
  input  logic        instr_ready,

  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // The scan chains are stitched after synthesis.
  assign scan_out = 9'd0;

  // Core reset and fetch ready. Each domain's reset also enters the other domain through a
  // synchronizer, as data.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic apb_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  icache_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= 1'b1;
    end
  end

  logic fetch_request;
  logic redirect;
  logic train_valid;

  assign fetch_request = fetch_req & fetch_ready;
  assign redirect = redir_valid & fetch_ready;
  assign train_valid = redir_branch_valid & fetch_ready;

  // Registers
  logic        request_toggle;
  logic [2:0]  request_index;
  logic        request_write;
  logic [3:0]  request_write_data;
  logic        acknowledge_toggle;
  logic [31:0] read_data;
  logic        cache_enable;
  logic        btic_enable;
  logic [3:0]  way_lock;
  logic        invalidate;
  logic [3:0]  inject;
  logic [3:0]  inject_done;
  logic        parity_report;
  logic [31:6] parity_report_line;
  logic        axi_error;
  logic        invalidate_busy;

  icache_apb u_apb (
    .pclk               (pclk),
    .presetn            (presetn),
    .test_mode          (test_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_rst_n         (core_rst_n),
    .apb_rst_n          (apb_rst_n),
    .request_toggle     (request_toggle),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data)
  );

  icache_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .apb_rst_n          (apb_rst_n),
    .request_toggle     (request_toggle),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .cache_enable       (cache_enable),
    .btic_enable        (btic_enable),
    .way_lock           (way_lock),
    .invalidate         (invalidate),
    .inject             (inject),
    .inject_done        (inject_done),
    .parity_error       (parity_report),
    .parity_error_line  (parity_report_line),
    .axi_error          (axi_error),
    .invalidate_busy    (invalidate_busy)
  );

  // Fetch address and control
  logic        btic_hit;
  logic [1:0]  btic_hit_slot;
  logic [31:1] btic_next_address;
  logic        btic_read_allowed;
  logic        read_enable;
  logic [11:3] read_address;
  logic        a_valid;
  logic        a_btic;
  logic [31:1] a_address;
  logic        s_btic;
  logic [31:1] s_address;
  logic        s_hit;
  logic [1:0]  s_hit_slot;
  logic        way_hit;
  logic        parity_error;
  logic        btic_parity_error;
  logic        fill_hit;
  logic        refill_idle;
  logic        array_priority;
  logic        array_write;
  logic        fill_active;
  logic [31:6] fill_line;
  logic [7:0]  fill_ready;
  logic        fill_fault;
  logic        miss_request;
  logic        parity_request;
  logic        group_valid;
  logic        group_accept;
  logic        align_restart;
  logic [31:1] align_restart_address;
  logic        align_halt;
  logic [2:0]  offer_count;
  logic        align_second;
  logic        align_carry;
  logic [2:0]  queue_count;
  logic        touch;
  logic        capture_valid;
  logic        capture_fault;
  logic        capture_other;
  logic        btic_invalidate;
  logic [63:0] group_data;
  logic [3:0]  group_length;
  logic [1:0]  group_start;
  logic [31:1] group_base;
  logic        group_fault;
  logic        group_jump;
  logic [1:0]  group_jump_slot;
  logic [31:1] group_jump_address;

  icache_fetch_addr u_fetch_addr (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .fetch_req             (fetch_request),
    .redirect              (redirect),
    .redirect_address      (redir_addr),
    .btic_hit              (btic_hit),
    .btic_hit_slot         (btic_hit_slot),
    .btic_next_address     (btic_next_address),
    .btic_read_allowed     (btic_read_allowed),
    .read_enable           (read_enable),
    .read_address          (read_address),
    .a_valid               (a_valid),
    .a_btic                (a_btic),
    .a_address             (a_address),
    .s_btic                (s_btic),
    .s_address             (s_address),
    .s_hit                 (s_hit),
    .s_hit_slot            (s_hit_slot),
    .way_hit               (way_hit),
    .parity_error          (parity_error),
    .btic_parity_error     (btic_parity_error),
    .btic_target           (group_base),
    .fill_hit              (fill_hit),
    .refill_idle           (refill_idle),
    .array_priority        (array_priority),
    .fill_active           (fill_active),
    .fill_line             (fill_line),
    .fill_ready            (fill_ready),
    .fill_fault            (fill_fault),
    .miss_request          (miss_request),
    .parity_request        (parity_request),
    .group_valid           (group_valid),
    .group_accept          (group_accept),
    .align_restart         (align_restart),
    .align_restart_address (align_restart_address),
    .align_halt            (align_halt),
    .align_count           (offer_count),
    .align_second          (align_second),
    .queue_count           (queue_count),
    .touch                 (touch),
    .capture_valid         (capture_valid),
    .capture_fault         (capture_fault),
    .capture_other         (capture_other),
    .btic_invalidate       (btic_invalidate),
    .parity_report         (parity_report),
    .parity_report_line    (parity_report_line)
  );

  // BTIC
  logic [63:0] btic_target_word;
  logic [63:0] btic_instruction_word;

  icache_btic #(
    .ENTRIES (BTIC_ENTRIES)
  ) u_btic (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (btic_enable),
    .invalidate       (invalidate),
    .inject           (inject[3]),
    .inject_done      (inject_done[3]),
    .lookup           (a_valid & ~a_btic),
    .lookup_address   (a_address),
    .read_allowed     (btic_read_allowed),
    .hit              (btic_hit),
    .hit_slot         (btic_hit_slot),
    .next_address     (btic_next_address),
    .target_word      (btic_target_word),
    .instruction_word (btic_instruction_word),
    .parity_error     (btic_invalidate),
    .train_valid      (train_valid),
    .train_pc         (redir_branch_pc),
    .train_compressed (redir_branch_compressed),
    .train_taken      (redir_branch_taken),
    .redirect         (redirect),
    .redirect_address (redir_addr),
    .capture_valid    (capture_valid),
    .capture_fault    (capture_fault),
    .capture_other    (capture_other),
    .capture_group    (s_address[31:3]),
    .capture_data     (group_data),
    .capture_length   (group_length)
  );

  // Refill
  logic [1:0]  array_way;
  logic [8:0]  array_address;
  logic [63:0] array_data;
  logic [31:0] array_predecode;
  logic        tag_write;
  logic [20:0] tag_data;
  logic        valid_set;
  logic [63:0] fill_data;
  logic [31:0] fill_predecode;
  logic [1:0]  victim_way;
  logic        victim_found;
  logic [3:0]  hit;
  logic [1:0]  hit_way;
  logic        hit_enabled;

  always_comb begin
    hit_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  icache_refill u_refill (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fetch_req       (fetch_request),
    .fetch_read      (read_enable),
    .cache_enable    (cache_enable),
    .invalidate      (invalidate),
    .redirect        (redirect),
    .inject          (inject[2:0]),
    .inject_done     (inject_done[2:0]),
    .miss_request    (miss_request),
    .miss_group      (s_address[31:3]),
    .miss_way        (victim_way),
    .miss_write      (hit_enabled & cache_enable & victim_found),
    .miss_phase      (align_carry & (s_address[2:1] == 2'd0)),
    .parity_request  (parity_request),
    .parity_group    (s_address[31:3]),
    .parity_way      (hit_way),
    .idle            (refill_idle),
    .fill_active     (fill_active),
    .fill_line       (fill_line),
    .fill_ready      (fill_ready),
    .fill_fault      (fill_fault),
    .read_group      (s_address[5:3]),
    .read_data       (fill_data),
    .read_predecode  (fill_predecode),
    .array_write     (array_write),
    .array_priority  (array_priority),
    .array_way       (array_way),
    .array_address   (array_address),
    .array_data      (array_data),
    .array_predecode (array_predecode),
    .tag_write       (tag_write),
    .tag_data        (tag_data),
    .valid_set       (valid_set),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_error       (axi_error),
    .invalidate_busy (invalidate_busy)
  );

  // Tag SRAMs, ways 0 and 1 in the first, 2 and 3 in the second
  logic [63:0] tag_word [2];
  logic        tag_parity_error;

  for (genvar h = 0; h < 2; h++) begin : g_tag
    logic tag_write_here;

    assign tag_write_here = tag_write & (array_way[1] == 1'(h));

    icache_sram_64x64 u_tag_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_enable | tag_write_here),
      .write      (tag_write_here),
      .address    (read_enable ? read_address[11:6] : array_address[8:3]),
      .write_data ({11'd0, tag_data, 11'd0, tag_data}),
      .write_mask (array_way[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
      .read_data  (tag_word[h])
    );
  end

  icache_tag u_tag (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cache_enable     (cache_enable),
    .invalidate       (invalidate),
    .way_lock         (way_lock),
    .lookup           (a_valid & ~a_btic),
    .address          (a_address[31:6]),
    .tag_word0        (tag_word[0]),
    .tag_word1        (tag_word[1]),
    .hit              (hit),
    .tag_parity_error (tag_parity_error),
    .hit_enabled      (hit_enabled),
    .set              (s_address[11:6]),
    .touch            (touch),
    .touch_way        (hit),
    .victim_way       (victim_way),
    .victim_found     (victim_found),
    .fill_clear       (tag_write),
    .fill_set         (valid_set),
    .fill_index       (array_address[8:3]),
    .fill_way         (array_way),
    .parity_clear     (parity_request)
  );

  // Data and predecode SRAMs with their capture registers, one set per way
  logic [3:0][63:0] way_data;
  logic [3:0][31:0] way_predecode;
  logic [8:0]       array_sram_address;

  // A fetch read goes first; the refill writes in a cycle without one.
  assign array_sram_address = read_enable ? read_address[11:3] : array_address;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic        write_here;
    logic [63:0] data_read;
    logic [31:0] predecode_read;

    assign write_here = array_write & (array_way == 2'(w));

    icache_sram_512x64 u_data_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_enable | write_here),
      .write      (write_here),
      .address    (array_sram_address),
      .write_data (array_data),
      .write_mask ({64{1'b1}}),
      .read_data  (data_read)
    );

    icache_sram_512x32 u_predecode_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_enable | write_here),
      .write      (write_here),
      .address    (array_sram_address),
      .write_data (array_predecode),
      .write_mask ({32{1'b1}}),
      .read_data  (predecode_read)
    );

    icache_way_capture u_capture (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (a_valid & ~a_btic),
      .data_in      (data_read),
      .predecode_in (predecode_read),
      .data         (way_data[w]),
      .predecode    (way_predecode[w])
    );
  end

  // Stage S
  icache_way_select u_way_select (
    .way_data              (way_data),
    .way_predecode         (way_predecode),
    .hit                   (hit),
    .tag_parity_error      (tag_parity_error),
    .btic                  (s_btic),
    .address               (s_address),
    .btic_target_word      (btic_target_word),
    .btic_instruction_word (btic_instruction_word),
    .fill_hit              (fill_hit),
    .fill_fault            (fill_fault),
    .fill_data             (fill_data),
    .fill_predecode        (fill_predecode),
    .way_hit               (way_hit),
    .parity_error          (parity_error),
    .btic_parity_error     (btic_parity_error),
    .fault                 (group_fault),
    .group_data            (group_data),
    .group_length          (group_length),
    .group_start           (group_start),
    .group_base            (group_base),
    .group_jump            (group_jump),
    .group_jump_slot       (group_jump_slot),
    .group_jump_address    (group_jump_address)
  );

  // Stage L and queue
  logic [3:0][31:0] offer_data;
  logic [3:0][31:1] offer_pc;
  logic [3:0]       offer_taken;
  logic [3:0]       offer_fault;
  logic [2:0]       accept_count;

  icache_align u_align (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .flush                (redirect),
    .group_valid          (group_valid),
    .group_data           (group_data),
    .group_length         (group_length),
    .group_start          (group_start),
    .group_base           (group_base),
    .group_btic           (s_btic),
    .group_fault          (group_fault),
    .group_hit            (s_hit),
    .group_hit_slot       (s_hit_slot),
    .group_jump           (group_jump),
    .group_jump_slot      (group_jump_slot),
    .group_jump_address   (group_jump_address),
    .group_accept         (group_accept),
    .offer_count          (offer_count),
    .offer_data           (offer_data),
    .offer_pc             (offer_pc),
    .offer_taken          (offer_taken),
    .offer_fault          (offer_fault),
    .accept_count         (accept_count),
    .restart              (align_restart),
    .restart_address      (align_restart_address),
    .halt                 (align_halt),
    .second_valid         (align_second),
    .carry                (align_carry)
  );

  icache_queue u_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .flush        (redirect),
    .offer_count  (offer_count),
    .offer_data   (offer_data),
    .offer_pc     (offer_pc),
    .offer_taken  (offer_taken),
    .offer_fault  (offer_fault),
    .accept_count (accept_count),
    .count        (queue_count),
    .instr_valid  (instr_valid),
    .instr_data0  (instr_data0),
    .instr_data1  (instr_data1),
    .instr_pc0    (instr_pc0),
    .instr_pc1    (instr_pc1),
    .instr_taken  (instr_taken),
    .instr_fault  (instr_fault),
    .instr_ready  (instr_ready)
  );

endmodule
