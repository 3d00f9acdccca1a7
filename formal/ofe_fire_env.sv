module ofe_fire_env #(
  parameter int PORT = 1,
  parameter bit MUTANT = 1'b0
) (
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                tx_rst_core,

  // scoreboard inputs
  input  logic                                trig_valid_q,
  input  logic [255:0]                        trig_data_q,
  input  logic [ofe_pkg::SESSIONS-1:0]        session_enable,
  input  logic [15:0]                         guard_time,
  input  logic                                vd_valid,
  input  logic                                vd_kill,
  input  logic [ofe_pkg::SESSIONS-1:0]        vd_mask,
  input  logic                                cfg_sel,
  input  logic                                cfg_write,
  input  logic [15:0]                         cfg_addr,
  input  logic [63:0]                         cfg_wdata,

  // the other ports' fire units
  input  logic [ofe_pkg::PORTS-1:0][1:0]      other_seq_sel,
  input  logic [ofe_pkg::PORTS-1:0]           other_beat0_valid,
  input  logic [ofe_pkg::PORTS-1:0][1:0]      other_beat0_sess,
  input  logic [ofe_pkg::PORTS-1:0]           other_rel_valid,
  input  logic [ofe_pkg::PORTS-1:0][1:0]      other_rel_sess,
  input  logic [ofe_pkg::PORTS-1:0][15:0]     other_rel_len,
  input  logic [ofe_pkg::PORTS-1:0]           other_rel_sent,
  input  logic [ofe_pkg::PORTS-1:0]           other_port_ready,

  // the fire unit's own neighbours
  input  logic [3:0][31:0]                    desc_offsets,
  input  logic [3:0][15:0]                    desc_length,
  input  logic                                fifo_ready,
  input  logic                                can_issue,
  input  logic                                word0_valid,
  input  logic [47:0]                         word0_data,
  input  logic                                rec_grant
);

  // the outputs of both units, less the frame start report, which goes only to the scoreboard
  logic [ofe_pkg::SESSIONS-1:0]       st_inflight;
  logic [ofe_pkg::SESSIONS-1:0]       accept;
  logic [ofe_pkg::SESSIONS-1:0][2:0]  sess_state;
  logic [ofe_pkg::PORTS-1:0][31:0]    port_seq;
  logic [ofe_pkg::PORTS-1:0][15:0]    port_ipid;
  logic                               cfg_ack;
  logic [63:0]                        cfg_rdata;

  logic [1:0]                         seq_sel;
  logic                               rel_valid;
  logic [1:0]                         rel_sess;
  logic [15:0]                        rel_len;
  logic                               rel_sent;
  logic                               port_ready;
  logic                               issue;
  logic                               wr_en;
  logic                               wr_last;
  logic                               wr_poison;
  logic                               frame_req;
  logic [7:0]                         frame_addr;
  logic                               start_req;
  logic [1:0]                         start_sess;
  logic                               rec_req;
  logic [3:0]                         rec_addr;
  logic [63:0]                        rec_data;
  logic [3:0]                         read_beat;
  logic [63:0]                        frame_price;
  logic [31:0]                        frame_quantity;
  logic [7:0]                         frame_side;
  logic [111:0]                       frame_tag;
  logic [31:0]                        frame_seq;
  logic [15:0]                        frame_ipid;
  logic [27:0]                        frame_offsets;
  logic [31:0]                        frame_ack;
  logic [15:0]                        frame_window;

  logic                               beat0_valid;
  logic [1:0]                         beat0_sess;
  logic [ofe_pkg::PORTS-1:0][1:0]     all_seq_sel;
  logic [ofe_pkg::PORTS-1:0]          all_beat0_valid;
  logic [ofe_pkg::PORTS-1:0][1:0]     all_beat0_sess;
  logic [ofe_pkg::PORTS-1:0]          all_rel_valid;
  logic [ofe_pkg::PORTS-1:0][1:0]     all_rel_sess;
  logic [ofe_pkg::PORTS-1:0][15:0]    all_rel_len;
  logic [ofe_pkg::PORTS-1:0]          all_rel_sent;
  logic [ofe_pkg::PORTS-1:0]          all_port_ready;

  // this port from the fire unit, the others free
  always_comb begin
    all_seq_sel = other_seq_sel;
    all_beat0_valid = other_beat0_valid;
    all_beat0_sess = other_beat0_sess;
    all_rel_valid = other_rel_valid;
    all_rel_sess = other_rel_sess;
    all_rel_len = other_rel_len;
    all_rel_sent = other_rel_sent;
    all_port_ready = other_port_ready;
    all_seq_sel[PORT] = seq_sel;
    all_beat0_valid[PORT] = beat0_valid;
    all_beat0_sess[PORT] = beat0_sess;
    all_rel_valid[PORT] = rel_valid;
    all_rel_sess[PORT] = rel_sess;
    all_rel_len[PORT] = rel_len;
    all_rel_sent[PORT] = rel_sent;
    all_port_ready[PORT] = port_ready;
  end

  ofe_scoreboard u_sb (
    .clk,
    .core_rst,
    .tx_rst_core,
    .trig_valid_q,
    .trig_data_q,
    .session_enable,
    .guard_time,
    .vd_valid,
    .vd_kill,
    .vd_mask,
    .st_inflight,
    .accept,
    .sess_state,
    .seq_sel        (all_seq_sel),
    .port_seq,
    .port_ipid,
    .beat0_valid    (all_beat0_valid),
    .beat0_sess     (all_beat0_sess),
    .rel_valid      (all_rel_valid),
    .rel_sess       (all_rel_sess),
    .rel_len        (all_rel_len),
    .rel_sent       (all_rel_sent),
    .port_ready     (all_port_ready),
    .cfg_sel,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_ack,
    .cfg_rdata
  );

  if (MUTANT) begin : g_fire
    ofe_fire_mutant u_fire (
      .rst        (core_rst),
      .trig_data  (trig_data_q),
      .accept     (accept[4*PORT +: 4]),
      .sess_state (sess_state[4*PORT +: 4]),
      .port_seq   (port_seq[PORT]),
      .port_ipid  (port_ipid[PORT]),
      .*
    );
  end else begin : g_fire
    ofe_fire u_fire (
      .rst        (core_rst),
      .trig_data  (trig_data_q),
      .accept     (accept[4*PORT +: 4]),
      .sess_state (sess_state[4*PORT +: 4]),
      .port_seq   (port_seq[PORT]),
      .port_ipid  (port_ipid[PORT]),
      .*
    );
  end

endmodule
