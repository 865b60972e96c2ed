// Core copy of the configuration

module config_shadow (
  input  logic        clk,
  input  logic        reset_n,

  // Apply request and register values, from the s_axi_aclk domain
  input  logic        apply_request,
  input  logic [3:0]  register_row_bursts,
  input  logic [5:0]  register_t_rcd,
  input  logic [5:0]  register_t_rp,
  input  logic [6:0]  register_t_ras,
  input  logic [5:0]  register_t_rtp,
  input  logic [3:0]  register_t_ccd_s,
  input  logic [3:0]  register_t_ccd_l,
  input  logic [3:0]  register_t_rrd_s,
  input  logic [3:0]  register_t_rrd_l,
  input  logic [5:0]  register_t_faw,
  input  logic [5:0]  register_t_rl,
  input  logic [5:0]  register_t_rden,
  input  logic [9:0]  register_t_rfc,
  input  logic [12:0] register_t_refi,

  // Apply answer, held until the request drops
  output logic        apply_done,
  output logic        apply_rejected,
  output logic        configured,

  // Engine state
  input  logic        quiet,
  output logic        hold,

  // Shadow values
  output logic [3:0]  cfg_row_bursts,
  output logic [5:0]  cfg_t_rcd,
  output logic [5:0]  cfg_t_rp,
  output logic [6:0]  cfg_t_ras,
  output logic [5:0]  cfg_t_rtp,
  output logic [3:0]  cfg_t_ccd_s,
  output logic [3:0]  cfg_t_ccd_l,
  output logic [3:0]  cfg_t_rrd_s,
  output logic [3:0]  cfg_t_rrd_l,
  output logic [5:0]  cfg_t_faw,
  output logic [5:0]  cfg_t_rl,
  output logic [5:0]  cfg_t_rden,
  output logic [9:0]  cfg_t_rfc,
  output logic [12:0] cfg_t_refi
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    DONE
  } apply_state_t;

  apply_state_t state;
  logic         load;

  // Hold packets from the request until the answer. SETTLE waits one cycle
  // so that a beat taken just before idx_ready fell is seen as open.
  assign hold = apply_request && state != DONE;
  assign load = state == SETTLE && apply_request && quiet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      apply_done <= 1'b0;
      apply_rejected <= 1'b0;
      configured <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apply_request)
            state <= SETTLE;
        end
        SETTLE: begin
          if (apply_request) begin
            state <= DONE;
            apply_done <= 1'b1;
            apply_rejected <= !quiet;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!apply_request) begin
            state <= IDLE;
            apply_done <= 1'b0;
          end
        end
      endcase
      if (load)
        configured <= 1'b1;
    end
  end

  // Load every field at once, reading a zero timing field as one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_row_bursts <= 4'd4;
      cfg_t_rcd <= 6'd20;
      cfg_t_rp <= 6'd20;
      cfg_t_ras <= 7'd40;
      cfg_t_rtp <= 6'd10;
      cfg_t_ccd_s <= 4'd2;
      cfg_t_ccd_l <= 4'd8;
      cfg_t_rrd_s <= 4'd2;
      cfg_t_rrd_l <= 4'd8;
      cfg_t_faw <= 6'd16;
      cfg_t_rl <= 6'd63;
      cfg_t_rden <= 6'd61;
      cfg_t_rfc <= 10'd431;
      cfg_t_refi <= 13'd2047;
    end else if (load) begin
      cfg_row_bursts <= register_row_bursts;
      cfg_t_rcd <= register_t_rcd | 6'(register_t_rcd == '0);
      cfg_t_rp <= register_t_rp | 6'(register_t_rp == '0);
      cfg_t_ras <= register_t_ras | 7'(register_t_ras == '0);
      cfg_t_rtp <= register_t_rtp | 6'(register_t_rtp == '0);
      cfg_t_ccd_s <= register_t_ccd_s | 4'(register_t_ccd_s == '0);
      cfg_t_ccd_l <= register_t_ccd_l | 4'(register_t_ccd_l == '0);
      cfg_t_rrd_s <= register_t_rrd_s | 4'(register_t_rrd_s == '0);
      cfg_t_rrd_l <= register_t_rrd_l | 4'(register_t_rrd_l == '0);
      cfg_t_faw <= register_t_faw | 6'(register_t_faw == '0);
      cfg_t_rl <= register_t_rl | 6'(register_t_rl == '0);
      cfg_t_rden <= register_t_rden | 6'(register_t_rden == '0);
      cfg_t_rfc <= register_t_rfc | 10'(register_t_rfc == '0);
      cfg_t_refi <= register_t_refi | 13'(register_t_refi == '0);
    end
  end

endmodule
