diff --git a/designs/nmp_top.json b/designs/nmp_top.json
index a20c5be..95837af 100644
--- a/designs/nmp_top.json
+++ b/designs/nmp_top.json
@@ -87,7 +87,7 @@
       "+test=core_reset",
       "+test=axi_reset",
       "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5",
-      "+test=events",
+      "+test=events,nonfinite",
       "+test=mixed",
       "+test=mixed +seed=2"
     ]
diff --git a/tb/README.rst b/tb/README.rst
index 8a30e84..31b0888 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -168,6 +168,18 @@ Plusargs            Findings      What it does
                                   reads on under the hold while R's PRE waits,
                                   and at 128 elements, where the next row would
                                   start three cycles into the hold
+`+test=nonfinite`   R9            `ERR.NONFINITE` (ECO revision): infinity and
+                                  NaN from each rank alone, infinity from two
+                                  finite partials, finite results that must
+                                  leave the bit clear, reads and `irq` from the
+                                  first cycle the beat is offered, a beat the
+                                  host holds back, the enable
+                                  both ways, writes that must not clear, the
+                                  clearing write taken close before and after
+                                  the only such beat of a row, an AXI reset
+                                  that clears the bit and one during which a
+                                  NaN result forms, and a core reset that keeps
+                                  it
 `+test=mixed`       all           Random row lengths, timing, gaps, bag sizes,
 `+seed=N`                         interleaved bags, duplicate rows, wrapping
                                   columns, cancelling and special values, bag
diff --git a/tb/nmp_bench_pkg.sv b/tb/nmp_bench_pkg.sv
index 8f47d75..06d1e5a 100644
--- a/tb/nmp_bench_pkg.sv
+++ b/tb/nmp_bench_pkg.sv
@@ -20,8 +20,9 @@ package nmp_bench_pkg;
 
   localparam int ERR_BAG_ID = 0;
   localparam int ERR_APPLY_REJECT = 1;
+  localparam int ERR_NONFINITE = 2;
   localparam int ERR_DROPPED = 3;
-  localparam logic [31:0] ERR_MASK = 32'h0000_000B;
+  localparam logic [31:0] ERR_MASK = 32'h0000_000F;
 
   localparam logic [31:0] TIMING0_MASK = 32'h3F7F_3F3F;
   localparam logic [31:0] TIMING1_MASK = 32'h0F0F_0F0F;
diff --git a/tb/tb_nmp.sv b/tb/tb_nmp.sv
index 8f09d77..e58b84e 100644
--- a/tb/tb_nmp.sv
+++ b/tb/tb_nmp.sv
@@ -1805,6 +1805,310 @@ module tb_nmp;
     cap_wait_check = 1'b0;
   endtask
 
