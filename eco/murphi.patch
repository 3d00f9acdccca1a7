diff --git a/model/murphi/ofe_messages.m b/model/murphi/ofe_messages.m
index 62342c1..1e654ad 100644
--- a/model/murphi/ofe_messages.m
+++ b/model/murphi/ofe_messages.m
@@ -23,6 +23,7 @@ type
     forgotten : count_t;
     abandoned : boolean;
     released : boolean;
+    kill_taken : boolean;
   end;
 
   frame_r : record
@@ -129,6 +130,7 @@ procedure release(s : session_t; outcome : outcome_t);
 begin
   assert !sessions[s].released "second release of one frame";
   sessions[s].released := true;
+  sessions[s].kill_taken := false;
 
   if outcome = SENT_COMMITTED then
     assert sessions[s].state = COMMITTED "frame left committed from another state";
@@ -194,6 +196,7 @@ startstate "power-up"
     sessions[s].forgotten := 0;
     sessions[s].abandoned := false;
     sessions[s].released := false;
+    sessions[s].kill_taken := false;
   endfor;
   clear_order();
   clear_frame();
@@ -256,6 +259,30 @@ ruleset s : session_t do
   endrule;
 endruleset;
 
+-- software, a write of SESSION_KILL. Only sessions in QUEUED or WAITING
+-- change, so a mask without one of them is not fired.
+
+ruleset mask : 1 .. MASKS - 1 do
+  rule "session kill"
+    exists s : session_t do
+      selected(mask, s) & (sessions[s].state = QUEUED | sessions[s].state = WAITING)
+    endexists
+  ==>
+  begin
+    for s : session_t do
+      if selected(mask, s) then
+        switch sessions[s].state
+        case QUEUED, WAITING:
+          cover frame.valid & frame.session = s & !frame.beat0 "kill between frame start and beat 0";
+          sessions[s].state := EXPIRED;
+          sessions[s].kill_taken := true;
+        else
+        endswitch;
+      endif;
+    endfor;
+  endrule;
+endruleset;
+
 -- scoreboard timers
 
 ruleset s : session_t do
@@ -292,8 +319,10 @@ begin
   endfor;
   switch sessions[s].state
   case KILLED:
+    cover sessions[s].kill_taken "frame of a killed session skipped";
     release(s, SKIPPED);
-  case QUEUED, COMMITTED:
+  case QUEUED, COMMITTED, EXPIRED:
+    cover sessions[s].state = EXPIRED "frame of a killed session started";
     frame.valid := true;
     frame.session := s;
     frame.beat0 := false;
@@ -311,7 +340,7 @@ begin
   switch sessions[frame.session].state
   case QUEUED:
     sessions[frame.session].state := WAITING;
-  case COMMITTED, KILLED:
+  case COMMITTED, KILLED, EXPIRED:
   else
     error "beat 0 write in an unexpected state";
   endswitch;
@@ -333,6 +362,7 @@ begin
   egress.poisoned := poisoned;
   egress.seq := frame.seq;
   if !poisoned then
+    assert !sessions[s].kill_taken "frame found QUEUED or WAITING by a kill leaves clean";
     assert frame.seq = sessions[s].sent "frame leaves with a wrong sequence number";
     sessions[s].sent := (sessions[s].sent + 1) % SEQ_RANGE;
   endif;
@@ -411,6 +441,7 @@ begin
     sessions[s].forgotten := sessions[s].owed;
     sessions[s].abandoned := false;
     sessions[s].released := false;
+    sessions[s].kill_taken := false;
   endfor;
   clear_frame();
   clear_order();
@@ -445,7 +476,7 @@ invariant "queued sessions await their start"
   forall i : session_t do
     i < queued ->
       (sessions[order[i]].state = QUEUED | sessions[order[i]].state = COMMITTED
-       | sessions[order[i]].state = KILLED)
+       | sessions[order[i]].state = KILLED | sessions[order[i]].state = EXPIRED)
   endforall;
 
 invariant "SEQ counts the frames that left committed"
diff --git a/model/murphi/ofe_pipeline.m b/model/murphi/ofe_pipeline.m
index eb8cd75..2492593 100644
--- a/model/murphi/ofe_pipeline.m
+++ b/model/murphi/ofe_pipeline.m
@@ -1,12 +1,14 @@
 -- frames are 4 beats instead of 16, the verdict timer expires 4 cycles after
--- the beat 0 write instead of 34, and GUARD_TIME is 3 cycles.
+-- the beat 0 write instead of 34, and GUARD_TIME is 3 cycles. Sequence numbers
+-- are kept modulo 2, which is enough for the SEQ checks: each step moves SEQ or
+-- the count of clean frames by one, so the two first differ by one.
 const
   SESSIONS : 2;
   MASKS : 4;
   LAST : 3;
   LIMIT : 4;
   GUARD : 3;
