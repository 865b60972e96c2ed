// Result stream egress

module res_egress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // Result rows from reduce, each beat at its own position
  input  logic         result_valid,
  input  logic [255:0] result_data,
  input  logic         result_last,
  input  logic [3:0]   result_bag,
  input  logic [3:0]   result_position,
  output logic [5:0]   position,

  // Host stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_last,
  output logic [3:0]   res_bag
);

  // Reduce may finish the beats of one row while the last beats of the row
  // before are still due, so each beat is written at the position reduce
  // booked for it and leaves in position order. Reduce books a position
  // only while it is less than DEPTH ahead of the head, and DEPTH covers
  // its whole round trip from booking to the port, so the stream can run
  // at one beat a cycle.
  //
  // Entries are read in two registered steps to keep the 16-way select
  // off the port register. Position p sits in group p % 4, and each group
  // keeps its oldest beat in a front register. A group is read at most
  // every fourth cycle, so its front refills from its four entries in
  // time. A beat that arrives for an empty front goes straight into it,
  // which keeps the latency from reduce to the port at one cycle.
  localparam int DEPTH = 16;
  localparam int GROUPS = 4;
  localparam int SLOTS = DEPTH / GROUPS;

  logic [260:0]     entry [DEPTH];
  logic [DEPTH-1:0] full;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] emptied;
  logic [260:0]     result_word;

  logic [GROUPS-1:0]             front_valid;
  logic [GROUPS-1:0][260:0]      front;
  logic [GROUPS-1:0][SLOTS-1:0]  slot;
  logic [GROUPS-1:0]             front_bypass;
  logic [GROUPS-1:0]             front_load;
  logic [GROUPS-1:0][260:0]      front_next;
  logic [GROUPS-1:0]             head;
  logic [260:0]                  head_word;
  logic                          head_valid;
  logic                          take;
  logic                          pop;

  assign result_word = {result_last, result_bag, result_data};

  // Decode the write position
  for (genvar index = 0; index < DEPTH; index++) begin : gen_written
    assign written[index] = result_valid && result_position == 4'(index);
  end

  // Store each entry on its own gated clock, written only when its beat
  // cannot go straight to the front of its group
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic         gated_clk;
    logic [260:0] stored;

    assign filled[index] = written[index] && !front_bypass[index % GROUPS];

    clock_gate u_gate (
      .clk      (clk),
      .enable   (filled[index]),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored <= result_word;

    assign entry[index] = stored;
  end

  // Refill each empty front, from reduce or from the entry at its slot
  for (genvar group = 0; group < GROUPS; group++) begin : gen_front
    logic [SLOTS-1:0] group_written;
    logic [SLOTS-1:0] group_full;

    for (genvar index = 0; index < SLOTS; index++) begin : gen_slot
      assign group_written[index] = written[GROUPS * index + group];
      assign group_full[index] = full[GROUPS * index + group];
      assign emptied[GROUPS * index + group] = front_load[group] && slot[group][index];
    end

    assign front_bypass[group] = !front_valid[group] && (group_written & slot[group]) != '0;
    assign front_load[group] = !front_valid[group] && (group_full & slot[group]) != '0;

    // Select by registered state only. An entry is never full while its
    // beat arrives, so the two sources never meet.
    always_comb begin
      front_next[group] = front_bypass[group] ? result_word : '0;
      for (int index = 0; index < SLOTS; index++) begin
        if (slot[group][index] && group_full[index])
          front_next[group] = front_next[group] | entry[GROUPS * index + group];
      end
    end

    always_ff @(posedge clk) begin
      if (!front_valid[group])
        front[group] <= front_next[group];
    end
  end

  // Move the head front to the port register whenever that register is free
  always_comb begin
    head_word = '0;
    head_valid = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      if (head[group]) begin
        head_word = head_word | front[group];
        head_valid = head_valid | front_valid[group];
      end
    end
  end

  assign take = !res_valid || res_ready;
  assign pop = take && head_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full <= '0;
      front_valid <= '0;
      for (int group = 0; group < GROUPS; group++)
        slot[group] <= SLOTS'(1);
      head <= GROUPS'(1);
      position <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_bag <= '0;
    end else begin
      full <= (full & ~emptied) | filled;
      for (int group = 0; group < GROUPS; group++) begin
        if (pop && head[group]) begin
          front_valid[group] <= 1'b0;
          slot[group] <= {slot[group][SLOTS-2:0], slot[group][SLOTS-1]};
        end else if (front_bypass[group] || front_load[group]) begin
          front_valid[group] <= 1'b1;
        end
      end
      if (pop) begin
        head <= {head[GROUPS-2:0], head[GROUPS-1]};
        position <= position + 6'd1;
      end
      if (take)
        res_valid <= head_valid;
      if (pop)
        {res_last, res_bag} <= head_word[260:256];
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      res_data <= head_word[255:0];
  end

endmodule
