module ofe_top (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_tx,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         tx_rst_n,

  // trigger from the decision block
  input  logic         trig_valid,
  input  logic [255:0] trig_data,

  // risk gate
  input  logic         vd_valid,
  input  logic         vd_kill,
  input  logic [31:0]  vd_mask,
  output logic [31:0]  st_inflight,

  // egress, one AXI4-Stream master per port
  output logic [511:0] eg_tdata,
  output logic [7:0]   eg_tvalid,
  input  logic [7:0]   eg_tready,
  output logic [7:0]   eg_tlast,
  output logic [7:0]   eg_tuser,

  // AXI4-Lite slave on clk_cfg
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         cfg_phase,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
