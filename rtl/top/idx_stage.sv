// Index staging FIFO

module idx_stage (
  input  logic         clk,
  input  logic         reset_n,

  // Beats from ingress
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         room,

  // Packets to dispatch, slot 0 first
  output logic         head_valid,
  output logic [63:0]  head_packet,
  input  logic         head_take,

  output logic         empty
);

  logic [7:0]       write_pointer;
  logic [7:0]       read_pointer;
  logic [8:0]       count;
  logic             read;
  logic             read_returning;
  logic [3:0][63:0] read_data;
  logic [3:0][63:0] buffer;
  logic [3:0]       buffer_valid;
  logic [3:0]       head_slot;

  // Give writes priority, so that a host streaming every cycle sees ready
  // drop only when the FIFO is full. Reads use the cycles between, one beat
  // into the buffer once it has emptied.
  assign read = !beat_valid && count != 0 && buffer_valid == 4'b0 && !read_returning;

  // One packet lane per macro
  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    sram_sp_256x64 u_sram (
      .clk       (clk),
      .enable    (beat_valid || read),
      .write     (beat_valid),
      .address   (beat_valid ? write_pointer : read_pointer),
      .write_data(beat_data[64*slot +: 64]),
      .read_data (read_data[slot])
    );
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      read_returning <= 1'b0;
    end else begin
      if (beat_valid)
        write_pointer <= write_pointer + 8'd1;
      if (read)
        read_pointer <= read_pointer + 8'd1;
      count <= count + {8'd0, beat_valid} - {8'd0, read};
      read_returning <= read;
    end
  end

  // Keep room for the two beats already past the pin and one more
  assign room = count < 9'd254;

  // Load the buffer in the cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= '0;
    end else if (read_returning) begin
      for (int slot = 0; slot < 4; slot++)
        buffer_valid[slot] <= read_data[slot][58];
    end else if (head_take) begin
      buffer_valid <= buffer_valid & ~head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning)
      buffer <= read_data;
  end

  // Select the lowest valid slot
  always_comb begin
    head_slot = 4'b0000;
    head_packet = buffer[3];
    for (int slot = 3; slot >= 0; slot--) begin
      if (buffer_valid[slot]) begin
        head_slot = 4'b0001 << slot;
        head_packet = buffer[slot];
      end
    end
  end

  assign head_valid = buffer_valid != 4'b0;
  assign empty = count == 9'd0 && buffer_valid == 4'b0 && !read_returning;

endmodule
