// DFI command encoder

module dfi_cmd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  cfg_t_rden,

  input  logic        cmd_valid,
  input  logic [2:0]  cmd_code,
  input  logic [2:0]  cmd_bg,
  input  logic [1:0]  cmd_ba,
  input  logic [15:0] cmd_row,
  input  logic [5:0]  cmd_col,

  output logic [13:0] dfi_address_p0,
  output logic [13:0] dfi_address_p1,
  output logic [13:0] dfi_address_p2,
  output logic [13:0] dfi_address_p3,
  output logic        dfi_cs_p0,
  output logic        dfi_cs_p1,
  output logic        dfi_cs_p2,
  output logic        dfi_cs_p3,
  output logic        dfi_rddata_en_p0,
  output logic        dfi_rddata_en_p1,
  output logic        dfi_rddata_en_p2,
  output logic        dfi_rddata_en_p3
);

  localparam logic [2:0] CODE_ACT   = 3'd0;
  localparam logic [2:0] CODE_READ  = 3'd1;
  localparam logic [2:0] CODE_PRE   = 3'd2;
  localparam logic [2:0] CODE_PREAB = 3'd3;
  localparam logic [2:0] CODE_REFAB = 3'd4;

  logic [13:0] phase0;
  logic [13:0] phase1;
  logic        is_read;

  // Encode phases 0 and 1
  always_comb begin
    phase0 = '0;
    phase1 = '0;
    case (cmd_code)
      CODE_ACT: begin
        phase0 = {cmd_row[3:0], cmd_bg, cmd_ba, 5'b00000};
        phase1 = {2'b00, cmd_row[15:4]};
      end
      CODE_READ: begin
        phase0 = {4'b0000, cmd_bg, cmd_ba, 5'b11101};
        phase1 = {8'd0, cmd_col};
      end
      CODE_PRE: begin
        phase0 = {4'b0000, cmd_bg, cmd_ba, 5'b01011};
      end
      CODE_PREAB: begin
        phase0 = {9'd0, 5'b11011};
      end
      CODE_REFAB: begin
        phase0 = {9'd0, 5'b10011};
      end
      default: begin
        phase0 = '0;
      end
    endcase
  end

  assign is_read = cmd_valid && (cmd_code == CODE_READ);

  // Drive the command bus; a deselect has CS_n high and CA zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_address_p0 <= '0;
      dfi_address_p1 <= '0;
      dfi_cs_p0      <= 1'b1;
    end else if (cmd_valid) begin
      dfi_address_p0 <= phase0;
      dfi_address_p1 <= phase1;
      dfi_cs_p0      <= 1'b0;
    end else begin
      dfi_address_p0 <= '0;
      dfi_address_p1 <= '0;
      dfi_cs_p0      <= 1'b1;
    end
  end

  // Drive the idle phases
  // Phase 1 keeps CS_n high and phases 2 and 3 carry a deselect in every
  // cycle. They come from registers like every other DFI output, so that
  // the port has a clocked arc for the top and the PHY.
  always_ff @(posedge clk) begin
    dfi_address_p2 <= '0;
    dfi_address_p3 <= '0;
    dfi_cs_p1      <= 1'b1;
    dfi_cs_p2      <= 1'b1;
    dfi_cs_p3      <= 1'b1;
  end

  // Delay each READ by tRDEN and hold read enable for both beats. Bit k of
  // the line is a READ that went onto the bus k cycles before.
  logic [63:0] read_line;
  logic [5:0]  t_rden;
  logic        read_enable;

  assign t_rden = (cfg_t_rden == 6'd0) ? 6'd1 : cfg_t_rden;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_line   <= '0;
      read_enable <= 1'b0;
    end else begin
      read_line   <= {read_line[62:0], is_read};
      read_enable <= read_line[t_rden - 6'd1] || read_line[t_rden];
    end
  end

  assign dfi_rddata_en_p0 = read_enable;
  assign dfi_rddata_en_p1 = read_enable;
  assign dfi_rddata_en_p2 = read_enable;
  assign dfi_rddata_en_p3 = read_enable;

endmodule
