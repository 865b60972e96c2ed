// Engine top-level testbench

module tb_nmp;

  // Keep picosecond steps whatever time scale the files before set
  timeunit 1ns;
  timeprecision 1ps;

  import nmp_bench_pkg::*;

  // Run settings
  string           test_name = "workload";
  longint unsigned seed = 1;
  real             period_ns = 0.952;
  realtime         half_period = 0.476ns;
  longint          cycle = 0;
  longint          cycle_limit = 100_000;
  longint unsigned random_state = 0;

  // Clocks, resets and checking
  logic            clk = 1'b0;
  logic            s_axi_aclk = 1'b0;
  logic            rst_n = 1'b0;
  logic            s_axi_aresetn = 1'b0;
  logic            checking = 1'b0;
  longint          core_reset_rise = 0;

  // Host streams
  logic            idx_valid;
  logic            idx_ready;
  logic [255:0]    idx_data;
  logic            res_valid;
  logic            res_ready;
  logic [255:0]    res_data;
  logic            res_last;
  logic [3:0]      res_bag;

  // AXI4-Lite
  logic            s_axi_awvalid;
  logic            s_axi_awready;
  logic [11:0]     s_axi_awaddr;
  logic            s_axi_wvalid;
  logic            s_axi_wready;
  logic [31:0]     s_axi_wdata;
  logic [3:0]      s_axi_wstrb;
  logic            s_axi_bvalid;
  logic            s_axi_bready;
  logic [1:0]      s_axi_bresp;
  logic            s_axi_arvalid;
  logic            s_axi_arready;
  logic [11:0]     s_axi_araddr;
  logic            s_axi_rvalid;
  logic            s_axi_rready;
  logic [31:0]     s_axi_rdata;
  logic [1:0]      s_axi_rresp;
  logic            irq;

  // Scan, held off
  logic            scan_en = 1'b0;
  logic            test_mode = 1'b0;
  logic [16:0]     scan_in = '0;
  logic [16:0]     scan_out;

  // DFI, by rank and phase or word
  logic [13:0]     dfi_address[4][4];
  logic            dfi_cs[4][4];
  logic            dfi_rddata_en[4][4];
  logic [63:0]     dfi_rddata[4][4];
  logic            dfi_rddata_valid[4][4];
  logic            dfi_init_start[4];
  logic            dfi_init_complete[4];
  logic            dfi_ctrlupd_req[4];
  logic            dfi_ctrlupd_ack[4];
  logic            dfi_phyupd_req[4];
  logic            dfi_phyupd_ack[4];

  // Bench state shared with the models
  engine_config_t  active_config = default_config();
  engine_config_t  previous_config = default_config();
  logic            apply_in_flight = 1'b0;
  logic [3:0]      scoreboard_bursts = 4'd4;
  phy_policy_t     phy_policy[4];
  logic            inject_beat[4];
  logic            exact_refresh = 1'b0;
  int unsigned     host_valid_percent = 100;
  int unsigned     host_empty_percent = 0;
  int unsigned     result_ready_percent = 100;
  logic            result_hold = 1'b0;
  logic            awaiting_apply = 1'b1;
  logic            apply_write_pending = 1'b0;
  longint          apply_write_start = 0;
  logic            expect_dropped = 1'b0;
  logic            lone_rows = 1'b0;

  // Model outputs
  logic            rank_refresh[4];
  int unsigned     rank_read_decided[4];
  int unsigned     rank_precharge_decided[4];
  int unsigned     rank_pending[4];
  int unsigned     rank_delivered[4];
  int unsigned     rank_open_banks[4];
  int unsigned     rank_refreshes[4];
  int              rank_owed_peak[4];
  int unsigned     rank_commands[4];
  int unsigned     rank_starts_checked[4];
  int unsigned     rank_reads_timed[4];
  logic            phy_update_active[4];
  int unsigned     phy_controller_updates[4];
  int unsigned     phy_phy_updates[4];
  int unsigned     host_packets;
  logic            host_idle;
  int unsigned     result_rows;
  int unsigned     bags_closed;
  int unsigned     rows_compared;
  int unsigned     rows_outstanding;
  int unsigned     packets_dropped;
  int unsigned     bags_open;
  longint          write_taken_cycle;
  longint          read_taken_cycle;

  // Rate history
  int unsigned     delivered_history[4][$];
  longint          refresh_history[4][$];

  // Traffic knobs
  logic            feeding = 1'b0;
  int              bag_size_minimum = 64;
  int              bag_size_maximum = 64;
  int              bag_id_limit = 16;
  int              next_bag_id = 0;
  logic [3:0]      rank_mask = 4'hF;
  logic            spread_evenly = 1'b0;
  logic            hot_rows = 1'b0;
  int              wrap_percent = 0;
  int              special_percent = 0;
  int              duplicate_percent = 0;
  int              negate_percent = 0;
  int              bad_id_percent = 0;
  int              interleave_percent = 0;
  int              queue_depth = 96;

  // Clocks: s_axi_aclk toggles with every clk rise, in the same step, so
  // that both domains sample the values from before the edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    half_period = period_ns * 1ns / 2.0;
    forever begin
      #(half_period);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(half_period);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Engine
  nmp_top dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .idx_valid              (idx_valid),
    .idx_ready              (idx_ready),
    .idx_data               (idx_data),
    .res_valid              (res_valid),
    .res_ready              (res_ready),
    .res_data               (res_data),
    .res_last               (res_last),
    .res_bag                (res_bag),
    .s_axi_aclk             (s_axi_aclk),
    .s_axi_aresetn          (s_axi_aresetn),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .irq                    (irq),
    .dfi0_address_p0        (dfi_address[0][0]),
    .dfi0_address_p1        (dfi_address[0][1]),
    .dfi0_address_p2        (dfi_address[0][2]),
    .dfi0_address_p3        (dfi_address[0][3]),
    .dfi0_cs_p0             (dfi_cs[0][0]),
    .dfi0_cs_p1             (dfi_cs[0][1]),
    .dfi0_cs_p2             (dfi_cs[0][2]),
    .dfi0_cs_p3             (dfi_cs[0][3]),
    .dfi0_rddata_en_p0      (dfi_rddata_en[0][0]),
    .dfi0_rddata_en_p1      (dfi_rddata_en[0][1]),
    .dfi0_rddata_en_p2      (dfi_rddata_en[0][2]),
    .dfi0_rddata_en_p3      (dfi_rddata_en[0][3]),
    .dfi0_rddata_w0         (dfi_rddata[0][0]),
    .dfi0_rddata_w1         (dfi_rddata[0][1]),
    .dfi0_rddata_w2         (dfi_rddata[0][2]),
    .dfi0_rddata_w3         (dfi_rddata[0][3]),
    .dfi0_rddata_valid_w0   (dfi_rddata_valid[0][0]),
    .dfi0_rddata_valid_w1   (dfi_rddata_valid[0][1]),
    .dfi0_rddata_valid_w2   (dfi_rddata_valid[0][2]),
    .dfi0_rddata_valid_w3   (dfi_rddata_valid[0][3]),
    .dfi0_init_start        (dfi_init_start[0]),
    .dfi0_init_complete     (dfi_init_complete[0]),
    .dfi0_ctrlupd_req       (dfi_ctrlupd_req[0]),
    .dfi0_ctrlupd_ack       (dfi_ctrlupd_ack[0]),
    .dfi0_phyupd_req        (dfi_phyupd_req[0]),
    .dfi0_phyupd_ack        (dfi_phyupd_ack[0]),
    .dfi1_address_p0        (dfi_address[1][0]),
    .dfi1_address_p1        (dfi_address[1][1]),
    .dfi1_address_p2        (dfi_address[1][2]),
    .dfi1_address_p3        (dfi_address[1][3]),
    .dfi1_cs_p0             (dfi_cs[1][0]),
    .dfi1_cs_p1             (dfi_cs[1][1]),
    .dfi1_cs_p2             (dfi_cs[1][2]),
    .dfi1_cs_p3             (dfi_cs[1][3]),
    .dfi1_rddata_en_p0      (dfi_rddata_en[1][0]),
    .dfi1_rddata_en_p1      (dfi_rddata_en[1][1]),
    .dfi1_rddata_en_p2      (dfi_rddata_en[1][2]),
    .dfi1_rddata_en_p3      (dfi_rddata_en[1][3]),
    .dfi1_rddata_w0         (dfi_rddata[1][0]),
    .dfi1_rddata_w1         (dfi_rddata[1][1]),
    .dfi1_rddata_w2         (dfi_rddata[1][2]),
    .dfi1_rddata_w3         (dfi_rddata[1][3]),
    .dfi1_rddata_valid_w0   (dfi_rddata_valid[1][0]),
    .dfi1_rddata_valid_w1   (dfi_rddata_valid[1][1]),
    .dfi1_rddata_valid_w2   (dfi_rddata_valid[1][2]),
    .dfi1_rddata_valid_w3   (dfi_rddata_valid[1][3]),
    .dfi1_init_start        (dfi_init_start[1]),
    .dfi1_init_complete     (dfi_init_complete[1]),
    .dfi1_ctrlupd_req       (dfi_ctrlupd_req[1]),
    .dfi1_ctrlupd_ack       (dfi_ctrlupd_ack[1]),
    .dfi1_phyupd_req        (dfi_phyupd_req[1]),
    .dfi1_phyupd_ack        (dfi_phyupd_ack[1]),
    .dfi2_address_p0        (dfi_address[2][0]),
    .dfi2_address_p1        (dfi_address[2][1]),
    .dfi2_address_p2        (dfi_address[2][2]),
    .dfi2_address_p3        (dfi_address[2][3]),
    .dfi2_cs_p0             (dfi_cs[2][0]),
    .dfi2_cs_p1             (dfi_cs[2][1]),
    .dfi2_cs_p2             (dfi_cs[2][2]),
    .dfi2_cs_p3             (dfi_cs[2][3]),
    .dfi2_rddata_en_p0      (dfi_rddata_en[2][0]),
    .dfi2_rddata_en_p1      (dfi_rddata_en[2][1]),
    .dfi2_rddata_en_p2      (dfi_rddata_en[2][2]),
    .dfi2_rddata_en_p3      (dfi_rddata_en[2][3]),
    .dfi2_rddata_w0         (dfi_rddata[2][0]),
    .dfi2_rddata_w1         (dfi_rddata[2][1]),
    .dfi2_rddata_w2         (dfi_rddata[2][2]),
    .dfi2_rddata_w3         (dfi_rddata[2][3]),
    .dfi2_rddata_valid_w0   (dfi_rddata_valid[2][0]),
    .dfi2_rddata_valid_w1   (dfi_rddata_valid[2][1]),
    .dfi2_rddata_valid_w2   (dfi_rddata_valid[2][2]),
    .dfi2_rddata_valid_w3   (dfi_rddata_valid[2][3]),
    .dfi2_init_start        (dfi_init_start[2]),
    .dfi2_init_complete     (dfi_init_complete[2]),
    .dfi2_ctrlupd_req       (dfi_ctrlupd_req[2]),
    .dfi2_ctrlupd_ack       (dfi_ctrlupd_ack[2]),
    .dfi2_phyupd_req        (dfi_phyupd_req[2]),
    .dfi2_phyupd_ack        (dfi_phyupd_ack[2]),
    .dfi3_address_p0        (dfi_address[3][0]),
    .dfi3_address_p1        (dfi_address[3][1]),
    .dfi3_address_p2        (dfi_address[3][2]),
    .dfi3_address_p3        (dfi_address[3][3]),
    .dfi3_cs_p0             (dfi_cs[3][0]),
    .dfi3_cs_p1             (dfi_cs[3][1]),
    .dfi3_cs_p2             (dfi_cs[3][2]),
    .dfi3_cs_p3             (dfi_cs[3][3]),
    .dfi3_rddata_en_p0      (dfi_rddata_en[3][0]),
    .dfi3_rddata_en_p1      (dfi_rddata_en[3][1]),
    .dfi3_rddata_en_p2      (dfi_rddata_en[3][2]),
    .dfi3_rddata_en_p3      (dfi_rddata_en[3][3]),
    .dfi3_rddata_w0         (dfi_rddata[3][0]),
    .dfi3_rddata_w1         (dfi_rddata[3][1]),
    .dfi3_rddata_w2         (dfi_rddata[3][2]),
    .dfi3_rddata_w3         (dfi_rddata[3][3]),
    .dfi3_rddata_valid_w0   (dfi_rddata_valid[3][0]),
    .dfi3_rddata_valid_w1   (dfi_rddata_valid[3][1]),
    .dfi3_rddata_valid_w2   (dfi_rddata_valid[3][2]),
    .dfi3_rddata_valid_w3   (dfi_rddata_valid[3][3]),
    .dfi3_init_start        (dfi_init_start[3]),
    .dfi3_init_complete     (dfi_init_complete[3]),
    .dfi3_ctrlupd_req       (dfi_ctrlupd_req[3]),
    .dfi3_ctrlupd_ack       (dfi_ctrlupd_ack[3]),
    .dfi3_phyupd_req        (dfi_phyupd_req[3]),
    .dfi3_phyupd_ack        (dfi_phyupd_ack[3]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // DRAM ranks and their PHYs
  for (genvar rank = 0; rank < 4; rank++) begin : ranks
    nmp_dram_rank #(
      .RANK (rank)
    ) u_dram (
      .clk               (clk),
      .core_reset_n      (rst_n),
      .checking          (checking),
      .lone_rows         (lone_rows),
      .timing            (active_config),
      .seed              (seed),
      .address_p0        (dfi_address[rank][0]),
      .address_p1        (dfi_address[rank][1]),
      .address_p2        (dfi_address[rank][2]),
      .address_p3        (dfi_address[rank][3]),
      .cs_p0             (dfi_cs[rank][0]),
      .cs_p1             (dfi_cs[rank][1]),
      .cs_p2             (dfi_cs[rank][2]),
      .cs_p3             (dfi_cs[rank][3]),
      .rddata_en_p0      (dfi_rddata_en[rank][0]),
      .rddata_en_p1      (dfi_rddata_en[rank][1]),
      .rddata_en_p2      (dfi_rddata_en[rank][2]),
      .rddata_en_p3      (dfi_rddata_en[rank][3]),
      .rddata_w0         (dfi_rddata[rank][0]),
      .rddata_w1         (dfi_rddata[rank][1]),
      .rddata_w2         (dfi_rddata[rank][2]),
      .rddata_w3         (dfi_rddata[rank][3]),
      .rddata_valid_w0   (dfi_rddata_valid[rank][0]),
      .rddata_valid_w1   (dfi_rddata_valid[rank][1]),
      .rddata_valid_w2   (dfi_rddata_valid[rank][2]),
      .rddata_valid_w3   (dfi_rddata_valid[rank][3]),
      .idx_valid         (idx_valid),
      .idx_ready         (idx_ready),
      .idx_data          (idx_data),
      .inject_beat       (inject_beat[rank]),
      .exact_refresh     (exact_refresh),
      .refresh_issued    (rank_refresh[rank]),
      .read_decided      (rank_read_decided[rank]),
      .precharge_decided (rank_precharge_decided[rank]),
      .beats_pending     (rank_pending[rank]),
      .beats_delivered   (rank_delivered[rank]),
      .open_banks        (rank_open_banks[rank]),
      .refreshes         (rank_refreshes[rank]),
      .refresh_owed_peak (rank_owed_peak[rank]),
      .commands          (rank_commands[rank]),
      .starts_checked    (rank_starts_checked[rank]),
      .reads_timed       (rank_reads_timed[rank])
    );

    nmp_phy_model #(
      .RANK (rank)
    ) u_phy (
      .clk                (clk),
      .core_reset_n       (rst_n),
      .checking           (checking),
      .timing             (active_config),
      .timing_before      (previous_config),
      .apply_in_flight    (apply_in_flight),
      .policy             (phy_policy[rank]),
      .seed               (seed),
      .address_p0         (dfi_address[rank][0]),
      .cs_p0              (dfi_cs[rank][0]),
      .beats_pending      (rank_pending[rank]),
      .init_start         (dfi_init_start[rank]),
      .init_complete      (dfi_init_complete[rank]),
      .ctrlupd_req        (dfi_ctrlupd_req[rank]),
      .ctrlupd_ack        (dfi_ctrlupd_ack[rank]),
      .phyupd_req         (dfi_phyupd_req[rank]),
      .phyupd_ack         (dfi_phyupd_ack[rank]),
      .update_active      (phy_update_active[rank]),
      .controller_updates (phy_controller_updates[rank]),
      .phy_updates        (phy_phy_updates[rank])
    );
  end

  nmp_host_driver u_host (
    .clk                (clk),
    .s_axi_aclk         (s_axi_aclk),
    .core_reset_n       (rst_n),
    .checking           (checking),
    .seed               (seed),
    .valid_percent      (host_valid_percent),
    .empty_slot_percent (host_empty_percent),
    .transfers_blocked  (awaiting_apply),
    .idx_valid          (idx_valid),
    .idx_ready          (idx_ready),
    .idx_data           (idx_data),
    .packets_sent       (host_packets),
    .idle               (host_idle)
  );

  nmp_result_monitor u_results (
    .clk            (clk),
    .core_reset_n   (rst_n),
    .checking       (checking),
    .seed           (seed),
    .ready_percent  (result_ready_percent),
    .hold           (result_hold),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .rows_received  (result_rows)
  );

  nmp_scoreboard u_scoreboard (
    .clk                (clk),
    .core_reset_n       (rst_n),
    .checking           (checking),
    .row_bursts         (scoreboard_bursts),
    .idx_valid          (idx_valid),
    .idx_ready          (idx_ready),
    .idx_data           (idx_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_last           (res_last),
    .res_bag            (res_bag),
    .bags_closed        (bags_closed),
    .rows_compared      (rows_compared),
    .rows_outstanding   (rows_outstanding),
    .packets_dropped    (packets_dropped),
    .bags_open          (bags_open)
  );

  nmp_axi_master u_axi (
    .clk               (clk),
    .s_axi_aclk        (s_axi_aclk),
    .s_axi_aresetn     (s_axi_aresetn),
    .checking          (checking),
    .seed              (seed),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .write_taken_cycle (write_taken_cycle),
    .read_taken_cycle  (read_taken_cycle)
  );

  // Record rates and refreshes
  always @(posedge clk) begin
    for (int rank = 0; rank < 4; rank++) begin
      delivered_history[rank].push_back(rank_delivered[rank]);
      if (rank_refresh[rank]) begin
        refresh_history[rank].push_back(cycle);
      end
    end
  end

  // Lift the block on index transfers once the apply write is taken
  always @(posedge clk) begin
    if (apply_write_pending && write_taken_cycle >= apply_write_start) begin
      awaiting_apply <= 1'b0;
      apply_write_pending <= 1'b0;
    end
  end

  // Watchdogs
  longint stall_start = 0;
  int unsigned compared_before = 0;

  always @(posedge clk) begin
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
    end
    if (rows_outstanding == 0 || result_hold || rows_compared != compared_before || !rst_n) begin
      stall_start = cycle;
    end
    compared_before = rows_compared;
    if (cycle - stall_start == 8000) begin
      fail($sformatf("watchdog: %0d result rows outstanding and none for 8000 cycles", rows_outstanding));
    end
  end

  // End the run on the first failure
  initial begin
    wait (failures != 0);
    repeat (4) @(posedge clk);
    $display("BENCH FAIL: test %s, %0d failures, cycle %0d", test_name, failures, cycle);
    $finish;
  end

  function automatic int random_below(int limit);
    random_state = random_step(random_state);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_output(random_state) % 32'(limit));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Present one beat that no READ asked for on a rank's read data
  task automatic inject(int rank);
    @(negedge clk);
    inject_beat[rank] = 1'b1;
    @(negedge clk);
    inject_beat[rank] = 1'b0;
  endtask

  // Register access
  task automatic write_register(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF);
    bit done;
    u_axi.write(address, value, strobe, done);
    if (!done) begin
      fail($sformatf("write to %h cut off", address));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit done;
    u_axi.read(address, value, done);
    if (!done) begin
      fail($sformatf("read of %h cut off", address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  task automatic write_configuration(engine_config_t value);
    write_register(REGISTER_ROW_LEN, 32'(value.row_bursts));
    write_register(REGISTER_TIMING0, timing0_value(value));
    write_register(REGISTER_TIMING1, timing1_value(value));
    write_register(REGISTER_TIMING2, timing2_value(value));
    write_register(REGISTER_TIMING3, timing3_value(value));
  endtask

  task automatic write_apply();
    apply_write_start = cycle;
    apply_write_pending = 1'b1;
    write_register(REGISTER_CTRL, 32'd1);
  endtask

  // Move the models to a configuration about to be applied. The engine
  // keeps the previous one until the apply is done, so the PHY model takes
  // either while the apply is in flight.
  function automatic void expect_config(engine_config_t value);
    previous_config = active_config;
    active_config = value;
    scoreboard_bursts = value.row_bursts;
    apply_in_flight = 1'b1;
  endfunction

  task automatic wait_apply_done(string what);
    logic [31:0] value;
    for (int poll = 0; poll < 64; poll++) begin
      read_register(REGISTER_CTRL, value);
      if (!value[0]) begin
        apply_in_flight = 1'b0;
        return;
      end
    end
    fail($sformatf("%s: CTRL.APPLY still set after 64 reads", what));
  endtask

  // Apply a configuration and check the outcome
  task automatic apply(engine_config_t value, bit accept = 1'b1, bit write_fields = 1'b1);
    logic [31:0] error_bits;
    logic [31:0] status;

    if (write_fields) begin
      write_configuration(value);
      write_register(REGISTER_ERR, 32'h1 << ERR_APPLY_REJECT);
    end
    if (accept) begin
      expect_config(value);
    end
    write_apply();
    wait_apply_done("apply");
    read_register(REGISTER_ERR, error_bits);
    if (error_bits[ERR_APPLY_REJECT] != !accept) begin
      fail($sformatf("apply %s, ERR.APPLY_REJECT reads %b", accept ? "with the engine idle" : "with a bag open",
                     error_bits[ERR_APPLY_REJECT]));
    end
    if (accept) begin
      read_register(REGISTER_STATUS, status);
      if (!status[0]) begin
        fail("STATUS.CONFIGURED clear after an accepted apply");
      end
    end
    note($sformatf("apply %s: ROW_LEN %0d, tRL %0d, tREFI %0d", accept ? "accepted" : "rejected",
                   value.row_bursts, value.t_rl, value.t_refi));
  endtask

  // Resets
  task automatic wait_no_phy_update();
    for (int rank = 0; rank < 4; rank++) begin
      phy_policy[rank].ctrlupd_ack_percent = 8'd0;
      phy_policy[rank].phyupd_interval = 16'd0;
      phy_policy[rank].phyupd_after_preab = 1'b0;
      phy_policy[rank].phyupd_hold = 1'b0;
    end
    while (phy_update_active[0] || phy_update_active[1] || phy_update_active[2] || phy_update_active[3]) begin
      @(posedge clk);
    end
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    awaiting_apply = 1'b1;
    apply_write_pending = 1'b0;
    active_config = default_config();
    scoreboard_bursts = 4'd4;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_rise = cycle;
  endtask

  task automatic core_reset(int length);
    assert_core_reset();
    repeat (length - 1) @(negedge clk);
    release_core_reset();
  endtask

  // An AXI reset of the given length in s_axi_aclk cycles
  task automatic axi_reset(int length);
    @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (2 * length - 1) @(negedge clk);
    s_axi_aresetn = 1'b1;
  endtask

  // Both resets at their minimum lengths from the start
  task automatic start_run();
    logic [31:0] value;
    bit          done;

    for (int rank = 0; rank < 4; rank++) begin
      phy_policy[rank].ctrlupd_ack_percent = 8'd60;
      phy_policy[rank].phyupd_interval = 16'd0;
      phy_policy[rank].init_delay = 8'd24;
      inject_beat[rank] = 1'b0;
    end
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (DFI_RESET_LATENCY + 2) @(negedge clk);
    checking = 1'b1;
    repeat (CORE_RESET_MINIMUM - DFI_RESET_LATENCY - 3) @(negedge clk);
    wait (s_axi_aclk == 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    core_reset_rise = cycle;

    // access the registers in the first cycle after the reset
    u_axi.read(REGISTER_ID, value, done);
    if (!done || value != ID_VALUE) begin
      fail($sformatf("ID reads %h in the first access after reset", value));
    end
  endtask

  task automatic finish_run();
    logic [31:0] value;

    // check that nothing is left over
    if (!expect_dropped) begin
      read_register(REGISTER_ERR, value);
      if (value[ERR_DROPPED]) begin
        fail("ERR.DROPPED set, but no read data was dropped");
      end
      for (int rank = 0; rank < 4; rank++) begin
        expect_register(REGISTER_DROPPED + 12'(4 * rank), 32'd0, 32'hFFFF_FFFF, "no dropped beats");
      end
    end
    if (rows_outstanding != 0 || bags_open != 0) begin
      fail($sformatf("%0d result rows outstanding and %0d bags open at the end", rows_outstanding, bags_open));
    end
    for (int rank = 0; rank < 4; rank++) begin
      note($sformatf("rank %0d: %0d commands, %0d refreshes, at most %0d owed, %0d controller and %0d PHY updates, %0d row starts checked, %0d READs timed",
                     rank, rank_commands[rank], rank_refreshes[rank], rank_owed_peak[rank],
                     phy_controller_updates[rank], phy_phy_updates[rank], rank_starts_checked[rank],
                     rank_reads_timed[rank]));
    end
    note($sformatf("%0d bags closed, %0d result rows compared, %0d cycles", bags_closed, rows_compared, cycle));
    wait_cycles(4);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d failures", test_name, failures);
    end
    $finish;
  endtask

  // Traffic
  function automatic logic [15:0] random_weight();
    if (random_below(16) == 0) begin
      return 16'h3F80;
    end
    return {1'(random_below(2)), 8'(120 + random_below(15)), 7'(random_below(128))};
  endfunction

  function automatic logic [15:0] special_weight();
    case (random_below(8))
      0: return 16'h0000;
      1: return 16'h8000;
      2: return 16'h0035;
      3: return 16'h7FC0;
      4: return 16'h7F80;
      5: return 16'hFF80;
      6: return 16'h7700;
      default: return random_weight();
    endcase
  endfunction

  function automatic int pick_rank(int index);
    int candidates[$];
    for (int rank = 0; rank < 4; rank++) begin
      if (rank_mask[rank]) begin
        candidates.push_back(rank);
      end
    end
    if (spread_evenly) begin
      return candidates[index % candidates.size()];
    end
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic logic [63:0] row_packet(int bag, bit last, int index);
    int          rank;
    int          bursts;
    int          row;
    int          column;
    logic [15:0] weight;

    rank = pick_rank(index);
    bursts = int'(scoreboard_bursts);
    weight = random_below(100) < special_percent ? special_weight() : random_weight();

    // two hot rows per rank, in bank groups 0 and 1
    if (hot_rows) begin
      return make_packet(bag, last, weight, rank, index % 2, 0, 16'h0123 + index % 2, 0);
    end

    row = random_below(16384);
    if (random_below(100) < negate_percent) begin
      row = row | 16'h4000;
    end
    // Large rows get a weight of 2^120, so that two of them overflow the sum
    // while one alone stays below 2^128 with every other term added.
    if (random_below(100) < special_percent) begin
      if (random_below(2) == 0) begin
        row = 16'hFF00 | random_below(256);
      end else begin
        row = 16'hFE00 | random_below(256);
        weight = 16'h7B80;
      end
    end
    if (random_below(100) < wrap_percent) begin
      column = 64 - bursts + 1 + random_below(bursts - 1);
    end else begin
      column = random_below(64 - bursts + 1);
    end
    return make_packet(bag, last, weight, rank, random_below(8), random_below(4), row, column);
  endfunction

  // Queue one bag of the given size
  function automatic void queue_bag(int bag, int size);
    logic [63:0] packets[$];
    logic [63:0] packet;
    for (int index = 0; index < size; index++) begin
      packet = row_packet(bag, index == size - 1, index);
      packets.push_back(packet);
      if (index < size - 2 && random_below(100) < duplicate_percent) begin
        packet[59] = 1'b0;
        packets.push_back(packet);
        index++;
      end
    end
    foreach (packets[index]) begin
      u_host.push(packets[index]);
    end
  endfunction

  // Queue two bags with their packets interleaved
  function automatic void queue_interleaved(int first_bag, int second_bag, int first_size, int second_size);
    int first_sent;
    int second_sent;
    first_sent = 0;
    second_sent = 0;
    while (first_sent < first_size || second_sent < second_size) begin
      if (second_sent == second_size || (first_sent < first_size && random_below(2) == 0)) begin
        u_host.push(row_packet(first_bag, first_sent == first_size - 1, first_sent));
        first_sent++;
      end else begin
        u_host.push(row_packet(second_bag, second_sent == second_size - 1, second_sent));
        second_sent++;
      end
    end
  endfunction

  function automatic int allocate_bag();
    int bag;
    bag = next_bag_id;
    next_bag_id = (next_bag_id + 1) % bag_id_limit;
    return bag;
  endfunction

  function automatic void queue_next();
    int size;
    int other_size;
    int bag;
    size = bag_size_minimum + random_below(bag_size_maximum - bag_size_minimum + 1);
    if (bad_id_percent != 0 && random_below(100) < bad_id_percent) begin
      u_host.push(make_packet(8 + random_below(8), random_below(2) == 1, random_weight(), random_below(4),
                              random_below(8), random_below(4), random_below(16384), 0));
    end
    bag = allocate_bag();
    if (random_below(100) < interleave_percent && bag_id_limit > 2) begin
      other_size = bag_size_minimum + random_below(bag_size_maximum - bag_size_minimum + 1);
      queue_interleaved(bag, allocate_bag(), size, other_size);
    end else begin
      queue_bag(bag, size);
    end
  endfunction

  task automatic feed();
    while (feeding) begin
      if (u_host.queued() < queue_depth) begin
        queue_next();
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic start_feeding();
    feeding = 1'b1;
    fork
      feed();
    join_none
  endtask

  // Wait until every closed bag has its result and the engine is idle
  task automatic drain(string what);
    logic [31:0] status;
    longint      start;
    feeding = 1'b0;
    start = cycle;
    wait_cycles(2);
    while (u_host.queued() != 0 || !host_idle || bags_open != 0 || rows_outstanding != 0) begin
      @(posedge clk);
      if (cycle - start > 40_000) begin
        fail($sformatf("%s: no drain after 40000 cycles, %0d rows outstanding", what, rows_outstanding));
        return;
      end
    end
    for (int poll = 0; poll < 32; poll++) begin
      read_register(REGISTER_STATUS, status);
      if (status[1]) begin
        note($sformatf("%s: drained, %0d rows compared", what, rows_compared));
        return;
      end
    end
    fail($sformatf("%s: STATUS.IDLE still clear after the last result", what));
  endtask

  // Beats read by one rank from cycle first to cycle last
  function automatic longint beats_between(int rank, longint first, longint last);
    return longint'(delivered_history[rank][last]) - longint'(delivered_history[rank][first]);
  endfunction

  // First window of the given length from earliest that ends 200 cycles
  // before a refresh and starts SETTLE_CYCLES after one has ended
  function automatic longint steady_window(int rank, longint earliest, int length);
    longint start;
    longint settled;
    bit     moved;
    start = earliest;
    moved = 1'b1;
    while (moved) begin
      moved = 1'b0;
      for (int index = 0; index < refresh_history[rank].size(); index++) begin
        settled = refresh_history[rank][index] + effective(int'(active_config.t_rfc)) + SETTLE_CYCLES;
        if (settled > start && refresh_history[rank][index] < start + length + 200) begin
          start = settled;
          moved = 1'b1;
        end
      end
    end
    return start;
  endfunction

  // First cycle in which every rank has returned read data
  task automatic wait_first_reads(output longint first);
    while (rank_delivered[0] == 0 || rank_delivered[1] == 0 || rank_delivered[2] == 0 || rank_delivered[3] == 0) begin
      @(posedge clk);
    end
    first = cycle;
  endtask

  function automatic real beats_to_gbps(longint beats, longint cycles);
    return real'(beats) * 32.0 / (real'(cycles) * period_ns);
  endfunction

  // Module rate over 2,000 cycles between refreshes in every rank
  task automatic report_steady_rate(string what, longint earliest, output real gbps);
    longint start[4];
    longint beats;
    gbps = 0.0;
    for (int rank = 0; rank < 4; rank++) begin
      start[rank] = steady_window(rank, earliest, 2000);
      while (cycle < start[rank] + 2000 + 200) begin
        @(posedge clk);
        start[rank] = steady_window(rank, earliest, 2000);
      end
      beats = beats_between(rank, start[rank], start[rank] + 2000);
      gbps += beats_to_gbps(beats, 2000);
      note($sformatf("%s: rank %0d read %0d beats in cycles %0d to %0d, %0.3f beats a cycle", what, rank,
                     beats, start[rank], start[rank] + 2000, real'(beats) / 2000.0));
    end
  endtask

  // Common test steps
  // A read latency other than 0 replaces the default tRL, tRDEN two less
  task automatic configure_ddr5(int row_bursts, int read_latency = 0);
    engine_config_t value;
    value = ddr5_8400_config(row_bursts);
    if (read_latency != 0) begin
      value.t_rl = 6'(read_latency);
      value.t_rden = 6'(read_latency - 2);
    end
    apply(value);
    bag_id_limit = row_bursts > 4 ? 8 : 16;
    next_bag_id = 0;
  endtask

  function automatic void default_traffic();
    bag_size_minimum = 64;
    bag_size_maximum = 64;
    rank_mask = 4'hF;
    spread_evenly = 1'b0;
    hot_rows = 1'b0;
    wrap_percent = 0;
    special_percent = 0;
    duplicate_percent = 0;
    negate_percent = 0;
    bad_id_percent = 0;
    interleave_percent = 0;
    queue_depth = 96;
    host_valid_percent = 100;
    host_empty_percent = 0;
    result_ready_percent = 100;
    result_hold = 1'b0;
  endfunction

  // Sustained workload: the throughput figures
  task automatic test_workload();
    logic [31:0] parameter_bits;
    real         gbps;
    real         average;
    longint      steady_start;
    longint      reads_start;
    longint      first;
    longint      last;
    int          index;
    int          read_latency;

    cycle_limit = 30_000;
    read_register(REGISTER_PARAM, parameter_bits);
    if (parameter_bits[4:0] != 5'd8 && parameter_bits[4:0] != 5'd16) begin
      fail($sformatf("PARAM.LANES reads %0d", parameter_bits[4:0]));
    end
    $display("FIGURE lanes %0d", parameter_bits[4:0]);

    // +trl=N runs the workload at another read latency
    read_latency = 0;
    void'($value$plusargs("trl=%d", read_latency));
    configure_ddr5(4, read_latency);
    note($sformatf("workload: tRL %0d", active_config.t_rl));
    host_valid_percent = 95;
    host_empty_percent = 5;
    result_ready_percent = 90;
    start_feeding();
    wait_first_reads(reads_start);
    steady_start = reads_start + SETTLE_CYCLES;

    // rate between refreshes
    report_steady_rate("workload", steady_start, gbps);
    $display("FIGURE module_gbps %0.2f", gbps);

    // average over two whole refresh intervals in every rank
    average = 0.0;
    for (int rank = 0; rank < 4; rank++) begin
      index = 0;
      while (index < refresh_history[rank].size() && refresh_history[rank][index] < steady_start) begin
        index++;
      end
      while (refresh_history[rank].size() < index + 3) begin
        @(posedge clk);
      end
      first = refresh_history[rank][index];
      last = refresh_history[rank][index + 2];
      average += beats_to_gbps(beats_between(rank, first, last), last - first);
      note($sformatf("workload: rank %0d read %0d beats from the refresh in cycle %0d to the one in cycle %0d", rank,
                     beats_between(rank, first, last), first, last));
    end
    $display("FIGURE module_gbps_avg %0.2f", average);
    drain("workload");
  endtask

  // 256-element rows streaming (R1)
  task automatic test_stream256();
    real    gbps;
    longint reads_start;
    cycle_limit = 20_000;
    configure_ddr5(8);
    bag_size_minimum = 32;
    bag_size_maximum = 32;
    result_ready_percent = 95;
    start_feeding();
    wait_first_reads(reads_start);
    report_steady_rate("stream256", reads_start + SETTLE_CYCLES, gbps);
    note($sformatf("stream256: %0.3f beats a cycle per partition, %0.1f GB/s across the module",
                   gbps * period_ns / 32.0 / 4.0, gbps));
    drain("stream256");
  endtask

  // All sixteen bags finished at once, then reused IDs at once (R2)
  task automatic test_drain();
    logic [31:0] status;
    longint      start;
    int unsigned closed;
    int unsigned compared;
    longint      row_ends[$];
    cycle_limit = 30_000;
    configure_ddr5(4);

    // hold the results until every bag is finished in the partitions
    result_hold = 1'b1;
    for (int bag = 0; bag < 16; bag++) begin
      queue_bag(bag, 8 + random_below(9));
    end
    while (!host_idle || bags_closed < 16) begin
      @(posedge clk);
    end
    wait_cycles(1500);
    read_register(REGISTER_STATUS, status);
    if (status[1]) begin
      fail("STATUS.IDLE set with sixteen results held");
    end
    if (result_rows != 0) begin
      fail("result rows arrived while res_ready was low");
    end
    start = cycle;
    result_hold = 1'b0;
    while (rows_outstanding != 0) begin
      @(posedge clk);
    end
    note($sformatf("drain: sixteen held bags returned in %0d cycles", cycle - start));

    // queue sixteen more at once, then reuse a few IDs with ranks left empty
    result_ready_percent = 50;
    for (int bag = 0; bag < 16; bag++) begin
      queue_bag(bag, 4 + random_below(8));
    end
    for (int round = 0; round < 40; round++) begin
      rank_mask = 4'(1 + random_below(15));
      queue_bag(2 + round % 3, 1 + random_below(10));
      if (round % 8 == 7) begin
        result_hold = 1'b1;
        wait_cycles(200);
        result_hold = 1'b0;
      end
    end
    rank_mask = 4'hF;
    drain("drain");

    // sixteen bags with rows in all four ranks, held until every partition
    // has finished them, then returned at the result buffer's rate
    result_ready_percent = 100;
    spread_evenly = 1'b1;
    result_hold = 1'b1;
    closed = bags_closed;
    for (int bag = 0; bag < 16; bag++) begin
      queue_bag(bag, 8);
    end
    while (!host_idle || bags_closed < closed + 16) begin
      @(posedge clk);
    end
    wait_cycles(800);
    result_hold = 1'b0;
    start = cycle;
    compared = rows_compared;
    while (rows_outstanding != 0) begin
      @(posedge clk);
      if (rows_compared != compared) begin
        row_ends.push_back(cycle);
        compared = rows_compared;
      end
    end

    // the first rows were reduced while the results were held
    for (int row = 4; row < row_ends.size(); row++) begin
      if (row_ends[row] - row_ends[row - 1] > longint'(REDUCE_BAG_CYCLES + 2)) begin
        fail($sformatf("drain: result row %0d of 16 came %0d cycles after the one before, %0d expected",
                       row, row_ends[row] - row_ends[row - 1], REDUCE_BAG_CYCLES));
      end
    end
    note($sformatf("drain: sixteen bags of four partials returned in %0d cycles, the last twelve in %0d",
                   row_ends[row_ends.size() - 1] - start, row_ends[row_ends.size() - 1] - row_ends[3]));
    drain("drain at the reduce rate");
  endtask

  // Small bags: the rate at 8 and 24 indices (R2, R3)
  task automatic test_small_bags();
    int     sizes[2];
    real    gbps;
    longint start;
    longint rows_before;
    cycle_limit = 30_000;
    configure_ddr5(4);
    sizes[0] = 8;
    sizes[1] = 24;
    foreach (sizes[index]) begin
      bag_size_minimum = sizes[index];
      bag_size_maximum = sizes[index];
      spread_evenly = 1'b1;
      start_feeding();
      while (host_packets == 0 || rows_compared == 0) begin
        @(posedge clk);
      end
      wait_cycles(400);
      start = cycle;
      rows_before = rows_compared;
      wait_cycles(1500);
      gbps = 0.0;
      for (int rank = 0; rank < 4; rank++) begin
        gbps += beats_to_gbps(beats_between(rank, start, cycle - 2), cycle - 2 - start);
      end
      note($sformatf("small_bags: %0d indices, %0.1f bags per 1000 cycles, %0.3f beats a cycle per partition, %0.0f%% of the module rate",
                     sizes[index], real'(rows_compared - rows_before) * 1000.0 / real'(cycle - start),
                     gbps * period_ns / 128.0, 100.0 * gbps * period_ns / 128.0));
      drain($sformatf("small_bags %0d", sizes[index]));
    end
  endtask

  // Register map, row length, split updates and rejected applies (R4, R8)
  task automatic test_registers();
    logic [31:0]    value;
    logic [31:0]    old_value;
    logic [31:0]    read_value;
    logic [3:0]     row_length;
    engine_config_t configuration;
    longint         read_cycle;
    longint         write_cycle;
    bit             read_done;
    bit             write_done;
    int unsigned    closed_before;
    logic [11:0]    unmapped[7];
    cycle_limit = 30_000;
    unmapped = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h050, 12'h100, 12'hFFC};

    note("registers: identity and defaults");
    expect_register(REGISTER_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(REGISTER_ID + 12'd2, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits [1:0] set");
    read_register(REGISTER_PARAM, value);
    if ((value[4:0] != 5'd8 && value[4:0] != 5'd16) || value[31:5] != '0) begin
      fail($sformatf("PARAM reads %h", value));
    end
    expect_register(REGISTER_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after reset");
    expect_register(REGISTER_STATUS, 32'd0, 32'hFFFF_FFFD, "STATUS before an apply");
    expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after reset");
    expect_register(REGISTER_IRQ_EN, 32'd0, 32'hFFFF_FFFF, "IRQ_EN after reset");
    expect_register(REGISTER_ROW_LEN, 32'd4, 32'hFFFF_FFFF, "ROW_LEN default");
    expect_register(REGISTER_TIMING0, timing0_value(default_config()), 32'hFFFF_FFFF, "TIMING0 default");
    expect_register(REGISTER_TIMING1, timing1_value(default_config()), 32'hFFFF_FFFF, "TIMING1 default");
    expect_register(REGISTER_TIMING2, timing2_value(default_config()), 32'hFFFF_FFFF, "TIMING2 default");
    expect_register(REGISTER_TIMING3, timing3_value(default_config()), 32'hFFFF_FFFF, "TIMING3 default");
    for (int rank = 0; rank < 4; rank++) begin
      expect_register(REGISTER_DROPPED + 12'(4 * rank), 32'd0, 32'hFFFF_FFFF, "RANKk_DROPPED after reset");
    end

    note("registers: read-only, unmapped and reserved bits");
    write_register(REGISTER_ID, 32'h0);
    write_register(REGISTER_PARAM, 32'hFFFF_FFFF);
    expect_register(REGISTER_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'd0, 32'hFFFF_FFFF, "unmapped address");
    end
    write_register(REGISTER_TIMING0, 32'hFFFF_FFFF);
    write_register(REGISTER_TIMING1, 32'hFFFF_FFFF);
    write_register(REGISTER_TIMING2, 32'hFFFF_FFFF);
    write_register(REGISTER_TIMING3, 32'hFFFF_FFFF);
    write_register(REGISTER_IRQ_EN, 32'hFFFF_FFFF);
    expect_register(REGISTER_TIMING0, TIMING0_MASK, 32'hFFFF_FFFF, "TIMING0 fields");
    expect_register(REGISTER_TIMING1, TIMING1_MASK, 32'hFFFF_FFFF, "TIMING1 fields");
    expect_register(REGISTER_TIMING2, TIMING2_MASK, 32'hFFFF_FFFF, "TIMING2 fields");
    expect_register(REGISTER_TIMING3, TIMING3_MASK, 32'hFFFF_FFFF, "TIMING3 fields");
    expect_register(REGISTER_IRQ_EN, ERR_MASK, 32'hFFFF_FFFF, "IRQ_EN fields");
    write_register(REGISTER_IRQ_EN, 32'd0);

    note("registers: byte enables");
    write_register(REGISTER_TIMING0, 32'h0);
    write_register(REGISTER_TIMING0, 32'hFFFF_FFFF, 4'b0001);
    expect_register(REGISTER_TIMING0, 32'h0000_003F, 32'hFFFF_FFFF, "TIMING0 byte 0 alone");
    write_register(REGISTER_TIMING0, 32'hFFFF_FFFF, 4'b0100);
    expect_register(REGISTER_TIMING0, 32'h007F_003F, 32'hFFFF_FFFF, "TIMING0 bytes 0 and 2");
    write_register(REGISTER_CTRL, 32'hFFFF_FFFF, 4'b0000);
    expect_register(REGISTER_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after a write with no byte enabled");

    note("registers: row length takes 4 to 8 and ignores the rest");
    row_length = 4'd4;
    for (int written = 0; written < 16; written++) begin
      write_register(REGISTER_ROW_LEN, 32'(written));
      if (written >= 4 && written <= 8) begin
        row_length = 4'(written);
      end
      expect_register(REGISTER_ROW_LEN, 32'(row_length), 32'hFFFF_FFFF, $sformatf("ROW_LEN after writing %0d", written));
    end
    write_register(REGISTER_ROW_LEN, 32'h0000_0105);
    expect_register(REGISTER_ROW_LEN, 32'd5, 32'hFFFF_FFFF, "ROW_LEN with upper bits written");

    note("registers: every row length in use");
    for (int bursts = 4; bursts <= 8; bursts++) begin
      configure_ddr5(bursts);
      for (int bag = 0; bag < 3; bag++) begin
        queue_bag(allocate_bag(), 6);
      end
      drain($sformatf("registers ROW_LEN %0d", bursts));
    end

    note("registers: a split update without apply changes nothing");
    configure_ddr5(4);
    bag_size_minimum = 16;
    bag_size_maximum = 16;
    start_feeding();
    wait_cycles(400);
    configuration = ddr5_8400_config(8);
    configuration.t_rcd = 6'd6;
    configuration.t_rp = 6'd6;
    configuration.t_rl = 6'd30;
    configuration.t_rden = 6'd28;
    configuration.t_faw = 6'd4;
    write_configuration(configuration);
    read_register(REGISTER_STATUS, value);
    if (value[1]) begin
      fail("STATUS.IDLE set during traffic");
    end
    wait_cycles(1000);
    drain("registers split update");

    note("registers: apply with a bag open, then with a bag in flight");
    u_host.push(make_packet(3, 1'b0, random_weight(), 1, 2, 3, 100, 4));
    u_host.push(make_packet(3, 1'b0, random_weight(), 2, 3, 1, 200, 8));
    while (!host_idle) begin
      @(posedge clk);
    end
    wait_cycles(20);
    apply(configuration, 1'b0);
    u_host.push(make_packet(3, 1'b1, random_weight(), 0, 1, 1, 300, 12));
    drain("registers bag closed after a rejected apply");

    // A bag is in flight only until the top has pulled its partials, so the
    // apply follows the last packet closely, behind sixteen rows in one bank.
    write_register(REGISTER_ERR, 32'h1 << ERR_APPLY_REJECT);
    closed_before = bags_closed;
    for (int row = 0; row < 16; row++) begin
      u_host.push(make_packet(4, row == 15, random_weight(), 2, 5, 1, 400 + row, 0));
    end
    result_hold = 1'b1;
    while (!host_idle || bags_closed == closed_before) begin
      @(posedge clk);
    end
    apply(configuration, 1'b0, 1'b0);
    expect_register(REGISTER_ERR, 32'h1 << ERR_APPLY_REJECT, 32'hFFFF_FFFF, "ERR after a rejected apply");
    write_register(REGISTER_IRQ_EN, 32'h1 << ERR_APPLY_REJECT);
    wait_cycles(8);
    if (irq !== 1'b1) begin
      fail("irq low with ERR.APPLY_REJECT set and enabled");
    end
    write_register(REGISTER_ERR, 32'h1 << ERR_APPLY_REJECT);
    expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after the clearing write");
    wait_cycles(8);
    if (irq !== 1'b0) begin
      fail("irq high with ERR clear");
    end
    result_hold = 1'b0;
    drain("registers rejected applies");

    note("registers: two apply writes back to back, then the engine at 256 elements");
    configuration = ddr5_8400_config(8);
    write_configuration(configuration);
    expect_config(configuration);
    write_apply();
    write_register(REGISTER_CTRL, 32'd1);
    wait_apply_done("second apply write");
    expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after two apply writes");
    bag_id_limit = 8;
    for (int bag = 0; bag < 8; bag++) begin
      queue_bag(bag, 5);
    end

    note("registers: a bag ID above 7 at 256 elements is dropped");
    u_host.push(make_packet(12, 1'b1, random_weight(), 1, 0, 0, 5, 0));
    u_host.push(make_packet(0, 1'b1, random_weight(), 1, 0, 0, 6, 0));
    drain("registers ROW_LEN 8");
    expect_register(REGISTER_ERR, 32'h1 << ERR_BAG_ID, 32'hFFFF_FFFF, "ERR after a bag ID above 7");
    write_register(REGISTER_ERR, 32'hFFFF_FFFF);
    expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after clearing every bit");

    note("registers: a read and a write of one register in the same cycle");
    for (int trial = 0; trial < 6; trial++) begin
      read_register(REGISTER_ROW_LEN, old_value);
      value = old_value == 32'd5 ? 32'd6 : 32'd5;
      @(posedge s_axi_aclk);
      fork
        u_axi.write(REGISTER_ROW_LEN, value, 4'hF, write_done);
        u_axi.read(REGISTER_ROW_LEN, read_value, read_done);
      join
      read_cycle = read_taken_cycle;
      write_cycle = write_taken_cycle;
      if (read_cycle <= write_cycle && read_value != old_value) begin
        fail($sformatf("read taken in cycle %0d with the write in cycle %0d returned %h, not the old %h",
                       read_cycle, write_cycle, read_value, old_value));
      end
      if (read_cycle > write_cycle && read_value != value) begin
        fail($sformatf("read taken after the write returned %h, not %h", read_value, value));
      end
    end
    write_register(REGISTER_ROW_LEN, 32'd8);
  endtask

  // Hot rows against refresh, with controller and PHY updates (R7)
  task automatic test_refresh();
    engine_config_t configuration;
    longint         start;
    int             expected;
    int unsigned    refreshes_before[4];
    cycle_limit = 30_000;
    configuration = ddr5_8400_config(4);
    configuration.t_refi = 13'd600;
    configuration.t_rfc = 10'd60;
    apply(configuration);
    for (int rank = 0; rank < 4; rank++) begin
      phy_policy[rank].ctrlupd_ack_percent = 8'd100;
      phy_policy[rank].phyupd_interval = 16'd900;
      phy_policy[rank].phyupd_withdraw_percent = 8'd25;
    end
    hot_rows = 1'b1;
    bag_size_minimum = 32;
    bag_size_maximum = 32;
    start = cycle;
    start_feeding();
    wait_cycles(6000);
    for (int rank = 0; rank < 4; rank++) begin
      expected = int'((cycle - start) / 600) - 5;
      if (int'(rank_refreshes[rank]) < expected) begin
        fail($sformatf("rank %0d refreshed %0d times in %0d cycles of hot rows", rank, rank_refreshes[rank],
                       cycle - start));
      end
    end

    // hot rows mixed with others in the same banks
    hot_rows = 1'b0;
    drain("refresh hot rows");
    for (int round = 0; round < 20; round++) begin
      hot_rows = round % 2 == 0;
      queue_next();
    end
    hot_rows = 1'b0;
    drain("refresh mixed rows");
    for (int rank = 0; rank < 4; rank++) begin
      if (phy_phy_updates[rank] == 0) begin
        fail($sformatf("rank %0d saw no PHY update", rank));
      end
    end

    // refresh falling due again before tRFC has ended. The new interval
    // starts at each rank's next REFab, so the rows follow that.
    wait_no_phy_update();
    configuration.t_refi = 13'd130;
    configuration.t_rfc = 10'd100;
    apply(configuration);
    for (int rank = 0; rank < 4; rank++) begin
      refreshes_before[rank] = rank_refreshes[rank];
    end
    for (int rank = 0; rank < 4; rank++) begin
      while (rank_refreshes[rank] == refreshes_before[rank]) begin
        @(posedge clk);
      end
    end
    for (int bag = 0; bag < 6; bag++) begin
      queue_bag(allocate_bag(), 8);
    end
    drain("refresh owed");

    // idle ranks keep pace with that interval, one REFab each
    for (int rank = 0; rank < 4; rank++) begin
      refreshes_before[rank] = rank_refreshes[rank];
    end
    wait_cycles(1300);
    for (int rank = 0; rank < 4; rank++) begin
      if (rank_refreshes[rank] - refreshes_before[rank] < 9) begin
        fail($sformatf("rank %0d refreshed %0d times in 1300 idle cycles at tREFI 130", rank,
                       rank_refreshes[rank] - refreshes_before[rank]));
      end
    end

    // rows that meet an open row of another address in their bank
    configure_ddr5(4);
    probe_open_rows(14);
    probe_open_rows(21);
    for (int round = 0; round < 2; round++) begin
      conflict_round();
    end

    // lone rows at tCCD_L of 15, the largest, and 7, then a started row in
    // the window's entry 14
    probe_lone_rows(15);
    probe_lone_rows(7);
    lock_round();
  endtask

  // One row at a time in each rank, one in each bank group. Every READ must
  // come in the first cycle that tRCD and tCCD_L allow.
  task automatic probe_lone_rows(int ccd_l);
    engine_config_t configuration;
    int             bag;
    int unsigned    delivered[4];
    configuration = ddr5_8400_config(4);
    configuration.t_ccd_l = 4'(ccd_l);
    apply(configuration);
    lone_rows = 1'b1;
    bag = allocate_bag();
    for (int group = 0; group < 8; group++) begin
      for (int rank = 0; rank < 4; rank++) begin
        delivered[rank] = rank_delivered[rank];
        u_host.push(make_packet(bag, group == 7 && rank == 3, random_weight(), rank, group, random_below(4),
                                random_below(16384), random_below(61)));
      end
      for (int rank = 0; rank < 4; rank++) begin
        while (rank_delivered[rank] < delivered[rank] + 8) begin
          @(posedge clk);
        end
      end
    end
    lone_rows = 1'b0;
    drain($sformatf("refresh lone rows at tCCD_L %0d", ccd_l));
  endtask

  // Fourteen rows of one bank fill window entries 0 to 13, so row A of
  // another bank takes entry 14 and row B of that bank entry 15. A PHY
  // update holds the command bus until the window is full, since rows enter
  // slower than the first one would retire. With tRAS and tRTP short against
  // tCCD_L, the PRE that B needs would be allowed between the READs of A,
  // and only A's lock on its open row holds it off.
  task automatic lock_round();
    engine_config_t configuration;
    int             bag;
    int             group;
    logic [15:0]    row;
    configuration = ddr5_8400_config(4);
    configuration.t_rcd = 6'd6;
    configuration.t_rp = 6'd6;
    configuration.t_ras = 7'd10;
    configuration.t_rtp = 6'd2;
    configuration.t_ccd_l = 4'd15;
    apply(configuration);

    // hold the bus and fill the windows
    for (int rank = 0; rank < 4; rank++) begin
      phy_policy[rank].phyupd_hold = 1'b1;
    end
    while (!(dfi_phyupd_ack[0] && dfi_phyupd_ack[1] && dfi_phyupd_ack[2] && dfi_phyupd_ack[3])) begin
      @(posedge clk);
    end
    bag = allocate_bag();
    for (int index = 0; index < 16; index++) begin
      group = index < 14 ? 0 : 1;
      row = index < 14 ? 16'h0200 + 16'(index) : index == 14 ? 16'h0A00 : 16'h0B00;
      for (int rank = 0; rank < 4; rank++) begin
        u_host.push(make_packet(bag, index == 15 && rank == 3, random_weight(), rank, group, 0, row,
                                random_below(61)));
      end
    end
    while (!host_idle) begin
      @(posedge clk);
    end
    wait_cycles(200);

    // let the window run
    for (int rank = 0; rank < 4; rank++) begin
      phy_policy[rank].phyupd_hold = 1'b0;
    end
    drain("refresh row lock in entry 14");
  endtask

  // In every bank of every rank, a row and then row 0 while the first is
  // still open. Row 0 must wait for a PRE and its own ACT.
  task automatic probe_open_rows(int gap);
    int bag;
    int column;
    bag = allocate_bag();
    for (int bank = 0; bank < 32; bank++) begin
      column = random_below(61);
      for (int rank = 0; rank < 4; rank++) begin
        u_host.push(make_packet(bag, 1'b0, random_weight(), rank, bank / 4, bank % 4, 16'h0155 + 32 * rank + bank,
                                column));
      end
      wait_cycles(gap);
      for (int rank = 0; rank < 4; rank++) begin
        u_host.push(make_packet(bag, bank == 31 && rank == 3, random_weight(), rank, bank / 4, bank % 4, 0, column));
      end
      wait_cycles(32 - gap);
    end
    drain($sformatf("refresh open-row probes, gap %0d", gap));
  endtask

  // Sixteen rows in one bank of each rank, into an empty window: row A,
  // then row C, then fourteen rows at address 0. The ACT for C finds the
  // fourteen waiting, and none of them may read before its own ACT.
  task automatic conflict_round();
    int          bag;
    int          bank[4];
    logic [15:0] row;
    bag = allocate_bag();
    for (int rank = 0; rank < 4; rank++) begin
      bank[rank] = random_below(32);
    end
    for (int index = 0; index < 16; index++) begin
      for (int rank = 0; rank < 4; rank++) begin
        row = index == 0 ? 16'h0A00 + 16'(rank) : index == 1 ? 16'h0C00 + 16'(rank) : 16'h0000;
        u_host.push(make_packet(bag, index == 15 && rank == 3, random_weight(), rank, bank[rank] / 4, bank[rank] % 4,
                                row, random_below(61)));
      end
    end
    drain("refresh conflicting rows");
  endtask

  // REFab against the last READ, timed exactly with tRL + 1 deciding and
  // then tRP deciding
  task automatic test_refresh_trl();
    engine_config_t configuration;
    int unsigned    refreshes_before[4];
    int unsigned    read_bound_before[4];
    int unsigned    precharge_bound_before[4];
    int unsigned    read_bound;
    int unsigned    precharge_bound;
    cycle_limit = cycle + 20_000;
    default_traffic();
    wait_no_phy_update();

    for (int phase = 0; phase < 2; phase++) begin
      // Phase 0 lets PREab and REFab follow a READ by 10 cycles, against 25
      // for its data. Phase 1 puts REFab 38 cycles or more after it.
      configuration = ddr5_8400_config(4);
      configuration.t_refi = 13'd300;
      configuration.t_rfc = 10'd60;
      if (phase == 0) begin
        configuration.t_rtp = 6'd4;
        configuration.t_rp = 6'd6;
      end else begin
        configuration.t_rp = 6'd30;
      end
      exact_refresh = 1'b0;
      apply(configuration);

      // time REFabs exactly from each rank's first one after the apply
      for (int rank = 0; rank < 4; rank++) begin
        refreshes_before[rank] = rank_refreshes[rank];
      end
      for (int rank = 0; rank < 4; rank++) begin
        while (rank_refreshes[rank] == refreshes_before[rank]) begin
          @(posedge clk);
        end
      end
      exact_refresh = 1'b1;
      for (int rank = 0; rank < 4; rank++) begin
        read_bound_before[rank] = rank_read_decided[rank];
        precharge_bound_before[rank] = rank_precharge_decided[rank];
      end
      for (int bag = 0; bag < 32; bag++) begin
        queue_bag(allocate_bag(), 16);
      end
      drain($sformatf("refresh_trl phase %0d", phase));

      // count the REFabs that each bound placed
      for (int rank = 0; rank < 4; rank++) begin
        read_bound = rank_read_decided[rank] - read_bound_before[rank];
        precharge_bound = rank_precharge_decided[rank] - precharge_bound_before[rank];
        note($sformatf("refresh_trl phase %0d: rank %0d timed %0d REFabs at tRL + 1 after the READ and %0d at tRP after PREab",
                       phase, rank, read_bound, precharge_bound));
        if (phase == 0 && read_bound < 3) begin
          fail($sformatf("rank %0d: %0d REFabs timed at tRL + 1 after the last READ, 3 needed", rank, read_bound));
        end
        if (phase == 1 && precharge_bound < 3) begin
          fail($sformatf("rank %0d: %0d REFabs timed at tRP after PREab, 3 needed", rank, precharge_bound));
        end
      end
    end
    exact_refresh = 1'b0;
  endtask

  // Core reset in mid-traffic, after REFab and at random lengths (R6)
  task automatic test_core_reset();
    engine_config_t configuration;
    int             length;
    int unsigned    at_fall[4];
    int unsigned    at_release[4];
    int unsigned    lower;
    int unsigned    upper;
    int unsigned    expected_any;
    int unsigned    compared;
    logic [31:0]    value;
    logic [31:0]    status;
    logic [31:0]    row_length;
    bit             read_done;
    int unsigned    refreshes_before[4];
    cycle_limit = 30_000;
    expect_dropped = 1'b1;
    configuration = ddr5_8400_config(4);
    configuration.t_rl = 6'd40;
    configuration.t_rden = 6'd38;
    configuration.t_refi = 13'd900;
    apply(configuration);
    write_register(REGISTER_ROW_LEN, 32'd6);
    bag_size_minimum = 12;
    bag_size_maximum = 24;
    wait_no_phy_update();

    for (int iteration = 0; iteration < 4; iteration++) begin
      start_feeding();
      compared = rows_compared;
      while (rows_compared < compared + 3) begin
        @(posedge clk);
      end

      // pick the moment
      case (iteration)
        0: begin
          length = CORE_RESET_MINIMUM;
          while (rank_open_banks[0] < 1 || rank_pending[0] < 2) begin
            @(posedge clk);
          end
        end
        1: begin
          length = CORE_RESET_MINIMUM;
          while (!(rank_refresh[0] || rank_refresh[1] || rank_refresh[2] || rank_refresh[3])) begin
            @(posedge clk);
          end
        end
        2: begin
          length = CORE_RESET_MINIMUM + random_below(200);
          wait_cycles(random_below(400));
        end
        default: begin
          length = CORE_RESET_MINIMUM + random_below(24);
          while (rank_open_banks[3] < 1 || rank_pending[3] < 1) begin
            @(posedge clk);
          end
        end
      endcase
      note($sformatf("core reset %0d: %0d cycles, rank 0 has %0d banks open and %0d beats in flight", iteration,
                     length, rank_open_banks[0], rank_pending[0]));

      // once, let the PHY initialise again for longer than the post-reset
      // wait and ask for an update at the PREab that follows
      for (int rank = 0; rank < 4; rank++) begin
        phy_policy[rank].init_extra = iteration == 2 ? 16'(POST_RESET_WAIT + 100) : 16'd0;
      end

      // reset with reads in flight
      feeding = 1'b0;
      for (int rank = 0; rank < 4; rank++) begin
        at_fall[rank] = rank_delivered[rank];
      end
      core_reset(length);
      for (int rank = 0; rank < 4; rank++) begin
        phy_policy[rank].phyupd_after_preab = iteration == 2;
        refreshes_before[rank] = rank_refreshes[rank];
      end

      // offer a bag and read the registers in the first cycle after the reset
      queue_bag(0, 8);
      u_axi.read(REGISTER_STATUS, status, read_done);
      if (status[0]) begin
        fail("STATUS.CONFIGURED still set after the core reset");
      end
      read_register(REGISTER_ROW_LEN, row_length);
      if (row_length != 32'd6) begin
        fail($sformatf("ROW_LEN reads %0d after the core reset, written 6", row_length));
      end
      while (cycle < core_reset_rise + DFI_RESET_LATENCY) begin
        @(posedge clk);
      end
      for (int rank = 0; rank < 4; rank++) begin
        at_release[rank] = rank_delivered[rank];
      end
      while (rank_pending[0] != 0 || rank_pending[1] != 0 || rank_pending[2] != 0 || rank_pending[3] != 0) begin
        @(posedge clk);
      end
      wait_cycles(200);

      // dropped beats lie between those after the release and all after the fall
      expected_any = 0;
      for (int rank = 0; rank < 4; rank++) begin
        lower = rank_delivered[rank] - at_release[rank];
        upper = rank_delivered[rank] - at_fall[rank];
        expected_any += lower;
        read_register(REGISTER_DROPPED + 12'(4 * rank), value);
        if (value < lower || value > upper) begin
          fail($sformatf("RANK%0d_DROPPED reads %0d, between %0d and %0d beats arrived untagged", rank, value,
                         lower, upper));
        end
      end
      read_register(REGISTER_ERR, value);
      if (expected_any != 0 && !value[ERR_DROPPED]) begin
        fail("ERR.DROPPED clear after untagged beats");
      end
      write_register(REGISTER_ERR, ERR_MASK);

      // nothing is taken before the apply
      if (host_idle) begin
        fail("index beat taken before a configuration was applied");
      end
      configuration.row_bursts = 4'd6;
      apply(configuration);
      bag_id_limit = 8;
      next_bag_id = 1;

      // stop the updates once every rank has recovered
      for (int rank = 0; rank < 4; rank++) begin
        while (rank_refreshes[rank] == refreshes_before[rank]) begin
          @(posedge clk);
        end
      end
      wait_no_phy_update();
    end
    drain("core reset");
  endtask

  // AXI reset alone in mid-traffic, and both resets together (R8)
  task automatic test_axi_reset();
    engine_config_t configuration;
    engine_config_t unsafe;
    logic [31:0]    value;
    bit             done;
    cycle_limit = 30_000;
    configuration = ddr5_8400_config(8);
    apply(configuration);
    bag_id_limit = 8;
    bag_size_minimum = 8;
    bag_size_maximum = 16;
    for (int rank = 0; rank < 4; rank++) begin
      phy_policy[rank].phyupd_interval = 16'd1500;
    end
    start_feeding();
    wait_cycles(600);

    // a split update that would break the traffic if it acted
    unsafe = ddr5_8400_config(4);
    unsafe.t_rcd = 6'd5;
    unsafe.t_ras = 7'd10;
    unsafe.t_rl = 6'd30;
    unsafe.t_rden = 6'd28;
    unsafe.t_ccd_l = 4'd2;
    write_configuration(unsafe);
    wait_cycles(800);

    // AXI reset at its minimum length, cutting a read off
    fork
      u_axi.read(REGISTER_TIMING3, value, done);
    join_none
    @(posedge s_axi_aclk);
    axi_reset(AXI_RESET_MINIMUM);
    u_axi.read(REGISTER_ROW_LEN, value, done);
    if (!done || value != 32'd4) begin
      fail($sformatf("ROW_LEN reads %h in the first access after the AXI reset", value));
    end
    expect_register(REGISTER_TIMING0, timing0_value(default_config()), 32'hFFFF_FFFF, "TIMING0 after AXI reset");
    expect_register(REGISTER_TIMING1, timing1_value(default_config()), 32'hFFFF_FFFF, "TIMING1 after AXI reset");
    expect_register(REGISTER_TIMING2, timing2_value(default_config()), 32'hFFFF_FFFF, "TIMING2 after AXI reset");
    expect_register(REGISTER_TIMING3, timing3_value(default_config()), 32'hFFFF_FFFF, "TIMING3 after AXI reset");
    expect_register(REGISTER_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after AXI reset");
    expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after AXI reset");
    expect_register(REGISTER_IRQ_EN, 32'd0, 32'hFFFF_FFFF, "IRQ_EN after AXI reset");
    expect_register(REGISTER_STATUS, 32'd1, 32'h0000_0001, "STATUS.CONFIGURED after AXI reset");
    wait_cycles(600);

    // more AXI resets at random moments and lengths, some inside a write
    for (int iteration = 0; iteration < 3; iteration++) begin
      wait_cycles(100 + random_below(300));
      fork
        u_axi.write(REGISTER_IRQ_EN, 32'hB, 4'hF, done);
      join_none
      wait_cycles(random_below(4));
      axi_reset(AXI_RESET_MINIMUM + random_below(24));
      expect_register(REGISTER_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after AXI reset");
    end
    wait_cycles(400);

    // both resets together at their minimum lengths
    feeding = 1'b0;
    wait_no_phy_update();
    fork
      axi_reset(AXI_RESET_MINIMUM);
      core_reset(CORE_RESET_MINIMUM);
    join
    expect_register(REGISTER_ROW_LEN, 32'd4, 32'hFFFF_FFFF, "ROW_LEN after both resets");
    expect_register(REGISTER_STATUS, 32'd0, 32'h0000_0001, "STATUS.CONFIGURED after both resets");
    expect_dropped = 1'b1;
    wait_cycles(300);
    write_register(REGISTER_ERR, ERR_MASK);
    apply(configuration);
    next_bag_id = 0;
    start_feeding();
    wait_cycles(1200);
    drain("AXI reset");
  endtask

  // Resets at their minimum lengths in each cycle of a transfer between the
  // clocks: the apply into the core and the DROPPED event out of it (R6, R8)
  task automatic test_reset_sweep();
    engine_config_t configuration;
    logic [31:0]    status;
    logic [31:0]    value;
    longint         start;
    longint         taken;
    int unsigned    counted[4];
    int             rank;
    bit             done;
    cycle_limit = 40_000;
    expect_dropped = 1'b1;
    configuration = ddr5_8400_config(5);
    configuration.t_rl = 6'd63;
    configuration.t_rden = 6'd61;
    apply(configuration);
    wait_no_phy_update();
    for (int index = 0; index < 4; index++) begin
      counted[index] = 0;
    end

    // reset kinds: 0 core, 1 AXI, 2 both
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        write_configuration(configuration);
        start = cycle;
        apply_write_start = cycle;
        apply_write_pending = 1'b1;
        fork
          u_axi.write(REGISTER_CTRL, 32'd1, 4'hF, done);
        join_none
        while (write_taken_cycle < start) begin
          @(posedge clk);
        end
        taken = write_taken_cycle;
        while (cycle < taken + offset) begin
          @(posedge clk);
        end
        fork
          if (kind != 0) axi_reset(AXI_RESET_MINIMUM);
          if (kind != 1) core_reset(CORE_RESET_MINIMUM);
        join
        wait_cycles(8);

        // the apply must finish one way or the other
        wait_apply_done($sformatf("reset kind %0d at offset %0d", kind, offset));
        read_register(REGISTER_ERR, value);
        if (value[ERR_APPLY_REJECT]) begin
          fail($sformatf("apply with no bag rejected around reset kind %0d at offset %0d", kind, offset));
        end
        read_register(REGISTER_STATUS, status);
        if (kind == 1 && !status[0]) begin
          fail($sformatf("STATUS.CONFIGURED cleared by an AXI reset at offset %0d", offset));
        end
        if (kind != 1) begin
          for (int index = 0; index < 4; index++) begin
            counted[index] = 0;
          end
        end

        // a fresh apply always works afterwards
        if (!status[0] || kind != 0) begin
          apply(configuration);
        end else begin
          active_config = configuration;
          scoreboard_bursts = configuration.row_bursts;
          awaiting_apply = 1'b0;
        end
      end
      bag_id_limit = 8;
      for (int bag = 0; bag < 4; bag++) begin
        queue_bag(allocate_bag(), 6);
      end
      drain($sformatf("reset sweep kind %0d", kind));
    end

    // a dropped beat, then a reset in each cycle after it
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        rank = offset % 4;
        while (rank_pending[rank] != 0) begin
          @(posedge clk);
        end
        @(posedge clk);
        inject(rank);
        counted[rank]++;
        wait_cycles(offset);
        if (kind == 0) begin
          core_reset(CORE_RESET_MINIMUM);
          for (int index = 0; index < 4; index++) begin
            counted[index] = 0;
          end
        end else begin
          axi_reset(AXI_RESET_MINIMUM);
        end
        wait_cycles(40);
        for (int index = 0; index < 4; index++) begin
          read_register(REGISTER_DROPPED + 12'(4 * index), value);
          if (value != 32'(counted[index])) begin
            fail($sformatf("RANK%0d_DROPPED reads %0d after a %s reset %0d cycles after a dropped beat, %0d expected",
                           index, value, kind == 0 ? "core" : "AXI", offset, counted[index]));
          end
        end

        // the next event must still be seen
        write_register(REGISTER_ERR, ERR_MASK);
        inject(rank);
        counted[rank]++;
        wait_cycles(40);
        read_register(REGISTER_ERR, value);
        if (!value[ERR_DROPPED]) begin
          fail($sformatf("ERR.DROPPED clear after a dropped beat that followed a reset at offset %0d", offset));
        end
        write_register(REGISTER_ERR, ERR_MASK);
      end
    end
    read_register(REGISTER_STATUS, status);
    if (!status[0]) begin
      apply(configuration);
    end
    for (int bag = 0; bag < 4; bag++) begin
      queue_bag(allocate_bag(), 6);
    end
    drain("reset sweep");
  endtask

  // Events on each phase of s_axi_aclk, and reused bag IDs (R9)
  task automatic test_events();
    logic [255:0] beat;
    logic [31:0]  value;
    longint       taken;
    longint       inject_cycle;
    int unsigned  dropped[4];
    int           still_set;
    bit           done;
    cycle_limit = 30_000;
    expect_dropped = 1'b1;
    configure_ddr5(8);
    write_register(REGISTER_IRQ_EN, ERR_MASK);
    for (int rank = 0; rank < 4; rank++) begin
      dropped[rank] = 0;
    end

    // a bag ID above 7 taken in either phase
    for (int trial = 0; trial < 4; trial++) begin
      for (int slot = 0; slot < 4; slot++) begin
        beat[64*slot +: 64] = {32'(random_below(1 << 30)), 32'(slot)};
        beat[64*slot + 58] = 1'b0;
      end
      beat[64*trial +: 64] = make_packet(8 + trial, 1'b1, random_weight(), trial, 1, 2, 77 + trial, 3);
      u_host.send_aligned(beat, trial % 2, taken);
      wait_cycles(24);
      read_register(REGISTER_ERR, value);
      if (value != (32'h1 << ERR_BAG_ID)) begin
        fail($sformatf("ERR reads %h after a bag ID above 7 taken in cycle %0d", value, taken));
      end
      if (irq !== 1'b1) begin
        fail("irq low with ERR.BAG_ID set and enabled");
      end
      write_register(REGISTER_ERR, 32'h1 << ERR_BAG_ID);
      expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after clearing BAG_ID");
      wait_cycles(4);
      if (irq !== 1'b0) begin
        fail("irq high after ERR was cleared");
      end
    end

    // an untagged beat in either phase, in every rank
    for (int rank = 0; rank < 4; rank++) begin
      for (int phase = 0; phase < 2; phase++) begin
        @(posedge clk);
        if (s_axi_aclk != phase[0]) begin
          @(posedge clk);
        end
        inject(rank);
        dropped[rank]++;
        wait_cycles(24);
        expect_register(REGISTER_DROPPED + 12'(4 * rank), 32'(dropped[rank]), 32'hFFFF_FFFF, "RANKk_DROPPED count");
        expect_register(REGISTER_ERR, 32'h1 << ERR_DROPPED, 32'hFFFF_FFFF, "ERR after an untagged beat");
        if (irq !== 1'b1) begin
          fail("irq low with ERR.DROPPED set and enabled");
        end
        write_register(REGISTER_ERR, 32'h1 << ERR_DROPPED);
        expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after clearing DROPPED");
      end
    end

    // an event close to its clearing write: never lost once the write is past
    still_set = 0;
    for (int offset = 0; offset < 12; offset++) begin
      inject(0);
      dropped[0]++;
      wait_cycles(24);
      fork
        write_register(REGISTER_ERR, 32'h1 << ERR_DROPPED);
      join_none
      wait_cycles(offset);
      inject(0);
      inject_cycle = cycle;
      dropped[0]++;
      wait_cycles(40);
      read_register(REGISTER_ERR, value);
      if (value[ERR_DROPPED]) begin
        still_set++;
      end else if (inject_cycle > write_taken_cycle + 2) begin
        fail($sformatf("ERR.DROPPED lost: beat in cycle %0d, clearing write taken in cycle %0d", inject_cycle,
                       write_taken_cycle));
      end
      expect_register(REGISTER_DROPPED, 32'(dropped[0]), 32'hFFFF_FFFF, "RANK0_DROPPED near a clearing write");
      write_register(REGISTER_ERR, ERR_MASK);
    end
    note($sformatf("events: %0d of 12 events near the clearing write left ERR.DROPPED set", still_set));

    // applies rejected with a bag open
    for (int trial = 0; trial < 2; trial++) begin
      u_host.push(make_packet(trial, 1'b0, random_weight(), trial, 4, 1, 900 + trial, 10));
      while (!host_idle) begin
        @(posedge clk);
      end
      wait_cycles(trial);
      apply(ddr5_8400_config(8), 1'b0);
      u_host.push(make_packet(trial, 1'b1, random_weight(), 3 - trial, 5, 2, 910 + trial, 20));
    end
    drain("events rejected applies");
    write_register(REGISTER_ERR, ERR_MASK);

    // reused bag IDs where a rank has no row
    result_ready_percent = 60;
    for (int round = 0; round < 40; round++) begin
      rank_mask = 4'(1 << random_below(4));
      if (round % 3 == 0) begin
        rank_mask = 4'(1 + random_below(15));
      end
      queue_bag(round % 2 == 0 ? 3 : 5, 1 + random_below(6));
    end
    rank_mask = 4'hF;
    drain("events reused IDs");
  endtask

  // Random mix of lengths, gaps, specials and updates
  task automatic test_mixed();
    engine_config_t configuration;
    logic [31:0]    value;
    int unsigned    dropped_before;
    int             bag;
    int             bursts;
    cycle_limit = 40_000;
    for (int rank = 0; rank < 4; rank++) begin
      phy_policy[rank].ctrlupd_ack_percent = 8'd70;
      phy_policy[rank].phyupd_interval = 16'd700;
    end
    for (int phase = 0; phase < 3; phase++) begin
      configuration = ddr5_8400_config(4 + random_below(5));
      configuration.t_rl = 6'(20 + random_below(30));
      configuration.t_rden = 6'(int'(configuration.t_rl) - 2 - random_below(4));
      configuration.t_rrd_s = 4'(2 + random_below(3));
      configuration.t_faw = 6'(8 + random_below(16));
      apply(configuration);
      bag_id_limit = configuration.row_bursts > 4 ? 8 : 16;
      bag_size_minimum = 1;
      bag_size_maximum = 40;
      host_valid_percent = 40 + random_below(61);
      host_empty_percent = random_below(30);
      result_ready_percent = 30 + random_below(71);
      wrap_percent = 10;
      special_percent = 3;
      duplicate_percent = 10;
      negate_percent = 10;
      interleave_percent = 25;
      bad_id_percent = configuration.row_bursts > 4 ? 5 : 0;
      dropped_before = packets_dropped;
      start_feeding();
      wait_cycles(1500);
      drain($sformatf("mixed phase %0d", phase));
      read_register(REGISTER_ERR, value);
      if (value[ERR_BAG_ID] != (packets_dropped != dropped_before)) begin
        fail($sformatf("ERR.BAG_ID reads %b after %0d packets with bag IDs above 7", value[ERR_BAG_ID],
                       packets_dropped - dropped_before));
      end
      write_register(REGISTER_ERR, ERR_MASK);
    end

    // two rows whose sum falls below the smallest normal in some elements
    bag = allocate_bag();
    bursts = int'(scoreboard_bursts);
    u_host.push(make_packet(bag, 1'b0, 16'h3F80, 0, 2, 1, 16'hFF00, 5));
    u_host.push(make_packet(bag, 1'b1, 16'h3F80, 0, 2, 1, cancelling_row(0, 2, 1, 16'hFF00, 5, bursts), 5));
    drain("mixed cancelling rows");
  endtask

  // A special row whose elements meet those of the given row with opposite
  // sign and exponent 1 in at least two places, so that their sum underflows
  function automatic int cancelling_row(int rank, int bank_group, int bank, int row, int column, int bursts);
    logic [15:0] first;
    logic [15:0] second;
    int          count;
    for (int other = row + 1; other <= 16'hFFFF; other++) begin
      count = 0;
      for (int element = 0; element < 32 * bursts; element++) begin
        first = row_element(rank, bank_group, bank, row, (column + element / 32) % 64, element % 32);
        second = row_element(rank, bank_group, bank, other, (column + element / 32) % 64, element % 32);
        if (first[14:7] == 8'h01 && second[14:7] == 8'h01 && first[15] != second[15] && first[6:0] != second[6:0]) begin
          count++;
        end
      end
      if (count >= 2) begin
        return other;
      end
    end
    return row + 1;
  endfunction

  // Run selection
  // A run may list several tests, comma-separated, to run in turn after one
  // start, because sign-off takes twelve runs at most.
  initial begin
    string test_list;
    string tests[$];
    int    first;
    test_list = test_name;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    first = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        tests.push_back(test_list.substr(first, index - 1));
        first = index + 1;
      end
    end
    random_state = seed_state(seed, 64'd600);
    for (int rank = 0; rank < 4; rank++) begin
      phy_policy[rank] = '0;
      inject_beat[rank] = 1'b0;
    end
    default_traffic();
    note($sformatf("test %s, seed %0d, clock %0.3f ns", test_list, seed, period_ns));
    start_run();
    foreach (tests[index]) begin
      test_name = tests[index];
      run_test();
    end
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "stream256": test_stream256();
      "drain": test_drain();
      "small_bags": test_small_bags();
      "registers": test_registers();
      "refresh": test_refresh();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_sweep": test_reset_sweep();
      "events": test_events();
      "mixed": test_mixed();
      "refresh_trl": test_refresh_trl();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
