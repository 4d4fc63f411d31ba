// Control and status registers in clk. A request from icache_apb is taken when its synchronized
// toggle differs from our acknowledge toggle: the access is done at that edge, the read value is
// held for the APB side and the acknowledge toggles. The APB reset only clears the handshake,
// never a register, so fetching goes on unchanged through it.
module icache_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        apb_rst_n,
  input  logic        request_toggle,
  input  logic [2:0]  request_index,
  input  logic        request_write,
  input  logic [3:0]  request_write_data,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,

  output logic        cache_enable,
  output logic        btic_enable,
  output logic [3:0]  way_lock,
  output logic        invalidate,
  output logic [3:0]  inject,
  input  logic [3:0]  inject_done,
  input  logic        parity_error,
  input  logic [31:6] parity_error_line,
  input  logic        axi_error,
  input  logic        invalidate_busy
);

  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] INVALIDATE = 3'd1;
  localparam logic [2:0] LOCK = 3'd2;
  localparam logic [2:0] STATUS = 3'd3;
  localparam logic [2:0] ERR_ADDR = 3'd4;
  localparam logic [2:0] ERR_COUNT = 3'd5;
  localparam logic [2:0] ERR_INJECT = 3'd6;

  // APB reset seen in clk
  logic apb_alive;

  icache_sync u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_rst_n),
    .sync_out (apb_alive)
  );

  // Handshake reset: the core reset, or the APB reset once synchronized.
  // Scan mode keeps only the port reset, because apb_alive is a scan flop.
  logic link_rst_n;

  assign link_rst_n = rst_n & (apb_alive | test_mode);

  // Request synchronizer, one stage deeper than the APB reset copy
  logic request_synced;
  logic request_delayed;

  icache_sync u_request_sync (
    .clk      (clk),
    .rst_n    (link_rst_n),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_delayed <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_delayed <= request_synced;
      acknowledge_toggle <= request_delayed;
    end
  end

  // Access strobes
  logic access;
  logic write_ctrl;
  logic write_invalidate;
  logic write_lock;
  logic write_status;
  logic write_count;
  logic write_inject;

  assign access = request_delayed != acknowledge_toggle;
  assign write_ctrl = access & request_write & (request_index == CTRL);
  assign write_invalidate = access & request_write & (request_index == INVALIDATE);
  assign write_lock = access & request_write & (request_index == LOCK);
  assign write_status = access & request_write & (request_index == STATUS);
  assign write_count = access & request_write & (request_index == ERR_COUNT);
  assign write_inject = access & request_write & (request_index == ERR_INJECT);

  // Registers
  logic        parity_sticky;
  logic        axi_sticky;
  logic [31:6] error_line;
  logic [31:0] error_count;
  logic [31:0] count_base;
  logic        count_step;

  assign count_base = write_count ? 32'd0 : error_count;
  assign count_step = parity_error & ~&count_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_enable <= 1'b0;
      btic_enable <= 1'b0;
      way_lock <= 4'd0;
      invalidate <= 1'b0;
      inject <= 4'd0;
      parity_sticky <= 1'b0;
      axi_sticky <= 1'b0;
      error_line <= '0;
      error_count <= '0;
    end else begin
      if (write_ctrl) begin
        cache_enable <= request_write_data[0];
        btic_enable <= request_write_data[1];
      end

      invalidate <= write_invalidate & request_write_data[0];

      if (write_lock) begin
        way_lock <= request_write_data[3:0];
      end

      // A write arms or disarms; it wins over a use in the same cycle.
      if (write_inject) begin
        inject <= request_write_data[3:0];
      end else begin
        inject <= inject & ~inject_done;
      end

      // Sticky flags: a new event wins over a clear in the same cycle.
      parity_sticky <= parity_error | (parity_sticky & ~(write_status & request_write_data[1]));
      axi_sticky <= axi_error | (axi_sticky & ~(write_status & request_write_data[2]));

      if (parity_error) begin
        error_line <= parity_error_line;
      end

      // Saturating count; an error in the cycle of a clearing write counts once.
      if (write_count | count_step) begin
        error_count <= count_base + {31'd0, count_step};
      end
    end
  end

  // Read value, held for the APB side until the next request
  logic [31:0] read_value;

  always_comb begin
    case (request_index)
      CTRL:       read_value = {30'd0, btic_enable, cache_enable};
      LOCK:       read_value = {28'd0, way_lock};
      STATUS:     read_value = {29'd0, axi_sticky, parity_sticky, invalidate_busy};
      ERR_ADDR:   read_value = {error_line, 6'd0};
      ERR_COUNT:  read_value = error_count;
      ERR_INJECT: read_value = {28'd0, inject};
      default:    read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access & ~request_write) begin
      read_data <= read_value;
    end
  end

endmodule
