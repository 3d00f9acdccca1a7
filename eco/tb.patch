--- a/tb/ofe_tb.sv
+++ b/tb/ofe_tb.sv
@@ -182,6 +182,17 @@
     trigger_plan[at_edge] = data;
   endfunction
 
+  // SESSION_KILL writes by the edge at which the scoreboard takes them, two edges after the handshake on clk_cfg
+  localparam int TAKE_EDGES = 2;
+  bit [31:0] kill_schedule [longint];
+  longint    last_kill_edge = -1;
+  bit [31:0] kill_hold = 0;
+
+  function automatic void schedule_kill(longint at_edge, bit [31:0] mask);
+    kill_schedule[at_edge] = mask;
+    last_kill_edge = at_edge;
+  endfunction
+
   function automatic void plan_verdict(longint at_edge, bit kill, bit [31:0] mask);
     if (kill) begin
       if (kill_plan.exists(at_edge))
@@ -335,7 +346,12 @@
       bit v_valid = 0;
       bit v_kill = 0;
       bit [31:0] v_mask = $urandom;
+      bit [31:0] k_mask = 0;
       hold_unresolved(next);
+      if (kill_schedule.exists(next)) begin
+        k_mask = kill_schedule[next];
+        kill_schedule.delete(next);
+      end
       if (t_valid) begin
         t_data = trigger_plan[next];
         trigger_plan.delete(next);
@@ -358,6 +374,8 @@
         $display("%0t edge %0d trigger mask %h select %0d", $time, next, t_data[31:0], t_data[39:32]);
       if (trace && v_valid)
         $display("%0t edge %0d verdict kill %b mask %h", $time, next, v_kill, v_mask);
+      if (trace && k_mask != 0)
+        $display("%0t edge %0d session kill %h", $time, next, k_mask);
       trig_valid = t_valid;
       trig_data = t_data;
       vd_valid = v_valid;
@@ -380,7 +398,7 @@
         expected_status = '0;
         expected_care = '1;
       end else begin
-        model.step(t_valid, t_data, v_valid, v_kill, v_mask);
+        model.step(t_valid, t_data, v_valid, v_kill, v_mask, k_mask);
       end
     end
   endtask
@@ -667,6 +685,8 @@
       frames_seen++;
       if (user)
         frames_poisoned++;
+      if (kill_watch && last_kill_edge >= 0)
+        kill_tail(p, user);
       if (frame_closing[p]) begin
         frames_closed++;
         if (frame_zeroed[p] && !user)
@@ -750,8 +770,11 @@
       axil_wstrb = $urandom;
       axil_bready = aw_done && w_done && wait_slots >= b_delay;
       @(cfg_edge);
-      if (axil_awvalid && snap_awready)
+      if (axil_awvalid && snap_awready) begin
         aw_done = 1;
