package ofe_model_pkg;

  localparam int PORTS = 8;
  localparam int SESSIONS = 32;
  localparam int EXPIRY_CYCLES = 34;
  localparam int RECORD_CYCLES = 12;
  localparam int FIFO_DEPTH = ofe_pkg::EGRESS_FIFO_DEPTH;
  // beat 15 of a frame is written only after this beat has left the FIFO, and beat 0 of the next frame only
  // after the one that follows it
  localparam int ROOM_BEAT = 15 - FIFO_DEPTH;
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

  // acceptance of a selected session as far as the model can tell at E1
  typedef enum int {
    ACCEPT_SURE,
    DROP_SURE,
    ACCEPT_BY_STATUS
  } acceptance_e;

  // QUEUED stands for QUEUED, WAITING, EXPIRED or RELEASED while the beat 0 write edge is not exactly known.
  // Edges are clk_core edge numbers, times are in ps.
  typedef struct {
    state_e       state;
    logic [255:0] trigger;
    int           select;
    longint       accept_edge;
    longint       start_low;
    bit           write_exact;
    longint       write_edge;
    longint       write_high;
    bit           kill;
    longint       verdict_edge;
    bit           maybe_expired;
    bit           maybe_skipped;
    bit           skipped;
    bit           release_pending;
    longint       release_low;
    longint       release_high;
    longint       room_ps;
    longint       beat15_ps;
    longint       dropped_e0;
    bit           frame_seen;
    longint       expired_low;
    longint       expired_high;
    bit           guard_rec;
    bit           guard_lost;
    int unsigned  guard_old;
    int unsigned  guard_new;
    longint       change_low;
    longint       change_high;
    bit           count_pending;
    longint       count_edge;
    longint       count_high;
    bit           status_pending;
    longint       status_edge;
    bit           status_first;
    bit           status_exact;
    bit           status_enable;
    int           status_kind;
    logic [255:0] status_trigger;
    int           status_select;
  } session_t;

  class ofe_model;

    // configuration
    bit [31:0]    session_enable;
    bit [31:0]    enable_changing;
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

    // GUARD_TIME write in progress
    bit           guard_change_on;
    int unsigned  guard_change_old;
    int unsigned  guard_change_new;
    longint       guard_change_low;
    int           guard_windows_lost;

    // counters; drops that meet the release of a clk_core reset may or may not be counted
    bit [31:0]    drop_count;
    int unsigned  drop_slack;
    bit [31:0]    ignored_verdicts;

    // sessions and per-port frame order
    session_t     sessions [SESSIONS];
    int           port_queue [PORTS][$];
    bit           port_quiet [PORTS];
    bit           port_ready [PORTS];
    longint       port_room_ps [PORTS];
    longint       record_free [PORTS];
    bit           trigger_guard;
    longint       drop_uncertain_until = -1;
    longint       core_edge;

    // clock placement, set by the bench
    longint       core_start_ps;
    longint       core_period_ps;
    longint       tx_period_ps;

    // sessions that left RELEASED or a skip for IDLE at the current edge, and those of them whose edge was a bound
    bit [SESSIONS-1:0] left_released;
    bit [SESSIONS-1:0] left_unsure;

    // trigger captured at the previous core_edge
    bit           trigger_held;
    logic [255:0] trigger_data;

    // race outcomes that the status resolved, by what the trigger met: a frame's release, a skip's release,
    // the end of a guard time, a SESSION_ENABLE write
    int           races_accepted [4];
    int           races_dropped [4];
    int           counts_resolved;
    int           expiry_decided;
    int           expiry_either;
    longint       closest_accept;
    longint       closest_drop;
    longint       closest_bound;
    int           left_kind [SESSIONS];

    int           errors;
    string        last_error;

    function new();
      session_enable = 0;
      enable_changing = 0;
      guard_time = 1024;
      guard_change_on = 0;
      guard_windows_lost = 0;
      drop_count = 0;
      drop_slack = 0;
      ignored_verdicts = 0;
      trigger_held = 0;
      trigger_guard = 0;
      core_edge = 0;
      core_start_ps = 0;
      core_period_ps = 1000;
      tx_period_ps = 2560;
      races_accepted = '{default: 0};
      races_dropped = '{default: 0};
      counts_resolved = 0;
      expiry_decided = 0;
      expiry_either = 0;
      closest_accept = NEVER;
      closest_drop = NEVER;
      closest_bound = NEVER;
      errors = 0;
      for (int s = 0; s < SESSIONS; s++) begin
        clear_session(s);
        seq_known[s] = 1;
        record_known[s] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].delete();
        port_quiet[p] = 1;
        port_ready[p] = 1;
        port_room_ps[p] = 0;
        record_free[p] = 0;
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
      sessions[s].release_high = NEVER;
      sessions[s].write_edge = NEVER;
      sessions[s].write_high = NEVER;
      sessions[s].start_low = NEVER;
      sessions[s].verdict_edge = NEVER;
      sessions[s].expired_low = NEVER;
      sessions[s].expired_high = NEVER;
      sessions[s].room_ps = NEVER;
      sessions[s].beat15_ps = NEVER;
      sessions[s].dropped_e0 = -1;
    endfunction

    static function int port_of(int s);
      return s / 4;
    endfunction

    static function longint max2(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    static function longint min2(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    // clock edges and times
    function longint edge_ps(longint n);
      return core_start_ps + (n - 1) * core_period_ps;
    endfunction

    function longint first_edge_after(longint t);
      if (t < core_start_ps)
        return 1;
      return (t - core_start_ps) / core_period_ps + 2;
    endfunction

    function longint last_edge_before(longint t);
      if (t <= core_start_ps)
        return 0;
      return (t - core_start_ps - 1) / core_period_ps + 1;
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

    // a QUEUED session whose frame may have started, expired or ended without the model knowing the edge
    function bit placeholder(int s);
      return (sessions[s].state == QUEUED || sessions[s].state == WAITING) && !sessions[s].write_exact;
    endfunction

    // guard time: the limit in effect, with 0 acting as 1
    static function longint limit_of(int unsigned value);
      return (value == 0) ? 1 : value;
    endfunction

    // entry to EXPIRED as a window of edges
    function void expiry_window(int s, output longint low, output longint high);
      session_t info = sessions[s];
      if (placeholder(s)) begin
        low = info.write_edge + EXPIRY_CYCLES;
        high = (info.write_high == NEVER) ? NEVER : info.write_high + EXPIRY_CYCLES;
        // a clk_tx reset may have expired it first
        if (info.expired_low != NEVER) begin
          low = min2(low, info.expired_low);
          high = (high == NEVER) ? info.expired_high : min2(high, info.expired_high);
        end
      end else begin
        low = info.expired_low;
        high = info.expired_high;
      end
    endfunction

    // the guard ends at entry X plus the limit. A GUARD_TIME write whose new value applies from an edge c
    // within the access ends it at X plus the old limit where that comes before c, and otherwise at c or X
    // plus the new limit, whichever is later.
    static function longint guard_edge(longint x, longint c, longint old_limit, longint new_limit);
      if (x + old_limit < c)
        return x + old_limit;
      return max2(c, x + new_limit);
    endfunction

    function void guard_bounds(int s, output longint low, output longint high);
      session_t info = sessions[s];
      longint x_low;
      longint x_high;
      expiry_window(s, x_low, x_high);
      if (x_low == NEVER) begin
        low = NEVER;
        high = NEVER;
        return;
      end
      if (info.guard_lost) begin
        low = x_low + 1;
        high = NEVER;
      end else if (!info.guard_rec) begin
        low = x_low + limit_of(guard_time);
        high = (x_high == NEVER) ? NEVER : x_high + limit_of(guard_time);
      end else begin
        longint old_limit = limit_of(info.guard_old);
        longint new_limit = limit_of(info.guard_new);
        if (info.change_high == NEVER) begin
          low = min2(guard_edge(x_low, info.change_low, old_limit, new_limit), x_low + old_limit);
          high = (x_high != NEVER && x_high + old_limit < info.change_low) ? x_high + old_limit : NEVER;
        end else begin
          low = NEVER;
          high = 0;
          for (longint c = info.change_low; c <= info.change_high; c++) begin
            low = min2(low, guard_edge(x_low, c, old_limit, new_limit));
            if (x_high != NEVER)
              high = max2(high, guard_edge(x_high, c, old_limit, new_limit));
          end
          if (x_high == NEVER)
            high = NEVER;
        end
      end
    endfunction

    function bit guard_known(int s, output longint at_edge);
      longint low;
      longint high;
      guard_bounds(s, low, high);
      at_edge = low;
      return low == high && low != NEVER;
    endfunction

    // status bit s expected after the next edge, or 2 where the model cannot tell
    function int expected_inflight(int s);
      session_t info = sessions[s];
      if (info.status_pending)
        return 2;
      if (info.state == EXPIRED || info.state == RELEASED || placeholder(s)) begin
        longint low;
        longint high;
        guard_bounds(s, low, high);
        if (low != NEVER && core_edge >= low)
          return (high != NEVER && core_edge >= high) ? 0 : 2;
      end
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

    function void remove_last_from_queue(int s);
      int p = port_of(s);
      for (int i = port_queue[p].size() - 1; i >= 0; i--)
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
        if (sessions[4 * p + j].status_pending || pending_release.exists(4 * p + j))
          return 0;
      end
      return 1;
    endfunction

    // a frame of the port queue that will surely be sent, so the frames behind it start at least 16 edges
    // after its own start
    function bit surely_sent(session_t info);
      if (info.frame_seen)
        return 1;
      case (info.state)
        WAITING, COMMITTED, EXPIRED:
          return 1;
        KILLED:
          return !info.skipped && !info.maybe_skipped;
        QUEUED:
          return info.write_exact && core_edge >= info.start_low;
        default:
          return 0;
      endcase
    endfunction

    function longint queue_start_bound(int p, longint from_edge);
      longint bound = from_edge;
      bit [SESSIONS-1:0] met = 0;
      foreach (port_queue[p][i]) begin
        int s = port_queue[p][i];
        session_t info = sessions[s];
        if (!met[s] && pending_release.exists(s))
          info = pending_release[s];
        met[s] = 1;
        if (surely_sent(info) && info.start_low != NEVER)
          bound = max2(bound, info.start_low + 16);
      end
      return bound;
    endfunction

    function acceptance_e acceptance(int s, int select);
      acceptance_e kind;
      if (select >= 4 || trigger_guard || !port_ready[port_of(s)])
        return DROP_SURE;
      if (!session_enable[s] && !enable_changing[s])
        return DROP_SURE;
      kind = state_acceptance(s);
      if (kind == ACCEPT_SURE && enable_changing[s])
        return ACCEPT_BY_STATUS;
      return kind;
    endfunction

    // acceptance at E1 from the state in the cycle before it, for a trigger captured at E0 = core_edge - 1
    function acceptance_e state_acceptance(int s);
      session_t info = sessions[s];
      longint e0 = core_edge - 1;
      longint low;
      longint high;
      if (left_released[s])
        return left_unsure[s] ? ACCEPT_BY_STATUS : DROP_SURE;
      if (info.status_pending)
        return ACCEPT_BY_STATUS;
      case (info.state)
        IDLE:
          return ACCEPT_SURE;
        COMMITTED, KILLED: begin
          if (!info.release_pending)
            return DROP_SURE;
          if (e0 < info.release_low)
            return DROP_SURE;
          if (e0 >= release_bound(info) && e0 >= info.verdict_edge)
            return ACCEPT_SURE;
          return ACCEPT_BY_STATUS;
        end
        EXPIRED, RELEASED: begin
          guard_bounds(s, low, high);
          if (e0 < low || (info.state == EXPIRED && e0 < info.release_low))
            return DROP_SURE;
          return ACCEPT_BY_STATUS;
        end
        default: begin
          if (!placeholder(s))
            return DROP_SURE;
          guard_bounds(s, low, high);
          return (e0 < low) ? DROP_SURE : ACCEPT_BY_STATUS;
        end
      endcase
    endfunction

    function void accept(int s, logic [255:0] trigger, longint at_edge, bit exact, bit push = 1);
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
        sessions[s].write_high = at_edge + 3;
      end else begin
        // a frame ahead that may still be skipped takes a cycle, not a frame's time, so only the frames that
        // will surely be sent bound the start
        sessions[s].start_low = queue_start_bound(p, at_edge + 1);
        sessions[s].write_edge = sessions[s].start_low + 2;
      end
      if (guard_change_on)
        attach_guard(s);
      if (push)
        port_queue[p].push_back(s);
    endfunction

    // acceptance over a frame whose release the model has not seen at egress yet
    function void accept_over(int s, logic [255:0] trigger, longint at_edge, bit exact, bit push = 1);
      session_t info = sessions[s];
      if (info.state != IDLE && info.state != RELEASED) begin
        if (info.skipped) begin
          release_frame(s, OUTCOME_SKIPPED);
        end else begin
          if (pending_release.exists(s))
            error($sformatf("session %0d accepted a third time while its first frame is unseen", s));
          pending_release[s] = info;
          older_active[s] = info.frame_seen;
        end
      end
      accept(s, trigger, at_edge, exact, push);
    endfunction

    // GUARD_TIME write: old value before the access, new after its response, either within
    function void attach_guard(int s);
      if (sessions[s].guard_rec) begin
        if (!sessions[s].guard_lost)
          guard_windows_lost++;
        sessions[s].guard_lost = 1;
        return;
      end
      sessions[s].guard_rec = 1;
      sessions[s].guard_old = guard_change_old;
      sessions[s].guard_new = guard_change_new;
      sessions[s].change_low = guard_change_low;
      sessions[s].change_high = NEVER;
    endfunction

    function void guard_begin(int unsigned value);
      guard_change_on = 1;
      guard_change_old = guard_time;
      guard_change_new = value;
      guard_change_low = core_edge;
      for (int s = 0; s < SESSIONS; s++) begin
        state_e state = sessions[s].state;
        if (state == QUEUED || state == WAITING || state == EXPIRED || state == RELEASED)
          attach_guard(s);
      end
    endfunction

    function void guard_end();
      for (int s = 0; s < SESSIONS; s++)
        if (sessions[s].guard_rec && sessions[s].change_high == NEVER)
          sessions[s].change_high = core_edge;
      guard_time = guard_change_new;
      guard_change_on = 0;
    endfunction

    // SESSION_ENABLE write: the changing bits take either value until the response
    function void enable_begin(bit [31:0] value);
      enable_changing |= session_enable ^ value;
    endfunction

    function void enable_end(bit [31:0] value);
      session_enable = value;
      enable_changing = 0;
    endfunction

    // a verdict at this edge meets a session whose guard time may have ended in the cycle before it: the
    // verdict is ignored if it had, which the status after this edge tells
    function void verdict_count_unsure(int s);
      longint low;
      longint high;
      guard_bounds(s, low, high);
      if (low == NEVER || low > core_edge - 1)
        return;
      sessions[s].count_pending = 1;
      sessions[s].count_edge = core_edge;
      sessions[s].count_high = high;
    endfunction

    // one clk_core core_edge: the verdict captured at it and the acceptance of the trigger captured at the one before
    function void step(bit trig_valid, logic [255:0] trig_data, bit vd_valid, bit vd_kill, bit [31:0] vd_mask);
      bit [31:0] verdict_now;
      bit [31:0] port_first;
      bit [31:0] count_before;

      core_edge++;
      verdict_now = vd_valid ? vd_mask : 32'h0;
      left_released = '0;
      left_unsure = '0;

      for (int s = 0; s < SESSIONS; s++) begin
        if (!verdict_now[s])
          continue;
        if (sessions[s].status_pending)
          error($sformatf("verdict for session %0d while its acceptance is unresolved", s));
        case (sessions[s].state)
          IDLE, COMMITTED, KILLED:
            ignored_verdicts++;
          QUEUED, WAITING: begin
            if (placeholder(s))
              verdict_count_unsure(s);
            take_verdict(s, vd_kill);
          end
          EXPIRED: begin
            verdict_count_unsure(s);
            sessions[s].state = KILLED;
            sessions[s].kill = 1;
            sessions[s].release_pending = 1;
            sessions[s].verdict_edge = core_edge;
            if (sessions[s].release_low == NEVER)
              sessions[s].release_low = core_edge;
          end
          RELEASED: begin
            verdict_count_unsure(s);
            sessions[s].state = IDLE;
            left_released[s] = 1;
            left_unsure[s] = sessions[s].count_pending;
            left_kind[s] = 2;
          end
          default: ;
        endcase
      end

      // expiry and beat 0 write of frames whose write edge is exact, guard ends and skip releases that are known
      for (int s = 0; s < SESSIONS; s++) begin
        longint at;
        if (verdict_now[s])
          continue;
        if ((sessions[s].state == QUEUED || sessions[s].state == WAITING) && sessions[s].write_exact) begin
          if (core_edge == sessions[s].write_edge)
            sessions[s].state = WAITING;
          if (core_edge == sessions[s].write_edge + EXPIRY_CYCLES) begin
            sessions[s].state = EXPIRED;
            sessions[s].expired_low = core_edge;
            sessions[s].expired_high = core_edge;
            sessions[s].release_low = core_edge + 1;
          end
        end else if ((sessions[s].state == EXPIRED || sessions[s].state == RELEASED) && guard_known(s, at)
                     && core_edge == at) begin
          if (sessions[s].state == EXPIRED) begin
            sessions[s].state = KILLED;
            sessions[s].kill = 1;
            sessions[s].release_pending = 1;
            sessions[s].verdict_edge = core_edge;
          end else begin
            sessions[s].state = IDLE;
            left_released[s] = 1;
          end
        end else if (sessions[s].state == KILLED && sessions[s].skipped && sessions[s].release_pending
                     && sessions[s].release_high != NEVER && core_edge == sessions[s].release_high) begin
          release_frame(s, OUTCOME_SKIPPED);
          sessions[s].state = IDLE;
          sessions[s].release_pending = 0;
          left_released[s] = 1;
          left_unsure[s] = sessions[s].release_low < sessions[s].release_high;
          left_kind[s] = 1;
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
              accept_over(s, trigger_data, core_edge, exact);
              port_first[p] = 0;
            end
            DROP_SURE:
              if (core_edge <= drop_uncertain_until)
                drop_slack++;
              else
                drop_count++;
            default: begin
              if (sessions[s].status_pending)
                error($sformatf("second trigger for session %0d while its acceptance is unresolved", s));
              sessions[s].status_exact = port_first[p] && port_idle(p);
              sessions[s].status_enable = enable_changing[s];
              sessions[s].status_kind = race_kind(s);
              sessions[s].status_pending = 1;
              sessions[s].status_edge = core_edge;
              sessions[s].status_trigger = trigger_data;
              sessions[s].status_select = select;
              // holds the session's place in the port order until the status tells
              port_queue[p].push_back(s);
              port_first[p] = 0;
            end
          endcase
        end
      end
      trigger_held = trig_valid;
      trigger_data = trig_data;
    endfunction

    function int race_kind(int s);
      session_t info = sessions[s];
      if (enable_changing[s])
        return 3;
      if (left_released[s])
        return left_kind[s];
      if (info.state == COMMITTED || info.state == KILLED)
        return info.skipped ? 1 : (sent_frame(info) ? 0 : 1);
      return 2;
    endfunction

    function void take_verdict(int s, bit kill);
      session_t info = sessions[s];
      int p = port_of(s);
      bit sure = core_edge <= info.write_edge + EXPIRY_CYCLES;
      sessions[s].state = kill ? KILLED : COMMITTED;
      sessions[s].kill = kill;
      sessions[s].verdict_edge = core_edge;
      sessions[s].release_pending = 1;
      sessions[s].release_low = max2(core_edge + 1, info.write_edge + 15);
      if (!sure)
        sessions[s].maybe_expired = 1;
      if (kill && !info.frame_seen) begin
        if (core_edge < info.start_low) begin
          // released at the start edge, later only while the port's previous record is pending
          sessions[s].skipped = 1;
          sessions[s].release_low = info.start_low;
          sessions[s].release_high = info.write_exact ? max2(info.start_low, record_free[p]) : NEVER;
          record_free[p] = (sessions[s].release_high == NEVER) ? NEVER : sessions[s].release_high + RECORD_CYCLES + 1;
          remove_last_from_queue(s);
        end else if (!info.write_exact) begin
          sessions[s].maybe_skipped = 1;
          sessions[s].release_low = core_edge + 1;
        end
      end
      // it may have expired and been released before this verdict
      if (!sure)
        sessions[s].release_low = min2(sessions[s].release_low, info.write_edge + EXPIRY_CYCLES + 1);
    endfunction

    // Acceptance that the status decides: the bit after E1 shows the state that met the trigger, and the bit
    // after E2 shows QUEUED for an accepted session. A session freed in the cycle before E1 shows low after
    // E1, and an accepted one high after E2.
    function void resolve_status(int s, bit inflight);
      session_t info = sessions[s];
      longint e0;
      if (!info.status_pending)
        return;
      if (core_edge == info.status_edge) begin
        sessions[s].status_first = inflight;
        return;
      end
      if (core_edge != info.status_edge + 1)
        return;
      sessions[s].status_pending = 0;
      e0 = info.status_edge - 1;
      if (info.status_first || !inflight) begin
        races_dropped[info.status_kind]++;
        if (info.status_edge <= drop_uncertain_until)
          drop_slack++;
        else
          drop_count++;
        remove_last_from_queue(s);
        // a drop while the enable bit changes may be the enable's
        if (!info.status_enable)
          check_drop(s, e0);
        return;
      end
      races_accepted[info.status_kind]++;
      check_accept(s, e0);
      accept_over(s, info.status_trigger, info.status_edge, info.status_exact, 0);
    endfunction

    // The latest edge at which a frame can be released. Beat 15 of a sent frame is written at most three
    // edges after the verdict once the FIFO has room, and a slot that left the FIFO at clk_tx edge R is
    // refilled by R plus 5 clk_core cycles. It is written at least three clk_tx edges before it is presented.
    function longint release_bound(session_t info);
      longint bound = info.release_high;
      if (sent_frame(info) && info.verdict_edge != NEVER && info.room_ps != NEVER)
        bound = min2(bound, max2(info.verdict_edge + 3, last_edge_before(info.room_ps + 5 * core_period_ps + 1)));
      return bound;
    endfunction

    // a frame that was sent is released when its beat 15 is written, after the FIFO had room for it and at
    // least three clk_tx edges before beat 15 is presented
    static function bit sent_frame(session_t info);
      return !info.skipped && !info.maybe_skipped;
    endfunction

    function void check_accept(int s, longint e0);
      session_t info = sessions[s];
      if ((info.state == COMMITTED || info.state == KILLED) && info.release_pending && sent_frame(info)
          && !info.status_enable) begin
        if (!(info.room_ps != NEVER && info.room_ps < edge_ps(e0)))
          error($sformatf("session %0d accepted by a trigger at edge %0d before its frame could have been released", s, e0));
        else
          closest_accept = min2(closest_accept, e0 - first_edge_after(info.room_ps));
      end
    endfunction

    function void check_drop(int s, longint e0);
      session_t info = sessions[s];
      longint low;
      longint high;
      // an expired frame leaves the session owed until its verdict or guard time, whatever its release
      if ((info.state == COMMITTED || info.state == KILLED) && info.release_pending && sent_frame(info)
          && e0 >= info.verdict_edge) begin
        if (e0 >= release_bound(info))
          error($sformatf("session %0d dropped by a trigger at edge %0d after its release (by %0d)", s, e0,
                          release_bound(info)));
        else if (release_bound(info) != NEVER)
          closest_bound = min2(closest_bound, release_bound(info) - e0);
        if (info.beat15_ps != NEVER)
          check_release_bound(s, e0, info.beat15_ps);
        else
          sessions[s].dropped_e0 = max2(info.dropped_e0, e0);
      end else if (info.state == RELEASED) begin
        guard_bounds(s, low, high);
        if (high != NEVER && high <= e0)
          error($sformatf("session %0d dropped by a trigger at edge %0d after its guard time ended (by %0d)", s, e0, high));
      end
    endfunction

    function void check_release_bound(int s, longint e0, longint beat15_ps);
      closest_drop = min2(closest_drop, last_edge_before(beat15_ps - 2 * tx_period_ps) - e0);
      if (edge_ps(e0 + 1) >= beat15_ps - 2 * tx_period_ps)
        error($sformatf("session %0d dropped by a trigger at edge %0d after its beat 15 was written (before %0d ps)",
                        s, e0, beat15_ps - 2 * tx_period_ps));
    endfunction

    // the status after a verdict's edge tells whether the guard time had ended before it
    function void resolve_count(int s, bit inflight);
      if (!sessions[s].count_pending || core_edge != sessions[s].count_edge)
        return;
      sessions[s].count_pending = 0;
      counts_resolved++;
      if (!inflight) begin
        ignored_verdicts++;
      end else if (sessions[s].count_high != NEVER && sessions[s].count_high < core_edge) begin
        error($sformatf("session %0d took a verdict at edge %0d after its guard time ended (by %0d)", s, core_edge,
                        sessions[s].count_high));
      end
    endfunction

    // frames accepted before an earlier frame of the same session had been seen at egress
    session_t pending_release [int];

    // the guard time of an expired session whose end is not exactly known ends when its status falls
    function void resolve_guard(int s, bit inflight);
      longint low;
      longint high;
      session_t info = sessions[s];
      if (inflight)
        return;
      if (!(info.state == EXPIRED || info.state == RELEASED || placeholder(s)))
        return;
      // the status of a session accepted at this edge rises at the next
      if (placeholder(s) && core_edge <= info.accept_edge)
        return;
      guard_bounds(s, low, high);
      if (low == NEVER)
        return;
      if (!info.guard_lost && (core_edge - 1 < low || (high != NEVER && core_edge - 1 > high)))
        error($sformatf("session %0d status fell at core_edge %0d, guard end window %0d to %0d", s, core_edge,
                        low + 1, (high == NEVER) ? -1 : high + 1));
      if (info.state == RELEASED) begin
        sessions[s].state = IDLE;
      end else begin
        sessions[s].state = KILLED;
        sessions[s].kill = 1;
        sessions[s].release_pending = 1;
        sessions[s].verdict_edge = core_edge - 1;
        if (sessions[s].release_low == NEVER)
          sessions[s].release_low = low + 1;
      end
    endfunction

    // An older frame that a newer one was accepted over has been released already, and a reset leaves egress
    // unable to show it, so its release is applied here. A commit near its expiry leaves the advance open.
    function void flush_older(int s);
      session_t current = sessions[s];
      session_t older = pending_release[s];
      sessions[s] = older;
      if (older.state == COMMITTED && older.maybe_expired) begin
        if (seq_known[s]) begin
          seq_other[s] = seq[s] + 32'(desc_length[older.select]);
          ipid_other[s] = ipid[s] + 16'd1;
          seq_known[s] = 0;
        end
        record_known[s] = 0;
      end else if (older.state == COMMITTED) begin
        if (!seq_known[s]) begin
          seq_other[s] += 32'(desc_length[older.select]);
          ipid_other[s] += 16'd1;
        end
        release_frame(s, OUTCOME_COMMITTED);
      end else begin
        release_frame(s, OUTCOME_POISONED);
        if (older.maybe_skipped)
          record_known[s] = 0;
      end
      sessions[s] = current;
      pending_release.delete(s);
      older_active[s] = 0;
    endfunction

    function void flush_all_older();
      int keys [$];
      foreach (pending_release[s])
        keys.push_back(s);
      foreach (keys[i])
        flush_older(keys[i]);
    endfunction

    // clk_core reset: sessions, queues and counters
    function void core_reset();
      flush_all_older();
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
        port_room_ps[p] = 0;
        record_free[p] = core_edge + RECORD_CYCLES + 1;
      end
      drop_count = 0;
      drop_slack = 0;
      ignored_verdicts = 0;
      trigger_held = 0;
    endfunction

    // clk_tx reset seen in clk_core within [low, high]
    function void tx_reset(longint low, longint high);
      flush_all_older();
      for (int s = 0; s < SESSIONS; s++) begin
        case (sessions[s].state)
          QUEUED, WAITING, EXPIRED: begin
            if (sessions[s].state != EXPIRED) begin
              longint x_low = low;
              if (placeholder(s))
                x_low = min2(low, sessions[s].write_edge + EXPIRY_CYCLES);
              sessions[s].expired_low = x_low;
              sessions[s].expired_high = high;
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
        port_room_ps[p] = 0;
        record_free[p] = NEVER;
      end
    endfunction

    // the frame that egress shows for a session: the older one while it is still unseen or in progress
    function bit older_frame(int s);
      return pending_release.exists(s) && older_active[s];
    endfunction

    function session_t frame_info(int s);
      if (older_frame(s))
        return pending_release[s];
      return sessions[s];
    endfunction

    // a beat presented at egress at time t
    function void note_beat(int s, int beat, longint t);
      session_t info = frame_info(s);
      int p = port_of(s);
      if (beat == ROOM_BEAT)
        info.room_ps = t;
      if (beat == ROOM_BEAT + 1)
        port_room_ps[p] = t;
      if (beat == 15) begin
        info.beat15_ps = t;
        info.release_high = last_edge_before(t - 2 * tx_period_ps);
        record_free[p] = info.release_high + RECORD_CYCLES + 1;
        if (info.dropped_e0 >= 0)
          check_release_bound(s, info.dropped_e0, t);
      end
      if (older_frame(s))
        pending_release[s] = info;
      else
        sessions[s] = info;
    endfunction

    // egress: the first beat of a frame names its session. When an older frame that may have been skipped and
    // the newer frame of the same session both fit, alternative says so, and a later beat decides.
    function int frame_begin(int p, bit [63:0] data, output bit alternative);
      alternative = 0;
      while (port_queue[p].size() > 0) begin
        int s = port_queue[p][0];
        bit [63:0] expected = frame_word_of(s, 0);
        if (expected == data) begin
          alternative = newer_fits(p, s, data);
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

    // beat 0 of the frame was presented at t0, and the frame before it on the port made room for it at room
    function void frame_write_bounds(int s, longint t0, longint room, output longint low, output longint high);
      session_t info = frame_info(s);
      high = last_edge_before(t0 - 2 * tx_period_ps);
      low = info.write_edge;
      if (room > 0)
        low = max2(low, first_edge_after(room));
      if (!info.write_exact) begin
        info.write_edge = low;
        info.write_high = high;
      end
      if (older_frame(s))
        pending_release[s] = info;
      else
        sessions[s] = info;
    endfunction

    function bit newer_fits(int p, int s, bit [63:0] data);
      if (!pending_release.exists(s) || older_active[s])
        return 0;
      if (!pending_release[s].maybe_skipped)
        return 0;
      for (int j = 1; j < port_queue[p].size(); j++) begin
        int e = port_queue[p][j];
        if (e == s)
          return !sessions[s].status_pending && frame_word(s, 0) == data;
        if (!current_maybe_skipped(e))
          return 0;
      end
      return 0;
    endfunction

    // the older frame was skipped after all, and so was every frame between it and the newer one
    function void take_newer(int p, int s);
      older_active[s] = 0;
      pending_release[s].maybe_skipped = 1;
      void'(port_queue[p].pop_front());
      skip_resolved(s);
      while (port_queue[p].size() > 0 && port_queue[p][0] != s) begin
        int e = port_queue[p].pop_front();
        skip_resolved(e);
      end
      frame_apply_pending(s);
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

    // allowed poison values of beat 15: bit 0 clear allowed, bit 1 set allowed. A commit near the expiry of
    // a frame whose beat 0 write edge is a window may meet it before or after the expiry.
    function bit [1:0] allowed_poison(int s);
      session_t info = sessions[s];
      if (older_active[s])
        info = pending_release[s];
      case (info.state)
        COMMITTED: begin
          if (!info.maybe_expired)
            return 2'b01;
          if (info.verdict_edge <= info.write_edge + EXPIRY_CYCLES) begin
            expiry_decided++;
            return 2'b01;
          end
          if (info.write_high != NEVER && info.verdict_edge > info.write_high + EXPIRY_CYCLES) begin
            expiry_decided++;
            return 2'b10;
          end
          expiry_either++;
          return 2'b11;
        end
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
          longint low;
          longint high;
          if (sessions[s].write_exact)
            error($sformatf("beat 15 of session %0d sent before its verdict or expiry", s));
          expiry_window(s, low, high);
          release_frame(s, OUTCOME_POISONED);
          sessions[s].state = RELEASED;
          sessions[s].expired_low = low;
          sessions[s].expired_high = (high == NEVER) ? seen_edge : high;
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
      bit any = 0;
      for (int j = 0; j < 4; j++) begin
        int s = 4 * p + j;
        if ((sessions[s].state == KILLED || sessions[s].state == COMMITTED) && sessions[s].release_pending
            && (sessions[s].skipped || sessions[s].maybe_skipped) && !sessions[s].status_pending) begin
          sessions[s].state = IDLE;
          sessions[s].release_pending = 0;
          if (sessions[s].maybe_skipped)
            remove_last_from_queue(s);
          release_frame(s, OUTCOME_SKIPPED);
          any = 1;
        end
      end
      if (any)
        record_free[p] = core_edge + RECORD_CYCLES + 1;
    endfunction

    // SESSION_STATE codes allowed for a session as a bit set
    function bit [7:0] allowed_states(int s);
      session_t info = sessions[s];
      bit [7:0] allowed = 0;
      allowed[info.state] = 1;
      if (info.state == EXPIRED)
        allowed[RELEASED] = 1;
      if (placeholder(s))
        allowed[WAITING] = 1;
      if (info.state == WAITING && info.write_exact && core_edge < info.write_edge)
        allowed = 8'b0000_0010;
      if (info.release_pending)
        allowed[IDLE] = 1;
      if (info.maybe_expired) begin
        allowed[EXPIRED] = 1;
        allowed[KILLED] = 1;
      end
      if (placeholder(s))
        allowed[EXPIRED] = 1;
      if (info.status_pending)
        allowed = 8'hFF;
      return allowed;
    endfunction

  endclass

endpackage
