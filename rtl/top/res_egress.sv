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
  // only while it is less than DEPTH ahead of the head.
  localparam int DEPTH = 16;

  logic [260:0]     entry [DEPTH];
  logic [DEPTH-1:0] full;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] emptied;
  logic [3:0]       head;
  logic             take;
  logic             pop;

  // Store each entry on its own gated clock, written only when it fills
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic         gated_clk;
    logic [260:0] stored;

    assign filled[index] = result_valid && result_position == 4'(index);
    assign emptied[index] = pop && head == 4'(index);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (filled[index]),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored <= {result_last, result_bag, result_data};

    assign entry[index] = stored;
  end

  // Move the head to the port register whenever that register is free
  assign head = position[3:0];
  assign take = !res_valid || res_ready;
  assign pop = take && full[head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full <= '0;
      position <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_bag <= '0;
    end else begin
      full <= (full & ~emptied) | filled;
      if (pop)
        position <= position + 6'd1;
      if (take)
        res_valid <= full[head];
      if (pop)
        {res_last, res_bag} <= entry[head][260:256];
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      res_data <= entry[head][255:0];
  end

endmodule
