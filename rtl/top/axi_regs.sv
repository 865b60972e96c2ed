// AXI4-Lite registers

module axi_regs (
  // AXI4-Lite port
  input  logic             s_axi_aclk,
  input  logic             axi_reset_n,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             irq,

  // Core state, in the clk domain
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             configured,
  input  logic             idle,
  input  logic             bag_id_error,
  input  logic [3:0][15:0] rank_dropped,

  // Apply handshake with the shadow
  output logic             apply_request,
  input  logic             apply_done,
  input  logic             apply_rejected,

  // Register values
  output logic [3:0]       row_bursts,
  output logic [5:0]       t_rcd,
  output logic [5:0]       t_rp,
  output logic [6:0]       t_ras,
  output logic [5:0]       t_rtp,
  output logic [3:0]       t_ccd_s,
  output logic [3:0]       t_ccd_l,
  output logic [3:0]       t_rrd_s,
  output logic [3:0]       t_rrd_l,
  output logic [5:0]       t_faw,
  output logic [5:0]       t_rl,
  output logic [5:0]       t_rden,
  output logic [9:0]       t_rfc,
  output logic [12:0]      t_refi
);

  // Bit 2 of ERR and IRQ_EN is reserved
  localparam logic [3:0] ERR_BITS = 4'b1011;
  localparam logic [3:0] CORE_EVENT_BITS = 4'b1001;

  // Implemented bits of TIMING0 to TIMING3
  localparam logic [3:0][31:0] TIMING_BITS = {32'h1FFF_03FF, 32'h003F_3F3F, 32'h0F0F_0F0F, 32'h3F7F_3F3F};

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_PARAM = 10'h003;
  localparam logic [9:0] WORD_ERR = 10'h004;
  localparam logic [9:0] WORD_IRQ_EN = 10'h005;
  localparam logic [9:0] WORD_ROW_LEN = 10'h008;
  localparam logic [9:0] WORD_TIMING0 = 10'h009;
  localparam logic [9:0] WORD_TIMING1 = 10'h00A;
  localparam logic [9:0] WORD_TIMING2 = 10'h00B;
  localparam logic [9:0] WORD_TIMING3 = 10'h00C;
  localparam logic [9:0] WORD_RANK0_DROPPED = 10'h010;
  localparam logic [9:0] WORD_RANK1_DROPPED = 10'h011;
  localparam logic [9:0] WORD_RANK2_DROPPED = 10'h012;
  localparam logic [9:0] WORD_RANK3_DROPPED = 10'h013;

  // Port registers
  logic        write_seen;
  logic        data_seen;
  logic        read_seen;
  logic        write_ready;
  logic        write_taken;
  logic        read_ready;
  logic        read_taken;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:2] read_address;

  // Registers
  logic [3:0]  err;
  logic [3:0]  irq_enable;
  logic [31:0] byte_mask;
  logic [3:0][31:0] timing;
  logic [3:0]  merged_row_bursts;
  logic [3:0]  err_clear;
  logic [3:0]  err_set;

  // Core events
  logic [3:0]       core_event;
  logic [3:0]       event_pending;
  logic [3:0]       event_taken;
  logic [3:0][15:0] dropped_previous;

  // Sample the port at the pins (address bits [1:0] are ignored)
  always_ff @(posedge s_axi_aclk) begin
    write_address <= s_axi_awaddr[11:2];
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
    read_address <= s_axi_araddr[11:2];
  end

  // Take a write once address and data are both valid, then answer it
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      write_seen <= 1'b0;
      data_seen <= 1'b0;
      write_ready <= 1'b0;
      write_taken <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_seen <= s_axi_awvalid;
      data_seen <= s_axi_wvalid;
      write_ready <= write_seen && data_seen && !write_ready && !write_taken && !s_axi_bvalid;
      write_taken <= write_ready && s_axi_awvalid;
      if (write_taken)
        s_axi_bvalid <= 1'b1;
      else if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bresp = 2'b00;

  // Take a read, then answer it from the registers before any write taken with it
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      read_seen <= 1'b0;
      read_ready <= 1'b0;
      read_taken <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_seen <= s_axi_arvalid;
      read_ready <= read_seen && !read_ready && !read_taken && !s_axi_rvalid;
      read_taken <= read_ready && s_axi_arvalid;
      if (read_taken)
        s_axi_rvalid <= 1'b1;
      else if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_arready = read_ready;
  assign s_axi_rresp = 2'b00;

  always_ff @(posedge s_axi_aclk) begin
    if (read_taken) begin
      case (read_address)
        WORD_ID:            s_axi_rdata <= 32'h4E4D_5001;
        WORD_CTRL:          s_axi_rdata <= {31'd0, apply_request};
        WORD_STATUS:        s_axi_rdata <= {30'd0, idle, configured};
        WORD_PARAM:         s_axi_rdata <= {27'd0, 5'(nmp_pkg::LANES)};
        WORD_ERR:           s_axi_rdata <= {28'd0, err};
        WORD_IRQ_EN:        s_axi_rdata <= {28'd0, irq_enable};
        WORD_ROW_LEN:       s_axi_rdata <= {28'd0, row_bursts};
        WORD_TIMING0:       s_axi_rdata <= timing[0];
        WORD_TIMING1:       s_axi_rdata <= timing[1];
        WORD_TIMING2:       s_axi_rdata <= timing[2];
        WORD_TIMING3:       s_axi_rdata <= timing[3];
        WORD_RANK0_DROPPED: s_axi_rdata <= {16'd0, rank_dropped[0]};
        WORD_RANK1_DROPPED: s_axi_rdata <= {16'd0, rank_dropped[1]};
        WORD_RANK2_DROPPED: s_axi_rdata <= {16'd0, rank_dropped[2]};
        WORD_RANK3_DROPPED: s_axi_rdata <= {16'd0, rank_dropped[3]};
        default:            s_axi_rdata <= 32'd0;
      endcase
    end
  end

  // Merge the written bytes into each register
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign merged_row_bursts = (row_bursts & ~byte_mask[3:0]) | (write_data[3:0] & byte_mask[3:0]);

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      irq_enable <= '0;
      row_bursts <= 4'd4;
    end else begin
      if (write_taken && write_address == WORD_IRQ_EN)
        irq_enable <= ((irq_enable & ~byte_mask[3:0]) | (write_data[3:0] & byte_mask[3:0])) & ERR_BITS;

      // Ignore a length outside 4 to 8 bursts
      if (write_taken && write_address == WORD_ROW_LEN && merged_row_bursts >= 4'd4 && merged_row_bursts <= 4'd8)
        row_bursts <= merged_row_bursts;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      timing[0] <= {2'd0, 6'd10, 1'd0, 7'd40, 2'd0, 6'd20, 2'd0, 6'd20};
      timing[1] <= {4'd0, 4'd8, 4'd0, 4'd2, 4'd0, 4'd8, 4'd0, 4'd2};
      timing[2] <= {10'd0, 6'd61, 2'd0, 6'd63, 2'd0, 6'd16};
      timing[3] <= {3'd0, 13'd2047, 6'd0, 10'd431};
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (write_taken && write_address == WORD_TIMING0 + 10'(index))
          timing[index] <= ((timing[index] & ~byte_mask) | (write_data & byte_mask)) & TIMING_BITS[index];
      end
    end
  end

  // Timing fields
  assign t_rcd = timing[0][5:0];
  assign t_rp = timing[0][13:8];
  assign t_ras = timing[0][22:16];
  assign t_rtp = timing[0][29:24];
  assign t_ccd_s = timing[1][3:0];
  assign t_ccd_l = timing[1][11:8];
  assign t_rrd_s = timing[1][19:16];
  assign t_rrd_l = timing[1][27:24];
  assign t_faw = timing[2][5:0];
  assign t_rl = timing[2][13:8];
  assign t_rden = timing[2][21:16];
  assign t_rfc = timing[3][9:0];
  assign t_refi = timing[3][28:16];

  // Request an apply, ignoring a write of 1 while one is pending
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n)
      apply_request <= 1'b0;
    else if (apply_request)
      apply_request <= !apply_done;
    else
      apply_request <= write_taken && write_address == WORD_CTRL && write_strobe[0] && write_data[0];
  end

  // Detect newly dropped read data in any partition
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      dropped_previous <= '0;
    else
      dropped_previous <= rank_dropped;
  end

  assign core_event = {rank_dropped != dropped_previous, 1'b0, 1'b0, bag_id_error};

  // Hold each core event until the AXI side has taken it, because
  // s_axi_aclk samples only every other clk edge
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      event_pending <= '0;
    else
      event_pending <= ((event_pending & ~event_taken) | core_event) & CORE_EVENT_BITS;
  end

  // Set ERR bits from events, which win over a clearing write
  assign err_clear = write_taken && write_address == WORD_ERR ? write_data[3:0] & byte_mask[3:0] : 4'd0;
  assign err_set = event_pending | {2'd0, apply_request && apply_done && apply_rejected, 1'd0};

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      event_taken <= '0;
      err <= '0;
      irq <= 1'b0;
    end else begin
      event_taken <= event_pending;
      err <= ((err & ~err_clear) | err_set) & ERR_BITS;
      irq <= (err & irq_enable) != 4'd0;
    end
  end

endmodule
