`timescale 1ps / 1fs

module fifo_port #(
  parameter int DEPTH = 4
) (
  input  logic clk_core,
  input  logic clk_tx,
  input  logic core_rst,
  input  logic tx_rst,
  input  logic tx_rst_core,
  input  logic core_rst_tx,

  // test controls
  input  logic writer_enable,
  input  logic hold_last,
  input  logic random_ready,
  input  int   core_epoch,
  input  logic tx_resetting,
  input  logic tx_reset_start,
  output int   errors,
  output int   frames_sent,
  output int   fill_beats,
  output int   max_frame_cycles,
  output int   timed_frames,
  output int   first_beats,
  output logic port_ready
);

  typedef struct {
    logic [63:0] data;
    logic        last;
    logic        poison;
    realtime     written;
    logic        cold;
    int          epoch;
  } beat_t;

  logic issue;
  logic can_issue;
  logic wr_en;
  logic [63:0] wr_data;
  logic wr_last;
  logic wr_poison;
  logic wr_ready;
  logic rd_valid;
  logic [63:0] rd_data;
  logic rd_last;
  logic rd_poison;
  logic rd_pop;
  logic flush_done;
  logic [63:0] eg_tdata;
  logic eg_tvalid;
  logic eg_tready;
  logic eg_tlast;
  logic eg_tuser;

  ofe_egress_fifo #(.DEPTH(DEPTH)) u_fifo (
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .tx_rst_core (tx_rst_core),
    .issue       (issue),
    .can_issue   (can_issue),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_last     (wr_last),
    .wr_poison   (wr_poison),
    .wr_ready    (wr_ready),
    .clk_tx      (clk_tx),
    .tx_rst      (tx_rst),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_last     (rd_last),
    .rd_poison   (rd_poison),
    .rd_pop      (rd_pop),
    .flush_done  (flush_done)
  );

  ofe_tx u_tx (
    .clk_tx      (clk_tx),
    .tx_rst      (tx_rst),
    .core_rst_tx (core_rst_tx),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_last     (rd_last),
    .rd_poison   (rd_poison),
    .rd_pop      (rd_pop),
    .flush_done  (flush_done),
    .eg_tdata    (eg_tdata),
    .eg_tvalid   (eg_tvalid),
    .eg_tready   (eg_tready),
    .eg_tlast    (eg_tlast),
    .eg_tuser    (eg_tuser)
  );

  assign port_ready = wr_ready;

  function automatic logic [63:0] beat_word(int frame, int beat);
    logic [35:0] hash;
    hash = 36'(frame * 32'h9E37_79B9 + beat * 32'h85EB_CA6B + DEPTH * 32'hC2B2_AE35);
    return {1'b1, 23'(frame), 4'(beat), hash};
  endfunction

  function automatic logic poison_of(int frame);
    return ((frame * 7 + DEPTH) % 3) == 0;
  endfunction

  // writer: issues as soon as can_issue allows, and writes two edges later
  int frame_id = 0;
  int issue_beat = 0;
  logic in_frame = 1'b0;
  logic stage1_valid = 1'b0;
  logic stage2_valid = 1'b0;
  int stage1_frame;
  int stage1_beat;
  int stage2_frame;
  int stage2_beat;
  logic want;

  assign want = writer_enable & ~core_rst & ~tx_rst_core
              & (in_frame ? !(hold_last && issue_beat == 15) : wr_ready);
  assign issue = want & can_issue;
  assign wr_en = stage2_valid;
  assign wr_data = beat_word(stage2_frame, stage2_beat);
  assign wr_last = stage2_beat == 15;
  assign wr_poison = poison_of(stage2_frame);

  beat_t expected[$];

  always @(posedge clk_core) begin
    // record the write taken at this edge
    if (wr_en && !core_rst && !tx_rst_core && !tx_resetting) begin
      expected.push_back('{data: wr_data, last: wr_last, poison: wr_poison, written: $realtime,
                           cold: expected.size() == 0, epoch: core_epoch});
    end

    if (core_rst || tx_rst_core) begin
      if (in_frame) begin
        frame_id <= frame_id + 1;
      end
      in_frame <= 1'b0;
      issue_beat <= 0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_frame <= frame_id;
      stage1_beat <= issue_beat;
      stage2_valid <= stage1_valid;
      stage2_frame <= stage1_frame;
      stage2_beat <= stage1_beat;
      if (issue) begin
        if (issue_beat == 15) begin
          in_frame <= 1'b0;
          issue_beat <= 0;
          frame_id <= frame_id + 1;
        end else begin
          in_frame <= 1'b1;
          issue_beat <= issue_beat + 1;
        end
      end
    end
  end

  // pointers are kept through a core reset
  int kept_count;
  logic core_rst_q = 1'b0;

  always @(posedge clk_core) begin
    core_rst_q <= core_rst;
    if (core_rst && core_rst_q && !tx_rst_core && !tx_resetting && int'(u_fifo.wr_count_q) != kept_count) begin
      $error("depth %0d: write pointer moved during a core reset", DEPTH);
      errors++;
    end
    kept_count = int'(u_fifo.wr_count_q);
  end

  // Writes resume only after a flush report that follows every reset that clk_core has seen. A clk_tx reset
  // reaches clk_core through its synchronizer, so in the two cycles before that the port may still turn ready
  // on the report that the reset is cancelling.
  logic wr_ready_q = 1'b0;
  logic report_valid = 1'b0;

  always @(posedge flush_done) begin
    if (!tx_rst) begin
      report_valid = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    wr_ready_q <= wr_ready;
    if (core_rst || tx_rst_core) begin
      report_valid = 1'b0;
    end else if (wr_ready && !wr_ready_q && !report_valid) begin
      $error("depth %0d: wr_ready rose before the read side reported ready", DEPTH);
      errors++;
    end
  end

  // egress checker, at each clk_tx edge on the values of the cycle before it
  realtime edge_time[4] = '{0, 0, 0, 0};
  int edge_count = 0;
  int beat_index = 0;
  int frame_first_edge = 0;
  logic frame_clean = 1'b0;
  logic valid_q = 1'b0;
  logic ready_q = 1'b0;
  logic [63:0] data_q;
  logic last_q;
  logic user_q;
  logic core_rst_tx_q = 1'b0;
  logic held_allowed = 1'b0;
  int flushed_epoch = 0;
  logic fill_allowed = 1'b0;
  logic tx_rst_seen_q = 1'b0;

  initial begin
    errors = 0;
    frames_sent = 0;
    fill_beats = 0;
    max_frame_cycles = 0;
    timed_frames = 0;
    first_beats = 0;
    eg_tready = 1'b1;
  end

  task automatic fail(string text);
    $error("depth %0d, %0t: %s", DEPTH, $realtime, text);
    errors++;
  endtask

  // entries of the epochs that the last flush dropped
  function automatic void drop_flushed();
    while (expected.size() > 0 && expected[0].epoch < flushed_epoch) begin
      void'(expected.pop_front());
    end
  endfunction

  always @(posedge tx_reset_start) begin
    expected.delete();
    held_allowed = 1'b0;
    fill_allowed = 1'b0;
    beat_index = 0;
    frame_clean = 1'b0;
    #1;
    if (eg_tvalid) begin
      fail("eg_tvalid did not fall at once on the clk_tx reset");
    end
  end

  always @(posedge clk_tx) begin
    edge_count++;

    if (tx_rst) begin
      if (eg_tvalid) begin
        fail("eg_tvalid high during the clk_tx reset");
      end
    end else begin
      // the FIFO is empty when the read side leaves reset
      if (tx_rst_seen_q && rd_valid) begin
        fail("FIFO not empty after the clk_tx reset");
      end

      // AXI4-Stream hold
      if (valid_q && !ready_q && (!eg_tvalid || eg_tdata !== data_q || eg_tlast !== last_q || eg_tuser !== user_q)) begin
        fail("beat changed while eg_tready was low");
      end
      if (eg_tvalid && $isunknown({eg_tdata, eg_tlast, eg_tuser})) begin
        fail("unknown beat presented");
      end
      if (eg_tuser && !eg_tlast) begin
        fail("eg_tuser without eg_tlast");
      end

      // first beat of an idle port
      if (eg_tvalid && !valid_q && expected.size() > 0 && expected[0].cold && eg_tdata === expected[0].data) begin
        first_beats++;
        if (!(edge_time[2] > expected[0].written && edge_time[3] <= expected[0].written)) begin
          fail($sformatf("first beat written at %0t did not appear after the third clk_tx edge", expected[0].written));
        end
      end

      // The flush starts at the edge where the output stage sees the core reset, and the beat presented
      // there may still be taken. The allowance ends at the next transfer, zero or not, because the beat
      // presented can be a zero beat of an earlier flush that is still closing its frame. What the earlier
      // flush dropped is cleared first, so that a held beat meets its own entry.
      if (core_rst_tx && !core_rst_tx_q) begin
        if (!held_allowed) begin
          drop_flushed();
        end
        held_allowed = eg_tvalid;
        flushed_epoch = core_epoch;
        fill_allowed = 1'b1;
      end
      if (flush_done && !core_rst_tx) begin
        fill_allowed = 1'b0;
      end

      if (eg_tvalid && eg_tready) begin
        if (eg_tdata == 64'd0) begin
          fill_beats++;
          frame_clean = 1'b0;
          if (!fill_allowed) begin
            fail("zero beat outside a flush");
          end
          if (beat_index == 0) begin
            fail("zero beat opened a frame");
          end
          if (eg_tlast !== (beat_index == 15) || eg_tuser !== (beat_index == 15)) begin
            fail("zero beat with wrong last or poison");
          end
        end else begin
          if (!held_allowed) begin
            drop_flushed();
          end
          if (expected.size() == 0) begin
            fail($sformatf("unexpected beat %h", eg_tdata));
          end else begin
            beat_t beat;
            beat = expected.pop_front();
            if (eg_tdata !== beat.data) begin
              fail($sformatf("beat %h, expected %h", eg_tdata, beat.data));
            end
            if (eg_tlast !== beat.last || eg_tuser !== (beat.last && beat.poison)) begin
              fail("wrong last or poison");
            end
            if (int'(eg_tdata[39:36]) != beat_index) begin
              fail($sformatf("beat %0d of a frame sent as beat %0d", eg_tdata[39:36], beat_index));
            end
          end
        end
        held_allowed = 1'b0;

        if (beat_index == 0) begin
          frame_first_edge = edge_count;
          frame_clean = eg_tdata != 64'd0 && !random_ready;
        end
        if (random_ready) begin
          frame_clean = 1'b0;
        end
        if (eg_tlast) begin
          if (eg_tdata != 64'd0) begin
            frames_sent++;
          end
          if (frame_clean) begin
            timed_frames++;
            if (edge_count - frame_first_edge + 1 > max_frame_cycles) begin
              max_frame_cycles = edge_count - frame_first_edge + 1;
            end
            if (edge_count - frame_first_edge + 1 > 16) begin
              fail($sformatf("frame took %0d clk_tx cycles", edge_count - frame_first_edge + 1));
            end
          end
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
    end

    edge_time[3] = edge_time[2];
    edge_time[2] = edge_time[1];
    edge_time[1] = edge_time[0];
    edge_time[0] = $realtime;
    valid_q <= eg_tvalid;
    ready_q <= eg_tready;
    data_q <= eg_tdata;
    last_q <= eg_tlast;
    user_q <= eg_tuser;
    core_rst_tx_q <= core_rst_tx;
    tx_rst_seen_q <= tx_rst;
    eg_tready <= random_ready ? ($urandom_range(9, 0) < 7) : 1'b1;
  end

endmodule
