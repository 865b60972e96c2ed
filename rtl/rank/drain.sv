// Partial-sum drain

module drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   cfg_row_bursts,
  input  logic         row_accept,
  input  logic [3:0]   row_accept_bag,
  input  logic         marker_seen,
  input  logic [3:0]   marker_bag,
  input  logic         beat_written,
  input  logic [3:0]   beat_written_bag,
  input  logic         pull_valid,
  input  logic [3:0]   pull_bag,
  input  logic         release_valid,
  input  logic [3:0]   release_bag,
  output logic [15:0]  ps_done,
  output logic [15:0]  ps_empty,
  output logic         read_request,
  output logic [6:0]   read_word,
  input  logic         read_grant,
  input  logic         read_data_valid,
  input  logic [511:0] read_data,
  output logic         urgent,
  input  logic         ps_ready,
  output logic         ps_valid,
  output logic [255:0] ps_data,
  output logic         ps_last
);

  localparam int WAIT_LIMIT = 8;

  // Track bag completion
  bag_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_row_bursts  (cfg_row_bursts),
    .row_accept      (row_accept),
    .row_accept_bag  (row_accept_bag),
    .marker_seen     (marker_seen),
    .marker_bag      (marker_bag),
    .beat_written    (beat_written),
    .beat_written_bag(beat_written_bag),
    .release_valid   (release_valid),
    .release_bag     (release_bag),
    .done            (ps_done),
    .empty           (ps_empty)
  );

  // Queue pulls in arrival order. Each bag is pulled once, so 16 entries
  // never overflow.
  logic [3:0] pull_queue [16];
  logic [4:0] pull_write;
  logic [4:0] pull_read;
  logic       pull_start;

  always_ff @(posedge clk) begin
    if (pull_valid) begin
      pull_queue[pull_write[3:0]] <= pull_bag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_write <= '0;
      pull_read <= '0;
    end else begin
      pull_write <= pull_write + 5'(pull_valid);
      pull_read <= pull_read + 5'(pull_start);
    end
  end

  // Walk the words of the pulled bag
  logic       active;
  logic [3:0] bag;
  logic [3:0] word;
  logic       long_rows;
  logic       last_word;

  assign long_rows = (cfg_row_bursts > 4'd4);
  assign last_word = (word == {3'(cfg_row_bursts - 4'd1), 1'b1});
  assign pull_start = !active && (pull_read != pull_write);
  assign read_word = long_rows ? {bag[2:0], word} : {bag, word[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (pull_start) begin
      active <= 1'b1;
    end else if (read_grant && last_word) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pull_start) begin
      bag <= pull_queue[pull_read[3:0]];
      word <= '0;
    end else if (read_grant) begin
      word <= word + 4'd1;
    end
  end

  // Hold two words and send each a half at a time
  logic         slot_full [2];
  logic         slot_last [2];
  logic [511:0] slot_data [2];
  logic         fill_slot;
  logic         send_slot;
  logic         send_half;
  logic         last_in_flight;
  logic [1:0]   slots_used;
  logic         send;

  assign slots_used = 2'(slot_full[0]) + 2'(slot_full[1]) + 2'(read_data_valid);
  assign read_request = active && (slots_used < 2'd2);
  assign send = ps_ready && slot_full[send_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full[0] <= 1'b0;
      slot_full[1] <= 1'b0;
      fill_slot <= 1'b0;
      send_slot <= 1'b0;
      send_half <= 1'b0;
    end else begin
      if (read_data_valid) begin
        slot_full[fill_slot] <= 1'b1;
        fill_slot <= !fill_slot;
      end
      if (send) begin
        send_half <= !send_half;
        if (send_half) begin
          slot_full[send_slot] <= 1'b0;
          send_slot <= !send_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    last_in_flight <= read_grant && last_word;
    if (read_data_valid) begin
      slot_last[fill_slot] <= last_in_flight;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (read_data_valid && (fill_slot == 1'(s))),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    logic [511:0] data_q;

    always_ff @(posedge slot_clk) begin
      data_q <= read_data;
    end

    assign slot_data[s] = data_q;
  end

  // Wait at most WAIT_LIMIT cycles for a free read cycle, then hold the
  // lanes for one
  logic [3:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      urgent <= 1'b0;
    end else begin
      if (!read_request || read_grant) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 4'd1;
      end
      urgent <= read_request && !read_grant && (wait_count >= 4'(WAIT_LIMIT - 1));
    end
  end

  // Register the stream outputs
  logic data_clk;

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (send),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ps_data <= send_half ? slot_data[send_slot][511:256] : slot_data[send_slot][255:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
      ps_last <= 1'b0;
    end else begin
      ps_valid <= send;
      ps_last <= send && send_half && slot_last[send_slot];
    end
  end

endmodule
