diff -ruN a/formal/ofe_fire.sby b/formal/ofe_fire.sby
--- a/formal/ofe_fire.sby
+++ b/formal/ofe_fire.sby
@@ -10,7 +10,7 @@
 
 [options]
 prove: mode prove
-prove: depth 1
+prove: depth 4
 cover: mode cover
 cover: depth 24
 bad: mode bmc
diff -ruN a/formal/ofe_fire_props.sv b/formal/ofe_fire_props.sv
--- a/formal/ofe_fire_props.sv
+++ b/formal/ofe_fire_props.sv
@@ -22,6 +22,7 @@
   input logic [3:0]      abandon_q,
   input logic            take_head,
   input logic            rel_valid,
+  input logic [1:0]      rel_sess,
   input logic            rel_sent
 );
 
@@ -111,6 +112,8 @@
   for (genvar s = 0; s < 4; s++) begin : g_session
     always_comb begin
       if (!init_q) begin
+        if (rel_valid && rel_sess == 2'(s))
+          a_release_settled: assert (sess_state[s] inside {COMMITTED, KILLED, EXPIRED});
         if (present_q[s])
           a_present_state: assert (sess_state[s] inside {QUEUED, WAITING, COMMITTED, KILLED, EXPIRED});
         else
@@ -119,11 +122,11 @@
           a_present_held: assert (queued[s] || reading[s] || first[s] || later[s]);
         if (queued[s])
           a_queued: assert (present_q[s] && !reading[s] && !first[s] && !later[s]
-                            && sess_state[s] inside {QUEUED, COMMITTED, KILLED});
+                            && sess_state[s] inside {QUEUED, COMMITTED, KILLED, EXPIRED});
         if (first[s])
