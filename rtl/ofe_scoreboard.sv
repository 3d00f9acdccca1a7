module ofe_scoreboard #(
  parameter int TIMER_WIDTH = 16,
  parameter int EXPIRY_CYCLES = 34
) (
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                tx_rst_core,

  // trigger and configuration
  input  logic                                trig_valid_q,
  /* verilator lint_off UNUSEDSIGNAL */
  // the payload above bit 39 is for the fire units
  input  logic [255:0]                        trig_data_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ofe_pkg::SESSIONS-1:0]        session_enable,
  input  logic [15:0]                         guard_time,

  // risk gate
  input  logic                                vd_valid,
  input  logic                                vd_kill,
  input  logic [ofe_pkg::SESSIONS-1:0]        vd_mask,
  output logic [ofe_pkg::SESSIONS-1:0]        st_inflight,

  // fire units
  output logic [ofe_pkg::SESSIONS-1:0]        accept,
  output logic [ofe_pkg::SESSIONS-1:0][2:0]   sess_state,
  input  logic [ofe_pkg::PORTS-1:0][1:0]      seq_sel,
  output logic [ofe_pkg::PORTS-1:0][31:0]     port_seq,
  output logic [ofe_pkg::PORTS-1:0][15:0]     port_ipid,
  input  logic [ofe_pkg::PORTS-1:0]           beat0_valid,
  input  logic [ofe_pkg::PORTS-1:0][1:0]      beat0_sess,
  input  logic [ofe_pkg::PORTS-1:0]           rel_valid,
  input  logic [ofe_pkg::PORTS-1:0][1:0]      rel_sess,
  input  logic [ofe_pkg::PORTS-1:0][15:0]     rel_len,
  input  logic [ofe_pkg::PORTS-1:0]           rel_sent,
  input  logic [ofe_pkg::PORTS-1:0]           port_ready,

  // register target
  input  logic                                cfg_sel,
  input  logic                                cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // registers are aligned 32-bit words
  input  logic [15:0]                         cfg_addr,
  input  logic [63:0]                         cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                cfg_ack,
  output logic [63:0]                         cfg_rdata
);

  localparam int SESSIONS = ofe_pkg::SESSIONS;
  localparam int PORTS = ofe_pkg::PORTS;
  localparam int PER_PORT = ofe_pkg::SESSIONS_PER_PORT;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] QUEUED = 3'd1;
  localparam logic [2:0] WAITING = 3'd2;
  localparam logic [2:0] COMMITTED = 3'd3;
  localparam logic [2:0] KILLED = 3'd4;
  localparam logic [2:0] EXPIRED = 3'd5;
  localparam logic [2:0] RELEASED = 3'd6;

  localparam logic [TIMER_WIDTH-1:0] EXPIRY_COUNT = TIMER_WIDTH'(EXPIRY_CYCLES - 1);

  logic [SESSIONS-1:0][2:0]             state_q;
  logic [SESSIONS-1:0][2:0]             state_d;
  logic [SESSIONS-1:0][TIMER_WIDTH-1:0] timer_q;
  logic [SESSIONS-1:0][TIMER_WIDTH-1:0] timer_d;
  logic [SESSIONS-1:0]                  inflight_q;
  logic [SESSIONS-1:0]                  advance;
  logic [SESSIONS-1:0]                  drop_d;
  logic [SESSIONS-1:0]                  ignore_d;
  logic [SESSIONS-1:0]                  seq_write;
  logic [SESSIONS-1:0]                  ipid_write;

  logic [SESSIONS-1:0][31:0]            seq_q;
  logic [SESSIONS-1:0][15:0]            ipid_q;
  logic [PORTS-1:0][31:0]               seq_sum;
  logic [PORTS-1:0][15:0]               ipid_sum;

  // last counted cycle of a guard time, also 0 for a guard time of 0
  logic [15:0] guard_last;

  // registered here because the clk_cfg register fans out to every session's compare
  always_ff @(posedge clk) begin
    guard_last <= guard_time - 16'(guard_time != '0);
  end

  // trigger guard after a core reset
  logic        trig_guard_q;
  logic [15:0] guard_count_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      trig_guard_q <= 1'b1;
      guard_count_q <= '0;
    end else if (trig_guard_q) begin
      trig_guard_q <= guard_count_q < guard_last;
      guard_count_q <= guard_count_q + 16'd1;
    end
  end

  // acceptance at E1
  logic trig_open;

  assign trig_open = trig_valid_q & (trig_data_q[39:34] == '0) & ~trig_guard_q & ~tx_rst_core & ~core_rst;

  for (genvar s = 0; s < SESSIONS; s++) begin : g_accept
    assign accept[s] = trig_open & trig_data_q[s] & session_enable[s] & port_ready[s / PER_PORT]
                       & (state_q[s] == IDLE);
    assign drop_d[s] = trig_valid_q & trig_data_q[s] & ~accept[s] & ~core_rst;
  end

  // The checks start after the first clk_core reset. This flop has no reset of its own and stays unknown
  // until then, which keeps the checks off in a four-state run whose clocks start before the resets.
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (core_rst)
      reset_seen_q <= 1'b1;
  end

  // session state machines
  for (genvar s = 0; s < SESSIONS; s++) begin : g_session
    localparam int PORT = s / PER_PORT;
    localparam logic [1:0] INDEX = 2'(s % PER_PORT);

    logic       beat0_hit;
    logic       release_hit;
    logic       expire;
    logic       guard_hit;
    logic       verdict_hit;
    logic       counting;
    logic       releasable;
    logic [2:0] none_next;
    logic [2:0] commit_next;
    logic [2:0] kill_next;

    assign beat0_hit = beat0_valid[PORT] & (beat0_sess[PORT] == INDEX);
    assign release_hit = rel_valid[PORT] & (rel_sess[PORT] == INDEX);
    assign expire = timer_q[s] >= EXPIRY_COUNT;
    assign guard_hit = 16'(timer_q[s]) >= guard_last;

    // The three candidate next states are built without vd_*, which arrive late in the cycle, so the verdict only
    // selects one of them. Reset is folded into the candidates for the same reason. A release of a QUEUED or
    // WAITING session can only be an abandonment under the clk_tx reset, and it counts as expiry and release.
    always_comb begin
      none_next = state_q[s];
      commit_next = state_q[s];
      kill_next = state_q[s];

      case (state_q[s])
        IDLE: begin
          none_next = accept[s] ? QUEUED : IDLE;
          commit_next = none_next;
          kill_next = none_next;
        end
        QUEUED: begin
          if (release_hit) begin
            none_next = RELEASED;
          end else if (tx_rst_core) begin
            none_next = EXPIRED;
          end else if (beat0_hit) begin
            none_next = WAITING;
          end
          commit_next = release_hit ? IDLE : COMMITTED;
          kill_next = release_hit ? IDLE : KILLED;
        end
        WAITING: begin
          if (release_hit) begin
            none_next = RELEASED;
          end else if (tx_rst_core || expire) begin
            none_next = EXPIRED;
          end
          commit_next = release_hit ? IDLE : COMMITTED;
          kill_next = release_hit ? IDLE : KILLED;
        end
        COMMITTED, KILLED: begin
          if (release_hit) begin
            none_next = IDLE;
          end
          commit_next = none_next;
          kill_next = none_next;
        end
        EXPIRED: begin
          if (release_hit) begin
            none_next = guard_hit ? IDLE : RELEASED;
          end else if (guard_hit) begin
            none_next = KILLED;
          end
          commit_next = release_hit ? IDLE : KILLED;
          kill_next = commit_next;
        end
        RELEASED: begin
          if (guard_hit) begin
            none_next = IDLE;
          end
          commit_next = IDLE;
          kill_next = IDLE;
        end
        default: begin
          none_next = IDLE;
          commit_next = IDLE;
          kill_next = IDLE;
        end
      endcase

      if (core_rst) begin
        none_next = IDLE;
        commit_next = IDLE;
        kill_next = IDLE;
      end
    end

    assign verdict_hit = vd_valid & vd_mask[s];
    assign state_d[s] = verdict_hit ? (vd_kill ? kill_next : commit_next) : none_next;

    // The timer leaves the verdict out, because a verdict only leads to states that ignore the timer.
    assign counting = ((state_q[s] == WAITING) & (none_next == WAITING)) | (state_q[s] == EXPIRED)
                      | (state_q[s] == RELEASED);
    assign timer_d[s] = (counting & ~core_rst) ? timer_q[s] + 1'b1 : '0;

    // Sessions that would ignore a verdict at this edge. The verdict itself is registered apart and met with
    // this a cycle later, so that the verdict inputs reach only a register on their way to the counter.
    assign ignore_d[s] = ((state_q[s] == IDLE) | (state_q[s] == COMMITTED) | (state_q[s] == KILLED)) & ~core_rst;

    assign advance[s] = release_hit & rel_sent[PORT] & (state_q[s] == COMMITTED) & ~core_rst;

    // checks
    assign releasable = (state_q[s] == COMMITTED) | (state_q[s] == KILLED) | (state_q[s] == EXPIRED)
                        | (((state_q[s] == QUEUED) | (state_q[s] == WAITING)) & tx_rst_core);

    always_ff @(posedge clk) begin
      if (reset_seen_q && !core_rst) begin
        a_state_legal: assert (state_q[s] != 3'd7);
        a_release_legal: assert (!release_hit || releasable);
      end
    end
  end

  // state, timer and status registers
  always_ff @(posedge clk) begin
    state_q <= state_d;
    timer_q <= timer_d;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      inflight_q[s] <= ~core_rst & ((state_q[s] == QUEUED) | (state_q[s] == WAITING) | (state_q[s] == EXPIRED)
                                    | (state_q[s] == RELEASED));
    end
  end

  assign st_inflight = inflight_q;
  assign sess_state = state_q;

  // drop and ignored verdict counters
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0]  quads;
    logic [3:0][3:0]  octets;
    logic [1:0][4:0]  halves;

    for (int i = 0; i < 16; i++) begin
      pairs[i] = 2'(bits[2 * i]) + 2'(bits[2 * i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = 3'(pairs[2 * i]) + 3'(pairs[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = 4'(quads[2 * i]) + 4'(quads[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = 5'(octets[2 * i]) + 5'(octets[2 * i + 1]);
    end
    return 6'(halves[0]) + 6'(halves[1]);
  endfunction

  logic [SESSIONS-1:0] drop_q;
  logic [SESSIONS-1:0] verdict_q;
  logic [SESSIONS-1:0] quiet_q;
  logic [SESSIONS-1:0] ignore_q;
  logic [5:0]          drop_sum_q;
  logic [5:0]          ignore_sum_q;
  logic [31:0]         drop_count_q;
  logic [31:0]         ignored_count_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drop_q <= '0;
      verdict_q <= '0;
      quiet_q <= '0;
      ignore_q <= '0;
      drop_sum_q <= '0;
      ignore_sum_q <= '0;
      drop_count_q <= '0;
      ignored_count_q <= '0;
    end else begin
      drop_q <= drop_d;
      verdict_q <= vd_valid ? vd_mask : '0;
      quiet_q <= ignore_d;
      ignore_q <= verdict_q & quiet_q;
      drop_sum_q <= count_ones(drop_q);
      ignore_sum_q <= count_ones(ignore_q);
      drop_count_q <= drop_count_q + 32'(drop_sum_q);
      ignored_count_q <= ignored_count_q + 32'(ignore_sum_q);
    end
  end

  // sequence numbers and identifications
  logic cfg_start;
  logic seq_page;

  assign cfg_start = cfg_sel & ~cfg_ack & ~core_rst;
  assign seq_page = cfg_addr[15:8] == 8'h02;

  for (genvar s = 0; s < SESSIONS; s++) begin : g_write
    assign seq_write[s] = cfg_start & cfg_write & seq_page & (cfg_addr[7:3] == 5'(s)) & ~cfg_addr[2];
    assign ipid_write[s] = cfg_start & cfg_write & seq_page & (cfg_addr[7:3] == 5'(s)) & cfg_addr[2];
  end

  // The advance is applied one edge after the release, from operands copied at the release, to keep the
  // release decode and the session select off the adders. No frame of the session can start before it
  // lands. A register write at the release edge cancels the advance, and one at the next edge takes
  // priority over it, so the copied operands are never stale when used.
  logic [PORTS-1:0]       adv_seq_q;
  logic [PORTS-1:0]       adv_ipid_q;
  logic [PORTS-1:0][1:0]  adv_sess_q;
  logic [PORTS-1:0][15:0] adv_len_q;
  logic [PORTS-1:0][31:0] adv_seq_base_q;
  logic [PORTS-1:0][15:0] adv_ipid_base_q;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [4:0] release_index;
    logic [4:0] read_index;

    assign release_index = {3'(p), rel_sess[p]};

    always_ff @(posedge clk) begin
      adv_seq_q[p] <= |(advance[p * PER_PORT +: PER_PORT] & ~seq_write[p * PER_PORT +: PER_PORT]);
      adv_ipid_q[p] <= |(advance[p * PER_PORT +: PER_PORT] & ~ipid_write[p * PER_PORT +: PER_PORT]);
      adv_sess_q[p] <= rel_sess[p];
      adv_len_q[p] <= rel_len[p];
      adv_seq_base_q[p] <= seq_q[release_index];
      adv_ipid_base_q[p] <= ipid_q[release_index];
    end

    assign read_index = {3'(p), seq_sel[p]};
    assign seq_sum[p] = adv_seq_base_q[p] + 32'(adv_len_q[p]);
    assign ipid_sum[p] = adv_ipid_base_q[p] + 16'd1;
    assign port_seq[p] = seq_q[read_index];
    assign port_ipid[p] = ipid_q[read_index];
  end

  for (genvar s = 0; s < SESSIONS; s++) begin : g_live
    localparam int PORT = s / PER_PORT;
    localparam logic [1:0] INDEX = 2'(s % PER_PORT);

    logic seq_advance;
    logic ipid_advance;

    assign seq_advance = adv_seq_q[PORT] & (adv_sess_q[PORT] == INDEX);
    assign ipid_advance = adv_ipid_q[PORT] & (adv_sess_q[PORT] == INDEX);

    always_ff @(posedge clk) begin
      if (seq_write[s]) begin
        seq_q[s] <= cfg_wdata[31:0];
      end else if (seq_advance) begin
        seq_q[s] <= seq_sum[PORT];
      end
    end

    always_ff @(posedge clk) begin
      if (ipid_write[s]) begin
        ipid_q[s] <= cfg_wdata[15:0];
      end else if (ipid_advance) begin
        ipid_q[s] <= ipid_sum[PORT];
      end
    end
  end

  // register reads
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (seq_page) begin
      read_word = cfg_addr[2] ? {16'd0, ipid_q[cfg_addr[7:3]]} : seq_q[cfg_addr[7:3]];
    end else if (cfg_addr[15:8] == 8'h00) begin
      case (cfg_addr[7:2])
        6'h03: read_word = {23'd0, trig_guard_q, port_ready};
        6'h04: read_word = drop_count_q;
        6'h05: read_word = ignored_count_q;
        6'h10, 6'h11, 6'h12, 6'h13: begin
          for (int j = 0; j < 8; j++) begin
            read_word[4 * j +: 3] = state_q[{cfg_addr[3:2], 3'(j)}];
          end
        end
        default: read_word = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_start;
      cfg_rdata <= (cfg_start & ~cfg_write) ? {32'd0, read_word} : '0;
    end
  end

endmodule