+        if (addr == 16'h0018)
+          schedule_kill(core_edge + TAKE_EDGES, data);
+      end
       if (axil_wvalid && snap_wready)
         w_done = 1;
       if (axil_bready && snap_bvalid) begin
@@ -844,6 +867,60 @@
       fail($sformatf("%s at %h reads %h, expected %h", what, addr, data, expected));
   endtask
 
+  // SESSION_KILL, with the sessions it selects kept out of random triggers until it is answered
+  task automatic session_kill(bit [31:0] mask, output bit [1:0] resp);
+    kill_hold = mask;
+    axil_write(16'h0018, mask, resp);
+    kill_hold = 0;
+  endtask
+
+  // the first kill's edge at or after an edge, for a write started six edges before it on a clk_cfg edge
+  function automatic longint kill_edge(longint earliest);
+    longint first_cfg = core_edge + ((cfg_phase === 1'b1) ? 1 : 2);
+    return earliest + ((earliest - first_cfg) & 1);
+  endfunction
+
+  task automatic kill_at(bit [31:0] mask, longint target, output bit [1:0] resp, input bit cut = 0);
+    if (core_edge + 1 > target - 6)
+      fail($sformatf("kill at edge %0d planned too late", target));
+    wait_edge(target - 6);
+    if (cfg_phase !== 1'b1)
+      fail($sformatf("kill at edge %0d does not follow a clk_cfg edge", target));
+    session_kill(mask, resp);
+    if (last_kill_edge != target)
+      fail($sformatf("kill planned at edge %0d taken at %0d", target, last_kill_edge));
+    if (resp !== 2'b00 && !cut)
+      fail($sformatf("SESSION_KILL answered %b", resp));
+  endtask
+
+  // No unpoisoned frame leaves after this clk_tx edge, counted from the kill's edge. A frame committed by
+  // the kill's edge was accepted by the edge before it, so an idle port writes its beat 0 at most two edges
+  // after the kill (E4 = E1 + 3). Two clk_core cycles are less than one clk_tx cycle, so beat 0 is presented
+  // from the fourth clk_tx edge after the kill at the latest, and the port's four frames of 16 cycles have
+  // their last beat taken by edge 4 + 4 * 16.
+  localparam int KILL_BOUND_TX = 68;
+  bit kill_watch = 0;
+  int kill_tail_max = 0;
+  int kill_tail_frames [8];
+
+  function automatic void kill_tail(int p, bit user);
+    longint taken = tx_edge + 1;
+    longint first = tx_edge_after(core_edge_time(last_kill_edge));
+    int edges = int'(taken - first + 1);
+    if (taken < first)
+      return;
+    kill_tail_frames[p]++;
+    if (kill_tail_frames[p] > 4)
+      fail($sformatf("port %0d sent frame %0d after the kill", p, kill_tail_frames[p]));
+    if (!user) begin
+      if (edges > kill_tail_max)
+        kill_tail_max = edges;
+      if (edges > KILL_BOUND_TX)
+        fail($sformatf("port %0d unpoisoned frame taken at clk_tx edge %0d after the kill, bound %0d", p, edges,
+                       KILL_BOUND_TX));
+    end
+  endfunction
+
   // register writes as the model sees them
   bit [31:0] staged_low;
   function automatic void model_write(bit [15:0] addr, bit [31:0] data);
@@ -1013,7 +1090,8 @@
     for (int s = 0; s < 32; s++)
       if (model.sessions[s].status_pending || model.sessions[s].count_pending)
         return 0;
-    return commit_plan.size() == 0 && kill_plan.size() == 0 && trigger_plan.size() == 0;
+    return commit_plan.size() == 0 && kill_plan.size() == 0 && trigger_plan.size() == 0
+           && kill_schedule.size() == 0;
   endfunction
 
   // A port whose queue holds only killed sessions, none of which has shown a frame, and which has been
@@ -1103,7 +1181,7 @@
         // a trigger still waiting for its acceptance edge decides the state that this one meets, and a third
         // frame cannot follow one that egress has not shown yet
         if (model.sessions[s].status_pending || (model.trigger_held && model.trigger_data[s])
-            || model.pending_release.exists(s))
+            || model.pending_release.exists(s) || kill_hold[s])
           continue;
         if (kind == ACCEPT_SURE && $urandom_range(0, 99) < 45)
           mask[s] = 1;
@@ -1533,6 +1611,8 @@
     expect_outcome(16, OUTCOME_POISONED);
     expect_outcome(17, OUTCOME_SKIPPED);
 
+    kill_races();
+
     // verdicts for idle sessions
     verdict(0, 32'hFFFF_0000, at);
     verdict(1, 32'h0000_FFFF, at);
@@ -1540,6 +1620,75 @@
     final_checks();
   endtask
 
+  task automatic kill_races();
+    longint e0;
+    longint k;
+    bit [1:0] resp;
+
+    // a commit or a kill at the kill's edge wins
+    single(0, e0);
+    k = kill_edge(e0 + 10);
+    plan_verdict(k, 0, 32'h1);
+    kill_at(32'h1, k, resp);
+    single(4, e0);
+    k = kill_edge(e0 + 10);
+    plan_verdict(k, 1, 32'h1 << 4);
+    kill_at(32'h1 << 4, k, resp);
+    wait_settled();
+    expect_outcome(0, OUTCOME_COMMITTED);
+    expect_outcome(4, OUTCOME_POISONED);
+
+    // acceptance at the kill's edge, and E2, E3 and E4, the last with its port held
+    wait_ports_idle(8'h3C);
+    wait_cycles(8);
+    k = kill_edge(core_edge + 12);
+    ready_hold_low[5] = 1;
+    plan_trigger(k - 1, trigger_word(32'h1 << 8, 0));
+    plan_trigger(k - 2, trigger_word(32'h1 << 12, 0));
+    plan_trigger(k - 3, trigger_word(32'h1 << 16, 0));
+    plan_trigger(k - 4, trigger_word(32'h1 << 20, 0));
+    plan_verdict(k + 8, 0, 32'h1 << 8);
+    plan_verdict(k + 30, 0, 32'h1 << 12);
+    kill_at(32'h0011_1100, k, resp);
+    expect_state(20, EXPIRED);
+    ready_hold_low[5] = 0;
+    verdict(1, 32'h1 << 20, e0);
+    wait_settled();
+    expect_outcome(8, OUTCOME_COMMITTED);
+    for (int s = 12; s <= 20; s += 4)
+      expect_outcome(s, OUTCOME_POISONED);
+
+    // at the expiry edge and at the end of the guard time, then again while EXPIRED
+    wait_ports_idle(8'hC0);
+    wait_cycles(8);
+    k = kill_edge(core_edge + 110);
+    ready_hold_low[6] = 1;
+    plan_trigger(k - 4 - EXPIRY_CYCLES, trigger_word(32'h1 << 24, 0));
+    plan_trigger(k - 4 - EXPIRY_CYCLES - 64, trigger_word(32'h1 << 28, 0));
+    kill_at(32'h1100_0000, k, resp);
+    kill_at(32'h1100_0000, kill_edge(k + 30), resp);
+    expect_state(24, EXPIRED);
+    ready_hold_low[6] = 0;
+    wait_settled();
+    expect_outcome(24, OUTCOME_POISONED);
+    expect_outcome(28, OUTCOME_POISONED);
+
+    // frames not started: sent poisoned, skipped after a verdict, skipped after the guard time
+    wait_ports_idle(8'h2);
+    wait_cycles(8);
+    fire(32'hF << 4, 0, e0);
+    plan_verdict(e0 + 6, 0, 32'h1 << 4);
+    k = kill_edge(e0 + 10);
+    plan_verdict(k + 2, 0, 32'h1 << 6);
+    plan_verdict(k + 50, 0, 32'h1 << 5);
+    kill_at(32'hE << 4, k, resp);
+    wait_settled();
+    expect_outcome(4, OUTCOME_COMMITTED);
+    expect_outcome(5, OUTCOME_POISONED);
+    expect_outcome(6, OUTCOME_SKIPPED);
+    expect_outcome(7, OUTCOME_SKIPPED);
+  endtask
+
   task automatic test_order();
     longint e0;
     longint at;
@@ -1603,6 +1752,40 @@
     close_owed();
     wait_settled();
     final_checks();
+
+    // stop everything under random traffic: four sessions of port 2 queued and committed, SESSION_ENABLE to
+    // 0, then a kill of every session
+    for (int p = 0; p < 4; p++)
+      ready_mode[p] = READY_HIGH;
+    fork
+      random_traffic(2500, 8'h0B);
+    join_none
+    wait_cycles(600);
+    wait_ports_idle(8'h4);
+    fire(32'hF << 8, 0, e0);
+    plan_verdict(e0 + 2, 0, 32'hF << 8);
+    wait_edge(e0 + 3);
+    reg_write(16'h0004, 32'h0);
+    last_kill_edge = -1;
+    kill_watch = 1;
+    begin
+      bit [1:0] resp;
+      session_kill('1, resp);
+      if (resp !== 2'b00)
+        fail($sformatf("SESSION_KILL answered %b", resp));
+    end
+    while (traffic_on)
+      @(negedge clk_core);
+    wait_settled();
+    close_owed();
+    wait_settled();
+    kill_watch = 0;
+    for (int s = 8; s < 12; s++)
+      expect_outcome(s, OUTCOME_COMMITTED);
+    $display("kill of every session at edge %0d, trigger at %0d: last unpoisoned frame taken at clk_tx edge %0d after it, bound %0d",
+             last_kill_edge, e0, kill_tail_max, KILL_BOUND_TX);
+    $display("FIGURE kill_tail_tx_cycles %0d", kill_tail_max);
+    final_checks();
   endtask
 
   // AXI4-Lite traffic across a clk_core reset: every access is answered, cut ones with SLVERR
@@ -1682,6 +1865,29 @@
     end
     check_session(0);
 
+    // a kill taken before the reset is lost with it, one whose edge the reset reaches is not taken
+    for (int step = 0; step < 3; step++) begin
+      longint k;
+      bit [1:0] resp;
+      single(0, e0);
+      k = kill_edge(e0 + 12);
+      fork
+        kill_at(32'h1, k, resp, 1);
+        begin
+          wait_edge(k + 1 - step);
+          core_reset_pulse(24);
+        end
+      join
+      if (step > 0 && resp !== 2'b10)
+        fail($sformatf("SESSION_KILL at the reset's edge answered %b", resp));
+      wait_ready();
+      wait_settled();
+      single(0, e0);
+      plan_verdict(e0 + 8, 0, 32'h1);
+      wait_settled();
+      expect_outcome(0, OUTCOME_COMMITTED);
+    end
+
     // the MAC holds eg_tready low with part of a frame in the FIFO
     ready_hold_low[1] = 1;
     single(4, e0);
@@ -1757,6 +1963,30 @@
       expect_outcome(4, OUTCOME_ABANDONED);
     end
 
+    // kills before the clk_tx reset is seen, at its edge and at the releases of the abandoned frames
+    for (int step = 0; step < 8; step++) begin
+      longint k;
+      longint x;
+      bit [1:0] resp;
+      wait_ports_idle(8'hFF);
+      wait_cycles(8);
+      fire(32'hF << 8, 0, e0);
+      x = e0 + 20;
+      k = kill_edge(x - 1 + step);
+      fork
+        kill_at(32'hF << 8, k, resp);
+        begin
+          wait_edge(x);
+          tx_reset_pulse(24);
+        end
+      join
+      wait_ready();
+      close_owed();
+      wait_settled();
+      for (int s = 8; s < 12; s++)
+        expect_outcome(s, OUTCOME_ABANDONED);
+    end
+
     // every port in mid-frame with three sessions queued behind it
     wait_ports_idle(8'hFF);
     wait_cycles(8);
@@ -1862,7 +2092,7 @@
     bit [1:0] resp_write;
     bit [1:0] resp_read;
     longint e0;
-    bit [15:0] unused [8] = '{16'h0018, 16'h003C, 16'h0050, 16'h00FC, 16'h0120, 16'h0300, 16'h4400, 16'hC000};
+    bit [15:0] unused [8] = '{16'h001C, 16'h003C, 16'h0050, 16'h00FC, 16'h0120, 16'h0300, 16'h4400, 16'hC000};
     setup_sessions(32'h0000_00F0, 4'b0001, '1, 1024);
 
     // read-only, unused and reset values
@@ -1874,6 +2104,8 @@
       reg_write(unused[i], $urandom);
       check_read(unused[i], 32'h0, "unused address");
     end
+    reg_write(16'h0018, $urandom);
+    check_read(16'h0018, 32'h0, "SESSION_KILL");
 
     // read-write registers
     for (int k = 0; k < 4; k++) begin
@@ -2022,11 +2254,35 @@
         reg_write(16'h0004, enable);
         enable_writes++;
       end
+      if (round % 3 == 1)
+        random_kill();
       round++;
     end
   endtask
   int enable_writes = 0;
   int guard_writes = 0;
+  int kill_writes = 0;
+
+  // The status has yet to tell the acceptance of some sessions, or whether an expiry that the model places
+  // in a window has already run into the guard time. Those are left out of the mask.
+  task automatic random_kill();
+    bit [31:0] mask = 0;
+    bit [1:0] resp;
+    for (int s = 0; s < 32; s++) begin
+      longint low;
+      longint high;
+      model.guard_bounds(s, low, high);
+      if (model.sessions[s].status_pending || (model.trigger_held && model.trigger_data[s])
+          || (model.placeholder(s) && low != NEVER && low <= core_edge + 16))
+        continue;
+      if ($urandom_range(0, 99) < 40)
+        mask[s] = 1;
+    end
+    session_kill(mask, resp);
+    if (resp !== 2'b00)
+      fail($sformatf("SESSION_KILL answered %b", resp));
+    kill_writes++;
+  endtask
 
   task automatic test_reconfig();
     setup_sessions('1, 4'b0101, '1, 120);
@@ -2048,7 +2304,8 @@
     close_owed();
     wait_settled();
     final_checks();
-    $display("SESSION_ENABLE writes %0d, GUARD_TIME writes %0d", enable_writes, guard_writes);
+    $display("SESSION_ENABLE writes %0d, GUARD_TIME writes %0d, SESSION_KILL writes %0d", enable_writes, guard_writes,
+             kill_writes);
   endtask
 
   // Scan mode without shifting: every flip-flop runs on scan_clk, so the outputs change only at its rising
@@ -2161,6 +2418,7 @@
              model.counts_resolved, model.guard_windows_lost, alternatives_taken);
     $display("commits near the expiry of a frame queued behind another: %0d decided by the egress bounds, %0d either way",
              model.expiry_decided, model.expiry_either);
+    $display("sessions expired by SESSION_KILL %0d", model.kills_taken);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
