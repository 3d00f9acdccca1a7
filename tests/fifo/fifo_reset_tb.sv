`timescale 1ps / 1fs

module fifo_reset_port #(
  parameter int DEPTH = 4,
  parameter realtime CORE_PERIOD = 941.176,
  parameter int CUTS = 48,
  parameter int FRAMES_READY = 3,
  parameter int FRAMES_PAUSED = 3
) (
  input  logic clk_core,
  input  logic clk_tx,
  output logic done,
  output int   errors,
  output int   cases,
  output int   torn,
  output int   beats_after,
  output int   frames_after,
  output int   timed_frames,
  output int   longest
);

  localparam int RESET_CYCLES = 24;
  localparam int WAIT_LIMIT = 2000;

  // The clk_core reset falls this long before the write edge, and reaches the twin as long after it.
  localparam realtime SPREAD = 10.0;

  typedef enum int {LATE_SLOT, LATE_COUNT} late_e;
  typedef enum int {CHECK_OFF, CHECK_RUN, CHECK_FLUSH, CHECK_AFTER} check_e;

  typedef struct {
    logic [63:0] data;
    logic        last;
    logic        poison;
  } beat_t;

  // resets, as the clock and reset block gives them
  logic core_rst_n = 1'b0;
  logic twin_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic core_rst;
  logic twin_rst;
  logic tx_rst;
  logic tx_rst_n_core;
  logic core_rst_n_tx;
  logic tx_rst_core;
  logic core_rst_tx;

  ofe_reset_sync u_core_rst_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  ofe_reset_sync u_twin_rst_sync (
    .clk   (clk_core),
    .rst_n (twin_rst_n),
    .rst   (twin_rst)
  );

  ofe_reset_sync u_tx_rst_sync (
    .clk   (clk_tx),
    .rst_n (tx_rst_n),
    .rst   (tx_rst)
  );

  ofe_bit_sync u_tx_rst_core_sync (
    .clk (clk_core),
    .d   (tx_rst_n),
    .q   (tx_rst_n_core)
  );

  ofe_bit_sync u_core_rst_tx_sync (
    .clk (clk_tx),
    .d   (core_rst_n),
    .q   (core_rst_n_tx)
  );

  assign tx_rst_core = ~tx_rst_n_core;
  assign core_rst_tx = ~core_rst_n_tx;

  // FIFO and output stage
  logic        issue;
  logic        can_issue;
  logic        wr_en;
  logic [63:0] wr_data;
  logic        wr_last;
  logic        wr_poison;
  logic        wr_ready;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_last;
  logic        rd_poison;
  logic        rd_pop;
  logic        flush_done;
  logic [63:0] eg_tdata;
  logic        eg_tvalid;
  logic        eg_tready = 1'b1;
  logic        eg_tlast;
  logic        eg_tuser;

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

  // The twin takes every write of the FIFO but sees the clk_core reset after the write edge, which gives the
  // values that a write pointer register late on the reset takes at that edge. It empties itself, so that it
  // always has room for the FIFO's writes.
  logic twin_valid;

  ofe_egress_fifo #(.DEPTH(DEPTH)) u_twin (
    .clk_core    (clk_core),
    .core_rst    (twin_rst),
    .tx_rst_core (tx_rst_core),
    .issue       (issue),
    .can_issue   (),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_last     (wr_last),
    .wr_poison   (wr_poison),
    .wr_ready    (),
    .clk_tx      (clk_tx),
    .tx_rst      (tx_rst),
    .rd_valid    (twin_valid),
    .rd_data     (),
    .rd_last     (),
    .rd_poison   (),
    .rd_pop      (twin_valid),
    .flush_done  (flush_done)
  );

  function automatic logic [63:0] beat_word(int frame, int beat);
    logic [35:0] hash;
    hash = 36'(frame * 32'h9E37_79B9 + beat * 32'h85EB_CA6B + DEPTH * 32'hC2B2_AE35);
    return {1'b1, 23'(frame), 4'(beat), hash};
  endfunction

  function automatic logic poisoned(int frame);
    return (frame % 3) == 1;
  endfunction

  // writer: a frame starts only on a ready port, each beat is issued on room and written two edges later
  logic writer_on = 1'b0;
  logic in_frame = 1'b0;
  int   frame_id = 0;
  int   next_beat = 0;
  logic stage1_valid = 1'b0;
  logic stage2_valid = 1'b0;
  int   stage1_frame;
  int   stage1_beat;
  int   stage2_frame;
  int   stage2_beat;

  assign issue = writer_on & ~core_rst & ~tx_rst_core & (in_frame | wr_ready) & can_issue;
  assign wr_en = stage2_valid & ~tx_rst_core;
  assign wr_data = beat_word(stage2_frame, stage2_beat);
  assign wr_last = stage2_beat == 15;
  assign wr_poison = wr_last & poisoned(stage2_frame);

  always @(posedge clk_core) begin
    if (core_rst || tx_rst_core) begin
      if (in_frame)
        frame_id <= frame_id + 1;
      in_frame <= 1'b0;
      next_beat <= 0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_frame <= frame_id;
      stage1_beat <= next_beat;
      stage2_valid <= stage1_valid;
      stage2_frame <= stage1_frame;
      stage2_beat <= stage1_beat;
      if (issue) begin
        in_frame <= next_beat != 15;
        next_beat <= (next_beat == 15) ? 0 : next_beat + 1;
        if (next_beat == 15)
          frame_id <= frame_id + 1;
      end
    end
  end

  // beats written while the clk_core logic is out of reset, in order
  check_e check_mode = CHECK_OFF;
  beat_t  expected [$];

  always @(posedge clk_core) begin
    if (check_mode != CHECK_OFF && wr_en && !core_rst && !tx_rst_core)
      expected.push_back('{data: wr_data, last: wr_last, poison: wr_poison});
  end

  task automatic fail(string text);
    if (errors < 10)
      $display("ERROR depth %0d, %0.0f ps: %s", DEPTH, $realtime, text);
    errors++;
  endtask

  // egress checker, on the values ahead of each clk_tx edge
  logic pause = 1'b0;
  int   tx_cycle = 0;
  int   beat_index = 0;
  int   frame_first = 0;
  logic frame_ready = 1'b0;
  int   case_frames = 0;
  logic held = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  logic held_user;

  task automatic take_beat();
    beat_t want;
    if (eg_tdata == 64'd0) begin
      if (check_mode != CHECK_FLUSH || beat_index == 0)
        fail($sformatf("zero beat at beat %0d outside the close of a cut frame", beat_index));
      else if (eg_tlast !== (beat_index == 15) || eg_tuser !== eg_tlast)
        fail($sformatf("closing beat %0d with eg_tlast %b eg_tuser %b", beat_index, eg_tlast, eg_tuser));
    end else if (expected.size() == 0) begin
      fail($sformatf("beat %h at beat %0d, none written", eg_tdata, beat_index));
    end else begin
      want = expected.pop_front();
      if (eg_tdata !== want.data)
        fail($sformatf("beat %h at beat %0d, expected %h", eg_tdata, beat_index, want.data));
      if (eg_tlast !== (beat_index == 15))
        fail($sformatf("eg_tlast %b on beat %0d", eg_tlast, beat_index));
      if (eg_tlast !== want.last || eg_tuser !== (want.last && want.poison))
        fail($sformatf("beat %0d with eg_tlast %b eg_tuser %b, written with %b %b", beat_index, eg_tlast,
                       eg_tuser, want.last, want.poison));
    end

    if (beat_index == 0) begin
      frame_first = tx_cycle;
      frame_ready = 1'b1;
    end
    if (check_mode == CHECK_AFTER) begin
      beats_after++;
      if (eg_tlast) begin
        case_frames++;
        frames_after++;
        if (frame_ready) begin
          timed_frames++;
          if (tx_cycle - frame_first + 1 > longest)
            longest = tx_cycle - frame_first + 1;
          if (tx_cycle - frame_first + 1 != 16)
            fail($sformatf("frame took %0d clk_tx cycles with eg_tready high", tx_cycle - frame_first + 1));
        end
      end
    end
    beat_index = eg_tlast ? 0 : beat_index + 1;
  endtask

  always @(posedge clk_tx) begin
    tx_cycle++;
    if (check_mode != CHECK_OFF && !tx_rst) begin
      if (held && (eg_tvalid !== 1'b1 || eg_tdata !== held_data || eg_tlast !== held_last || eg_tuser !== held_user))
        fail("beat changed while eg_tready was low");
      if (beat_index != 0 && !eg_tready)
        frame_ready = 1'b0;
      if (eg_tvalid === 1'b1 && eg_tready)
        take_beat();
    end
    held = eg_tvalid === 1'b1 && !eg_tready;
    held_data = eg_tdata;
    held_last = eg_tlast;
    held_user = eg_tuser;
    // the MAC pauses in one clk_tx cycle of three
    eg_tready <= !(pause && tx_cycle % 3 == 0);
  end

  // test steps
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(CORE_PERIOD / 3);
  endtask

  task automatic wait_ready(string what);
    int count = 0;
    while (!wr_ready && count < WAIT_LIMIT) begin
      @(negedge clk_core);
      count++;
    end
    if (!wr_ready)
      fail($sformatf("port not ready %0d cycles after %s", count, what));
  endtask

  task automatic wait_frames(int count);
    int cycles = 0;
    while (case_frames < count && cycles < WAIT_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (case_frames < count)
      fail($sformatf("%0d of %0d frames after the clk_core reset", case_frames, count));
  endtask

  // Write number cut after a start from both resets is the one at edge E. The clk_core reset falls just
  // before E, and the twin's just after it, so that the twin's pointer takes the write where the FIFO's
  // may not. One group of the FIFO's pointer registers then takes the twin's values, as a register whose
  // reset input is reached late would. They are written from here, like a deposit, because a released force
  // does not keep its value in every simulator.
  task automatic run_case(late_e late, int cut, bit paused_before);
    int writes = 0;
    int count = 0;

    // start from both resets, which clear the pointers of the FIFO and the twin alike
    check_mode = CHECK_OFF;
    writer_on = 1'b0;
    pause = 1'b0;
    core_rst_n = 1'b0;
    twin_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    core_cycles(RESET_CYCLES + 6);
    core_rst_n = 1'b1;
    twin_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    wait_ready("both resets");
    expected.delete();
    beat_index = 0;
    check_mode = CHECK_RUN;
    pause = paused_before;
    writer_on = 1'b1;

    // the write edge
    while (writes < cut && count < WAIT_LIMIT) begin
      @(negedge clk_core);
      if (wr_en)
        writes++;
      count++;
    end
    if (writes < cut) begin
      fail($sformatf("write %0d never came", cut));
      return;
    end
    #(CORE_PERIOD / 2 - SPREAD);
    core_rst_n = 1'b0;
    check_mode = CHECK_FLUSH;
    #(2 * SPREAD);
    twin_rst_n = 1'b0;
    #(SPREAD);

    // the pointer torn at E
    if (late == LATE_SLOT) begin
      if (u_fifo.wr_slot_q !== u_twin.wr_slot_q)
        torn++;
      u_fifo.wr_slot_q = u_twin.wr_slot_q;
    end else begin
      if (u_fifo.wr_count_q !== u_twin.wr_count_q || u_fifo.wr_gray_q !== u_twin.wr_gray_q)
        torn++;
      u_fifo.wr_count_q = u_twin.wr_count_q;
      u_fifo.wr_gray_q = u_twin.wr_gray_q;
    end
    #(SPREAD);
    if (late == LATE_SLOT ? u_fifo.wr_slot_q !== u_twin.wr_slot_q
                          : u_fifo.wr_count_q !== u_twin.wr_count_q || u_fifo.wr_gray_q !== u_twin.wr_gray_q)
      fail("the pointer registers did not take the twin's values");

    // The reset at its minimum length, then the flush. The twin stays in reset until the next case, since it
    // follows the FIFO no longer.
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_ready("the clk_core reset");
    if (beat_index != 0)
      fail($sformatf("the flush left a frame open at beat %0d", beat_index));

    // Only beats written from here on may leave. The first write comes three edges after the port turns
    // ready, so nothing written after the reset is dropped here.
    expected.delete();
    case_frames = 0;
    check_mode = CHECK_AFTER;
    pause = 1'b0;
    wait_frames(FRAMES_READY);
    pause = 1'b1;
    wait_frames(FRAMES_READY + FRAMES_PAUSED);
    check_mode = CHECK_OFF;
    writer_on = 1'b0;
    cases++;
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    cases = 0;
    torn = 0;
    beats_after = 0;
    frames_after = 0;
    timed_frames = 0;
    longest = 0;
    for (int late = LATE_SLOT; late <= LATE_COUNT; late++)
      for (int cut = 1; cut <= CUTS; cut++)
        run_case(late_e'(late), cut, cut % 2 == 0);
    check_mode = CHECK_OFF;
    done = 1'b1;
  end

endmodule

module fifo_reset_tb;

  // clk_core period of the speed grade, in ps
  parameter realtime CORE_PERIOD = 941.176;
  localparam realtime TX_PERIOD = 2560.0;
  localparam int MIN_DEPTH = 4;
  localparam int MAX_DEPTH = 8;
  localparam int PORTS = MAX_DEPTH - MIN_DEPTH + 1;

  // Writes 1 to 48 cover three frames from an empty FIFO, and each is cut with either group of pointer
  // registers late. Every case must show its frames after the reset.
  localparam int CUTS = 48;
  localparam int CASES = 2 * CUTS;
  localparam int FRAMES_READY = 3;
  localparam int FRAMES_PAUSED = 3;

  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;

  logic [PORTS-1:0] done;
  int errors [PORTS];
  int cases [PORTS];
  int torn [PORTS];
  int beats_after [PORTS];
  int frames_after [PORTS];
  int timed_frames [PORTS];
  int longest [PORTS];

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(137.0);
    forever begin
      clk_tx = 1'b1;
      #(TX_PERIOD / 2);
      clk_tx = 1'b0;
      #(TX_PERIOD / 2);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    fifo_reset_port #(
      .DEPTH         (MIN_DEPTH + p),
      .CORE_PERIOD   (CORE_PERIOD),
      .CUTS          (CUTS),
      .FRAMES_READY  (FRAMES_READY),
      .FRAMES_PAUSED (FRAMES_PAUSED)
    ) u_port (
      .clk_core     (clk_core),
      .clk_tx       (clk_tx),
      .done         (done[p]),
      .errors       (errors[p]),
      .cases        (cases[p]),
      .torn         (torn[p]),
      .beats_after  (beats_after[p]),
      .frames_after (frames_after[p]),
      .timed_frames (timed_frames[p]),
      .longest      (longest[p])
    );
  end

  int total_errors = 0;

  initial begin
    $display("clk_core period %0.3f ps", CORE_PERIOD);
    wait (done == '1);
    for (int p = 0; p < PORTS; p++) begin
      $display("depth %0d: %0d cases, pointer torn in %0d, %0d beats in %0d frames checked after the reset, %0d timed, longest %0d clk_tx cycles, %0d errors",
               MIN_DEPTH + p, cases[p], torn[p], beats_after[p], frames_after[p], timed_frames[p], longest[p],
               errors[p]);
      total_errors += errors[p];
      if (cases[p] != CASES || frames_after[p] < CASES * (FRAMES_READY + FRAMES_PAUSED)
          || beats_after[p] < 16 * frames_after[p] || timed_frames[p] < CASES * FRAMES_READY || longest[p] != 16) begin
        $display("depth %0d: too few cases, frames or timed frames were checked", MIN_DEPTH + p);
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("FIFO RESET TEST PASS");
      $finish;
    end else begin
      $display("FIFO RESET TEST FAIL: %0d errors", total_errors);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #(2ms);
    $display("FIFO RESET TEST FAIL: watchdog, cases done %b", done);
    $fatal(1);
  end

endmodule
