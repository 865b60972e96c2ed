// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Sample both edges of the pin reset on the clock. Plain flops, with no
  // asynchronous clear, keep the assertion off the setup window of the
  // synchronous-reset logic that the output feeds.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  assign reset_out_n = stage2_n;

endmodule
