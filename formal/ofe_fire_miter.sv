`define SAME(name) (u_original.name == u_mutant.name)
`define SAME_SB(name) `SAME(u_sb.name)
`define SAME_FIRE(name) `SAME(g_fire.u_fire.name)

module ofe_fire_miter #(
  parameter int PORT = 1
) (
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                tx_rst_core,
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
  input  logic [ofe_pkg::PORTS-1:0][1:0]      other_seq_sel,
  input  logic [ofe_pkg::PORTS-1:0]           other_beat0_valid,
  input  logic [ofe_pkg::PORTS-1:0][1:0]      other_beat0_sess,
  input  logic [ofe_pkg::PORTS-1:0]           other_rel_valid,
  input  logic [ofe_pkg::PORTS-1:0][1:0]      other_rel_sess,
  input  logic [ofe_pkg::PORTS-1:0][15:0]     other_rel_len,
  input  logic [ofe_pkg::PORTS-1:0]           other_rel_sent,
  input  logic [ofe_pkg::PORTS-1:0]           other_port_ready,
  input  logic [3:0][31:0]                    desc_offsets,
  input  logic [3:0][15:0]                    desc_length,
  input  logic                                fifo_ready,
  input  logic                                can_issue,
  input  logic                                word0_valid,
  input  logic [47:0]                         word0_data,
  input  logic                                rec_grant
);

  ofe_fire_env #(.PORT(PORT), .MUTANT(1'b0)) u_original (.*);
  ofe_fire_env #(.PORT(PORT), .MUTANT(1'b1)) u_mutant (.*);

  logic outputs_same;
  logic scoreboard_same;
  logic fire_same;
  logic queue_same;

  // every output of the pair
  assign outputs_same = `SAME(st_inflight) && `SAME(accept) && `SAME(sess_state) && `SAME(port_seq)
                        && `SAME(port_ipid) && `SAME(cfg_ack) && `SAME(cfg_rdata) && `SAME(seq_sel)
                        && `SAME(rel_valid) && `SAME(rel_sess) && `SAME(rel_len) && `SAME(rel_sent)
                        && `SAME(port_ready) && `SAME(issue) && `SAME(wr_en) && `SAME(wr_last)
                        && `SAME(wr_poison) && `SAME(frame_req) && `SAME(frame_addr) && `SAME(start_req)
                        && `SAME(start_sess) && `SAME(rec_req) && `SAME(rec_addr) && `SAME(rec_data)
                        && `SAME(read_beat) && `SAME(frame_price) && `SAME(frame_quantity)
                        && `SAME(frame_side) && `SAME(frame_tag) && `SAME(frame_seq) && `SAME(frame_ipid)
                        && `SAME(frame_offsets) && `SAME(frame_ack) && `SAME(frame_window);

  // every register of the pair
  assign scoreboard_same = `SAME_SB(guard_last) && `SAME_SB(trig_guard_q) && `SAME_SB(guard_count_q)
                           && `SAME_SB(reset_seen_q) && `SAME_SB(state_q) && `SAME_SB(timer_q)
                           && `SAME_SB(inflight_q) && `SAME_SB(drop_q) && `SAME_SB(verdict_q)
                           && `SAME_SB(quiet_q) && `SAME_SB(ignore_q) && `SAME_SB(drop_sum_q)
                           && `SAME_SB(ignore_sum_q) && `SAME_SB(drop_count_q) && `SAME_SB(ignored_count_q)
                           && `SAME_SB(adv_seq_q) && `SAME_SB(adv_ipid_q) && `SAME_SB(adv_sess_q)
                           && `SAME_SB(adv_len_q) && `SAME_SB(adv_seq_base_q) && `SAME_SB(adv_ipid_base_q)
                           && `SAME_SB(seq_q) && `SAME_SB(ipid_q) && `SAME_SB(cfg_ack) && `SAME_SB(cfg_rdata);

  assign fire_same = `SAME_FIRE(slot_price) && `SAME_FIRE(slot_quantity) && `SAME_FIRE(slot_side)
                     && `SAME_FIRE(slot_tag) && `SAME_FIRE(slot_tsel) && `SAME_FIRE(read_valid_q)
                     && `SAME_FIRE(read_sess_q) && `SAME_FIRE(read_tsel_q) && `SAME_FIRE(read_beat_q)
                     && `SAME_FIRE(s1_valid_q) && `SAME_FIRE(s1_beat_q) && `SAME_FIRE(s1_sess_q)
                     && `SAME_FIRE(s1_poison_q) && `SAME_FIRE(s2_valid_q) && `SAME_FIRE(s2_beat_q)
                     && `SAME_FIRE(s2_sess_q) && `SAME_FIRE(s2_poison_q) && `SAME_FIRE(rec_busy_q)
                     && `SAME_FIRE(rec_word_q) && `SAME_FIRE(rec_sess_q) && `SAME_FIRE(rec_seq_q)
                     && `SAME_FIRE(rec_ipid_q) && `SAME_FIRE(rec_tag_q) && `SAME_FIRE(rec_tsel_q)
                     && `SAME_FIRE(rec_len_q) && `SAME_FIRE(rec_outcome_q) && `SAME_FIRE(present_q)
                     && `SAME_FIRE(abandon_q) && `SAME_FIRE(queue_count_q) && `SAME_FIRE(frame_seq_q)
                     && `SAME_FIRE(frame_ipid_q) && `SAME_FIRE(frame_offsets_q) && `SAME_FIRE(frame_length_q)
                     && `SAME_FIRE(frame_ack_q) && `SAME_FIRE(frame_window_q);

  // queue entries at and above the count are never read
  always_comb begin
    queue_same = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < u_original.g_fire.u_fire.queue_count_q && !`SAME_FIRE(queue_q[k]))
        queue_same = 1'b0;
    end
  end

  // both start from the same power-up state
  logic init_q = 1'b1;

  always_ff @(posedge clk) begin
    init_q <= 1'b0;
  end

  always_comb begin
    a_same_outputs: assert (outputs_same);
    if (init_q) begin
      assume (scoreboard_same && fire_same && `SAME_FIRE(queue_q));
    end else begin
      a_same_scoreboard: assert (scoreboard_same);
      a_same_fire: assert (fire_same && queue_same);
    end
  end

endmodule
