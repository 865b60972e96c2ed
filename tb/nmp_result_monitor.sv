// Result stream monitor

module nmp_result_monitor
  import nmp_bench_pkg::*;
(
  input  logic            clk,
  input  logic            core_reset_n,
  input  logic            checking,
  input  longint unsigned seed,
  input  int unsigned     ready_percent,
  input  logic            hold,

  input  logic            res_valid,
  output logic            res_ready,
  input  logic            res_last,

  output int unsigned     rows_received
);

  longint          cycle = 0;
  longint unsigned random_state = 0;
  longint          reset_fall = -1_000_000;
  longint          reset_rise = -1_000_000;
  int unsigned     row_count = 0;

  initial begin
    res_ready = 1'b0;
    rows_received = 0;
  end

  function automatic int random_below(int limit);
    random_state = random_step(random_state);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_output(random_state) % 32'(limit));
  endfunction

  always @(posedge clk) begin
    if (random_state == 0) begin
      random_state = seed_state(seed, 64'd400);
    end

    // track the core reset pin
    if (!core_reset_n && reset_fall <= reset_rise) begin
      reset_fall = cycle;
    end
    if (core_reset_n && reset_fall > reset_rise) begin
      reset_rise = cycle;
    end

    // check the valid against reset
    if (checking) begin
      if (!core_reset_n && cycle >= reset_fall + PORT_RESET_LATENCY && res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b in cycle %0d while the core is in reset", res_valid, cycle));
      end
      if (core_reset_n && $isunknown(res_valid)) begin
        fail($sformatf("res_valid is unknown in cycle %0d", cycle));
      end
    end

    // count transfers
    if (core_reset_n && res_valid && res_ready) begin
      if (res_last) begin
        row_count++;
      end
    end

    // take results at a random rate
    res_ready <= !hold && random_below(100) < int'(ready_percent);
    rows_received <= row_count;
    cycle <= cycle + 1;
  end

endmodule
