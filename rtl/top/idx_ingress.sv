// Host index stream ingress

module idx_ingress (
  input  logic         clk,
  input  logic         reset_n,

  // Host stream
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [255:0] idx_data,

  // Engine state
  input  logic         accept_enable,
  input  logic         stage_room,

  // Beat to staging
  output logic         beat_valid,
  output logic [255:0] beat_data
);

  logic taken;

  // Register the port at the pin
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= 1'b0;
      idx_ready <= 1'b0;
    end else begin
      taken <= idx_valid && idx_ready;
      idx_ready <= accept_enable && stage_room;
    end
  end

  always_ff @(posedge clk)
    beat_data <= idx_data;

  // Drop beats with no valid slot
  assign beat_valid = taken && (beat_data[58] || beat_data[122] || beat_data[186] || beat_data[250]);

endmodule
