diff --git a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
index 3700697..02e8131 100644
--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -33,6 +33,7 @@ module axi_regs (
   input  logic             configured,
   input  logic             idle,
   input  logic             bag_id_error,
+  input  logic             nonfinite,
   input  logic [3:0][15:0] rank_dropped,
 
   // Apply handshake with the shadow
@@ -57,9 +58,8 @@ module axi_regs (
   output logic [12:0]      t_refi
 );
 
-  // Bit 2 of ERR and IRQ_EN is reserved
-  localparam logic [3:0] ERR_BITS = 4'b1011;
-  localparam logic [3:0] CORE_EVENT_BITS = 4'b1001;
+  localparam logic [3:0] ERR_BITS = 4'b1111;
+  localparam logic [3:0] CORE_EVENT_BITS = 4'b1101;
 
   // Implemented bits of TIMING0 to TIMING3
   localparam logic [3:0][31:0] TIMING_BITS = {32'h1FFF_03FF, 32'h003F_3F3F, 32'h0F0F_0F0F, 32'h3F7F_3F3F};
@@ -250,7 +250,7 @@ module axi_regs (
       dropped_previous <= rank_dropped;
   end
 
-  assign core_event = {rank_dropped != dropped_previous, 1'b0, 1'b0, bag_id_error};
+  assign core_event = {rank_dropped != dropped_previous, nonfinite, 1'b0, bag_id_error};
 
   // Hold each core event until the AXI side has taken it, because
   // s_axi_aclk samples only every other clk edge
diff --git a/rtl/top/nmp_top.sv b/rtl/top/nmp_top.sv
index 501da2f..ab3e517 100644
--- a/rtl/top/nmp_top.sv
+++ b/rtl/top/nmp_top.sv
@@ -195,6 +195,7 @@ module nmp_top (
   logic             result_last;
   logic [3:0]       result_bag;
   logic [3:0]       result_position;
+  logic             result_nonfinite;
   logic [5:0]       egress_position;
 
   // Configuration
@@ -350,7 +351,8 @@ module nmp_top (
     .result_data  (result_data),
     .result_last  (result_last),
     .result_bag   (result_bag),
-    .result_position(result_position)
+    .result_position(result_position),
+    .result_nonfinite(result_nonfinite)
   );
 
   res_egress u_res_egress (
@@ -397,6 +399,7 @@ module nmp_top (
     .configured    (configured),
     .idle          (engine_idle),
     .bag_id_error  (bag_id_error),
+    .nonfinite     (result_nonfinite),
     .rank_dropped  (rank_dropped),
     .apply_request (apply_request),
     .apply_done    (apply_done),
diff --git a/rtl/top/reduce.sv b/rtl/top/reduce.sv
index 7022a1c..38f6b9a 100644
--- a/rtl/top/reduce.sv
+++ b/rtl/top/reduce.sv
@@ -30,7 +30,8 @@ module reduce #(
   output logic [255:0]      result_data,
   output logic              result_last,
   output logic [3:0]        result_bag,
-  output logic [3:0]        result_position
+  output logic [3:0]        result_position,
+  output logic              result_nonfinite
 );
 
   // A ready bit raised in cycle g brings at most one beat, in cycle
@@ -622,4 +623,18 @@ module reduce #(
   assign result_bag = stage5_bag;
   assign result_position = stage5_position;
 
+  // Flag a result beat with an infinity or NaN in any element
+  logic [7:0] element_nonfinite;
+
+  for (genvar lane = 0; lane < 8; lane++) begin : gen_nonfinite
+    assign element_nonfinite[lane] = sum[32*lane+23 +: 8] == 8'hff;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      result_nonfinite <= 1'b0;
+    else
+      result_nonfinite <= result_valid && (element_nonfinite != 8'd0);
+  end
+
 endmodule
