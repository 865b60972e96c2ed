// Testbench types, constants and helpers

package nmp_bench_pkg;

  // Register offsets
  localparam logic [11:0] REGISTER_ID = 12'h000;
  localparam logic [11:0] REGISTER_CTRL = 12'h004;
  localparam logic [11:0] REGISTER_STATUS = 12'h008;
  localparam logic [11:0] REGISTER_PARAM = 12'h00C;
  localparam logic [11:0] REGISTER_ERR = 12'h010;
  localparam logic [11:0] REGISTER_IRQ_EN = 12'h014;
  localparam logic [11:0] REGISTER_ROW_LEN = 12'h020;
  localparam logic [11:0] REGISTER_TIMING0 = 12'h024;
  localparam logic [11:0] REGISTER_TIMING1 = 12'h028;
  localparam logic [11:0] REGISTER_TIMING2 = 12'h02C;
  localparam logic [11:0] REGISTER_TIMING3 = 12'h030;
  localparam logic [11:0] REGISTER_DROPPED = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4E4D_5001;

  localparam int ERR_BAG_ID = 0;
  localparam int ERR_APPLY_REJECT = 1;
  localparam int ERR_DROPPED = 3;
  localparam logic [31:0] ERR_MASK = 32'h0000_000B;

  localparam logic [31:0] TIMING0_MASK = 32'h3F7F_3F3F;
  localparam logic [31:0] TIMING1_MASK = 32'h0F0F_0F0F;
  localparam logic [31:0] TIMING2_MASK = 32'h003F_3F3F;
  localparam logic [31:0] TIMING3_MASK = 32'h1FFF_03FF;

  // Reset lengths and the post-reset wait, in clk cycles
  localparam int CORE_RESET_MINIMUM = 16;
  localparam int AXI_RESET_MINIMUM = 8;
  localparam int POST_RESET_WAIT = 431;

  // Cycles after a reset pin falls before the outputs must show it: two
  // synchronizer stages and the output register at the top ports, plus the
  // registered reset hops into the partitions on the DFI ports.
  localparam int PORT_RESET_LATENCY = 4;
  localparam int DFI_RESET_LATENCY = 8;

  // dfi_init_start is held at least this long, and falls within the
  // release limit once dfi_init_complete is high and the minimum has passed
  localparam int INIT_START_MINIMUM = 8;
  localparam int INIT_START_RELEASE = 8;

  // Result buffer cycles a bag of four 128-element partials takes
  localparam int REDUCE_BAG_CYCLES = 48;

  // For about 1,000 cycles after the engine starts reading, and after each
  // refresh, the rate runs near one beat a cycle while the partitions work
  // ahead of the drains. Rates between refreshes are taken only after this.
  localparam int SETTLE_CYCLES = 1200;

  typedef struct packed {
    logic [3:0]  row_bursts;
    logic [5:0]  t_rcd;
    logic [5:0]  t_rp;
    logic [6:0]  t_ras;
    logic [5:0]  t_rtp;
    logic [3:0]  t_ccd_s;
    logic [3:0]  t_ccd_l;
    logic [3:0]  t_rrd_s;
    logic [3:0]  t_rrd_l;
    logic [5:0]  t_faw;
    logic [5:0]  t_rl;
    logic [5:0]  t_rden;
    logic [9:0]  t_rfc;
    logic [12:0] t_refi;
  } engine_config_t;

  typedef struct packed {
    logic [7:0]  ctrlupd_ack_percent;
    logic [15:0] phyupd_interval;
    logic [7:0]  phyupd_withdraw_percent;
    logic        phyupd_after_preab;
    logic        phyupd_hold;
    logic [7:0]  init_delay;
    logic [15:0] init_extra;
  } phy_policy_t;

  function automatic engine_config_t default_config();
    engine_config_t config_value;
    config_value.row_bursts = 4'd4;
    config_value.t_rcd = 6'd20;
    config_value.t_rp = 6'd20;
    config_value.t_ras = 7'd40;
    config_value.t_rtp = 6'd10;
    config_value.t_ccd_s = 4'd2;
    config_value.t_ccd_l = 4'd8;
    config_value.t_rrd_s = 4'd2;
    config_value.t_rrd_l = 4'd8;
    config_value.t_faw = 6'd16;
    config_value.t_rl = 6'd63;
    config_value.t_rden = 6'd61;
    config_value.t_rfc = 10'd431;
    config_value.t_refi = 13'd2047;
    return config_value;
  endfunction

  // DDR5-8400 at the 952 ps core clock: 16 ns tRCD and tRP, 32 ns tRAS,
  // 7.5 ns tRTP, 5 ns tCCD_L and tRRD_L, 295 ns tRFC and 3.9 us tREFI.
  function automatic engine_config_t ddr5_8400_config(int row_bursts);
    engine_config_t config_value;
    config_value.row_bursts = 4'(row_bursts);
    config_value.t_rcd = 6'd17;
    config_value.t_rp = 6'd17;
    config_value.t_ras = 7'd34;
    config_value.t_rtp = 6'd8;
    config_value.t_ccd_s = 4'd2;
    config_value.t_ccd_l = 4'd6;
    config_value.t_rrd_s = 4'd2;
    config_value.t_rrd_l = 4'd6;
    config_value.t_faw = 6'd10;
    config_value.t_rl = 6'd24;
    config_value.t_rden = 6'd22;
    config_value.t_rfc = 10'd310;
    config_value.t_refi = 13'd4095;
    return config_value;
  endfunction

  function automatic logic [31:0] timing0_value(engine_config_t value);
    return {2'b0, value.t_rtp, 1'b0, value.t_ras, 2'b0, value.t_rp, 2'b0, value.t_rcd};
  endfunction

  function automatic logic [31:0] timing1_value(engine_config_t value);
    return {4'b0, value.t_rrd_l, 4'b0, value.t_rrd_s, 4'b0, value.t_ccd_l, 4'b0, value.t_ccd_s};
  endfunction

  function automatic logic [31:0] timing2_value(engine_config_t value);
    return {10'b0, value.t_rden, 2'b0, value.t_rl, 2'b0, value.t_faw};
  endfunction

  function automatic logic [31:0] timing3_value(engine_config_t value);
    return {3'b0, value.t_refi, 6'b0, value.t_rfc};
  endfunction

  // A timing field of zero acts as one
  function automatic int effective(int value);
    return value == 0 ? 1 : value;
  endfunction

  // Index packet fields
  function automatic logic [63:0] make_packet(int bag, bit last, logic [15:0] weight, int rank,
                                              int bank_group, int bank, int row, int column);
    logic [63:0] packet;
    packet = '0;
    packet[63:60] = 4'(bag);
    packet[59] = last;
    packet[58] = 1'b1;
    packet[57:42] = weight;
    packet[28:27] = 2'(rank);
    packet[26:24] = 3'(bank_group);
    packet[23:22] = 2'(bank);
    packet[21:6] = 16'(row);
    packet[5:0] = 6'(column);
    return packet;
  endfunction

  function automatic int packet_bag(logic [63:0] packet);
    return int'(packet[63:60]);
  endfunction

  function automatic bit packet_last(logic [63:0] packet);
    return packet[59];
  endfunction

  function automatic bit packet_valid(logic [63:0] packet);
    return packet[58];
  endfunction

  function automatic logic [15:0] packet_weight(logic [63:0] packet);
    return packet[57:42];
  endfunction

  // Random numbers (xorshift64*), one state per user
  function automatic longint unsigned random_step(longint unsigned state);
    longint unsigned next;
    next = state;
    if (next == 0) begin
      next = 64'h9E37_79B9_7F4A_7C15;
    end
    next = next ^ (next >> 12);
    next = next ^ (next << 25);
    next = next ^ (next >> 27);
    return next;
  endfunction

  function automatic logic [31:0] random_output(longint unsigned state);
    longint unsigned product;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic longint unsigned seed_state(longint unsigned seed, longint unsigned salt);
    longint unsigned state;
    state = seed * 64'h9E37_79B9_7F4A_7C15 + salt * 64'hBF58_476D_1CE4_E5B9 + 64'h94D0_49BB_1331_11EB;
    for (int step = 0; step < 4; step++) begin
      state = random_step(state);
    end
    return state;
  endfunction

  function automatic logic [31:0] mix32(logic [63:0] key);
    logic [63:0] value;
    value = key ^ (key >> 33);
    value = value * 64'hFF51_AFD7_ED55_8CCD;
    value = value ^ (value >> 33);
    value = value * 64'hC4CE_B9FE_1A85_EC53;
    value = value ^ (value >> 33);
    return value[31:0];
  endfunction

  // Row contents. Rows 16'hFFxx hold special values, rows 16'hFExx hold
  // large positive values for sum overflow, and setting row bit 14 negates
  // the row without it, so that a bag can cancel exactly.
  function automatic logic [15:0] row_element(int rank, int bank_group, int bank, int row,
                                              int burst, int element);
    logic [31:0] hash;
    logic [15:0] row_bits;
    logic        negate;
    logic [15:0] value;

    row_bits = 16'(row);
    negate = row_bits[14] && row_bits[15:9] != 7'h7F;
    if (negate) begin
      row_bits[14] = 1'b0;
    end
    hash = mix32({21'd0, 2'(rank), 3'(bank_group), 2'(bank), row_bits, 6'(burst), 5'(element), 9'h15A});

    if (row_bits[15:8] == 8'hFF) begin
      case (hash[3:0])
        4'd0: value = {hash[31], 8'hFF, 1'b1, hash[10:5]};
        4'd1: value = 16'h7F80;
        4'd2: value = 16'hFF80;
        4'd3: value = {hash[31], 8'h00, 7'(hash[10:4] | 7'd1)};
        4'd4: value = {hash[31], 8'h01, hash[10:4]};
        4'd5: value = {1'b0, 8'd230, hash[10:4]};
        4'd6: value = {hash[31], 15'd0};
        default: value = {hash[31], 8'(8'd120 + hash[7:4]), hash[14:8]};
      endcase
    end else if (row_bits[15:8] == 8'hFE) begin
      value = {1'b0, 8'd134, 1'b0, hash[9:4]};
    end else if (hash[15:11] == 5'd0) begin
      value = {hash[31], 15'd0};
    end else begin
      value = {hash[31], 8'(8'd120 + hash[3:0]), hash[10:4]};
    end
    if (negate) begin
      value[15] = ~value[15];
    end
    return value;
  endfunction

  // Failures and progress
  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0t: %s", $time, message);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("%0t: %s", $time, message);
  endfunction

endpackage
