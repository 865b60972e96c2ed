// Cross-rank reduction of partial sums

module reduce (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              long_rows,

  // Closed bags in order, from dispatch
  input  logic              closed_valid,
  input  logic [3:0]        closed_bag,
  output logic              closed_take,
  output logic [15:0]       bag_freed,

  // Partition ps_ ports, through the hop registers
  input  logic [3:0][15:0]  rank_done,
  input  logic [3:0][15:0]  rank_empty,
  input  logic [3:0]        rank_valid,
  input  logic [3:0][255:0] rank_data,
  input  logic [3:0]        rank_last,
  output logic [3:0]        pull_valid,
  output logic [3:0]        pull_bag,
  output logic              release_valid,
  output logic [3:0]        release_bag,
  output logic              partial_ready,

  // Result rows
  input  logic [4:0]        egress_free,
  output logic              result_valid,
  output logic [255:0]      result_data,
  output logic              result_last,
  output logic [3:0]        result_bag
);

  // Bag being reduced
  logic         active;
  logic [3:0]   bag;
  logic [2:0]   slot;
  logic [3:0]   rank_select;
  logic [3:0]   remaining;
  logic         first_partial;
  logic         final_partial;
  logic [4:0]   beat;
  logic [15:0]  releasing;

  // Arriving beat
  logic         beat_valid;
  logic         beat_end;
  logic [255:0] beat_data;
  logic [6:0]   beat_address;

  // Bag at the head of the close order
  logic [3:0]   head_done;
  logic [3:0]   head_filled;
  logic [3:0]   head_first;
  logic         start;
  logic         advance;
  logic [3:0]   next_rank;
  logic [15:0]  done_any;

  // Pipeline
  logic         stage1_valid;
  logic         stage1_first;
  logic         stage1_final;
  logic         stage1_end;
  logic [6:0]   stage1_address;
  logic [3:0]   stage1_bag;
  logic [255:0] stage1_data;
  logic [255:0] read_data;
  logic [255:0] operand_partial;
  logic [255:0] operand_sum;
  logic [255:0] sum;
  logic [4:2]   stage_valid;
  logic [4:2]   stage_final;
  logic [4:2]   stage_end;
  logic [4:2][6:0] stage_address;
  logic [4:2][3:0] stage_bag;
  logic         stage5_valid;
  logic         stage5_final;
  logic         stage5_end;
  logic [6:0]   stage5_address;
  logic [3:0]   stage5_bag;
  logic [2:0]   in_pipe;

  // Select the rank being pulled
  always_comb begin
    beat_data = '0;
    for (int rank = 0; rank < 4; rank++) begin
      if (rank_select[rank])
        beat_data = beat_data | rank_data[rank];
    end
  end

  assign beat_valid = active && (rank_valid & rank_select) != 4'b0;
  assign beat_end = active && (rank_valid & rank_last & rank_select) != 4'b0;
  assign beat_address = long_rows ? {slot[1:0], beat} : {slot, beat[3:0]};

  // Allocate the next slot once every rank has finished the bag
  for (genvar rank = 0; rank < 4; rank++) begin : gen_head
    assign head_done[rank] = rank_done[rank][closed_bag];
    assign head_filled[rank] = !rank_empty[rank][closed_bag];
  end

  assign head_first = head_filled & (~head_filled + 4'd1);
  assign start = closed_valid && head_done == 4'b1111 && (!active || (beat_end && final_partial));
  assign advance = beat_end && !final_partial;
  assign next_rank = remaining & (~remaining + 4'd1);
  assign closed_take = start;

  // Pull one rank at a time, skipping empty ones
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      slot <= '0;
      beat <= '0;
      pull_valid <= '0;
      release_valid <= 1'b0;
    end else begin
      pull_valid <= start ? head_first : advance ? next_rank : 4'b0;
      release_valid <= beat_end && final_partial;
      if (start) begin
        active <= 1'b1;
        slot <= slot + 3'd1;
      end else if (beat_end && final_partial) begin
        active <= 1'b0;
      end
      if (beat_end)
        beat <= '0;
      else if (beat_valid)
        beat <= beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    pull_bag <= start ? closed_bag : bag;
    release_bag <= bag;
    if (start) begin
      bag <= closed_bag;
      rank_select <= head_first;
      remaining <= head_filled & ~head_first;
      first_partial <= 1'b1;
      final_partial <= (head_filled & ~head_first) == 4'b0;
    end else if (advance) begin
      rank_select <= next_rank;
      remaining <= remaining & ~next_rank;
      first_partial <= 1'b0;
      final_partial <= (remaining & ~next_rank) == 4'b0;
    end
  end

  // Free a bag ID once every partition has dropped ps_done after the release
  for (genvar index = 0; index < 16; index++) begin : gen_done_any
    assign done_any[index] = rank_done[0][index] || rank_done[1][index] ||
                             rank_done[2][index] || rank_done[3][index];
  end

  assign bag_freed = releasing & ~done_any;

  always_ff @(posedge clk) begin
    if (!reset_n)
      releasing <= '0;
    else
      releasing <= (releasing & ~bag_freed) | (beat_end && final_partial ? 16'd1 << bag : 16'd0);
  end

  // Result buffer, 256 bits by 128. A word is read at arrival and written
  // five cycles later. The next partial's beat for the same word comes at
  // least one whole partial later, so the loop needs no bypass.
  for (genvar part = 0; part < 4; part++) begin : gen_result
    rf_1r1w_128x64 u_buffer (
      .clk          (clk),
      .read_enable  (beat_valid && !first_partial),
      .read_address (beat_address),
      .read_data    (read_data[64*part +: 64]),
      .write_enable (stage5_valid && !stage5_final),
      .write_address(stage5_address),
      .write_data   (sum[64*part +: 64])
    );
  end

  // Stage 1: beat and result word
  always_ff @(posedge clk) begin
    if (!reset_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    stage1_data <= beat_data;
    stage1_first <= first_partial;
    stage1_final <= final_partial;
    stage1_end <= beat_end;
    stage1_address <= beat_address;
    stage1_bag <= bag;
  end

  // Stage 2: operands. The first partial adds to -0, which leaves every
  // value unchanged, so that it is written without a read.
  always_ff @(posedge clk) begin
    operand_partial <= stage1_data;
    operand_sum <= stage1_first ? {8{32'h8000_0000}} : read_data;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    fp32_add u_add (
      .clk(clk),
      .a  (operand_partial[32*lane +: 32]),
      .b  (operand_sum[32*lane +: 32]),
      .sum(sum[32*lane +: 32])
    );
  end

  // Stages 2 to 5: the adder's three cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage5_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:2], stage1_valid};
      stage5_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_final <= {stage_final[3:2], stage1_final};
    stage_end <= {stage_end[3:2], stage1_end};
    stage_address <= {stage_address[3:2], stage1_address};
    stage_bag <= {stage_bag[3:2], stage1_bag};
    stage5_final <= stage_final[4];
    stage5_end <= stage_end[4];
    stage5_address <= stage_address[4];
    stage5_bag <= stage_bag[4];
  end

  // Stage 5: sum back to the slot, or the last partial's sum to egress
  assign result_valid = stage5_valid && stage5_final;
  assign result_data = sum;
  assign result_last = stage5_end;
  assign result_bag = stage5_bag;

  // Permit partials while egress has room for the beats in the pipeline and
  // the 8 that the ps_ round trip may still bring
  assign in_pipe = 3'(beat_valid) + 3'(stage1_valid) + 3'(stage_valid[2]) + 3'(stage_valid[3]) +
                   3'(stage_valid[4]) + 3'(stage5_valid);

  always_ff @(posedge clk) begin
    if (!reset_n)
      partial_ready <= 1'b0;
    else
      partial_ready <= egress_free >= 5'd8 + {2'd0, in_pipe};
  end

endmodule
