// Starvation cap, as a patch of the routed partition

// The patch reads the scheduler's existing signals and gives the ready
// registers their new next state. Each new ready term is the frozen one
// ANDed with the cap (Specification, Starvation cap): the frozen READ, ACT
// and PRE terms already carry every other condition, and the cap only
// adds !cap_hold, or started || !cap_hold for a READ. Each age bit comes
// in both polarities (pair_newer is !pair_older), as the netlist holds them.
module eco_a_patch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  valid,
  input  logic [119:0] pair_older,
  input  logic [119:0] pair_newer,
  input  logic [15:0]  started,
  input  logic [15:0]  grant,
  input  logic         read_issued,
  input  logic [15:0]  read_next,
  input  logic [15:0]  act_next,
  input  logic [15:0]  pre_next,
  output logic [15:0]  read_capped,
  output logic [15:0]  act_capped,
  output logic [15:0]  pre_capped
);

  function automatic int pair(input int i, input int j);
    return 15 * i - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  // Find the oldest row in the window
  logic [15:0] oldest_row;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [15:0] older_than_i;
      for (int j = 0; j < 16; j++) begin
        if (j < i) begin
          older_than_i[j] = pair_older[pair(j, i)];
        end else if (j > i) begin
          older_than_i[j] = pair_newer[pair(i, j)];
        end else begin
          older_than_i[j] = 1'b0;
        end
      end
      oldest_row[i] = !(|(valid & older_than_i));
    end
  end

  // Count READs since the oldest row's last command
  logic       oldest_served;
  logic [4:0] hit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_served <= 1'b0;
      hit_count     <= '0;
    end else begin
      oldest_served <= |(grant & oldest_row);
      if (oldest_served) begin
        hit_count <= '0;
      end else if (read_issued && !hit_count[4]) begin
        hit_count <= hit_count + 5'd1;
      end
    end
  end

  // Hold every row but the oldest once the count is full
  logic [15:0] cap_hold;

  assign cap_hold    = {16{hit_count[4]}} & ~oldest_row;
  assign read_capped = read_next & (started | ~cap_hold);
  assign act_capped  = act_next & ~cap_hold;
  assign pre_capped  = pre_next & ~cap_hold;

endmodule
