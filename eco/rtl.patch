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
index 8966f06..f2ef688 100644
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
@@ -143,6 +152,8 @@ module ofe_scoreboard #(
     // The three candidate next states are built without vd_*, which arrive late in the cycle, so the verdict only
     // selects one of them. Reset is folded into the candidates for the same reason. A release of a QUEUED or
     // WAITING session can only be an abandonment under the clk_tx reset, and it counts as expiry and release.
+    // A kill acts as the clk_tx reset does in these two states, so it enters only the candidate without a
+    // verdict, and loses to a release.
     always_comb begin
       none_next = state_q[s];
       commit_next = state_q[s];
@@ -157,7 +168,7 @@ module ofe_scoreboard #(
         QUEUED: begin
           if (release_hit) begin
             none_next = RELEASED;
-          end else if (tx_rst_core) begin
+          end else if (tx_rst_core || kill_hit[s]) begin
             none_next = EXPIRED;
           end else if (beat0_hit) begin
             none_next = WAITING;
@@ -168,7 +179,7 @@ module ofe_scoreboard #(
         WAITING: begin
           if (release_hit) begin
             none_next = RELEASED;
-          end else if (tx_rst_core || expire) begin
+          end else if (tx_rst_core || expire || kill_hit[s]) begin
             none_next = EXPIRED;
           end
           commit_next = release_hit ? IDLE : COMMITTED;
@@ -307,10 +318,8 @@ module ofe_scoreboard #(
   end
 
   // sequence numbers and identifications
-  logic cfg_start;
   logic seq_page;
 
-  assign cfg_start = cfg_sel & ~cfg_ack & ~core_rst;
   assign seq_page = cfg_addr[15:8] == 8'h02;
 
   for (genvar s = 0; s < SESSIONS; s++) begin : g_write
