// Cross-rank reduction of partial sums

module reduce #(
  parameter int ROUND_TRIP = 7
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [3:0]        row_bursts,

  // Closed bags, one event each, from dispatch
  input  logic              close_valid,
  input  logic [3:0]        close_bag,
  output logic [15:0]       bag_freed,

  // Partition ps_ ports, through the hop registers
  input  logic [3:0][15:0]  rank_done,
  input  logic [3:0][15:0]  rank_empty,
  input  logic [3:0]        rank_valid,
  input  logic [3:0][255:0] rank_data,
  input  logic [3:0]        rank_last,
  output logic [3:0]        pull_valid,
  output logic [3:0]        pull_bag,
  output logic              release_valid,
  output logic [3:0]        release_bag,
  output logic [3:0]        partial_ready,

  // Result rows, each beat at its own egress position
  input  logic [5:0]        egress_position,
  output logic              result_valid,
  output logic [255:0]      result_data,
  output logic              result_last,
  output logic [3:0]        result_bag,
  output logic [3:0]        result_position
);

  // A ready bit raised in cycle g brings at most one beat, in cycle
  // g + ROUND_TRIP exactly. Every decision below books the buffer ports and
  // the egress position of that beat in advance, so beats from different
  // ranks never need a skid buffer. A read must come after the write five
  // cycles behind its grant, hence the lower bound.
  localparam int REACH = ROUND_TRIP - 1;

  if (ROUND_TRIP < 5) begin : gen_check
    $error("reduce: ROUND_TRIP below 5");
  end

  // Closed bags in order
  logic [15:0][3:0] closed_order;
  logic [3:0]       closed_write;
  logic [3:0]       closed_read;
  logic [4:0]       closed_count;
  logic             closed_valid;
  logic [3:0]       closed_bag;
  logic             closed_take;

  // Row length
  logic [5:0]   length;
  logic [5:0]   final_index;
  logic         long_rows;

  // Bags in flight, oldest at bag_head
  logic [1:0]       bag_valid;
  logic [1:0][3:0]  bag_id;
  logic [1:0][3:0]  bag_pending;
  logic [1:0][3:0]  bag_first;
  logic [1:0][3:0]  bag_rest;
  logic [1:0][1:0]  bag_order;
  logic [1:0]       bag_shared;
  logic [1:0]       bag_first_done;
  logic [1:0]       bag_rest_started;
  logic             bag_head;
  logic             bag_target;
  logic [1:0]       bag_valid_next;
  logic [1:0][3:0]  bag_cleared;
  logic [1:0]       order_start;
  logic [1:0]       order_last;

  // Bag at the head of the close order
  logic [3:0]   head_done;
  logic [3:0]   head_filled;
  logic         head_shared;
  logic [3:0]   head_first;
  logic         start;
  logic         finish;
  logic [15:0]  done_any;
  logic [15:0]  releasing;
  logic [15:0]  freeing;

  // First partial of a bag, copied into its slot
  logic         copy_valid;
  logic         copy_bag;
  logic [3:0]   copy_rank;
  logic [5:0]   copy_count;
  logic [5:0]   copy_claimed;
  logic         copy_source;
  logic         copy_load;
  logic         copy_owner;
  logic         copy_grant;
  logic         copy_fail;
  logic         copy_retire;

  // Other partials, added to the slot
  logic [1:0]       add_valid;
  logic [1:0]       add_bag;
  logic [1:0][3:0]  add_rank;
  logic [1:0]       add_reads;
  logic [1:0]       add_writes;
  logic [1:0]       add_lead;
  logic [1:0][5:0]  add_base;
  logic [1:0][5:0]  add_count;
  logic [1:0][5:0]  add_claimed;
  logic [1:0][5:0]  add_mark;
  logic [1:0][5:0]  add_claimed_up;
  logic [1:0][5:0]  add_claimed_down;
  logic [1:0][5:0]  add_mark_up;
  logic [1:0][5:0]  add_mark_down;
  logic [1:0]       add_room;
  logic [1:0]       add_order;
  logic             add_head;
  logic             add_target;
  logic             add_source;
  logic             add_load;
  logic [3:0]       add_load_rank;
  logic             add_load_last;
  logic [1:0]       add_valid_next;
  logic [1:0]       add_eligible;
  logic [1:0]       add_grant;
  logic [1:0]       add_fail;
  logic [1:0]       add_arrived;
  logic [1:0]       add_retire;
  logic [5:0]       egress_next;

  // Grants in flight, oldest at index REACH
  logic [REACH:0]      add_flight;
  logic [REACH:0]      add_flight_tag;
  logic [REACH:0][3:0] add_flight_rank;
  logic [REACH:0]      copy_flight;
  logic [REACH:0][3:0] copy_flight_rank;

  // Arriving beats
  logic         add_arrive;
  logic         add_tag;
  logic [3:0]   add_select;
  logic [255:0] add_data;
  logic         add_end;
  logic [6:0]   read_address;
  logic         copy_arrive;
  logic [3:0]   copy_select;
  logic [255:0] copy_data;

  // Copy write
  logic         copy_write;
  logic [6:0]   copy_address;
  logic [255:0] copy_word;

  // Add pipeline
  logic         stage1_valid;
  logic         stage1_reads;
  logic         stage1_writes;
  logic         stage1_end;
  logic [6:0]   stage1_address;
  logic [3:0]   stage1_bag;
  logic [3:0]   stage1_position;
  logic [255:0] stage1_data;
  logic [255:0] read_data;
  logic [255:0] operand_partial;
  logic [255:0] operand_sum;
  logic [255:0] sum;
  logic [4:2]      stage_valid;
  logic [4:2]      stage_writes;
  logic [4:2]      stage_end;
  logic [4:2][6:0] stage_address;
  logic [4:2][3:0] stage_bag;
  logic [4:2][3:0] stage_position;
  logic         stage5_valid;
  logic         stage5_writes;
  logic         stage5_end;
  logic [6:0]   stage5_address;
  logic [3:0]   stage5_bag;
  logic [3:0]   stage5_position;

  // First set rank at or after start, cyclically
  function automatic logic [3:0] pick_rank(input logic [3:0] mask, input logic [1:0] from);
    logic [3:0] picked;
    picked = '0;
    for (int step = 3; step >= 0; step--) begin
      if (mask[from + 2'(step)])
        picked = 4'b0001 << (from + 2'(step));
    end
    return picked;
  endfunction

  // Last set rank before start, cyclically
  function automatic logic [1:0] last_rank(input logic [3:0] mask, input logic [1:0] from);
    logic [1:0] found;
    found = from - 2'd1;
    for (int step = 0; step < 4; step++) begin
      if (mask[from + 2'(step)])
        found = from + 2'(step);
    end
    return found;
  endfunction

  // Result buffer word of a beat: slot by bag entry, 16 or 32 words a slot
  function automatic logic [6:0] word_address(input logic entry, input logic [4:0] word, input logic long);
    return long ? {1'b0, entry, word} : {2'b00, entry, word[3:0]};
  endfunction

  // Keep the order of closing. Dispatch holds a bag ID until it is freed,
  // so at most 16 bags wait here.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closed_write <= '0;
      closed_read <= '0;
      closed_count <= '0;
    end else begin
      if (close_valid)
        closed_write <= closed_write + 4'd1;
      if (closed_take)
        closed_read <= closed_read + 4'd1;
      closed_count <= closed_count + {4'd0, close_valid} - {4'd0, closed_take};
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid)
      closed_order[closed_write] <= close_bag;
  end

  // Keep the head of the close order in a register of its own
  // Read through the array, the head fed two 16-way selects in a row on the
  // way to order_start, 37 cell levels that repair could not meet. Both
  // candidates for the next head are read ahead of the take, and a bag
  // written into the head's place is passed straight through.
  logic [3:0] closed_read_next;
  logic [3:0] closed_head;

  assign closed_read_next = closed_read + 4'd1;

  always_ff @(posedge clk) begin
    if (close_valid && closed_write == (closed_take ? closed_read_next : closed_read))
      closed_head <= close_bag;
    else if (closed_take)
      closed_head <= closed_order[closed_read_next];
  end

  assign closed_valid = closed_count != 5'd0;
  assign closed_bag = closed_head;

  assign length = {row_bursts, 2'b00};
  assign final_index = length - 6'd1;
  assign long_rows = row_bursts > 4'd4;

  // Start the next bag once every rank has finished it
  for (genvar rank = 0; rank < 4; rank++) begin : gen_head
    assign head_done[rank] = rank_done[rank][closed_bag];
    assign head_filled[rank] = !rank_empty[rank][closed_bag];
  end

  assign head_shared = (head_filled & (head_filled - 4'd1)) != 4'd0;
  assign head_first = head_shared ? pick_rank(head_filled, order_start) : 4'd0;
  assign bag_target = bag_valid[bag_head] ? !bag_head : bag_head;
  assign start = closed_valid && head_done == 4'b1111 && !bag_valid[bag_target];
  assign closed_take = start;
  assign order_last = last_rank(head_filled, order_start);

  // Finish the oldest bag once all its partials are taken
  assign finish = bag_valid[bag_head] && bag_pending[bag_head] == 4'd0;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      bag_cleared[entry] = '0;
      if (copy_retire && copy_bag == 1'(entry))
        bag_cleared[entry] = bag_cleared[entry] | copy_rank;
      for (int index = 0; index < 2; index++) begin
        if (add_retire[index] && add_bag[index] == 1'(entry))
          bag_cleared[entry] = bag_cleared[entry] | add_rank[index];
      end
    end
    bag_valid_next = bag_valid;
    if (finish)
      bag_valid_next[bag_head] = 1'b0;
    if (start)
      bag_valid_next[bag_target] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bag_valid <= '0;
      bag_head <= 1'b0;
      order_start <= '0;
      pull_valid <= '0;
      release_valid <= 1'b0;
    end else begin
      bag_valid <= bag_valid_next;
      bag_head <= bag_valid_next[bag_head] ? bag_head : !bag_head;
      if (start)
        order_start <= order_last + 2'd1;
      pull_valid <= start ? head_filled : 4'd0;
      release_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    pull_bag <= closed_bag;
    release_bag <= bag_id[bag_head];
    for (int entry = 0; entry < 2; entry++) begin
      if (start && bag_target == 1'(entry)) begin
        bag_id[entry] <= closed_bag;
        bag_pending[entry] <= head_filled;
        bag_first[entry] <= head_first;
        bag_rest[entry] <= head_filled & ~head_first;
        bag_order[entry] <= order_start;
        bag_shared[entry] <= head_shared;
        bag_first_done[entry] <= !head_shared;
        bag_rest_started[entry] <= 1'b0;
      end else begin
        bag_pending[entry] <= bag_pending[entry] & ~bag_cleared[entry];
        if (copy_load && copy_source == 1'(entry))
          bag_first[entry] <= '0;
        if (add_load && add_source == 1'(entry)) begin
          bag_rest[entry] <= bag_rest[entry] & ~add_load_rank;
          bag_rest_started[entry] <= 1'b1;
        end
        if (copy_retire && copy_bag == 1'(entry))
          bag_first_done[entry] <= 1'b1;
      end
    end
  end

  // Free a bag ID once every partition has dropped ps_done after the release
  for (genvar index = 0; index < 16; index++) begin : gen_done_any
    assign done_any[index] = rank_done[0][index] || rank_done[1][index] ||
                             rank_done[2][index] || rank_done[3][index];
  end

  // Send the freed IDs from a register, since dispatch is at the far side
  // of the die
  assign freeing = releasing & ~done_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      releasing <= '0;
      bag_freed <= '0;
    end else begin
      releasing <= (releasing & ~freeing) | (finish ? 16'd1 << bag_id[bag_head] : 16'd0);
      bag_freed <= freeing;
    end
  end

  // Load the first partial of the oldest bag that has one
  assign copy_source = bag_valid[bag_head] && bag_first[bag_head] != 4'd0 ? bag_head : !bag_head;
  assign copy_load = !copy_valid && bag_valid[copy_source] && bag_first[copy_source] != 4'd0;

  // Load the other partials in bag order
  assign add_target = add_valid[add_head] ? !add_head : add_head;
  assign add_source = bag_valid[bag_head] && bag_rest[bag_head] != 4'd0 ? bag_head : !bag_head;
  assign add_load = !add_valid[add_target] && bag_valid[add_source] && bag_rest[add_source] != 4'd0;
  assign add_load_rank = pick_rank(bag_rest[add_source], bag_order[add_source]);
  assign add_load_last = (bag_rest[add_source] & ~add_load_rank) == 4'd0;

  // Grant a rank only to its oldest pulled partial, since a partition sends
  // its partials in pull order
  assign copy_owner = copy_bag == bag_head || (bag_pending[bag_head] & copy_rank) == 4'd0;

  // Copy while no added beat writes the buffer in the same cycle. An added
  // beat writes five cycles after it arrives and a copied beat one cycle
  // after, so a copy grant must not follow an add grant for a middle
  // partial by exactly four cycles.
  assign copy_grant = copy_valid && copy_claimed < length && copy_owner &&
                      !(add_flight[3] && add_writes[add_flight_tag[3]]);

  // Add while every word to be read has been written by the partial before
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (!add_reads[index] || (add_lead[index] && bag_first_done[add_bag[index]]))
        add_order[index] = 1'b1;
      else if (add_lead[index])
        add_order[index] = copy_valid && copy_bag == add_bag[index] && add_claimed[index] < copy_count;
      else if (1'(index) != add_head && add_valid[add_head] && add_bag[add_head] == add_bag[index])
        add_order[index] = add_claimed[index] < add_count[add_head];
      else
        add_order[index] = 1'b1;

      add_eligible[index] = add_valid[index] && add_claimed[index] < length && add_order[index] &&
                            (add_writes[index] || add_room[index]) &&
                            (add_bag[index] == bag_head || (bag_pending[bag_head] & add_rank[index]) == 4'd0);
    end
    add_grant = '0;
    if (add_eligible[add_head])
      add_grant[add_head] = 1'b1;
    else if (add_eligible[!add_head])
      add_grant[!add_head] = 1'b1;
  end

  // Track grants until their beats are due
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_ready <= '0;
      add_flight <= '0;
      add_flight_rank <= '0;
      copy_flight <= '0;
      copy_flight_rank <= '0;
    end else begin
      partial_ready <= (add_grant[0] ? add_rank[0] : 4'd0) | (add_grant[1] ? add_rank[1] : 4'd0) |
                       (copy_grant ? copy_rank : 4'd0);
      add_flight <= {add_flight[REACH-1:0], add_grant != 2'd0};
      add_flight_rank <= {add_flight_rank[REACH-1:0], add_grant[1] ? add_rank[1] : add_grant[0] ? add_rank[0] : 4'd0};
      copy_flight <= {copy_flight[REACH-1:0], copy_grant};
      copy_flight_rank <= {copy_flight_rank[REACH-1:0], copy_grant ? copy_rank : 4'd0};
    end
  end

  always_ff @(posedge clk)
    add_flight_tag <= {add_flight_tag[REACH-1:0], add_grant[1]};

  // Take the beats that the grants brought
  assign add_select = rank_valid & add_flight_rank[REACH];
  assign add_arrive = add_select != 4'd0;
  assign add_tag = add_flight_tag[REACH];
  assign add_end = (rank_last & add_select) != 4'd0;
  assign copy_select = rank_valid & copy_flight_rank[REACH];
  assign copy_arrive = copy_select != 4'd0;

  always_comb begin
    add_data = '0;
    copy_data = '0;
    for (int rank = 0; rank < 4; rank++) begin
      if (add_select[rank])
        add_data = add_data | rank_data[rank];
      if (copy_select[rank])
        copy_data = copy_data | rank_data[rank];
    end
  end

  for (genvar index = 0; index < 2; index++) begin : gen_add_count
    assign add_claimed_up[index] = add_claimed[index] + 6'd1;
    assign add_claimed_down[index] = add_claimed[index] - 6'd1;
    assign add_mark_up[index] = add_mark[index] + 6'd1;
    assign add_mark_down[index] = add_mark[index] - 6'd1;
    assign add_arrived[index] = add_arrive && add_tag == 1'(index);
    assign add_fail[index] = add_flight[REACH] && !add_arrive && add_tag == 1'(index);
    assign add_retire[index] = add_arrived[index] && add_count[index] == final_index;
  end

  assign copy_fail = copy_flight[REACH] && !copy_arrive;
  assign copy_retire = copy_arrive && copy_count == final_index;

  // Update the copied partial
  always_ff @(posedge clk) begin
    if (!reset_n)
      copy_valid <= 1'b0;
    else if (copy_load)
      copy_valid <= 1'b1;
    else if (copy_retire)
      copy_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (copy_load) begin
      copy_bag <= copy_source;
      copy_rank <= bag_first[copy_source];
      copy_count <= '0;
      copy_claimed <= '0;
    end else begin
      copy_count <= copy_count + 6'(copy_arrive);
      if (copy_grant && !copy_fail)
        copy_claimed <= copy_claimed + 6'd1;
      else if (!copy_grant && copy_fail)
        copy_claimed <= copy_claimed - 6'd1;
    end
  end

  // Update the added partials, the older one at add_head
  always_comb begin
    add_valid_next = add_valid & ~add_retire;
    if (add_load)
      add_valid_next[add_target] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      add_valid <= '0;
      add_head <= 1'b0;
      egress_next <= '0;
    end else begin
      add_valid <= add_valid_next;
      add_head <= add_valid_next[add_head] ? add_head : !add_head;
      if (add_load && add_load_last)
        egress_next <= egress_next + length;
    end
  end

  // Book an egress position only while it is less than 16 ahead of the
  // egress head. The check is registered, so it allows for one more grant
  // since.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (add_load && add_target == 1'(index))
        add_room[index] <= 6'(egress_next - egress_position) < 6'd15;
      else
        add_room[index] <= 6'(add_mark[index] - egress_position) < 6'd15;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (add_load && add_target == 1'(index)) begin
        add_bag[index] <= add_source;
        add_rank[index] <= add_load_rank;
        add_reads[index] <= bag_shared[add_source];
        add_writes[index] <= !add_load_last;
        add_lead[index] <= !bag_rest_started[add_source] && bag_shared[add_source];
        add_base[index] <= egress_next;
        add_count[index] <= '0;
        add_claimed[index] <= '0;
        add_mark[index] <= egress_next;
      end else begin
        add_count[index] <= add_count[index] + 6'(add_arrived[index]);
        if (add_grant[index] && !add_fail[index]) begin
          add_claimed[index] <= add_claimed_up[index];
          add_mark[index] <= add_mark_up[index];
        end else if (!add_grant[index] && add_fail[index]) begin
          add_claimed[index] <= add_claimed_down[index];
          add_mark[index] <= add_mark_down[index];
        end
      end
    end
  end

  // Result buffer, 256 bits by 128. Copied beats and added middle beats
  // share the write port, so at most one of them writes in a cycle.
  assign read_address = word_address(add_bag[add_tag], add_count[add_tag][4:0], long_rows);

  for (genvar part = 0; part < 4; part++) begin : gen_result
    rf_1r1w_128x64 u_buffer (
      .clk          (clk),
      .read_enable  (add_arrive && add_reads[add_tag]),
      .read_address (read_address),
      .read_data    (read_data[64*part +: 64]),
      .write_enable (copy_write || (stage5_valid && stage5_writes)),
      .write_address(copy_write ? copy_address : stage5_address),
      .write_data   (copy_write ? copy_word[64*part +: 64] : sum[64*part +: 64])
    );
  end

  // Copy: the first partial goes to its slot a cycle after it arrives
  always_ff @(posedge clk) begin
    if (!reset_n)
      copy_write <= 1'b0;
    else
      copy_write <= copy_arrive;
  end

  always_ff @(posedge clk) begin
    copy_address <= word_address(copy_bag, copy_count[4:0], long_rows);
    copy_word <= copy_data;
  end

  // Stage 1: beat and result word
  always_ff @(posedge clk) begin
    if (!reset_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= add_arrive;
  end

  always_ff @(posedge clk) begin
    stage1_data <= add_data;
    stage1_reads <= add_reads[add_tag];
    stage1_writes <= add_writes[add_tag];
    stage1_end <= add_end;
    stage1_address <= read_address;
    stage1_bag <= bag_id[add_bag[add_tag]];
    stage1_position <= add_base[add_tag][3:0] + add_count[add_tag][3:0];
  end

  // Stage 2: operands. A bag with one partial adds it to -0, which leaves
  // every value unchanged.
  always_ff @(posedge clk) begin
    operand_partial <= stage1_data;
    operand_sum <= stage1_reads ? read_data : {8{32'h8000_0000}};
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    fp32_add u_add (
      .clk(clk),
      .a  (operand_partial[32*lane +: 32]),
      .b  (operand_sum[32*lane +: 32]),
      .sum(sum[32*lane +: 32])
    );
  end

  // Stages 2 to 5: the adder's three cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage5_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:2], stage1_valid};
      stage5_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_writes <= {stage_writes[3:2], stage1_writes};
    stage_end <= {stage_end[3:2], stage1_end};
    stage_address <= {stage_address[3:2], stage1_address};
    stage_bag <= {stage_bag[3:2], stage1_bag};
    stage_position <= {stage_position[3:2], stage1_position};
    stage5_writes <= stage_writes[4];
    stage5_end <= stage_end[4];
    stage5_address <= stage_address[4];
    stage5_bag <= stage_bag[4];
    stage5_position <= stage_position[4];
  end

  // Stage 5: sum back to the slot, or the last partial's sum to egress
  assign result_valid = stage5_valid && !stage5_writes;
  assign result_data = sum;
  assign result_last = stage5_end;
  assign result_bag = stage5_bag;
  assign result_position = stage5_position;

endmodule
