module ofe_clk_rst (
  input  logic clk_core,
  input  logic clk_tx,
  input  logic scan_clk,
  input  logic scan_mode,
  // each raw reset feeds its own reset synchronizer and a plain synchronizer into another clock
  /* verilator lint_off SYNCASYNCNET */
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic tx_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  output logic clk_core_g,
  output logic clk_cfg_g,
  output logic clk_tx_g,
  output logic core_rst,
  output logic cfg_rst,
  output logic tx_rst,
  output logic tx_rst_core,
  output logic core_rst_tx,
  output logic cfg_phase
);

  logic clk_cfg_div;
  logic tx_rst_n_core;
  logic core_rst_n_tx;
  logic cfg_rst_n_core;
  logic cfg_hold;

  // clock roots
  ofe_clock_mux u_core_mux (
    .clk_a   (clk_core),
    .clk_b   (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_core_g)
  );

  ofe_clock_mux u_tx_mux (
    .clk_a   (clk_tx),
    .clk_b   (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_tx_g)
  );

  ofe_clock_divider u_divider (
    .clk     (clk_core_g),
    .hold    (cfg_hold),
    .test_en (scan_mode),
    .clk_div (clk_cfg_div),
    .phase   (cfg_phase)
  );

  ofe_clock_mux u_cfg_mux (
    .clk_a   (clk_cfg_div),
    .clk_b   (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_cfg_g)
  );

  // divider hold and cfg_phase, from the cfg reset alone
  ofe_bit_sync u_cfg_rst_core_sync (
    .clk (clk_core_g),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_core)
  );

  assign cfg_hold = ~cfg_rst_n_core;

  // domain resets
  ofe_reset_sync u_core_rst_sync (
    .clk   (clk_core_g),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  ofe_reset_sync u_cfg_rst_sync (
    .clk   (clk_cfg_g),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  ofe_reset_sync u_tx_rst_sync (
    .clk   (clk_tx_g),
    .rst_n (tx_rst_n),
    .rst   (tx_rst)
  );

  // resets seen in the other clock, asserted and released synchronously
  ofe_bit_sync u_tx_rst_core_sync (
    .clk (clk_core_g),
    .d   (tx_rst_n),
    .q   (tx_rst_n_core)
  );

  assign tx_rst_core = ~tx_rst_n_core;

  ofe_bit_sync u_core_rst_tx_sync (
    .clk (clk_tx_g),
    .d   (core_rst_n),
    .q   (core_rst_n_tx)
  );

  assign core_rst_tx = ~core_rst_n_tx;

endmodule
