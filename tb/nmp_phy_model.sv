// PHY model for initialisation and updates

module nmp_phy_model
  import nmp_bench_pkg::*;
#(
  parameter int RANK = 0
) (
  input  logic            clk,
  input  logic            core_reset_n,
  input  logic            checking,
  input  engine_config_t  timing,
  input  engine_config_t  timing_before,
  input  logic            apply_in_flight,
  input  phy_policy_t     policy,
  input  longint unsigned seed,

  input  logic [13:0]     address_p0,
  input  logic            cs_p0,
  input  int unsigned     beats_pending,

  input  logic            init_start,
  output logic            init_complete,
  input  logic            ctrlupd_req,
  output logic            ctrlupd_ack,
  output logic            phyupd_req,
  input  logic            phyupd_ack,

  output logic            update_active,
  output int unsigned     controller_updates,
  output int unsigned     phy_updates
);

  typedef enum logic [2:0] {
    PHY_IDLE,
    PHY_REQUEST,
    PHY_GRANTED,
    PHY_RELEASED
  } phy_state_t;

  longint          cycle = 0;
  longint unsigned random_state = 0;

  // Initialisation
  logic            start_previous = 1'b0;
  logic            complete_previous = 1'b0;
  logic            reset_previous = 1'b0;
  int              init_countdown = -1;
  longint          reset_rise = -1;
  logic            start_seen = 1'b0;
  int              start_length = 0;
  int              start_answered = 0;

  // Controller updates
  logic            request_previous = 1'b0;
  longint          refresh_cycle = -1_000_000;
  int              refresh_length = 0;
  int              refresh_length_before = 0;
  int              ack_delay = -1;
  int              ack_hold = 0;
  logic            ack_previous = 1'b0;
  logic            ack_before = 1'b0;

  // PHY updates
  phy_state_t      phy_state = PHY_IDLE;
  int              phy_countdown = 0;
  int              phy_withdraw = -1;
  int              phy_hold = 0;
  longint          phy_since = 0;
  logic            phy_ack_previous = 1'b0;
  logic            phy_request_previous = 1'b0;

  int unsigned     controller_count = 0;
  int unsigned     phy_count = 0;

  initial begin
    init_complete = 1'b0;
    ctrlupd_ack = 1'b0;
    phyupd_req = 1'b0;
    update_active = 1'b0;
    controller_updates = 0;
    phy_updates = 0;
  end

  function automatic string label();
    return $sformatf("rank %0d cycle %0d", RANK, cycle);
  endfunction

  function automatic int random_below(int limit);
    random_state = random_step(random_state);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_output(random_state) % 32'(limit));
  endfunction

  // Whether a request that fell this many cycles after REFab ended tRFC
  function automatic bit ends_window(longint elapsed, int length);
    return elapsed >= longint'(length) - 1 && elapsed <= longint'(length) + 1;
  endfunction

  always @(posedge clk) begin
    logic command;
    logic refresh;
    logic preab;

    if (random_state == 0) begin
      random_state = seed_state(seed, 64'(200 + RANK));
    end
    command = checking && !cs_p0;
    refresh = command && address_p0[4:0] == 5'b10011;
    preab = command && address_p0[4:0] == 5'b11011;

    // Initialisation: complete follows start after a delay. A start while
    // complete is high leaves it high, since the engine may take a complete
    // that it already sees as the answer and lower start at once. A PHY
    // given extra initialisation time lowers complete and starts again.
    if (init_start && !start_previous && (!init_complete || policy.init_extra != '0)) begin
      init_complete <= 1'b0;
      init_countdown = int'(policy.init_extra) + random_below(int'(policy.init_delay) + 1);
    end
    if (init_countdown == 0) begin
      init_complete <= 1'b1;
      init_countdown = -1;
    end else if (init_countdown > 0) begin
      init_countdown--;
    end
    if (checking) begin
      if (command && !complete_previous) begin
        fail($sformatf("%s: command while dfi_init_complete is low", label()));
      end
      if (core_reset_n && start_previous && !init_start && !init_complete) begin
        fail($sformatf("%s: dfi_init_start fell before dfi_init_complete", label()));
      end

      // held for at least 8 cycles, then lowered once complete is seen
      if (core_reset_n && start_previous && !init_start && start_length < INIT_START_MINIMUM) begin
        fail($sformatf("%s: dfi_init_start held %0d cycles, fewer than %0d", label(), start_length,
                       INIT_START_MINIMUM));
      end
      if (core_reset_n && init_start && start_answered > INIT_START_RELEASE) begin
        fail($sformatf("%s: dfi_init_start still high %0d cycles after dfi_init_complete", label(),
                       start_answered));
        start_answered = 0;
      end
      if (core_reset_n && reset_rise >= 0 && !start_seen) begin
        if (init_start) begin
          start_seen = 1'b1;
        end else if (command) begin
          fail($sformatf("%s: command after the core reset with no dfi_init_start before it", label()));
          start_seen = 1'b1;
        end
      end
    end
    if (!core_reset_n) begin
      reset_rise = -1;
      start_seen = 1'b0;
    end else if (reset_rise < 0) begin
      reset_rise = cycle;
    end
    start_length = init_start && core_reset_n ? start_length + 1 : 0;
    start_answered = init_start && init_complete && start_length > INIT_START_MINIMUM ? start_answered + 1 : 0;
    start_previous = init_start;
    complete_previous = init_complete;

    // Controller update: requested from the cycle after REFab to the end of tRFC
    if (checking && core_reset_n) begin
      // The engine holds the tRFC of each REFab for its window. A REFab
      // while an apply is in flight may still carry the previous tRFC, so
      // that one may end the request too.
      if (refresh) begin
        refresh_cycle = cycle;
        refresh_length = effective(int'(timing.t_rfc));
        refresh_length_before = apply_in_flight ? effective(int'(timing_before.t_rfc)) : refresh_length;
      end
      if (ctrlupd_req && !request_previous && cycle != refresh_cycle + 1) begin
        fail($sformatf("%s: dfi_ctrlupd_req rose %0d cycles after the last REFab", label(),
                       cycle - refresh_cycle));
      end
      if (!ctrlupd_req && cycle == refresh_cycle + 1) begin
        fail($sformatf("%s: dfi_ctrlupd_req did not rise in the cycle after REFab", label()));
      end
      if (!ctrlupd_req && request_previous && !ends_window(cycle - refresh_cycle, refresh_length) &&
          !ends_window(cycle - refresh_cycle, refresh_length_before)) begin
        if (refresh_length_before != refresh_length) begin
          fail($sformatf("%s: dfi_ctrlupd_req fell %0d cycles after REFab, tRFC is %0d or %0d", label(),
                         cycle - refresh_cycle, refresh_length, refresh_length_before));
        end else begin
          fail($sformatf("%s: dfi_ctrlupd_req fell %0d cycles after REFab, tRFC is %0d", label(),
                         cycle - refresh_cycle, refresh_length));
        end
      end
      if (command && ack_previous && ack_before) begin
        fail($sformatf("%s: command while dfi_ctrlupd_ack is high", label()));
      end
    end
    if (ctrlupd_req && !request_previous) begin
      if (random_below(100) < int'(policy.ctrlupd_ack_percent)) begin
        ack_delay = 1 + random_below(8);
      end else begin
        ack_delay = -1;
      end
    end
    if (ack_delay > 0) begin
      ack_delay--;
      if (ack_delay == 0) begin
        if (ctrlupd_req) begin
          ctrlupd_ack <= 1'b1;
          ack_hold = 1 + random_below(refresh_length + 24);
          controller_count++;
        end
        ack_delay = -1;
      end
    end else if (ctrlupd_ack) begin
      if (ack_hold > 0) begin
        ack_hold--;
      end else if (!ctrlupd_req) begin
        ctrlupd_ack <= 1'b0;
      end
    end
    if (!core_reset_n) begin
      ack_delay = -1;
      ack_hold = 0;
    end
    ack_before = ack_previous;
    ack_previous = ctrlupd_ack;
    request_previous = ctrlupd_req;

    // PHY update: request, grant once no read data is outstanding, release
    if (checking) begin
      if (phyupd_ack && !phy_ack_previous && !phy_request_previous) begin
        fail($sformatf("%s: dfi_phyupd_ack rose without a request", label()));
      end
      if (command && phyupd_ack) begin
        fail($sformatf("%s: command while dfi_phyupd_ack is high", label()));
      end
    end
    case (phy_state)
      PHY_IDLE: begin
        if ((policy.phyupd_interval != '0 || policy.phyupd_after_preab || policy.phyupd_hold) && core_reset_n &&
            checking && init_complete && !ctrlupd_req && !ctrlupd_ack) begin
          if ((policy.phyupd_interval != '0 && phy_countdown <= 0) || (policy.phyupd_after_preab && preab) ||
              policy.phyupd_hold) begin
            phyupd_req <= 1'b1;
            phy_state = PHY_REQUEST;
            phy_since = cycle;
            phy_count++;
            phy_withdraw = -1;
            if (policy.phyupd_withdraw_percent != '0 &&
                random_below(100) < int'(policy.phyupd_withdraw_percent)) begin
              phy_withdraw = 2 + random_below(3);
            end
          end else if (policy.phyupd_interval != '0) begin
            phy_countdown--;
          end
        end
      end
      PHY_REQUEST: begin
        if (command && cycle - phy_since > 4) begin
          fail($sformatf("%s: command %0d cycles after dfi_phyupd_req", label(), cycle - phy_since));
        end
        // take some requests back before the engine can answer them
        if (phy_withdraw > 0) begin
          phy_withdraw--;
        end
        if (phy_withdraw == 0 && !phyupd_ack) begin
          phyupd_req <= 1'b0;
          phy_state = PHY_RELEASED;
          phy_since = cycle;
        end else if (phyupd_ack) begin
          if (beats_pending != 0) begin
            fail($sformatf("%s: dfi_phyupd_ack with %0d read beats outstanding", label(),
                           beats_pending));
          end
          phy_hold = policy.phyupd_hold ? 0 : policy.phyupd_after_preab ? 24 : 1 + random_below(40);
          phy_state = PHY_GRANTED;
        end else if (cycle - phy_since > 2000) begin
          fail($sformatf("%s: no dfi_phyupd_ack 2000 cycles after the request", label()));
          phyupd_req <= 1'b0;
          phy_state = PHY_IDLE;
        end
      end
      PHY_GRANTED: begin
        if (!phyupd_ack) begin
          fail($sformatf("%s: dfi_phyupd_ack fell while the request was high", label()));
        end
        if (phy_hold > 0) begin
          phy_hold--;
        end else if (!policy.phyupd_hold) begin
          phyupd_req <= 1'b0;
          phy_state = PHY_RELEASED;
          phy_since = cycle;
        end
      end
      PHY_RELEASED: begin
        if (!phyupd_ack) begin
          phy_state = PHY_IDLE;
          phy_countdown = random_below(2 * int'(policy.phyupd_interval) + 1);
        end else if (cycle - phy_since > 64) begin
          fail($sformatf("%s: dfi_phyupd_ack still high 64 cycles after the request fell", label()));
          phy_state = PHY_IDLE;
        end
      end
      default: begin
        phy_state = PHY_IDLE;
      end
    endcase
    if (!core_reset_n && phy_state != PHY_IDLE) begin
      fail($sformatf("%s: the bench reset the core during a PHY update", label()));
      phyupd_req <= 1'b0;
      phy_state = PHY_IDLE;
    end
    if (!core_reset_n && reset_previous && ctrlupd_ack) begin
      fail($sformatf("%s: the bench reset the core during a controller update", label()));
    end
    reset_previous = core_reset_n;
    phy_ack_previous = phyupd_ack;
    phy_request_previous = phyupd_req;

    update_active <= phyupd_req || phy_state != PHY_IDLE || ctrlupd_ack || ack_delay > 0;
    controller_updates <= controller_count;
    phy_updates <= phy_count;
    cycle <= cycle + 1;
  end

endmodule
