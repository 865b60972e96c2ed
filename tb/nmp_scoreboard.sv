// Result scoreboard against the reference model

module nmp_scoreboard
  import nmp_bench_pkg::*;
  import nmp_model_pkg::*;
(
  input  logic          clk,
  input  logic          core_reset_n,
  input  logic          checking,
  input  logic [3:0]    row_bursts,

  input  logic          idx_valid,
  input  logic          idx_ready,
  input  logic [255:0]  idx_data,

  input  logic          res_valid,
  input  logic          res_ready,
  input  logic [255:0]  res_data,
  input  logic          res_last,
  input  logic [3:0]    res_bag,

  output int unsigned   bags_closed,
  output int unsigned   rows_compared,
  output int unsigned   rows_outstanding,
  output int unsigned   packets_dropped,
  output int unsigned   bags_open
);

  longint       cycle = 0;

  // Open bags by ID, and closed bags in closing order
  logic [63:0]  open_rows[16][$];
  int           closed_bag[$];
  int           closed_count[$];
  int           closed_bursts[$];
  logic [63:0]  closed_packets[$];

  // Result row being received
  logic [255:0] row_beats[$];
  int           row_bag = -1;

  int unsigned  closed_total = 0;
  int unsigned  compared_total = 0;
  int unsigned  dropped_total = 0;

  element_sum_t sums[256];

  initial begin
    bags_closed = 0;
    rows_compared = 0;
    rows_outstanding = 0;
    packets_dropped = 0;
    bags_open = 0;
  end

  function automatic void flush();
    for (int bag = 0; bag < 16; bag++) begin
      open_rows[bag].delete();
    end
    closed_bag.delete();
    closed_count.delete();
    closed_bursts.delete();
    closed_packets.delete();
    row_beats.delete();
    row_bag = -1;
  endfunction

  // Follow the packets that the engine takes
  function automatic void take_packet(logic [63:0] packet);
    int bag;
    bag = packet_bag(packet);
    if (row_bursts > 4'd4 && bag >= 8) begin
      dropped_total++;
      return;
    end
    open_rows[bag].push_back(packet);
    if (packet_last(packet)) begin
      closed_bag.push_back(bag);
      closed_count.push_back(open_rows[bag].size());
      closed_bursts.push_back(int'(row_bursts));
      for (int index = 0; index < open_rows[bag].size(); index++) begin
        closed_packets.push_back(open_rows[bag][index]);
      end
      open_rows[bag].delete();
      closed_total++;
    end
  endfunction

  function automatic string describe_packet(logic [63:0] packet);
    return $sformatf("weight %h rank %0d bg %0d ba %0d row %h col %0d", packet[57:42], packet[28:27],
                     packet[26:24], packet[23:22], packet[21:6], packet[5:0]);
  endfunction

  // Compare a finished result row with the oldest closed bag
  function automatic void compare_row();
    int           bag;
    int           count;
    int           bursts;
    int           elements;
    int           mismatches;
    logic [63:0]  packet;
    logic [15:0]  weight;
    logic [31:0]  result;
    int           burst;

    if (closed_bag.size() == 0) begin
      fail($sformatf("result row of bag %0d in cycle %0d with no closed bag waiting", row_bag, cycle));
      return;
    end
    bag = closed_bag.pop_front();
    count = closed_count.pop_front();
    bursts = closed_bursts.pop_front();
    elements = 32 * bursts;

    if (row_bag != bag) begin
      fail($sformatf("result row in cycle %0d is for bag %0d, the next closed bag is %0d", cycle, row_bag, bag));
    end
    if (row_beats.size() != 4 * bursts) begin
      fail($sformatf("result row of bag %0d has %0d beats, %0d expected", bag, row_beats.size(), 4 * bursts));
    end

    // sum the bag in exact arithmetic
    for (int element = 0; element < elements; element++) begin
      sums[element] = empty_sum();
    end
    for (int row = 0; row < count; row++) begin
      packet = closed_packets[row];
      weight = packet_weight(packet);
      for (int element = 0; element < elements; element++) begin
        burst = (int'(packet[5:0]) + element / 32) % 64;
        sums[element] = add_term(sums[element], weight,
                                 row_element(int'(packet[28:27]), int'(packet[26:24]), int'(packet[23:22]),
                                             int'(packet[21:6]), burst, element % 32));
      end
    end

    // check every element within the tolerance
    mismatches = 0;
    for (int element = 0; element < elements && element < 8 * row_beats.size(); element++) begin
      result = row_beats[element / 8][32 * (element % 8) +: 32];
      if (!result_matches(sums[element], result)) begin
        mismatches++;
        if (mismatches <= 4) begin
          $display("  bag %0d element %0d: result %h (%g), model %h (%g), %0d rows", bag, element, result,
                   fp32_to_real(result), expected_value(sums[element]),
                   fp32_to_real(expected_value(sums[element])), count);
        end
      end
    end
    if (mismatches != 0) begin
      for (int row = 0; row < count && row < 8; row++) begin
        $display("  row %0d: %s", row, describe_packet(closed_packets[row]));
      end
      fail($sformatf("result row of bag %0d in cycle %0d: %0d of %0d elements outside the tolerance", bag,
                     cycle, mismatches, elements));
    end
    for (int row = 0; row < count; row++) begin
      void'(closed_packets.pop_front());
    end
    compared_total++;
  endfunction

  always @(posedge clk) begin
    int open_count;

    if (!core_reset_n) begin
      flush();
    end else if (checking) begin
      // packets taken
      if (idx_valid && idx_ready) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (packet_valid(idx_data[64*slot +: 64])) begin
            take_packet(idx_data[64*slot +: 64]);
          end
        end
      end

      // result beats taken
      if (res_valid && res_ready) begin
        if (row_beats.size() == 0) begin
          row_bag = int'(res_bag);
        end else if (int'(res_bag) != row_bag) begin
          fail($sformatf("res_bag changed from %0d to %0d inside a row in cycle %0d", row_bag, res_bag, cycle));
        end
        row_beats.push_back(res_data);
        if (res_last) begin
          compare_row();
          row_beats.delete();
        end else if (closed_bursts.size() != 0 && row_beats.size() >= 4 * closed_bursts[0]) begin
          fail($sformatf("res_last missing on beat %0d of the row of bag %0d", row_beats.size() - 1, row_bag));
          compare_row();
          row_beats.delete();
        end
      end
    end

    open_count = 0;
    for (int bag = 0; bag < 16; bag++) begin
      if (open_rows[bag].size() != 0) begin
        open_count++;
      end
    end
    bags_closed <= closed_total;
    rows_compared <= compared_total;
    rows_outstanding <= closed_bag.size();
    packets_dropped <= dropped_total;
    bags_open <= open_count;
    cycle <= cycle + 1;
  end

endmodule
