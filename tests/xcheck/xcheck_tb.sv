`timescale 1ps / 1fs

module xcheck_tb;
  localparam realtime core_period = 941.176;
  localparam realtime tx_period = 2560.0;
  localparam int reset_cycles = 24;
  localparam int quiet_cycles = 400;
  localparam int idle_cycles = 300;
  localparam int handshake_limit = 200;

  logic         clk_core = 1'b0;
  logic         clk_tx = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         tx_rst_n = 1'b1;
  logic         trig_valid = 1'b0;
  logic [255:0] trig_data = '0;
  logic         vd_valid = 1'b0;
  logic         vd_kill = 1'b0;
  logic [31:0]  vd_mask = '0;
  logic [31:0]  st_inflight;
  logic [511:0] eg_tdata;
  logic [7:0]   eg_tvalid;
  logic [7:0]   eg_tready = '1;
  logic [7:0]   eg_tlast;
  logic [7:0]   eg_tuser;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         cfg_phase;
  logic [15:0]  scan_out;

  bit checking = 1'b0;
  realtime released;
  int failures = 0;
  int samples = 0;
  string reported [string];

  ofe_top dut (
    .clk_core     (clk_core),
    .clk_tx       (clk_tx),
    .scan_clk     (1'b0),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .tx_rst_n     (tx_rst_n),
    .trig_valid   (trig_valid),
    .trig_data    (trig_data),
    .vd_valid     (vd_valid),
    .vd_kill      (vd_kill),
    .vd_mask      (vd_mask),
    .st_inflight  (st_inflight),
    .eg_tdata     (eg_tdata),
    .eg_tvalid    (eg_tvalid),
    .eg_tready    (eg_tready),
    .eg_tlast     (eg_tlast),
    .eg_tuser     (eg_tuser),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .cfg_phase    (cfg_phase),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // clocks, clk_tx started off the clk_core grid
  always #(core_period / 2) clk_core = ~clk_core;

  initial begin
    #(tx_period / 3);
    forever #(tx_period / 2) clk_tx = ~clk_tx;
  end

  // Each signal is reported at its first X or Z only, with the time, and every further sample counts.
  function automatic void unknown(string name, logic [511:0] value);
    failures++;
    if (!reported.exists(name)) begin
      reported[name] = $sformatf("%0t", $realtime);
      $display("FAIL: %s is %0h at %0t", name, value, $realtime);
    end
  endfunction

  task automatic check_outputs();
    samples++;
    if ($isunknown(eg_tvalid)) unknown("eg_tvalid", eg_tvalid);
    if ($isunknown(eg_tlast)) unknown("eg_tlast", eg_tlast);
    if ($isunknown(eg_tuser)) unknown("eg_tuser", eg_tuser);
    if ($isunknown(st_inflight)) unknown("st_inflight", st_inflight);
    if ($isunknown(cfg_phase)) unknown("cfg_phase", cfg_phase);
    if ($isunknown(axil_awready)) unknown("axil_awready", axil_awready);
    if ($isunknown(axil_wready)) unknown("axil_wready", axil_wready);
    if ($isunknown(axil_bvalid)) unknown("axil_bvalid", axil_bvalid);
    if ($isunknown(axil_bresp)) unknown("axil_bresp", axil_bresp);
    if ($isunknown(axil_arready)) unknown("axil_arready", axil_arready);
    if ($isunknown(axil_rvalid)) unknown("axil_rvalid", axil_rvalid);
    if ($isunknown(axil_rresp)) unknown("axil_rresp", axil_rresp);
    if ($isunknown(scan_out)) unknown("scan_out", scan_out);

    // data only while its valid is high
    for (int port = 0; port < 8; port++) begin
      if (eg_tvalid[port] === 1'b1 && $isunknown(eg_tdata[64 * port +: 64])) begin
        unknown($sformatf("eg_tdata[%0d:%0d] with eg_tvalid[%0d]", 64 * port + 63, 64 * port, port),
                eg_tdata[64 * port +: 64]);
      end
    end
    if (axil_rvalid === 1'b1 && $isunknown(axil_rdata)) unknown("axil_rdata with axil_rvalid", axil_rdata);
  endtask

  always @(negedge clk_core) if (checking) check_outputs();
  always @(negedge clk_tx) if (checking) check_outputs();

  // AXI4-Lite master on the divided clock: its edges are the clk_core edges that end a cycle with
  // cfg_phase high. Outputs of the slave are taken half a cycle before that edge, and inputs change
  // 50 ps after it.
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;

  task automatic cfg_edge();
    logic phase;
    do begin
      @(negedge clk_core);
      phase = cfg_phase;
      seen_awready = axil_awready;
      seen_wready = axil_wready;
      seen_bvalid = axil_bvalid;
      seen_arready = axil_arready;
      seen_rvalid = axil_rvalid;
      seen_rdata = axil_rdata;
      @(posedge clk_core);
    end while (phase !== 1'b1);
    #50;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data);
    int edges = 0;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    do begin
      cfg_edge();
      edges++;
    end while (seen_arready !== 1'b1 && edges < handshake_limit);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do begin
      cfg_edge();
      edges++;
    end while (seen_rvalid !== 1'b1 && edges < handshake_limit);
    axil_rready = 1'b0;
    data = seen_rdata;
    if (edges >= handshake_limit) begin
      failures++;
      $display("FAIL: no read response from 0x%04h within %0d clk_cfg edges", address, handshake_limit);
    end
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data);
    int edges = 0;
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = '1;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    do begin
      cfg_edge();
      edges++;
      if (axil_awvalid && seen_awready === 1'b1) begin
        address_taken = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (axil_wvalid && seen_wready === 1'b1) begin
        data_taken = 1'b1;
        axil_wvalid = 1'b0;
      end
    end while (!(address_taken && data_taken) && edges < handshake_limit);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    do begin
      cfg_edge();
      edges++;
    end while (seen_bvalid !== 1'b1 && edges < handshake_limit);
    axil_bready = 1'b0;
    if (edges >= handshake_limit) begin
      failures++;
      $display("FAIL: no write response to 0x%04h within %0d clk_cfg edges", address, handshake_limit);
    end
  endtask

  task automatic read_known(input logic [15:0] address, input string name);
    logic [31:0] data;
    axil_read(address, data);
    if ($isunknown(data)) begin
      failures++;
      $display("FAIL: %s (0x%04h) reads %h", name, address, data);
    end else begin
      $display("read %s = 0x%08h", name, data);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // All three resets fall together before the first clock edge and last their minimum length. With
    // clocks running earlier, the reset synchronizers flush to released while the state is still X, and the
    // scoreboard's assertions fire on it.
    #(core_period / 8);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    #(reset_cycles * core_period);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    checking = 1'b1;
    released = $realtime;
    $display("resets released at %0t", released);

    // quiet after reset
    repeat (quiet_cycles) @(posedge clk_core);

    // register reads and a write, with the sessions left disabled
    read_known(16'h0000, "BLOCK_ID");
    read_known(16'h0004, "SESSION_ENABLE");
    read_known(16'h0008, "GUARD_TIME");
    read_known(16'h000c, "PORT_STATUS");
    read_known(16'h0010, "DROP_COUNT");
    read_known(16'h0014, "IGNORED_VERDICTS");
    for (int k = 0; k < 4; k++) read_known(16'h0040 + 4 * k, $sformatf("SESSION_STATE[%0d]", k));
    axil_write(16'h0008, 32'd64);
    read_known(16'h0008, "GUARD_TIME");

    // a trigger on every session and a verdict for all of them: both are dropped or ignored and counted
    @(posedge clk_core);
    #50;
    trig_valid = 1'b1;
    trig_data = {112'h0, 8'h01, 32'd100, 64'd12345, 8'd0, 32'hffff_ffff};
    @(posedge clk_core);
    #50;
    trig_valid = 1'b0;
    repeat (8) @(posedge clk_core);
    #50;
    vd_valid = 1'b1;
    vd_mask = 32'hffff_ffff;
    @(posedge clk_core);
    #50;
    vd_valid = 1'b0;
    vd_mask = '0;
    read_known(16'h0010, "DROP_COUNT");
    read_known(16'h0014, "IGNORED_VERDICTS");
    for (int k = 0; k < 4; k++) read_known(16'h0040 + 4 * k, $sformatf("SESSION_STATE[%0d]", k));

    // idle, then every output except the never-valid egress data must be known
    repeat (idle_cycles) @(posedge clk_core);
    @(negedge clk_core);
    check_outputs();
    if ($isunknown(axil_rdata)) unknown("axil_rdata when idle", axil_rdata);
    for (int port = 0; port < 8; port++) begin
      if ($isunknown(eg_tdata[64 * port +: 64])) begin
        $display("note: eg_tdata[%0d:%0d] is unknown when idle, and eg_tvalid[%0d] never rose", 64 * port + 63,
                 64 * port, port);
      end
    end

    checking = 1'b0;
    $display("xcheck: %0d of %0d samples unknown, on %0d signals, checked from %0t to %0t", failures,
             samples, reported.size(), released, $realtime);
    if (failures != 0) $error("outputs unknown after reset");
    else $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: the bench did not finish within 2 us");
    $fatal(1);
  end

endmodule
