// Pipeline registers on a long hop

module hop_register #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] stage;

  // Shift, clearing the stages on reset for control bits only
  always_ff @(posedge clk) begin
    if (RESET && !reset_n) begin
      stage <= '0;
    end else begin
      stage[0] <= data_in;
      for (int i = 1; i < DEPTH; i++)
        stage[i] <= stage[i-1];
    end
  end

  assign data_out = stage[DEPTH-1];

endmodule
