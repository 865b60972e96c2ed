// Index queue

module index_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        ix_valid,
  input  logic [63:0] ix_data,
  output logic        ix_ready,
  output logic        iq_valid,
  output logic [63:0] iq_data,
  input  logic        iq_take,
  output logic        queue_empty
);

  localparam int DEPTH = 512;
  localparam int AHEAD = 4;

  // Point at entries, with a wrap bit. Entry n lives in macro n[0] at word
  // n[8:1].
  logic [9:0] write_pointer;
  logic [9:0] written_pointer;
  logic [9:0] read_pointer;

  // Hold back an entry whose macro is being read
  logic [1:0]  pending_valid;
  logic [7:0]  pending_address [2];
  logic [63:0] pending_data [2];

  // Keep the head entries in a show-ahead buffer
  logic [63:0] ahead_data [AHEAD];
  logic [1:0]  ahead_write;
  logic [1:0]  ahead_read;
  logic [2:0]  ahead_count;
  logic        read_in_flight;
  logic        read_macro_q;

  // Read ahead while the buffer has room for every read in flight
  logic read;
  logic read_macro;

  assign read = (read_pointer != written_pointer) && ({1'b0, ahead_count} + {3'd0, read_in_flight} < 4'(AHEAD));
  assign read_macro = read_pointer[0];

  // Write arrivals at once, or one cycle later when their macro is being read
  logic arrival_macro;
  logic arrival_now;
  logic arrival_held;

  assign arrival_macro = write_pointer[0];
  assign arrival_now = ix_valid && !(read && (read_macro == arrival_macro));
  assign arrival_held = ix_valid && !arrival_now;

  // Drive the two macros
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [7:0]  macro_address [2];
  logic [63:0] macro_write_data [2];
  logic [63:0] macro_read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic read_here;
    logic arrival_here;

    assign read_here = read && (read_macro == 1'(m));
    assign arrival_here = arrival_now && (arrival_macro == 1'(m));
    assign macro_write[m] = pending_valid[m] || arrival_here;
    assign macro_enable[m] = read_here || macro_write[m];

    always_comb begin
      if (read_here) begin
        macro_address[m] = read_pointer[8:1];
      end else if (pending_valid[m]) begin
        macro_address[m] = pending_address[m];
      end else begin
        macro_address[m] = write_pointer[8:1];
      end
    end

    assign macro_write_data[m] = pending_valid[m] ? pending_data[m] : ix_data;

    sram_sp_256x64 u_sram (
      .clk       (clk),
      .enable    (macro_enable[m]),
      .write     (macro_write[m]),
      .address   (macro_address[m]),
      .write_data(macro_write_data[m]),
      .read_data (macro_read_data[m])
    );
  end

  // Count the writes done this cycle, which complete in entry order
  logic [1:0] writes_done;

  assign writes_done = 2'(pending_valid[0]) + 2'(pending_valid[1]) + 2'(arrival_now);

  // Update pointers and held entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      written_pointer <= '0;
      read_pointer <= '0;
      pending_valid <= '0;
    end else begin
      write_pointer <= write_pointer + 10'(ix_valid);
      written_pointer <= written_pointer + 10'(writes_done);
      read_pointer <= read_pointer + 10'(read);
      pending_valid[arrival_macro] <= arrival_held;
      pending_valid[!arrival_macro] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_held) begin
      pending_address[arrival_macro] <= write_pointer[8:1];
      pending_data[arrival_macro] <= ix_data;
    end
  end

  // Fill the show-ahead buffer from the macro read last cycle
  logic take;

  assign take = iq_take && (ahead_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      ahead_write <= '0;
      ahead_read <= '0;
      ahead_count <= '0;
    end else begin
      read_in_flight <= read;
      ahead_write <= ahead_write + 2'(read_in_flight);
      ahead_read <= ahead_read + 2'(take);
      ahead_count <= ahead_count + 3'(read_in_flight) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    read_macro_q <= read_macro;
    if (read_in_flight) begin
      ahead_data[ahead_write] <= macro_read_data[read_macro_q];
    end
  end

  assign iq_valid = (ahead_count != 3'd0);
  assign iq_data = ahead_data[ahead_read];

  // Derive flow control and status
  logic [9:0] stored_next;
  logic [2:0] ahead_next;

  assign stored_next = (write_pointer + 10'(ix_valid)) - (read_pointer + 10'(read));
  assign ahead_next = ahead_count + 3'(read_in_flight) - 3'(take);

  // Keep room for 8 transfers beyond the one in the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ix_ready <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      ix_ready <= enable && (stored_next <= 10'(DEPTH - 9));
      queue_empty <= (stored_next == 10'd0) && (ahead_next == 3'd0) && !read;
    end
  end

endmodule