+  // Non-finite results (ECO revision). Two large rows at 2^120 overflow
+  // their sum, and the weight 2^119 * (1 + 2^-7) overflows only elements
+  // of exponent 135 and mantissa 127.
+  localparam logic [15:0] LARGE_WEIGHT = 16'h7B80;
+  localparam logic [15:0] NONFINITE_WEIGHT = 16'h7B01;
+
+  longint      nonfinite_first = -1;
+  int unsigned nonfinite_offers = 0;
+  logic        nonfinite_waiting = 1'b0;
+  longint      irq_first_high = -1;
+  logic        irq_before = 1'b0;
+
+  // Note the first cycle in which each result beat with an infinity or NaN
+  // is offered, and when irq rises
+  always @(posedge clk) begin
+    logic nonfinite;
+    nonfinite = 1'b0;
+    for (int element = 0; element < 8; element++) begin
+      nonfinite |= res_data[32*element + 23 +: 8] == 8'hFF;
+    end
+    if (rst_n && res_valid && nonfinite && !nonfinite_waiting) begin
+      nonfinite_first = cycle;
+      nonfinite_offers++;
+    end
+    nonfinite_waiting = rst_n && res_valid && nonfinite && !res_ready;
+    if (irq === 1'b1 && irq_before !== 1'b1 && irq_first_high < 0) begin
+      irq_first_high = cycle;
+    end
+    irq_before = irq;
+  end
+
+  // A row of the given rank in which exactly one element, scaled by
+  // NONFINITE_WEIGHT, overflows to infinity, and that element is in the
+  // first result beat
+  function automatic int single_overflow_row(int rank, int bank_group, int bank, int column, int bursts);
+    logic [15:0] element;
+    int          count;
+    int          first;
+    for (int row = 1; row < 16384; row++) begin
+      count = 0;
+      first = -1;
+      for (int index = 0; index < 32 * bursts; index++) begin
+        element = row_element(rank, bank_group, bank, row, (column + index / 32) % 64, index % 32);
+        if (element[14:0] == 15'h43FF) begin
+          count++;
+          first = first < 0 ? index : first;
+        end
+      end
+      if (count == 1 && first < 8) begin
+        return row;
+      end
+    end
+    fail("no row with a single overflowing element");
+    return 0;
+  endfunction
+
+  // Queue a bag whose result holds an infinity or NaN. Kinds: 0 infinity
+  // from one rank, 1 NaN from one rank, 2 infinity from the sum of two
+  // finite partials in ranks rank and rank + 1, 3 one element of one rank
+  // overflowing, 4 a single large row, finite.
+  function automatic void queue_nonfinite_bag(int kind, int rank);
+    int bag;
+    int bank_group;
+    int bank;
+    int column;
+    bag = allocate_bag();
+    bank_group = random_below(8);
+    bank = random_below(4);
+    column = random_below(61);
+    case (kind)
+      0: begin
+        u_host.push(make_packet(bag, 1'b0, LARGE_WEIGHT, rank, bank_group, bank, 16'hFE00 + random_below(256), column));
+        u_host.push(make_packet(bag, 1'b1, LARGE_WEIGHT, rank, bank_group, bank, 16'hFE00 + random_below(256), column));
+      end
+      1: begin
+        u_host.push(make_packet(bag, 1'b1, 16'h7FC0, rank, bank_group, bank, random_below(16384), column));
+      end
+      2: begin
+        u_host.push(make_packet(bag, 1'b0, LARGE_WEIGHT, rank, bank_group, bank, 16'hFE00 + random_below(256), column));
+        u_host.push(make_packet(bag, 1'b1, LARGE_WEIGHT, (rank + 1) % 4, bank_group, bank, 16'hFE00 + random_below(256),
+                                column));
+      end
+      3: begin
+        u_host.push(make_packet(bag, 1'b1, NONFINITE_WEIGHT, rank, bank_group, bank,
+                                single_overflow_row(rank, bank_group, bank, column, int'(scoreboard_bursts)), column));
+      end
+      default: begin
+        u_host.push(make_packet(bag, 1'b1, LARGE_WEIGHT, rank, bank_group, bank, 16'hFE00 + random_below(256), column));
+      end
+    endcase
+  endfunction
+
+  // Non-finite status (ECO revision)
+  task automatic test_nonfinite();
+    logic [31:0] value;
+    longint      offered;
+    longint      queued;
+    longint      taken;
+    int unsigned offers_before;
+    int          cleared_early;
+    int          kept_late;
+    int          latency;
+    bit          done;
+    cycle_limit = cycle + 30_000;
+    default_traffic();
+    configure_ddr5(4);
+    wait_no_phy_update();
+    write_register(REGISTER_ERR, ERR_MASK);
+    write_register(REGISTER_IRQ_EN, 32'd0);
+
+    note("nonfinite: finite results, a large row alone included, leave the bit clear");
+    queue_bag(allocate_bag(), 12);
+    queue_nonfinite_bag(4, random_below(4));
+    drain("nonfinite finite bags");
+    expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after finite results");
+
+    note("nonfinite: infinity and NaN from each rank, infinity from two finite partials");
+    for (int rank = 0; rank < 4; rank++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        queue_nonfinite_bag(kind, rank);
+        drain($sformatf("nonfinite kind %0d from rank %0d", kind, rank));
+        expect_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE, 32'hFFFF_FFFF,
+                        $sformatf("ERR after kind %0d from rank %0d", kind, rank));
+        if (irq !== 1'b0) begin
+          fail("irq high with NONFINITE set but not enabled");
+        end
+        write_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE);
+        expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after clearing NONFINITE");
+      end
+    end
+
+    note("nonfinite: reads from the first offered cycle on return the bit, irq within 4 cycles");
+    write_register(REGISTER_IRQ_EN, 32'h1 << ERR_NONFINITE);
+    expect_register(REGISTER_IRQ_EN, 32'h1 << ERR_NONFINITE, 32'hFFFF_FFFF, "IRQ_EN with NONFINITE enabled");
+    if (irq !== 1'b0) begin
+      fail("irq high with NONFINITE enabled but clear");
+    end
+    offers_before = nonfinite_offers;
+    irq_first_high = -1;
+    queue_nonfinite_bag(3, random_below(4));
+    taken = -1;
+    while (taken < 0 || nonfinite_offers == offers_before || taken < nonfinite_first + 8) begin
+      read_register(REGISTER_ERR, value);
+      taken = read_taken_cycle;
+      if (nonfinite_offers != offers_before && taken >= nonfinite_first && !value[ERR_NONFINITE]) begin
+        fail($sformatf("ERR.NONFINITE clear in a read taken in cycle %0d, the beat offered in cycle %0d", taken,
+                       nonfinite_first));
+      end
+    end
+    latency = int'(irq_first_high - nonfinite_first);
+    note($sformatf("nonfinite: irq rose %0d cycles after the beat was offered", latency));
+    if (irq_first_high < 0 || latency > 4) begin
+      fail($sformatf("irq rose %0d cycles after the NONFINITE beat, at most 4 allowed", latency));
+    end
+    drain("nonfinite latency");
+
+    note("nonfinite: the enable both ways, and writes that must not clear");
+    write_register(REGISTER_IRQ_EN, 32'd0);
+    wait_cycles(4);
+    if (irq !== 1'b0) begin
+      fail("irq high with NONFINITE set and its enable cleared");
+    end
+    write_register(REGISTER_IRQ_EN, ERR_MASK);
+    wait_cycles(4);
+    if (irq !== 1'b1) begin
+      fail("irq low with NONFINITE set and enabled again");
+    end
+    write_register(REGISTER_ERR, ERR_MASK & ~(32'h1 << ERR_NONFINITE));
+    write_register(REGISTER_ERR, 32'hFFFF_FFFF, 4'b1110);
+    expect_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE, 32'hFFFF_FFFF, "ERR after writes that leave bit 2");
+    write_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE, 4'b0001);
+    expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after the clearing write");
+    write_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE);
+    expect_register(REGISTER_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after clearing it again");
+    wait_cycles(4);
+    if (irq !== 1'b0) begin
+      fail("irq high with NONFINITE cleared");
+    end
+
+    note("nonfinite: the bit is set while the host holds the beat back");
+    result_hold = 1'b1;
+    offers_before = nonfinite_offers;
+    queue_nonfinite_bag(1, 0);
+    while (nonfinite_offers == offers_before) begin
+      @(posedge clk);
+    end
+    wait_cycles(8);
+    expect_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE, 32'hFFFF_FFFF, "ERR with the beat offered and not taken");
+    result_hold = 1'b0;
+    drain("nonfinite held back");
+    write_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE);
+
+    note("nonfinite: the clearing write against the beat, one such beat a row");
+    cleared_early = 0;
+    kept_late = 0;
+    offers_before = nonfinite_offers;
+    queued = cycle;
+    queue_nonfinite_bag(3, 0);
+    while (nonfinite_offers == offers_before) begin
+      @(posedge clk);
+    end
+    latency = int'(nonfinite_first - queued);
+    drain("nonfinite calibration");
+
+    // aim the write from 8 cycles before the beat to 7 after, allowing 4
+    // cycles for the write to be taken. A refresh only delays the beat, so
+    // the shortest delay seen is kept.
+    for (int trial = 0; trial < 16; trial++) begin
+      write_register(REGISTER_ERR, ERR_MASK);
+      offers_before = nonfinite_offers;
+      queued = cycle;
+      queue_nonfinite_bag(3, 0);
+      while (cycle < queued + longint'(latency + trial - 8 - 4)) begin
+        @(posedge clk);
+      end
+      write_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE);
+      taken = write_taken_cycle;
+      while (nonfinite_offers == offers_before) begin
+        @(posedge clk);
+      end
+      offered = nonfinite_first;
+      latency = offered - queued < latency ? int'(offered - queued) : latency;
+      drain("nonfinite near the clearing write");
+      read_register(REGISTER_ERR, value);
+      note($sformatf("nonfinite: beat offered %0d cycles after the clearing write was taken, NONFINITE %s",
+                     offered - taken, value[ERR_NONFINITE] ? "set" : "clear"));
+      if (offered >= taken + 2 && !value[ERR_NONFINITE]) begin
+        fail($sformatf("ERR.NONFINITE lost: beat offered in cycle %0d, clearing write taken in cycle %0d", offered,
+                       taken));
+      end
+      if (offered <= taken && value[ERR_NONFINITE]) begin
+        fail($sformatf("ERR.NONFINITE kept: beat offered in cycle %0d, clearing write taken in cycle %0d", offered,
+                       taken));
+      end
+      if (offered <= taken && offered >= taken - 3) begin
+        cleared_early++;
+      end
+      if (offered >= taken + 2 && offered <= taken + 5) begin
+        kept_late++;
+      end
+    end
+    note($sformatf("nonfinite: %0d beats up to 3 cycles before the clearing write, %0d from 2 to 5 cycles after",
+                   cleared_early, kept_late));
+    if (cleared_early == 0 || kept_late == 0) begin
+      fail("the clearing write never met a beat closely on both sides");
+    end
+
+    note("nonfinite: an AXI reset clears the bit and its enable, and keeps a sum formed during it");
+    queue_nonfinite_bag(1, 1);
+    drain("nonfinite before the AXI reset");
+    write_register(REGISTER_IRQ_EN, 32'h1 << ERR_NONFINITE);
+    wait_cycles(6);
+    if (irq !== 1'b1) begin
+      fail("irq low with NONFINITE set and enabled");
+    end
+    axi_reset(AXI_RESET_MINIMUM);
+    u_axi.read(REGISTER_ERR, value, done);
+    if (!done || value != 32'd0) begin
+      fail($sformatf("ERR reads %h in the first access after the AXI reset", value));
+    end
+    expect_register(REGISTER_IRQ_EN, 32'd0, 32'hFFFF_FFFF, "IRQ_EN after the AXI reset");
+    if (irq !== 1'b0) begin
+      fail("irq high after the AXI reset");
+    end
+    offers_before = nonfinite_offers;
+    @(negedge clk);
+    s_axi_aresetn = 1'b0;
+    queue_nonfinite_bag(1, 2);
+    while (nonfinite_offers == offers_before) begin
+      @(posedge clk);
+    end
+    repeat (2 * AXI_RESET_MINIMUM) @(negedge clk);
+    s_axi_aresetn = 1'b1;
+    wait_cycles(8);
+    expect_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE, 32'hFFFF_FFFF, "ERR after a NaN result during the AXI reset");
+    drain("nonfinite AXI reset");
+
+    note("nonfinite: a core reset keeps ERR and IRQ_EN, and a beat offered before it sets the bit");
+    write_register(REGISTER_IRQ_EN, 32'h1 << ERR_NONFINITE);
+    core_reset(CORE_RESET_MINIMUM);
+    u_axi.read(REGISTER_ERR, value, done);
+    if (!done || value != (32'h1 << ERR_NONFINITE)) begin
+      fail($sformatf("ERR reads %h in the first access after the core reset", value));
+    end
+    expect_register(REGISTER_IRQ_EN, 32'h1 << ERR_NONFINITE, 32'hFFFF_FFFF, "IRQ_EN after the core reset");
+    if (irq !== 1'b1) begin
+      fail("irq low after a core reset with NONFINITE set and enabled");
+    end
+    write_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE);
+    configure_ddr5(4);
+    offers_before = nonfinite_offers;
+    queue_nonfinite_bag(3, 3);
+    while (nonfinite_offers == offers_before) begin
+      @(posedge clk);
+    end
+    core_reset(CORE_RESET_MINIMUM);
+    expect_register(REGISTER_ERR, 32'h1 << ERR_NONFINITE, 32'hFFFF_FFFF, "ERR after a core reset just after the beat");
+    configure_ddr5(4);
+    write_register(REGISTER_ERR, ERR_MASK);
+    write_register(REGISTER_IRQ_EN, 32'd0);
+    queue_bag(allocate_bag(), 8);
+    drain("nonfinite core reset");
+  endtask
+
   // Core reset in mid-traffic, after REFab and at random lengths (R6)
   task automatic test_core_reset();
     engine_config_t configuration;
@@ -2382,6 +2686,7 @@ module tb_nmp;
       "mixed": test_mixed();
       "refresh_trl": test_refresh_trl();
       "starvation": test_starvation();
+      "nonfinite": test_nonfinite();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
