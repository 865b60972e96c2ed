// Scheduler bank-group timers and read history

module sched_timers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        t_ccd_s,
  input  logic [3:0]        t_ccd_l,
  input  logic [3:0]        t_rrd_s,
  input  logic [3:0]        t_rrd_l,
  input  logic [5:0]        t_faw,

  input  logic [15:0]       grant,
  input  logic              grant_read,
  input  logic              grant_act,
  input  logic [15:0][4:0]  entry_bank,
  input  logic [15:0][3:0]  entry_bag,
  input  logic [15:0][2:0]  entry_offset,

  output logic              ccd_s_ok,
  output logic [7:0]        ccd_l_ok,
  output logic [7:0]        rrd_ok,
  output logic              faw_ok,
  output logic [1:0]        history_block,
  output logic [1:0][3:0]   history_bag,
  output logic [1:0][2:0]   history_offset
);

  // READs of one bag and burst offset stay 6 cycles apart: three READ slots
  // of two cycles, the length of the partial-sum read-add-write loop
  localparam logic [2:0] SEPARATION = 3'd6;

  logic [7:0]       group;
  logic [3:0]       read_bag;
  logic [2:0]       read_offset;
  logic [3:0]       count_ccd_s;
  logic [7:0][3:0]  count_ccd_l;
  logic [7:0][3:0]  count_rrd;
  logic [3:0][5:0]  count_faw;
  logic [1:0]       history_valid;
  logic [1:0][2:0]  history_age;

  // Decode the bank group, bag and offset of this cycle's entry command
  always_comb begin
    group       = '0;
    read_bag    = '0;
    read_offset = '0;
    for (int i = 0; i < 16; i++) begin
      if (grant[i]) begin
        group[entry_bank[i][4:2]] = 1'b1;
      end
      read_bag    = read_bag    | (entry_bag[i]    & {4{grant[i]}});
      read_offset = read_offset | (entry_offset[i] & {3{grant[i]}});
    end
  end

  // Count READ to READ and ACT to ACT spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_ccd_s <= '0;
      count_ccd_l <= '0;
      count_rrd   <= '0;
    end else begin
      if (grant_read) begin
        count_ccd_s <= t_ccd_s - 4'd1;
      end else if (count_ccd_s != 4'd0) begin
        count_ccd_s <= count_ccd_s - 4'd1;
      end
      for (int g = 0; g < 8; g++) begin
        logic [3:0] next_l;
        logic [3:0] next_r;

        next_l = (count_ccd_l[g] == 4'd0) ? 4'd0 : count_ccd_l[g] - 4'd1;
        next_r = (count_rrd[g] == 4'd0) ? 4'd0 : count_rrd[g] - 4'd1;

        if (grant_read && group[g]) begin
          count_ccd_l[g] <= t_ccd_l - 4'd1;
        end else begin
          count_ccd_l[g] <= next_l;
        end

        if (grant_act && group[g]) begin
          count_rrd[g] <= t_rrd_l - 4'd1;
        end else if (grant_act && next_r < t_rrd_s - 4'd1) begin
          count_rrd[g] <= t_rrd_s - 4'd1;
        end else begin
          count_rrd[g] <= next_r;
        end
      end
    end
  end

  // Keep four ACTs per tFAW; an ACT takes the first free window slot
  always_ff @(posedge clk) begin
    logic placed;

    placed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        count_faw[k] <= '0;
      end else if (grant_act && !placed && count_faw[k] == 6'd0) begin
        count_faw[k] <= t_faw - 6'd1;
        placed = 1'b1;
      end else if (count_faw[k] != 6'd0) begin
        count_faw[k] <= count_faw[k] - 6'd1;
      end
    end
  end

  // Keep the last two READs' bag and offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
      history_age   <= '0;
    end else begin
      if (grant_read) begin
        history_valid[0]  <= 1'b1;
        history_age[0]    <= 3'd1;
        history_bag[0]    <= read_bag;
        history_offset[0] <= read_offset;
      end else if (history_age[0] == SEPARATION - 3'd1) begin
        history_valid[0] <= 1'b0;
      end else begin
        history_age[0] <= history_age[0] + 3'd1;
      end

      if (grant_read) begin
        history_valid[1]  <= history_valid[0] && (history_age[0] != SEPARATION - 3'd1);
        history_age[1]    <= history_age[0] + 3'd1;
        history_bag[1]    <= history_bag[0];
        history_offset[1] <= history_offset[0];
      end else if (history_age[1] == SEPARATION - 3'd1) begin
        history_valid[1] <= 1'b0;
      end else begin
        history_age[1] <= history_age[1] + 3'd1;
      end
    end
  end

  // Flag what the timers allow in the next cycle
  always_comb begin
    ccd_s_ok = count_ccd_s <= 4'd1;
    for (int g = 0; g < 8; g++) begin
      ccd_l_ok[g] = count_ccd_l[g] <= 4'd1;
      rrd_ok[g]   = count_rrd[g] <= 4'd1;
    end
    faw_ok = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (count_faw[k] <= 6'd1) begin
        faw_ok = 1'b1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      history_block[k] = history_valid[k] && (history_age[k] < SEPARATION - 3'd1);
    end
  end

endmodule
