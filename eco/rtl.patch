diff --git a/rtl/ofe_axil.sv b/rtl/ofe_axil.sv
index 05f89c3..7a9cc7c 100644
--- a/rtl/ofe_axil.sv
+++ b/rtl/ofe_axil.sv
@@ -83,7 +83,7 @@ module ofe_axil (
   function automatic logic [10:0] target_of(input logic [15:2] addr, input logic write);
     logic [10:0] sel;
     sel = '0;
-    if (addr[15:8] == 8'h02) begin
+    if (addr[15:8] == 8'h02 || (write && addr == 14'h0006)) begin
       sel[0] = 1'b1;
     end else if (!write && (addr == 14'h0003 || addr == 14'h0004 || addr == 14'h0005 || addr[15:4] == 12'h004)) begin
       sel[0] = 1'b1;
diff --git a/rtl/ofe_scoreboard.sv b/rtl/ofe_scoreboard.sv
index 8966f06..543caee 100644
--- a/rtl/ofe_scoreboard.sv
+++ b/rtl/ofe_scoreboard.sv
@@ -119,6 +119,15 @@ module ofe_scoreboard #(
       reset_seen_q <= 1'b1;
   end
 
+  // session kill, a write of SESSION_KILL
+  logic                cfg_start;
+  logic                kill_write;
+  logic [SESSIONS-1:0] kill_hit;
+
+  assign cfg_start = cfg_sel & ~cfg_ack & ~core_rst;
+  assign kill_write = cfg_start & cfg_write & (cfg_addr[15:2] == 14'h0006);
+  assign kill_hit = kill_write ? cfg_wdata[SESSIONS-1:0] : '0;
+
   // session state machines
   for (genvar s = 0; s < SESSIONS; s++) begin : g_session
     localparam int PORT = s / PER_PORT;
@@ -134,15 +143,19 @@ module ofe_scoreboard #(
     logic [2:0] none_next;
     logic [2:0] commit_next;
     logic [2:0] kill_next;
+    logic       kill_taken;
 
     assign beat0_hit = beat0_valid[PORT] & (beat0_sess[PORT] == INDEX);
     assign release_hit = rel_valid[PORT] & (rel_sess[PORT] == INDEX);
     assign expire = timer_q[s] >= EXPIRY_COUNT;
     assign guard_hit = 16'(timer_q[s]) >= guard_last;
+    assign kill_taken = kill_hit[s] & ~tx_rst_core & ((state_q[s] == QUEUED) | (state_q[s] == WAITING));
 
     // The three candidate next states are built without vd_*, which arrive late in the cycle, so the verdict only
     // selects one of them. Reset is folded into the candidates for the same reason. A release of a QUEUED or
     // WAITING session can only be an abandonment under the clk_tx reset, and it counts as expiry and release.
+    // A kill of a QUEUED or WAITING session is taken only without that reset, which has the same effect, and
+    // it leaves the verdict free to commit or kill.
     always_comb begin
       none_next = state_q[s];
       commit_next = state_q[s];
@@ -204,6 +217,12 @@ module ofe_scoreboard #(
         end
       endcase
 
+      if (kill_taken) begin
+        none_next = EXPIRED;
+        commit_next = COMMITTED;
+        kill_next = KILLED;
+      end
+
       if (core_rst) begin
         none_next = IDLE;
         commit_next = IDLE;
@@ -307,10 +326,8 @@ module ofe_scoreboard #(
   end
 
   // sequence numbers and identifications
-  logic cfg_start;
   logic seq_page;
 
-  assign cfg_start = cfg_sel & ~cfg_ack & ~core_rst;
   assign seq_page = cfg_addr[15:8] == 8'h02;
 
   for (genvar s = 0; s < SESSIONS; s++) begin : g_write
