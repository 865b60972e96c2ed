// Scheduler ready bits

module sched_ready (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       valid,
  input  logic [15:0]       started,
  input  logic [15:0]       reading,
  input  logic [2:0]        last_offset,
  input  logic [15:0]       hit,
  input  logic [15:0]       closed,
  input  logic [15:0][4:0]  entry_bank,
  input  logic [15:0][3:0]  entry_bag,
  input  logic [15:0][2:0]  entry_offset,
  input  logic [15:0][15:0] same_bank,

  input  logic [31:0]       read_ok,
  input  logic [31:0]       act_ok,
  input  logic [31:0]       pre_ok,
  input  logic              ccd_s_ok,
  input  logic [7:0]        ccd_l_ok,
  input  logic [7:0]        rrd_ok,
  input  logic              faw_ok,
  input  logic [1:0]        history_block,
  input  logic [1:0][3:0]   history_bag,
  input  logic [1:0][2:0]   history_offset,
  input  logic              tag_room,
  input  logic              draining,
  input  logic              block_all,

  input  logic [15:0]       grant,
  input  logic              grant_read,
  input  logic              grant_act,

  output logic [15:0][2:0]  first_offset,
  output logic [15:0]       ready_read,
  output logic [15:0]       ready_act,
  output logic [15:0]       ready_pre
);

  // Conditions from this cycle's registers, for a command in the next cycle
  logic [15:0] base_read;
  logic [15:0] base_act;
  logic [15:0] base_pre;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      logic [4:0] bank;
      logic [2:0] group;
      logic       locked;
      logic       separated;
      logic [1:0] same_bag;
      logic [2:0] free;

      bank  = entry_bank[e];
      group = bank[4:2];

      // A row that a started entry still reads must stay open
      locked = 1'b0;
      for (int i = 0; i < 16; i++) begin
        locked = locked || (valid[i] && started[i] && same_bank[i][e]);
      end

      // A row that has not read yet may start at offset 0, 1 or 2, the
      // first that the last two READs leave free, so that rows of one bag
      // do not queue behind each other for offset 0
      for (int k = 0; k < 2; k++) begin
        same_bag[k] = history_block[k] && history_bag[k] == entry_bag[e];
      end
      for (int o = 0; o < 3; o++) begin
        free[o] = 3'(o) <= last_offset;
        for (int k = 0; k < 2; k++) begin
          if (same_bag[k] && history_offset[k] == 3'(o)) begin
            free[o] = 1'b0;
          end
        end
      end

      if (free[0]) begin
        first_offset[e] = 3'd0;
      end else if (free[1]) begin
        first_offset[e] = 3'd1;
      end else begin
        first_offset[e] = 3'd2;
      end

      if (reading[e]) begin
        separated = 1'b1;
        for (int k = 0; k < 2; k++) begin
          if (same_bag[k] && history_offset[k] == entry_offset[e]) begin
            separated = 1'b0;
          end
        end
      end else begin
        separated = |free;
      end

      base_read[e] = valid[e] && hit[e] && read_ok[bank] && ccd_l_ok[group] && ccd_s_ok
                     && separated && tag_room && (started[e] || !draining);
      base_act[e]  = valid[e] && closed[e] && act_ok[bank] && rrd_ok[group] && faw_ok
                     && !draining;
      base_pre[e]  = valid[e] && !hit[e] && !closed[e] && pre_ok[bank] && !locked
                     && !draining;
    end
  end

  // Take out what this cycle's command makes illegal in the next: any
  // command to its bank, a READ after a READ and an ACT after an ACT
  logic [15:0] same_bank_cmd;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      same_bank_cmd[e] = |(grant & same_bank[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_read <= '0;
      ready_act  <= '0;
      ready_pre  <= '0;
    end else if (block_all) begin
      ready_read <= '0;
      ready_act  <= '0;
      ready_pre  <= '0;
    end else begin
      ready_read <= base_read & ~same_bank_cmd & {16{!grant_read}};
      ready_act  <= base_act  & ~same_bank_cmd & {16{!grant_act}};
      ready_pre  <= base_pre  & ~same_bank_cmd;
    end
  end

endmodule
