// Scheduler bank table

module sched_bank_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [5:0]        t_rcd,
  input  logic [5:0]        t_rp,
  input  logic [6:0]        t_ras,
  input  logic [5:0]        t_rtp,

  input  logic [15:0]       grant,
  input  logic              grant_read,
  input  logic              grant_act,
  input  logic              grant_pre,
  input  logic              grant_close,
  input  logic              preab,
  input  logic              draining,
  input  logic              block_all,
  input  logic [15:0]       valid,
  input  logic [15:0][4:0]  entry_bank,
  input  logic [15:0][15:0] entry_row,
  input  logic              intake_pending,
  input  logic [4:0]        intake_bank,

  output logic [31:0]       bank_open,
  output logic [31:0][15:0] bank_row,
  output logic [31:0]       read_ok,
  output logic [31:0]       act_ok,
  output logic [31:0]       pre_ok,
  output logic              close_ready,
  output logic [4:0]        close_bank,
  output logic              any_open,
  output logic              all_pre_ok,
  output logic              all_rp_ok
);

  // Per bank, count_a holds the cycles left of tRCD while open and of tRP
  // while closed; count_b holds those of tRAS and tRTP while open.
  logic [31:0][5:0] count_a;
  logic [31:0][6:0] count_b;
  logic [31:0]      select;
  logic [15:0]      act_row;

  // Decode the bank of this cycle's entry command
  always_comb begin
    select = '0;
    for (int i = 0; i < 16; i++) begin
      for (int b = 0; b < 32; b++) begin
        if (grant[i] && entry_bank[i] == 5'(b)) begin
          select[b] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    act_row = '0;
    for (int i = 0; i < 16; i++) begin
      act_row = act_row | (entry_row[i] & {16{grant[i]}});
    end
  end

  // Close a bank once no entry and no row in the intake wants it. The bank
  // is chosen a cycle ahead, like the ready bits, and only idle cycles of
  // the pick issue the PRE.
  logic [31:0] wanted;
  logic [31:0] close_now;
  logic [31:0] close_base;
  logic [4:0]  close_next;

  always_comb begin
    wanted = '0;
    for (int i = 0; i < 16; i++) begin
      for (int b = 0; b < 32; b++) begin
        if (valid[i] && entry_bank[i] == 5'(b)) begin
          wanted[b] = 1'b1;
        end
      end
    end
    for (int b = 0; b < 32; b++) begin
      if (intake_pending && intake_bank == 5'(b)) begin
        wanted[b] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      close_now[b] = grant_close && close_bank == 5'(b);
    end
  end

  assign close_base = bank_open & pre_ok & ~wanted & ~close_now & {32{!draining && !block_all && !preab}};

  // Take the lowest bank
  always_comb begin
    close_next = '0;
    for (int b = 31; b >= 0; b--) begin
      if (close_base[b]) begin
        close_next = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_ready <= 1'b0;
    end else begin
      close_ready <= |close_base;
    end
  end

  always_ff @(posedge clk) begin
    close_bank <= close_next;
  end

  // Count down and load timers for this cycle's command
  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++) begin
      logic [5:0] next_a;
      logic [6:0] next_b;

      next_a = (count_a[b] == 6'd0) ? 6'd0 : count_a[b] - 6'd1;
      next_b = (count_b[b] == 7'd0) ? 7'd0 : count_b[b] - 7'd1;

      if (!rst_n) begin
        bank_open[b] <= 1'b0;
        count_a[b]   <= '0;
        count_b[b]   <= '0;
      end else if (preab) begin
        bank_open[b] <= 1'b0;
        count_a[b]   <= t_rp - 6'd1;
        count_b[b]   <= '0;
      end else if (select[b] && grant_act) begin
        bank_open[b] <= 1'b1;
        count_a[b]   <= t_rcd - 6'd1;
        count_b[b]   <= t_ras - 7'd1;
      end else if ((select[b] && grant_pre) || close_now[b]) begin
        bank_open[b] <= 1'b0;
        count_a[b]   <= t_rp - 6'd1;
        count_b[b]   <= '0;
      end else if (select[b] && grant_read) begin
        count_a[b] <= next_a;
        count_b[b] <= (next_b > {1'b0, t_rtp - 6'd1}) ? next_b : {1'b0, t_rtp - 6'd1};
      end else begin
        count_a[b] <= next_a;
        count_b[b] <= next_b;
      end
    end
  end

  // Open rows, written only on ACT, behind one clock gate per bank
  for (genvar b = 0; b < 32; b++) begin : g_row
    logic gated_clk;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (select[b] && grant_act),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    logic [15:0] row_q;

    always_ff @(posedge gated_clk) begin
      row_q <= act_row;
    end

    assign bank_row[b] = row_q;
  end

  // Flag banks whose timers allow a command in the next cycle
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      read_ok[b] = bank_open[b] && (count_a[b] <= 6'd1);
      act_ok[b]  = !bank_open[b] && (count_a[b] <= 6'd1);
      pre_ok[b]  = bank_open[b] && (count_b[b] <= 7'd1);
    end
  end

  assign any_open   = |bank_open;
  assign all_pre_ok = &(pre_ok | ~bank_open);
  assign all_rp_ok  = &(act_ok | bank_open);

endmodule
