// Rank partition

module nmp_rank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ix_valid,
  output logic         ix_ready,
  input  logic [63:0]  ix_data,
  output logic [15:0]  ps_done,
  output logic [15:0]  ps_empty,
  input  logic         ps_pull_valid,
  input  logic [3:0]   ps_pull_bag,
  input  logic         ps_release_valid,
  input  logic [3:0]   ps_release_bag,
  output logic         ps_valid,
  input  logic         ps_ready,
  output logic [255:0] ps_data,
  output logic         ps_last,
  input  logic [3:0]   cfg_row_bursts,
  input  logic [5:0]   cfg_t_rcd,
  input  logic [5:0]   cfg_t_rp,
  input  logic [6:0]   cfg_t_ras,
  input  logic [5:0]   cfg_t_rtp,
  input  logic [3:0]   cfg_t_ccd_s,
  input  logic [3:0]   cfg_t_ccd_l,
  input  logic [3:0]   cfg_t_rrd_s,
  input  logic [3:0]   cfg_t_rrd_l,
  input  logic [5:0]   cfg_t_faw,
  input  logic [5:0]   cfg_t_rl,
  input  logic [5:0]   cfg_t_rden,
  input  logic [9:0]   cfg_t_rfc,
  input  logic [12:0]  cfg_t_refi,
  output logic         st_idle,
  output logic [15:0]  st_dropped,
  output logic [13:0]  dfi_address_p0,
  output logic [13:0]  dfi_address_p1,
  output logic [13:0]  dfi_address_p2,
  output logic [13:0]  dfi_address_p3,
  output logic         dfi_cs_p0,
  output logic         dfi_cs_p1,
  output logic         dfi_cs_p2,
  output logic         dfi_cs_p3,
  output logic         dfi_rddata_en_p0,
  output logic         dfi_rddata_en_p1,
  output logic         dfi_rddata_en_p2,
  output logic         dfi_rddata_en_p3,
  input  logic [63:0]  dfi_rddata_w0,
  input  logic [63:0]  dfi_rddata_w1,
  input  logic [63:0]  dfi_rddata_w2,
  input  logic [63:0]  dfi_rddata_w3,
  input  logic         dfi_rddata_valid_w0,
  input  logic         dfi_rddata_valid_w1,
  input  logic         dfi_rddata_valid_w2,
  input  logic         dfi_rddata_valid_w3,
  output logic         dfi_init_start,
  input  logic         dfi_init_complete,
  output logic         dfi_ctrlupd_req,
  input  logic         dfi_ctrlupd_ack,
  input  logic         dfi_phyupd_req,
  output logic         dfi_phyupd_ack,
  // Scan chains are stitched in the layout, so nothing here reads scan_en
  // or scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int LANES = nmp_pkg::LANES;
  localparam int SLOT_BITS = (LANES == 8) ? 8 : 7;

  // Tie the chain outputs low until the layout stitches them
  assign scan_out = '0;

  // Register the reset and every input port
  logic         reset_n;
  logic         ix_valid_q;
  logic [63:0]  ix_data_q;
  logic         pull_valid_q;
  logic [3:0]   pull_bag_q;
  logic         release_valid_q;
  logic [3:0]   release_bag_q;
  logic         ps_ready_q;
  logic [3:0]   row_bursts_q;
  logic [5:0]   t_rcd_q;
  logic [5:0]   t_rp_q;
  logic [6:0]   t_ras_q;
  logic [5:0]   t_rtp_q;
  logic [3:0]   t_ccd_s_q;
  logic [3:0]   t_ccd_l_q;
  logic [3:0]   t_rrd_s_q;
  logic [3:0]   t_rrd_l_q;
  logic [5:0]   t_faw_q;
  logic [5:0]   t_rl_q;
  logic [5:0]   t_rden_q;
  logic [9:0]   t_rfc_q;
  logic [12:0]  t_refi_q;
  logic [255:0] rddata_q;
  logic [3:0]   rddata_valid_q;
  logic         init_complete_q;
  logic         ctrlupd_ack_q;
  logic         phyupd_req_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ix_valid_q <= 1'b0;
      pull_valid_q <= 1'b0;
      release_valid_q <= 1'b0;
      ps_ready_q <= 1'b0;
      rddata_valid_q <= '0;
    end else begin
      ix_valid_q <= ix_valid;
      pull_valid_q <= ps_pull_valid;
      release_valid_q <= ps_release_valid;
      ps_ready_q <= ps_ready;
      rddata_valid_q <= {dfi_rddata_valid_w3, dfi_rddata_valid_w2, dfi_rddata_valid_w1, dfi_rddata_valid_w0};
    end
  end

  always_ff @(posedge clk) begin
    ix_data_q <= ix_data;
    pull_bag_q <= ps_pull_bag;
    release_bag_q <= ps_release_bag;
    row_bursts_q <= cfg_row_bursts;
    t_rcd_q <= cfg_t_rcd;
    t_rp_q <= cfg_t_rp;
    t_ras_q <= cfg_t_ras;
    t_rtp_q <= cfg_t_rtp;
    t_ccd_s_q <= cfg_t_ccd_s;
    t_ccd_l_q <= cfg_t_ccd_l;
    t_rrd_s_q <= cfg_t_rrd_s;
    t_rrd_l_q <= cfg_t_rrd_l;
    t_faw_q <= cfg_t_faw;
    t_rl_q <= cfg_t_rl;
    t_rden_q <= cfg_t_rden;
    t_rfc_q <= cfg_t_rfc;
    t_refi_q <= cfg_t_refi;
    rddata_q <= {dfi_rddata_w3, dfi_rddata_w2, dfi_rddata_w1, dfi_rddata_w0};
    init_complete_q <= dfi_init_complete;
    ctrlupd_ack_q <= dfi_ctrlupd_ack;
    phyupd_req_q <= dfi_phyupd_req;
  end

  // Queue packets
  logic        ready_for_packets;
  logic        iq_valid;
  logic [63:0] iq_data;
  logic        iq_take;
  logic        queue_empty;

  index_queue u_index_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .enable     (ready_for_packets),
    .ix_valid   (ix_valid_q),
    .ix_data    (ix_data_q),
    .ix_ready   (ix_ready),
    .iq_valid   (iq_valid),
    .iq_data    (iq_data),
    .iq_take    (iq_take),
    .queue_empty(queue_empty)
  );

  // Schedule and encode commands
  logic        row_accept;
  logic [3:0]  row_accept_bag;
  logic        marker_seen;
  logic [3:0]  marker_bag;
  logic        cmd_valid;
  logic [2:0]  cmd_code;
  logic [2:0]  cmd_bg;
  logic [1:0]  cmd_ba;
  logic [15:0] cmd_row;
  logic [5:0]  cmd_col;
  logic        tag_push;
  logic [3:0]  tag_bag;
  logic [2:0]  tag_offset;
  logic [15:0] tag_weight;
  logic        tag_room;
  logic        reads_outstanding;
  logic        window_empty;

  sched u_sched (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .cfg_row_bursts   (row_bursts_q),
    .cfg_t_rcd        (t_rcd_q),
    .cfg_t_rp         (t_rp_q),
    .cfg_t_ras        (t_ras_q),
    .cfg_t_rtp        (t_rtp_q),
    .cfg_t_ccd_s      (t_ccd_s_q),
    .cfg_t_ccd_l      (t_ccd_l_q),
    .cfg_t_rrd_s      (t_rrd_s_q),
    .cfg_t_rrd_l      (t_rrd_l_q),
    .cfg_t_faw        (t_faw_q),
    .cfg_t_rl         (t_rl_q),
    .cfg_t_rden       (t_rden_q),
    .cfg_t_rfc        (t_rfc_q),
    .cfg_t_refi       (t_refi_q),
    .iq_valid         (iq_valid),
    .iq_data          (iq_data),
    .iq_take          (iq_take),
    .row_accept       (row_accept),
    .row_accept_bag   (row_accept_bag),
    .marker_seen      (marker_seen),
    .marker_bag       (marker_bag),
    .cmd_valid        (cmd_valid),
    .cmd_code         (cmd_code),
    .cmd_bg           (cmd_bg),
    .cmd_ba           (cmd_ba),
    .cmd_row          (cmd_row),
    .cmd_col          (cmd_col),
    .tag_push         (tag_push),
    .tag_bag          (tag_bag),
    .tag_offset       (tag_offset),
    .tag_weight       (tag_weight),
    .tag_room         (tag_room),
    .reads_outstanding(reads_outstanding),
    .dfi_init_complete(init_complete_q),
    .dfi_ctrlupd_ack  (ctrlupd_ack_q),
    .dfi_phyupd_req   (phyupd_req_q),
    .dfi_init_start   (dfi_init_start),
    .dfi_ctrlupd_req  (dfi_ctrlupd_req),
    .dfi_phyupd_ack   (dfi_phyupd_ack),
    .ready_for_packets(ready_for_packets),
    .window_empty     (window_empty)
  );

  dfi_cmd u_dfi_cmd (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_t_rden      (t_rden_q),
    .cmd_valid       (cmd_valid),
    .cmd_code        (cmd_code),
    .cmd_bg          (cmd_bg),
    .cmd_ba          (cmd_ba),
    .cmd_row         (cmd_row),
    .cmd_col         (cmd_col),
    .dfi_address_p0  (dfi_address_p0),
    .dfi_address_p1  (dfi_address_p1),
    .dfi_address_p2  (dfi_address_p2),
    .dfi_address_p3  (dfi_address_p3),
    .dfi_cs_p0       (dfi_cs_p0),
    .dfi_cs_p1       (dfi_cs_p1),
    .dfi_cs_p2       (dfi_cs_p2),
    .dfi_cs_p3       (dfi_cs_p3),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(dfi_rddata_en_p1),
    .dfi_rddata_en_p2(dfi_rddata_en_p2),
    .dfi_rddata_en_p3(dfi_rddata_en_p3)
  );

  // Buffer read data. A beat is taken only with all four words valid.
  logic         beat_valid;
  logic [3:0]   beat_bag;
  logic [2:0]   beat_offset;
  logic         beat_half;
  logic [15:0]  beat_weight;
  logic         beat_take;
  logic [255:0] beat_data;
  logic         return_empty;

  read_return u_read_return (
    .clk              (clk),
    .rst_n            (reset_n),
    .rddata_valid     (&rddata_valid_q),
    .rddata           (rddata_q),
    .tag_push         (tag_push),
    .tag_bag          (tag_bag),
    .tag_offset       (tag_offset),
    .tag_weight       (tag_weight),
    .tag_room         (tag_room),
    .reads_outstanding(reads_outstanding),
    .beat_valid       (beat_valid),
    .beat_bag         (beat_bag),
    .beat_offset      (beat_offset),
    .beat_half        (beat_half),
    .beat_weight      (beat_weight),
    .beat_take        (beat_take),
    .beat_data        (beat_data),
    .buffer_empty     (return_empty),
    .dropped          (st_dropped)
  );

  // Feed the lanes
  logic                 candidate_valid;
  logic                 issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [3:0]           issue_bag;
  logic                 issue_last_part;
  logic                 issue_blocked;
  logic                 drain_urgent;
  logic [LANES*16-1:0]  op_elements;
  logic [15:0]          op_weight;
  logic                 feed_busy;

  lane_feed #(
    .LANES(LANES)
  ) u_lane_feed (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .cfg_row_bursts (row_bursts_q),
    .beat_valid     (beat_valid),
    .beat_bag       (beat_bag),
    .beat_offset    (beat_offset),
    .beat_half      (beat_half),
    .beat_weight    (beat_weight),
    .beat_take      (beat_take),
    .beat_data      (beat_data),
    .candidate_valid(candidate_valid),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_bag      (issue_bag),
    .issue_last_part(issue_last_part),
    .issue_blocked  (issue_blocked),
    .drain_urgent   (drain_urgent),
    .op_elements    (op_elements),
    .op_weight      (op_weight),
    .busy           (feed_busy)
  );

  // Read, add and write back partial sums
  logic                multiply_enable;
  logic                add_enable;
  logic [LANES*32-1:0] addends;
  logic [LANES*32-1:0] sums;
  logic                beat_written;
  logic [3:0]          beat_written_bag;
  logic                drain_request;
  logic [6:0]          drain_word;
  logic                drain_grant;
  logic                drain_data_valid;
  logic [511:0]        drain_data;
  logic                psum_busy;

  psum #(
    .LANES(LANES)
  ) u_psum (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .candidate_valid (candidate_valid),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_bag       (issue_bag),
    .issue_last_part (issue_last_part),
    .issue_blocked   (issue_blocked),
    .multiply_enable (multiply_enable),
    .add_enable      (add_enable),
    .addends         (addends),
    .sums            (sums),
    .beat_written    (beat_written),
    .beat_written_bag(beat_written_bag),
    .drain_request   (drain_request),
    .drain_word      (drain_word),
    .drain_grant     (drain_grant),
    .drain_data_valid(drain_data_valid),
    .drain_data      (drain_data),
    .busy            (psum_busy)
  );

  // Multiply and add
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane u_lane (
      .clk            (clk),
      .test_mode      (test_mode),
      .multiply_enable(multiply_enable),
      .add_enable     (add_enable),
      .element        (op_elements[16*i +: 16]),
      .weight         (op_weight),
      .addend         (addends[32*i +: 32]),
      .sum            (sums[32*i +: 32])
    );
  end

  // Drain finished bags to the top
  drain u_drain (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .cfg_row_bursts  (row_bursts_q),
    .row_accept      (row_accept),
    .row_accept_bag  (row_accept_bag),
    .marker_seen     (marker_seen),
    .marker_bag      (marker_bag),
    .beat_written    (beat_written),
    .beat_written_bag(beat_written_bag),
    .pull_valid      (pull_valid_q),
    .pull_bag        (pull_bag_q),
    .release_valid   (release_valid_q),
    .release_bag     (release_bag_q),
    .ps_done         (ps_done),
    .ps_empty        (ps_empty),
    .read_request    (drain_request),
    .read_word       (drain_word),
    .read_grant      (drain_grant),
    .read_data_valid (drain_data_valid),
    .read_data       (drain_data),
    .urgent          (drain_urgent),
    .ps_ready        (ps_ready_q),
    .ps_valid        (ps_valid),
    .ps_data         (ps_data),
    .ps_last         (ps_last)
  );

  // Report idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_idle <= 1'b0;
    end else begin
      st_idle <= !ix_valid_q && queue_empty && window_empty && !reads_outstanding
              && return_empty && !feed_busy && !psum_busy;
    end
  end

endmodule
