module ofe_tx (
  input  logic        clk_tx,
  input  logic        tx_rst,
  input  logic        core_rst_tx,

  // egress FIFO
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        rd_last,
  input  logic        rd_poison,
  output logic        rd_pop,
  output logic        flush_done,

  // AXI4-Stream master
  output logic [63:0] eg_tdata,
  output logic        eg_tvalid,
  input  logic        eg_tready,
  output logic        eg_tlast,
  output logic        eg_tuser
);

  logic [63:0] data_q;
  logic valid_q;
  logic last_q;
  logic user_q;
  logic [3:0] beat_q;
  logic flush_done_q;

  logic taken;
  logic [3:0] beat_next;
  logic room;
  logic flushing;
  logic load_beat;
  logic load_fill;
  logic fill_last;

  assign taken = valid_q & eg_tready;
  assign room = ~valid_q | eg_tready;

  // beat index of the frame being presented
  always_comb begin
    if (!taken) begin
      beat_next = beat_q;
    end else if (last_q) begin
      beat_next = 4'd0;
    end else begin
      beat_next = beat_q + 4'd1;
    end
  end

  // while flushing, every beat of the FIFO is dropped and an open frame is closed with zero beats
  assign flushing = core_rst_tx | ~flush_done_q;
  assign load_beat = room & rd_valid & ~flushing;
  assign load_fill = room & flushing & (beat_next != 4'd0);
  assign fill_last = beat_next == 4'd15;
  assign rd_pop = rd_valid & (flushing | room);

  // output register
  always_ff @(posedge clk_tx) begin
    if (tx_rst) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      user_q <= 1'b0;
      beat_q <= 4'd0;
    end else begin
      beat_q <= beat_next;
      if (load_beat) begin
        valid_q <= 1'b1;
        last_q <= rd_last;
        user_q <= rd_last & rd_poison;
      end else if (load_fill) begin
        valid_q <= 1'b1;
        last_q <= fill_last;
        user_q <= fill_last;
      end else if (taken) begin
        valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_tx) begin
    if (load_beat) begin
      data_q <= rd_data;
    end else if (load_fill) begin
      data_q <= '0;
    end
  end

  // flush report
  always_ff @(posedge clk_tx) begin
    if (tx_rst || core_rst_tx) begin
      flush_done_q <= 1'b0;
    end else if (!flush_done_q) begin
      flush_done_q <= ~rd_valid & ~valid_q & (beat_q == 4'd0);
    end
  end

  assign flush_done = flush_done_q;

  // eg_tvalid falls as soon as the clk_tx reset is asserted, ahead of the next edge
  assign eg_tdata = data_q;
  assign eg_tvalid = valid_q & ~tx_rst;
  assign eg_tlast = last_q;
  assign eg_tuser = user_q;

endmodule
