// Scheduler refresh, reset recovery and DFI handshakes

module sched_refresh (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  t_rp,
  input  logic [6:0]  t_ras,
  input  logic [9:0]  t_rfc,
  input  logic [5:0]  t_rl,
  input  logic [12:0] t_refi,

  input  logic        dfi_init_complete,
  input  logic        dfi_ctrlupd_ack,
  input  logic        dfi_phyupd_req,
  input  logic        reads_outstanding,
  input  logic        read_issued,

  input  logic        any_ready,
  input  logic        any_started,
  input  logic        any_open,
  input  logic        all_pre_ok,
  input  logic        all_rp_ok,

  output logic        fire_preab,
  output logic        fire_refab,
  output logic        draining,
  output logic        block_all,
  output logic        ready_for_packets,
  output logic        dfi_init_start,
  output logic        dfi_ctrlupd_req,
  output logic        dfi_phyupd_ack
);

  typedef enum logic [2:0] {
    RESET_WAIT,
    NORMAL,
    DRAIN,
    FIRE_PREAB,
    WAIT_RP,
    FIRE_REFAB,
    WAIT_RFC
  } phase_t;

  typedef enum logic [1:0] {
    PHY_IDLE,
    PHY_STOP,
    PHY_GRANT
  } phy_t;

  // Cycles from stopping commands to trusting reads_outstanding: the last
  // command's tag reaches read_return through two registers
  localparam logic [2:0] PHY_SETTLE = 3'd6;

  phase_t      phase;
  phy_t        phy;
  logic        load_wait;
  logic [9:0]  wait_count;
  logic [10:0] ctrl_timer;
  logic [9:0]  ctrl_rfc;
  logic        ctrl_busy;
  logic        refi_on;
  logic [12:0] refi_count;
  logic [2:0]  owed;
  logic [2:0]  phy_count;
  logic        init_seen;
  logic        sequence_ok;
  logic        due;
  logic [9:0]  reset_wait;
  logic [9:0]  rp_wait;
  logic [9:0]  rfc_wait;
  logic [5:0]  read_wait;
  logic        read_landed;

  assign ctrl_busy   = (ctrl_timer != 11'd0) || dfi_ctrlupd_ack;
  assign sequence_ok = dfi_init_complete && !dfi_phyupd_req && (phy == PHY_IDLE) && !ctrl_busy;
  assign due         = refi_on && (refi_count == 13'd0);

  // Derive the waits; values below 2 act as 2
  always_comb begin
    reset_wait = t_rfc;
    if ({3'd0, t_ras} > reset_wait) begin
      reset_wait = {3'd0, t_ras};
    end
    if ({4'd0, t_rl} > reset_wait) begin
      reset_wait = {4'd0, t_rl};
    end
    rp_wait  = (t_rp < 6'd2) ? 10'd0 : {4'd0, t_rp} - 10'd2;
    rfc_wait = (t_rfc < 10'd2) ? 10'd0 : t_rfc - 10'd2;
  end

  // Step the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase             <= RESET_WAIT;
      load_wait         <= 1'b1;
      wait_count        <= '0;
      ready_for_packets <= 1'b0;
    end else begin
      case (phase)
        RESET_WAIT: begin
          if (load_wait) begin
            load_wait  <= 1'b0;
            wait_count <= reset_wait;
          end else if (wait_count != 10'd0) begin
            wait_count <= wait_count - 10'd1;
          end else if (sequence_ok) begin
            phase <= FIRE_PREAB;
          end
        end
        NORMAL: begin
          if (owed != 3'd0) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (!any_ready && !any_started && all_pre_ok && sequence_ok) begin
            if (any_open) begin
              phase <= FIRE_PREAB;
            end else if (all_rp_ok && read_landed) begin
              phase <= FIRE_REFAB;
            end
          end
        end
        FIRE_PREAB: begin
          phase      <= WAIT_RP;
          wait_count <= rp_wait;
        end
        WAIT_RP: begin
          if (wait_count != 10'd0) begin
            wait_count <= wait_count - 10'd1;
          end else if (sequence_ok && read_landed) begin
            phase <= FIRE_REFAB;
          end
        end
        FIRE_REFAB: begin
          phase      <= WAIT_RFC;
          wait_count <= rfc_wait;
        end
        WAIT_RFC: begin
          if (wait_count != 10'd0) begin
            wait_count <= wait_count - 10'd1;
          end else if (!ctrl_busy) begin
            ready_for_packets <= 1'b1;
            if (owed != 3'd0) begin
              phase <= DRAIN;
            end else begin
              phase <= NORMAL;
            end
          end
        end
        default: begin
          phase <= RESET_WAIT;
        end
      endcase
    end
  end

  assign fire_preab = phase == FIRE_PREAB;
  assign fire_refab = phase == FIRE_REFAB;
  assign draining   = phase == DRAIN;
  assign block_all  = !((phase == NORMAL) || (phase == DRAIN)) || !dfi_init_complete
                      || dfi_phyupd_req || (phy != PHY_IDLE) || ctrl_busy;

  // Count down the read latency of the last READ, which read_issued marks
  // in the command register. REFab waits until that READ's second beat is
  // due at the pins, because the controller-update window opens in the
  // cycle after REFab and must not meet read data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else if (read_issued) begin
      read_wait <= t_rl;
    end else if (read_wait != 6'd0) begin
      read_wait <= read_wait - 6'd1;
    end
  end

  assign read_landed = read_wait <= 6'd2;

  // Count refresh intervals from the first REFab after reset, and refreshes owed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refi_on    <= 1'b0;
      refi_count <= '0;
      owed       <= '0;
    end else begin
      if (fire_refab && !refi_on) begin
        refi_on    <= 1'b1;
        refi_count <= t_refi - 13'd1;
      end else if (due) begin
        refi_count <= t_refi - 13'd1;
      end else if (refi_on) begin
        refi_count <= refi_count - 13'd1;
      end

      if (due && !(fire_refab && owed != 3'd0)) begin
        if (owed != 3'd7) begin
          owed <= owed + 3'd1;
        end
      end else if (!due && fire_refab && owed != 3'd0) begin
        owed <= owed - 3'd1;
      end
    end
  end

  // Hold the controller update from the cycle after REFab reaches the DFI
  // bus, two registers on, until tRFC has passed there, and keep commands
  // off for three cycles more so that a late dfi_ctrlupd_ack is seen. The
  // window compares with the tRFC of its own REFab, held in ctrl_rfc, so
  // that an apply during the window neither ends nor reopens it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_timer      <= '0;
      ctrl_rfc        <= '0;
      dfi_ctrlupd_req <= 1'b0;
    end else begin
      if (fire_refab) begin
        ctrl_timer <= {1'b0, t_rfc} + 11'd4;
        ctrl_rfc   <= t_rfc;
      end else if (ctrl_timer != 11'd0) begin
        ctrl_timer <= ctrl_timer - 11'd1;
      end
      dfi_ctrlupd_req <= (ctrl_timer >= 11'd5) && (ctrl_timer <= {1'b0, ctrl_rfc} + 11'd3);
    end
  end

  // Grant PHY updates once commands have stopped and reads have returned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy            <= PHY_IDLE;
      phy_count      <= '0;
      dfi_phyupd_ack <= 1'b0;
    end else begin
      case (phy)
        PHY_IDLE: begin
          if (dfi_phyupd_req) begin
            phy       <= PHY_STOP;
            phy_count <= PHY_SETTLE;
          end
        end
        PHY_STOP: begin
          if (!dfi_phyupd_req) begin
            phy <= PHY_IDLE;
          end else if (phy_count != 3'd0) begin
            phy_count <= phy_count - 3'd1;
          end else if (!reads_outstanding && !fire_preab && !fire_refab) begin
            phy            <= PHY_GRANT;
            dfi_phyupd_ack <= 1'b1;
          end
        end
        PHY_GRANT: begin
          if (!dfi_phyupd_req) begin
            phy            <= PHY_IDLE;
            dfi_phyupd_ack <= 1'b0;
          end
        end
        default: begin
          phy <= PHY_IDLE;
        end
      endcase
    end
  end

  // Request PHY initialisation after every reset
  // The request rises even when the PHY still reports complete from
  // before the reset. It is held for 8 cycles, longer than the round trip
  // through the port registers, so that a complete from before the
  // request can't end it.
  logic [2:0] init_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen      <= 1'b0;
      init_wait      <= 3'd0;
      dfi_init_start <= 1'b0;
    end else begin
      if (dfi_init_start && (init_wait != 3'd7)) begin
        init_wait <= init_wait + 3'd1;
      end
      init_seen      <= init_seen || (dfi_init_start && (init_wait == 3'd7) && dfi_init_complete);
      dfi_init_start <= !init_seen;
    end
  end

endmodule
