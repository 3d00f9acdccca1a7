module ofe_tmpl_bank (
  input  logic        clk,
  input  logic        rst,

  // frame reads from the fire unit, loaded into the pin registers at this edge
  input  logic        frame_req,
  input  logic [7:0]  frame_addr,
  output logic [63:0] rd_data,

  // configuration target
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [10:3] cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [63:0] cfg_rdata
);

  logic [7:0]  addr_q;
  logic        ce_q;
  logic        we_q;
  logic [63:0] wd_q;

  logic        cfg_issue;
  logic        cfg_taken_q;
  logic        cfg_read_q;
  logic        cfg_capture_q;
  logic        cfg_ack_q;
  logic [63:0] cfg_rdata_q;

  // an access waits for a cycle without a frame read and is served once per request
  assign cfg_issue = cfg_sel && !cfg_taken_q && !frame_req;

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= frame_req || cfg_issue;
      we_q <= !frame_req && cfg_issue && cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_req)
      addr_q <= frame_addr;
    else if (cfg_issue)
      addr_q <= cfg_addr[10:3];
    if (cfg_issue)
      wd_q <= cfg_wdata;
  end

  fakeram_256x64 u_ram (
    .rd_out  (rd_data),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wd_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // access sequence: pins, macro, capture, acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_taken_q <= 1'b0;
      cfg_read_q <= 1'b0;
      cfg_capture_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      if (cfg_issue)
        cfg_taken_q <= 1'b1;
      else if (!cfg_sel)
        cfg_taken_q <= 1'b0;
      cfg_read_q <= cfg_issue;
      cfg_capture_q <= cfg_read_q;
      cfg_ack_q <= cfg_capture_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_capture_q)
      cfg_rdata_q <= rd_data;
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;

endmodule
