// Refill: one AXI burst at a time, critical group first. Each beat is registered at the port,
// predecoded in the next cycle and kept in the line fill buffer, which serves stage S as the
// beats arrive. The groups are written into the victim way in arrival order, each in a cycle
// without a fetch read. The tag goes with the first write and the valid bit with the last
// one, when no beat has failed. An invalidate cancels an open fill: the burst drains with
// rready high, the fill buffer stops forwarding and nothing more is written.
module icache_refill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fetch_req,
  input  logic        fetch_read,
  input  logic        cache_enable,
  input  logic        invalidate,
  input  logic        redirect,
  input  logic [2:0]  inject,
  output logic [2:0]  inject_done,

  // Requests from stage S
  input  logic        miss_request,
  input  logic [31:3] miss_group,
  input  logic [1:0]  miss_way,
  input  logic        miss_write,
  input  logic        miss_phase,
  input  logic        parity_request,
  input  logic [31:3] parity_group,
  input  logic [1:0]  parity_way,
  output logic        idle,

  // Fill buffer
  output logic        fill_active,
  output logic [31:6] fill_line,
  output logic [7:0]  fill_ready,
  output logic        fill_fault,
  input  logic [2:0]  read_group,
  output logic [63:0] read_data,
  output logic [31:0] read_predecode,

  // Array writes
  output logic        array_write,
  output logic        array_priority,
  output logic [1:0]  array_way,
  output logic [8:0]  array_address,
  output logic [63:0] array_data,
  output logic [31:0] array_predecode,
  output logic        tag_write,
  output logic [20:0] tag_data,
  output logic        valid_set,

  // AXI read master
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
  // Only bit 1 tells an error (SLVERR, DECERR) from OKAY.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_rlast,

  output logic        axi_error,
  output logic        invalidate_busy
);

  typedef enum logic [1:0] {
    REFILL_IDLE,
    REFILL_ADDRESS,
    REFILL_DATA
  } refill_state_t;

  refill_state_t state;
  logic [2:0]    critical;
  logic [1:0]    way;
  logic          cancelled;
  logic [2:0]    beat;
  logic          phase;

  // Parity refetch waits here until the refill is free
  logic        parity_pending;
  logic [31:3] parity_pending_group;
  logic [1:0]  parity_pending_way;

  // Start
  logic        write_pending;
  logic        start;
  logic        start_parity;
  logic [31:3] start_group;

  assign idle = (state == REFILL_IDLE) & ~write_pending & ~parity_pending;
  assign start_parity = (state == REFILL_IDLE) & ~write_pending & parity_pending & fetch_req;
  assign start = start_parity | ((state == REFILL_IDLE) & ~write_pending & ~parity_pending & fetch_req & miss_request);
  assign start_group = start_parity ? parity_pending_group : miss_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_pending <= 1'b0;
    end else if (invalidate || start_parity) begin
      parity_pending <= 1'b0;
    end else if (parity_request) begin
      parity_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (parity_request && !parity_pending) begin
      parity_pending_group <= parity_group;
      parity_pending_way <= parity_way;
    end
  end

  // R channel register. AXI input data arrive late in the cycle, so the predecoder works on
  // the registered beat, and the refill sees every beat one cycle after its handshake.
  logic        beat_taken;
  logic [63:0] beat_data;
  logic        beat_error;
  logic        beat_last;
  logic        beat_clock;
  logic        handshake;

  assign handshake = axi_rvalid & axi_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= handshake;
    end
  end

  icache_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (handshake),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= axi_rdata;
    beat_error <= axi_rresp[1];
    beat_last <= axi_rlast;
  end

  // Beats
  logic [2:0]  beat_group;
  logic        phase_in;
  logic        phase_out;
  logic [31:0] beat_predecode;

  assign beat_group = critical + beat;

  // The wrap from group 7 to group 0 leaves the line, whose phase we do not know.
  assign phase_in = (beat != 3'd0 && beat_group == 3'd0) ? 1'b0 : phase;

  icache_predecode u_predecode (
    .group_data     (beat_data),
    .group_address  ({fill_line, beat_group}),
    .phase_in       (phase_in),
    .predecode_word (beat_predecode),
    .phase_out      (phase_out)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= REFILL_IDLE;
      axi_arvalid <= 1'b0;
      cancelled <= 1'b0;
      fill_fault <= 1'b0;
      fill_active <= 1'b0;
      fill_ready <= 8'd0;
      beat <= 3'd0;
    end else begin
      case (state)
        REFILL_IDLE: begin
          if (start) begin
            state <= REFILL_ADDRESS;
            axi_arvalid <= 1'b1;
            cancelled <= 1'b0;
            fill_fault <= 1'b0;
            fill_ready <= 8'd0;
            beat <= 3'd0;
          end
        end
        REFILL_ADDRESS: begin
          if (axi_arready) begin
            state <= REFILL_DATA;
            axi_arvalid <= 1'b0;
          end
        end
        default: begin
          if (beat_taken) begin
            beat <= beat + 3'd1;
            if (!cancelled && !invalidate) begin
              fill_ready[beat_group] <= 1'b1;
            end
            if (beat_error) begin
              fill_fault <= 1'b1;
            end
            if (beat_last) begin
              state <= REFILL_IDLE;
            end
          end
        end
      endcase

      // Fill buffer forwarding
      if (invalidate) begin
        fill_active <= 1'b0;
      end else if (start) begin
        fill_active <= 1'b1;
      end else if (redirect && fill_fault) begin
        fill_active <= 1'b0;
      end

      if (invalidate && state != REFILL_IDLE) begin
        cancelled <= 1'b1;
      end
    end
  end

  assign invalidate_busy = cancelled & (state != REFILL_IDLE);
  assign axi_error = beat_taken & beat_error;

  always_ff @(posedge clk) begin
    if (start) begin
      fill_line <= start_group[31:6];
      critical <= start_group[5:3];
      way <= start_parity ? parity_pending_way : miss_way;
      phase <= start_parity ? 1'b0 : miss_phase;
    end else if (beat_taken) begin
      phase <= phase_out;
    end
  end

  // Fill buffer, one clock gate per group
  logic [63:0] buffer_data [8];
  logic [31:0] buffer_predecode [8];

  for (genvar g = 0; g < 8; g++) begin : g_buffer
    logic gated_clk;

    icache_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_taken && beat_group == 3'(g)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [63:0] data;
    logic [31:0] predecode;

    always_ff @(posedge gated_clk) begin
      data <= beat_data;
      predecode <= beat_predecode;
    end

    assign buffer_data[g] = data;
    assign buffer_predecode[g] = predecode;
  end

  assign read_data = buffer_data[read_group];
  assign read_predecode = buffer_predecode[read_group];

  // Array writes in arrival order, in cycles that the fetch leaves free. A write that had to
  // wait takes the next cycle from the fetch, so a fetch that reads every cycle cannot hold
  // the line back for long. A failed beat or a cancel stops them.
  logic       write_active;
  logic [2:0] write_count;
  logic [2:0] write_group;
  logic       write_first;
  logic       array_request;

  assign write_group = critical + write_count;
  assign write_first = write_count == 3'd0;
  assign array_request = write_active & fill_ready[write_group] & ~fill_fault & ~invalidate;
  assign array_write = array_request & ~fetch_read;

  logic write_deferred;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_deferred <= 1'b0;
    end else begin
      write_deferred <= array_request & fetch_read;
    end
  end

  assign array_priority = write_deferred & array_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_count <= 3'd0;
    end else if (start) begin
      write_active <= start_parity ? cache_enable : miss_write;
      write_count <= 3'd0;
    end else if (invalidate || fill_fault) begin
      write_active <= 1'b0;
    end else if (array_write) begin
      write_count <= write_count + 3'd1;
      if (write_count == 3'd7) begin
        write_active <= 1'b0;
      end
    end
  end

  assign write_pending = write_active;
  assign array_way = way;
  assign array_address = {fill_line[11:6], write_group};
  assign array_data = buffer_data[write_group];
  assign tag_write = array_write & write_first;
  assign valid_set = array_write & (write_count == 3'd7);
  assign inject_done = inject & {3{tag_write}};

  // The injected errors go into the first write of the line: byte 0 parity for data, the
  // word parity for predecode, the tag parity for the tag.
  always_comb begin
    array_predecode = buffer_predecode[write_group];
    if (write_first) begin
      array_predecode[23] = array_predecode[23] ^ inject[0];
      array_predecode[31] = array_predecode[31] ^ inject[1];
    end
  end

  assign tag_data = {(^fill_line[31:12]) ^ (inject[2] & write_first), fill_line[31:12]};

  // Fixed burst attributes
  assign axi_araddr = {fill_line, critical, 3'b000};
  assign axi_arlen = 8'd7;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b10;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b100;
  // The last beat waits one cycle in the register, and rready falls with it.
  assign axi_rready = (state == REFILL_DATA) & ~(beat_taken & beat_last);

endmodule
