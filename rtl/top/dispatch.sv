// Dispatch of packets to the ranks

module dispatch (
  input  logic             clk,
  input  logic             reset_n,

  // Configuration
  input  logic             hold,
  input  logic             long_rows,

  // Staged packets
  input  logic             head_valid,
  input  logic [63:0]      head_packet,
  output logic             head_take,

  // Partition ix_ ports, through the hop registers
  input  logic [3:0]       rank_ready,
  output logic [3:0]       rank_valid,
  output logic [3:0][63:0] rank_data,

  // Closed bags, one event each, to reduce
  output logic             closed_valid,
  output logic [3:0]       closed_bag,
  input  logic [15:0]      bag_freed,

  output logic             bag_id_error,
  output logic             idle
);

  logic [3:0]       bag;
  logic             last;
  logic [3:0]       target;
  logic [3:0]       needed;
  logic             invalid_bag;
  logic             send;
  logic             drop;
  logic [15:0]      bag_select;
  logic [15:0]      open;
  logic [15:0]      busy;
  logic [63:0]      marker;

  // Decode the head packet
  assign bag = head_packet[63:60];
  assign last = head_packet[59];
  assign target = 4'b0001 << head_packet[28:27];
  assign needed = last ? 4'b1111 : target;
  assign bag_select = 16'd1 << bag;
  assign invalid_bag = long_rows && bag[3];

  // Send once every rank that takes a part has room, holding a bag still in flight
  assign send = head_valid && !hold && !invalid_bag && !busy[bag] && (needed & ~rank_ready) == 4'b0;
  assign drop = head_valid && !hold && invalid_bag;
  assign head_take = send || drop;

  // Row to its rank, bag-end marker to the others
  assign marker = {bag, 1'b1, 59'd0};

  always_ff @(posedge clk) begin
    if (!reset_n)
      rank_valid <= '0;
    else
      rank_valid <= send ? needed : 4'b0;
  end

  always_ff @(posedge clk) begin
    for (int rank = 0; rank < 4; rank++)
      rank_data[rank] <= target[rank] ? head_packet : marker;
  end

  // Track open and closed bags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= '0;
      busy <= '0;
      bag_id_error <= 1'b0;
    end else begin
      if (send && !last)
        open <= open | bag_select;
      else if (send)
        open <= open & ~bag_select;
      busy <= (busy & ~bag_freed) | (send && last ? bag_select : 16'd0);
      bag_id_error <= drop;
    end
  end

  // Report each closing from a register, since reduce keeps the order at
  // the far side of the die
  always_ff @(posedge clk) begin
    if (!reset_n)
      closed_valid <= 1'b0;
    else
      closed_valid <= send && last;
  end

  always_ff @(posedge clk)
    closed_bag <= bag;

  assign idle = open == 16'd0 && busy == 16'd0;

endmodule
