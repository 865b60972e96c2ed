diff --git a/rtl/rank/sched.sv b/rtl/rank/sched.sv
index 369bc71..ed72220 100644
--- a/rtl/rank/sched.sv
+++ b/rtl/rank/sched.sv
@@ -136,6 +136,7 @@ module sched (
   logic              grant_act;
   logic              grant_pre;
   logic              grant_close;
+  logic [15:0]       cap_hold;
 
   logic              fire_preab;
   logic              fire_refab;
@@ -267,6 +268,7 @@ module sched (
     .tag_room      (tag_room),
     .draining      (draining),
     .block_all     (block_all),
+    .cap_hold      (cap_hold),
     .grant         (grant),
     .grant_read    (grant_read),
     .grant_act     (grant_act),
@@ -276,16 +278,21 @@ module sched (
   );
 
   sched_pick u_pick (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .valid      (valid),
     .ready_read (ready_read),
     .ready_act  (ready_act),
     .ready_pre  (ready_pre),
     .close_ready(close_ready),
     .older      (older),
+    .read_issued(tag_push),
     .grant      (grant),
     .grant_read (grant_read),
     .grant_act  (grant_act),
     .grant_pre  (grant_pre),
-    .grant_close(grant_close)
+    .grant_close(grant_close),
+    .cap_hold   (cap_hold)
   );
 
   sched_refresh u_refresh (
diff --git a/rtl/rank/sched_pick.sv b/rtl/rank/sched_pick.sv
index 3eb408a..57436d4 100644
--- a/rtl/rank/sched_pick.sv
+++ b/rtl/rank/sched_pick.sv
@@ -1,27 +1,34 @@
 // Scheduler pick
 
 module sched_pick (
+  input  logic              clk,
+  input  logic              rst_n,
+  input  logic [15:0]       valid,
   input  logic [15:0]       ready_read,
   input  logic [15:0]       ready_act,
   input  logic [15:0]       ready_pre,
   input  logic              close_ready,
   input  logic [15:0][15:0] older,
+  input  logic              read_issued,
   output logic [15:0]       grant,
   output logic              grant_read,
   output logic              grant_act,
   output logic              grant_pre,
-  output logic              grant_close
+  output logic              grant_close,
+  output logic [15:0]       cap_hold
 );
 
   logic [15:0] oldest_read;
   logic [15:0] oldest_act;
   logic [15:0] oldest_pre;
+  logic [15:0] oldest_row;
   logic        any_read;
   logic        any_act;
   logic        any_pre;
 
-  // Find the oldest ready entry of each command. older[j][i] is set when
-  // entry j entered the window before entry i.
+  // Find the oldest ready entry of each command, and the oldest row in the
+  // window. older[j][i] is set when entry j entered the window before
+  // entry i.
   always_comb begin
     for (int i = 0; i < 16; i++) begin
       logic [15:0] older_than_i;
@@ -31,6 +38,7 @@ module sched_pick (
       oldest_read[i] = ready_read[i] && !(|(ready_read & older_than_i));
       oldest_act[i]  = ready_act[i]  && !(|(ready_act  & older_than_i));
       oldest_pre[i]  = ready_pre[i]  && !(|(ready_pre  & older_than_i));
+      oldest_row[i]  = !(|(valid & older_than_i));
     end
   end
 
@@ -55,4 +63,29 @@ module sched_pick (
     end
   end
 
+  // Count READs of other rows since the oldest row's last command, up to 16
+  // The count follows the registered READ of the previous cycle, and the
+  // cap acts through the ready registers, so nothing is added between the
+  // ready bits and the grant. The hold therefore starts and ends two cycles
+  // late.
+  logic       oldest_served;
+  logic [4:0] hit_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      oldest_served <= 1'b0;
+      hit_count     <= '0;
+    end else begin
+      oldest_served <= |(grant & oldest_row);
+      if (oldest_served) begin
+        hit_count <= '0;
+      end else if (read_issued && !hit_count[4]) begin
+        hit_count <= hit_count + 5'd1;
+      end
+    end
+  end
+
+  // Hold every row but the oldest once the count is full
+  assign cap_hold = {16{hit_count[4]}} & ~oldest_row;
+
 endmodule
diff --git a/rtl/rank/sched_ready.sv b/rtl/rank/sched_ready.sv
index 0ef62dd..085f328 100644
--- a/rtl/rank/sched_ready.sv
+++ b/rtl/rank/sched_ready.sv
@@ -28,6 +28,7 @@ module sched_ready (
   input  logic              tag_room,
   input  logic              draining,
   input  logic              block_all,
+  input  logic [15:0]       cap_hold,
 
   input  logic [15:0]       grant,
   input  logic              grant_read,
@@ -52,9 +53,11 @@ module sched_ready (
       logic       separated;
       logic [1:0] same_bag;
       logic [2:0] free;
+      logic       hold;
 
       bank  = entry_bank[e];
       group = bank[4:2];
+      hold  = draining || cap_hold[e];
 
       // A row that a started entry still reads must stay open
       locked = 1'b0;
@@ -97,11 +100,11 @@ module sched_ready (
       end
 
       base_read[e] = valid[e] && hit[e] && read_ok[bank] && ccd_l_ok[group] && ccd_s_ok
-                     && separated && tag_room && (started[e] || !draining);
+                     && separated && tag_room && (started[e] || !hold);
       base_act[e]  = valid[e] && closed[e] && act_ok[bank] && rrd_ok[group] && faw_ok
-                     && !draining;
+                     && !hold;
       base_pre[e]  = valid[e] && !hit[e] && !closed[e] && pre_ok[bank] && !locked
-                     && !draining;
+                     && !hold;
     end
   end
 
