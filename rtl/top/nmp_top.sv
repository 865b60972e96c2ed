// Embedding gather-reduce engine

module nmp_top (
  input  logic         clk,
  input  logic         rst_n,

  // Host index stream
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [255:0] idx_data,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_last,
  output logic [3:0]   res_bag,

  // AXI4-Lite
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // DFI, rank 0
  output logic [13:0]  dfi0_address_p0,
  output logic [13:0]  dfi0_address_p1,
  output logic [13:0]  dfi0_address_p2,
  output logic [13:0]  dfi0_address_p3,
  output logic         dfi0_cs_p0,
  output logic         dfi0_cs_p1,
  output logic         dfi0_cs_p2,
  output logic         dfi0_cs_p3,
  output logic         dfi0_rddata_en_p0,
  output logic         dfi0_rddata_en_p1,
  output logic         dfi0_rddata_en_p2,
  output logic         dfi0_rddata_en_p3,
  input  logic [63:0]  dfi0_rddata_w0,
  input  logic [63:0]  dfi0_rddata_w1,
  input  logic [63:0]  dfi0_rddata_w2,
  input  logic [63:0]  dfi0_rddata_w3,
  input  logic         dfi0_rddata_valid_w0,
  input  logic         dfi0_rddata_valid_w1,
  input  logic         dfi0_rddata_valid_w2,
  input  logic         dfi0_rddata_valid_w3,
  output logic         dfi0_init_start,
  input  logic         dfi0_init_complete,
  output logic         dfi0_ctrlupd_req,
  input  logic         dfi0_ctrlupd_ack,
  input  logic         dfi0_phyupd_req,
  output logic         dfi0_phyupd_ack,

  // DFI, rank 1
  output logic [13:0]  dfi1_address_p0,
  output logic [13:0]  dfi1_address_p1,
  output logic [13:0]  dfi1_address_p2,
  output logic [13:0]  dfi1_address_p3,
  output logic         dfi1_cs_p0,
  output logic         dfi1_cs_p1,
  output logic         dfi1_cs_p2,
  output logic         dfi1_cs_p3,
  output logic         dfi1_rddata_en_p0,
  output logic         dfi1_rddata_en_p1,
  output logic         dfi1_rddata_en_p2,
  output logic         dfi1_rddata_en_p3,
  input  logic [63:0]  dfi1_rddata_w0,
  input  logic [63:0]  dfi1_rddata_w1,
  input  logic [63:0]  dfi1_rddata_w2,
  input  logic [63:0]  dfi1_rddata_w3,
  input  logic         dfi1_rddata_valid_w0,
  input  logic         dfi1_rddata_valid_w1,
  input  logic         dfi1_rddata_valid_w2,
  input  logic         dfi1_rddata_valid_w3,
  output logic         dfi1_init_start,
  input  logic         dfi1_init_complete,
  output logic         dfi1_ctrlupd_req,
  input  logic         dfi1_ctrlupd_ack,
  input  logic         dfi1_phyupd_req,
  output logic         dfi1_phyupd_ack,

  // DFI, rank 2
  output logic [13:0]  dfi2_address_p0,
  output logic [13:0]  dfi2_address_p1,
  output logic [13:0]  dfi2_address_p2,
  output logic [13:0]  dfi2_address_p3,
  output logic         dfi2_cs_p0,
  output logic         dfi2_cs_p1,
  output logic         dfi2_cs_p2,
  output logic         dfi2_cs_p3,
  output logic         dfi2_rddata_en_p0,
  output logic         dfi2_rddata_en_p1,
  output logic         dfi2_rddata_en_p2,
  output logic         dfi2_rddata_en_p3,
  input  logic [63:0]  dfi2_rddata_w0,
  input  logic [63:0]  dfi2_rddata_w1,
  input  logic [63:0]  dfi2_rddata_w2,
  input  logic [63:0]  dfi2_rddata_w3,
  input  logic         dfi2_rddata_valid_w0,
  input  logic         dfi2_rddata_valid_w1,
  input  logic         dfi2_rddata_valid_w2,
  input  logic         dfi2_rddata_valid_w3,
  output logic         dfi2_init_start,
  input  logic         dfi2_init_complete,
  output logic         dfi2_ctrlupd_req,
  input  logic         dfi2_ctrlupd_ack,
  input  logic         dfi2_phyupd_req,
  output logic         dfi2_phyupd_ack,

  // DFI, rank 3
  output logic [13:0]  dfi3_address_p0,
  output logic [13:0]  dfi3_address_p1,
  output logic [13:0]  dfi3_address_p2,
  output logic [13:0]  dfi3_address_p3,
  output logic         dfi3_cs_p0,
  output logic         dfi3_cs_p1,
  output logic         dfi3_cs_p2,
  output logic         dfi3_cs_p3,
  output logic         dfi3_rddata_en_p0,
  output logic         dfi3_rddata_en_p1,
  output logic         dfi3_rddata_en_p2,
  output logic         dfi3_rddata_en_p3,
  input  logic [63:0]  dfi3_rddata_w0,
  input  logic [63:0]  dfi3_rddata_w1,
  input  logic [63:0]  dfi3_rddata_w2,
  input  logic [63:0]  dfi3_rddata_w3,
  input  logic         dfi3_rddata_valid_w0,
  input  logic         dfi3_rddata_valid_w1,
  input  logic         dfi3_rddata_valid_w2,
  input  logic         dfi3_rddata_valid_w3,
  output logic         dfi3_init_start,
  input  logic         dfi3_init_complete,
  output logic         dfi3_ctrlupd_req,
  input  logic         dfi3_ctrlupd_ack,
  input  logic         dfi3_phyupd_req,
  output logic         dfi3_phyupd_ack,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // Two registers each way cover the longest hop, from reduce to the
  // westmost partition, within the three that ix_ and ps_ flow control allow
  localparam int HOP_DEPTH = 2;
  localparam int CFG_WIDTH = 86;

  // Resets
  logic core_reset_n;
  logic axi_reset_n;

  // Ingress and staging
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         stage_room;
  logic         stage_empty;
  logic         head_valid;
  logic [63:0]  head_packet;
  logic         head_take;

  // Dispatch and reduce
  logic             closed_valid;
  logic [3:0]       closed_bag;
  logic [15:0]      bag_freed;
  logic             bag_id_error;
  logic             dispatch_idle;
  logic [3:0]       dispatch_valid;
  logic [3:0][63:0] dispatch_data;
  logic [3:0]       pull_valid;
  logic [3:0]       pull_bag;
  logic             release_valid;
  logic [3:0]       release_bag;
  logic [3:0]       partial_ready;
  logic             result_valid;
  logic [255:0]     result_data;
  logic             result_last;
  logic [3:0]       result_bag;
  logic [3:0]       result_position;
  logic [5:0]       egress_position;

  // Configuration
  logic        apply_request;
  logic        apply_done;
  logic        apply_rejected;
  logic        configured;
  logic        hold;
  logic        quiet;
  logic        engine_idle;
  logic [3:0]  register_row_bursts;
  logic [5:0]  register_t_rcd;
  logic [5:0]  register_t_rp;
  logic [6:0]  register_t_ras;
  logic [5:0]  register_t_rtp;
  logic [3:0]  register_t_ccd_s;
  logic [3:0]  register_t_ccd_l;
  logic [3:0]  register_t_rrd_s;
  logic [3:0]  register_t_rrd_l;
  logic [5:0]  register_t_faw;
  logic [5:0]  register_t_rl;
  logic [5:0]  register_t_rden;
  logic [9:0]  register_t_rfc;
  logic [12:0] register_t_refi;
  logic [3:0]  cfg_row_bursts;
  logic [5:0]  cfg_t_rcd;
  logic [5:0]  cfg_t_rp;
  logic [6:0]  cfg_t_ras;
  logic [5:0]  cfg_t_rtp;
  logic [3:0]  cfg_t_ccd_s;
  logic [3:0]  cfg_t_ccd_l;
  logic [3:0]  cfg_t_rrd_s;
  logic [3:0]  cfg_t_rrd_l;
  logic [5:0]  cfg_t_faw;
  logic [5:0]  cfg_t_rl;
  logic [5:0]  cfg_t_rden;
  logic [9:0]  cfg_t_rfc;
  logic [12:0] cfg_t_refi;
  logic        long_rows;
  logic [CFG_WIDTH-1:0] cfg_bus;

  // Top side of the hops
  logic [3:0]        rank_ready;
  logic [3:0]        rank_valid;
  logic [3:0][255:0] rank_data;
  logic [3:0]        rank_last;
  logic [3:0][15:0]  rank_done;
  logic [3:0][15:0]  rank_empty;
  logic [3:0]        rank_idle;
  logic [3:0][15:0]  rank_dropped;

  // Partition side of the hops
  logic [3:0]                rank_rst_n;
  logic [3:0]                ix_valid;
  logic [3:0][63:0]          ix_data;
  logic [3:0]                ix_ready;
  logic [3:0][15:0]          ps_done;
  logic [3:0][15:0]          ps_empty;
  logic [3:0]                ps_pull_valid;
  logic [3:0][3:0]           ps_pull_bag;
  logic [3:0]                ps_release_valid;
  logic [3:0][3:0]           ps_release_bag;
  logic [3:0]                ps_valid;
  logic [3:0]                ps_ready;
  logic [3:0][255:0]         ps_data;
  logic [3:0]                ps_last;
  logic [3:0][CFG_WIDTH-1:0] rank_cfg;
  logic [3:0]                st_idle;
  logic [3:0][15:0]          st_dropped;
  logic [3:0][15:0]          rank_scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][15:0]          rank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Synchronize both resets in their own clock
  reset_sync u_core_reset (
    .clk                 (clk),
    .reset_in_n (rst_n),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_axi_reset (
    .clk                 (s_axi_aclk),
    .reset_in_n (s_axi_aresetn),
    .reset_out_n(axi_reset_n)
  );

  // Index path
  idx_ingress u_idx_ingress (
    .clk                 (clk),
    .reset_n      (core_reset_n),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_data     (idx_data),
    .accept_enable(configured && !hold),
    .stage_room   (stage_room),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data)
  );

  idx_stage u_idx_stage (
    .clk                 (clk),
    .reset_n    (core_reset_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .room       (stage_room),
    .head_valid (head_valid),
    .head_packet(head_packet),
    .head_take  (head_take),
    .empty      (stage_empty)
  );

  dispatch u_dispatch (
    .clk                 (clk),
    .reset_n     (core_reset_n),
    .hold        (hold),
    .long_rows   (long_rows),
    .head_valid  (head_valid),
    .head_packet (head_packet),
    .head_take   (head_take),
    .rank_ready  (rank_ready),
    .rank_valid  (dispatch_valid),
    .rank_data   (dispatch_data),
    .closed_valid(closed_valid),
    .closed_bag  (closed_bag),
    .bag_freed   (bag_freed),
    .bag_id_error(bag_id_error),
    .idle        (dispatch_idle)
  );

  // Result path. Reduce books each partial beat for the cycle its ready
  // bit comes back as ps_valid: its own register, the hops each way and the
  // partition's input and output registers.
  reduce #(.ROUND_TRIP(2 * HOP_DEPTH + 3)) u_reduce (
    .clk                 (clk),
    .reset_n      (core_reset_n),
    .row_bursts   (cfg_row_bursts),
    .close_valid  (closed_valid),
    .close_bag    (closed_bag),
    .bag_freed    (bag_freed),
    .rank_done    (rank_done),
    .rank_empty   (rank_empty),
    .rank_valid   (rank_valid),
    .rank_data    (rank_data),
    .rank_last    (rank_last),
    .pull_valid   (pull_valid),
    .pull_bag     (pull_bag),
    .release_valid(release_valid),
    .release_bag  (release_bag),
    .partial_ready(partial_ready),
    .egress_position(egress_position),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_bag   (result_bag),
    .result_position(result_position)
  );

  res_egress u_res_egress (
    .clk                 (clk),
    .reset_n     (core_reset_n),
    .test_mode           (test_mode),
    .result_valid(result_valid),
    .result_data (result_data),
    .result_last (result_last),
    .result_bag  (result_bag),
    .result_position(result_position),
    .position    (egress_position),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_bag     (res_bag)
  );

  // Registers and configuration
  axi_regs u_axi_regs (
    .s_axi_aclk    (s_axi_aclk),
    .axi_reset_n   (axi_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .clk                 (clk),
    .core_reset_n  (core_reset_n),
    .configured    (configured),
    .idle          (engine_idle),
    .bag_id_error  (bag_id_error),
    .rank_dropped  (rank_dropped),
    .apply_request (apply_request),
    .apply_done    (apply_done),
    .apply_rejected(apply_rejected),
    .row_bursts    (register_row_bursts),
    .t_rcd         (register_t_rcd),
    .t_rp          (register_t_rp),
    .t_ras         (register_t_ras),
    .t_rtp         (register_t_rtp),
    .t_ccd_s       (register_t_ccd_s),
    .t_ccd_l       (register_t_ccd_l),
    .t_rrd_s       (register_t_rrd_s),
    .t_rrd_l       (register_t_rrd_l),
    .t_faw         (register_t_faw),
    .t_rl          (register_t_rl),
    .t_rden        (register_t_rden),
    .t_rfc         (register_t_rfc),
    .t_refi        (register_t_refi)
  );

  config_shadow u_config_shadow (
    .clk                 (clk),
    .reset_n            (core_reset_n),
    .apply_request      (apply_request),
    .register_row_bursts(register_row_bursts),
    .register_t_rcd     (register_t_rcd),
    .register_t_rp      (register_t_rp),
    .register_t_ras     (register_t_ras),
    .register_t_rtp     (register_t_rtp),
    .register_t_ccd_s   (register_t_ccd_s),
    .register_t_ccd_l   (register_t_ccd_l),
    .register_t_rrd_s   (register_t_rrd_s),
    .register_t_rrd_l   (register_t_rrd_l),
    .register_t_faw     (register_t_faw),
    .register_t_rl      (register_t_rl),
    .register_t_rden    (register_t_rden),
    .register_t_rfc     (register_t_rfc),
    .register_t_refi    (register_t_refi),
    .apply_done         (apply_done),
    .apply_rejected     (apply_rejected),
    .configured         (configured),
    .quiet              (quiet),
    .hold               (hold),
    .cfg_row_bursts      (cfg_row_bursts),
    .cfg_t_rcd           (cfg_t_rcd),
    .cfg_t_rp            (cfg_t_rp),
    .cfg_t_ras           (cfg_t_ras),
    .cfg_t_rtp           (cfg_t_rtp),
    .cfg_t_ccd_s         (cfg_t_ccd_s),
    .cfg_t_ccd_l         (cfg_t_ccd_l),
    .cfg_t_rrd_s         (cfg_t_rrd_s),
    .cfg_t_rrd_l         (cfg_t_rrd_l),
    .cfg_t_faw           (cfg_t_faw),
    .cfg_t_rl            (cfg_t_rl),
    .cfg_t_rden          (cfg_t_rden),
    .cfg_t_rfc           (cfg_t_rfc),
    .cfg_t_refi          (cfg_t_refi)
  );

  assign long_rows = cfg_row_bursts > 4'd4;
  assign quiet = !beat_valid && stage_empty && dispatch_idle;
  assign engine_idle = quiet && rank_idle == 4'b1111;

  assign cfg_bus = {cfg_row_bursts, cfg_t_rcd, cfg_t_rp, cfg_t_ras, cfg_t_rtp,
                    cfg_t_ccd_s, cfg_t_ccd_l, cfg_t_rrd_s, cfg_t_rrd_l,
                    cfg_t_faw, cfg_t_rl, cfg_t_rden, cfg_t_rfc, cfg_t_refi};

  // Hops to and from each partition
  for (genvar rank = 0; rank < 4; rank++) begin : gen_hop
    hop_register #(.WIDTH(1), .DEPTH(HOP_DEPTH)) u_reset_hop (
      .clk     (clk),
      .reset_n (core_reset_n),
      .data_in (core_reset_n),
      .data_out(rank_rst_n[rank])
    );

    hop_register #(.WIDTH(1), .DEPTH(HOP_DEPTH), .RESET(1'b1)) u_ix_valid_hop (
      .clk     (clk),
      .reset_n (core_reset_n),
      .data_in (dispatch_valid[rank]),
      .data_out(ix_valid[rank])
    );

    hop_register #(.WIDTH(64), .DEPTH(HOP_DEPTH)) u_ix_data_hop (
      .clk     (clk),
      .reset_n (core_reset_n),
      .data_in (dispatch_data[rank]),
      .data_out(ix_data[rank])
    );

    hop_register #(.WIDTH(1), .DEPTH(HOP_DEPTH), .RESET(1'b1)) u_ix_ready_hop (
      .clk     (clk),
      .reset_n (core_reset_n),
      .data_in (ix_ready[rank]),
      .data_out(rank_ready[rank])
    );

    hop_register #(.WIDTH(11), .DEPTH(HOP_DEPTH), .RESET(1'b1)) u_pull_hop (
      .clk     (clk),
      .reset_n (core_reset_n),
      .data_in ({pull_valid[rank], pull_bag, release_valid, release_bag, partial_ready[rank]}),
      .data_out({ps_pull_valid[rank], ps_pull_bag[rank], ps_release_valid[rank],
                 ps_release_bag[rank], ps_ready[rank]})
    );

    hop_register #(.WIDTH(50), .DEPTH(HOP_DEPTH), .RESET(1'b1)) u_status_hop (
      .clk     (clk),
      .reset_n (core_reset_n),
      .data_in ({ps_valid[rank], ps_done[rank], ps_empty[rank], st_idle[rank], st_dropped[rank]}),
      .data_out({rank_valid[rank], rank_done[rank], rank_empty[rank], rank_idle[rank],
                 rank_dropped[rank]})
    );

    hop_register #(.WIDTH(257), .DEPTH(HOP_DEPTH)) u_partial_hop (
      .clk     (clk),
      .reset_n (core_reset_n),
      .data_in ({ps_last[rank], ps_data[rank]}),
      .data_out({rank_last[rank], rank_data[rank]})
    );

    hop_register #(.WIDTH(CFG_WIDTH), .DEPTH(HOP_DEPTH)) u_cfg_hop (
      .clk     (clk),
      .reset_n (core_reset_n),
      .data_in (cfg_bus),
      .data_out(rank_cfg[rank])
    );
  end

  // Tie the scan outputs low. The chains through the top's flops, the
  // partitions' chains in order and chain 16 are stitched in the layout.
  assign scan_out = '0;

  // Gate each partition's scan inputs with scan_en
  // The layout stitch keeps these gates at the partitions' pins, so that
  // the partitions' scan inputs stay low in functional mode whatever
  // order the chains take through the top's flops and lockup latches.
  assign rank_scan_in[0] = {16{scan_en}} & scan_in[15:0];
  assign rank_scan_in[1] = {16{scan_en}} & rank_scan_out[0];
  assign rank_scan_in[2] = {16{scan_en}} & rank_scan_out[1];
  assign rank_scan_in[3] = {16{scan_en}} & rank_scan_out[2];

  // Rank partitions, west to east
  nmp_rank u_rank0 (
    .clk                 (clk),
    .rst_n               (rank_rst_n[0]),
    .ix_valid            (ix_valid[0]),
    .ix_ready            (ix_ready[0]),
    .ix_data             (ix_data[0]),
    .ps_done             (ps_done[0]),
    .ps_empty            (ps_empty[0]),
    .ps_pull_valid       (ps_pull_valid[0]),
    .ps_pull_bag         (ps_pull_bag[0]),
    .ps_release_valid    (ps_release_valid[0]),
    .ps_release_bag      (ps_release_bag[0]),
    .ps_valid            (ps_valid[0]),
    .ps_ready            (ps_ready[0]),
    .ps_data             (ps_data[0]),
    .ps_last             (ps_last[0]),
    .cfg_row_bursts      (rank_cfg[0][85:82]),
    .cfg_t_rcd           (rank_cfg[0][81:76]),
    .cfg_t_rp            (rank_cfg[0][75:70]),
    .cfg_t_ras           (rank_cfg[0][69:63]),
    .cfg_t_rtp           (rank_cfg[0][62:57]),
    .cfg_t_ccd_s         (rank_cfg[0][56:53]),
    .cfg_t_ccd_l         (rank_cfg[0][52:49]),
    .cfg_t_rrd_s         (rank_cfg[0][48:45]),
    .cfg_t_rrd_l         (rank_cfg[0][44:41]),
    .cfg_t_faw           (rank_cfg[0][40:35]),
    .cfg_t_rl            (rank_cfg[0][34:29]),
    .cfg_t_rden          (rank_cfg[0][28:23]),
    .cfg_t_rfc           (rank_cfg[0][22:13]),
    .cfg_t_refi          (rank_cfg[0][12:0]),
    .st_idle             (st_idle[0]),
    .st_dropped          (st_dropped[0]),
    .dfi_address_p0      (dfi0_address_p0),
    .dfi_address_p1      (dfi0_address_p1),
    .dfi_address_p2      (dfi0_address_p2),
    .dfi_address_p3      (dfi0_address_p3),
    .dfi_cs_p0           (dfi0_cs_p0),
    .dfi_cs_p1           (dfi0_cs_p1),
    .dfi_cs_p2           (dfi0_cs_p2),
    .dfi_cs_p3           (dfi0_cs_p3),
    .dfi_rddata_en_p0    (dfi0_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi0_rddata_en_p1),
    .dfi_rddata_en_p2    (dfi0_rddata_en_p2),
    .dfi_rddata_en_p3    (dfi0_rddata_en_p3),
    .dfi_rddata_w0       (dfi0_rddata_w0),
    .dfi_rddata_w1       (dfi0_rddata_w1),
    .dfi_rddata_w2       (dfi0_rddata_w2),
    .dfi_rddata_w3       (dfi0_rddata_w3),
    .dfi_rddata_valid_w0 (dfi0_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi0_rddata_valid_w1),
    .dfi_rddata_valid_w2 (dfi0_rddata_valid_w2),
    .dfi_rddata_valid_w3 (dfi0_rddata_valid_w3),
    .dfi_init_start      (dfi0_init_start),
    .dfi_init_complete   (dfi0_init_complete),
    .dfi_ctrlupd_req     (dfi0_ctrlupd_req),
    .dfi_ctrlupd_ack     (dfi0_ctrlupd_ack),
    .dfi_phyupd_req      (dfi0_phyupd_req),
    .dfi_phyupd_ack      (dfi0_phyupd_ack),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (rank_scan_in[0]),
    .scan_out            (rank_scan_out[0])
  );

  nmp_rank u_rank1 (
    .clk                 (clk),
    .rst_n               (rank_rst_n[1]),
    .ix_valid            (ix_valid[1]),
    .ix_ready            (ix_ready[1]),
    .ix_data             (ix_data[1]),
    .ps_done             (ps_done[1]),
    .ps_empty            (ps_empty[1]),
    .ps_pull_valid       (ps_pull_valid[1]),
    .ps_pull_bag         (ps_pull_bag[1]),
    .ps_release_valid    (ps_release_valid[1]),
    .ps_release_bag      (ps_release_bag[1]),
    .ps_valid            (ps_valid[1]),
    .ps_ready            (ps_ready[1]),
    .ps_data             (ps_data[1]),
    .ps_last             (ps_last[1]),
    .cfg_row_bursts      (rank_cfg[1][85:82]),
    .cfg_t_rcd           (rank_cfg[1][81:76]),
    .cfg_t_rp            (rank_cfg[1][75:70]),
    .cfg_t_ras           (rank_cfg[1][69:63]),
    .cfg_t_rtp           (rank_cfg[1][62:57]),
    .cfg_t_ccd_s         (rank_cfg[1][56:53]),
    .cfg_t_ccd_l         (rank_cfg[1][52:49]),
    .cfg_t_rrd_s         (rank_cfg[1][48:45]),
    .cfg_t_rrd_l         (rank_cfg[1][44:41]),
    .cfg_t_faw           (rank_cfg[1][40:35]),
    .cfg_t_rl            (rank_cfg[1][34:29]),
    .cfg_t_rden          (rank_cfg[1][28:23]),
    .cfg_t_rfc           (rank_cfg[1][22:13]),
    .cfg_t_refi          (rank_cfg[1][12:0]),
    .st_idle             (st_idle[1]),
    .st_dropped          (st_dropped[1]),
    .dfi_address_p0      (dfi1_address_p0),
    .dfi_address_p1      (dfi1_address_p1),
    .dfi_address_p2      (dfi1_address_p2),
    .dfi_address_p3      (dfi1_address_p3),
    .dfi_cs_p0           (dfi1_cs_p0),
    .dfi_cs_p1           (dfi1_cs_p1),
    .dfi_cs_p2           (dfi1_cs_p2),
    .dfi_cs_p3           (dfi1_cs_p3),
    .dfi_rddata_en_p0    (dfi1_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi1_rddata_en_p1),
    .dfi_rddata_en_p2    (dfi1_rddata_en_p2),
    .dfi_rddata_en_p3    (dfi1_rddata_en_p3),
    .dfi_rddata_w0       (dfi1_rddata_w0),
    .dfi_rddata_w1       (dfi1_rddata_w1),
    .dfi_rddata_w2       (dfi1_rddata_w2),
    .dfi_rddata_w3       (dfi1_rddata_w3),
    .dfi_rddata_valid_w0 (dfi1_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi1_rddata_valid_w1),
    .dfi_rddata_valid_w2 (dfi1_rddata_valid_w2),
    .dfi_rddata_valid_w3 (dfi1_rddata_valid_w3),
    .dfi_init_start      (dfi1_init_start),
    .dfi_init_complete   (dfi1_init_complete),
    .dfi_ctrlupd_req     (dfi1_ctrlupd_req),
    .dfi_ctrlupd_ack     (dfi1_ctrlupd_ack),
    .dfi_phyupd_req      (dfi1_phyupd_req),
    .dfi_phyupd_ack      (dfi1_phyupd_ack),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (rank_scan_in[1]),
    .scan_out            (rank_scan_out[1])
  );

  nmp_rank u_rank2 (
    .clk                 (clk),
    .rst_n               (rank_rst_n[2]),
    .ix_valid            (ix_valid[2]),
    .ix_ready            (ix_ready[2]),
    .ix_data             (ix_data[2]),
    .ps_done             (ps_done[2]),
    .ps_empty            (ps_empty[2]),
    .ps_pull_valid       (ps_pull_valid[2]),
    .ps_pull_bag         (ps_pull_bag[2]),
    .ps_release_valid    (ps_release_valid[2]),
    .ps_release_bag      (ps_release_bag[2]),
    .ps_valid            (ps_valid[2]),
    .ps_ready            (ps_ready[2]),
    .ps_data             (ps_data[2]),
    .ps_last             (ps_last[2]),
    .cfg_row_bursts      (rank_cfg[2][85:82]),
    .cfg_t_rcd           (rank_cfg[2][81:76]),
    .cfg_t_rp            (rank_cfg[2][75:70]),
    .cfg_t_ras           (rank_cfg[2][69:63]),
    .cfg_t_rtp           (rank_cfg[2][62:57]),
    .cfg_t_ccd_s         (rank_cfg[2][56:53]),
    .cfg_t_ccd_l         (rank_cfg[2][52:49]),
    .cfg_t_rrd_s         (rank_cfg[2][48:45]),
    .cfg_t_rrd_l         (rank_cfg[2][44:41]),
    .cfg_t_faw           (rank_cfg[2][40:35]),
    .cfg_t_rl            (rank_cfg[2][34:29]),
    .cfg_t_rden          (rank_cfg[2][28:23]),
    .cfg_t_rfc           (rank_cfg[2][22:13]),
    .cfg_t_refi          (rank_cfg[2][12:0]),
    .st_idle             (st_idle[2]),
    .st_dropped          (st_dropped[2]),
    .dfi_address_p0      (dfi2_address_p0),
    .dfi_address_p1      (dfi2_address_p1),
    .dfi_address_p2      (dfi2_address_p2),
    .dfi_address_p3      (dfi2_address_p3),
    .dfi_cs_p0           (dfi2_cs_p0),
    .dfi_cs_p1           (dfi2_cs_p1),
    .dfi_cs_p2           (dfi2_cs_p2),
    .dfi_cs_p3           (dfi2_cs_p3),
    .dfi_rddata_en_p0    (dfi2_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi2_rddata_en_p1),
    .dfi_rddata_en_p2    (dfi2_rddata_en_p2),
    .dfi_rddata_en_p3    (dfi2_rddata_en_p3),
    .dfi_rddata_w0       (dfi2_rddata_w0),
    .dfi_rddata_w1       (dfi2_rddata_w1),
    .dfi_rddata_w2       (dfi2_rddata_w2),
    .dfi_rddata_w3       (dfi2_rddata_w3),
    .dfi_rddata_valid_w0 (dfi2_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi2_rddata_valid_w1),
    .dfi_rddata_valid_w2 (dfi2_rddata_valid_w2),
    .dfi_rddata_valid_w3 (dfi2_rddata_valid_w3),
    .dfi_init_start      (dfi2_init_start),
    .dfi_init_complete   (dfi2_init_complete),
    .dfi_ctrlupd_req     (dfi2_ctrlupd_req),
    .dfi_ctrlupd_ack     (dfi2_ctrlupd_ack),
    .dfi_phyupd_req      (dfi2_phyupd_req),
    .dfi_phyupd_ack      (dfi2_phyupd_ack),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (rank_scan_in[2]),
    .scan_out            (rank_scan_out[2])
  );

  nmp_rank u_rank3 (
    .clk                 (clk),
    .rst_n               (rank_rst_n[3]),
    .ix_valid            (ix_valid[3]),
    .ix_ready            (ix_ready[3]),
    .ix_data             (ix_data[3]),
    .ps_done             (ps_done[3]),
    .ps_empty            (ps_empty[3]),
    .ps_pull_valid       (ps_pull_valid[3]),
    .ps_pull_bag         (ps_pull_bag[3]),
    .ps_release_valid    (ps_release_valid[3]),
    .ps_release_bag      (ps_release_bag[3]),
    .ps_valid            (ps_valid[3]),
    .ps_ready            (ps_ready[3]),
    .ps_data             (ps_data[3]),
    .ps_last             (ps_last[3]),
    .cfg_row_bursts      (rank_cfg[3][85:82]),
    .cfg_t_rcd           (rank_cfg[3][81:76]),
    .cfg_t_rp            (rank_cfg[3][75:70]),
    .cfg_t_ras           (rank_cfg[3][69:63]),
    .cfg_t_rtp           (rank_cfg[3][62:57]),
    .cfg_t_ccd_s         (rank_cfg[3][56:53]),
    .cfg_t_ccd_l         (rank_cfg[3][52:49]),
    .cfg_t_rrd_s         (rank_cfg[3][48:45]),
    .cfg_t_rrd_l         (rank_cfg[3][44:41]),
    .cfg_t_faw           (rank_cfg[3][40:35]),
    .cfg_t_rl            (rank_cfg[3][34:29]),
    .cfg_t_rden          (rank_cfg[3][28:23]),
    .cfg_t_rfc           (rank_cfg[3][22:13]),
    .cfg_t_refi          (rank_cfg[3][12:0]),
    .st_idle             (st_idle[3]),
    .st_dropped          (st_dropped[3]),
    .dfi_address_p0      (dfi3_address_p0),
    .dfi_address_p1      (dfi3_address_p1),
    .dfi_address_p2      (dfi3_address_p2),
    .dfi_address_p3      (dfi3_address_p3),
    .dfi_cs_p0           (dfi3_cs_p0),
    .dfi_cs_p1           (dfi3_cs_p1),
    .dfi_cs_p2           (dfi3_cs_p2),
    .dfi_cs_p3           (dfi3_cs_p3),
    .dfi_rddata_en_p0    (dfi3_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi3_rddata_en_p1),
    .dfi_rddata_en_p2    (dfi3_rddata_en_p2),
    .dfi_rddata_en_p3    (dfi3_rddata_en_p3),
    .dfi_rddata_w0       (dfi3_rddata_w0),
    .dfi_rddata_w1       (dfi3_rddata_w1),
    .dfi_rddata_w2       (dfi3_rddata_w2),
    .dfi_rddata_w3       (dfi3_rddata_w3),
    .dfi_rddata_valid_w0 (dfi3_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi3_rddata_valid_w1),
    .dfi_rddata_valid_w2 (dfi3_rddata_valid_w2),
    .dfi_rddata_valid_w3 (dfi3_rddata_valid_w3),
    .dfi_init_start      (dfi3_init_start),
    .dfi_init_complete   (dfi3_init_complete),
    .dfi_ctrlupd_req     (dfi3_ctrlupd_req),
    .dfi_ctrlupd_ack     (dfi3_ctrlupd_ack),
    .dfi_phyupd_req      (dfi3_phyupd_req),
    .dfi_phyupd_ack      (dfi3_phyupd_ack),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (rank_scan_in[3]),
    .scan_out            (rank_scan_out[3])
  );

endmodule
