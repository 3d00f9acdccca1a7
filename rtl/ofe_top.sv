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
  // the scan chains are stitched into the netlist after the floorplan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);


  import ofe_pkg::*;

  logic clk_core_g;
  logic clk_cfg_g;
  logic clk_tx_g;
  logic core_rst;
  logic cfg_rst;
  logic tx_rst;
  logic tx_rst_core;
  logic core_rst_tx;

  ofe_clk_rst u_clk_rst (
    .clk_core    (clk_core),
    .clk_tx      (clk_tx),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .tx_rst_n    (tx_rst_n),
    .clk_core_g  (clk_core_g),
    .clk_cfg_g   (clk_cfg_g),
    .clk_tx_g    (clk_tx_g),
    .core_rst    (core_rst),
    .cfg_rst     (cfg_rst),
    .tx_rst      (tx_rst),
    .tx_rst_core (tx_rst_core),
    .core_rst_tx (core_rst_tx),
    .cfg_phase   (cfg_phase)
  );

  // configuration
  logic [SESSIONS-1:0]  session_enable;
  logic [15:0]          guard_time;
  logic [3:0][31:0]     desc_offsets;
  logic [3:0][15:0]     desc_length;
  logic [10:0]          cfg_sel;
  logic                 cfg_write;
  logic [15:0]          cfg_addr;
  logic [63:0]          cfg_wdata;
  logic [10:0]          cfg_ack;
  logic [10:0][63:0]    cfg_rdata;

  ofe_axil u_axil (
    .clk_cfg        (clk_cfg_g),
    .cfg_rst        (cfg_rst),
    .clk_core       (clk_core_g),
    .core_rst       (core_rst),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .session_enable (session_enable),
    .guard_time     (guard_time),
    .desc_offsets   (desc_offsets),
    .desc_length    (desc_length),
    .cfg_sel        (cfg_sel),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // trigger
  logic         trig_valid_q;
  logic [255:0] trig_data_q;

  ofe_trig_in u_trig (
    .clk          (clk_core_g),
    .core_rst     (core_rst),
    .trig_valid   (trig_valid),
    .trig_data    (trig_data),
    .trig_valid_q (trig_valid_q),
    .trig_data_q  (trig_data_q)
  );

  // scoreboard
  logic [SESSIONS-1:0]       accept;
  logic [SESSIONS-1:0][2:0]  sess_state;
  logic [PORTS-1:0][1:0]     seq_sel;
  logic [PORTS-1:0][31:0]    port_seq;
  logic [PORTS-1:0][15:0]    port_ipid;
  logic [PORTS-1:0]          beat0_valid;
  logic [PORTS-1:0][1:0]     beat0_sess;
  logic [PORTS-1:0]          rel_valid;
  logic [PORTS-1:0][1:0]     rel_sess;
  logic [PORTS-1:0][15:0]    rel_len;
  logic [PORTS-1:0]          rel_sent;
  logic [PORTS-1:0]          port_ready;

  ofe_scoreboard u_sb (
    .clk            (clk_core_g),
    .core_rst       (core_rst),
    .tx_rst_core    (tx_rst_core),
    .trig_valid_q   (trig_valid_q),
    .trig_data_q    (trig_data_q),
    .session_enable (session_enable),
    .guard_time     (guard_time),
    .vd_valid       (vd_valid),
    .vd_kill        (vd_kill),
    .vd_mask        (vd_mask),
    .st_inflight    (st_inflight),
    .accept         (accept),
    .sess_state     (sess_state),
    .seq_sel        (seq_sel),
    .port_seq       (port_seq),
    .port_ipid      (port_ipid),
    .beat0_valid    (beat0_valid),
    .beat0_sess     (beat0_sess),
    .rel_valid      (rel_valid),
    .rel_sess       (rel_sess),
    .rel_len        (rel_len),
    .rel_sent       (rel_sent),
    .port_ready     (port_ready),
    .cfg_sel        (cfg_sel[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[0])
  );

  // session banks, ports 4b to 4b+3
  logic [PORTS-1:0]          start_req;
  logic [PORTS-1:0][1:0]     start_sess;
  logic [PORTS-1:0]          word0_valid;
  logic [1:0][63:0]          word0_data;
  logic [PORTS-1:0]          rec_req;
  logic [PORTS-1:0][3:0]     rec_addr;
  logic [PORTS-1:0][63:0]    rec_data;
  logic [PORTS-1:0]          rec_grant;

  for (genvar b = 0; b < 2; b++) begin : g_sess
    ofe_sess_bank u_sess (
      .clk         (clk_core_g),
      .rst         (core_rst),
      .start_req   (start_req[4*b +: 4]),
      .start_sess  (start_sess[4*b +: 4]),
      .word0_valid (word0_valid[4*b +: 4]),
      .word0_data  (word0_data[b]),
      .rec_req     (rec_req[4*b +: 4]),
      .rec_addr    (rec_addr[4*b +: 4]),
      .rec_data    (rec_data[4*b +: 4]),
      .rec_grant   (rec_grant[4*b +: 4]),
      .cfg_sel     (cfg_sel[9 + b]),
      .cfg_write   (cfg_write),
      .cfg_addr    (cfg_addr[8:2]),
      .cfg_wdata   (cfg_wdata[31:0]),
      .cfg_ack     (cfg_ack[9 + b]),
      .cfg_rdata   (cfg_rdata[9 + b])
    );
  end

  // ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic         issue;
    logic         can_issue;
    logic         wr_en;
    logic [63:0]  wr_data;
    logic         wr_last;
    logic         wr_poison;
    logic         frame_req;
    logic [7:0]   frame_addr;
    logic [63:0]  tmpl_data;
    logic [3:0]   read_beat;
    logic [63:0]  frame_price;
    logic [31:0]  frame_quantity;
    logic [7:0]   frame_side;
    logic [111:0] frame_tag;
    logic [31:0]  frame_seq;
    logic [15:0]  frame_ipid;
    logic [27:0]  frame_offsets;
    logic [31:0]  frame_ack;
    logic [15:0]  frame_window;
    logic [15:0]  ip_addend;
    logic         ip_zero;
    logic [15:0]  tcp_addend;
    logic         tcp_zero;
    logic         rd_valid;
    logic [63:0]  rd_data;
    logic         rd_last;
    logic         rd_poison;
    logic         rd_pop;
    logic         flush_done;
    logic         fifo_ready;

    ofe_fire u_fire (
      .clk            (clk_core_g),
      .rst            (core_rst),
      .tx_rst_core    (tx_rst_core),
      .trig_data      (trig_data_q),
      .accept         (accept[4*p +: 4]),
      .sess_state     (sess_state[4*p +: 4]),
      .seq_sel        (seq_sel[p]),
      .port_seq       (port_seq[p]),
      .port_ipid      (port_ipid[p]),
      .desc_offsets   (desc_offsets),
      .desc_length    (desc_length),
      .beat0_valid    (beat0_valid[p]),
      .beat0_sess     (beat0_sess[p]),
      .rel_valid      (rel_valid[p]),
      .rel_sess       (rel_sess[p]),
      .rel_len        (rel_len[p]),
      .rel_sent       (rel_sent[p]),
      .fifo_ready     (fifo_ready),
      .port_ready     (port_ready[p]),
      .can_issue      (can_issue),
      .issue          (issue),
      .wr_en          (wr_en),
      .wr_last        (wr_last),
      .wr_poison      (wr_poison),
      .frame_req      (frame_req),
      .frame_addr     (frame_addr),
      .start_req      (start_req[p]),
      .start_sess     (start_sess[p]),
      .word0_valid    (word0_valid[p]),
      .word0_data     (word0_data[p / 4][47:0]),
      .rec_req        (rec_req[p]),
      .rec_addr       (rec_addr[p]),
      .rec_data       (rec_data[p]),
      .rec_grant      (rec_grant[p]),
      .read_beat      (read_beat),
      .frame_price    (frame_price),
      .frame_quantity (frame_quantity),
      .frame_side     (frame_side),
      .frame_tag      (frame_tag),
      .frame_seq      (frame_seq),
      .frame_ipid     (frame_ipid),
      .frame_offsets  (frame_offsets),
      .frame_ack      (frame_ack),
      .frame_window   (frame_window)
    );

    ofe_tmpl_bank u_tmpl (
      .clk        (clk_core_g),
      .rst        (core_rst),
      .frame_req  (frame_req),
      .frame_addr (frame_addr),
      .rd_data    (tmpl_data),
      .cfg_sel    (cfg_sel[1 + p]),
      .cfg_write  (cfg_write),
      .cfg_addr   (cfg_addr[10:3]),
      .cfg_wdata  (cfg_wdata),
      .cfg_ack    (cfg_ack[1 + p]),
      .cfg_rdata  (cfg_rdata[1 + p])
    );

    ofe_csum u_csum (
      .clk            (clk_core_g),
      .frame_price    (frame_price),
      .frame_quantity (frame_quantity),
      .frame_side     (frame_side),
      .frame_tag      (frame_tag),
      .frame_seq      (frame_seq),
      .frame_ipid     (frame_ipid),
      .offset_odd     ({frame_offsets[21], frame_offsets[14], frame_offsets[7], frame_offsets[0]}),
      .frame_ack      (frame_ack),
      .frame_window   (frame_window),
      .ip_addend      (ip_addend),
      .ip_zero        (ip_zero),
      .tcp_addend     (tcp_addend),
      .tcp_zero       (tcp_zero)
    );

    ofe_xbar u_xbar (
      .clk            (clk_core_g),
      .read_beat      (read_beat),
      .frame_price    (frame_price),
      .frame_quantity (frame_quantity),
      .frame_side     (frame_side),
      .frame_tag      (frame_tag),
      .frame_seq      (frame_seq),
      .frame_ipid     (frame_ipid),
      .frame_offsets  (frame_offsets),
      .frame_ack      (frame_ack),
      .frame_window   (frame_window),
      .ip_addend      (ip_addend),
      .ip_zero        (ip_zero),
      .tcp_addend     (tcp_addend),
      .tcp_zero       (tcp_zero),
      .tmpl_data      (tmpl_data),
      .wr_data        (wr_data)
    );

    ofe_egress_fifo u_fifo (
      .clk_core    (clk_core_g),
      .core_rst    (core_rst),
      .tx_rst_core (tx_rst_core),
      .issue       (issue),
      .can_issue   (can_issue),
      .wr_en       (wr_en),
      .wr_data     (wr_data),
      .wr_last     (wr_last),
      .wr_poison   (wr_poison),
      .wr_ready    (fifo_ready),
      .clk_tx      (clk_tx_g),
      .tx_rst      (tx_rst),
      .rd_valid    (rd_valid),
      .rd_data     (rd_data),
      .rd_last     (rd_last),
      .rd_poison   (rd_poison),
      .rd_pop      (rd_pop),
      .flush_done  (flush_done)
    );

    ofe_tx u_tx (
      .clk_tx      (clk_tx_g),
      .tx_rst      (tx_rst),
      .core_rst_tx (core_rst_tx),
      .rd_valid    (rd_valid),
      .rd_data     (rd_data),
      .rd_last     (rd_last),
      .rd_poison   (rd_poison),
      .rd_pop      (rd_pop),
      .flush_done  (flush_done),
      .eg_tdata    (eg_tdata[64*p +: 64]),
      .eg_tvalid   (eg_tvalid[p]),
      .eg_tready   (eg_tready[p]),
      .eg_tlast    (eg_tlast[p]),
      .eg_tuser    (eg_tuser[p])
    );
  end

  assign scan_out = '0;

endmodule
