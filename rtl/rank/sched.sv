// Rank scheduler

module sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [3:0]  cfg_row_bursts,
  input  logic [5:0]  cfg_t_rcd,
  input  logic [5:0]  cfg_t_rp,
  input  logic [6:0]  cfg_t_ras,
  input  logic [5:0]  cfg_t_rtp,
  input  logic [3:0]  cfg_t_ccd_s,
  input  logic [3:0]  cfg_t_ccd_l,
  input  logic [3:0]  cfg_t_rrd_s,
  input  logic [3:0]  cfg_t_rrd_l,
  input  logic [5:0]  cfg_t_faw,
  input  logic [5:0]  cfg_t_rl,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]  cfg_t_rden,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0]  cfg_t_rfc,
  input  logic [12:0] cfg_t_refi,

  input  logic        iq_valid,
  input  logic [63:0] iq_data,
  output logic        iq_take,
  output logic        row_accept,
  output logic [3:0]  row_accept_bag,
  output logic        marker_seen,
  output logic [3:0]  marker_bag,

  output logic        cmd_valid,
  output logic [2:0]  cmd_code,
  output logic [2:0]  cmd_bg,
  output logic [1:0]  cmd_ba,
  output logic [15:0] cmd_row,
  output logic [5:0]  cmd_col,

  output logic        tag_push,
  output logic [3:0]  tag_bag,
  output logic [2:0]  tag_offset,
  output logic [15:0] tag_weight,
  input  logic        tag_room,
  input  logic        reads_outstanding,

  input  logic        dfi_init_complete,
  input  logic        dfi_ctrlupd_ack,
  input  logic        dfi_phyupd_req,
  output logic        dfi_init_start,
  output logic        dfi_ctrlupd_req,
  output logic        dfi_phyupd_ack,

  output logic        ready_for_packets,
  output logic        window_empty
);

  localparam logic [2:0] CODE_ACT   = 3'd0;
  localparam logic [2:0] CODE_READ  = 3'd1;
  localparam logic [2:0] CODE_PRE   = 3'd2;
  localparam logic [2:0] CODE_PREAB = 3'd3;
  localparam logic [2:0] CODE_REFAB = 3'd4;

  // Register the timing fields, reading a zero as one. The fields are
  // static while the partition is busy, so the extra cycle is free.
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
  logic [9:0]  t_rfc;
  logic [12:0] t_refi;

  always_ff @(posedge clk) begin
    t_rcd   <= (cfg_t_rcd   == '0) ? 6'd1  : cfg_t_rcd;
    t_rp    <= (cfg_t_rp    == '0) ? 6'd1  : cfg_t_rp;
    t_ras   <= (cfg_t_ras   == '0) ? 7'd1  : cfg_t_ras;
    t_rtp   <= (cfg_t_rtp   == '0) ? 6'd1  : cfg_t_rtp;
    t_ccd_s <= (cfg_t_ccd_s == '0) ? 4'd1  : cfg_t_ccd_s;
    t_ccd_l <= (cfg_t_ccd_l == '0) ? 4'd1  : cfg_t_ccd_l;
    t_rrd_s <= (cfg_t_rrd_s == '0) ? 4'd1  : cfg_t_rrd_s;
    t_rrd_l <= (cfg_t_rrd_l == '0) ? 4'd1  : cfg_t_rrd_l;
    t_faw   <= (cfg_t_faw   == '0) ? 6'd1  : cfg_t_faw;
    t_rl    <= (cfg_t_rl    == '0) ? 6'd1  : cfg_t_rl;
    t_rfc   <= (cfg_t_rfc   == '0) ? 10'd1 : cfg_t_rfc;
    t_refi  <= (cfg_t_refi  == '0) ? 13'd1 : cfg_t_refi;
  end

  logic [15:0]       valid;
  logic [15:0]       started;
  logic [15:0]       reading;
  logic [2:0]        last_offset;
  logic [15:0][2:0]  first_offset;
  logic [15:0]       hit;
  logic [15:0]       closed;
  logic [15:0][4:0]  entry_bank;
  logic [15:0][15:0] entry_row;
  logic [15:0][5:0]  entry_col;
  logic [15:0][3:0]  entry_bag;
  logic [15:0][15:0] entry_weight;
  logic [15:0][2:0]  entry_offset;
  logic [15:0][15:0] older;
  logic [15:0][15:0] same_bank;

  logic [31:0]       bank_open;
  logic [31:0][15:0] bank_row;
  logic [31:0]       read_ok;
  logic [31:0]       act_ok;
  logic [31:0]       pre_ok;
  logic              close_ready;
  logic [4:0]        close_bank;
  logic              intake_pending;
  logic [4:0]        intake_target;
  logic              any_open;
  logic              all_pre_ok;
  logic              all_rp_ok;

  logic              ccd_s_ok;
  logic [7:0]        ccd_l_ok;
  logic [7:0]        rrd_ok;
  logic              faw_ok;
  logic [1:0]        history_block;
  logic [1:0][3:0]   history_bag;
  logic [1:0][2:0]   history_offset;

  logic [15:0]       ready_read;
  logic [15:0]       ready_act;
  logic [15:0]       ready_pre;
  logic [15:0]       grant;
  logic              grant_read;
  logic              grant_act;
  logic              grant_pre;
  logic              grant_close;

  logic              fire_preab;
  logic              fire_refab;
  logic              draining;
  logic              block_all;

  sched_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cfg_row_bursts(cfg_row_bursts),
    .accept_enable (ready_for_packets),
    .iq_valid      (iq_valid),
    .iq_data       (iq_data),
    .iq_take       (iq_take),
    .row_accept    (row_accept),
    .row_accept_bag(row_accept_bag),
    .marker_seen   (marker_seen),
    .marker_bag    (marker_bag),
    .grant         (grant),
    .grant_read    (grant_read),
    .grant_act     (grant_act),
    .grant_pre     (grant_pre),
    .grant_close   (grant_close),
    .close_bank    (close_bank),
    .preab         (fire_preab),
    .bank_open     (bank_open),
    .bank_row      (bank_row),
    .valid         (valid),
    .started       (started),
    .reading       (reading),
    .last_offset   (last_offset),
    .first_offset  (first_offset),
    .hit           (hit),
    .closed        (closed),
    .entry_bank    (entry_bank),
    .entry_row     (entry_row),
    .entry_col     (entry_col),
    .entry_bag     (entry_bag),
    .entry_weight  (entry_weight),
    .entry_offset  (entry_offset),
    .older         (older),
    .same_bank     (same_bank),
    .intake_pending(intake_pending),
    .intake_target (intake_target),
    .window_empty  (window_empty)
  );

  sched_bank_table u_bank_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .t_rcd         (t_rcd),
    .t_rp          (t_rp),
    .t_ras         (t_ras),
    .t_rtp         (t_rtp),
    .grant         (grant),
    .grant_read    (grant_read),
    .grant_act     (grant_act),
    .grant_pre     (grant_pre),
    .grant_close   (grant_close),
    .preab         (fire_preab),
    .draining      (draining),
    .block_all     (block_all),
    .valid         (valid),
    .entry_bank    (entry_bank),
    .entry_row     (entry_row),
    .intake_pending(intake_pending),
    .intake_bank   (intake_target),
    .bank_open     (bank_open),
    .bank_row      (bank_row),
    .read_ok       (read_ok),
    .act_ok        (act_ok),
    .pre_ok        (pre_ok),
    .close_ready   (close_ready),
    .close_bank    (close_bank),
    .any_open      (any_open),
    .all_pre_ok    (all_pre_ok),
    .all_rp_ok     (all_rp_ok)
  );

  sched_timers u_timers (
    .clk           (clk),
    .rst_n         (rst_n),
    .t_ccd_s       (t_ccd_s),
    .t_ccd_l       (t_ccd_l),
    .t_rrd_s       (t_rrd_s),
    .t_rrd_l       (t_rrd_l),
    .t_faw         (t_faw),
    .grant         (grant),
    .grant_read    (grant_read),
    .grant_act     (grant_act),
    .entry_bank    (entry_bank),
    .entry_bag     (entry_bag),
    .entry_offset  (entry_offset),
    .ccd_s_ok      (ccd_s_ok),
    .ccd_l_ok      (ccd_l_ok),
    .rrd_ok        (rrd_ok),
    .faw_ok        (faw_ok),
    .history_block (history_block),
    .history_bag   (history_bag),
    .history_offset(history_offset)
  );

  sched_ready u_ready (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid         (valid),
    .started       (started),
    .reading       (reading),
    .last_offset   (last_offset),
    .hit           (hit),
    .closed        (closed),
    .entry_bank    (entry_bank),
    .entry_bag     (entry_bag),
    .entry_offset  (entry_offset),
    .same_bank     (same_bank),
    .read_ok       (read_ok),
    .act_ok        (act_ok),
    .pre_ok        (pre_ok),
    .ccd_s_ok      (ccd_s_ok),
    .ccd_l_ok      (ccd_l_ok),
    .rrd_ok        (rrd_ok),
    .faw_ok        (faw_ok),
    .history_block (history_block),
    .history_bag   (history_bag),
    .history_offset(history_offset),
    .first_offset  (first_offset),
    .tag_room      (tag_room),
    .draining      (draining),
    .block_all     (block_all),
    .grant         (grant),
    .grant_read    (grant_read),
    .grant_act     (grant_act),
    .ready_read    (ready_read),
    .ready_act     (ready_act),
    .ready_pre     (ready_pre)
  );

  sched_pick u_pick (
    .ready_read (ready_read),
    .ready_act  (ready_act),
    .ready_pre  (ready_pre),
    .close_ready(close_ready),
    .older      (older),
    .grant      (grant),
    .grant_read (grant_read),
    .grant_act  (grant_act),
    .grant_pre  (grant_pre),
    .grant_close(grant_close)
  );

  sched_refresh u_refresh (
    .clk              (clk),
    .rst_n            (rst_n),
    .t_rp             (t_rp),
    .t_ras            (t_ras),
    .t_rfc            (t_rfc),
    .t_rl             (t_rl),
    .t_refi           (t_refi),
    .dfi_init_complete(dfi_init_complete),
    .dfi_ctrlupd_ack  (dfi_ctrlupd_ack),
    .dfi_phyupd_req   (dfi_phyupd_req),
    .reads_outstanding(reads_outstanding),
    .read_issued      (tag_push),
    .any_ready        (|{ready_read, ready_act, ready_pre, close_ready}),
    .any_started      (|(valid & started)),
    .any_open         (any_open),
    .all_pre_ok       (all_pre_ok),
    .all_rp_ok        (all_rp_ok),
    .fire_preab       (fire_preab),
    .fire_refab       (fire_refab),
    .draining         (draining),
    .block_all        (block_all),
    .ready_for_packets(ready_for_packets),
    .dfi_init_start   (dfi_init_start),
    .dfi_ctrlupd_req  (dfi_ctrlupd_req),
    .dfi_phyupd_ack   (dfi_phyupd_ack)
  );

  // Select the fields of this cycle's entry command
  logic [4:0]  issue_bank;
  logic [15:0] issue_row;
  logic [5:0]  issue_col;
  logic [2:0]  issue_offset;
  logic [3:0]  issue_bag;
  logic [15:0] issue_weight;

  always_comb begin
    issue_bank   = close_bank & {5{grant_close}};
    issue_row    = '0;
    issue_col    = '0;
    issue_offset = '0;
    issue_bag    = '0;
    issue_weight = '0;
    for (int i = 0; i < 16; i++) begin
      issue_bank   = issue_bank   | (entry_bank[i]   & {5{grant[i]}});
      issue_row    = issue_row    | (entry_row[i]    & {16{grant[i]}});
      issue_col    = issue_col    | (entry_col[i]    & {6{grant[i]}});
      issue_offset = issue_offset | (entry_offset[i] & {3{grant[i]}});
      issue_bag    = issue_bag    | (entry_bag[i]    & {4{grant[i]}});
      issue_weight = issue_weight | (entry_weight[i] & {16{grant[i]}});
    end
  end

  // Register the command and the READ's tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      tag_push  <= 1'b0;
    end else begin
      cmd_valid <= fire_preab || fire_refab || grant_read || grant_act || grant_pre || grant_close;
      tag_push  <= grant_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fire_preab) begin
      cmd_code <= CODE_PREAB;
    end else if (fire_refab) begin
      cmd_code <= CODE_REFAB;
    end else if (grant_read) begin
      cmd_code <= CODE_READ;
    end else if (grant_pre || grant_close) begin
      cmd_code <= CODE_PRE;
    end else begin
      cmd_code <= CODE_ACT;
    end
    cmd_bg     <= issue_bank[4:2];
    cmd_ba     <= issue_bank[1:0];
    cmd_row    <= issue_row;
    cmd_col    <= issue_col + {3'd0, issue_offset};
    tag_bag    <= issue_bag;
    tag_offset <= issue_offset;
    tag_weight <= issue_weight;
  end

endmodule
