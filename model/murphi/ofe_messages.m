const
  SESSIONS : 2;
  SEQ_RANGE : 4;
  MASKS : 4;

type
  session_t : 0 .. SESSIONS - 1;
  slot_t : 0 .. SESSIONS;
  count_t : 0 .. 2;
  seq_t : 0 .. SEQ_RANGE - 1;
  mask_t : 0 .. MASKS - 1;

  state_t : enum { IDLE, QUEUED, WAITING, COMMITTED, KILLED, EXPIRED, RELEASED };
  outcome_t : enum { SENT_COMMITTED, SENT_POISONED, SKIPPED, ABANDONED };

  -- seq is SEQ[s] in payload lengths from its initial value, and sent counts
  -- the frames that left with eg_tuser low, both modulo SEQ_RANGE
  session_r : record
    state : state_t;
    seq : seq_t;
    sent : seq_t;
    owed : count_t;
    forgotten : count_t;
    abandoned : boolean;
    released : boolean;
  end;

  frame_r : record
    valid : boolean;
    session : session_t;
    beat0 : boolean;
    seq : seq_t;
  end;

  egress_r : record
    valid : boolean;
    session : session_t;
    poisoned : boolean;
    seq : seq_t;
  end;

var
  sessions : array [session_t] of session_r;
  order : array [session_t] of session_t;
  queued : slot_t;
  frame : frame_r;
  egress : egress_r;
  tx_reset : boolean;
  flushing : boolean;
  guard : boolean;
  core_reset_seen : boolean;
  older : array [session_t] of array [session_t] of boolean;

function live_owed(s : session_t) : count_t;
begin
  return sessions[s].owed - sessions[s].forgotten;
end;

function inflight(s : session_t) : boolean;
begin
  switch sessions[s].state
  case QUEUED, WAITING, EXPIRED, RELEASED:
    return true;
  else
    return false;
  endswitch;
end;

procedure clear_frame();
begin
  frame.valid := false;
  undefine frame.session;
  undefine frame.beat0;
  undefine frame.seq;
end;

procedure clear_egress();
begin
  egress.valid := false;
  undefine egress.session;
  undefine egress.poisoned;
  undefine egress.seq;
end;

procedure clear_order();
begin
  queued := 0;
  undefine order;
  for i : session_t do
    for j : session_t do
      older[i][j] := false;
    endfor;
  endfor;
end;

