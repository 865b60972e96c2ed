// Behavioural model of the 128 x 64 register file

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:128-1];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // Read data is valid only in the cycle after a read. A read of the word
  // being written in the same cycle is undefined.
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in))
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 64'bx;
  end

endmodule
