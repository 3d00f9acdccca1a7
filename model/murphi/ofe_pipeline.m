-- frames are 4 beats instead of 16, the verdict timer expires 4 cycles after
-- the beat 0 write instead of 34, and GUARD_TIME is 3 cycles.
const
  SESSIONS : 2;
  MASKS : 4;
  LAST : 3;
  LIMIT : 4;
  GUARD : 3;
  SEQ_RANGE : 4;

type
  session_t : 0 .. SESSIONS - 1;
  slot_t : 0 .. SESSIONS;
  mask_t : 0 .. MASKS - 1;
  beat_t : 0 .. LAST;
  timer_t : 0 .. LIMIT - 1;
  guard_t : 0 .. GUARD;
  seq_t : 0 .. SEQ_RANGE - 1;

  state_t : enum { IDLE, QUEUED, WAITING, COMMITTED, KILLED, EXPIRED, RELEASED };
  outcome_t : enum { SENT_COMMITTED, SENT_POISONED, SKIPPED, ABANDONED };

  session_r : record
    state : state_t;
    timer : timer_t;
    inflight : boolean;
    seq : seq_t;
    frame_seq : seq_t;
    -- checker only
    sent : seq_t;
    released : boolean;
    passed : slot_t;
  end;

  gate_r : record
    owed : boolean;
    forgotten : boolean;
  end;

  stage_r : record
    valid : boolean;
    session : session_t;
    beat : beat_t;
  end;

var
  sessions : array [session_t] of session_r;
  gate : array [session_t] of gate_r;
  order : array [session_t] of session_t;
  queued : slot_t;
  reading : stage_r;
  read_stage : stage_r;
  patch_stage : stage_r;
  trigger : mask_t;
  core_guard : guard_t;
  core_reset_seen : boolean;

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

function inflight_of(state : state_t) : boolean;
begin
  switch state
  case QUEUED, WAITING, EXPIRED, RELEASED:
    return true;
  else
    return false;
  endswitch;
end;

function holding(state : state_t) : boolean;
begin
  return state = QUEUED | state = WAITING;
end;

procedure clear_stage(var stage : stage_r);
begin
  stage.valid := false;
  undefine stage.session;
  undefine stage.beat;
end;

procedure clear_reading();
begin
  clear_stage(reading);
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

procedure clear_gate(s : session_t);
begin
  gate[s].owed := false;
  gate[s].forgotten := false;
end;

startstate "power-up"
  for s : session_t do
    sessions[s].state := IDLE;
    undefine sessions[s].timer;
    sessions[s].inflight := false;
    sessions[s].seq := 0;
    undefine sessions[s].frame_seq;
    sessions[s].sent := 0;
    sessions[s].released := false;
    undefine sessions[s].passed;
    clear_gate(s);
  endfor;
  undefine order;
  queued := 0;
  clear_reading();
  clear_stage(read_stage);
  clear_stage(patch_stage);
  trigger := 0;
  core_guard := 0;
  core_reset_seen := false;
endstartstate;

