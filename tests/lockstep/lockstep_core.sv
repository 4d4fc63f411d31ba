`timescale 1ns/1ps

// Core model of the lockstep bench: follows the stream, resolves branches and redirects
module lockstep_core
  import icache_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fetch_ready,
  output logic        fetch_req,
  output logic        redir_valid,
  output logic [31:1] redir_addr,
  output logic        redir_branch_valid,
  output logic [31:1] redir_branch_pc,
  output logic        redir_branch_compressed,
  output logic        redir_branch_taken,

  input  logic [1:0]  instr_valid,
  input  logic [31:0] instr_data0,
  input  logic [31:0] instr_data1,
  input  logic [31:1] instr_pc0,
  input  logic [31:1] instr_pc1,
  input  logic [1:0]  instr_taken,
  input  logic [1:0]  instr_fault,
  output logic        instr_ready
);

  memory_image  image;
  random_source random;

  // Knobs
  bit  running = 0;
  int  ready_percent = 100;
  int  stall_percent = 0;
  int  stall_max = 0;
  int  fetch_drop_percent = 0;
  int  mispredict_delay_max = 0;
  int  interrupt_permille = 0;
  int  stuck_limit = 400;
  logic [31:0] targets [$];
  logic [31:0] escape;

  // Holds from the bench, counted in cycles from the next edge
  int  ready_hold = 0;
  int  fetch_hold = 0;

  // While set, fetch_req stays low and redirects wait, so that no read starts and no
  // redirect clears the memo around a scan_en pulse
  bit  scan_hold = 0;

  // Statistics
  longint retired = 0;
  longint redirects = 0;
  longint mispredicts = 0;
  longint faults = 0;
  longint trainings = 0;
  int     executions [logic [31:0]];

  // Architectural path
  logic [31:0] arch_pc;
  logic [31:0] return_address;
  bit          discarding = 0;
  bit          compare_pending = 0;
  logic [31:0] compare_target;
  logic [31:0] compare_pc;
  bit          compare_compressed;
  bit          compare_taken;
  bit          compare_control;
  logic [31:0] retry_pc = 32'h0;
  int          retry_count = 0;
  longint      idle_cycles = 0;

  // Redirect waiting to be driven
  bit          request_valid = 0;
  int          request_delay = 0;
  logic [31:0] request_address;
  bit          request_train;
  logic [31:0] request_train_pc;
  bit          request_train_compressed;
  bit          request_train_taken;

  typedef struct packed {
    logic [31:0] pc;
    logic        compressed;
    logic        taken;
  } training_t;
  training_t training [$];

  int stall = 0;
  int drop = 0;

  initial begin
    fetch_req = 1'b0;
    redir_valid = 1'b0;
    redir_addr = '0;
    redir_branch_valid = 1'b0;
    redir_branch_pc = '0;
    redir_branch_compressed = 1'b0;
    redir_branch_taken = 1'b0;
    instr_ready = 1'b0;
  end

  function automatic void reseed(int value);
    random = new(value * 31 + 7);
  endfunction

  // Mostly steady directions, so that the BTIC has something to learn
  function automatic bit direction(logic [31:0] pc, int count);
    logic [31:0] hash;
    hash = mix32(pc ^ 32'h5A5A_0F0F);
    case (hash[2:0])
      3'd0, 3'd1, 3'd2: return 1'b1;
      3'd3: return 1'b0;
      3'd4: return (count % (int'(hash[5:3]) + 2)) != 0;
      3'd5: return count[0];
      default: return mix32(pc ^ 32'(count))[0];
    endcase
  endfunction

  function automatic int executed(logic [31:0] pc);
    return executions.exists(pc) ? executions[pc] : 0;
  endfunction

  // Redirect, driven delay cycles after the next edge and held until the cache takes it
  function automatic void redirect(logic [31:0] address, int delay = 0, bit train = 0, logic [31:0] train_pc = 0,
                                   bit train_compressed = 0, bit train_taken = 0);
    request_valid = 1;
    request_delay = delay;
    request_address = address;
    request_train = train;
    request_train_pc = train_pc;
    request_train_compressed = train_compressed;
    request_train_taken = train_taken;
    discarding = 1;
    compare_pending = 0;
    arch_pc = address;
    redirects++;
  endfunction

  function automatic void queue_training(logic [31:0] pc, bit compressed, bit taken);
    if (training.size() >= 8)
      void'(training.pop_front());
    training.push_back('{pc: pc, compressed: compressed, taken: taken});
  endfunction

  function automatic void execute(logic [31:0] pc, logic [31:0] data, logic taken, logic fault);
    decoded_t    decoded;
    logic [31:0] sequential;
    logic [31:0] next_pc;
    bit          resolved;
    int          count;

    // The previous instruction was predicted taken, and this is where the cache went
    if (compare_pending) begin
      compare_pending = 0;
      if (pc != compare_target) begin
        mispredicts++;
        redirect(compare_target, random.range(0, mispredict_delay_max), compare_control, compare_pc,
                 compare_compressed, compare_taken);
        return;
      end
      if (compare_control)
        queue_training(compare_pc, compare_compressed, compare_taken);
    end else if (pc != arch_pc) begin
      redirect(arch_pc);
      return;
    end

    // A fault is retried twice at its PC, then left for another target
    if (fault) begin
      faults++;
      retry_count = (pc == retry_pc) ? retry_count + 1 : 0;
      retry_pc = pc;
      redirect(retry_count >= 2 ? escape : pc);
      return;
    end

    decoded = decode(data, pc);
    sequential = pc + (decoded.compressed ? 32'd2 : 32'd4);
    count = executed(pc);
    executions[pc] = count + 1;
    retired++;
    resolved = 0;
    next_pc = sequential;
    case (decoded.kind)
      KIND_BRANCH: begin
        resolved = direction(pc, count);
        if (resolved)
          next_pc = decoded.target;
      end
      KIND_JUMP: begin
        resolved = 1;
        next_pc = decoded.target;
      end
      KIND_CALL: begin
        resolved = 1;
        next_pc = decoded.target;
        return_address = sequential;
      end
      KIND_RETURN: begin
        resolved = 1;
        next_pc = return_address;
      end
      default: ;
    endcase
    arch_pc = next_pc;

    if (taken) begin
      compare_pending = 1;
      compare_target = next_pc;
      compare_pc = pc;
      compare_compressed = decoded.compressed;
      compare_taken = resolved;
      compare_control = decoded.kind != KIND_PLAIN;
    end else if (next_pc != sequential) begin
      mispredicts++;
      redirect(next_pc, random.range(0, mispredict_delay_max), 1, pc, decoded.compressed, 1);
    end else if (decoded.kind != KIND_PLAIN) begin
      queue_training(pc, decoded.compressed, resolved);
    end
  endfunction

  function automatic logic [31:0] pick_target();
    if (targets.size() == 0)
      return escape;
    return targets[random.range(0, targets.size() - 1)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding = 0;
      compare_pending = 0;
      request_valid = 0;
      training.delete();
      redir_valid <= 1'b0;
      redir_branch_valid <= 1'b0;
      instr_ready <= 1'b0;
      fetch_req <= 1'b0;
    end else begin
      logic       taken_now;
      logic [1:0] delivered;

      taken_now = redir_valid && fetch_ready;
      delivered = instr_valid & {2{instr_ready}};

      // Slots presented in the cycle of a taken redirect belong to the old path
      if (running && !discarding && !taken_now) begin
        if (delivered[0])
          execute({instr_pc0, 1'b0}, instr_data0, instr_taken[0], instr_fault[0]);
        if (delivered[1] && !discarding)
          execute({instr_pc1, 1'b0}, instr_data1, instr_taken[1], instr_fault[1]);
      end
      if (taken_now)
        discarding = request_valid;

      // A core that sees nothing for long goes elsewhere, as a timer interrupt would
      idle_cycles = (delivered != 2'b00) ? 0 : idle_cycles + 1;
      if (running && !request_valid && idle_cycles > stuck_limit) begin
        idle_cycles = 0;
        redirect(pick_target());
      end

      if (running && !request_valid && interrupt_permille > 0 && random.range(0, 999) < interrupt_permille)
        redirect(pick_target(), random.range(0, 1));

      // Redirect and training ports
      if (redir_valid && !taken_now) begin
        redir_valid <= 1'b1;
      end else if (request_valid && request_delay == 0 && !scan_hold) begin
        request_valid = 0;
        redir_valid <= 1'b1;
        redir_addr <= request_address[31:1];
        redir_branch_valid <= request_train;
        redir_branch_pc <= request_train_pc[31:1];
        redir_branch_compressed <= request_train_compressed;
        redir_branch_taken <= request_train_taken;
        if (request_train)
          trainings++;
      end else begin
        if (request_valid && request_delay > 0)
          request_delay--;
        redir_valid <= 1'b0;
        if (training.size() > 0 && fetch_ready) begin
          training_t entry;
          entry = training.pop_front();
          redir_branch_valid <= 1'b1;
          redir_branch_pc <= entry.pc[31:1];
          redir_branch_compressed <= entry.compressed;
          redir_branch_taken <= entry.taken;
          trainings++;
        end else begin
          redir_branch_valid <= 1'b0;
        end
      end

      // Ready and fetch request
      if (ready_hold > 0) begin
        ready_hold--;
        instr_ready <= 1'b0;
      end else if (stall > 0) begin
        stall--;
        instr_ready <= 1'b0;
      end else if (random.chance(stall_percent)) begin
        stall = random.range(1, stall_max);
        instr_ready <= 1'b0;
      end else begin
        instr_ready <= random.chance(ready_percent);
      end

      if (scan_hold) begin
        fetch_req <= 1'b0;
      end else if (fetch_hold > 0) begin
        fetch_hold--;
        fetch_req <= 1'b0;
      end else if (drop > 0) begin
        drop--;
        fetch_req <= 1'b0;
      end else if (random.chance(fetch_drop_percent)) begin
        drop = random.range(1, 10);
        fetch_req <= 1'b0;
      end else begin
        fetch_req <= 1'b1;
      end
    end
  end

endmodule
