diff --git a/designs/nmp_rank.json b/designs/nmp_rank.json
index 94ae370..9ddaa2f 100644
--- a/designs/nmp_rank.json
+++ b/designs/nmp_rank.json
@@ -54,6 +54,7 @@
       "model/nmp_model_pkg.sv",
       "tb/nmp_bench_pkg.sv",
       "tb/nmp_axi_master.sv",
+      "tb/nmp_cap_monitor.sv",
       "tb/nmp_dram_rank.sv",
       "tb/nmp_host_driver.sv",
       "tb/nmp_phy_model.sv",
diff --git a/designs/nmp_top.json b/designs/nmp_top.json
index 9ef39e2..a20c5be 100644
--- a/designs/nmp_top.json
+++ b/designs/nmp_top.json
@@ -66,6 +66,7 @@
       "model/nmp_model_pkg.sv",
       "tb/nmp_bench_pkg.sv",
       "tb/nmp_axi_master.sv",
+      "tb/nmp_cap_monitor.sv",
       "tb/nmp_dram_rank.sv",
       "tb/nmp_host_driver.sv",
       "tb/nmp_phy_model.sv",
@@ -82,7 +83,7 @@
       "+test=drain",
       "+test=small_bags",
       "+test=registers",
-      "+test=refresh,refresh_trl",
+      "+test=refresh,refresh_trl,starvation",
       "+test=core_reset",
       "+test=axi_reset",
       "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5",
diff --git a/tb/README.rst b/tb/README.rst
index df9ce58..8a30e84 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,6 +29,10 @@ File                             Contents
                                  each READ against the rows taken
 `tb/nmp_phy_model.sv`            PHY side of initialisation, controller and
                                  PHY updates
+`tb/nmp_cap_monitor.sv`          Starvation cap of the ECO revision, one per
+                                 rank: the count of READs past the oldest
+                                 pending row, the hold, the precharge lock and
+                                 the oldest row's wait against its bound
 `tb/tb_nmp.sv`                   Clocks, resets, traffic and the runs
 ================================ ==============================================
 
@@ -152,6 +156,18 @@ Plusargs            Findings      What it does
                                   REFab that follows PREab must come exactly at
                                   the later of the two, and each rank must time
                                   three or more each way
+`+test=starvation`  S2            Starvation cap (ECO revision). In each rank
+                                  row A opens a row of bank B, row R needs
+                                  another row of B, and hits on A's row follow.
+                                  Sixty hits clear of refresh, where R must get
+                                  its data within the bound of the
+                                  Specification (667 cycles at 128 elements).
+                                  Then refresh falling due with the count at
+                                  16, and six hits at 160 elements, where the
+                                  READ that fills the count starts a row that
+                                  reads on under the hold while R's PRE waits,
+                                  and at 128 elements, where the next row would
+                                  start three cycles into the hold
 `+test=mixed`       all           Random row lengths, timing, gaps, bag sizes,
 `+seed=N`                         interleaved bags, duplicate rows, wrapping
                                   columns, cancelling and special values, bag