-- one rule is one clk_core edge. Every decision below reads the registers as
-- they were before the edge, and the inputs are those sampled at the edge.
ruleset trig_in : mask_t; vd_mask : mask_t; vd_kill : boolean; room : boolean; tx_reset : boolean do
  rule "clk_core edge"
    forall s : session_t do selected(vd_mask, s) -> gate[s].owed endforall
    & (vd_mask = 0 -> !vd_kill)
  ==>
  var
    now : array [session_t] of state_t;
    guarded : array [session_t] of boolean;
    verdict : array [session_t] of boolean;
    accept : array [session_t] of boolean;
    beat0 : array [session_t] of boolean;
    release : array [session_t] of boolean;
    outcome : array [session_t] of outcome_t;
    started : boolean;
    head : session_t;
  begin
    for s : session_t do
      now[s] := sessions[s].state;
      guarded[s] := (now[s] = EXPIRED | now[s] = RELEASED) & sessions[s].timer = GUARD - 1;
      verdict[s] := selected(vd_mask, s);
      accept[s] := false;
      beat0[s] := false;
      release[s] := false;
      undefine outcome[s];
    endfor;

    -- verdict targets
    for s : session_t do
      if verdict[s] then
        if gate[s].forgotten then
          assert now[s] = IDLE "verdict for a forgotten frame reaches a new frame";
        else
          assert inflight_of(now[s]) "verdict reaches a session that owes none";
        endif;
      endif;
    endfor;

    -- acceptance at E1
    if core_guard = 0 & !tx_reset then
      for s : session_t do
        if selected(trigger, s) & now[s] = IDLE then
          accept[s] := true;
        endif;
      endfor;
    endif;
    trigger := trig_in;
    if core_guard > 0 then
      core_guard := core_guard - 1;
    endif;

    -- fire unit
    if tx_reset then
      for s : session_t do
        if (reading.valid & reading.session = s) | (read_stage.valid & read_stage.session = s)
           | (patch_stage.valid & patch_stage.session = s) then
          release[s] := true;
          outcome[s] := ABANDONED;
        endif;
      endfor;
      for i : session_t do
        if i < queued then
          release[order[i]] := true;
          outcome[order[i]] := ABANDONED;
          undefine sessions[order[i]].passed;
        endif;
      endfor;
      for s : session_t do
        if release[s] then
          undefine sessions[s].frame_seq;
        endif;
      endfor;
      clear_reading();
      clear_stage(read_stage);
      clear_stage(patch_stage);
      undefine order;
      queued := 0;
    else
      -- write, two edges after the read
      if patch_stage.valid then
        head := patch_stage.session;
        if patch_stage.beat = 0 then
          beat0[head] := true;
        endif;
        if patch_stage.beat = LAST then
          assert now[head] = COMMITTED | now[head] = KILLED | now[head] = EXPIRED
            "beat 15 written in an unexpected state";
          release[head] := true;
          if now[head] = COMMITTED then
            outcome[head] := SENT_COMMITTED;
            assert sessions[head].frame_seq = sessions[head].sent
              "frame leaves with a wrong sequence number";
            sessions[head].sent := (sessions[head].sent + 1) % SEQ_RANGE;
          else
            outcome[head] := SENT_POISONED;
          endif;
          undefine sessions[head].frame_seq;
        endif;
      endif;
      patch_stage := read_stage;
      clear_stage(read_stage);

      -- a read is issued only for a FIFO slot that will be free at its
      -- write, so nothing stalls between the read and the write.
      if reading.valid then
        head := reading.session;
        if room & (reading.beat != LAST | !holding(now[head])) then
          read_stage.valid := true;
          read_stage.session := head;
          read_stage.beat := reading.beat;
          if reading.beat = LAST then
            clear_reading();
          else
            reading.beat := reading.beat + 1;
          endif;
        endif;
      elsif queued > 0 then
        head := order[0];
        started := false;
        if now[head] = KILLED then
          release[head] := true;
          outcome[head] := SKIPPED;
          started := true;
        elsif room then
          assert now[head] = QUEUED | now[head] = COMMITTED "frame start in an unexpected state";
          read_stage.valid := true;
          read_stage.session := head;
          read_stage.beat := 0;
          reading.valid := true;
          reading.session := head;
          reading.beat := 1;
          sessions[head].frame_seq := sessions[head].seq;
          started := true;
        endif;
        if started then
          pop_order();
          undefine sessions[head].passed;
          for i : session_t do
            if i < queued then
              sessions[order[i]].passed := sessions[order[i]].passed + 1;
              assert sessions[order[i]].passed < SESSIONS "queued session overtaken by a later trigger";
            endif;
          endfor;
        endif;
      endif;
    endif;

    -- queue the accepted sessions in ascending order
    for s : session_t do
      if accept[s] then
        order[queued] := s;
        sessions[s].passed := 0;
        queued := queued + 1;
      endif;
    endfor;

    -- scoreboard
    for s : session_t do
      if release[s] then
        assert !sessions[s].released "second release of one frame";
        sessions[s].released := true;
      endif;

      switch now[s]
      case IDLE:
        if accept[s] then
          sessions[s].state := QUEUED;
        endif;

      case QUEUED, WAITING:
        assert !release[s] | tx_reset "release before the session left QUEUED and WAITING";
        if verdict[s] & release[s] then
          sessions[s].state := IDLE;
          undefine sessions[s].timer;
        elsif verdict[s] then
          sessions[s].state := (vd_kill ? KILLED : COMMITTED);
          undefine sessions[s].timer;
        elsif release[s] then
          sessions[s].state := RELEASED;
          sessions[s].timer := 0;
        elsif tx_reset | (now[s] = WAITING & sessions[s].timer = LIMIT - 1) then
          sessions[s].state := EXPIRED;
          sessions[s].timer := 0;
        elsif beat0[s] then
          sessions[s].state := WAITING;
          sessions[s].timer := 0;
        elsif now[s] = WAITING then
          sessions[s].timer := sessions[s].timer + 1;
        endif;

      case COMMITTED, KILLED:
        if release[s] then
          if outcome[s] = SENT_COMMITTED then
            sessions[s].seq := (sessions[s].seq + 1) % SEQ_RANGE;
          endif;
          sessions[s].state := IDLE;
        endif;

      case EXPIRED, RELEASED:
        if verdict[s] | guarded[s] then
          if now[s] = RELEASED | release[s] then
            sessions[s].state := IDLE;
          else
            sessions[s].state := KILLED;
          endif;
          undefine sessions[s].timer;
        else
          if release[s] then
            sessions[s].state := RELEASED;
          endif;
          sessions[s].timer := sessions[s].timer + 1;
        endif;
      endswitch;

      if release[s] then
        assert now[s] != RELEASED & now[s] != IDLE "release in an unexpected state";
      endif;
    endfor;

    -- the risk gate answers at any time or never, but never after the guard
    -- time, so a verdict still owed when the guard ends is taken as lost.
    for s : session_t do
      if verdict[s] | (gate[s].forgotten & core_guard = 0)
         | (!gate[s].forgotten & guarded[s]) then
        clear_gate(s);
      endif;

      if inflight_of(now[s]) & !sessions[s].inflight then
        assert !gate[s].owed "second verdict owed to one session";
        gate[s].owed := true;
      endif;
      sessions[s].inflight := inflight_of(now[s]);
    endfor;

    -- returns to IDLE
    for s : session_t do
      if now[s] != IDLE & sessions[s].state = IDLE then
        assert sessions[s].released "session returns to IDLE without a release";
        assert !gate[s].owed | gate[s].forgotten "session returns to IDLE with its verdict still owed";
        sessions[s].released := false;
      endif;
    endfor;
  endrule;
