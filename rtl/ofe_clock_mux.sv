module ofe_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // kit cells, so the output is a fixed leaf pin (u_out/Y) for the generated clock
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_out (
    .A1 (clk_a),
    .A2 (sel_n),
    .B1 (clk_b),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
