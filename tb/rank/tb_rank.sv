// Rank partition testbench

module tb_rank;

  // Keep picosecond steps whatever time scale the files before set
  timeunit 1ns;
  timeprecision 1ps;

  import nmp_bench_pkg::*;

  localparam logic [15:0] WEIGHT_ONE = 16'h3F80;
  localparam int          CLOSED_BAGS = 5;
  localparam int          STREAM_ROWS = 96;

  // The drain waits this long for a read-free cycle (Specification, Drain)
  localparam longint      DRAIN_WAIT = 8;

  // Read data must arrive without a gap from this many cycles before a
  // loaded pull, which is far more than the path from the DFI pins to the
  // lanes
  localparam longint      LOAD_LEAD = 32;

  // Run settings
  string           test_name = "drain_wait";
  longint unsigned seed = 1;
  real             period_ns = 0.952;
  realtime         half_period = 0.476ns;
  longint          cycle = 0;
  longint          cycle_limit = 20_000;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            checking = 1'b0;

  // Partition ports
  logic            ix_valid = 1'b0;
  logic            ix_ready;
  logic [63:0]     ix_data = '0;
  logic [15:0]     ps_done;
  logic [15:0]     ps_empty;
  logic            ps_pull_valid = 1'b0;
  logic [3:0]      ps_pull_bag = '0;
  logic            ps_release_valid = 1'b0;
  logic [3:0]      ps_release_bag = '0;
  logic            ps_valid;
  logic            ps_ready = 1'b0;
  logic [255:0]    ps_data;
  logic            ps_last;
  logic            st_idle;
  logic [15:0]     st_dropped;
  logic [13:0]     dfi_address[4];
  logic            dfi_cs[4];
  logic            dfi_rddata_en[4];
  logic [63:0]     dfi_rddata[4];
  logic            dfi_rddata_valid[4];
  logic            dfi_init_start;
  logic            dfi_init_complete;
  logic            dfi_ctrlupd_req;
  logic            dfi_ctrlupd_ack;
  logic            dfi_phyupd_req;
  logic            dfi_phyupd_ack;
  logic            scan_en = 1'b0;
  logic            test_mode = 1'b0;
  logic [15:0]     scan_in = '0;
  logic [15:0]     scan_out;

  // Configuration and models
  engine_config_t  active_config = default_config();
  engine_config_t  previous_config = default_config();
  logic            apply_in_flight = 1'b0;
  phy_policy_t     phy_policy = '0;
  logic [63:0]     model_rddata[4];
  logic            model_rddata_valid[4];
  int unsigned     beats_pending;
  int unsigned     refreshes;
  int unsigned     commands;
  logic            update_active;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    half_period = period_ns * 1ns / 2.0;
    forever begin
      #(half_period);
      clk = 1'b1;
      #(half_period);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Partition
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
    .cfg_row_bursts     (active_config.row_bursts),
    .cfg_t_rcd          (active_config.t_rcd),
    .cfg_t_rp           (active_config.t_rp),
    .cfg_t_ras          (active_config.t_ras),
    .cfg_t_rtp          (active_config.t_rtp),
    .cfg_t_ccd_s        (active_config.t_ccd_s),
    .cfg_t_ccd_l        (active_config.t_ccd_l),
    .cfg_t_rrd_s        (active_config.t_rrd_s),
    .cfg_t_rrd_l        (active_config.t_rrd_l),
    .cfg_t_faw          (active_config.t_faw),
    .cfg_t_rl           (active_config.t_rl),
    .cfg_t_rden         (active_config.t_rden),
    .cfg_t_rfc          (active_config.t_rfc),
    .cfg_t_refi         (active_config.t_refi),
    .st_idle            (st_idle),
    .st_dropped         (st_dropped),
    .dfi_address_p0     (dfi_address[0]),
    .dfi_address_p1     (dfi_address[1]),
    .dfi_address_p2     (dfi_address[2]),
    .dfi_address_p3     (dfi_address[3]),
    .dfi_cs_p0          (dfi_cs[0]),
    .dfi_cs_p1          (dfi_cs[1]),
    .dfi_cs_p2          (dfi_cs[2]),
    .dfi_cs_p3          (dfi_cs[3]),
    .dfi_rddata_en_p0   (dfi_rddata_en[0]),
    .dfi_rddata_en_p1   (dfi_rddata_en[1]),
    .dfi_rddata_en_p2   (dfi_rddata_en[2]),
    .dfi_rddata_en_p3   (dfi_rddata_en[3]),
    .dfi_rddata_w0      (dfi_rddata[0]),
    .dfi_rddata_w1      (dfi_rddata[1]),
    .dfi_rddata_w2      (dfi_rddata[2]),
    .dfi_rddata_w3      (dfi_rddata[3]),
    .dfi_rddata_valid_w0(dfi_rddata_valid[0]),
    .dfi_rddata_valid_w1(dfi_rddata_valid[1]),
    .dfi_rddata_valid_w2(dfi_rddata_valid[2]),
    .dfi_rddata_valid_w3(dfi_rddata_valid[3]),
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

  // DRAM rank and PHY. The rank model sees every transfer on ix_ as one
  // packet in slot 0 of a host beat.
  nmp_dram_rank #(
    .RANK (0)
  ) u_dram (
    .clk               (clk),
    .core_reset_n      (rst_n),
    .checking          (checking),
    .lone_rows         (1'b0),
    .timing            (active_config),
    .seed              (seed),
    .address_p0        (dfi_address[0]),
    .address_p1        (dfi_address[1]),
    .address_p2        (dfi_address[2]),
    .address_p3        (dfi_address[3]),
    .cs_p0             (dfi_cs[0]),
    .cs_p1             (dfi_cs[1]),
    .cs_p2             (dfi_cs[2]),
    .cs_p3             (dfi_cs[3]),
    .rddata_en_p0      (dfi_rddata_en[0]),
    .rddata_en_p1      (dfi_rddata_en[1]),
    .rddata_en_p2      (dfi_rddata_en[2]),
    .rddata_en_p3      (dfi_rddata_en[3]),
    .rddata_w0         (model_rddata[0]),
    .rddata_w1         (model_rddata[1]),
    .rddata_w2         (model_rddata[2]),
    .rddata_w3         (model_rddata[3]),
    .rddata_valid_w0   (model_rddata_valid[0]),
    .rddata_valid_w1   (model_rddata_valid[1]),
    .rddata_valid_w2   (model_rddata_valid[2]),
    .rddata_valid_w3   (model_rddata_valid[3]),
    .idx_valid         (ix_valid),
    .idx_ready         (1'b1),
    .idx_data          ({192'd0, ix_data}),
    .inject_beat       (1'b0),
    .exact_refresh     (1'b0),
    .refresh_issued    (),
    .read_decided      (),
    .precharge_decided (),
    .beats_pending     (beats_pending),
    .beats_delivered   (),
    .open_banks        (),
    .refreshes         (refreshes),
    .refresh_owed_peak (),
    .commands          (commands),
    .starts_checked    (),
    .reads_timed       ()
  );

  nmp_phy_model #(
    .RANK (0)
  ) u_phy (
    .clk                (clk),
    .core_reset_n       (rst_n),
    .checking           (checking),
    .timing             (active_config),
    .timing_before      (previous_config),
    .apply_in_flight    (apply_in_flight),
    .policy             (phy_policy),
    .seed               (seed),
    .address_p0         (dfi_address[0]),
    .cs_p0              (dfi_cs[0]),
    .beats_pending      (beats_pending),
    .init_start         (dfi_init_start),
    .init_complete      (dfi_init_complete),
    .ctrlupd_req        (dfi_ctrlupd_req),
    .ctrlupd_ack        (dfi_ctrlupd_ack),
    .phyupd_req         (dfi_phyupd_req),
    .phyupd_ack         (dfi_phyupd_ack),
    .update_active      (update_active),
    .controller_updates (),
    .phy_updates        ()
  );

  // Read data to the partition. With second_beat_gap above 1 the PHY holds
  // back the second beat of every READ, keeping the order of all beats.
  // This departs from the read timing of the Interface document and serves
  // only the idle check.
  int           second_beat_gap = 1;
  logic [255:0] held_beats[$];
  logic         second_half = 1'b0;
  longint       first_half_edge = 0;
  logic [255:0] late_data = '0;
  logic         late_valid = 1'b0;

  always @(posedge clk) begin
    if (model_rddata_valid[0]) begin
      held_beats.push_back({model_rddata[3], model_rddata[2], model_rddata[1], model_rddata[0]});
    end
    late_valid <= 1'b0;
    if (held_beats.size() != 0 && (!second_half || cycle >= first_half_edge + longint'(second_beat_gap))) begin
      late_data <= held_beats.pop_front();
      late_valid <= 1'b1;
      if (!second_half) begin
        first_half_edge = cycle;
      end
      second_half = !second_half;
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_read_word
    assign dfi_rddata[word] = second_beat_gap > 1 ? late_data[64*word +: 64] : model_rddata[word];
    assign dfi_rddata_valid[word] = second_beat_gap > 1 ? late_valid : model_rddata_valid[word];
  end

  // Index packets, one transfer a cycle while ix_ready is high
  logic [63:0] outgoing[$];

  always @(negedge clk) begin
    if (rst_n && ix_ready && outgoing.size() != 0) begin
      ix_valid = 1'b1;
      ix_data = outgoing.pop_front();
    end else begin
      ix_valid = 1'b0;
    end
  end

  // Bag state as the bench sent it
  logic        bag_closed[16];
  int          bag_rows[16];
  logic [63:0] bag_first_row[16];
  logic        bag_pending[16];
  longint      bag_closing_edge[16];
  longint      release_edge[16];

  // Pull in progress
  int          pull_bag = -1;
  int          pull_beats = 0;
  longint      beat_edge[$];
  int          grant_delay = -1;
  longint      last_grant_edge = -1;
  logic [31:0] grants = '0;

  // Last edge at which no read data reached the partition
  longint      read_gap_edge = 0;

  initial begin
    for (int bag = 0; bag < 16; bag++) begin
      bag_closed[bag] = 1'b0;
      bag_rows[bag] = 0;
      bag_first_row[bag] = '0;
      bag_pending[bag] = 1'b0;
      bag_closing_edge[bag] = 0;
      release_edge[bag] = -1;
    end
  end

  // Expected partial of a bag with one row of weight 1.0: the row itself
  // in FP32, since the product is exact and adds to -0 in an empty word
  function automatic logic [31:0] single_row_element(logic [63:0] packet, int element);
    int burst;
    burst = (int'(packet[5:0]) + element / 32) % 64;
    return {row_element(0, int'(packet[26:24]), int'(packet[23:22]), int'(packet[21:6]), burst, element % 32), 16'h0000};
  endfunction

  // Follow packets and releases, and check the status outputs
  always @(posedge clk) begin
    int bag;
    if (checking && rst_n) begin
      for (bag = 0; bag < 16; bag++) begin
        if (ps_done[bag]) begin
          bag_pending[bag] = 1'b0;
        end

        // done and empty only for a bag that is closed and not released
        if (ps_done[bag] && !bag_closed[bag]) begin
          fail($sformatf("ps_done[%0d] high for a bag that is not closed", bag));
        end
        if (ps_empty[bag] && (!ps_done[bag] || bag_rows[bag] != 0)) begin
          fail($sformatf("ps_empty[%0d] high with ps_done %b and %0d rows sent", bag, ps_done[bag], bag_rows[bag]));
        end
        if (ps_done[bag] && ps_empty[bag] != (bag_rows[bag] == 0)) begin
          fail($sformatf("ps_empty[%0d] is %b for a finished bag of %0d rows", bag, ps_empty[bag], bag_rows[bag]));
        end

        // Every port is registered at both ends (Interface, Partition
        // ports), so an input shows at an output two edges later.
        if (st_idle && bag_pending[bag] && cycle >= bag_closing_edge[bag] + 2) begin
          fail($sformatf("st_idle high while the closing row of bag %0d, sent in edge %0d, is not yet added", bag,
                         bag_closing_edge[bag]));
        end

        // a release clears done and empty two edges later
        if (release_edge[bag] >= 0 && cycle == release_edge[bag] + 2) begin
          if (ps_done[bag] || ps_empty[bag]) begin
            fail($sformatf("ps_done[%0d] or ps_empty[%0d] still high two cycles after the release", bag, bag));
          end
          bag_closed[bag] = 1'b0;
          bag_rows[bag] = 0;
          release_edge[bag] = -1;
        end
      end

      if (ix_valid) begin
        bag = packet_bag(ix_data);
        if (packet_valid(ix_data)) begin
          if (bag_rows[bag] == 0) begin
            bag_first_row[bag] = ix_data;
          end
          bag_rows[bag]++;
        end
        if (packet_last(ix_data)) begin
          bag_closed[bag] = 1'b1;
          bag_pending[bag] = packet_valid(ix_data);
          bag_closing_edge[bag] = cycle;
        end
      end
      if (ps_release_valid) begin
        release_edge[ps_release_bag] = cycle;
      end
    end
  end

  // Check the partial-sum stream. Each beat answers a ps_ready cycle, always
  // with the same delay (Interface, Partition ports).
  always @(posedge clk) begin
    int          bag;
    int          beats;
    logic [31:0] expected;
    if (checking && rst_n && ps_valid) begin
      if (pull_bag < 0) begin
        fail("ps_valid with no pull in progress");
      end else begin
        bag = pull_bag;
        beats = 4 * int'(active_config.row_bursts);
        if (grant_delay < 0) begin
          grant_delay = int'(cycle - last_grant_edge);
          note($sformatf("ps_ beats follow their grant by %0d cycles", grant_delay));
        end else if (grant_delay < 1 || grant_delay > 32 || !grants[grant_delay - 1]) begin
          fail($sformatf("beat %0d of bag %0d with no ps_ready %0d cycles before", pull_beats, bag, grant_delay));
        end
        if (ps_last != (pull_beats == beats - 1)) begin
          fail($sformatf("ps_last is %b on beat %0d of %0d of bag %0d", ps_last, pull_beats, beats, bag));
        end
        if (bag_rows[bag] == 1 && packet_weight(bag_first_row[bag]) == WEIGHT_ONE) begin
          for (int element = 0; element < 8; element++) begin
            expected = single_row_element(bag_first_row[bag], 8 * pull_beats + element);
            if (ps_data[32*element +: 32] !== expected) begin
              fail($sformatf("bag %0d element %0d is %h, the row holds %h", bag, 8 * pull_beats + element,
                             ps_data[32*element +: 32], expected));
            end
          end
        end
        beat_edge.push_back(cycle);
        pull_beats++;
        if (pull_beats == beats) begin
          pull_bag = -1;
        end
      end
    end
    if (ps_ready) begin
      last_grant_edge = cycle;
    end
    grants = {grants[30:0], ps_ready};
  end

  // Track gaps in the read data
  always @(posedge clk) begin
    if (!dfi_rddata_valid[0]) begin
      read_gap_edge = cycle;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
    end
  end

  // End the run on the first failure
  initial begin
    wait (failures != 0);
    repeat (4) @(posedge clk);
    $display("BENCH FAIL: test %s, %0d failures, cycle %0d", test_name, failures, cycle);
    $finish;
  end

  // Bench random numbers
  longint unsigned random_state = 0;

  function automatic int random_below(int limit);
    random_state = random_step(random_state);
    return int'(random_output(random_state) % 32'(limit));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [63:0] row_packet(int bag, bit last, int bank_group, int bank, int row);
    return make_packet(bag, last, WEIGHT_ONE, 0, bank_group, bank, row, 0);
  endfunction

  function automatic logic [63:0] marker(int bag);
    logic [63:0] packet;
    packet = make_packet(bag, 1'b1, 16'h0000, 0, 0, 0, 0, 0);
    packet[58] = 1'b0;
    return packet;
  endfunction

  task automatic wait_done(int bag, int limit);
    for (int step = 0; step < limit; step++) begin
      if (ps_done[bag]) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("bag %0d not finished %0d cycles after it was closed", bag, limit));
  endtask

  task automatic wait_idle(int limit);
    for (int step = 0; step < limit; step++) begin
      if (st_idle && outgoing.size() == 0) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("st_idle still low %0d cycles after the last packet", limit));
  endtask

  // Pull a finished bag and wait for its beats. With one_grant, ps_ready
  // is held low and then raised for a single cycle, which fixes the delay
  // from grant to beat. After that, ready_percent sets the grant rate.
  task automatic pull(int bag, bit one_grant, int ready_percent, output longint pull_edge);
    int beats;
    beats = 4 * int'(active_config.row_bursts);
    if (!ps_done[bag] || ps_empty[bag]) begin
      fail($sformatf("pull of bag %0d, which is not a finished partial", bag));
    end
    beat_edge.delete();
    pull_beats = 0;
    pull_bag = bag;
    if (one_grant) begin
      ps_ready = 1'b0;
    end
    ps_pull_valid = 1'b1;
    ps_pull_bag = 4'(bag);
    pull_edge = cycle;
    @(negedge clk);
    ps_pull_valid = 1'b0;
    if (one_grant) begin
      wait_cycles(40);
      ps_ready = 1'b1;
      @(negedge clk);
      ps_ready = 1'b0;
      wait_cycles(8);
    end
    for (int step = 0; step < 2000 && pull_bag >= 0; step++) begin
      ps_ready = random_below(100) < ready_percent;
      @(negedge clk);
    end
    ps_ready = 1'b1;
    if (pull_bag >= 0) begin
      fail($sformatf("bag %0d: %0d of %0d beats after 2000 cycles", bag, pull_beats, beats));
    end
  endtask

  task automatic release_partial(int bag);
    ps_release_valid = 1'b1;
    ps_release_bag = 4'(bag);
    @(negedge clk);
    ps_release_valid = 1'b0;
  endtask

  // Reset, recovery, then the run's timing while the partition is idle
  task automatic start_run(engine_config_t run_config);
    phy_policy.ctrlupd_ack_percent = 8'd60;
    phy_policy.init_delay = 8'd24;
    rst_n = 1'b0;
    repeat (DFI_RESET_LATENCY + 2) @(negedge clk);
    checking = 1'b1;
    repeat (CORE_RESET_MINIMUM) @(negedge clk);
    rst_n = 1'b1;
    while (!ix_ready) begin
      @(negedge clk);
    end
    note($sformatf("recovery done after %0d commands, ix_ready high", commands));
    previous_config = active_config;
    active_config = run_config;
    apply_in_flight = 1'b1;
    wait_cycles(8);
    apply_in_flight = 1'b0;
  endtask

  task automatic finish_run();
    wait_idle(2000);
    wait_cycles(8);
    if (!st_idle) begin
      fail("st_idle low at the end with nothing sent");
    end
    if (st_dropped != 16'd0) begin
      fail($sformatf("%0d beats dropped, none expected", st_dropped));
    end
    for (int bag = 0; bag < 16; bag++) begin
      if (ps_done[bag] || ps_empty[bag]) begin
        fail($sformatf("bag %0d still done or empty at the end", bag));
      end
    end
    note($sformatf("%0d commands, %0d refreshes, %0d cycles", commands, refreshes, cycle));
    wait_cycles(4);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d failures", test_name, failures);
    end
    $finish;
  endtask

  // The drain's wait against loaded lanes. With the lanes reading in every
  // cycle, each drain read waits exactly DRAIN_WAIT cycles and takes the
  // next (Specification, Drain), so the first beat comes DRAIN_WAIT cycles
  // after it does with idle lanes and the words follow DRAIN_WAIT + 1 apart.
  task automatic check_loaded_pull(int bag, longint idle_latency, int gap);
    longint pull_edge;
    longint first;
    longint expected;

    pull(bag, 1'b0, 100, pull_edge);
    if (read_gap_edge >= pull_edge - LOAD_LEAD) begin
      fail($sformatf("bag %0d: read data stopped in edge %0d, so the lanes were not loaded from edge %0d", bag,
                     read_gap_edge, pull_edge - LOAD_LEAD));
      return;
    end
    first = beat_edge[0] - pull_edge;
    note($sformatf("bag %0d pulled with the lanes loaded, %0d cycles after the last: first beat after %0d cycles, last after %0d",
                   bag, gap, first, beat_edge[beat_edge.size() - 1] - pull_edge));
    foreach (beat_edge[beat]) begin
      expected = pull_edge + idle_latency + DRAIN_WAIT + (DRAIN_WAIT + 1) * (longint'(beat) / 2) + longint'(beat) % 2;
      if (beat_edge[beat] != expected) begin
        fail($sformatf("bag %0d beat %0d in edge %0d, expected in %0d (idle latency %0d, wait %0d)", bag, beat,
                       beat_edge[beat], expected, idle_latency, DRAIN_WAIT));
      end
    end
  endtask

  task automatic run_drain_wait();
    engine_config_t run_config;
    longint         pull_edge;
    longint         idle_latency;
    int unsigned    refreshes_before;

    run_config = ddr5_8400_config(4);
    run_config.t_refi = 13'd8191;
    start_run(run_config);

    // Close single-row bags, and open the rest with one row each so that
    // every later beat of theirs reads its word
    for (int bag = 0; bag < 16; bag++) begin
      outgoing.push_back(row_packet(bag, bag < CLOSED_BAGS, bag % 8, bag / 8, 'h100 + bag));
    end
    for (int bag = 0; bag < CLOSED_BAGS; bag++) begin
      wait_done(bag, 2000);
    end
    wait_idle(2000);
    note("sixteen rows added, five bags finished");

    // Measure the grant delay, then the drain's latency with idle lanes,
    // where a partial comes at one beat a cycle (Specification, Throughput,
    // drain cost)
    pull(0, 1'b1, 100, pull_edge);
    release_partial(0);
    pull(1, 1'b0, 100, pull_edge);
    idle_latency = beat_edge[0] - pull_edge;
    for (int beat = 1; beat < beat_edge.size(); beat++) begin
      if (beat_edge[beat] != beat_edge[beat - 1] + 1) begin
        fail($sformatf("idle lanes: beat %0d of bag 1 in edge %0d, %0d after the one before", beat,
                       beat_edge[beat], beat_edge[beat] - beat_edge[beat - 1]));
      end
    end
    note($sformatf("idle lanes: first beat %0d cycles after the pull, all %0d in a row", idle_latency,
                   beat_edge.size()));
    release_partial(1);

    // Let the refresh under the old interval pass, so that none falls in
    // the stream
    refreshes_before = refreshes;
    for (int step = 0; step < 4000 && refreshes == refreshes_before; step++) begin
      @(negedge clk);
    end
    wait_cycles(int'(run_config.t_rfc) + 40);
    note($sformatf("%0d refreshes so far, streaming %0d rows", refreshes, STREAM_ROWS));

    // Stream rows of the open bags over every bank group
    for (int row = 0; row < STREAM_ROWS; row++) begin
      outgoing.push_back(row_packet(CLOSED_BAGS + row % (16 - CLOSED_BAGS), 1'b0, row % 8, (row / 8) % 4,
                                    'h200 + row));
    end
    for (int step = 0; step < 1000 && cycle - read_gap_edge < 2 * LOAD_LEAD; step++) begin
      @(negedge clk);
    end

    // Pull three bags at different times after the last drain read, so
    // that each drain starts its wait in another state
    check_loaded_pull(2, idle_latency, 0);
    wait_cycles(12);
    check_loaded_pull(3, idle_latency, 12);
    wait_cycles(20);
    check_loaded_pull(4, idle_latency, 20);
    for (int bag = 2; bag < CLOSED_BAGS; bag++) begin
      release_partial(bag);
    end

    // Close the streamed bags with markers and take their partials at a
    // random grant rate
    for (int bag = CLOSED_BAGS; bag < 16; bag++) begin
      outgoing.push_back(marker(bag));
    end
    for (int bag = CLOSED_BAGS; bag < 16; bag++) begin
      wait_done(bag, 4000);
    end
    for (int bag = CLOSED_BAGS; bag < 16; bag++) begin
      pull(bag, 1'b0, 60, pull_edge);
      release_partial(bag);
    end
    note("streamed bags drained and released");

    // A bag with no row here
    outgoing.push_back(marker(0));
    wait_done(0, 200);
    wait_cycles(2);
    if (!ps_empty[0]) begin
      fail("ps_empty[0] low for a bag closed by its marker alone");
    end
    release_partial(0);
    finish_run();
  endtask

  // Rows whose second beats arrive late, one bag at a time from idle
  task automatic run_late_beat();
    engine_config_t run_config;
    longint         pull_edge;

    run_config = ddr5_8400_config(4);
    start_run(run_config);
    second_beat_gap = 12;
    note($sformatf("second beat of every READ %0d cycles after the first", second_beat_gap));
    for (int bag = 0; bag < 3; bag++) begin
      outgoing.push_back(row_packet(bag, 1'b1, bag, 0, 'h300 + bag));
      wait_done(bag, 2000);
      wait_idle(200);
      pull(bag, bag == 0, 100, pull_edge);
      release_partial(bag);
      note($sformatf("bag %0d added and drained", bag));
    end

    // Two bags at once, two rows each
    for (int bag = 3; bag < 5; bag++) begin
      outgoing.push_back(row_packet(bag, 1'b0, 2 * bag - 6, 1, 'h310 + bag));
      outgoing.push_back(row_packet(bag, 1'b1, 2 * bag - 5, 1, 'h320 + bag));
    end
    for (int bag = 3; bag < 5; bag++) begin
      wait_done(bag, 2000);
    end
    for (int bag = 3; bag < 5; bag++) begin
      pull(bag, 1'b0, 100, pull_edge);
      release_partial(bag);
    end
    note("bags 3 and 4 added and drained");
    finish_run();
  endtask

  // Pick the run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 64'd300);
    note($sformatf("test %s, seed %0d", test_name, seed));
    case (test_name)
      "drain_wait": run_drain_wait();
      "late_beat": run_late_beat();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  end

endmodule
