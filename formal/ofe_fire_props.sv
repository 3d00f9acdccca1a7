module ofe_fire_props (
  input logic            clk,
  input logic            rst,
  input logic            tx_rst_core,
  input logic [3:0]      accept,
  input logic [3:0][2:0] sess_state,
  input logic            halt,
  input logic            wr_en,
  input logic            read_valid_q,
  input logic [1:0]      read_sess_q,
  input logic [3:0]      read_beat_q,
  input logic            s1_valid_q,
  input logic [1:0]      s1_sess_q,
  input logic [3:0]      s1_beat_q,
  input logic            s2_valid_q,
  input logic [1:0]      s2_sess_q,
  input logic [3:0]      s2_beat_q,
  input logic [3:0][1:0] queue_q,
  input logic [2:0]      queue_count_q,
  input logic [2:0]      merged_count,
  input logic [3:0]      present_q,
  input logic [3:0]      abandon_q,
  input logic            take_head,
  input logic            rel_valid,
  input logic            rel_sent
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] QUEUED = 3'd1;
  localparam logic [2:0] WAITING = 3'd2;
  localparam logic [2:0] COMMITTED = 3'd3;
  localparam logic [2:0] KILLED = 3'd4;
  localparam logic [2:0] EXPIRED = 3'd5;
  localparam logic [2:0] RELEASED = 3'd6;

  // start in reset
  logic init_q = 1'b1;

  always_ff @(posedge clk) begin
    init_q <= 1'b0;
  end

  always_comb begin
    if (init_q) begin
      assume (rst);
    end
  end

  // where each session of the port stands
  logic [3:0] queued;
  logic [3:0] reading;
  logic [3:0] first;
  logic [3:0] later;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      queued[s] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < queue_count_q && queue_q[k] == 2'(s))
          queued[s] = 1'b1;
      end
      reading[s] = read_valid_q && read_sess_q == 2'(s);
      first[s] = (s1_valid_q && s1_sess_q == 2'(s) && s1_beat_q == 4'd0)
                 || (s2_valid_q && s2_sess_q == 2'(s) && s2_beat_q == 4'd0);
      later[s] = (s1_valid_q && s1_sess_q == 2'(s) && s1_beat_q != 4'd0)
                 || (s2_valid_q && s2_sess_q == 2'(s) && s2_beat_q != 4'd0);
    end
  end

  always_comb begin
    if (!init_q) begin
      // a beat write after beat 0 finds its session out of QUEUED, so reporting it as a start changes nothing
      a_beat_started: assert (!(wr_en && s2_beat_q != 4'd0) || sess_state[s2_sess_q] != QUEUED);

      // a halted port has no head to take, other than in the cycles that empty the queue
      a_halt_empty: assert (!(halt && !tx_rst_core) || merged_count == '0);
      a_halt_no_accept: assert (!halt || accept == '0);

      a_queue_count: assert (queue_count_q <= 3'd4);

      // the write pipeline follows the read pointer
      if (s1_valid_q && s1_beat_q != 4'd15)
        a_s1_order: assert (read_valid_q && read_sess_q == s1_sess_q && read_beat_q == s1_beat_q + 4'd1);
      if (s1_valid_q && s1_beat_q == 4'd15)
        a_s1_last: assert (!(read_valid_q && read_sess_q == s1_sess_q));
      if (s2_valid_q && s2_beat_q != 4'd15 && s1_valid_q)
        a_s2_order: assert (s1_sess_q == s2_sess_q && s1_beat_q == s2_beat_q + 4'd1);
      if (s2_valid_q && s2_beat_q != 4'd15 && !s1_valid_q)
        a_s2_gap: assert (read_valid_q && read_sess_q == s2_sess_q && read_beat_q == s2_beat_q + 4'd1);
      if (s2_valid_q && s2_beat_q == 4'd15)
        a_s2_last: assert (!(read_valid_q && read_sess_q == s2_sess_q) && !(s1_valid_q && s1_sess_q == s2_sess_q));

      // a clk_tx reset abandons every session of the port, which stays idle until all are released
      if (abandon_q != '0)
        a_abandon_idle: assert (abandon_q == present_q && !read_valid_q && !s1_valid_q && !s2_valid_q
                                && queue_count_q == '0);
    end
  end

  // the queue holds distinct sessions, none of them started
  for (genvar i = 0; i < 4; i++) begin : g_entry
    for (genvar j = i + 1; j < 4; j++) begin : g_other
      always_comb begin
        if (!init_q && 3'(j) < queue_count_q)
          a_queue_distinct: assert (queue_q[i] != queue_q[j]);
      end
    end
  end

  // each session against its state in the scoreboard
  for (genvar s = 0; s < 4; s++) begin : g_session
    always_comb begin
      if (!init_q) begin
        if (present_q[s])
          a_present_state: assert (sess_state[s] inside {QUEUED, WAITING, COMMITTED, KILLED, EXPIRED});
        else
          a_absent_state: assert (sess_state[s] inside {IDLE, RELEASED});
        if (present_q[s] && abandon_q == '0)
          a_present_held: assert (queued[s] || reading[s] || first[s] || later[s]);
        if (queued[s])
          a_queued: assert (present_q[s] && !reading[s] && !first[s] && !later[s]
                            && sess_state[s] inside {QUEUED, COMMITTED, KILLED});
        if (first[s])
          a_first: assert (present_q[s] && sess_state[s] inside {QUEUED, COMMITTED, KILLED});
        if (reading[s] && read_beat_q == 4'd0)
          a_read_first: assert (present_q[s] && sess_state[s] inside {QUEUED, COMMITTED, KILLED});
        if (later[s] || (reading[s] && read_beat_q != 4'd0))
          a_started: assert (present_q[s] && (sess_state[s] != QUEUED || first[s]));
      end
    end
  end

  // the cases that the two main properties speak of, and the way back from a halt
  logic abandoned_q;

  always_ff @(posedge clk) begin
    if (rst)
      abandoned_q <= 1'b0;
    else if (abandon_q != '0)
      abandoned_q <= 1'b1;
  end

  always_comb begin
    if (!init_q) begin
      c_later_beat: cover (wr_en && s2_beat_q == 4'd1 && sess_state[s2_sess_q] == WAITING);
      c_last_beat: cover (wr_en && s2_beat_q == 4'd15 && rel_sent);
      c_queue_cut: cover (tx_rst_core && queue_count_q != '0);
      c_halt_idle: cover (halt && !tx_rst_core && !read_valid_q && present_q != '0);
      c_abandon_release: cover (halt && !tx_rst_core && rel_valid);
      c_halt_over: cover (take_head && abandoned_q);
    end
  end

endmodule

bind ofe_fire ofe_fire_props u_props (.*);
