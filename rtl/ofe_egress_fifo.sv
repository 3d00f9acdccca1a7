module ofe_egress_fifo #(
  parameter int DEPTH = ofe_pkg::EGRESS_FIFO_DEPTH
) (
  // write side
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        tx_rst_core,
  input  logic        issue,
  output logic        can_issue,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  input  logic        wr_poison,
  output logic        wr_ready,

  // read side
  input  logic        clk_tx,
  input  logic        tx_rst,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_last,
  output logic        rd_poison,
  input  logic        rd_pop,
  input  logic        flush_done
);

  // pointers count modulo 2 * DEPTH. For a depth that is not a power of two, the Gray codes are the middle
  // run of a longer reflected code, whose two ends differ in the top bit only, so every step changes one bit.
  localparam int COUNT = 2 * DEPTH;
  localparam int PTR_BITS = $clog2(COUNT);
  localparam int OFFSET = (1 << (PTR_BITS - 1)) - DEPTH;

  typedef logic [PTR_BITS-1:0] ptr_t;

  function automatic ptr_t step(input ptr_t count, input int amount);
    int sum;
    sum = int'(count) + amount;
    if (sum >= COUNT) begin
      sum = sum - COUNT;
    end
    return ptr_t'(sum);
  endfunction

  function automatic ptr_t gray_of(input ptr_t count);
    ptr_t shifted;
    shifted = ptr_t'(int'(count) + OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  logic [DEPTH-1:0][65:0] storage_q;

  ptr_t wr_count_q;
  ptr_t wr_gray_q;
  logic [DEPTH-1:0] wr_slot_q;
  ptr_t issue_count_q;
  ptr_t full_gray_q;
  ptr_t rd_gray_core;
  logic flush_done_core;
  logic flush_wait_q;
  logic flush_seen_q;

  ptr_t rd_count_q;
  ptr_t rd_gray_q;
  logic [DEPTH-1:0] rd_slot_q;
  ptr_t wr_gray_tx;

  logic write;
  ptr_t issue_count_next;

  // pointer crossings
  ofe_bit_sync #(.WIDTH(PTR_BITS)) u_rd_ptr_sync (
    .clk (clk_core),
    .d   (rd_gray_q),
    .q   (rd_gray_core)
  );

  ofe_bit_sync #(.WIDTH(PTR_BITS)) u_wr_ptr_sync (
    .clk (clk_tx),
    .d   (wr_gray_q),
    .q   (wr_gray_tx)
  );

  ofe_bit_sync u_flush_sync (
    .clk (clk_core),
    .d   (flush_done),
    .q   (flush_done_core)
  );

  // storage
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (wr_en && wr_slot_q[i]) begin
        storage_q[i] <= {wr_poison, wr_last, wr_data};
      end
    end
  end

  // write pointer
  assign write = wr_en & ~core_rst & ~tx_rst_core;

  always_ff @(posedge clk_core) begin
    if (tx_rst_core) begin
      wr_count_q <= '0;
      wr_gray_q <= gray_of('0);
      wr_slot_q <= DEPTH'(1);
    end else if (write) begin
      wr_count_q <= step(wr_count_q, 1);
      wr_gray_q <= gray_of(step(wr_count_q, 1));
      wr_slot_q <= {wr_slot_q[DEPTH-2:0], wr_slot_q[DEPTH-1]};
    end
  end

  // issue pointer, which runs two edges ahead of the writes
  always_comb begin
    if (core_rst) begin
      issue_count_next = wr_count_q;
    end else if (issue) begin
      issue_count_next = step(issue_count_q, 1);
    end else begin
      issue_count_next = issue_count_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (tx_rst_core) begin
      issue_count_q <= '0;
      full_gray_q <= gray_of(step('0, DEPTH));
    end else begin
      issue_count_q <= issue_count_next;
      full_gray_q <= gray_of(step(issue_count_next, DEPTH));
    end
  end

  // full is an equality of the synchronized read pointer, with no register after it, to keep line rate
  assign can_issue = ~tx_rst_core & (rd_gray_core != full_gray_q);

  // flush handshake after a core reset
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      flush_wait_q <= 1'b1;
      flush_seen_q <= ~flush_done_core;
    end else if (flush_wait_q) begin
      flush_seen_q <= flush_seen_q | ~flush_done_core;
      if (flush_seen_q && flush_done_core) begin
        flush_wait_q <= 1'b0;
      end
    end
  end

  assign wr_ready = ~tx_rst_core & ~flush_wait_q & flush_done_core;

  // read pointer
  always_ff @(posedge clk_tx) begin
    if (tx_rst) begin
      rd_count_q <= '0;
      rd_gray_q <= gray_of('0);
      rd_slot_q <= DEPTH'(1);
    end else if (rd_pop) begin
      rd_count_q <= step(rd_count_q, 1);
      rd_gray_q <= gray_of(step(rd_count_q, 1));
      rd_slot_q <= {rd_slot_q[DEPTH-2:0], rd_slot_q[DEPTH-1]};
    end
  end

  assign rd_valid = wr_gray_tx != rd_gray_q;

  always_comb begin
    logic [65:0] word;
    word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      word = word | (rd_slot_q[i] ? storage_q[i] : 66'd0);
    end
    rd_data = word[63:0];
    rd_last = word[64];
    rd_poison = word[65];
  end

  always_ff @(posedge clk_core) begin
    if (!tx_rst_core && !core_rst) begin
      issue_has_room: assert (!issue || can_issue);
    end
  end

  always_ff @(posedge clk_tx) begin
    if (!tx_rst) begin
      pop_has_beat: assert (!rd_pop || rd_valid);
    end
  end

endmodule
