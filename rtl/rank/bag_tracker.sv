// Bag completion tracker

module bag_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_row_bursts,
  input  logic        row_accept,
  input  logic [3:0]  row_accept_bag,
  input  logic        marker_seen,
  input  logic [3:0]  marker_bag,
  input  logic        beat_written,
  input  logic [3:0]  beat_written_bag,
  input  logic        release_valid,
  input  logic [3:0]  release_bag,
  output logic [15:0] done,
  output logic [15:0] empty
);

  // Count two beats a burst
  logic [4:0] row_beats;

  assign row_beats = {cfg_row_bursts, 1'b0};

  // Track per bag the beats accepted but not yet written back, whether its
  // bag-end marker has passed and whether any of its rows came here. Nine
  // bits are enough because the window, the tags and the lanes together
  // hold fewer than 512 beats.
  for (genvar b = 0; b < 16; b++) begin : g_bag
    logic [8:0] pending;
    logic [8:0] pending_next;
    logic       closed;
    logic       closed_next;
    logic       has_rows;
    logic       has_rows_next;
    logic       accept_here;
    logic       written_here;
    logic       release_here;

    assign accept_here = row_accept && (row_accept_bag == 4'(b));
    assign written_here = beat_written && (beat_written_bag == 4'(b));
    assign release_here = release_valid && (release_bag == 4'(b));

    assign pending_next = pending + (accept_here ? 9'(row_beats) : 9'd0) - 9'(written_here);
    assign closed_next = !release_here && (closed || (marker_seen && (marker_bag == 4'(b))));
    assign has_rows_next = !release_here && (has_rows || accept_here);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
        closed <= 1'b0;
        has_rows <= 1'b0;
        done[b] <= 1'b0;
        empty[b] <= 1'b0;
      end else begin
        pending <= pending_next;
        closed <= closed_next;
        has_rows <= has_rows_next;
        done[b] <= closed_next && (pending_next == 9'd0);
        empty[b] <= closed_next && !has_rows_next;
      end
    end
  end

endmodule