endruleset;

-- the reset is taken as one step, and only once, because it returns every
-- session to IDLE and would otherwise satisfy the liveness property from any
-- state. The gate keeps the verdicts it owes for the forgotten frames.
rule "core reset"
  !core_reset_seen
==>
begin
  core_reset_seen := true;
  for s : session_t do
    sessions[s].state := IDLE;
    undefine sessions[s].timer;
    sessions[s].inflight := false;
    undefine sessions[s].frame_seq;
    sessions[s].released := false;
    undefine sessions[s].passed;
    if gate[s].owed then
      gate[s].forgotten := true;
    endif;
  endfor;
  undefine order;
  queued := 0;
  clear_reading();
  clear_stage(read_stage);
  clear_stage(patch_stage);
  trigger := 0;
  core_guard := GUARD;
end;

invariant "st_inflight high while a verdict is owed"
  forall s : session_t do
    gate[s].owed & !gate[s].forgotten -> inflight_of(sessions[s].state)
  endforall;

invariant "SEQ counts the frames that left committed"
  forall s : session_t do sessions[s].seq = sessions[s].sent endforall;

liveness "every session can return to IDLE"
  forall s : session_t do sessions[s].state = IDLE endforall;

cover "beat 15 held"
  reading.valid & reading.beat = LAST & holding(sessions[reading.session].state);

cover "released before its verdict"
  exists s : session_t do sessions[s].state = RELEASED endexists;

cover "verdict owed after expiry"
  exists s : session_t do sessions[s].state = EXPIRED & gate[s].owed & !gate[s].forgotten endexists;

cover "skip beside a beat 15 write"
  patch_stage.valid & patch_stage.beat = LAST & !reading.valid & queued > 0
  & sessions[order[0]].state = KILLED;

cover "forgotten verdict owed"
  exists s : session_t do gate[s].forgotten endexists;

cover "two sessions queued"
  queued = SESSIONS;
