// Partial-sum memory and read-add-write loop

module psum #(
  parameter int LANES = 16,
  parameter int SLOT_BITS = (LANES == 8) ? 8 : 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 candidate_valid,
  input  logic                 issue_valid,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic [3:0]           issue_bag,
  input  logic                 issue_last_part,
  output logic                 issue_blocked,
  output logic                 multiply_enable,
  output logic                 add_enable,
  output logic [LANES*32-1:0]  addends,
  input  logic [LANES*32-1:0]  sums,
  output logic                 beat_written,
  output logic [3:0]           beat_written_bag,
  input  logic                 drain_request,
  input  logic [6:0]           drain_word,
  output logic                 drain_grant,
  output logic                 drain_data_valid,
  output logic [511:0]         drain_data,
  output logic                 busy
);

  localparam int PARTS = 16 / LANES;
  localparam int SLOTS = 128 * PARTS;
  localparam int STAGES = 5;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // Find the word of the candidate slot. With two parts, the low slot bit is
  // the part.
  logic [6:0] issue_word;

  assign issue_word = issue_slot[SLOT_BITS-1 -: 7];

  // Keep a written bit per slot. A beat into an unwritten slot adds to
  // negative zero, which leaves every product unchanged, instead of reading.
  logic [SLOTS-1:0] written;
  logic             candidate_read;
  logic             issue_read;

  assign candidate_read = candidate_valid && written[issue_slot];
  assign issue_read = issue_valid && written[issue_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (issue_valid) begin
        written[issue_slot] <= 1'b1;
      end
      if (drain_grant) begin
        written[PARTS*drain_word +: PARTS] <= '0;
      end
    end
  end

  // Carry each issue through stages 1 to 5, writing back in stage 5
  logic                 stage_valid [1:STAGES];
  logic [SLOT_BITS-1:0] stage_slot [1:STAGES];
  logic [3:0]           stage_bag [1:STAGES];
  logic                 stage_last_part [1:STAGES];
  logic                 read_1;
  logic                 read_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue_valid;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1] <= issue_slot;
    stage_bag[1] <= issue_bag;
    stage_last_part[1] <= issue_last_part;
    for (int s = 2; s <= STAGES; s++) begin
      stage_slot[s] <= stage_slot[s-1];
      stage_bag[s] <= stage_bag[s-1];
      stage_last_part[s] <= stage_last_part[s-1];
    end
    read_1 <= issue_read;
    read_2 <= read_1;
  end

  // Hold a slot until its write-back is done. The write in stage 5 is
  // included because a read of the word being written is undefined.
  always_comb begin
    issue_blocked = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      if (stage_valid[s] && (stage_slot[s] == issue_slot)) begin
        issue_blocked = 1'b1;
      end
    end
  end

  // Check that no word is read while an older write to it is pending
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        assert (!(issue_read && stage_valid[s] && (stage_slot[s] == issue_slot)))
          else $error("psum: slot %0d read with its write pending in stage %0d", issue_slot, s);
        assert (!(drain_grant && stage_valid[s] && (stage_slot[s][SLOT_BITS-1 -: 7] == drain_word)))
          else $error("psum: word %0d drained with its write pending in stage %0d", drain_word, s);
      end
    end
  end

  // Give the read port to the drain when the head beat needs no read. The
  // choice leaves out the loop hold, which keeps that compare off the
  // address select of the macros.
  assign drain_grant = drain_request && !candidate_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_data_valid <= 1'b0;
    end else begin
      drain_data_valid <= drain_grant;
    end
  end

  // Enable the macros, half of them for a part
  logic [7:0]   read_enable;
  logic [6:0]   read_word;
  logic [7:0]   write_enable;
  logic [6:0]   write_word;
  logic [511:0] read_data;
  logic [511:0] write_data;

  assign read_word = candidate_read ? issue_word : drain_word;
  assign write_word = stage_slot[STAGES][SLOT_BITS-1 -: 7];

  if (PARTS == 2) begin : g_enables_two_parts
    logic issue_part;
    logic write_part;

    assign issue_part = issue_slot[0];
    assign write_part = stage_slot[STAGES][0];
    assign read_enable = drain_grant ? 8'hff
                       : {{4{issue_read && issue_part}}, {4{issue_read && !issue_part}}};
    assign write_enable = {{4{stage_valid[STAGES] && write_part}},
                           {4{stage_valid[STAGES] && !write_part}}};
    assign write_data = {sums, sums};
  end else begin : g_enables_one_part
    assign read_enable = {8{issue_read || drain_grant}};
    assign write_enable = {8{stage_valid[STAGES]}};
    assign write_data = sums;
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    rf_1r1w_128x64 u_psum (
      .clk          (clk),
      .read_enable  (read_enable[m]),
      .read_address (read_word),
      .read_data    (read_data[64*m +: 64]),
      .write_enable (write_enable[m]),
      .write_address(write_word),
      .write_data   (write_data[64*m +: 64])
    );
  end

  assign drain_data = read_data;

  // Register the lanes' read data on a gated clock before it fans out
  logic         read_clk;
  logic [511:0] read_data_q;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_1),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= read_data;
  end

  // Select the addends in stage 2
  for (genvar i = 0; i < LANES; i++) begin : g_addend
    logic [31:0] stored;

    if (PARTS == 2) begin : g_two_parts
      assign stored = stage_slot[2][0] ? read_data_q[256 + 32*i +: 32] : read_data_q[32*i +: 32];
    end else begin : g_one_part
      assign stored = read_data_q[32*i +: 32];
    end

    assign addends[32*i +: 32] = read_2 ? stored : NEGATIVE_ZERO;
  end

  // Enable the lane clocks
  assign multiply_enable = stage_valid[1];
  assign add_enable = stage_valid[2] || stage_valid[3] || stage_valid[4];

  // Count a beat as written with its last part
  assign beat_written = stage_valid[STAGES] && stage_last_part[STAGES];
  assign beat_written_bag = stage_bag[STAGES];

  always_comb begin
    busy = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      busy = busy || stage_valid[s];
    end
  end

endmodule
