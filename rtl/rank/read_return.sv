// Read return buffer

module read_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rddata_valid,
  input  logic [255:0] rddata,
  input  logic         tag_push,
  input  logic [3:0]   tag_bag,
  input  logic [2:0]   tag_offset,
  input  logic [15:0]  tag_weight,
  output logic         tag_room,
  output logic         reads_outstanding,
  output logic         beat_valid,
  output logic [3:0]   beat_bag,
  output logic [2:0]   beat_offset,
  output logic         beat_half,
  output logic [15:0]  beat_weight,
  input  logic         beat_take,
  output logic [255:0] beat_data,
  output logic         buffer_empty,
  output logic [15:0]  dropped
);

  localparam int TAGS = 32;

  // Store tags in issue order
  logic [5:0]  tag_pointer;
  logic [3:0]  tag_bags [TAGS];
  logic [2:0]  tag_offsets [TAGS];
  logic [15:0] tag_weights [TAGS];

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_bags[tag_pointer[4:0]] <= tag_bag;
      tag_offsets[tag_pointer[4:0]] <= tag_offset;
      tag_weights[tag_pointer[4:0]] <= tag_weight;
    end
  end

  // Point at beats, with a wrap bit. Beat slot {tag, half} belongs to one
  // READ.
  logic [6:0] fill_pointer;
  logic [6:0] drain_pointer;
  logic       accept;
  logic       drop;

  assign accept = rddata_valid && reads_outstanding;
  assign drop = rddata_valid && !reads_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pointer <= '0;
      fill_pointer <= '0;
      drain_pointer <= '0;
    end else begin
      tag_pointer <= tag_pointer + 6'(tag_push);
      fill_pointer <= fill_pointer + 7'(accept);
      drain_pointer <= drain_pointer + 7'(beat_take);
    end
  end

  // Store 256 bits a beat across four macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    rf_1r1w_64x64 u_buffer (
      .clk          (clk),
      .read_enable  (beat_take),
      .read_address (drain_pointer[5:0]),
      .read_data    (beat_data[64*m +: 64]),
      .write_enable (accept),
      .write_address(fill_pointer[5:0]),
      .write_data   (rddata[64*m +: 64])
    );
  end

  // Offer the oldest beat to the lanes
  assign beat_valid = (drain_pointer != fill_pointer);
  assign beat_bag = tag_bags[drain_pointer[5:1]];
  assign beat_offset = tag_offsets[drain_pointer[5:1]];
  assign beat_half = drain_pointer[0];
  assign beat_weight = tag_weights[drain_pointer[5:1]];

  // Register tag room and outstanding reads from the updated pointers. A
  // tag frees once both of its beats have left for the lanes.
  logic [5:0] tag_pointer_next;
  logic [6:0] fill_pointer_next;
  logic [6:0] drain_pointer_next;
  logic [5:0] tags_held;

  assign tag_pointer_next = tag_pointer + 6'(tag_push);
  assign fill_pointer_next = fill_pointer + 7'(accept);
  assign drain_pointer_next = drain_pointer + 7'(beat_take);
  assign tags_held = tag_pointer_next - drain_pointer_next[6:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_room <= 1'b0;
      reads_outstanding <= 1'b0;
      buffer_empty <= 1'b1;
    end else begin
      tag_room <= (tags_held <= 6'(TAGS - 3));
      reads_outstanding <= (tag_pointer_next != fill_pointer_next[6:1]);
      buffer_empty <= (drain_pointer_next == fill_pointer_next);
    end
  end

  // Count untagged beats, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (drop && (dropped != 16'hffff)) begin
      dropped <= dropped + 16'd1;
    end
  end

endmodule