-  SEQ_RANGE : 4;
+  SEQ_RANGE : 2;
 
 type
   session_t : 0 .. SESSIONS - 1;
@@ -135,15 +137,21 @@ endstartstate;
 
 -- one rule is one clk_core edge. Every decision below reads the registers as
 -- they were before the edge, and the inputs are those sampled at the edge.
-ruleset trig_in : mask_t; vd_mask : mask_t; vd_kill : boolean; room : boolean; tx_reset : boolean do
+-- kill_in is the mask of a SESSION_KILL write taken at the edge. A kill bit
+-- of a session outside QUEUED and WAITING does nothing, so those bits are not
+-- fired, which leaves out only successors that another value already gives.
+ruleset trig_in : mask_t; vd_mask : mask_t; vd_kill : boolean; room : boolean; tx_reset : boolean;
+        kill_in : mask_t do
   rule "clk_core edge"
     forall s : session_t do selected(vd_mask, s) -> gate[s].owed endforall
     & (vd_mask = 0 -> !vd_kill)
+    & forall s : session_t do selected(kill_in, s) -> holding(sessions[s].state) endforall
   ==>
   var
     now : array [session_t] of state_t;
     guarded : array [session_t] of boolean;
     verdict : array [session_t] of boolean;
+    kill : array [session_t] of boolean;
     accept : array [session_t] of boolean;
     beat0 : array [session_t] of boolean;
     release : array [session_t] of boolean;
@@ -155,6 +163,7 @@ ruleset trig_in : mask_t; vd_mask : mask_t; vd_kill : boolean; room : boolean; t
       now[s] := sessions[s].state;
       guarded[s] := (now[s] = EXPIRED | now[s] = RELEASED) & sessions[s].timer = GUARD - 1;
       verdict[s] := selected(vd_mask, s);
+      kill[s] := selected(kill_in, s);
       accept[s] := false;
       beat0[s] := false;
       release[s] := false;
@@ -258,7 +267,10 @@ ruleset trig_in : mask_t; vd_mask : mask_t; vd_kill : boolean; room : boolean; t
           outcome[head] := SKIPPED;
           started := true;
         elsif room then
-          assert now[head] = QUEUED | now[head] = COMMITTED "frame start in an unexpected state";
+          assert now[head] = QUEUED | now[head] = COMMITTED | now[head] = EXPIRED
+            "frame start in an unexpected state";
+          cover now[head] = EXPIRED "frame of a killed session started";
+          cover kill[head] & now[head] = QUEUED "kill at the frame start";
           read_stage.valid := true;
           read_stage.session := head;
           read_stage.beat := 0;
@@ -305,6 +317,10 @@ ruleset trig_in : mask_t; vd_mask : mask_t; vd_kill : boolean; room : boolean; t
 
       case QUEUED, WAITING:
         assert !release[s] | tx_reset "release before the session left QUEUED and WAITING";
+        cover kill[s] & verdict[s] "kill beside a verdict";
+        cover kill[s] & release[s] & !verdict[s] "kill beside an abandonment";
+        cover kill[s] & beat0[s] & !verdict[s] "kill at the beat 0 write";
+        cover kill[s] & now[s] = WAITING & sessions[s].timer = LIMIT - 1 & !verdict[s] "kill at expiry";
         if verdict[s] & release[s] then
           sessions[s].state := IDLE;
           undefine sessions[s].timer;
@@ -314,7 +330,7 @@ ruleset trig_in : mask_t; vd_mask : mask_t; vd_kill : boolean; room : boolean; t
         elsif release[s] then
           sessions[s].state := RELEASED;
           sessions[s].timer := 0;
-        elsif tx_reset | (now[s] = WAITING & sessions[s].timer = LIMIT - 1) then
+        elsif tx_reset | kill[s] | (now[s] = WAITING & sessions[s].timer = LIMIT - 1) then
           sessions[s].state := EXPIRED;
           sessions[s].timer := 0;
         elsif beat0[s] then
@@ -333,6 +349,8 @@ ruleset trig_in : mask_t; vd_mask : mask_t; vd_kill : boolean; room : boolean; t
         endif;
 
       case EXPIRED, RELEASED:
+        cover (verdict[s] | guarded[s]) & !release[s] & !isundefined(sessions[s].passed)
+          "killed session KILLED before its start";
         if verdict[s] | guarded[s] then
           if now[s] = RELEASED | release[s] then
             sessions[s].state := IDLE;
