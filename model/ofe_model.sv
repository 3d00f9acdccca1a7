package ofe_model_pkg;

  localparam int PORTS = 8;
  localparam int SESSIONS = 32;
  localparam int EXPIRY_CYCLES = 34;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef enum int {
    IDLE = 0,
    QUEUED = 1,
    WAITING = 2,
    COMMITTED = 3,
    KILLED = 4,
    EXPIRED = 5,
    RELEASED = 6
  } state_e;

  typedef enum int {
    OUTCOME_COMMITTED = 1,
    OUTCOME_POISONED = 2,
    OUTCOME_SKIPPED = 3,
    OUTCOME_ABANDONED = 4
  } outcome_e;

  // acceptance of a selected session as far as the model can tell
  typedef enum int {
    ACCEPT_SURE,
    DROP_SURE,
    ACCEPT_BY_STATUS,
    ACCEPT_UNKNOWN
  } acceptance_e;

  // QUEUED stands for QUEUED or WAITING while the beat 0 write core_edge is not exactly known
  typedef struct {
    state_e       state;
    logic [255:0] trigger;
    int           select;
    longint       accept_edge;
    longint       start_low;
    bit           write_exact;
    longint       write_edge;
    bit           kill;
    bit           maybe_expired;
    bit           maybe_skipped;
    bit           skipped;
    bit           release_pending;
    longint       release_low;
    bit           frame_seen;
    bit           guard_exact;
    bit           guard_free;
    longint       expired_low;
    longint       expired_high;
    bit           status_pending;
    longint       status_edge;
    logic [255:0] status_trigger;
    int           status_select;
  } session_t;

  class ofe_model;

    // configuration
    bit [31:0]    session_enable;
    int unsigned  guard_time;
    bit [31:0]    desc_offsets [4];
    bit [15:0]    desc_length [4];
    bit [31:0]    seq [SESSIONS];
    bit [15:0]    ipid [SESSIONS];
    bit           seq_known [SESSIONS];
    // SEQ and IPID have no reset value: a session whose registers were never written may read anything
    bit           seq_written [SESSIONS];
    bit [31:0]    seq_other [SESSIONS];
    bit [15:0]    ipid_other [SESSIONS];
    bit [63:0]    word0 [SESSIONS];
    bit [63:0]    template_bank [PORTS][256];
    bit [63:0]    record [SESSIONS][1:3];
    bit           record_known [SESSIONS];

    // counters
    bit [31:0]    drop_count;
    int unsigned  drop_slack;
    bit [31:0]    ignored_verdicts;
    int unsigned  ignored_slack;

    // sessions and per-port frame order
    session_t     sessions [SESSIONS];
    int           port_queue [PORTS][$];
    longint       port_start_low [PORTS];
    bit           port_quiet [PORTS];
    bit           port_ready [PORTS];
    bit           trigger_guard;
    longint       drop_uncertain_until = -1;
    longint       core_edge;

    // sessions that left RELEASED for IDLE at the current edge
    bit [SESSIONS-1:0] left_released;

    // trigger captured at the previous core_edge
    bit           trigger_held;
    logic [255:0] trigger_data;

    int           errors;
    string        last_error;

    function new();
      session_enable = 0;
      guard_time = 1024;
      drop_count = 0;
      drop_slack = 0;
      ignored_verdicts = 0;
      ignored_slack = 0;
      trigger_held = 0;
      trigger_guard = 0;
      core_edge = 0;
      errors = 0;
      for (int s = 0; s < SESSIONS; s++) begin
        clear_session(s);
        seq_known[s] = 1;
        record_known[s] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].delete();
        port_start_low[p] = 0;
        port_quiet[p] = 1;
        port_ready[p] = 1;
      end
    endfunction

    function void error(string text);
      errors++;
      last_error = text;
      $display("MODEL ERROR at core_edge %0d: %s", core_edge, text);
    endfunction

    function void clear_session(int s);
      session_t blank;
      sessions[s] = blank;
      sessions[s].state = IDLE;
      sessions[s].release_low = NEVER;
      sessions[s].write_edge = NEVER;
      sessions[s].start_low = NEVER;
      sessions[s].expired_low = NEVER;
      sessions[s].expired_high = NEVER;
    endfunction

    static function int port_of(int s);
      return s / 4;
    endfunction

    // folded one's complement sum
    static function bit [15:0] fold(longint unsigned sum);
      if (sum == 0)
        return 16'h0000;
      return 16'((sum - 1) % 65535 + 1);
    endfunction

    static function bit inflight_of(state_e state);
      return state == QUEUED || state == WAITING || state == EXPIRED || state == RELEASED;
    endfunction

    // status bit s expected after the next edge, or 2 where the model cannot tell
    function int expected_inflight(int s);
      session_t info = sessions[s];
      if (info.status_pending)
        return 2;
      // the guard time ends within the window of the entry to EXPIRED, and the status must have fallen after it
      if ((info.state == EXPIRED || info.state == RELEASED) && info.guard_free)
        return 2;
      if ((info.state == EXPIRED || info.state == RELEASED) && !info.guard_exact) begin
        if (core_edge < info.expired_low + guard_time)
          return 1;
        if (info.expired_high != NEVER && core_edge > info.expired_high + guard_time + 1)
          return 0;
        return 2;
      end
      if (info.state == QUEUED && !info.write_exact
          && core_edge >= info.write_edge + EXPIRY_CYCLES + (info.guard_free ? 0 : guard_time))
        return 2;
      return int'(inflight_of(info.state));
    endfunction

    // frame image
    function void frame_bytes(int s, output bit [7:0] bytes [128]);
      int p = port_of(s);
      int select = sessions[s].select;
      logic [255:0] trigger = sessions[s].trigger;
      bit [31:0] offsets = desc_offsets[select];
      int op = offsets[6:0];
      int oq = offsets[14:8];
      int os = offsets[22:16];
      int ot = offsets[30:24];
      bit [31:0] frame_seq = seq[s];
      bit [15:0] frame_ipid = ipid[s];
      bit [31:0] ack = word0[s][31:0];
      bit [15:0] window = word0[s][47:32];
      bit [15:0] ip_csum;
      bit [15:0] tcp_csum;
      longint unsigned sum;

      for (int b = 0; b < 16; b++) begin
        bit [63:0] word = template_bank[p][{s[1:0], select[1:0], b[3:0]}];
        for (int i = 0; i < 8; i++)
          bytes[8 * b + i] = word[8 * i +: 8];
      end
      ip_csum = {bytes[24], bytes[25]};
      tcp_csum = {bytes[50], bytes[51]};

      {bytes[18], bytes[19]} = frame_ipid;
      {bytes[38], bytes[39], bytes[40], bytes[41]} = frame_seq;
      {bytes[42], bytes[43], bytes[44], bytes[45]} = ack;
      {bytes[48], bytes[49]} = window;
      for (int i = 0; i < 8; i++)
        bytes[(op + i) % 128] = trigger[103 - 8 * i -: 8];
      for (int i = 0; i < 4; i++)
        bytes[(oq + i) % 128] = trigger[135 - 8 * i -: 8];
      bytes[os % 128] = trigger[143:136];
      for (int i = 0; i < 14; i++)
        bytes[(ot + i) % 128] = trigger[255 - 8 * i -: 8];

      ip_csum = ~ip_csum;
      tcp_csum = ~tcp_csum;
      sum = 64'(ip_csum) + frame_ipid;
      {bytes[24], bytes[25]} = ~fold(sum);

      sum = 64'(tcp_csum) + frame_seq[31:16] + frame_seq[15:0] + ack[31:16] + ack[15:0] + window;
      for (int i = 0; i < 8; i++)
        sum += payload_addend(op + i, trigger[103 - 8 * i -: 8]);
      for (int i = 0; i < 4; i++)
        sum += payload_addend(oq + i, trigger[135 - 8 * i -: 8]);
      sum += payload_addend(os, trigger[143:136]);
      for (int i = 0; i < 14; i++)
        sum += payload_addend(ot + i, trigger[255 - 8 * i -: 8]);
      {bytes[50], bytes[51]} = ~fold(sum);
    endfunction

    static function longint unsigned payload_addend(int offset, bit [7:0] value);
      return (offset % 2 == 0) ? 64'(value) * 256 : 64'(value);
    endfunction

    function bit [63:0] frame_word(int s, int beat);
      bit [7:0] bytes [128];
      bit [63:0] word;
      frame_bytes(s, bytes);
      for (int i = 0; i < 8; i++)
        word[8 * i +: 8] = bytes[8 * beat + i];
      return word;
    endfunction

    // a frame's IPID tells whether an advance that a reset left unknown took place
    function void resolve_seq(int s, bit [15:0] frame_ipid);
      if (seq_known[s])
        return;
      if (frame_ipid == ipid_other[s]) begin
        seq[s] = seq_other[s];
        ipid[s] = ipid_other[s];
      end
      seq_known[s] = 1;
    endfunction

    // commit record and session advance
    function void write_record(int s, outcome_e outcome);
      logic [255:0] trigger = sessions[s].trigger;
      record[s][1] = {16'h0000, ipid[s], seq[s]};
      record[s][2] = trigger[255:192];
      record[s][3] = {8'(outcome), 8'(sessions[s].select), trigger[191:144]};
      record_known[s] = seq_known[s];
    endfunction

    function void release_frame(int s, outcome_e outcome);
      write_record(s, outcome);
      if (outcome == OUTCOME_COMMITTED) begin
        seq[s] += 32'(desc_length[sessions[s].select]);
        ipid[s] += 16'd1;
      end
    endfunction

    function void remove_from_queue(int s);
      int p = port_of(s);
      foreach (port_queue[p][i])
        if (port_queue[p][i] == s) begin
          port_queue[p].delete(i);
          return;
        end
    endfunction

    function bit port_idle(int p);
      if (!port_quiet[p] || port_queue[p].size() != 0)
        return 0;
      for (int j = 0; j < 4; j++) begin
        state_e state = sessions[4 * p + j].state;
        if (state == QUEUED || state == WAITING || state == COMMITTED || state == KILLED || state == EXPIRED)
          return 0;
        if (sessions[4 * p + j].status_pending)
          return 0;
      end
      return 1;
    endfunction

    function acceptance_e acceptance(int s, int select);
      session_t info = sessions[s];
      if (!session_enable[s] || select >= 4 || trigger_guard || !port_ready[port_of(s)])
        return DROP_SURE;
      // a session that leaves RELEASED at this edge was not IDLE in the cycle before it
      if (left_released[s])
        return DROP_SURE;
      if (info.status_pending)
        return ACCEPT_UNKNOWN;
      case (info.state)
        IDLE:
          return ACCEPT_SURE;
        COMMITTED, KILLED:
          return (info.release_pending && core_edge >= info.release_low) ? ACCEPT_BY_STATUS : DROP_SURE;
        EXPIRED, RELEASED:
          return (!info.guard_exact && core_edge >= info.expired_low + guard_time) ? ACCEPT_UNKNOWN : DROP_SURE;
        default:
          return DROP_SURE;
      endcase
    endfunction

    function void accept(int s, logic [255:0] trigger, longint at_edge, bit exact);
      int p = port_of(s);
      clear_session(s);
      sessions[s].state = QUEUED;
      sessions[s].trigger = trigger;
      sessions[s].select = int'(trigger[39:32]);
      sessions[s].accept_edge = at_edge;
      if (exact) begin
        sessions[s].write_exact = 1;
        sessions[s].start_low = at_edge + 1;
        sessions[s].write_edge = at_edge + 3;
      end else begin
        // A frame ahead in the port's order may still be skipped, which takes a cycle, not a frame's time, so
        // the only sure bound on the start is the cycle after acceptance.
        sessions[s].start_low = at_edge + 1;
        sessions[s].write_edge = sessions[s].start_low + 2;
      end
      port_start_low[p] = sessions[s].start_low;
      port_queue[p].push_back(s);
    endfunction

    // GUARD_TIME changes while a session may be counting its guard time, which then ends at an edge that the
    // model does not know: at its entry plus the new limit, or at the change where the new limit has passed
    function void guard_changed();
      for (int s = 0; s < SESSIONS; s++) begin
        if (sessions[s].state == EXPIRED || sessions[s].state == RELEASED
            || ((sessions[s].state == QUEUED || sessions[s].state == WAITING) && !sessions[s].write_exact)) begin
          sessions[s].guard_free = 1;
          sessions[s].guard_exact = 0;
        end
      end
    endfunction

    // an EXPIRED or RELEASED session whose guard time may have ended without the model knowing the edge
    function bit guard_open(int s);
      return sessions[s].guard_free
             || (!sessions[s].guard_exact && core_edge >= sessions[s].expired_low + guard_time);
    endfunction

    // one clk_core core_edge: the verdict captured at it and the acceptance of the trigger captured at the one before
    function void step(bit trig_valid, logic [255:0] trig_data, bit vd_valid, bit vd_kill, bit [31:0] vd_mask);
      bit [31:0] verdict_now;
      bit [31:0] port_first;

      core_edge++;
      verdict_now = vd_valid ? vd_mask : 32'h0;
      left_released = '0;

      for (int s = 0; s < SESSIONS; s++) begin
        if (!verdict_now[s])
          continue;
        case (sessions[s].state)
          IDLE, COMMITTED, KILLED:
            if (!sessions[s].status_pending)
              ignored_verdicts++;
            else
              ignored_slack++;
          QUEUED, WAITING:
            take_verdict(s, vd_kill);
          EXPIRED: begin
            // once the guard time may have ended, the session may be KILLED already and ignore the verdict
            if (guard_open(s))
              ignored_slack++;
            sessions[s].state = KILLED;
            sessions[s].kill = 1;
            sessions[s].release_pending = 1;
            if (sessions[s].release_low == NEVER)
              sessions[s].release_low = core_edge;
          end
          RELEASED: begin
            // likewise IDLE already once the guard time may have ended
            if (guard_open(s))
              ignored_slack++;
            sessions[s].state = IDLE;
            left_released[s] = 1;
          end
          default: ;
        endcase
      end

      // expiry and beat 0 write of frames whose write core_edge is exact
      for (int s = 0; s < SESSIONS; s++) begin
        if (verdict_now[s])
          continue;
        if ((sessions[s].state == QUEUED || sessions[s].state == WAITING) && sessions[s].write_exact) begin
          if (core_edge == sessions[s].write_edge)
            sessions[s].state = WAITING;
          if (core_edge == sessions[s].write_edge + EXPIRY_CYCLES) begin
            sessions[s].state = EXPIRED;
            sessions[s].guard_exact = !sessions[s].guard_free;
            sessions[s].expired_low = core_edge;
            sessions[s].expired_high = core_edge;
            sessions[s].release_low = core_edge + 1;
          end
        end else if ((sessions[s].state == EXPIRED || sessions[s].state == RELEASED) && sessions[s].guard_exact
                     && core_edge == sessions[s].expired_low + guard_time) begin
          if (sessions[s].state == EXPIRED) begin
            sessions[s].state = KILLED;
            sessions[s].kill = 1;
            sessions[s].release_pending = 1;
          end else begin
            sessions[s].state = IDLE;
            left_released[s] = 1;
          end
        end
      end

      // acceptance at E1
      port_first = '1;
      if (trigger_held) begin
        int select = int'(trigger_data[39:32]);
        for (int s = 0; s < SESSIONS; s++) begin
          int p = port_of(s);
          if (!trigger_data[s])
            continue;
          case (acceptance(s, select))
            ACCEPT_SURE: begin
              bit exact = port_first[p] && port_idle(p);
              accept(s, trigger_data, core_edge, exact);
              port_first[p] = 0;
            end
            DROP_SURE:
              if (core_edge <= drop_uncertain_until)
                drop_slack++;
              else
                drop_count++;
            ACCEPT_BY_STATUS: begin
              sessions[s].status_pending = 1;
              sessions[s].status_edge = core_edge;
              sessions[s].status_trigger = trigger_data;
              sessions[s].status_select = select;
              port_first[p] = 0;
            end
            default: begin
              error($sformatf("trigger selects session %0d whose acceptance cannot be known", s));
              drop_count++;
            end
          endcase
        end
      end
      trigger_held = trig_valid;
      trigger_data = trig_data;
    endfunction

    function void take_verdict(int s, bit kill);
      session_t info = sessions[s];
      bit sure = core_edge <= info.write_edge + EXPIRY_CYCLES;
      sessions[s].state = kill ? KILLED : COMMITTED;
      sessions[s].kill = kill;
      sessions[s].release_pending = 1;
      sessions[s].release_low = core_edge + 1;
      if (!sure)
        sessions[s].maybe_expired = 1;
      if (kill && !info.frame_seen) begin
        if (core_edge < info.start_low) begin
          sessions[s].skipped = 1;
          remove_from_queue(s);
        end else if (!info.write_exact) begin
          sessions[s].maybe_skipped = 1;
        end
      end
    endfunction

    // the status bit sampled after core_edge E2 tells whether a session of unknown state was accepted at E1
    function void resolve_status(int s, bit inflight);
      session_t info = sessions[s];
      if (!info.status_pending || core_edge != info.status_edge + 1)
        return;
      sessions[s].status_pending = 0;
      if (!inflight) begin
        drop_count++;
        return;
      end
      if (info.state == COMMITTED || info.state == KILLED) begin
        if (info.skipped) begin
          release_frame(s, OUTCOME_SKIPPED);
        end else begin
          // an earlier frame still unseen at egress keeps its place in the port order
          pending_release[s] = info;
          older_active[s] = info.frame_seen;
        end
      end
      begin
        int p = port_of(s);
        bit exact = 0;
        accept(s, info.status_trigger, info.status_edge, exact);
      end
    endfunction

    // frames accepted before an earlier frame of the same session had been seen at egress
    session_t pending_release [int];

    // the guard time of an expired session whose entry core_edge is not exactly known ends when its status falls
    function void resolve_guard(int s, bit inflight);
      session_t info = sessions[s];
      if (info.state == QUEUED && !info.write_exact && !inflight && !info.status_pending
          && core_edge > info.write_edge + EXPIRY_CYCLES + (info.guard_free ? 0 : guard_time)) begin
        sessions[s].state = KILLED;
        sessions[s].kill = 1;
        sessions[s].release_pending = 1;
        return;
      end
      if (!(info.state == EXPIRED || info.state == RELEASED) || info.guard_exact || inflight)
        return;
      if (!info.guard_free
          && (core_edge < info.expired_low + guard_time + 1 || core_edge > info.expired_high + guard_time + 1)) begin
        error($sformatf("session %0d status fell at core_edge %0d, guard window %0d to %0d", s, core_edge,
                        info.expired_low + guard_time + 1, info.expired_high + guard_time + 1));
      end
      if (info.state == EXPIRED) begin
        sessions[s].state = KILLED;
        sessions[s].kill = 1;
        sessions[s].release_pending = 1;
      end else begin
        sessions[s].state = IDLE;
      end
    endfunction

    // clk_core reset: sessions, queues and counters
    function void core_reset();
      for (int s = 0; s < SESSIONS; s++) begin
        if (sessions[s].state == COMMITTED && sessions[s].release_pending) begin
          seq_known[s] = 0;
          seq_other[s] = seq[s] + 32'(desc_length[sessions[s].select]);
          ipid_other[s] = ipid[s] + 16'd1;
          record_known[s] = 0;
        end else if (sessions[s].state != IDLE) begin
          record_known[s] = 0;
        end
        clear_session(s);
      end
      pending_release.delete();
      older_active = '{default: 0};
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].delete();
        port_start_low[p] = 0;
      end
      drop_count = 0;
      drop_slack = 0;
      ignored_verdicts = 0;
      ignored_slack = 0;
      trigger_held = 0;
    endfunction

    // clk_tx reset seen in clk_core within [low, high]
    function void tx_reset(longint low, longint high);
      for (int s = 0; s < SESSIONS; s++) begin
        case (sessions[s].state)
          QUEUED, WAITING, EXPIRED: begin
            if (sessions[s].state != EXPIRED) begin
              sessions[s].expired_low = low;
              sessions[s].expired_high = high;
              sessions[s].guard_exact = 0;
            end
            sessions[s].state = RELEASED;
            write_record(s, OUTCOME_ABANDONED);
            if (sessions[s].frame_seen)
              record_known[s] = 0;
          end
          COMMITTED, KILLED:
            if (sessions[s].release_pending) begin
              if (sessions[s].state == COMMITTED) begin
                seq_known[s] = 0;
                seq_other[s] = seq[s] + 32'(desc_length[sessions[s].select]);
                ipid_other[s] = ipid[s] + 16'd1;
              end
              record_known[s] = 0;
              sessions[s].state = IDLE;
              sessions[s].release_pending = 0;
            end
          default: ;
        endcase
        sessions[s].status_pending = 0;
      end
      pending_release.delete();
      older_active = '{default: 0};
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].delete();
        port_start_low[p] = 0;
      end
    endfunction

    // egress: the first beat of a frame names its session
    function int frame_begin(int p, bit [63:0] data);
      while (port_queue[p].size() > 0) begin
        int s = port_queue[p][0];
        bit [63:0] expected = frame_word_of(s, 0);
        if (expected == data) begin
          frame_apply_pending(s);
          return s;
        end
        if (!current_maybe_skipped(s))
          return -1;
        void'(port_queue[p].pop_front());
        skip_resolved(s);
      end
      return -1;
    endfunction

    // a session whose earlier frame is still ahead in the port order
    function bit current_maybe_skipped(int s);
      if (pending_release.exists(s))
        return pending_release[s].maybe_skipped;
      return sessions[s].maybe_skipped;
    endfunction

    function bit [63:0] frame_word_of(int s, int beat);
      session_t saved;
      bit [63:0] word;
      if (!pending_release.exists(s))
        return frame_word(s, beat);
      saved = sessions[s];
      sessions[s] = pending_release[s];
      word = frame_word(s, beat);
      sessions[s] = saved;
      return word;
    endfunction

    // the older frame of a session accepted again is resolved before the newer one
    bit older_active [SESSIONS];
    function void frame_apply_pending(int s);
      if (pending_release.exists(s)) begin
        older_active[s] = 1;
        pending_release[s].frame_seen = 1;
        pending_release[s].maybe_skipped = 0;
        return;
      end
      sessions[s].frame_seen = 1;
      sessions[s].maybe_skipped = 0;
    endfunction

    function void skip_resolved(int s);
      if (pending_release.exists(s)) begin
        session_t current = sessions[s];
        sessions[s] = pending_release[s];
        pending_release.delete(s);
        release_frame(s, OUTCOME_SKIPPED);
        sessions[s] = current;
        return;
      end
      release_frame(s, OUTCOME_SKIPPED);
      sessions[s].state = IDLE;
      sessions[s].release_pending = 0;
    endfunction

    // allowed poison values of beat 15: bit 0 clear allowed, bit 1 set allowed
    function bit [1:0] allowed_poison(int s);
      session_t info = older_active[s] ? pending_release[s] : sessions[s];
      case (info.state)
        COMMITTED:
          return info.maybe_expired ? 2'b11 : 2'b01;
        default:
          return 2'b10;
      endcase
    endfunction

    // the last beat releases the frame
    function void frame_end(int s, bit poison, longint seen_edge);
      if (older_active[s]) begin
        session_t current = sessions[s];
        sessions[s] = pending_release[s];
        release_frame(s, (sessions[s].state == COMMITTED && !poison) ? OUTCOME_COMMITTED : OUTCOME_POISONED);
        sessions[s] = current;
        pending_release.delete(s);
        older_active[s] = 0;
        void'(port_queue[port_of(s)].pop_front());
        return;
      end
      case (sessions[s].state)
        COMMITTED: begin
          release_frame(s, poison ? OUTCOME_POISONED : OUTCOME_COMMITTED);
          sessions[s].state = IDLE;
        end
        KILLED: begin
          release_frame(s, OUTCOME_POISONED);
          sessions[s].state = IDLE;
        end
        QUEUED, WAITING: begin
          release_frame(s, OUTCOME_POISONED);
          sessions[s].state = RELEASED;
          sessions[s].guard_exact = 0;
          sessions[s].expired_low = sessions[s].write_edge + EXPIRY_CYCLES;
          sessions[s].expired_high = seen_edge;
        end
        EXPIRED: begin
          release_frame(s, OUTCOME_POISONED);
          sessions[s].state = RELEASED;
        end
        default:
          error($sformatf("frame end for session %0d in state %0d", s, sessions[s].state));
      endcase
      sessions[s].release_pending = 0;
      sessions[s].maybe_expired = 0;
      void'(port_queue[port_of(s)].pop_front());
    endfunction

    // a skipped session whose port has gone quiet is released
    function void settle_skips(int p);
      for (int j = 0; j < 4; j++) begin
        int s = 4 * p + j;
        if ((sessions[s].state == KILLED || sessions[s].state == COMMITTED) && sessions[s].release_pending
            && (sessions[s].skipped || sessions[s].maybe_skipped)) begin
          sessions[s].state = IDLE;
          sessions[s].release_pending = 0;
          if (sessions[s].maybe_skipped) begin
            remove_from_queue(s);
            release_frame(s, OUTCOME_SKIPPED);
          end else begin
            release_frame(s, OUTCOME_SKIPPED);
          end
        end
      end
    endfunction

    // SESSION_STATE codes allowed for a session as a bit set
    function bit [7:0] allowed_states(int s);
      session_t info = sessions[s];
      bit [7:0] allowed = 0;
      allowed[info.state] = 1;
      if (info.state == EXPIRED)
        allowed[RELEASED] = 1;
      if (info.state == QUEUED && !info.write_exact)
        allowed[WAITING] = 1;
      if (info.state == WAITING && info.write_exact && core_edge < info.write_edge)
        allowed = 8'b0000_0010;
      if (info.release_pending)
        allowed[IDLE] = 1;
      if (info.maybe_expired) begin
        allowed[EXPIRED] = 1;
        allowed[KILLED] = 1;
      end
      if (info.state == QUEUED && !info.write_exact)
        allowed[EXPIRED] = 1;
      if (info.status_pending)
        allowed = 8'hFF;
      return allowed;
    endfunction

  endclass

endpackage
