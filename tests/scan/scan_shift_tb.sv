// Scan shift through the nine stitched chains of the icache netlist
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int WINDOW = 64;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic        fetch_ready;
  logic [1:0]  instr_valid;
  logic [31:0] instr_data0;
  logic [31:0] instr_data1;
  logic [31:1] instr_pc0;
  logic [31:1] instr_pc1;
  logic [1:0]  instr_taken;
  logic [1:0]  instr_fault;
  logic        axi_arvalid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_rready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Functional inputs stay quiet, resets stay released
  icache dut (
    .clk                     (clk),
    .rst_n                   (1'b1),
    .pclk                    (pclk),
    .presetn                 (1'b1),
    .fetch_req               (1'b0),
    .fetch_ready             (fetch_ready),
    .redir_valid             (1'b0),
    .redir_addr              (31'd0),
    .redir_branch_valid      (1'b0),
    .redir_branch_pc         (31'd0),
    .redir_branch_compressed (1'b0),
    .redir_branch_taken      (1'b0),
    .instr_valid             (instr_valid),
    .instr_data0             (instr_data0),
    .instr_data1             (instr_data1),
    .instr_pc0               (instr_pc0),
    .instr_pc1               (instr_pc1),
    .instr_taken             (instr_taken),
    .instr_fault             (instr_fault),
    .instr_ready             (1'b0),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (1'b0),
    .axi_araddr              (axi_araddr),
    .axi_arlen               (axi_arlen),
    .axi_arsize              (axi_arsize),
    .axi_arburst             (axi_arburst),
    .axi_arcache             (axi_arcache),
    .axi_arprot              (axi_arprot),
    .axi_rvalid              (1'b0),
    .axi_rready              (axi_rready),
    .axi_rdata               (64'd0),
    .axi_rresp               (2'd0),
    .axi_rlast               (1'b0),
    .apb_psel                (1'b0),
    .apb_penable             (1'b0),
    .apb_pwrite              (1'b0),
    .apb_paddr               (12'd0),
    .apb_pwdata              (32'd0),
    .apb_prdata              (apb_prdata),
    .apb_pready              (apb_pready),
    .apb_pslverr             (apb_pslverr),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );

  // Shift clocks, 40 ns, both in phase
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  int   length [CHAINS];
  bit   sent [CHAINS][$];
  logic received [CHAINS][$];

  // A bit is read and the next one driven at each falling edge, so scan_out read at
  // falling edge k + L returns the bit driven at falling edge k for a chain of L flops.
  function automatic bit returns_pattern(int chain, int delay, int first, int last, bit inverted);
    for (int k = first; k < last; k++) begin
      if (received[chain][k] !== logic'(sent[chain][k - delay] ^ inverted))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string tally(int chain);
    int zeros = 0;
    int ones = 0;
    int unknown = 0;
    for (int k = 0; k < received[chain].size(); k++) begin
      if (received[chain][k] === 1'b0)
        zeros++;
      else if (received[chain][k] === 1'b1)
        ones++;
      else
        unknown++;
    end
    return $sformatf("%0d zeros, %0d ones, %0d X or Z", zeros, ones, unknown);
  endfunction

  initial begin
    automatic int seed;
    automatic int longest = 0;
    automatic int shifts;
    automatic int failures = 0;

    // Chain table
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: no length for chain %0d (+length%0d=N)", chain, chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = 2 * longest + WINDOW;
    process::self().srandom(seed);

    // Shift
    for (int k = 0; k < shifts; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = 1'($urandom);
        received[chain].push_back(scan_out[chain]);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    // Delay through each chain
    // A window of 64 random bits picks the delay, and every bit after it must then
    // agree, so a flop that drops or repeats a bit anywhere along the chain shows up.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = 0;
      automatic int inverted = 0;
      automatic int first_bad = -1;
      automatic int bad = 0;
      for (int delay = 1; delay + WINDOW <= shifts && found == 0 && inverted == 0; delay++) begin
        if (returns_pattern(chain, delay, delay, delay + WINDOW, 1'b0))
          found = delay;
        else if (returns_pattern(chain, delay, delay, delay + WINDOW, 1'b1))
          inverted = delay;
      end

      if (inverted != 0) begin
        $error("scan shift: chain %0d returns the pattern inverted after %0d shifts", chain, inverted);
        failures++;
        continue;
      end
      if (found == 0) begin
        $error("scan shift: chain %0d (scan_in[%0d] to scan_out[%0d]) never returns the pattern within %0d shifts, scan_out read %s",
               chain, chain, chain, shifts, tally(chain));
        failures++;
        continue;
      end
      if (found != length[chain]) begin
        $error("scan shift: chain %0d returns the pattern after %0d shifts, but the chain table gives %0d flops",
               chain, found, length[chain]);
        failures++;
        continue;
      end

      for (int k = found; k < shifts; k++) begin
        if (received[chain][k] !== logic'(sent[chain][k - found])) begin
          bad++;
          if (first_bad < 0)
            first_bad = k;
        end
      end
      if (bad != 0) begin
        $error("scan shift: chain %0d loses %0d of %0d bits after %0d shifts, first at shift %0d (sent %0b, read %0b)",
               chain, bad, shifts - found, found, first_bad, sent[chain][first_bad - found], received[chain][first_bad]);
        failures++;
        continue;
      end
      $display("scan shift: chain %0d, %0d flops, %0d random bits returned intact", chain, found, shifts - found);
    end

    if (failures != 0)
      $fatal(1, "scan shift: %0d of %0d chains fail", failures, CHAINS);
    $display("scan shift: all %0d chains pass, %0d shifts at 40 ns, seed %0d", CHAINS, shifts, seed);
    $finish;
  end

endmodule
