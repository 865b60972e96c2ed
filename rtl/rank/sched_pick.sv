// Scheduler pick

module sched_pick (
  input  logic [15:0]       ready_read,
  input  logic [15:0]       ready_act,
  input  logic [15:0]       ready_pre,
  input  logic              close_ready,
  input  logic [15:0][15:0] older,
  output logic [15:0]       grant,
  output logic              grant_read,
  output logic              grant_act,
  output logic              grant_pre,
  output logic              grant_close
);

  logic [15:0] oldest_read;
  logic [15:0] oldest_act;
  logic [15:0] oldest_pre;
  logic        any_read;
  logic        any_act;
  logic        any_pre;

  // Find the oldest ready entry of each command. older[j][i] is set when
  // entry j entered the window before entry i.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [15:0] older_than_i;
      for (int j = 0; j < 16; j++) begin
        older_than_i[j] = older[j][i];
      end
      oldest_read[i] = ready_read[i] && !(|(ready_read & older_than_i));
      oldest_act[i]  = ready_act[i]  && !(|(ready_act  & older_than_i));
      oldest_pre[i]  = ready_pre[i]  && !(|(ready_pre  & older_than_i));
    end
  end

  // Rank READs over ACTs over PREs, and close an unwanted bank only in a
  // cycle without any of them
  assign any_read = |ready_read;
  assign any_act  = |ready_act;
  assign any_pre  = |ready_pre;

  assign grant_read = any_read;
  assign grant_act  = !any_read && any_act;
  assign grant_pre  = !any_read && !any_act && any_pre;
  assign grant_close = !any_read && !any_act && !any_pre && close_ready;

  always_comb begin
    if (any_read) begin
      grant = oldest_read;
    end else if (any_act) begin
      grant = oldest_act;
    end else begin
      grant = oldest_pre;
    end
  end

endmodule
