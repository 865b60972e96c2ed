// Result stream egress

module res_egress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // Result rows from reduce
  input  logic         result_valid,
  input  logic [255:0] result_data,
  input  logic         result_last,
  input  logic [3:0]   result_bag,
  output logic [4:0]   free,

  // Host stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_last,
  output logic [3:0]   res_bag
);

  // Sixteen entries hold the 8 beats that the ps_ round trip may still
  // bring and the 6 in the reduce pipeline, so a last partial streams at
  // full rate while the host takes every beat.
  localparam int DEPTH = 16;

  logic [260:0]            entry [DEPTH];
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [4:0]              count;
  logic                    take;
  logic                    pop;

  // Store each entry on its own gated clock, written only when it fills
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic         gated_clk;
    logic [260:0] stored;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (result_valid && write_pointer == 4'(index)),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored <= {result_last, result_bag, result_data};

    assign entry[index] = stored;
  end

  // Move the head to the port register whenever that register is free
  assign take = !res_valid || res_ready;
  assign pop = take && count != 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_bag <= '0;
    end else begin
      if (result_valid)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      count <= count + {4'd0, result_valid} - {4'd0, pop};
      if (take)
        res_valid <= count != 5'd0;
      if (pop)
        {res_last, res_bag} <= entry[read_pointer][260:256];
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      res_data <= entry[read_pointer][255:0];
  end

  assign free = 5'(DEPTH) - count;

endmodule
