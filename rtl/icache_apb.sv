// APB3 slave in pclk. Every access to a mapped register is passed to icache_regs in clk with a
// toggle request, and the slave holds apb_pready low until the toggle acknowledge comes back.
// Address, write flag and write data are held in flops without reset while the request crosses.
// When the core domain is in reset, or the offset is unmapped, the access ends with PSLVERR at once.
module icache_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  // An access is taken in its setup phase, so penable is not needed. No register has a writable
  // bit above bit 3.
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_rst_n,
  output logic        apb_rst_n,
  output logic        request_toggle,
  output logic [2:0]  request_index,
  output logic        request_write,
  output logic [3:0]  request_write_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data
);

  // Own reset
  icache_reset_sync u_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n_out   (apb_rst_n)
  );

  // Core reset seen in pclk, "in reset" after our own reset
  logic core_alive;

  icache_sync u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_alive)
  );

  // The copy of the core reset is valid two edges after our own reset. Accesses wait until then,
  // so that an access right after presetn is not refused while the core is running.
  logic [1:0] startup;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      startup <= 2'b00;
    end else begin
      startup <= {startup[0], 1'b1};
    end
  end

  // Handshake reset: our own reset, or the core reset once synchronized.
  // Scan mode keeps only the port reset, because core_alive is a scan flop.
  logic link_rst_n;

  assign link_rst_n = apb_rst_n & (core_alive | test_mode);

  // Acknowledge synchronizer, one stage deeper than the core reset copy
  logic acknowledge_synced;
  logic acknowledge_delayed;

  icache_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (link_rst_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_synced)
  );

  always_ff @(posedge pclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      acknowledge_delayed <= 1'b0;
    end else begin
      acknowledge_delayed <= acknowledge_synced;
    end
  end

  // Address decode
  logic mapped;

  assign mapped = apb_paddr[11:5] == 7'd0 && apb_paddr[4:2] != 3'd7 && apb_paddr[1:0] == 2'd0;

  // Transfer control
  logic waiting;
  logic act;
  logic refuse;
  logic launch;
  logic finish;

  assign act = apb_psel & ~apb_pready & startup[1];
  assign refuse = act & (~core_alive | ~mapped);
  assign launch = act & ~refuse & ~waiting;
  assign finish = act & ~refuse & waiting & (acknowledge_delayed == request_toggle);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (launch) begin
        waiting <= 1'b1;
      end else if (refuse | finish) begin
        waiting <= 1'b0;
      end

      apb_pready <= refuse | finish;
      apb_pslverr <= refuse;

      if (refuse) begin
        apb_prdata <= '0;
      end else if (finish) begin
        apb_prdata <= request_write ? 32'd0 : read_data;
      end
    end
  end

  // Request toggle
  always_ff @(posedge pclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Held fields have no reset, so no reset can change them while clk samples them.
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_index <= apb_paddr[4:2];
      request_write <= apb_pwrite;
      request_write_data <= apb_pwdata[3:0];
    end
  end

endmodule