diff --git a/tb/nmp_cap_monitor.sv b/tb/nmp_cap_monitor.sv
new file mode 100644
index 0000000..e481222
--- /dev/null
+++ b/tb/nmp_cap_monitor.sv
@@ -0,0 +1,330 @@
+// Starvation cap monitor
+
+module nmp_cap_monitor
+  import nmp_bench_pkg::*;
+#(
+  parameter int RANK = 0
+) (
+  input  logic           clk,
+  input  logic           core_reset_n,
+  input  logic           checking,
+  input  logic           hold_check,
+  input  logic           wait_check,
+  input  engine_config_t timing,
+
+  input  logic [13:0]    address_p0,
+  input  logic [13:0]    address_p1,
+  input  logic           cs_p0,
+
+  input  logic           idx_valid,
+  input  logic           idx_ready,
+  input  logic [255:0]   idx_data,
+
+  output int unsigned    held_cycles,
+  output int unsigned    fills_by_new_row,
+  output longint         last_fill,
+  output int unsigned    reads_at_full,
+  output int unsigned    refreshes_at_full,
+  output int unsigned    rows_timed,
+  output int             longest_wait,
+  output int             worst_margin
+);
+
+  localparam int FULL = 16;
+
+  localparam logic [4:0] CODE_ACT = 5'b00000;
+  localparam logic [4:0] CODE_READ = 5'b11101;
+  localparam logic [4:0] CODE_PRE = 5'b01011;
+  localparam logic [4:0] CODE_PREA = 5'b11011;
+  localparam logic [4:0] CODE_REF = 5'b10011;
+
+  typedef struct {
+    int         bank;
+    int         row;
+    int         column;
+    int         bursts;
+    logic [7:0] read_mask;
+    bit         started;
+  } pending_row_t;
+
+  longint       cycle = 0;
+  pending_row_t rows[$];
+  logic         bank_open[32];
+  int           open_row[32];
+
+  // Count after the last three cycles, newest first
+  int           count_now = 0;
+  int           count_before[3] = '{0, 0, 0};
+
+  // Wait of the oldest pending row
+  longint       oldest_since = 0;
+  int           refreshes_since = 0;
+
+  int unsigned  held_count = 0;
+  int unsigned  new_row_fills = 0;
+  longint       fill_cycle = -1;
+  int unsigned  full_reads = 0;
+  int unsigned  full_refreshes = 0;
+  int unsigned  timed_count = 0;
+  int           wait_longest = 0;
+  int           margin_worst = 1_000_000;
+
+  initial begin
+    for (int bank = 0; bank < 32; bank++) begin
+      bank_open[bank] = 1'b0;
+      open_row[bank] = 0;
+    end
+    held_cycles = 0;
+    fills_by_new_row = 0;
+    last_fill = -1;
+    reads_at_full = 0;
+    refreshes_at_full = 0;
+    rows_timed = 0;
+    longest_wait = 0;
+    worst_margin = 0;
+  end
+
+  function automatic string label();
+    return $sformatf("rank %0d cycle %0d", RANK, cycle);
+  endfunction
+
+  // Bound on the oldest row's wait for its last data, where gap is the
+  // longest time between two READs of other rows, and the stall that each
+  // REFab in the wait adds
+  function automatic int wait_bound(int bursts);
+    int gap;
+    int ras_or_rtp;
+    gap = (effective(int'(timing.t_ccd_l)) > 6 ? effective(int'(timing.t_ccd_l)) : 6) + 1;
+    ras_or_rtp = effective(int'(timing.t_ras)) > effective(int'(timing.t_rtp)) ?
+                 effective(int'(timing.t_ras)) : effective(int'(timing.t_rtp));
+    return 17 * gap + 2 + 15 * bursts * gap + ras_or_rtp + 1 + effective(int'(timing.t_rp)) +
+           effective(int'(timing.t_faw)) + 1 + effective(int'(timing.t_rcd)) + (bursts - 1) * gap +
+           effective(int'(timing.t_rl)) + 1;
+  endfunction
+
+  function automatic int refresh_stall();
+    return effective(int'(timing.t_rtp)) + effective(int'(timing.t_rp)) + effective(int'(timing.t_rfc)) + 4;
+  endfunction
+
+  // Follow the rows that the engine takes for this rank
+  function automatic void take_rows();
+    logic [63:0]  packet;
+    pending_row_t entry;
+    for (int slot = 0; slot < 4; slot++) begin
+      packet = idx_data[64*slot +: 64];
+      if (packet_valid(packet) && int'(packet[28:27]) == RANK &&
+          !(timing.row_bursts > 4'd4 && packet_bag(packet) >= 8)) begin
+        entry.bank = 4 * int'(packet[26:24]) + int'(packet[23:22]);
+        entry.row = int'(packet[21:6]);
+        entry.column = int'(packet[5:0]);
+        entry.bursts = int'(timing.row_bursts);
+        entry.read_mask = '0;
+        entry.started = 1'b0;
+        if (rows.size() == 0) begin
+          oldest_since = cycle;
+          refreshes_since = 0;
+        end
+        rows.push_back(entry);
+      end
+    end
+  endfunction
+
+  // A started row still reads the bank's open row
+  function automatic bit open_row_in_use(int bank);
+    foreach (rows[index]) begin
+      if (rows[index].started && rows[index].bank == bank && rows[index].row == open_row[bank]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit bank_in_use(int bank);
+    foreach (rows[index]) begin
+      if (rows[index].bank == bank) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Time the oldest row once its last READ is on the bus
+  function automatic void finish_oldest();
+    int waited;
+    int margin;
+    waited = int'(cycle - oldest_since) + effective(int'(timing.t_rl)) + 1;
+    margin = wait_bound(rows[0].bursts) + refreshes_since * refresh_stall() - waited;
+    timed_count++;
+    if (waited > wait_longest) begin
+      wait_longest = waited;
+    end
+    if (margin < margin_worst) begin
+      margin_worst = margin;
+    end
+    if (wait_check && margin < 0) begin
+      fail($sformatf("%s: the oldest row of bank group %0d bank %0d row %h waited %0d cycles for its data, bound %0d with %0d REFabs",
+                     label(), rows[0].bank / 4, rows[0].bank % 4, rows[0].row, waited, waited + margin,
+                     refreshes_since));
+    end
+  endfunction
+
+  // Apply one command to the rows and the count, and say whether the hold
+  // allows it
+  function automatic bit take_command(logic [4:0] code, int bank, int row, int burst, output string what);
+    int  chosen;
+    int  offset;
+    bit  oldest;
+    bit  any_started;
+    bit  allowed;
+
+    oldest = 1'b0;
+    allowed = 1'b1;
+    what = "";
+    case (code)
+      CODE_ACT: begin
+        chosen = -1;
+        foreach (rows[index]) begin
+          if (chosen < 0 && !rows[index].started && rows[index].bank == bank && rows[index].row == row) begin
+            chosen = index;
+          end
+        end
+        if (chosen >= 0) begin
+          rows[chosen].started = 1'b1;
+        end
+        oldest = chosen == 0;
+        allowed = oldest;
+        what = $sformatf("ACT of bank group %0d bank %0d row %h", bank / 4, bank % 4, row);
+        bank_open[bank] = 1'b1;
+        open_row[bank] = row;
+      end
+      CODE_READ: begin
+        chosen = -1;
+        any_started = 1'b0;
+        foreach (rows[index]) begin
+          offset = (burst - rows[index].column + 64) % 64;
+          if (rows[index].bank == bank && rows[index].row == open_row[bank] && offset < rows[index].bursts &&
+              !rows[index].read_mask[offset]) begin
+            if (chosen < 0) begin
+              chosen = index;
+            end
+            any_started |= rows[index].started;
+          end
+        end
+        oldest = chosen == 0;
+        allowed = oldest || any_started;
+        what = $sformatf("READ of bank group %0d bank %0d row %h", bank / 4, bank % 4, open_row[bank]);
+        if (chosen >= 0) begin
+          if (chosen != 0 && count_now == FULL) begin
+            full_reads++;
+          end
+          if (chosen != 0 && count_now == FULL - 1 && !rows[chosen].started) begin
+            new_row_fills++;
+          end
+          offset = (burst - rows[chosen].column + 64) % 64;
+          rows[chosen].read_mask[offset] = 1'b1;
+          rows[chosen].started = 1'b1;
+          if (chosen == 0) begin
+            count_now = 0;
+          end else if (count_now < FULL) begin
+            count_now++;
+            if (count_now == FULL) begin
+              fill_cycle = cycle;
+            end
+          end
+          if (rows[chosen].read_mask == 8'((1 << rows[chosen].bursts) - 1)) begin
+            if (chosen == 0) begin
+              finish_oldest();
+            end
+            rows.delete(chosen);
+            if (chosen == 0) begin
+              oldest_since = cycle;
+              refreshes_since = 0;
+            end
+          end
+        end
+      end
+      CODE_PRE: begin
+        if (hold_check && bank_open[bank] && open_row_in_use(bank)) begin
+          fail($sformatf("%s: PRE closes row %h of bank group %0d bank %0d while a started row still reads it",
+                         label(), open_row[bank], bank / 4, bank % 4));
+        end
+        oldest = rows.size() != 0 && rows[0].bank == bank && !rows[0].started && rows[0].row != open_row[bank];
+        allowed = oldest || !bank_in_use(bank);
+        what = $sformatf("PRE of bank group %0d bank %0d", bank / 4, bank % 4);
+        bank_open[bank] = 1'b0;
+      end
+      CODE_PREA: begin
+        for (int other = 0; other < 32; other++) begin
+          if (hold_check && bank_open[other] && open_row_in_use(other)) begin
+            fail($sformatf("%s: PREab closes row %h of bank group %0d bank %0d while a started row still reads it",
+                           label(), open_row[other], other / 4, other % 4));
+          end
+          bank_open[other] = 1'b0;
+        end
+      end
+      CODE_REF: begin
+        refreshes_since++;
+        if (count_before[2] == FULL) begin
+          full_refreshes++;
+        end
+      end
+      default: begin
+      end
+    endcase
+    if (oldest && code != CODE_READ) begin
+      count_now = 0;
+    end
+    return allowed;
+  endfunction
+
+  always @(posedge clk) begin
+    logic [4:0] code;
+    int         bank;
+    bit         allowed;
+    string      what;
+
+    // Follow the rows only while a check is on. The bench turns the checks
+    // on with the engine idle, when the count is 0.
+    if (!core_reset_n || !checking || !(hold_check || wait_check)) begin
+      rows.delete();
+      count_now = 0;
+      count_before = '{0, 0, 0};
+      for (int other = 0; other < 32; other++) begin
+        bank_open[other] = 1'b0;
+      end
+    end else begin
+      // the command of this cycle against the count after cycle Y - 3
+      if (!cs_p0) begin
+        code = address_p0[4:0];
+        bank = 4 * int'(address_p0[9:7]) + int'(address_p0[6:5]);
+        allowed = take_command(code, bank, int'({address_p1[11:0], address_p0[13:10]}), int'(address_p1[5:0]),
+                               what);
+        if (count_before[2] == FULL && !allowed && hold_check) begin
+          fail($sformatf("%s: %s of a row that has not started, with the count at 16 three cycles before",
+                         label(), what));
+        end
+      end
+      if (count_before[2] == FULL) begin
+        held_count++;
+      end
+      count_before[2] = count_before[1];
+      count_before[1] = count_before[0];
+      count_before[0] = count_now;
+
+      if (idx_valid && idx_ready) begin
+        take_rows();
+      end
+    end
+
+    held_cycles <= held_count;
+    fills_by_new_row <= new_row_fills;
+    last_fill <= fill_cycle;
+    reads_at_full <= full_reads;
+    refreshes_at_full <= full_refreshes;
+    rows_timed <= timed_count;
+    longest_wait <= wait_longest;
+    worst_margin <= margin_worst;
+    cycle <= cycle + 1;
+  end
+
+endmodule
diff --git a/tb/tb_nmp.sv b/tb/tb_nmp.sv
index 1d8d948..8f09d77 100644
--- a/tb/tb_nmp.sv
+++ b/tb/tb_nmp.sv
@@ -82,6 +82,8 @@ module tb_nmp;
   phy_policy_t     phy_policy[4];
   logic            inject_beat[4];
   logic            exact_refresh = 1'b0;
+  logic            cap_hold_check = 1'b0;
+  logic            cap_wait_check = 1'b0;
   int unsigned     host_valid_percent = 100;
   int unsigned     host_empty_percent = 0;
   int unsigned     result_ready_percent = 100;
@@ -118,6 +120,16 @@ module tb_nmp;
   longint          write_taken_cycle;
   longint          read_taken_cycle;
 
+  // Starvation cap monitor outputs
+  int unsigned     cap_held[4];
+  int unsigned     cap_fills[4];
+  longint          cap_last_fill[4];
+  int unsigned     cap_reads_at_full[4];
+  int unsigned     cap_refreshes_at_full[4];
+  int unsigned     cap_rows_timed[4];
+  int              cap_longest_wait[4];
+  int              cap_worst_margin[4];
+
   // Rate history
   int unsigned     delivered_history[4][$];
   longint          refresh_history[4][$];
@@ -376,6 +388,34 @@ module tb_nmp;
     );
   end
 
+  // Starvation cap, one monitor per rank
+  for (genvar rank = 0; rank < 4; rank++) begin : caps
+    nmp_cap_monitor #(
+      .RANK (rank)
+    ) u_cap (
+      .clk               (clk),
+      .core_reset_n      (rst_n),
+      .checking          (checking),
+      .hold_check        (cap_hold_check),
+      .wait_check        (cap_wait_check),
+      .timing            (active_config),
+      .address_p0        (dfi_address[rank][0]),
+      .address_p1        (dfi_address[rank][1]),
+      .cs_p0             (dfi_cs[rank][0]),
+      .idx_valid         (idx_valid),
+      .idx_ready         (idx_ready),
+      .idx_data          (idx_data),
+      .held_cycles       (cap_held[rank]),
+      .fills_by_new_row  (cap_fills[rank]),
+      .last_fill         (cap_last_fill[rank]),
+      .reads_at_full     (cap_reads_at_full[rank]),
+      .refreshes_at_full (cap_refreshes_at_full[rank]),
+      .rows_timed        (cap_rows_timed[rank]),
+      .longest_wait      (cap_longest_wait[rank]),
+      .worst_margin      (cap_worst_margin[rank])
+    );
+  end
+
   nmp_host_driver u_host (
     .clk                (clk),
     .s_axi_aclk         (s_axi_aclk),
@@ -1607,6 +1647,164 @@ module tb_nmp;
     exact_refresh = 1'b0;
   endtask
 
+  // In each rank, row A opens a row of bank B, row R needs another row of
+  // B, and hits on A's row follow. The hit rows read the same bursts as A,
+  // and the engine reads the rows of one bank oldest first, so each READ
+  // belongs to the oldest row that still needs its burst.
+  function automatic void queue_starving_rows(int hits);
+    int          bank[4];
+    logic [15:0] open_row[4];
+    logic [15:0] other_row[4];
+    int          column[4];
+    int          bag;
+    int          bursts;
+    bursts = int'(scoreboard_bursts);
+    for (int rank = 0; rank < 4; rank++) begin
+      bank[rank] = random_below(32);
+      open_row[rank] = 16'(random_below(8192));
+      other_row[rank] = open_row[rank] ^ 16'(1 + random_below(8191));
+      column[rank] = random_below(64 - bursts + 1);
+    end
+    bag = allocate_bag();
+    for (int rank = 0; rank < 4; rank++) begin
+      u_host.push(make_packet(bag, rank == 3, random_weight(), rank, bank[rank] / 4, bank[rank] % 4, open_row[rank],
+                              column[rank]));
+    end
+    bag = allocate_bag();
+    for (int rank = 0; rank < 4; rank++) begin
+      u_host.push(make_packet(bag, rank == 3, random_weight(), rank, bank[rank] / 4, bank[rank] % 4, other_row[rank],
+                              column[rank]));
+    end
+    for (int hit = 0; hit < hits; hit++) begin
+      if (hit % 8 == 0) begin
+        bag = allocate_bag();
+      end
+      for (int rank = 0; rank < 4; rank++) begin
+        u_host.push(make_packet(bag, rank == 3 && (hit % 8 == 7 || hit == hits - 1), random_weight(), rank,
+                                bank[rank] / 4, bank[rank] % 4, open_row[rank], column[rank]));
+      end
+    end
+  endfunction
+
+  // Apply the DDR5-8400 timing with the given row length and refresh, and
+  // wait for a REFab in every rank, after which the new interval counts
+  task automatic apply_starvation_timing(int row_bursts, int refresh_interval, int refresh_cycles,
+                                         bit wait_refresh);
+    engine_config_t configuration;
+    int unsigned    refreshes_before[4];
+    configuration = ddr5_8400_config(row_bursts);
+    configuration.t_refi = 13'(refresh_interval);
+    configuration.t_rfc = 10'(refresh_cycles);
+    apply(configuration);
+    bag_id_limit = row_bursts > 4 ? 8 : 16;
+    next_bag_id = 0;
+    if (!wait_refresh) begin
+      return;
+    end
+    for (int rank = 0; rank < 4; rank++) begin
+      refreshes_before[rank] = rank_refreshes[rank];
+    end
+    for (int rank = 0; rank < 4; rank++) begin
+      while (rank_refreshes[rank] == refreshes_before[rank]) begin
+        @(posedge clk);
+      end
+    end
+  endtask
+
+  // Starvation cap (ECO revision)
+  task automatic test_starvation();
+    int unsigned held[4];
+    int unsigned fills[4];
+    int unsigned reads_at_full[4];
+    int unsigned refreshes_at_full[4];
+    int unsigned timed[4];
+    int unsigned refreshes_seen;
+    int unsigned refreshes_before;
+    longint      queued;
+    longint      fill_delay;
+    cycle_limit = cycle + 40_000;
+    default_traffic();
+    wait_no_phy_update();
+
+    // Sixty hit rows, clear of refresh. Without the cap R waits until they
+    // have all read, about 1,400 cycles, where the bound is 667.
+    apply_starvation_timing(4, 2047, 310, 1'b1);
+    cap_wait_check = 1'b1;
+    for (int rank = 0; rank < 4; rank++) begin
+      timed[rank] = cap_rows_timed[rank];
+    end
+    queue_starving_rows(60);
+    drain("starvation stream");
+    for (int rank = 0; rank < 4; rank++) begin
+      note($sformatf("starvation stream: rank %0d, longest wait of an oldest row %0d cycles, %0d below the bound at worst",
+                     rank, cap_longest_wait[rank], cap_worst_margin[rank]));
+      if (cap_rows_timed[rank] == timed[rank]) begin
+        fail($sformatf("rank %0d: no row of the stream was timed", rank));
+      end
+    end
+
+    // Refresh falling due while the count is 16, at five bursts a row. The
+    // READ that fills the count comes a fixed time after the rows are
+    // queued, clear of tRFC, and the refresh 400 cycles after the last, so
+    // the rounds place it from 29 cycles after that READ to 1 before.
+    cap_hold_check = 1'b1;
+    apply_starvation_timing(5, 400, 60, 1'b1);
+    wait_cycles(100);
+    queued = cycle;
+    queue_starving_rows(6);
+    drain("starvation fill time");
+    fill_delay = cap_last_fill[0] - queued;
+    for (int rank = 0; rank < 4; rank++) begin
+      refreshes_at_full[rank] = cap_refreshes_at_full[rank];
+    end
+    for (int round = 0; round < 6; round++) begin
+      refreshes_before = rank_refreshes[0];
+      while (rank_refreshes[0] == refreshes_before) begin
+        @(posedge clk);
+      end
+      wait_cycles(400 - int'(fill_delay) - 30 + 6 * round);
+      queue_starving_rows(6);
+      drain("starvation with refresh");
+    end
+    refreshes_seen = 0;
+    for (int rank = 0; rank < 4; rank++) begin
+      refreshes_seen += cap_refreshes_at_full[rank] - refreshes_at_full[rank];
+    end
+    note($sformatf("starvation with refresh: fill %0d cycles after queueing, %0d REFabs with the count at 16",
+                   fill_delay, refreshes_seen));
+    if (refreshes_seen == 0) begin
+      fail("no REFab fell due with the count at 16");
+    end
+
+    // The count at 15, 16 and 17, clear of refresh. At five bursts a row the
+    // READ that fills the count is the first of a new row, which the hold
+    // must not stop, and that row reads on at 16. At four bursts the next
+    // row would start three cycles into the hold.
+    for (int bursts = 5; bursts >= 4; bursts--) begin
+      apply_starvation_timing(bursts, 8191, 310, bursts == 5);
+      for (int rank = 0; rank < 4; rank++) begin
+        held[rank] = cap_held[rank];
+        fills[rank] = cap_fills[rank];
+        reads_at_full[rank] = cap_reads_at_full[rank];
+      end
+      queue_starving_rows(6);
+      drain($sformatf("starvation count at %0d bursts a row", bursts));
+      for (int rank = 0; rank < 4; rank++) begin
+        note($sformatf("starvation count: %0d bursts, rank %0d held %0d cycles, %0d fills by a new row, %0d READs at 16",
+                       bursts, rank, cap_held[rank] - held[rank], cap_fills[rank] - fills[rank],
+                       cap_reads_at_full[rank] - reads_at_full[rank]));
+        if (cap_held[rank] == held[rank]) begin
+          fail($sformatf("rank %0d: no hold at %0d bursts a row", rank, bursts));
+        end
+        if (bursts == 5 && (cap_fills[rank] == fills[rank] || cap_reads_at_full[rank] - reads_at_full[rank] < 4)) begin
+          fail($sformatf("rank %0d: the fourth hit row did not start at 15 and read on at 16", rank));
+        end
+      end
+    end
+    cap_hold_check = 1'b0;
+    cap_wait_check = 1'b0;
+  endtask
+
   // Core reset in mid-traffic, after REFab and at random lengths (R6)
   task automatic test_core_reset();
     engine_config_t configuration;
@@ -2183,6 +2381,7 @@ module tb_nmp;
       "events": test_events();
       "mixed": test_mixed();
       "refresh_trl": test_refresh_trl();
+      "starvation": test_starvation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
