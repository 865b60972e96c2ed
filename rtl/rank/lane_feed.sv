// Lane feed

module lane_feed #(
  parameter int LANES = 16,
  parameter int SLOT_BITS = (LANES == 8) ? 8 : 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [3:0]             cfg_row_bursts,
  input  logic                   beat_valid,
  input  logic [3:0]             beat_bag,
  input  logic [2:0]             beat_offset,
  input  logic                   beat_half,
  input  logic [15:0]            beat_weight,
  output logic                   beat_take,
  input  logic [255:0]           beat_data,
  output logic                   candidate_valid,
  output logic                   issue_valid,
  output logic [SLOT_BITS-1:0]   issue_slot,
  output logic [3:0]             issue_bag,
  output logic                   issue_last_part,
  input  logic                   issue_blocked,
  input  logic                   drain_urgent,
  output logic [LANES*16-1:0]    op_elements,
  output logic [15:0]            op_weight,
  output logic                   busy
);

  localparam int PARTS = 16 / LANES;

  // Find the partial-sum word of a beat
  logic       long_rows;
  logic [6:0] beat_word;

  assign long_rows = (cfg_row_bursts > 4'd4);
  assign beat_word = long_rows ? {beat_bag[2:0], beat_offset, beat_half}
                               : {beat_bag, beat_offset[1:0], beat_half};

  // Keep two beat entries. An entry is claimed when its beat is taken from
  // the return buffer, and its data lands in the next cycle.
  logic         entry_valid [2];
  logic         entry_landed [2];
  logic [6:0]   entry_word [2];
  logic [3:0]   entry_bag [2];
  logic [15:0]  entry_weight [2];
  logic [255:0] entry_data [2];
  logic         fill_entry;
  logic         head_entry;
  logic         landing;
  logic         landing_entry;

  // Issue the head beat, one part a cycle
  logic       head_ready;
  logic       issue;
  logic       head_done;
  logic       part;
  logic [6:0] head_word;

  assign head_ready = entry_valid[head_entry] && entry_landed[head_entry];
  assign head_word = entry_word[head_entry];

  if (PARTS == 2) begin : g_two_parts
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part <= 1'b0;
      end else if (issue) begin
        part <= !part;
      end
    end
    assign issue_slot = {head_word, part};
    assign issue_last_part = part;
  end else begin : g_one_part
    assign part = 1'b0;
    assign issue_slot = head_word;
    assign issue_last_part = 1'b1;
  end

  // Hold a beat whose word is still in the read-add-write loop, and give the
  // read port to the drain for one cycle when it has waited its limit
  assign candidate_valid = head_ready && !drain_urgent;
  assign issue = candidate_valid && !issue_blocked;
  assign head_done = issue && issue_last_part;
  assign issue_valid = issue;
  assign issue_bag = entry_bag[head_entry];

  // Take a beat when an entry is free or frees this cycle
  logic both_valid;

  assign both_valid = entry_valid[0] && entry_valid[1];
  assign beat_take = beat_valid && (!both_valid || head_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      entry_landed[0] <= 1'b0;
      entry_landed[1] <= 1'b0;
      fill_entry <= 1'b0;
      head_entry <= 1'b0;
      landing <= 1'b0;
    end else begin
      if (head_done) begin
        entry_valid[head_entry] <= 1'b0;
        entry_landed[head_entry] <= 1'b0;
        head_entry <= !head_entry;
      end
      if (beat_take) begin
        entry_valid[fill_entry] <= 1'b1;
        fill_entry <= !fill_entry;
      end
      if (landing) begin
        entry_landed[landing_entry] <= 1'b1;
      end
      landing <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    landing_entry <= fill_entry;
    if (beat_take) begin
      entry_word[fill_entry] <= beat_word;
      entry_bag[fill_entry] <= beat_bag;
      entry_weight[fill_entry] <= beat_weight;
    end
  end

  // Land beat data on a gated clock per entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic data_clk;

    clock_gate u_data_gate (
      .clk      (clk),
      .enable   (landing && (landing_entry == 1'(e))),
      .test_mode(test_mode),
      .gated_clk(data_clk)
    );

    logic [255:0] data_q;

    always_ff @(posedge data_clk) begin
      data_q <= beat_data;
    end

    assign entry_data[e] = data_q;
  end

  // Register the issued elements and weight for the lanes
  logic         op_clk;
  logic [255:0] head_data;

  assign head_data = entry_data[head_entry];

  clock_gate u_op_gate (
    .clk      (clk),
    .enable   (issue),
    .test_mode(test_mode),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_elements <= head_data[LANES*16*part +: LANES*16];
    op_weight <= entry_weight[head_entry];
  end

  assign busy = entry_valid[0] || entry_valid[1];

endmodule
