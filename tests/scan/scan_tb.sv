`timescale 1ns / 1ps

module scan_tb;
  localparam int chains = 16;
  localparam int checked_tail = 32;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int length [chains];
  int longest = 0;
  int extra = 64;
  int cycles;
  bit [31:0] state [chains];
  bit pattern [chains][$];
  logic observed [chains][$];
  bit polarity [chains];
  bit flush_wrong [chains];
  int failed = 0;

  // shift mode, functional clocks held low
  ofe_top dut (
    .clk_core     (1'b0),
    .clk_tx       (1'b0),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .core_rst_n   (1'b1),
    .cfg_rst_n    (1'b1),
    .tx_rst_n     (1'b1),
    .trig_valid   (1'b0),
    .trig_data    ('0),
    .vd_valid     (1'b0),
    .vd_kill      (1'b0),
    .vd_mask      ('0),
    .st_inflight  (),
    .eg_tdata     (),
    .eg_tvalid    (),
    .eg_tready    ('0),
    .eg_tlast     (),
    .eg_tuser     (),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  ('0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   ('0),
    .axil_wstrb   ('0),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  ('0),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .axil_rdata   (),
    .axil_rresp   (),
    .cfg_phase    ()
  );

  // 100 MHz, inputs change and outputs are read at the falling edge
  task automatic shift_cycle();
    #5 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
  endtask

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // the offset and polarity at which a chain's last outputs match the pattern, if any
  function automatic string diagnose(int chain);
    int last = observed[chain].size();
    for (int guess = 1; guess <= last - checked_tail; guess++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int k = last - checked_tail + 1; k <= last && match; k++) begin
          if (observed[chain][k - 1] !== (pattern[chain][k - guess] ^ invert[0])) match = 1'b0;
        end
        if (match) return $sformatf("its output matches a chain of %0d flops, %s", guess,
                                    invert == guess % 2 ? "inverted once at each flop" : "with an inversion more");
      end
    end
    return "its output matches the pattern at no length";
  endfunction

  initial begin
    // chain lengths from the stitch report
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end
    void'($value$plusargs("extra=%d", extra));
    cycles = longest + extra;

    // Each flop inverts once, because the kit's scan flops have only QN. A flush of zeros must therefore
    // leave every chain's output at the parity of its length.
    repeat (longest + 2) shift_cycle();
    for (int chain = 0; chain < chains; chain++) begin
      polarity[chain] = length[chain] % 2;
      if (scan_out[chain] !== polarity[chain]) begin
        flush_wrong[chain] = 1'b1;
        $display("FAIL: chain %0d length %0d: after a flush of zeros scan_out is %b, its %0d inversions give %b",
                 chain, length[chain], scan_out[chain], length[chain], polarity[chain]);
      end
    end

    // pattern
    for (int k = 1; k <= cycles; k++) begin
      for (int chain = 0; chain < chains; chain++) begin
        automatic bit value = next_bit(chain);
        scan_in[chain] = value;
        pattern[chain].push_back(value);
      end
      shift_cycle();
      for (int chain = 0; chain < chains; chain++) observed[chain].push_back(scan_out[chain]);
    end

    // Output k follows the k-th rising edge, and pattern bit j enters at edge j, so bit k - length leaves
    // at output k. Earlier outputs still carry the flushed zeros.
    for (int chain = 0; chain < chains; chain++) begin
      automatic int wrong = 0;
      automatic int first_wrong = 0;
      logic got;
      bit expected;
      for (int k = 1; k <= cycles; k++) begin
        expected = k >= length[chain] ? pattern[chain][k - length[chain]] ^ polarity[chain] : polarity[chain];
        if (observed[chain][k - 1] !== expected) begin
          if (wrong == 0) begin
            first_wrong = k;
            got = observed[chain][k - 1];
          end
          wrong++;
        end
      end
      if (wrong == 0 && !flush_wrong[chain]) begin
        $display("chain %0d length %0d: pass, %0d bits in, %0d out through every flop", chain, length[chain],
                 cycles, cycles - length[chain] + 1);
      end else begin
        failed++;
        $display("FAIL: chain %0d length %0d: %0d of %0d outputs wrong, first at cycle %0d (%b), %s", chain,
                 length[chain], wrong, cycles, first_wrong, got, diagnose(chain));
      end
    end

    $display("scan shift: %0d chains, %0d passed, %0d failed, %0d cycles", chains, chains - failed, failed,
             cycles + longest + 2);
    if (failed != 0) $error("scan shift failed");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