-          a_first: assert (present_q[s] && sess_state[s] inside {QUEUED, COMMITTED, KILLED});
+          a_first: assert (present_q[s] && sess_state[s] inside {QUEUED, COMMITTED, KILLED, EXPIRED});
         if (reading[s] && read_beat_q == 4'd0)
-          a_read_first: assert (present_q[s] && sess_state[s] inside {QUEUED, COMMITTED, KILLED});
+          a_read_first: assert (present_q[s] && sess_state[s] inside {QUEUED, COMMITTED, KILLED, EXPIRED});
         if (later[s] || (reading[s] && read_beat_q != 4'd0))
           a_started: assert (present_q[s] && (sess_state[s] != QUEUED || first[s]));
       end
diff -ruN a/formal/ofe_scoreboard_props.sv b/formal/ofe_scoreboard_props.sv
--- a/formal/ofe_scoreboard_props.sv
+++ b/formal/ofe_scoreboard_props.sv
@@ -10,6 +10,7 @@
   input logic                                        vd_valid,
   input logic                                        vd_kill,
   input logic [ofe_pkg::SESSIONS-1:0]                vd_mask,
+  input logic [ofe_pkg::SESSIONS-1:0]                kill_hit,
   input logic [ofe_pkg::SESSIONS-1:0]                st_inflight,
   input logic [ofe_pkg::SESSIONS-1:0]                accept,
   input logic [ofe_pkg::PORTS-1:0]                   beat0_valid,
@@ -117,6 +118,7 @@
     logic        prev_guard;
     logic        prev_pay;
     logic        prev_inflight;
+    logic        prev_killed;
     logic        owed_q;
     logic [TIMER_WIDTH:0] wait_count;
     logic [TIMER_WIDTH:0] dwell;
@@ -157,6 +159,7 @@
       prev_beat0 <= beat0;
       prev_guard <= guard_due;
       prev_inflight <= st_inflight[s];
+      prev_killed <= kill_hit[s];
       if (core_rst) begin
         prev_pay <= 1'b0;
         owed_q <= 1'b0;
@@ -179,6 +182,9 @@
         if (settled_q && state == WAITING && prev_state != WAITING) begin
           a_entry_zero: assert (timer_q[s] == '0);
         end
+        if (settled_q && state == EXPIRED && prev_state != EXPIRED) begin
+          a_expired_zero: assert (timer_q[s] == '0);
+        end
         if (state == WAITING) begin
           a_wait_timer: assert ((TIMER_WIDTH + 1)'(timer_q[s]) == wait_count);
         end
@@ -190,7 +196,7 @@
         if (state == WAITING) begin
           a_wait_bound: assert (wait_count < (TIMER_WIDTH + 1)'(EXPIRY_CYCLES));
         end
-        if (settled_q && state == EXPIRED && prev_state == WAITING && !prev_tx && !prev_release) begin
+        if (settled_q && state == EXPIRED && prev_state == WAITING && !prev_tx && !prev_release && !prev_killed) begin
           a_expiry_exact: assert (wait_count == (TIMER_WIDTH + 1)'(EXPIRY_CYCLES));
         end
         if (state == EXPIRED || state == RELEASED) begin
@@ -224,9 +230,16 @@
         if (settled_q && prev_state == IDLE) begin
           a_accept: assert (state == (prev_accept ? QUEUED : IDLE));
         end
-        if (settled_q && prev_state == QUEUED && prev_beat0 && !prev_verdict && !prev_tx && !prev_release) begin
+        if (settled_q && prev_state == QUEUED && prev_beat0 && !prev_verdict && !prev_tx && !prev_release
+            && !prev_killed) begin
           a_beat0: assert (state == WAITING);
         end
+        if (settled_q && prev_state == EXPIRED && !prev_verdict && !prev_guard && !prev_release) begin
+          a_expired_hold: assert (state == EXPIRED);
+        end
+        if (settled_q && prev_state == RELEASED && !prev_verdict && !prev_guard) begin
+          a_released_hold: assert (state == RELEASED);
+        end
         if (settled_q && (prev_state == COMMITTED || prev_state == KILLED)) begin
           a_release: assert (state == (prev_release ? IDLE : prev_state));
         end
@@ -237,6 +250,12 @@
           a_expired_release_paid: assert (state == IDLE);
         end
 
+        // session kill, after a verdict and a release
+        if (settled_q && (prev_state == QUEUED || prev_state == WAITING) && prev_killed && !prev_verdict
+            && !prev_release) begin
+          a_kill: assert (state == EXPIRED);
+        end
+
         // clk_tx reset, alone or with the release of the abandoned frame
         if (settled_q && (prev_state == QUEUED || prev_state == WAITING) && prev_tx && !prev_verdict) begin
           a_tx_abandon: assert (state == (prev_release ? RELEASED : EXPIRED));
@@ -268,8 +287,8 @@
           c_kill_queued: cover (prev_state == QUEUED && state == KILLED);
           c_kill_waiting: cover (prev_state == WAITING && state == KILLED);
           c_beat0: cover (prev_state == QUEUED && state == WAITING);
-          c_expire: cover (prev_state == WAITING && state == EXPIRED && !prev_tx);
-          c_tx_queued: cover (prev_state == QUEUED && state == EXPIRED);
+          c_expire: cover (prev_state == WAITING && state == EXPIRED && !prev_tx && !prev_killed);
+          c_tx_queued: cover (prev_state == QUEUED && state == EXPIRED && prev_tx);
           c_tx_waiting: cover (prev_state == WAITING && state == EXPIRED && prev_tx);
           c_release_committed: cover (prev_state == COMMITTED && state == IDLE && prev_sent);
           c_release_committed_unsent: cover (prev_state == COMMITTED && state == IDLE && !prev_sent);
@@ -284,6 +303,23 @@
           c_guard_released: cover (prev_state == RELEASED && state == IDLE && !prev_verdict);
           c_abandon_queued: cover (prev_state == QUEUED && state == RELEASED);
           c_abandon_waiting: cover (prev_state == WAITING && state == RELEASED);
+          c_session_kill_queued: cover (prev_state == QUEUED && state == EXPIRED && prev_killed && !prev_tx);
+          c_session_kill_waiting: cover (prev_state == WAITING && state == EXPIRED && prev_killed && !prev_tx
+                                         && wait_count < (TIMER_WIDTH + 1)'(EXPIRY_CYCLES));
+          c_session_kill_beat0: cover (prev_state == QUEUED && state == EXPIRED && prev_killed && prev_beat0
+                                       && !prev_tx);
+          c_session_kill_expiry: cover (prev_state == WAITING && state == EXPIRED && prev_killed && !prev_tx
+                                        && wait_count == (TIMER_WIDTH + 1)'(EXPIRY_CYCLES));
+          c_session_kill_tx: cover (prev_state == WAITING && state == EXPIRED && prev_killed && prev_tx);
+          c_session_kill_lost_commit: cover ((prev_state == QUEUED || prev_state == WAITING) && state == COMMITTED
+                                             && prev_killed);
+          c_session_kill_lost_kill: cover ((prev_state == QUEUED || prev_state == WAITING) && state == KILLED
+                                           && prev_killed);
+          c_session_kill_lost_release: cover ((prev_state == QUEUED || prev_state == WAITING) && state == RELEASED
+                                              && prev_killed);
+          c_session_kill_accept: cover (prev_state == IDLE && state == QUEUED && prev_killed);
+          c_session_kill_expired: cover (prev_state == EXPIRED && state == EXPIRED && prev_killed);
+          c_session_kill_guard: cover (prev_state == EXPIRED && state == KILLED && prev_killed && !prev_verdict);
         end
       end
     end
