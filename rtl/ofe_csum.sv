module ofe_csum (
  input  logic         clk,

  input  logic [63:0]  frame_price,
  input  logic [31:0]  frame_quantity,
  input  logic [7:0]   frame_side,
  input  logic [111:0] frame_tag,
  input  logic [31:0]  frame_seq,
  input  logic [15:0]  frame_ipid,
  input  logic [3:0]   offset_odd,
  input  logic [31:0]  frame_ack,
  input  logic [15:0]  frame_window,

  // addend to the template checksum, and a flag for a zero sum that leaves the template value
  output logic [15:0]  ip_addend,
  output logic         ip_zero,
  output logic [15:0]  tcp_addend,
  output logic         tcp_zero
);

  function automatic logic [15:0] fold(input logic [19:0] value);
    logic [16:0] partial;
    partial = {1'b0, value[15:0]} + {13'd0, value[19:16]};
    return partial[15:0] + {15'd0, partial[16]};
  endfunction

  // a field at an odd offset weighs its bytes the other way round
  function automatic logic [15:0] align(input logic [15:0] value, input logic odd);
    return odd ? {value[7:0], value[15:8]} : value;
  endfunction

  // pair sums first, because the slot select ahead of them is slow
  logic [1:0][16:0] price_pair_q;
  logic [16:0]      quantity_pair_q;
  logic [7:0]       side_q;
  logic [3:0][16:0] tag_pair_q;
  logic [16:0]      seq_pair_q;
  logic [3:0]       odd_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      price_pair_q[k] <= {1'b0, frame_price[32*k +: 16]} + {1'b0, frame_price[32*k+16 +: 16]};
    quantity_pair_q <= {1'b0, frame_quantity[31:16]} + {1'b0, frame_quantity[15:0]};
    side_q <= frame_side;
    for (int k = 0; k < 3; k++)
      tag_pair_q[k] <= {1'b0, frame_tag[32*k +: 16]} + {1'b0, frame_tag[32*k+16 +: 16]};
    tag_pair_q[3] <= {1'b0, frame_tag[111:96]};
    seq_pair_q <= {1'b0, frame_seq[31:16]} + {1'b0, frame_seq[15:0]};
    odd_q <= offset_odd;
  end

  // field sums
  logic [17:0] price_sum_q;
  logic [18:0] tag_sum_q;

  always_ff @(posedge clk) begin
    price_sum_q <= {1'b0, price_pair_q[0]} + {1'b0, price_pair_q[1]};
    tag_sum_q <= {2'd0, tag_pair_q[0]} + {2'd0, tag_pair_q[1]} + {2'd0, tag_pair_q[2]} + {2'd0, tag_pair_q[3]};
  end

  // folded and aligned
  logic [15:0] price_q;
  logic [15:0] quantity_q;
  logic [15:0] side_word_q;
  logic [15:0] tag_q;
  logic [15:0] seq_q;

  always_ff @(posedge clk) begin
    price_q <= align(fold({2'd0, price_sum_q}), odd_q[0]);
    quantity_q <= align(fold({3'd0, quantity_pair_q}), odd_q[1]);
    side_word_q <= align({side_q, 8'd0}, odd_q[2]);
    tag_q <= align(fold({1'b0, tag_sum_q}), odd_q[3]);
    seq_q <= fold({3'd0, seq_pair_q});
  end

  // total with the session word, once it has arrived
  logic [18:0] total_q;

  always_ff @(posedge clk) begin
    total_q <= {3'd0, price_q} + {3'd0, quantity_q} + {3'd0, side_word_q} + {3'd0, tag_q}
             + {3'd0, seq_q} + {3'd0, frame_ack[31:16]} + {3'd0, frame_ack[15:0]}
             + {3'd0, frame_window};
  end

  always_ff @(posedge clk) begin
    tcp_addend <= ~fold({1'b0, total_q});
    tcp_zero <= total_q == '0;
    ip_addend <= ~frame_ipid;
    ip_zero <= frame_ipid == '0;
  end

endmodule
