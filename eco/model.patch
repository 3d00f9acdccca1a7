--- a/model/ofe_model.sv
+++ b/model/ofe_model.sv
@@ -57,6 +57,8 @@
     longint       beat15_ps;
     longint       dropped_e0;
     bit           frame_seen;
+    bit           start_open;
+    bit           abandon_window;
     longint       expired_low;
     longint       expired_high;
     bit           guard_rec;
@@ -139,6 +141,7 @@
     int           races_accepted [4];
     int           races_dropped [4];
     int           counts_resolved;
+    int           kills_taken;
     int           expiry_decided;
     int           expiry_either;
     longint       closest_accept;
@@ -167,6 +170,7 @@
       races_accepted = '{default: 0};
       races_dropped = '{default: 0};
       counts_resolved = 0;
+      kills_taken = 0;
       expiry_decided = 0;
       expiry_either = 0;
       closest_accept = NEVER;
@@ -468,8 +472,10 @@
       if (info.frame_seen)
         return 1;
       case (info.state)
-        WAITING, COMMITTED, EXPIRED:
+        WAITING, COMMITTED:
           return 1;
+        EXPIRED:
+          return !info.start_open;
         KILLED:
           return !info.skipped && !info.maybe_skipped;
         QUEUED:
@@ -642,7 +648,8 @@
     endfunction
 
     // one clk_core core_edge: the verdict captured at it and the acceptance of the trigger captured at the one before
-    function void step(bit trig_valid, logic [255:0] trig_data, bit vd_valid, bit vd_kill, bit [31:0] vd_mask);
+    function void step(bit trig_valid, logic [255:0] trig_data, bit vd_valid, bit vd_kill, bit [31:0] vd_mask,
+                       bit [31:0] kill_mask = 0);
       bit [31:0] verdict_now;
       bit [31:0] port_first;
       bit [31:0] count_before;
@@ -673,6 +680,7 @@
             sessions[s].verdict_edge = core_edge;
             if (sessions[s].release_low == NEVER)
               sessions[s].release_low = core_edge;
+            killed_before_start(s, core_edge);
           end
           RELEASED: begin
             verdict_count_unsure(s);
@@ -706,6 +714,7 @@
             sessions[s].kill = 1;
             sessions[s].release_pending = 1;
             sessions[s].verdict_edge = core_edge;
+            killed_before_start(s, core_edge);
           end else begin
             sessions[s].state = IDLE;
             left_released[s] = 1;
@@ -721,6 +730,11 @@
         end
       end
 
+      // session kill, which a verdict at the same edge overrides
+      for (int s = 0; s < SESSIONS; s++)
+        if (kill_mask[s] && !verdict_now[s])
+          kill_session(s);
+
       // acceptance at E1
       port_first = '1;
       if (trigger_held) begin
@@ -772,6 +786,59 @@
       return 2;
     endfunction
 
+    // SESSION_KILL at this edge. QUEUED and WAITING expire, and the guard time runs from here. A session whose
+    // beat 0 edge is a window may have expired already, and a clk_tx reset seen within its window may come
+    // after the kill.
+    function void kill_session(int s);
+      session_t info = sessions[s];
+      bit window = placeholder(s);
+      if (info.status_pending && info.status_edge < core_edge)
+        error($sformatf("kill for session %0d while its acceptance is unresolved", s));
+      case (info.state)
+        QUEUED, WAITING: begin
+          kills_taken++;
+          if (window) begin
+            sessions[s].expired_low = min2(core_edge, info.write_edge + EXPIRY_CYCLES);
+            sessions[s].expired_high = (info.write_high == NEVER) ? core_edge
+                                       : min2(core_edge, info.write_high + EXPIRY_CYCLES);
+            sessions[s].start_open = !info.frame_seen;
+          end else begin
+            sessions[s].expired_low = core_edge;
+            sessions[s].expired_high = core_edge;
+          end
+          sessions[s].state = EXPIRED;
+          sessions[s].release_low = max2(core_edge + 1, info.write_edge + 15);
+          if (window)
+            sessions[s].release_low = min2(sessions[s].release_low, info.write_edge + EXPIRY_CYCLES + 1);
+        end
+        RELEASED:
+          if (info.abandon_window) begin
+            sessions[s].expired_low = min2(info.expired_low, core_edge);
+            sessions[s].expired_high = min2(info.expired_high, core_edge);
+          end
+        default: ;
+      endcase
+    endfunction
+
+    // A killed session that turns KILLED at edge x before its frame starts is skipped. Only a session queued
+    // behind another frame can be killed before its start, so the start is a lower bound.
+    function void killed_before_start(int s, longint x);
+      session_t info = sessions[s];
+      if (!info.start_open || info.frame_seen)
+        return;
+      sessions[s].start_open = 0;
+      if (x < info.start_low) begin
+        sessions[s].skipped = 1;
+        sessions[s].release_low = info.start_low;
+        sessions[s].release_high = NEVER;
+        record_free[port_of(s)] = NEVER;
+        remove_last_from_queue(s);
+      end else begin
+        sessions[s].maybe_skipped = 1;
+        sessions[s].release_low = x + 1;
+      end
+    endfunction
+
     function void take_verdict(int s, bit kill);
       session_t info = sessions[s];
       int p = port_of(s);
@@ -935,6 +1002,7 @@
         sessions[s].verdict_edge = core_edge - 1;
         if (sessions[s].release_low == NEVER)
           sessions[s].release_low = low + 1;
+        killed_before_start(s, core_edge - 1);
       end
     endfunction
 
@@ -1014,6 +1082,7 @@
                 x_low = min2(low, sessions[s].write_edge + EXPIRY_CYCLES);
               sessions[s].expired_low = x_low;
               sessions[s].expired_high = high;
+              sessions[s].abandon_window = 1;
             end
             sessions[s].state = RELEASED;
             write_record(s, OUTCOME_ABANDONED);
