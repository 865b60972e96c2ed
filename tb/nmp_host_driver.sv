// Host index stream driver

module nmp_host_driver
  import nmp_bench_pkg::*;
(
  input  logic            clk,
  input  logic            s_axi_aclk,
  input  logic            core_reset_n,
  input  logic            checking,
  input  longint unsigned seed,
  input  int unsigned     valid_percent,
  input  int unsigned     empty_slot_percent,
  input  logic            transfers_blocked,

  output logic            idx_valid,
  input  logic            idx_ready,
  output logic [255:0]    idx_data,

  output int unsigned     packets_sent,
  output logic            idle
);

  longint          cycle = 0;
  longint unsigned random_state = 0;
  logic [63:0]     packet_queue[$];
  logic [255:0]    aligned_beat = '0;
  int              aligned_phase = -1;
  longint          aligned_cycle = -1;
  logic            aligned_active = 1'b0;
  longint          reset_fall = -1_000_000;
  longint          reset_rise = -1_000_000;

  int unsigned     packet_count = 0;

  initial begin
    idx_valid = 1'b0;
    idx_data = '0;
    packets_sent = 0;
    idle = 1'b1;
  end

  function automatic int random_below(int limit);
    random_state = random_step(random_state);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_output(random_state) % 32'(limit));
  endfunction

  // Queue packets; the driver packs them four to a beat
  function automatic void push(logic [63:0] packet);
    packet_queue.push_back(packet);
  endfunction

  function automatic void flush();
    packet_queue.delete();
  endfunction

  function automatic int unsigned queued();
    return packet_queue.size();
  endfunction

  // Send one beat so that it is taken in a cycle of the given s_axi_aclk
  // phase (0: s_axi_aclk rises with clk at the end of the cycle). Returns
  // the cycle of the transfer.
  task automatic send_aligned(input logic [255:0] beat, input int phase, output longint taken);
    while (packet_queue.size() != 0 || idx_valid) begin
      @(posedge clk);
    end
    @(negedge clk);
    aligned_beat = beat;
    aligned_phase = phase;
    aligned_cycle = -1;
    aligned_active = 1'b1;
    while (aligned_active) begin
      @(posedge clk);
    end
    taken = aligned_cycle;
  endtask

  function automatic logic [255:0] next_beat();
    logic [255:0] beat;
    for (int slot = 0; slot < 4; slot++) begin
      if (packet_queue.size() == 0 || random_below(100) < int'(empty_slot_percent)) begin
        // empty slot: every other bit is ignored
        random_state = random_step(random_state);
        beat[64*slot +: 64] = {random_output(random_state), random_output(random_step(random_state))};
        beat[64*slot + 58] = 1'b0;
      end else begin
        beat[64*slot +: 64] = packet_queue.pop_front();
      end
    end
    return beat;
  endfunction

  function automatic void count_packets(logic [255:0] beat);
    for (int slot = 0; slot < 4; slot++) begin
      if (beat[64*slot + 58]) begin
        packet_count++;
      end
    end
  endfunction

  always @(posedge clk) begin
    logic next_edge_rises;
    logic valid_next;

    if (random_state == 0) begin
      random_state = seed_state(seed, 64'd300);
    end

    // track the core reset pin
    if (!core_reset_n && reset_fall <= reset_rise) begin
      reset_fall = cycle;
    end
    if (core_reset_n && reset_fall > reset_rise) begin
      reset_rise = cycle;
    end

    // check readiness against reset and configuration
    if (checking && idx_ready && !core_reset_n && cycle >= reset_fall + PORT_RESET_LATENCY) begin
      fail($sformatf("idx_ready high in cycle %0d while the core is in reset", cycle));
    end
    if (checking && idx_valid && idx_ready && transfers_blocked && core_reset_n) begin
      fail($sformatf("index beat taken in cycle %0d before a configuration was applied", cycle));
    end

    // finish a transfer
    if (idx_valid && idx_ready) begin
      count_packets(idx_data);
      if (aligned_active && idx_data == aligned_beat) begin
        aligned_cycle = cycle;
        aligned_active = 1'b0;
      end
    end

    // offer the next beat, with random gaps
    valid_next = idx_valid && !idx_ready;
    if (!core_reset_n) begin
      valid_next = 1'b0;
      packet_queue.delete();
      aligned_active = 1'b0;
    end else if (!valid_next) begin
      // s_axi_aclk toggles with every clk rise, so it rises at the next edge
      // exactly when it is low now
      next_edge_rises = !s_axi_aclk;
      if (aligned_active) begin
        valid_next = int'(!next_edge_rises) == aligned_phase && idx_ready;
        idx_data <= aligned_beat;
      end else if (packet_queue.size() != 0 && random_below(100) < int'(valid_percent)) begin
        valid_next = 1'b1;
        idx_data <= next_beat();
      end else begin
        for (int word = 0; word < 8; word++) begin
          random_state = random_step(random_state);
          idx_data[32*word +: 32] <= random_output(random_state);
        end
      end
    end
    idx_valid <= valid_next;

    packets_sent <= packet_count;
    idle <= packet_queue.size() == 0 && !valid_next && !aligned_active;
    cycle <= cycle + 1;
  end

endmodule
