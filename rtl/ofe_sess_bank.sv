module ofe_sess_bank (
  input  logic             clk,
  input  logic             rst,

  // word 0 reads at frame start, one port at a time in ascending order
  input  logic [3:0]       start_req,
  input  logic [3:0][1:0]  start_sess,
  output logic [3:0]       word0_valid,
  output logic [63:0]      word0_data,

  // commit records, three words each
  input  logic [3:0]       rec_req,
  input  logic [3:0][3:0]  rec_addr,
  input  logic [3:0][63:0] rec_data,
  output logic [3:0]       rec_grant,

  // configuration target
  input  logic             cfg_sel,
  input  logic             cfg_write,
  input  logic [8:2]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [63:0]      cfg_rdata
);

  logic [5:0]  raddr_q;
  logic        ren_q;
  logic [5:0]  waddr_q;
  logic        wen_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic [63:0] rdata;

  // read arbitration
  logic [3:0] start_pend_q;
  logic [3:0] start_all;
  logic [3:0] read_grant;
  logic [1:0] read_port;
  logic [3:0] read_owner_q;

  assign start_all = start_req | start_pend_q;

  always_comb begin
    read_grant = '0;
    read_port = '0;
    for (int p = 3; p >= 0; p--) begin
      if (start_all[p]) begin
        read_grant = 4'b0001 << p;
        read_port = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pend_q <= '0;
      read_owner_q <= '0;
      word0_valid <= '0;
    end else begin
      start_pend_q <= start_all & ~read_grant;
      read_owner_q <= read_grant;
      word0_valid <= read_owner_q;
    end
  end

  // Records are taken in turn, starting after the port served last, and each record is kept whole. A pending
  // record then waits for at most three others, which bounds it to 12 cycles.
  logic [1:0] turn_q;
  logic       locked_q;
  logic [1:0] write_port;
  logic       pick_last;

  always_comb begin
    write_port = turn_q;
    if (!locked_q) begin
      for (int k = 4; k >= 1; k--) begin
        if (rec_req[2'(turn_q + 2'(k))])
          write_port = 2'(turn_q + 2'(k));
      end
    end
  end

  assign rec_grant = (4'b0001 << write_port) & rec_req;
  assign pick_last = rec_addr[write_port][1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_q <= '0;
      locked_q <= 1'b0;
    end else if (rec_grant != '0) begin
      turn_q <= write_port;
      locked_q <= !pick_last;
    end
  end

  // configuration access
  logic       cfg_taken_q;
  logic       cfg_word0;
  logic       cfg_read_issue;
  logic       cfg_write_issue;
  logic       cfg_issue;
  logic [2:0] cfg_stage_q;
  logic       cfg_read_q;
  logic [63:0] cfg_rdata_q;

  assign cfg_word0 = cfg_addr[4:3] == 2'd0;
  assign cfg_read_issue = cfg_sel && !cfg_taken_q && !cfg_write && (start_all == '0);
  assign cfg_write_issue = cfg_sel && !cfg_taken_q && cfg_write && (rec_grant == '0);
  assign cfg_issue = cfg_read_issue || cfg_write_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_taken_q <= 1'b0;
      cfg_stage_q <= '0;
      cfg_read_q <= 1'b0;
    end else begin
      if (cfg_issue)
        cfg_taken_q <= 1'b1;
      else if (!cfg_sel)
        cfg_taken_q <= 1'b0;
      cfg_stage_q <= {cfg_stage_q[1:0], cfg_issue};
      cfg_read_q <= cfg_read_issue;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ren_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      ren_q <= (read_grant != '0) || cfg_read_issue;
      wen_q <= (rec_grant != '0) || (cfg_write_issue && cfg_word0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant != '0)
      raddr_q <= {read_port, start_sess[read_port], 2'd0};
    else if (cfg_read_issue)
      raddr_q <= cfg_addr[8:3];
    if (rec_grant != '0) begin
      waddr_q <= {write_port, rec_addr[write_port]};
      wdata_q <= rec_data[write_port];
      wmask_q <= '1;
    end else if (cfg_write_issue) begin
      waddr_q <= cfg_addr[8:3];
      wdata_q <= {2{cfg_wdata[31:0]}};
      wmask_q <= cfg_addr[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (raddr_q),
    .rdata_out (rdata),
    .ren_in    (ren_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wen_in    (wen_q),
    .wmask_in  (wmask_q)
  );

  assign word0_data = rdata;

  // read data is captured two edges after the pins, then acknowledged
  logic cfg_capture_q;

  always_ff @(posedge clk) begin
    if (rst)
      cfg_capture_q <= 1'b0;
    else
      cfg_capture_q <= cfg_read_q;
  end

  always_ff @(posedge clk) begin
    if (cfg_capture_q)
      cfg_rdata_q <= rdata;
  end

  assign cfg_ack = cfg_stage_q[2];
  assign cfg_rdata = cfg_rdata_q;

endmodule
