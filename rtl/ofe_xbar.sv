module ofe_xbar (
  input  logic         clk,

  // beat in the template pins this cycle, and the frame's fields
  input  logic [3:0]   read_beat,
  input  logic [63:0]  frame_price,
  input  logic [31:0]  frame_quantity,
  input  logic [7:0]   frame_side,
  input  logic [111:0] frame_tag,
  input  logic [31:0]  frame_seq,
  input  logic [15:0]  frame_ipid,
  input  logic [27:0]  frame_offsets,
  input  logic [31:0]  frame_ack,
  input  logic [15:0]  frame_window,

  // checksum addends
  input  logic [15:0]  ip_addend,
  input  logic         ip_zero,
  input  logic [15:0]  tcp_addend,
  input  logic         tcp_zero,

  input  logic [63:0]  tmpl_data,
  output logic [63:0]  wr_data
);

  logic [6:0] price_offset;
  logic [6:0] quantity_offset;
  logic [6:0] side_offset;
  logic [6:0] tag_offset;

  assign price_offset = frame_offsets[6:0];
  assign quantity_offset = frame_offsets[13:7];
  assign side_offset = frame_offsets[20:14];
  assign tag_offset = frame_offsets[27:21];

  // Field bytes of the beat being read, one cycle ahead of its data. The offsets are captured as beat 0 is
  // read, so beat 0 takes no field.
  logic [7:0][7:0] field;
  logic [7:0]      use_field;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [6:0] offset;
      logic [6:0] price_index;
      logic [6:0] quantity_index;
      logic [6:0] side_index;
      logic [6:0] tag_index;

      offset = {read_beat, 3'(lane)};
      price_index = offset - price_offset;
      quantity_index = offset - quantity_offset;
      side_index = offset - side_offset;
      tag_index = offset - tag_offset;

      field[lane] = '0;
      use_field[lane] = 1'b1;
      if (read_beat == 4'd0)
        use_field[lane] = 1'b0;
      else if (offset == 7'd18)
        field[lane] = frame_ipid[15:8];
      else if (offset == 7'd19)
        field[lane] = frame_ipid[7:0];
      else if (offset >= 7'd38 && offset <= 7'd41)
        field[lane] = frame_seq[8 * (7'd41 - offset) +: 8];
      else if (price_index < 7'd8)
        field[lane] = frame_price[8 * (7'd7 - price_index) +: 8];
      else if (quantity_index < 7'd4)
        field[lane] = frame_quantity[8 * (7'd3 - quantity_index) +: 8];
      else if (side_index == 7'd0)
        field[lane] = frame_side;
      else if (tag_index < 7'd14)
        field[lane] = frame_tag[8 * (7'd13 - tag_index) +: 8];
      else
        use_field[lane] = 1'b0;
    end
  end

  logic [7:0][7:0] field_q;
  logic [7:0]      use_field_q;
  logic            ack_beat_q;
  logic            window_beat_q;
  logic            ip_beat_q;
  logic            tcp_beat_q;

  always_ff @(posedge clk) begin
    field_q <= field;
    use_field_q <= use_field;
    ack_beat_q <= read_beat == 4'd5;
    window_beat_q <= read_beat == 4'd6;
    ip_beat_q <= read_beat == 4'd3;
    tcp_beat_q <= read_beat == 4'd6;
  end

  // output register: template byte, field byte, or the session word
  logic [7:0][7:0] lane_d;
  logic [7:0][7:0] lane_q;
  logic            ip_patch_q;
  logic            tcp_patch_q;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (use_field_q[lane])
        lane_d[lane] = field_q[lane];
      else if (ack_beat_q && lane >= 2 && lane <= 5)
        lane_d[lane] = frame_ack[8 * (5 - lane) +: 8];
      else if (window_beat_q && lane <= 1)
        lane_d[lane] = frame_window[8 * (1 - lane) +: 8];
      else
        lane_d[lane] = tmpl_data[8 * lane +: 8];
    end
  end

  always_ff @(posedge clk) begin
    lane_q <= lane_d;
    ip_patch_q <= ip_beat_q && !ip_zero;
    tcp_patch_q <= tcp_beat_q && !tcp_zero;
  end

  // One's complement update of a template checksum. It is added after the output register, so that the
  // path from the template bank's read data keeps only the byte select.
  logic [15:0] template_sum;
  logic [15:0] addend;
  logic [15:0] sum;
  logic [16:0] sum_plus_one;
  logic [15:0] patched;

  assign template_sum = ip_patch_q ? {lane_q[0], lane_q[1]} : {lane_q[2], lane_q[3]};
  assign addend = ip_patch_q ? ip_addend : tcp_addend;
  assign sum = template_sum + addend;
  assign sum_plus_one = {1'b0, template_sum} + {1'b0, addend} + 17'd1;
  assign patched = sum_plus_one[16] ? sum_plus_one[15:0] : sum;

  always_comb begin
    wr_data = lane_q;
    if (ip_patch_q)
      wr_data[15:0] = {patched[7:0], patched[15:8]};
    else if (tcp_patch_q)
      wr_data[31:16] = {patched[7:0], patched[15:8]};
  end

endmodule
