// Four-state reset check of the engine top

module four_state_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 0.476ns;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int PROGRESS_CYCLES = 200;

  // Check past the whole recovery after reset, which ends near cycle 900
  // with the default timing
  localparam int CHECK_CYCLES = 1200;

  // Edges of clk from the reset pins to the outputs: two synchronizer
  // stages and the port register, and for the DFI ports also the two hop
  // registers and the partition's reset register. On the AXI side the
  // synchronizer and the port register take three s_axi_aclk edges.
  localparam int PORT_RESET_LATENCY = 3;
  localparam int DFI_RESET_LATENCY = 6;
  localparam int AXI_RESET_LATENCY = 6;

  // Clocks: s_axi_aclk toggles in the same step as each clk rise, so it
  // rises with every other rise of clk
  logic   clk = 1'b0;
  logic   s_axi_aclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   s_axi_aresetn = 1'b0;
  longint cycle = 0;
  logic   in_reset = 1'b1;
  longint release_cycle = -1;

  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Host streams, idle
  logic         idx_valid = 1'b0;
  logic         idx_ready;
  logic [255:0] idx_data = 'x;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [255:0] res_data;
  logic         res_last;
  logic [3:0]   res_bag;

  // AXI4-Lite, idle
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = 'x;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = 'x;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;

  // DFI by rank and phase or word, with initialised PHYs that have no
  // update in progress
  logic [13:0]  dfi_address[4][4];
  logic         dfi_cs[4][4];
  logic         dfi_rddata_en[4][4];
  logic [63:0]  dfi_rddata[4][4];
  logic         dfi_rddata_valid[4][4];
  logic         dfi_init_start[4];
  logic         dfi_init_complete[4];
  logic         dfi_ctrlupd_req[4];
  logic         dfi_ctrlupd_ack[4];
  logic         dfi_phyupd_req[4];
  logic         dfi_phyupd_ack[4];

  initial begin
    for (int rank = 0; rank < 4; rank++) begin
      for (int word = 0; word < 4; word++) begin
        dfi_rddata[rank][word] = 'x;
        dfi_rddata_valid[rank][word] = 1'b0;
      end
      dfi_init_complete[rank] = 1'b1;
      dfi_ctrlupd_ack[rank] = 1'b0;
      dfi_phyupd_req[rank] = 1'b0;
    end
  end

  // Test, functional mode
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = 'x;
  logic [16:0]  scan_out;

  nmp_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .idx_valid           (idx_valid),
    .idx_ready           (idx_ready),
    .idx_data            (idx_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .res_last            (res_last),
    .res_bag             (res_bag),
    .s_axi_aclk          (s_axi_aclk),
    .s_axi_aresetn       (s_axi_aresetn),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .irq                 (irq),
    .dfi0_address_p0     (dfi_address[0][0]),
    .dfi0_address_p1     (dfi_address[0][1]),
    .dfi0_address_p2     (dfi_address[0][2]),
    .dfi0_address_p3     (dfi_address[0][3]),
    .dfi0_cs_p0          (dfi_cs[0][0]),
    .dfi0_cs_p1          (dfi_cs[0][1]),
    .dfi0_cs_p2          (dfi_cs[0][2]),
    .dfi0_cs_p3          (dfi_cs[0][3]),
    .dfi0_rddata_en_p0   (dfi_rddata_en[0][0]),
    .dfi0_rddata_en_p1   (dfi_rddata_en[0][1]),
    .dfi0_rddata_en_p2   (dfi_rddata_en[0][2]),
    .dfi0_rddata_en_p3   (dfi_rddata_en[0][3]),
    .dfi0_rddata_w0      (dfi_rddata[0][0]),
    .dfi0_rddata_w1      (dfi_rddata[0][1]),
    .dfi0_rddata_w2      (dfi_rddata[0][2]),
    .dfi0_rddata_w3      (dfi_rddata[0][3]),
    .dfi0_rddata_valid_w0(dfi_rddata_valid[0][0]),
    .dfi0_rddata_valid_w1(dfi_rddata_valid[0][1]),
    .dfi0_rddata_valid_w2(dfi_rddata_valid[0][2]),
    .dfi0_rddata_valid_w3(dfi_rddata_valid[0][3]),
    .dfi0_init_start     (dfi_init_start[0]),
    .dfi0_init_complete  (dfi_init_complete[0]),
    .dfi0_ctrlupd_req    (dfi_ctrlupd_req[0]),
    .dfi0_ctrlupd_ack    (dfi_ctrlupd_ack[0]),
    .dfi0_phyupd_req     (dfi_phyupd_req[0]),
    .dfi0_phyupd_ack     (dfi_phyupd_ack[0]),
    .dfi1_address_p0     (dfi_address[1][0]),
    .dfi1_address_p1     (dfi_address[1][1]),
    .dfi1_address_p2     (dfi_address[1][2]),
    .dfi1_address_p3     (dfi_address[1][3]),
    .dfi1_cs_p0          (dfi_cs[1][0]),
    .dfi1_cs_p1          (dfi_cs[1][1]),
    .dfi1_cs_p2          (dfi_cs[1][2]),
    .dfi1_cs_p3          (dfi_cs[1][3]),
    .dfi1_rddata_en_p0   (dfi_rddata_en[1][0]),
    .dfi1_rddata_en_p1   (dfi_rddata_en[1][1]),
    .dfi1_rddata_en_p2   (dfi_rddata_en[1][2]),
    .dfi1_rddata_en_p3   (dfi_rddata_en[1][3]),
    .dfi1_rddata_w0      (dfi_rddata[1][0]),
    .dfi1_rddata_w1      (dfi_rddata[1][1]),
    .dfi1_rddata_w2      (dfi_rddata[1][2]),
    .dfi1_rddata_w3      (dfi_rddata[1][3]),
    .dfi1_rddata_valid_w0(dfi_rddata_valid[1][0]),
    .dfi1_rddata_valid_w1(dfi_rddata_valid[1][1]),
    .dfi1_rddata_valid_w2(dfi_rddata_valid[1][2]),
    .dfi1_rddata_valid_w3(dfi_rddata_valid[1][3]),
    .dfi1_init_start     (dfi_init_start[1]),
    .dfi1_init_complete  (dfi_init_complete[1]),
    .dfi1_ctrlupd_req    (dfi_ctrlupd_req[1]),
    .dfi1_ctrlupd_ack    (dfi_ctrlupd_ack[1]),
    .dfi1_phyupd_req     (dfi_phyupd_req[1]),
    .dfi1_phyupd_ack     (dfi_phyupd_ack[1]),
    .dfi2_address_p0     (dfi_address[2][0]),
    .dfi2_address_p1     (dfi_address[2][1]),
    .dfi2_address_p2     (dfi_address[2][2]),
    .dfi2_address_p3     (dfi_address[2][3]),
    .dfi2_cs_p0          (dfi_cs[2][0]),
    .dfi2_cs_p1          (dfi_cs[2][1]),
    .dfi2_cs_p2          (dfi_cs[2][2]),
    .dfi2_cs_p3          (dfi_cs[2][3]),
    .dfi2_rddata_en_p0   (dfi_rddata_en[2][0]),
    .dfi2_rddata_en_p1   (dfi_rddata_en[2][1]),
    .dfi2_rddata_en_p2   (dfi_rddata_en[2][2]),
    .dfi2_rddata_en_p3   (dfi_rddata_en[2][3]),
    .dfi2_rddata_w0      (dfi_rddata[2][0]),
    .dfi2_rddata_w1      (dfi_rddata[2][1]),
    .dfi2_rddata_w2      (dfi_rddata[2][2]),
    .dfi2_rddata_w3      (dfi_rddata[2][3]),
    .dfi2_rddata_valid_w0(dfi_rddata_valid[2][0]),
    .dfi2_rddata_valid_w1(dfi_rddata_valid[2][1]),
    .dfi2_rddata_valid_w2(dfi_rddata_valid[2][2]),
    .dfi2_rddata_valid_w3(dfi_rddata_valid[2][3]),
    .dfi2_init_start     (dfi_init_start[2]),
    .dfi2_init_complete  (dfi_init_complete[2]),
    .dfi2_ctrlupd_req    (dfi_ctrlupd_req[2]),
    .dfi2_ctrlupd_ack    (dfi_ctrlupd_ack[2]),
    .dfi2_phyupd_req     (dfi_phyupd_req[2]),
    .dfi2_phyupd_ack     (dfi_phyupd_ack[2]),
    .dfi3_address_p0     (dfi_address[3][0]),
    .dfi3_address_p1     (dfi_address[3][1]),
    .dfi3_address_p2     (dfi_address[3][2]),
    .dfi3_address_p3     (dfi_address[3][3]),
    .dfi3_cs_p0          (dfi_cs[3][0]),
    .dfi3_cs_p1          (dfi_cs[3][1]),
    .dfi3_cs_p2          (dfi_cs[3][2]),
    .dfi3_cs_p3          (dfi_cs[3][3]),
    .dfi3_rddata_en_p0   (dfi_rddata_en[3][0]),
    .dfi3_rddata_en_p1   (dfi_rddata_en[3][1]),
    .dfi3_rddata_en_p2   (dfi_rddata_en[3][2]),
    .dfi3_rddata_en_p3   (dfi_rddata_en[3][3]),
    .dfi3_rddata_w0      (dfi_rddata[3][0]),
    .dfi3_rddata_w1      (dfi_rddata[3][1]),
    .dfi3_rddata_w2      (dfi_rddata[3][2]),
    .dfi3_rddata_w3      (dfi_rddata[3][3]),
    .dfi3_rddata_valid_w0(dfi_rddata_valid[3][0]),
    .dfi3_rddata_valid_w1(dfi_rddata_valid[3][1]),
    .dfi3_rddata_valid_w2(dfi_rddata_valid[3][2]),
    .dfi3_rddata_valid_w3(dfi_rddata_valid[3][3]),
    .dfi3_init_start     (dfi_init_start[3]),
    .dfi3_init_complete  (dfi_init_complete[3]),
    .dfi3_ctrlupd_req    (dfi_ctrlupd_req[3]),
    .dfi3_ctrlupd_ack    (dfi_ctrlupd_ack[3]),
    .dfi3_phyupd_req     (dfi_phyupd_req[3]),
    .dfi3_phyupd_ack     (dfi_phyupd_ack[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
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
    check_known("idx_ready", idx_ready);
    check_known("res_valid", res_valid);
    check_known("res_last", res_last);
    check_known("s_axi_awready", s_axi_awready);
    check_known("s_axi_wready", s_axi_wready);
    check_known("s_axi_bvalid", s_axi_bvalid);
    check_known("s_axi_bresp", s_axi_bresp);
    check_known("s_axi_arready", s_axi_arready);
    check_known("s_axi_rvalid", s_axi_rvalid);
    check_known("s_axi_rresp", s_axi_rresp);
    check_known("irq", irq);
    for (int rank = 0; rank < 4; rank++) begin
      for (int phase = 0; phase < 4; phase++) begin
        check_known($sformatf("dfi%0d_address_p%0d", rank, phase), dfi_address[rank][phase]);
        check_known($sformatf("dfi%0d_cs_p%0d", rank, phase), dfi_cs[rank][phase]);
        check_known($sformatf("dfi%0d_rddata_en_p%0d", rank, phase), dfi_rddata_en[rank][phase]);
      end
      check_known($sformatf("dfi%0d_init_start", rank), dfi_init_start[rank]);
      check_known($sformatf("dfi%0d_ctrlupd_req", rank), dfi_ctrlupd_req[rank]);
      check_known($sformatf("dfi%0d_phyupd_ack", rank), dfi_phyupd_ack[rank]);
    end
  endfunction

  // Outputs with a value in the core reset
  function automatic void check_core_reset(longint since);
    if (since >= PORT_RESET_LATENCY) begin
      check_equal("idx_ready", idx_ready, 1'b0);
      check_equal("res_valid", res_valid, 1'b0);
    end
    if (since >= DFI_RESET_LATENCY) begin
      for (int rank = 0; rank < 4; rank++) begin
        for (int phase = 0; phase < 4; phase++) begin
          check_equal($sformatf("dfi%0d_address_p%0d", rank, phase), dfi_address[rank][phase], '0);
          check_equal($sformatf("dfi%0d_cs_p%0d", rank, phase), dfi_cs[rank][phase], 1'b1);
        end
      end
    end
  endfunction

  // Outputs with a value in the AXI reset
  function automatic void check_axi_reset(longint since);
    if (since >= AXI_RESET_LATENCY) begin
      check_equal("s_axi_awready", s_axi_awready, 1'b0);
      check_equal("s_axi_wready", s_axi_wready, 1'b0);
      check_equal("s_axi_bvalid", s_axi_bvalid, 1'b0);
      check_equal("s_axi_arready", s_axi_arready, 1'b0);
      check_equal("s_axi_rvalid", s_axi_rvalid, 1'b0);
    end
  endfunction

  // Data outputs, reported but not checked
  function automatic void report_data();
    $display("four-state: data res_data %s", $isunknown(res_data) ? "unknown" : "known");
    $display("four-state: data res_bag %s", $isunknown(res_bag) ? "unknown" : "known");
    $display("four-state: data s_axi_rdata %s", $isunknown(s_axi_rdata) ? "unknown" : "known");
    $display("four-state: data scan_out %s", $isunknown(scan_out) ? "unknown" : "known");
  endfunction

  // Recovery events of each partition, to show what the run covered
  int unsigned command_count[4] = '{default: 0};
  logic        update_seen[4] = '{default: 1'b0};

  always @(negedge clk) begin
    for (int rank = 0; rank < 4; rank++) begin
      if (!in_reset && dfi_cs[rank][0] === 1'b0) begin
        command_count[rank]++;
        $display("four-state: command %05b on dfi%0d at cycle %0d", dfi_address[rank][0][4:0], rank, cycle);
      end
      if (!in_reset && dfi_ctrlupd_req[rank] === 1'b1 && !update_seen[rank]) begin
        update_seen[rank] = 1'b1;
        $display("four-state: dfi%0d_ctrlupd_req raised at cycle %0d", rank, cycle);
      end
    end
  end

  // Reset, then check every cycle
  initial begin
    logic recovered;

    $display("four-state: nmp_top, core reset held %0d cycles and AXI reset %0d, %0d cycles checked after them",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES, CHECK_CYCLES);

    // count the control outputs that start unknown
    @(negedge clk);
    surveying = 1'b1;
    check_control();
    surveying = 1'b0;
    $display("four-state: %0d control outputs unknown after the first edge", unknown_at_start);

    // check the reset values through both resets, which end together
    while (cycle < CORE_RESET_CYCLES) begin
      check_core_reset(cycle);
      check_axi_reset(cycle);
      @(negedge clk);
    end
    check_core_reset(cycle);
    check_axi_reset(cycle);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    in_reset = 1'b0;
    release_cycle = cycle;
    $display("four-state: both resets released after cycle %0d", release_cycle);

    // check the control outputs after the resets
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_control();
      if ((cycle - release_cycle) % PROGRESS_CYCLES == 0)
        $display("four-state: cycle %0d, %0d outputs failing", cycle, failure_count.num());
    end

    // summarize
    report_data();
    recovered = 1'b1;
    for (int rank = 0; rank < 4; rank++)
      recovered &= command_count[rank] != 0 && update_seen[rank];
    $display("four-state: %0d checks, DFI commands by rank %0d %0d %0d %0d", check_count, command_count[0],
             command_count[1], command_count[2], command_count[3]);
    foreach (failure_count[name])
      $display("four-state: %s failed in %0d checks, first at cycle %0d", name, failure_count[name],
               first_failure[name]);
    if (failure_count.num() != 0 || unknown_at_start == 0 || !recovered) begin
      if (unknown_at_start == 0)
        $display("four-state: no control output started unknown, so the run was not in four states");
      if (!recovered)
        $display("four-state: a partition did not reach its refresh within the run");
      $error("%0d control outputs unknown or wrong", failure_count.num());
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
