module ofe_axil (
  input  logic              clk_cfg,
  input  logic              cfg_rst,
  input  logic              clk_core,
  input  logic              core_rst,

  // AXI4-Lite slave
  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [15:0]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  input  logic [31:0]       axil_wdata,
  // every write writes all 32 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              axil_bvalid,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  input  logic [15:0]       axil_araddr,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,

  // configuration registers
  output logic [31:0]       session_enable,
  output logic [15:0]       guard_time,
  output logic [3:0][31:0]  desc_offsets,
  output logic [3:0][15:0]  desc_length,

  // core-side targets
  output logic [10:0]       cfg_sel,
  output logic              cfg_write,
  output logic [15:0]       cfg_addr,
  output logic [63:0]       cfg_wdata,
  input  logic [10:0]       cfg_ack,
  input  logic [10:0][63:0] cfg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4F46_4531;
  localparam logic [31:0] OFFSETS_MASK = 32'h7F7F_7F7F;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    CORE_WAIT,
    WRITE_RESP,
    READ_RESP
  } state_t;

  state_t state_q;
  logic awready_q;
  logic arready_q;
  logic [1:0] resp_q;
  logic [31:0] rdata_q;
  logic core_rst_seen_q;

  logic req_q;
  logic [10:0] acc_sel_q;
  logic acc_write_q;
  logic [15:0] acc_addr_q;
  logic [63:0] acc_wdata_q;
  logic [31:0] staging_q;

  logic [31:0] session_enable_q;
  logic [15:0] guard_time_q;
  logic [3:0][31:0] desc_offsets_q;
  logic [3:0][15:0] desc_length_q;

  logic [10:0] core_sel_q;
  logic core_done_q;
  logic [31:0] core_rdata_q;
  logic core_idle;

  // address map
  function automatic logic [10:0] target_of(input logic [15:2] addr, input logic write);
    logic [10:0] sel;
    sel = '0;
    if (addr[15:8] == 8'h02) begin
      sel[0] = 1'b1;
    end else if (!write && (addr == 14'h0003 || addr == 14'h0004 || addr == 14'h0005 || addr[15:4] == 12'h004)) begin
      sel[0] = 1'b1;
    end else if (addr[15:14] == 2'b10 && (!write || addr[2])) begin
      sel[1 + 32'(addr[13:11])] = 1'b1;
    end else if (addr[15:10] == 6'b010000 && (!write || addr[4:3] == 2'd0)) begin
      sel[9 + 32'(addr[9])] = 1'b1;
    end
    return sel;
  endfunction

  function automatic logic [31:0] local_value(input logic [15:2] addr, input logic [31:0] enable,
                                              input logic [15:0] guard, input logic [3:0][31:0] offsets,
                                              input logic [3:0][15:0] length);
    logic [31:0] value;
    value = '0;
    if (addr == 14'h0000) begin
      value = BLOCK_ID;
    end else if (addr == 14'h0001) begin
      value = enable;
    end else if (addr == 14'h0002) begin
      value = {16'd0, guard};
    end else if (addr[15:5] == 11'h008) begin
      value = addr[2] ? {16'd0, length[addr[4:3]]} : offsets[addr[4:3]];
    end
    return value;
  endfunction

  logic write_hs;
  logic read_hs;
  logic [10:0] write_sel;
  logic [10:0] read_sel;
  logic template_low;

  assign write_hs = axil_awvalid & axil_awready & axil_wvalid & axil_wready;
  assign read_hs = axil_arvalid & axil_arready;
  assign write_sel = target_of(axil_awaddr[15:2], 1'b1);
  assign read_sel = target_of(axil_araddr[15:2], 1'b0);
  assign template_low = axil_awaddr[15:14] == 2'b10 && !axil_awaddr[2];

  // access sequencer
  always_ff @(posedge clk_cfg) begin
    core_rst_seen_q <= core_rst;
    if (cfg_rst) begin
      state_q <= IDLE;
      awready_q <= 1'b0;
      arready_q <= 1'b0;
      req_q <= 1'b0;
      resp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (!core_rst_seen_q && core_idle) begin
            if (axil_awvalid && axil_wvalid) begin
              state_q <= WRITE_ACCEPT;
              awready_q <= 1'b1;
            end else if (axil_arvalid) begin
              state_q <= READ_ACCEPT;
              arready_q <= 1'b1;
            end
          end
        end

        WRITE_ACCEPT: begin
          awready_q <= 1'b0;
          resp_q <= RESP_OKAY;
          if (!write_hs) begin
            state_q <= IDLE;
          end else if (write_sel != '0) begin
            state_q <= CORE_WAIT;
            req_q <= 1'b1;
          end else begin
            state_q <= WRITE_RESP;
          end
        end

        READ_ACCEPT: begin
          arready_q <= 1'b0;
          resp_q <= RESP_OKAY;
          rdata_q <= local_value(axil_araddr[15:2], session_enable_q, guard_time_q, desc_offsets_q, desc_length_q);
          if (!read_hs) begin
            state_q <= IDLE;
          end else if (read_sel != '0) begin
            state_q <= CORE_WAIT;
            req_q <= 1'b1;
          end else begin
            state_q <= READ_RESP;
          end
        end

        CORE_WAIT: begin
          if (core_rst_seen_q) begin
            req_q <= 1'b0;
            resp_q <= RESP_SLVERR;
            rdata_q <= '0;
            state_q <= acc_write_q ? WRITE_RESP : READ_RESP;
          end else if (core_done_q) begin
            req_q <= 1'b0;
            rdata_q <= core_rdata_q;
            state_q <= acc_write_q ? WRITE_RESP : READ_RESP;
          end
        end

        WRITE_RESP: begin
          if (axil_bready) begin
            state_q <= IDLE;
          end
        end

        READ_RESP: begin
          if (axil_rready) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // the core reset is taken from its clk_cfg copy, so the ready outputs leave from clk_cfg registers alone
  assign axil_awready = awready_q & ~core_rst_seen_q & ~cfg_rst;
  assign axil_wready = awready_q & ~core_rst_seen_q & ~cfg_rst;
  assign axil_arready = arready_q & ~core_rst_seen_q & ~cfg_rst;
  assign axil_bvalid = state_q == WRITE_RESP;
  assign axil_bresp = resp_q;
  assign axil_rvalid = state_q == READ_RESP;
  assign axil_rresp = resp_q;
  assign axil_rdata = rdata_q;

  // request held for the core side
  always_ff @(posedge clk_cfg) begin
    if (write_hs) begin
      acc_sel_q <= write_sel;
      acc_write_q <= 1'b1;
      acc_addr_q <= axil_awaddr;
      acc_wdata_q <= {axil_wdata, template_low || axil_awaddr[15:14] != 2'b10 ? axil_wdata : staging_q};
    end else if (read_hs) begin
      acc_sel_q <= read_sel;
      acc_write_q <= 1'b0;
      acc_addr_q <= axil_araddr;
    end
  end

  // template staging
  always_ff @(posedge clk_cfg) begin
    if (write_hs && template_low) begin
      staging_q <= axil_wdata;
    end
  end

  // configuration registers
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      session_enable_q <= '0;
      guard_time_q <= 16'd1024;
    end else if (write_hs) begin
      if (axil_awaddr[15:2] == 14'h0001) begin
        session_enable_q <= axil_wdata;
      end
      if (axil_awaddr[15:2] == 14'h0002) begin
        guard_time_q <= axil_wdata[15:0];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    for (int t = 0; t < 4; t++) begin
      if (write_hs && axil_awaddr[15:5] == 11'h008 && 32'(axil_awaddr[4:3]) == t) begin
        if (axil_awaddr[2]) begin
          desc_length_q[t] <= axil_wdata[15:0];
        end else begin
          desc_offsets_q[t] <= axil_wdata & OFFSETS_MASK;
        end
      end
    end
  end

  assign session_enable = session_enable_q;
  assign guard_time = guard_time_q;
  assign desc_offsets = desc_offsets_q;
  assign desc_length = desc_length_q;

  // core-side stage
  logic [63:0] core_word;
  logic [31:0] core_half;

  always_comb begin
    core_word = '0;
    for (int t = 0; t < 11; t++) begin
      core_word = core_word | (core_sel_q[t] ? cfg_rdata[t] : 64'd0);
    end
    core_half = (!core_sel_q[0] && acc_addr_q[2]) ? core_word[63:32] : core_word[31:0];
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_sel_q <= '0;
      core_done_q <= 1'b0;
    end else if (core_sel_q != '0) begin
      if ((cfg_ack & core_sel_q) != '0) begin
        core_sel_q <= '0;
        core_done_q <= 1'b1;
      end
    end else if (core_done_q) begin
      if (!req_q) begin
        core_done_q <= 1'b0;
      end
    end else if (req_q) begin
      core_sel_q <= acc_sel_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if ((cfg_ack & core_sel_q) != '0) begin
      core_rdata_q <= core_half;
    end
  end

  assign core_idle = core_sel_q == '0 && !core_done_q;

  assign cfg_sel = core_sel_q;
  assign cfg_write = acc_write_q;
  assign cfg_addr = acc_addr_q;
  assign cfg_wdata = acc_wdata_q;

endmodule
