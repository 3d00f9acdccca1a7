`timescale 1ps / 1fs

module fifo_tb;

  // clk_core period of the speed grade, in ps
  parameter realtime CORE_PERIOD = 941.176;
  localparam realtime TX_PERIOD = 2560.0;
  localparam int PHASES = 16;
  localparam int MIN_DEPTH = 4;
  localparam int MAX_DEPTH = 8;
  localparam int PORTS = MAX_DEPTH - MIN_DEPTH + 1;

  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic core_rst;
  logic tx_rst;
  logic tx_rst_n_core;
  logic core_rst_n_tx;
  logic tx_rst_core;
  logic core_rst_tx;

  logic writer_enable = 1'b0;
  logic hold_last = 1'b0;
  logic random_ready = 1'b0;
  int core_epoch = 0;
  logic tx_resetting = 1'b1;
  logic tx_reset_start = 1'b0;
  realtime tx_offset = 0;
  logic realign = 1'b0;

  int errors[PORTS];
  int frames_sent[PORTS];
  int fill_beats[PORTS];
  int max_frame_cycles[PORTS];
  int timed_frames[PORTS];
  int first_beats[PORTS];
  int bench_errors = 0;
  logic [PORTS-1:0] port_ready;

  // clocks, with the clk_tx phase set against clk_core at each realignment
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    forever begin
      if (realign) begin
        @(posedge clk_core);
        #(tx_offset);
        realign = 1'b0;
      end
      clk_tx = 1'b1;
      #(TX_PERIOD / 2);
      clk_tx = 1'b0;
      #(TX_PERIOD / 2);
    end
  end

  // the reset chain of the clock and reset block
  ofe_reset_sync u_core_rst_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .rst   (core_rst)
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

  // one FIFO and output stage at each depth
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    fifo_port #(.DEPTH(MIN_DEPTH + p)) u_port (
      .clk_core         (clk_core),
      .clk_tx           (clk_tx),
      .core_rst         (core_rst),
      .tx_rst           (tx_rst),
      .tx_rst_core      (tx_rst_core),
      .core_rst_tx      (core_rst_tx),
      .writer_enable    (writer_enable),
      .hold_last        (hold_last),
      .random_ready     (random_ready),
      .core_epoch       (core_epoch),
      .tx_resetting     (tx_resetting),
      .tx_reset_start   (tx_reset_start),
      .errors           (errors[p]),
      .frames_sent      (frames_sent[p]),
      .fill_beats       (fill_beats[p]),
      .max_frame_cycles (max_frame_cycles[p]),
      .timed_frames     (timed_frames[p]),
      .first_beats      (first_beats[p]),
      .port_ready       (port_ready[p])
    );
  end

  // reset steps, placed off the clock edges
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(CORE_PERIOD / 3);
  endtask

  task automatic start_core_reset();
    core_rst_n = 1'b0;
    core_epoch++;
  endtask

  task automatic start_tx_reset();
    tx_rst_n = 1'b0;
    tx_resetting = 1'b1;
    tx_reset_start = 1'b1;
    #(CORE_PERIOD / 4);
    tx_reset_start = 1'b0;
  endtask

  task automatic end_tx_reset();
    tx_rst_n = 1'b1;
  endtask

  always @(posedge clk_core) begin
    if (tx_resetting && tx_rst_n && !tx_rst_core) begin
      tx_resetting <= 1'b0;
    end
  end

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (port_ready != '1) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400) begin
        $error("ports not ready %0d cycles after the resets (ready %b)", waited, port_ready);
        bench_errors++;
        break;
      end
    end
    #(CORE_PERIOD / 3);
  endtask

  // Resets at their minimum length, alone and together, asserted in each clk_core cycle of a transfer between
  // the clocks of the depth-4 port: the write pointer from its write edge to the second clk_tx flop, the
  // read pointer from its clk_tx edge to the second clk_core flop, and flush done from its clk_tx edge to
  // the second clk_core flop. The other depths meet the same resets at other points.
  localparam int RESET_LENGTH = 24;
  localparam int WRITE_CROSSING_CYCLES = 7;
  localparam int READ_CROSSING_CYCLES = 4;
  localparam int FLUSH_CROSSING_CYCLES = 4;

  typedef enum int {CORE_ALONE, TX_ALONE, BOTH} reset_kind_e;
  typedef enum int {WRITE_CROSSING, READ_CROSSING, FLUSH_CROSSING} crossing_e;

  int sweep_cases[3][3];
  int sweep_stuck = 0;

  task automatic apply_reset(reset_kind_e kind);
    if (kind != TX_ALONE) begin
      start_core_reset();
    end
    if (kind != CORE_ALONE) begin
      fork
        start_tx_reset();
      join_none
    end
    repeat (RESET_LENGTH) @(posedge clk_core);
    #(CORE_PERIOD / 3);
    if (kind != TX_ALONE) begin
      core_rst_n = 1'b1;
    end
    if (kind != CORE_ALONE) begin
      end_tx_reset();
    end
  endtask

  // the edge that starts the transfer, then the reset in clk_core cycle k of it
  task automatic sweep_case(crossing_e crossing, reset_kind_e kind, int k);
    int waited;
    case (crossing)
      WRITE_CROSSING: begin
        writer_enable = 1'b0;
        core_cycles(80);
        writer_enable = 1'b1;
        waited = 0;
        while (!g_port[0].u_port.u_fifo.write && waited < 400) begin
          @(negedge clk_core);
          waited++;
        end
        @(posedge clk_core);
      end
      READ_CROSSING: begin
        waited = 0;
        while (!g_port[0].u_port.u_fifo.rd_pop && waited < 400) begin
          @(negedge clk_tx);
          waited++;
        end
        @(posedge clk_tx);
      end
      default: begin
        start_core_reset();
        core_cycles(RESET_LENGTH);
        core_rst_n = 1'b1;
        @(posedge g_port[0].u_port.flush_done);
      end
    endcase
    #(k * CORE_PERIOD + CORE_PERIOD / 3);
    apply_reset(kind);
    wait_ready();
    if (port_ready != '1) begin
      sweep_stuck++;
    end
    sweep_cases[crossing][kind]++;
    core_cycles(2 * 16 * 3);
  endtask

  task automatic reset_sweep();
    writer_enable = 1'b1;
    hold_last = 1'b0;
    random_ready = 1'b0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < WRITE_CROSSING_CYCLES; k++) begin
        sweep_case(WRITE_CROSSING, reset_kind_e'(kind), k);
      end
      for (int k = 0; k < READ_CROSSING_CYCLES; k++) begin
        sweep_case(READ_CROSSING, reset_kind_e'(kind), k);
      end
      for (int k = 0; k < FLUSH_CROSSING_CYCLES; k++) begin
        sweep_case(FLUSH_CROSSING, reset_kind_e'(kind), k);
      end
    end
  endtask

  int total_errors;
  int seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("clk_core period %0.3f ps", CORE_PERIOD);

    for (int phase = 0; phase < PHASES; phase++) begin
      // power-up style start at this clk_tx phase
      writer_enable = 1'b0;
      hold_last = 1'b0;
      random_ready = 1'b0;
      start_core_reset();
      start_tx_reset();
      tx_offset = phase * CORE_PERIOD / PHASES;
      realign = 1'b1;
      core_cycles(30);
      core_rst_n = 1'b1;
      end_tx_reset();
      wait_ready();

      // line rate
      writer_enable = 1'b1;
      core_cycles(6 * 16 * 3);

      // core reset at minimum length in mid-frame
      core_cycles($urandom_range(40, 0));
      start_core_reset();
      core_cycles(24);
      core_rst_n = 1'b1;
      wait_ready();
      core_cycles(3 * 16 * 3);

      // clk_tx reset in mid-frame
      core_cycles($urandom_range(40, 0));
      start_tx_reset();
      core_cycles(24);
      end_tx_reset();
      wait_ready();
      core_cycles(3 * 16 * 3);

      // beat 15 held for a verdict when the core reset comes
      hold_last = 1'b1;
      core_cycles(200);
      start_core_reset();
      core_cycles(24);
      core_rst_n = 1'b1;
      hold_last = 1'b0;
      wait_ready();
      core_cycles(2 * 16 * 3);

      // stalls from the MAC, then a core reset with a beat presented
      random_ready = 1'b1;
      core_cycles(300 + $urandom_range(40, 0));
      start_core_reset();
      core_cycles(24 + $urandom_range(20, 0));
      core_rst_n = 1'b1;
      wait_ready();
      core_cycles(200);
      random_ready = 1'b0;
      core_cycles(3 * 16 * 3);

      // overlapping resets in both orders
      start_core_reset();
      core_cycles($urandom_range(30, 1));
      start_tx_reset();
      core_cycles(24);
      core_rst_n = 1'b1;
      core_cycles($urandom_range(20, 0));
      end_tx_reset();
      wait_ready();
      core_cycles(3 * 16 * 3);

      start_tx_reset();
      core_cycles($urandom_range(30, 1));
      start_core_reset();
      core_cycles(10);
      end_tx_reset();
      core_cycles(24);
      core_rst_n = 1'b1;
      wait_ready();
      core_cycles(3 * 16 * 3);

      // a core reset just after a write into an idle port
      writer_enable = 1'b0;
      core_cycles(100);
      writer_enable = 1'b1;
      core_cycles($urandom_range(6, 2));
      start_core_reset();
      core_cycles(24);
      core_rst_n = 1'b1;
      wait_ready();
      core_cycles(3 * 16 * 3);

      reset_sweep();
      writer_enable = 1'b0;
      core_cycles(60);
    end

    total_errors = bench_errors + sweep_stuck;
    $display("reset sweep: write pointer crossing %0d %0d %0d, read pointer crossing %0d %0d %0d, flush report crossing %0d %0d %0d (clk_core alone, clk_tx alone, both), %0d left a port not ready",
             sweep_cases[WRITE_CROSSING][CORE_ALONE], sweep_cases[WRITE_CROSSING][TX_ALONE], sweep_cases[WRITE_CROSSING][BOTH],
             sweep_cases[READ_CROSSING][CORE_ALONE], sweep_cases[READ_CROSSING][TX_ALONE], sweep_cases[READ_CROSSING][BOTH],
             sweep_cases[FLUSH_CROSSING][CORE_ALONE], sweep_cases[FLUSH_CROSSING][TX_ALONE], sweep_cases[FLUSH_CROSSING][BOTH],
             sweep_stuck);
    if (sweep_cases[WRITE_CROSSING][BOTH] != PHASES * WRITE_CROSSING_CYCLES
        || sweep_cases[FLUSH_CROSSING][BOTH] != PHASES * FLUSH_CROSSING_CYCLES) begin
      $error("the reset sweep did not run every case");
      total_errors++;
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("depth %0d: %0d frames, %0d timed, longest %0d clk_tx cycles, %0d first beats timed, %0d zero beats, %0d errors",
               MIN_DEPTH + p, frames_sent[p], timed_frames[p], max_frame_cycles[p], first_beats[p], fill_beats[p],
               errors[p]);
      total_errors += errors[p];
      if (timed_frames[p] < PHASES * 20 || max_frame_cycles[p] != 16 || first_beats[p] < PHASES * 4
          || fill_beats[p] < PHASES * 15) begin
        $error("depth %0d: too few frames, first beats or zero beats were checked", MIN_DEPTH + p);
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("FIFO TEST PASS");
    end else begin
      $display("FIFO TEST FAIL: %0d errors", total_errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(100ms);
    $error("watchdog");
    $finish;
  end

endmodule
