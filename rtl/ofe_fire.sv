module ofe_fire (
  input  logic              clk,
  input  logic              rst,
  input  logic              tx_rst_core,

  // trigger and acceptance
  // the mask is decoded by the scoreboard, and select values above 3 are never accepted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]      trig_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]        accept,
  input  logic [3:0][2:0]   sess_state,

  // live sequence number and identification of session seq_sel
  output logic [1:0]        seq_sel,
  input  logic [31:0]       port_seq,
  input  logic [15:0]       port_ipid,

  // descriptors
  // bits 31, 23, 15 and 7 of each offsets word are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][31:0]  desc_offsets,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][15:0]  desc_length,

  // scoreboard events
  output logic              beat0_valid,
  output logic [1:0]        beat0_sess,
  output logic              rel_valid,
  output logic [1:0]        rel_sess,
  output logic [15:0]       rel_len,
  output logic              rel_sent,

  // acceptance is held off while abandoned sessions remain
  input  logic              fifo_ready,
  output logic              port_ready,

  // egress FIFO write side
  input  logic              can_issue,
  output logic              issue,
  output logic              wr_en,
  output logic              wr_last,
  output logic              wr_poison,

  // template bank
  output logic              frame_req,
  output logic [7:0]        frame_addr,

  // session bank
  output logic              start_req,
  output logic [1:0]        start_sess,
  input  logic              word0_valid,
  input  logic [47:0]       word0_data,
  output logic              rec_req,
  output logic [3:0]        rec_addr,
  output logic [63:0]       rec_data,
  input  logic              rec_grant,

  // current frame, to the crossbar and the checksums
  output logic [3:0]        read_beat,
  output logic [63:0]       frame_price,
  output logic [31:0]       frame_quantity,
  output logic [7:0]        frame_side,
  output logic [111:0]      frame_tag,
  output logic [31:0]       frame_seq,
  output logic [15:0]       frame_ipid,
  output logic [27:0]       frame_offsets,
  output logic [31:0]       frame_ack,
  output logic [15:0]       frame_window
);

  localparam logic [2:0] COMMITTED = 3'd3;
  localparam logic [2:0] KILLED = 3'd4;
  localparam logic [2:0] EXPIRED = 3'd5;

  localparam logic [7:0] SENT = 8'd1;
  localparam logic [7:0] POISONED = 8'd2;
  localparam logic [7:0] SKIPPED = 8'd3;
  localparam logic [7:0] ABANDONED = 8'd4;

  // trigger slots
  logic [3:0][63:0]  slot_price;
  logic [3:0][31:0]  slot_quantity;
  logic [3:0][7:0]   slot_side;
  logic [3:0][111:0] slot_tag;
  logic [3:0][1:0]   slot_tsel;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (accept[i]) begin
        slot_price[i] <= trig_data[103:40];
        slot_quantity[i] <= trig_data[135:104];
        slot_side[i] <= trig_data[143:136];
        slot_tag[i] <= trig_data[255:144];
        slot_tsel[i] <= trig_data[33:32];
      end
    end
  end

  // session states
  logic [3:0] settled;

  always_comb begin
    for (int i = 0; i < 4; i++)
      settled[i] = sess_state[i] == COMMITTED || sess_state[i] == KILLED || sess_state[i] == EXPIRED;
  end

  // template read pointer, mirrored by the bank's pin registers
  logic       read_valid_q;
  logic [1:0] read_sess_q;
  logic [1:0] read_tsel_q;
  logic [3:0] read_beat_q;

  // write pipeline
  logic       s1_valid_q;
  logic [3:0] s1_beat_q;
  logic [1:0] s1_sess_q;
  logic       s1_poison_q;
  logic       s2_valid_q;
  logic [3:0] s2_beat_q;
  logic [1:0] s2_sess_q;
  logic       s2_poison_q;

  // record buffer
  logic        rec_busy_q;
  logic [1:0]  rec_word_q;
  logic [1:0]  rec_sess_q;
  logic [31:0] rec_seq_q;
  logic [15:0] rec_ipid_q;
  logic [111:0] rec_tag_q;
  logic [1:0]  rec_tsel_q;
  logic [15:0] rec_len_q;
  logic [7:0]  rec_outcome_q;

  // sessions held by the port, and those cut by a clk_tx reset
  logic [3:0] present_q;
  logic [3:0] abandon_q;

  logic halt;
  logic closing;
  logic record_free;
  logic [2:0] cur_state;
  logic start_cycle;
  logic frame_start;
  logic skip;
  logic last_issue;
  logic release_frame;

  assign halt = tx_rst_core || (abandon_q != '0);
  assign closing = (s1_valid_q && s1_beat_q == 4'd15) || (s2_valid_q && s2_beat_q == 4'd15);
  assign cur_state = sess_state[read_sess_q];
  assign start_cycle = read_valid_q && read_beat_q == 4'd0;

  // A skip or an abandonment waits for the previous record, and for a beat 15 still in the write pipeline,
  // which will need the buffer at its own release.
  assign record_free = !rec_busy_q && !closing;
  assign frame_start = !halt && start_cycle && cur_state != KILLED && can_issue;
  assign skip = !halt && start_cycle && cur_state == KILLED && record_free;
  assign port_ready = fifo_ready && (abandon_q == '0);

  always_comb begin
    issue = 1'b0;
    if (!halt && read_valid_q && can_issue) begin
      if (read_beat_q == 4'd0)
        issue = frame_start;
      else if (read_beat_q == 4'd15)
        issue = settled[read_sess_q];
      else
        issue = 1'b1;
    end
  end

  assign last_issue = issue && read_beat_q == 4'd15;

  // order queue: earlier edges first, ascending within an edge
  logic [3:0][1:0] queue_q;
  logic [2:0]      queue_count_q;
  logic [3:0][1:0] accept_list;
  logic [2:0]      accept_count;
  logic [3:0][1:0] merged;
  logic [2:0]      merged_count;
  logic            need_head;
  logic            take_head;
  logic [1:0]      head_sess;
  logic [1:0]      head_tsel;

  always_comb begin
    accept_list = '0;
    accept_count = '0;
    for (int i = 0; i < 4; i++) begin
      if (accept[i]) begin
        accept_list[accept_count[1:0]] = 2'(i);
        accept_count = accept_count + 3'd1;
      end
    end
  end

  always_comb begin
    merged = '0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < queue_count_q)
        merged[k] = queue_q[k];
      else
        merged[k] = accept_list[2'(3'(k) - queue_count_q)];
    end
    merged_count = queue_count_q + accept_count;
  end

  assign need_head = !halt && (!read_valid_q || last_issue || skip);
  assign take_head = need_head && merged_count != '0;
  assign head_sess = merged[0];
  assign head_tsel = (queue_count_q != '0) ? slot_tsel[head_sess] : trig_data[33:32];

  always_ff @(posedge clk) begin
    if (rst || tx_rst_core) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= merged_count - {2'd0, take_head};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      queue_q[k] <= take_head ? merged[(k + 1) % 4] : merged[k];
  end

  // lowest abandoned session that has settled
  logic [3:0] abandon_ready;
  logic [1:0] abandon_sess;

  assign abandon_ready = abandon_q & settled;

  always_comb begin
    abandon_sess = '0;
    for (int i = 3; i >= 0; i--) begin
      if (abandon_ready[i])
        abandon_sess = 2'(i);
    end
  end

  // next template read
  logic       read_valid_d;
  logic [1:0] read_sess_d;
  logic [1:0] read_tsel_d;
  logic [3:0] read_beat_d;

  always_comb begin
    read_valid_d = read_valid_q;
    read_sess_d = read_sess_q;
    read_tsel_d = read_tsel_q;
    read_beat_d = read_beat_q;
    if (halt) begin
      read_valid_d = 1'b0;
      read_sess_d = abandon_sess;
    end else if (take_head) begin
      read_valid_d = 1'b1;
      read_sess_d = head_sess;
      read_tsel_d = head_tsel;
      read_beat_d = 4'd0;
    end else if (need_head) begin
      read_valid_d = 1'b0;
    end else if (issue) begin
      read_beat_d = read_beat_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_sess_q <= '0;
    end else begin
      read_valid_q <= read_valid_d;
      read_sess_q <= read_sess_d;
    end
    read_tsel_q <= read_tsel_d;
    read_beat_q <= read_beat_d;
  end

  assign frame_req = read_valid_d;
  assign frame_addr = {read_sess_d, read_tsel_d, read_beat_d};
  assign read_beat = read_beat_q;

  // frame fields captured at the start
  logic [31:0] frame_seq_q;
  logic [15:0] frame_ipid_q;
  logic [27:0] frame_offsets_q;
  logic [15:0] frame_length_q;
  logic [31:0] frame_ack_q;
  logic [15:0] frame_window_q;

  assign seq_sel = read_sess_q;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_seq_q <= port_seq;
      frame_ipid_q <= port_ipid;
      frame_offsets_q <= {desc_offsets[read_tsel_q][30:24], desc_offsets[read_tsel_q][22:16],
                          desc_offsets[read_tsel_q][14:8], desc_offsets[read_tsel_q][6:0]};
      frame_length_q <= desc_length[read_tsel_q];
    end
    if (word0_valid) begin
      frame_ack_q <= word0_data[31:0];
      frame_window_q <= word0_data[47:32];
    end
  end

  assign start_req = frame_start;
  assign start_sess = read_sess_q;

  assign frame_price = slot_price[read_sess_q];
  assign frame_quantity = slot_quantity[read_sess_q];
  assign frame_side = slot_side[read_sess_q];
  assign frame_tag = slot_tag[read_sess_q];
  assign frame_seq = frame_seq_q;
  assign frame_ipid = frame_ipid_q;
  assign frame_offsets = frame_offsets_q;
  assign frame_ack = frame_ack_q;
  assign frame_window = frame_window_q;

  // write pipeline, two edges behind the issue
  always_ff @(posedge clk) begin
    if (rst || tx_rst_core) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= issue;
      s2_valid_q <= s1_valid_q;
    end
    if (rst) begin
      s1_sess_q <= '0;
      s2_sess_q <= '0;
    end else begin
      s1_sess_q <= read_sess_q;
      s2_sess_q <= s1_sess_q;
    end
    s1_beat_q <= read_beat_q;
    s1_poison_q <= cur_state != COMMITTED;
    s2_beat_q <= s1_beat_q;
    s2_poison_q <= s1_poison_q;
  end

  assign wr_en = s2_valid_q && !tx_rst_core;
  assign wr_last = s2_valid_q && s2_beat_q == 4'd15;
  assign wr_poison = wr_last && s2_poison_q;
  assign beat0_valid = wr_en && s2_beat_q == 4'd0;
  assign beat0_sess = s2_sess_q;

  // releases: beat 15 written, head skipped, or abandoned after a clk_tx reset
  logic       abandon_release;
  logic [3:0] release_mask;

  assign release_frame = wr_en && s2_beat_q == 4'd15;

  // Abandonments run only while the port is halted, so they never meet a skip or a beat 15 write. The read
  // pointer is idle then and points at the session to release, which keeps one select on the trigger slots.
  assign abandon_release = abandon_q[read_sess_q] && settled[read_sess_q] && record_free;

  always_comb begin
    rel_valid = release_frame || skip || abandon_release;
    rel_sent = release_frame;
    rel_sess = release_frame ? s2_sess_q : read_sess_q;
    rel_len = release_frame ? rec_len_q : '0;
  end

  assign release_mask = {3'd0, rel_valid} << rel_sess;

  always_ff @(posedge clk) begin
    if (rst) begin
      present_q <= '0;
      abandon_q <= '0;
    end else begin
      present_q <= (present_q | accept) & ~release_mask;
      abandon_q <= (tx_rst_core ? present_q : abandon_q) & ~release_mask;
    end
  end

  // record buffer, loaded at every release
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_busy_q <= 1'b0;
      rec_word_q <= 2'd1;
      rec_sess_q <= '0;
    end else begin
      if (rel_valid) begin
        rec_busy_q <= 1'b1;
        rec_sess_q <= rel_sess;
      end else if (rec_grant && rec_word_q == 2'd3) begin
        rec_busy_q <= 1'b0;
      end
      if (rec_grant)
        rec_word_q <= (rec_word_q == 2'd3) ? 2'd1 : rec_word_q + 2'd1;
    end
  end

  // The next frame can load its fields at the edge before the beat 15 write, so the content of a sent
  // frame's record is copied at its beat 15 read. The buffer is already free then, because a frame outlasts
  // the bank's 12 cycles for a record, and the session's trigger slot holds until its release.
  always_ff @(posedge clk) begin
    if (last_issue || skip || abandon_release) begin
      rec_tag_q <= frame_tag;
      rec_tsel_q <= slot_tsel[read_sess_q];
    end
    if (last_issue) begin
      rec_seq_q <= frame_seq_q;
      rec_ipid_q <= frame_ipid_q;
      rec_len_q <= frame_length_q;
    end else if (skip || abandon_release) begin
      rec_seq_q <= port_seq;
      rec_ipid_q <= port_ipid;
    end
    if (release_frame)
      rec_outcome_q <= s2_poison_q ? POISONED : SENT;
    else if (skip)
      rec_outcome_q <= SKIPPED;
    else if (abandon_release)
      rec_outcome_q <= ABANDONED;
  end

  assign rec_req = rec_busy_q;
  assign rec_addr = {rec_sess_q, rec_word_q};

  always_comb begin
    case (rec_word_q)
      2'd1: rec_data = {16'd0, rec_ipid_q, rec_seq_q};
      2'd2: rec_data = rec_tag_q[111:48];
      default: rec_data = {rec_outcome_q, 6'd0, rec_tsel_q, rec_tag_q[47:0]};
    endcase
  end

  // an idle port writes beat 0 four edges after the trigger capture, given FIFO room at the read
  logic idle_accept;
  logic cut;

  assign idle_accept = accept != '0 && present_q == '0;
  assign cut = rst || tx_rst_core;

  always_ff @(posedge clk) begin
    if (!cut && !$past(cut, 1) && !$past(cut, 2) && $past(idle_accept, 3) && $past(can_issue, 2))
      idle_trigger_latency: assert (beat0_valid);
  end

  // a sent frame finds the record buffer free at its beat 15 read and at its release
  always_ff @(posedge clk) begin
    if (!rst) begin
      close_record_free: assert (!(last_issue && rec_busy_q));
      release_record_free: assert (!(release_frame && rec_busy_q));
    end
  end

endmodule
