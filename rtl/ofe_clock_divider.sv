module ofe_clock_divider (
  input  logic clk,
  input  logic hold,
  input  logic test_en,
  output logic clk_div,
  output logic phase
);

  logic enable_q;

  always_ff @(posedge clk) begin
    if (hold) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ~enable_q;
    end
  end

  // a gate rather than a toggle flop: the divided clock then rises with clk in the same step, so
  // transfers between the two clocks see the same edge in simulation as in silicon
  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable_q),
    .SE   (test_en),
    .GCLK (clk_div)
  );

  assign phase = enable_q;

endmodule
