// Four-state reset check of the icache RTL: no unknown output once reset has acted
`timescale 1ns / 1ps

module four_state_tb;

  localparam int IDLE_CYCLES = 200;
  localparam int FETCH_CYCLES = 300;
  localparam logic [31:0] REDIRECT_BYTE_ADDRESS = 32'h0000_2040;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        fetch_req = 1'b0;
  logic        fetch_ready;
  logic        redir_valid = 1'b0;
  logic [31:1] redir_addr = '0;
  logic        redir_branch_valid = 1'b0;
  logic [31:1] redir_branch_pc = '0;
  logic        redir_branch_compressed = 1'b0;
  logic        redir_branch_taken = 1'b0;

  logic [1:0]  instr_valid;
  logic [31:0] instr_data0;
  logic [31:0] instr_data1;
  logic [31:1] instr_pc0;
  logic [31:1] instr_pc1;
  logic [1:0]  instr_taken;
  logic [1:0]  instr_fault;
  logic        instr_ready = 1'b1;

  logic        axi_arvalid;
  logic        axi_arready = 1'b0;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid = 1'b0;
  logic        axi_rready;
  logic [63:0] axi_rdata = '0;
  logic [1:0]  axi_rresp = '0;
  logic        axi_rlast = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  icache dut (.*);

  // Clocks at the functional periods, 110 MHz and 50 MHz
  always #4.545 clk = ~clk;
  always #10 pclk = ~pclk;

  // Memory side
  // The slave accepts one burst at a time and returns eight beats in wrap order. Each
  // 8-byte group holds a 32-bit addi followed by two c.nop, so every group starts with
  // an instruction and the stream mixes both lengths.
  int beats_left = 0;
  int bursts = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rdata <= '0;
      beats_left <= 0;
    end else if (beats_left == 0) begin
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_arready <= 1'b1;
      if (axi_arvalid && axi_arready) begin
        axi_arready <= 1'b0;
        beats_left <= 8;
        bursts <= bursts + 1;
      end
    end else if (!axi_rvalid || axi_rready) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= {16'h0001, 16'h0001, 32'h0000_0013};
      axi_rlast <= beats_left == 1;
      beats_left <= beats_left - 1;
    end
  end

  // Unknown outputs
  // Sampling starts at the first falling edge after a rising edge in reset, so every
  // register has seen its reset. A field that rides on a valid is judged only with it.
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int delivered = 0;
  int errors = 0;

  task automatic flag(string domain, string name, string value);
    errors++;
    if (errors <= 10)
      $error("four-state: %s is %s at %0.3f ns (%s sample)", name, value, $realtime, domain);
  endtask

`define KNOWN(domain, signal) \
  if ($isunknown(signal)) flag(domain, `"signal`", $sformatf("%b", signal));

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      `KNOWN("clk", fetch_ready)
      `KNOWN("clk", instr_valid)
      `KNOWN("clk", axi_arvalid)
      `KNOWN("clk", axi_rready)
      `KNOWN("clk", axi_arlen)
      `KNOWN("clk", axi_arsize)
      `KNOWN("clk", axi_arburst)
      `KNOWN("clk", axi_arcache)
      `KNOWN("clk", axi_arprot)
`ifndef SCAN_STITCHED
      `KNOWN("clk", scan_out)
`endif
      if (axi_arvalid === 1'b1)
        `KNOWN("clk", axi_araddr)
      if (instr_valid[0] === 1'b1) begin
        delivered++;
        `KNOWN("clk", instr_data0)
        `KNOWN("clk", instr_pc0)
        `KNOWN("clk", instr_taken[0])
        `KNOWN("clk", instr_fault[0])
      end
      if (instr_valid[1] === 1'b1) begin
        delivered++;
        `KNOWN("clk", instr_data1)
        `KNOWN("clk", instr_pc1)
        `KNOWN("clk", instr_taken[1])
        `KNOWN("clk", instr_fault[1])
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_samples++;
      `KNOWN("pclk", apb_pready)
      `KNOWN("pclk", apb_pslverr)
      if (apb_psel && apb_penable && apb_pready === 1'b1)
        `KNOWN("pclk", apb_prdata)
    end
  end

  initial begin
    @(posedge clk);
    @(negedge clk);
    core_checking = 1'b1;
  end

  initial begin
    @(posedge pclk);
    @(negedge pclk);
    apb_checking = 1'b1;
  end

  // APB read of CTRL
  task automatic apb_read(input logic [11:0] address);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    if (apb_pready !== 1'b1)
      $fatal(1, "four-state: APB read of 0x%03h never completes", address);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Sequence
  initial begin
    automatic int waited = 0;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    while (fetch_ready !== 1'b1 && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    if (fetch_ready !== 1'b1)
      $fatal(1, "four-state: fetch_ready still low %0d cycles after reset", waited);

    fetch_req = 1'b1;
    apb_read(12'h000);
    repeat (IDLE_CYCLES) @(negedge clk);

    redir_valid = 1'b1;
    redir_addr = REDIRECT_BYTE_ADDRESS[31:1];
    @(negedge clk);
    redir_valid = 1'b0;
    redir_addr = '0;
    for (int cycle = 0; cycle < FETCH_CYCLES; cycle++) begin
      instr_ready = cycle % 5 != 4;
      @(negedge clk);
    end

    if (bursts == 0 || delivered == 0)
      $error("four-state: the redirect fetched %0d bursts and delivered %0d instructions, so the data outputs went unchecked",
             bursts, delivered);
    if (errors != 0 || bursts == 0 || delivered == 0)
      $fatal(1, "four-state: %0d unknown output samples", errors);
    $display("four-state: no unknown output in %0d clk and %0d pclk samples, %0d bursts, %0d instructions delivered",
             core_samples, apb_samples, bursts, delivered);
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "four-state: time-out");
  end

endmodule
