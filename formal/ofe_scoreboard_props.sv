module ofe_scoreboard_props #(
  parameter int TIMER_WIDTH = 16,
  parameter int EXPIRY_CYCLES = 34,
  parameter int GUARD_MAX = 2 ** TIMER_WIDTH - 1
) (
  input logic                                        clk,
  input logic                                        core_rst,
  input logic                                        tx_rst_core,
  input logic [15:0]                                 guard_time,
  input logic                                        vd_valid,
  input logic                                        vd_kill,
  input logic [ofe_pkg::SESSIONS-1:0]                vd_mask,
  input logic [ofe_pkg::SESSIONS-1:0]                st_inflight,
  input logic [ofe_pkg::SESSIONS-1:0]                accept,
  input logic [ofe_pkg::PORTS-1:0]                   beat0_valid,
  input logic [ofe_pkg::PORTS-1:0][1:0]              beat0_sess,
  input logic [ofe_pkg::PORTS-1:0]                   rel_valid,
  input logic [ofe_pkg::PORTS-1:0][1:0]              rel_sess,
  input logic [ofe_pkg::PORTS-1:0]                   rel_sent,
  input logic [ofe_pkg::SESSIONS-1:0]                seq_write,
  input logic [ofe_pkg::SESSIONS-1:0]                ipid_write,
  input logic [ofe_pkg::PORTS-1:0]                   adv_seq_q,
  input logic [ofe_pkg::PORTS-1:0]                   adv_ipid_q,
  input logic [ofe_pkg::PORTS-1:0][1:0]              adv_sess_q,
  input logic [ofe_pkg::SESSIONS-1:0][2:0]           state_q,
  input logic [ofe_pkg::SESSIONS-1:0][TIMER_WIDTH-1:0] timer_q
);

  localparam int SESSIONS = ofe_pkg::SESSIONS;
  localparam int PER_PORT = ofe_pkg::SESSIONS_PER_PORT;
  localparam int GUARD_BOUND = (GUARD_MAX > 1) ? GUARD_MAX : 1;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] QUEUED = 3'd1;
  localparam logic [2:0] WAITING = 3'd2;
  localparam logic [2:0] COMMITTED = 3'd3;
  localparam logic [2:0] KILLED = 3'd4;
  localparam logic [2:0] EXPIRED = 3'd5;
  localparam logic [2:0] RELEASED = 3'd6;

  // start in reset
  logic init_q = 1'b1;
  logic settled_q = 1'b0;

  always_ff @(posedge clk) begin
    init_q <= 1'b0;
    settled_q <= ~init_q & ~core_rst;
  end

  always_comb begin
    if (init_q) begin
      assume (core_rst);
    end
  end

  // the guard time must fit the timer, and is a setting that holds still
  always_comb begin
    assume (guard_time <= 16'(GUARD_MAX));
  end

  logic [15:0] guard_time_prev;

  always_ff @(posedge clk) begin
    guard_time_prev <= guard_time;
  end

  always_comb begin
    if (!init_q) begin
      assume (guard_time == guard_time_prev);
    end
  end

  logic prev_tx;
  logic prev_kill;
  logic prev_rst;

  always_ff @(posedge clk) begin
    prev_tx <= tx_rst_core;
    prev_kill <= vd_kill;
    prev_rst <= core_rst;
  end

  // a sent frame is released only at its beat 15 write, which the clk_tx reset blocks
  for (genvar p = 0; p < ofe_pkg::PORTS; p++) begin : g_sent
    always_comb begin
      if (rel_sent[p]) begin
        assume (rel_valid[p] & ~tx_rst_core);
      end
    end
  end

  for (genvar s = 0; s < SESSIONS; s++) begin : g_session
    localparam int PORT = s / PER_PORT;
    localparam logic [1:0] INDEX = 2'(s % PER_PORT);

    logic [2:0] state;
    logic       active;
    logic       verdict;
    logic       released;
    logic       beat0;
    logic       guard_due;
    logic       pay;
    logic       rise;
    logic       fall;
    logic       sent;
    logic       seq_advance;
    logic       ipid_advance;

    logic [2:0]  prev_state;
    logic        prev_verdict;
    logic        prev_release;
    logic        prev_sent;
    logic        prev_seq_write;
    logic        prev_ipid_write;
    logic        prev_accept;
    logic        prev_beat0;
    logic        prev_guard;
    logic        prev_pay;
    logic        prev_inflight;
    logic        owed_q;
    logic [TIMER_WIDTH:0] wait_count;
    logic [TIMER_WIDTH:0] dwell;

    assign state = state_q[s];
    assign active = (state == QUEUED) | (state == WAITING) | (state == EXPIRED) | (state == RELEASED);
    assign verdict = vd_valid & vd_mask[s];
    assign released = rel_valid[PORT] & (rel_sess[PORT] == INDEX);
    assign beat0 = beat0_valid[PORT] & (beat0_sess[PORT] == INDEX);
    assign sent = released & rel_sent[PORT];
    assign seq_advance = adv_seq_q[PORT] & (adv_sess_q[PORT] == INDEX);
    assign ipid_advance = adv_ipid_q[PORT] & (adv_sess_q[PORT] == INDEX);
    assign guard_due = ((state == EXPIRED) | (state == RELEASED)) & ((dwell + 1'b1) >= (TIMER_WIDTH + 1)'(guard_time));
    assign pay = ~core_rst & ((verdict & active) | guard_due);
    assign rise = settled_q & st_inflight[s] & ~prev_inflight;
    assign fall = settled_q & ~st_inflight[s] & prev_inflight;

    // releases come only for a frame that can be released, and a sent one only after its verdict or expiry
    always_comb begin
      if (released) begin
        assume ((state == COMMITTED) | (state == KILLED) | (state == EXPIRED)
                | (((state == QUEUED) | (state == WAITING)) & tx_rst_core));
      end
      if (sent) begin
        assume ((state == COMMITTED) | (state == KILLED) | (state == EXPIRED));
      end
    end

    // helpers that watch the state from outside
    always_ff @(posedge clk) begin
      prev_state <= state;
      prev_verdict <= verdict;
      prev_release <= released;
      prev_sent <= sent;
      prev_seq_write <= seq_write[s];
      prev_ipid_write <= ipid_write[s];
      prev_accept <= accept[s];
      prev_beat0 <= beat0;
      prev_guard <= guard_due;
      prev_inflight <= st_inflight[s];
      if (core_rst) begin
        prev_pay <= 1'b0;
        owed_q <= 1'b0;
        wait_count <= '0;
        dwell <= '0;
      end else begin
        prev_pay <= pay;
        owed_q <= (owed_q | rise) & ~prev_pay;
        wait_count <= (state == WAITING) ? wait_count + 1'b1 : '0;
        dwell <= ((state == EXPIRED) | (state == RELEASED)) ? dwell + 1'b1 : '0;
      end
    end

    always_comb begin
      if (!init_q) begin
        // legal encodings
        a_legal: assert (state != 3'd7);

        // the timer follows the time spent in the state
        if (settled_q && state == WAITING && prev_state != WAITING) begin
          a_entry_zero: assert (timer_q[s] == '0);
        end
        if (state == WAITING) begin
          a_wait_timer: assert ((TIMER_WIDTH + 1)'(timer_q[s]) == wait_count);
        end
        if (state == EXPIRED || state == RELEASED) begin
          a_dwell_timer: assert ((TIMER_WIDTH + 1)'(timer_q[s]) == dwell);
        end

        // bounded waiting
        if (state == WAITING) begin
          a_wait_bound: assert (wait_count < (TIMER_WIDTH + 1)'(EXPIRY_CYCLES));
        end
        if (settled_q && state == EXPIRED && prev_state == WAITING && !prev_tx && !prev_release) begin
          a_expiry_exact: assert (wait_count == (TIMER_WIDTH + 1)'(EXPIRY_CYCLES));
        end
        if (state == EXPIRED || state == RELEASED) begin
          a_guard_bound: assert (dwell < (TIMER_WIDTH + 1)'(GUARD_BOUND));
        end

        // one verdict for every rise of st_inflight
        if (rise) begin
          a_single_rise: assert (!owed_q);
        end
        if (prev_pay && settled_q) begin
          a_owed_paid: assert (owed_q || rise);
        end
        if (st_inflight[s] && settled_q) begin
          a_inflight_owed: assert (owed_q || rise);
        end
        if (fall) begin
          a_fall_paid: assert (!owed_q);
        end

        // verdicts
        if (settled_q && (prev_state == QUEUED || prev_state == WAITING) && prev_verdict && !prev_release) begin
          a_verdict_wins: assert (state == (prev_kill ? KILLED : COMMITTED));
        end
        if (settled_q && prev_state == EXPIRED && (prev_verdict || prev_guard) && !prev_release) begin
          a_expired_verdict: assert (state == KILLED);
        end
        if (settled_q && prev_state == RELEASED && (prev_verdict || prev_guard)) begin
          a_released_verdict: assert (state == IDLE);
        end
        if (settled_q && prev_state == IDLE) begin
          a_accept: assert (state == (prev_accept ? QUEUED : IDLE));
        end
        if (settled_q && prev_state == QUEUED && prev_beat0 && !prev_verdict && !prev_tx && !prev_release) begin
          a_beat0: assert (state == WAITING);
        end
        if (settled_q && (prev_state == COMMITTED || prev_state == KILLED)) begin
          a_release: assert (state == (prev_release ? IDLE : prev_state));
        end
        if (settled_q && prev_state == EXPIRED && prev_release && !prev_verdict && !prev_guard) begin
          a_expired_release: assert (state == RELEASED);
        end
        if (settled_q && prev_state == EXPIRED && prev_release && (prev_verdict || prev_guard)) begin
          a_expired_release_paid: assert (state == IDLE);
        end

        // clk_tx reset, alone or with the release of the abandoned frame
        if (settled_q && (prev_state == QUEUED || prev_state == WAITING) && prev_tx && !prev_verdict) begin
          a_tx_abandon: assert (state == (prev_release ? RELEASED : EXPIRED));
        end

        // the advance follows, one edge later, exactly the sent releases of a committed session, and a
        // register write at the release edge cancels it
        a_seq_advance: assert (seq_advance == (!prev_rst && prev_state == COMMITTED && prev_sent && !prev_seq_write));
        a_ipid_advance: assert (ipid_advance == (!prev_rst && prev_state == COMMITTED && prev_sent && !prev_ipid_write));
      end
    end

    // every state and every transition of the table, on sessions at both ends of the port and index range
    if (s == 0 || s == 13 || s == SESSIONS - 1) begin : g_cover
      always_comb begin
        if (!init_q) begin
          c_idle: cover (state == IDLE && settled_q);
          c_queued: cover (state == QUEUED);
          c_waiting: cover (state == WAITING);
          c_committed: cover (state == COMMITTED);
          c_killed: cover (state == KILLED);
          c_expired: cover (state == EXPIRED);
          c_released: cover (state == RELEASED);
        end
        if (!init_q && settled_q) begin
          c_accept: cover (prev_state == IDLE && state == QUEUED);
          c_commit_queued: cover (prev_state == QUEUED && state == COMMITTED);
          c_commit_waiting: cover (prev_state == WAITING && state == COMMITTED);
          c_kill_queued: cover (prev_state == QUEUED && state == KILLED);
          c_kill_waiting: cover (prev_state == WAITING && state == KILLED);
          c_beat0: cover (prev_state == QUEUED && state == WAITING);
          c_expire: cover (prev_state == WAITING && state == EXPIRED && !prev_tx);
          c_tx_queued: cover (prev_state == QUEUED && state == EXPIRED);
          c_tx_waiting: cover (prev_state == WAITING && state == EXPIRED && prev_tx);
          c_release_committed: cover (prev_state == COMMITTED && state == IDLE && prev_sent);
          c_release_committed_unsent: cover (prev_state == COMMITTED && state == IDLE && !prev_sent);
          c_advance_cancelled: cover (prev_state == COMMITTED && prev_sent && prev_seq_write);
          c_release_killed: cover (prev_state == KILLED && state == IDLE);
          c_verdict_expired: cover (prev_state == EXPIRED && state == KILLED && prev_verdict);
          c_guard_expired: cover (prev_state == EXPIRED && state == KILLED && !prev_verdict);
          c_release_expired: cover (prev_state == EXPIRED && state == RELEASED);
          c_release_verdict_expired: cover (prev_state == EXPIRED && state == IDLE && prev_verdict);
          c_release_guard_expired: cover (prev_state == EXPIRED && state == IDLE && !prev_verdict);
          c_verdict_released: cover (prev_state == RELEASED && state == IDLE && prev_verdict);
          c_guard_released: cover (prev_state == RELEASED && state == IDLE && !prev_verdict);
          c_abandon_queued: cover (prev_state == QUEUED && state == RELEASED);
          c_abandon_waiting: cover (prev_state == WAITING && state == RELEASED);
        end
      end
    end
  end

endmodule

bind ofe_scoreboard ofe_scoreboard_props #(
  .TIMER_WIDTH(TIMER_WIDTH),
  .EXPIRY_CYCLES(EXPIRY_CYCLES)
) u_props (.*);