procedure pop_order();
begin
  for i : session_t do
    if i + 1 < queued then
      order[i] := order[i + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine order[queued];
end;

function selected(mask : mask_t; s : session_t) : boolean;
var bits : mask_t;
begin
  bits := mask;
  for i : session_t do
    if i < s then
      bits := bits / 2;
    endif;
  endfor;
  return bits % 2 = 1;
end;

procedure to_idle(s : session_t);
begin
  assert sessions[s].released "session returns to IDLE without a release";
  assert live_owed(s) = 0 "session returns to IDLE with its verdict still owed";
  sessions[s].state := IDLE;
  sessions[s].released := false;
end;

-- release from the fire unit, with the frame outcome
procedure release(s : session_t; outcome : outcome_t);
begin
  assert !sessions[s].released "second release of one frame";
  sessions[s].released := true;

  if outcome = SENT_COMMITTED then
    assert sessions[s].state = COMMITTED "frame left committed from another state";
  endif;

  switch sessions[s].state
  case COMMITTED:
    -- a committed frame abandoned by a tx reset is released without advance
    if outcome = SENT_COMMITTED then
      sessions[s].seq := (sessions[s].seq + 1) % SEQ_RANGE;
    endif;
    to_idle(s);
  case KILLED:
    to_idle(s);
  case EXPIRED:
    sessions[s].state := RELEASED;
  else
    error "release in an unexpected state";
  endswitch;
end;

-- verdict from the risk gate, oldest owed first
procedure verdict(s : session_t; kill : boolean);
begin
  if sessions[s].forgotten > 0 then
    sessions[s].forgotten := sessions[s].forgotten - 1;
    sessions[s].owed := sessions[s].owed - 1;
    assert sessions[s].state = IDLE "verdict for a forgotten frame reaches a new frame";
  else
    assert sessions[s].owed = 1 "verdict sent without a rise of st_inflight";
    sessions[s].owed := 0;
    switch sessions[s].state
    case QUEUED, WAITING:
      sessions[s].state := (kill ? KILLED : COMMITTED);
    case EXPIRED:
      sessions[s].state := KILLED;
    case RELEASED:
      to_idle(s);
    else
      error "verdict in a state that owes none";
    endswitch;
  endif;
end;

procedure guard_time(s : session_t);
begin
  switch sessions[s].state
  case EXPIRED:
    sessions[s].state := KILLED;
  case RELEASED:
    to_idle(s);
  else
    error "guard time in an unexpected state";
  endswitch;
end;

startstate "power-up"
  for s : session_t do
    sessions[s].state := IDLE;
    sessions[s].seq := 0;
    sessions[s].sent := 0;
    sessions[s].owed := 0;
    sessions[s].forgotten := 0;
    sessions[s].abandoned := false;
    sessions[s].released := false;
  endfor;
  clear_order();
  clear_frame();
  clear_egress();
  tx_reset := false;
  flushing := false;
  guard := false;
  core_reset_seen := false;
endstartstate;

-- decision block

ruleset mask : 1 .. MASKS - 1 do
  rule "trigger"
    !tx_reset & !flushing & !guard
  ==>
  begin
    for s : session_t do
      if selected(mask, s) & sessions[s].state = IDLE then
        sessions[s].state := QUEUED;
        sessions[s].owed := sessions[s].owed + 1;
        assert live_owed(s) <= 1 "two verdicts owed to one session";
        for i : session_t do
          older[i][s] := false;
          older[s][i] := false;
        endfor;
        for i : session_t do
          if i < queued then
            older[order[i]][s] := true;
          endif;
        endfor;
        order[queued] := s;
        queued := queued + 1;
      endif;
    endfor;
  endrule;
endruleset;

-- risk gate

ruleset s : session_t; kill : boolean do
  rule "verdict"
    sessions[s].owed > 0
  ==>
  begin
    verdict(s, kill);
  endrule;
endruleset;

-- the risk gate may never answer; its latency is bounded by the guard time
ruleset s : session_t do
  rule "verdict lost"
    sessions[s].owed > 0
  ==>
  begin
    sessions[s].owed := sessions[s].owed - 1;
    if sessions[s].forgotten > 0 then
      sessions[s].forgotten := sessions[s].forgotten - 1;
    endif;
  endrule;
endruleset;

-- scoreboard timers

ruleset s : session_t do
  rule "expiry"
    sessions[s].state = WAITING
  ==>
  begin
    sessions[s].state := EXPIRED;
  endrule;

  rule "guard time"
    (sessions[s].state = EXPIRED | sessions[s].state = RELEASED) & live_owed(s) = 0
  ==>
  begin
    guard_time(s);
  endrule;
endruleset;

-- fire unit

rule "frame start"
  !tx_reset & !flushing & !frame.valid & queued > 0
==>
var s : session_t;
begin
  s := order[0];
  pop_order();
  for i : session_t do
    if i < queued then
      assert !older[order[i]][s] "session started ahead of an earlier trigger";
    endif;
    older[i][s] := false;
    older[s][i] := false;
  endfor;
  switch sessions[s].state
  case KILLED:
    release(s, SKIPPED);
  case QUEUED, COMMITTED:
    frame.valid := true;
    frame.session := s;
    frame.beat0 := false;
    frame.seq := sessions[s].seq;
  else
    error "frame start in an unexpected state";
  endswitch;
end;

rule "beat 0 write"
  frame.valid & !frame.beat0
==>
begin
  frame.beat0 := true;
  switch sessions[frame.session].state
  case QUEUED:
    sessions[frame.session].state := WAITING;
  case COMMITTED, KILLED:
  else
    error "beat 0 write in an unexpected state";
  endswitch;
end;

-- the previous frame must have left the FIFO before this beat 15 can be
-- written, because 16 beats exceed the deepest FIFO and the output stage.
rule "beat 15 write"
  frame.valid & frame.beat0 & !egress.valid
  & !(sessions[frame.session].state = QUEUED | sessions[frame.session].state = WAITING)
==>
var s : session_t;
    poisoned : boolean;
begin
  s := frame.session;
  poisoned := sessions[s].state != COMMITTED;
  egress.valid := true;
  egress.session := s;
  egress.poisoned := poisoned;
  egress.seq := frame.seq;
  if !poisoned then
    assert frame.seq = sessions[s].sent "frame leaves with a wrong sequence number";
    sessions[s].sent := (sessions[s].sent + 1) % SEQ_RANGE;
  endif;
  clear_frame();
  release(s, (poisoned ? SENT_POISONED : SENT_COMMITTED));
end;

ruleset s : session_t do
  rule "abandoned release"
    sessions[s].abandoned
  ==>
  begin
    sessions[s].abandoned := false;
    release(s, ABANDONED);
  endrule;
endruleset;

-- mac

rule "beat 15 taken"
  egress.valid & !tx_reset
==>
begin
  clear_egress();
end;

-- resets

rule "tx reset asserted"
  !tx_reset
==>
begin
  tx_reset := true;
  clear_egress();

  if frame.valid then
    sessions[frame.session].abandoned := true;
  endif;
  for i : session_t do
    if i < queued then
      sessions[order[i]].abandoned := true;
    endif;
  endfor;
  clear_frame();
  clear_order();

  for i : session_t do
    switch sessions[i].state
    case QUEUED, WAITING:
      sessions[i].state := EXPIRED;
    case COMMITTED, KILLED, EXPIRED:
      assert sessions[i].abandoned "frame lost from the fire unit";
    else
    endswitch;
  endfor;
end;

rule "tx reset released"
  tx_reset
==>
begin
  tx_reset := false;
end;

-- the output stage closes a started frame with poisoned beats and drops the
-- rest, so whatever sits in the egress path never reaches the exchange clean.
-- only one core reset is taken, because a reset returns every session to
-- IDLE and would otherwise satisfy the liveness property from any state.
rule "core reset"
  !core_reset_seen
==>
begin
  core_reset_seen := true;
  for s : session_t do
    sessions[s].state := IDLE;
    sessions[s].forgotten := sessions[s].owed;
    sessions[s].abandoned := false;
    sessions[s].released := false;
  endfor;
  clear_frame();
  clear_order();
  clear_egress();
  flushing := true;
  guard := true;
end;

rule "flush done"
  flushing & !tx_reset
==>
begin
  flushing := false;
end;

rule "guard ended"
  guard & forall s : session_t do sessions[s].forgotten = 0 endforall
==>
begin
  guard := false;
end;

-- properties

invariant "st_inflight high while a verdict is owed"
  forall s : session_t do live_owed(s) = 1 -> inflight(s) endforall;

invariant "one verdict owed a session"
  forall s : session_t do live_owed(s) <= 1 endforall;

invariant "queued sessions await their start"
  forall i : session_t do
    i < queued ->
      (sessions[order[i]].state = QUEUED | sessions[order[i]].state = COMMITTED
       | sessions[order[i]].state = KILLED)
  endforall;

invariant "SEQ counts the frames that left committed"
  forall s : session_t do sessions[s].seq = sessions[s].sent endforall;

liveness "every session can return to IDLE"
  forall s : session_t do sessions[s].state = IDLE endforall;

cover "released before its verdict"
  exists s : session_t do sessions[s].state = RELEASED endexists;

cover "committed frame abandoned"
  exists s : session_t do sessions[s].state = COMMITTED & sessions[s].abandoned endexists;

cover "forgotten verdict owed"
  exists s : session_t do sessions[s].forgotten > 0 endexists;

cover "killed session skipped"
  queued > 0 & sessions[order[0]].state = KILLED & !frame.valid;
