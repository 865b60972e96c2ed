// Scheduler window

module sched_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [3:0]        cfg_row_bursts,
  input  logic              accept_enable,

  input  logic              iq_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]       iq_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic              iq_take,

  output logic              row_accept,
  output logic [3:0]        row_accept_bag,
  output logic              marker_seen,
  output logic [3:0]        marker_bag,

  input  logic [15:0]       grant,
  input  logic              grant_read,
  input  logic              grant_act,
  input  logic              grant_pre,
  input  logic              grant_close,
  input  logic [4:0]        close_bank,
  input  logic              preab,

  input  logic [31:0]       bank_open,
  input  logic [31:0][15:0] bank_row,

  output logic [15:0]       valid,
  output logic [15:0]       started,
  output logic [15:0]       reading,
  output logic [2:0]        last_offset,
  input  logic [15:0][2:0]  first_offset,
  output logic [15:0]       hit,
  output logic [15:0]       closed,
  output logic [15:0][4:0]  entry_bank,
  output logic [15:0][15:0] entry_row,
  output logic [15:0][5:0]  entry_col,
  output logic [15:0][3:0]  entry_bag,
  output logic [15:0][15:0] entry_weight,
  output logic [15:0][2:0]  entry_offset,
  output logic [15:0][15:0] older,
  output logic [15:0][15:0] same_bank,
  output logic              intake_pending,
  output logic [4:0]        intake_target,
  output logic              window_empty
);

  // Intake register, one packet or bag-end marker
  logic        intake_valid;
  logic        intake_row;
  logic        intake_last;
  logic [3:0]  intake_bag;
  logic [15:0] intake_weight;
  logic [4:0]  intake_bank;
  logic [15:0] intake_rowaddr;
  logic [5:0]  intake_col;

  logic [15:0] free;
  logic [15:0] slot;
  logic        any_free;
  logic        pass;
  logic        insert;
  logic        take;
  logic        keep;
  logic        intake_next;

  assign free           = ~valid;
  assign any_free       = |free;
  assign window_empty   = !(|valid) && !intake_valid;
  assign intake_pending = intake_valid && intake_row;
  assign intake_target  = intake_bank;

  // Pass the intake on: a marker always, a row into a free slot
  assign pass   = intake_valid && (!intake_row || any_free);
  assign insert = intake_valid && intake_row && any_free;

  assign take = iq_valid && iq_take;
  assign keep = iq_data[58] || iq_data[59];

  always_comb begin
    if (take) begin
      intake_next = keep;
    end else if (pass) begin
      intake_next = 1'b0;
    end else begin
      intake_next = intake_valid;
    end
  end

  // Offer to take the next packet only if the intake will be free or able
  // to pass it on: a slot free now and not filled now stays free, since
  // rows only leave the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      iq_take      <= 1'b0;
    end else begin
      intake_valid <= intake_next;
      iq_take      <= accept_enable && (!intake_next || |(free & ~(slot & {16{insert}})));
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      intake_row     <= iq_data[58];
      intake_last    <= iq_data[59];
      intake_bag     <= iq_data[63:60];
      intake_weight  <= iq_data[57:42];
      intake_bank    <= iq_data[26:22];
      intake_rowaddr <= iq_data[21:6];
      intake_col     <= iq_data[5:0];
    end
  end

  // Report rows and markers as they leave the intake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_accept  <= 1'b0;
      marker_seen <= 1'b0;
    end else begin
      row_accept  <= insert;
      marker_seen <= pass && intake_last;
    end
  end

  always_ff @(posedge clk) begin
    row_accept_bag <= intake_bag;
    marker_bag     <= intake_bag;
  end

  // Choose the lowest free slot
  always_comb begin
    slot = '0;
    for (int i = 15; i >= 0; i--) begin
      if (free[i]) begin
        slot = 16'(1) << i;
      end
    end
  end

  // Compare the intake row with every entry
  logic [15:0] new_same_bank;
  logic [15:0] new_same_row;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      new_same_bank[i] = entry_bank[i] == intake_bank;
      new_same_row[i]  = new_same_bank[i] && (entry_row[i] == intake_rowaddr);
    end
  end

  // Classify the intake row against the bank table and this cycle's command
  logic new_open;
  logic new_row_match;
  logic new_cmd_bank;
  logic new_cmd_row;
  logic new_closing;
  logic new_hit;
  logic new_closed;

  assign new_open      = bank_open[intake_bank];
  assign new_row_match = bank_row[intake_bank] == intake_rowaddr;
  assign new_cmd_bank  = |(grant & new_same_bank);
  assign new_cmd_row   = |(grant & new_same_row);
  assign new_closing   = grant_close && (close_bank == intake_bank);

  always_comb begin
    if (preab || (grant_pre && new_cmd_bank) || new_closing) begin
      new_hit    = 1'b0;
      new_closed = 1'b1;
    end else if (grant_act && new_cmd_bank) begin
      new_hit    = new_cmd_row;
      new_closed = 1'b0;
    end else begin
      new_hit    = new_open && new_row_match;
      new_closed = !new_open;
    end
  end

  // Entry fields written only on insertion, behind one clock gate per entry
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (insert && slot[e]),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    logic [4:0]  bank_q;
    logic [15:0] row_q;
    logic [5:0]  col_q;
    logic [3:0]  bag_q;
    logic [15:0] weight_q;

    always_ff @(posedge gated_clk) begin
      bank_q   <= intake_bank;
      row_q    <= intake_rowaddr;
      col_q    <= intake_col;
      bag_q    <= intake_bag;
      weight_q <= intake_weight;
    end

    assign entry_bank[e]   = bank_q;
    assign entry_row[e]    = row_q;
    assign entry_col[e]    = col_q;
    assign entry_bag[e]    = bag_q;
    assign entry_weight[e] = weight_q;
  end

  // Keep age, same-bank and same-row relations for each pair of entries
  // i < j, packed 120 to a vector. The relation of j to i follows from that
  // of i to j, and every entry shares its own bank and row.
  logic [119:0] pair_older;
  logic [119:0] pair_bank;
  logic [119:0] pair_row;
  logic [15:0][15:0] same_row;

  function automatic int pair(input int i, input int j);
    return 15 * i - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int j = i + 1; j < 16; j++) begin
        if (insert && slot[j]) begin
          pair_older[pair(i, j)] <= 1'b1;
          pair_bank[pair(i, j)]  <= new_same_bank[i];
          pair_row[pair(i, j)]   <= new_same_row[i];
        end else if (insert && slot[i]) begin
          pair_older[pair(i, j)] <= 1'b0;
          pair_bank[pair(i, j)]  <= new_same_bank[j];
          pair_row[pair(i, j)]   <= new_same_row[j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (i < j) begin
          older[i][j]     = pair_older[pair(i, j)];
          same_bank[i][j] = pair_bank[pair(i, j)];
          same_row[i][j]  = pair_row[pair(i, j)];
        end else if (i > j) begin
          older[i][j]     = !pair_older[pair(j, i)];
          same_bank[i][j] = pair_bank[pair(j, i)];
          same_row[i][j]  = pair_row[pair(j, i)];
        end else begin
          older[i][j]     = 1'b0;
          same_bank[i][j] = 1'b1;
          same_row[i][j]  = 1'b1;
        end
      end
    end
  end

  // Update entry state for this cycle's command. A row reads from its
  // first offset round to the one before it.
  logic [15:0][2:0] start_offset;
  logic [15:0][2:0] next_offset;
  logic [15:0]      final_read;

  assign last_offset = 3'(cfg_row_bursts - 4'd1);

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      next_offset[e] = (entry_offset[e] == last_offset) ? 3'd0 : entry_offset[e] + 3'd1;
      final_read[e]  = next_offset[e] == start_offset[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      logic cmd_bank;
      logic cmd_row;
      logic retire;

      cmd_bank = 1'b0;
      cmd_row  = 1'b0;
      for (int i = 0; i < 16; i++) begin
        cmd_bank = cmd_bank || (grant[i] && same_bank[i][e]);
        cmd_row  = cmd_row  || (grant[i] && same_row[i][e]);
      end
      retire = grant[e] && grant_read && final_read[e];

      if (!rst_n) begin
        valid[e] <= 1'b0;
      end else if (insert && slot[e]) begin
        valid[e] <= 1'b1;
      end else if (retire) begin
        valid[e] <= 1'b0;
      end

      if (insert && slot[e]) begin
        started[e]      <= 1'b0;
        reading[e]      <= 1'b0;
        entry_offset[e] <= 3'd0;
        start_offset[e] <= 3'd0;
        hit[e]          <= new_hit;
        closed[e]       <= new_closed;
      end else begin
        if (grant[e] && (grant_read || grant_act)) begin
          started[e] <= 1'b1;
        end
        if (grant[e] && grant_read) begin
          reading[e]      <= 1'b1;
          entry_offset[e] <= next_offset[e];
        end else if (!reading[e]) begin
          entry_offset[e] <= first_offset[e];
          start_offset[e] <= first_offset[e];
        end
        if (preab || (grant_pre && cmd_bank)) begin
          hit[e]    <= 1'b0;
          closed[e] <= 1'b1;
        end else if (grant_act && cmd_bank) begin
          hit[e]    <= cmd_row;
          closed[e] <= 1'b0;
        end
      end
    end
  end

endmodule
