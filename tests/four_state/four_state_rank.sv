// Four-state reset check of the rank partition

module four_state_rank;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 0.476ns;
  localparam int RESET_CYCLES = 16;
  localparam int PROGRESS_CYCLES = 200;

  // Check past the whole recovery after reset, which ends near cycle 900
  // with the default timing
  localparam int CHECK_CYCLES = 1200;

  // The partition registers its reset pin and then its outputs, so the
  // deselect shows two edges after the pin falls.
  localparam int RESET_LATENCY = 2;

  // The top's shadow reaches the partition's cfg_ pins a cycle or two after
  // the partition's own reset has started, so the configuration is left
  // unknown for the first half of the reset.
  localparam int CONFIG_UNKNOWN_CYCLES = RESET_CYCLES / 2;

  // Clock and reset
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  logic   in_reset = 1'b1;
  longint release_cycle = -1;

  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Index and partial-sum streams, idle
  logic         ix_valid = 1'b0;
  logic         ix_ready;
  logic [63:0]  ix_data = 'x;
  logic [15:0]  ps_done;
  logic [15:0]  ps_empty;
  logic         ps_pull_valid = 1'b0;
  logic [3:0]   ps_pull_bag = 'x;
  logic         ps_release_valid = 1'b0;
  logic [3:0]   ps_release_bag = 'x;
  logic         ps_valid;
  logic         ps_ready = 1'b0;
  logic [255:0] ps_data;
  logic         ps_last;
  logic         st_idle;
  logic [15:0]  st_dropped;

  // Configuration
  logic [3:0]   cfg_row_bursts = 'x;
  logic [5:0]   cfg_t_rcd = 'x;
  logic [5:0]   cfg_t_rp = 'x;
  logic [6:0]   cfg_t_ras = 'x;
  logic [5:0]   cfg_t_rtp = 'x;
  logic [3:0]   cfg_t_ccd_s = 'x;
  logic [3:0]   cfg_t_ccd_l = 'x;
  logic [3:0]   cfg_t_rrd_s = 'x;
  logic [3:0]   cfg_t_rrd_l = 'x;
  logic [5:0]   cfg_t_faw = 'x;
  logic [5:0]   cfg_t_rl = 'x;
  logic [5:0]   cfg_t_rden = 'x;
  logic [9:0]   cfg_t_rfc = 'x;
  logic [12:0]  cfg_t_refi = 'x;

  // DFI, with an initialised PHY that has no update in progress
  logic [13:0]  dfi_address_p0;
  logic [13:0]  dfi_address_p1;
  logic [13:0]  dfi_address_p2;
  logic [13:0]  dfi_address_p3;
  logic         dfi_cs_p0;
  logic         dfi_cs_p1;
  logic         dfi_cs_p2;
  logic         dfi_cs_p3;
  logic         dfi_rddata_en_p0;
  logic         dfi_rddata_en_p1;
  logic         dfi_rddata_en_p2;
  logic         dfi_rddata_en_p3;
  logic [63:0]  dfi_rddata_w0 = 'x;
  logic [63:0]  dfi_rddata_w1 = 'x;
  logic [63:0]  dfi_rddata_w2 = 'x;
  logic [63:0]  dfi_rddata_w3 = 'x;
  logic         dfi_rddata_valid_w0 = 1'b0;
  logic         dfi_rddata_valid_w1 = 1'b0;
  logic         dfi_rddata_valid_w2 = 1'b0;
  logic         dfi_rddata_valid_w3 = 1'b0;
  logic         dfi_init_start;
  logic         dfi_init_complete = 1'b1;
  logic         dfi_ctrlupd_req;
  logic         dfi_ctrlupd_ack = 1'b0;
  logic         dfi_phyupd_req = 1'b0;
  logic         dfi_phyupd_ack;

  // Test, functional mode
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  nmp_rank dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ix_valid           (ix_valid),
    .ix_ready           (ix_ready),
    .ix_data            (ix_data),
    .ps_done            (ps_done),
    .ps_empty           (ps_empty),
    .ps_pull_valid      (ps_pull_valid),
    .ps_pull_bag        (ps_pull_bag),
    .ps_release_valid   (ps_release_valid),
    .ps_release_bag     (ps_release_bag),
    .ps_valid           (ps_valid),
    .ps_ready           (ps_ready),
    .ps_data            (ps_data),
    .ps_last            (ps_last),
    .cfg_row_bursts     (cfg_row_bursts),
    .cfg_t_rcd          (cfg_t_rcd),
    .cfg_t_rp           (cfg_t_rp),
    .cfg_t_ras          (cfg_t_ras),
    .cfg_t_rtp          (cfg_t_rtp),
    .cfg_t_ccd_s        (cfg_t_ccd_s),
    .cfg_t_ccd_l        (cfg_t_ccd_l),
    .cfg_t_rrd_s        (cfg_t_rrd_s),
    .cfg_t_rrd_l        (cfg_t_rrd_l),
    .cfg_t_faw          (cfg_t_faw),
    .cfg_t_rl           (cfg_t_rl),
    .cfg_t_rden         (cfg_t_rden),
    .cfg_t_rfc          (cfg_t_rfc),
    .cfg_t_refi         (cfg_t_refi),
    .st_idle            (st_idle),
    .st_dropped         (st_dropped),
    .dfi_address_p0     (dfi_address_p0),
    .dfi_address_p1     (dfi_address_p1),
    .dfi_address_p2     (dfi_address_p2),
    .dfi_address_p3     (dfi_address_p3),
    .dfi_cs_p0          (dfi_cs_p0),
    .dfi_cs_p1          (dfi_cs_p1),
    .dfi_cs_p2          (dfi_cs_p2),
    .dfi_cs_p3          (dfi_cs_p3),
    .dfi_rddata_en_p0   (dfi_rddata_en_p0),
    .dfi_rddata_en_p1   (dfi_rddata_en_p1),
    .dfi_rddata_en_p2   (dfi_rddata_en_p2),
    .dfi_rddata_en_p3   (dfi_rddata_en_p3),
    .dfi_rddata_w0      (dfi_rddata_w0),
    .dfi_rddata_w1      (dfi_rddata_w1),
    .dfi_rddata_w2      (dfi_rddata_w2),
    .dfi_rddata_w3      (dfi_rddata_w3),
    .dfi_rddata_valid_w0(dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1(dfi_rddata_valid_w1),
    .dfi_rddata_valid_w2(dfi_rddata_valid_w2),
    .dfi_rddata_valid_w3(dfi_rddata_valid_w3),
    .dfi_init_start     (dfi_init_start),
    .dfi_init_complete  (dfi_init_complete),
    .dfi_ctrlupd_req    (dfi_ctrlupd_req),
    .dfi_ctrlupd_ack    (dfi_ctrlupd_ack),
    .dfi_phyupd_req     (dfi_phyupd_req),
    .dfi_phyupd_ack     (dfi_phyupd_ack),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Failures by output
  int unsigned failure_count[string];
  longint      first_failure[string];
  int unsigned check_count = 0;
  logic        surveying = 1'b0;
  int unsigned unknown_at_start = 0;

  function automatic void record_failure(string name, string what, logic [255:0] value);
    if (!failure_count.exists(name)) begin
      failure_count[name] = 0;
      first_failure[name] = cycle;
      $display("four-state: FAIL %s %s at cycle %0d (%0d after reset): %0h", name, what, cycle,
               cycle - release_cycle, value);
    end
    failure_count[name]++;
  endfunction

  function automatic void check_known(string name, logic [255:0] value);
    if (surveying) begin
      unknown_at_start += $isunknown(value);
      return;
    end
    check_count++;
    if ($isunknown(value))
      record_failure(name, "unknown", value);
  endfunction

  function automatic void check_equal(string name, logic [255:0] value, logic [255:0] expected);
    check_count++;
    if (value !== expected)
      record_failure(name, $sformatf("not %0h in reset", expected), value);
  endfunction

  // Control outputs
  function automatic void check_control();
    check_known("ix_ready", ix_ready);
    check_known("ps_done", ps_done);
    check_known("ps_empty", ps_empty);
    check_known("ps_valid", ps_valid);
    check_known("ps_last", ps_last);
    check_known("st_idle", st_idle);
    check_known("st_dropped", st_dropped);
    check_known("dfi_address_p0", dfi_address_p0);
    check_known("dfi_address_p1", dfi_address_p1);
    check_known("dfi_address_p2", dfi_address_p2);
    check_known("dfi_address_p3", dfi_address_p3);
    check_known("dfi_cs_p0", dfi_cs_p0);
    check_known("dfi_cs_p1", dfi_cs_p1);
    check_known("dfi_cs_p2", dfi_cs_p2);
    check_known("dfi_cs_p3", dfi_cs_p3);
    check_known("dfi_rddata_en_p0", dfi_rddata_en_p0);
    check_known("dfi_rddata_en_p1", dfi_rddata_en_p1);
    check_known("dfi_rddata_en_p2", dfi_rddata_en_p2);
    check_known("dfi_rddata_en_p3", dfi_rddata_en_p3);
    check_known("dfi_init_start", dfi_init_start);
    check_known("dfi_ctrlupd_req", dfi_ctrlupd_req);
    check_known("dfi_phyupd_ack", dfi_phyupd_ack);
  endfunction

  // Deselected command bus in reset
  function automatic void check_reset();
    check_equal("dfi_address_p0", dfi_address_p0, '0);
    check_equal("dfi_address_p1", dfi_address_p1, '0);
    check_equal("dfi_address_p2", dfi_address_p2, '0);
    check_equal("dfi_address_p3", dfi_address_p3, '0);
    check_equal("dfi_cs_p0", dfi_cs_p0, 1'b1);
    check_equal("dfi_cs_p1", dfi_cs_p1, 1'b1);
    check_equal("dfi_cs_p2", dfi_cs_p2, 1'b1);
    check_equal("dfi_cs_p3", dfi_cs_p3, 1'b1);
  endfunction

  // Data outputs, reported but not checked
  function automatic void report_data();
    $display("four-state: data ps_data %s", $isunknown(ps_data) ? "unknown" : "known");
    $display("four-state: data scan_out %s", $isunknown(scan_out) ? "unknown" : "known");
  endfunction

  // Recovery events, to show what the run covered
  longint command_count = 0;
  logic   ready_seen = 1'b0;
  logic   update_seen = 1'b0;

  always @(negedge clk) begin
    if (!in_reset && dfi_cs_p0 === 1'b0) begin
      command_count++;
      $display("four-state: command %05b on the DFI bus at cycle %0d", dfi_address_p0[4:0], cycle);
    end
    if (!in_reset && dfi_ctrlupd_req === 1'b1 && !update_seen) begin
      update_seen = 1'b1;
      $display("four-state: dfi_ctrlupd_req raised at cycle %0d", cycle);
    end
    if (!in_reset && ix_ready === 1'b1 && !ready_seen) begin
      ready_seen = 1'b1;
      $display("four-state: ix_ready raised at cycle %0d", cycle);
    end
  end

  // Load the default configuration partway through the reset
  initial begin
    repeat (CONFIG_UNKNOWN_CYCLES) @(negedge clk);
    cfg_row_bursts = 4'd4;
    cfg_t_rcd = 6'd20;
    cfg_t_rp = 6'd20;
    cfg_t_ras = 7'd40;
    cfg_t_rtp = 6'd10;
    cfg_t_ccd_s = 4'd2;
    cfg_t_ccd_l = 4'd8;
    cfg_t_rrd_s = 4'd2;
    cfg_t_rrd_l = 4'd8;
    cfg_t_faw = 6'd16;
    cfg_t_rl = 6'd63;
    cfg_t_rden = 6'd61;
    cfg_t_rfc = 10'd431;
    cfg_t_refi = 13'd2047;
  end

  // Reset, then check every cycle
  initial begin
    $display("four-state: nmp_rank, reset held %0d cycles, %0d cycles checked after it", RESET_CYCLES,
             CHECK_CYCLES);

    // count the control outputs that start unknown
    @(negedge clk);
    surveying = 1'b1;
    check_control();
    surveying = 1'b0;
    $display("four-state: %0d control outputs unknown after the first edge", unknown_at_start);

    // check the deselect through the reset
    repeat (RESET_LATENCY - 1) @(negedge clk);
    while (cycle < RESET_CYCLES) begin
      check_reset();
      @(negedge clk);
    end
    check_reset();
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_cycle = cycle;
    $display("four-state: reset released after cycle %0d", release_cycle);

    // check the control outputs after the reset
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_control();
      if ((cycle - release_cycle) % PROGRESS_CYCLES == 0)
        $display("four-state: cycle %0d, %0d outputs failing", cycle, failure_count.num());
    end

    // summarize
    report_data();
    $display("four-state: %0d checks, %0d DFI commands seen", check_count, command_count);
    foreach (failure_count[name])
      $display("four-state: %s failed in %0d checks, first at cycle %0d", name, failure_count[name],
               first_failure[name]);
    if (failure_count.num() != 0 || unknown_at_start == 0 || command_count == 0 || !ready_seen) begin
      if (unknown_at_start == 0)
        $display("four-state: no control output started unknown, so the run was not in four states");
      if (command_count == 0 || !ready_seen)
        $display("four-state: the recovery did not finish within the run");
      $error("%0d control outputs unknown or wrong", failure_count.num());
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
