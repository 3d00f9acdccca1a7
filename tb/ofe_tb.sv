module ofe_tb;
  import ofe_model_pkg::*;

  // run options
  string  test_name;
  int     seed;
  real    period_ns;
  longint core_half_ps;
  longint core_period_ps;
  longint core_start_ps;
  longint tx_period_ps = 2560;
  longint tx_start_ps;

  // clocks, resets and ports
  logic         clk_core = 0;
  logic         clk_tx = 0;
  logic         scan_clk = 0;
  logic         core_rst_n = 1;
  logic         cfg_rst_n = 1;
  logic         tx_rst_n = 1;
  logic         trig_valid = 0;
  logic [255:0] trig_data = '0;
  logic         vd_valid = 0;
  logic         vd_kill = 0;
  logic [31:0]  vd_mask = '0;
  logic [31:0]  st_inflight;
  logic [511:0] eg_tdata;
  logic [7:0]   eg_tvalid;
  logic [7:0]   eg_tready = '1;
  logic [7:0]   eg_tlast;
  logic [7:0]   eg_tuser;
  logic         axil_awvalid = 0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         cfg_phase;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ofe_top dut (
    .clk_core     (clk_core),
    .clk_tx       (clk_tx),
    .scan_clk     (scan_clk),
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
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  ofe_model model;
  bit trace = 0;
  int watch;
  state_e watch_state = IDLE;

  int     errors = 0;
  string  first_error = "";
  longint core_edge = 0;
  longint tx_edge = 0;

  function automatic void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 20)
      $display("ERROR %0t ps edge %0d: %s", $time, core_edge, text);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic longint core_edge_time(longint n);
    return core_start_ps + (n - 1) * core_period_ps;
  endfunction

  function automatic longint tx_edge_time(longint m);
    return tx_start_ps + (m - 1) * tx_period_ps;
  endfunction

  // index of the first clk_tx edge strictly after a time
  function automatic longint tx_edge_after(longint t);
    if (t < tx_start_ps)
      return 1;
    return (t - tx_start_ps) / tx_period_ps + 2;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("watch=%d", watch))
      watch = -1;
    core_half_ps = longint'(period_ns * 500.0 + 0.5);
    core_period_ps = 2 * core_half_ps;
    core_start_ps = 1000;
    tx_start_ps = 1000 + 137 + $urandom_range(0, 2400);
    fork
      begin
        #(core_start_ps / 1000.0);
        forever begin
          clk_core = 1;
          core_edge++;
          #(core_half_ps / 1000.0);
          clk_core = 0;
          #(core_half_ps / 1000.0);
        end
      end
      begin
        #(tx_start_ps / 1000.0);
        forever begin
          clk_tx = 1;
          tx_edge++;
          #(tx_period_ps / 2000.0);
          clk_tx = 0;
          #(tx_period_ps / 2000.0);
        end
      end
    join_none
  end

  // stimulus schedules, by clk_core edge
  logic [255:0] trigger_plan [longint];
  bit [31:0]    commit_plan [longint];
  bit [31:0]    kill_plan [longint];

  function automatic void plan_trigger(longint at_edge, logic [255:0] data);
    while (trigger_plan.exists(at_edge))
      at_edge++;
    trigger_plan[at_edge] = data;
  endfunction

  function automatic void plan_verdict(longint at_edge, bit kill, bit [31:0] mask);
    if (kill) begin
      if (kill_plan.exists(at_edge))
        mask |= kill_plan[at_edge];
      kill_plan[at_edge] = mask;
    end else begin
      if (commit_plan.exists(at_edge))
        mask |= commit_plan[at_edge];
      commit_plan[at_edge] = mask;
    end
  endfunction

  // edges around a reset or a race where random verdicts and triggers are held back
  longint blackout_until = 0;
  bit     traffic_on = 0;

  function automatic void hold_back(longint from_edge, longint to_edge);
    longint keys [$];
    foreach (commit_plan[k])
      if (k >= from_edge && k <= to_edge)
        keys.push_back(k);
    foreach (keys[i]) begin
      plan_verdict(to_edge + 1 + i, 0, commit_plan[keys[i]]);
      commit_plan.delete(keys[i]);
    end
    keys.delete();
    foreach (kill_plan[k])
      if (k >= from_edge && k <= to_edge)
        keys.push_back(k);
    foreach (keys[i]) begin
      plan_verdict(to_edge + 1 + i, 1, kill_plan[keys[i]]);
      kill_plan.delete(keys[i]);
    end
    keys.delete();
    foreach (trigger_plan[k])
      if (k >= from_edge && k <= to_edge)
        keys.push_back(k);
    foreach (keys[i])
      trigger_plan.delete(keys[i]);
    if (to_edge > blackout_until)
      blackout_until = to_edge;
  endfunction

  // verdict plans of accepted sessions
  typedef enum int {PLAN_NONE, PLAN_EARLY, PLAN_NEAR, PLAN_LATE, PLAN_GUARD, PLAN_SILENT} plan_e;
  plan_e  plan_kind [32];
  bit     plan_kill [32];
  bit     auto_verdicts = 0;
  int     weight_early = 60;
  int     weight_near = 10;
  int     weight_late = 20;
  int     weight_guard = 0;
  int     kill_percent = 25;

  function automatic void plan_session(int s);
    int pick = $urandom_range(0, 99);
    longint low = core_edge + 2;
    longint high = model.sessions[s].write_edge + EXPIRY_CYCLES;
    plan_kill[s] = ($urandom_range(0, 99) < kill_percent);
    if (pick < weight_early && high >= low) begin
      plan_kind[s] = PLAN_EARLY;
      plan_verdict(low + $urandom_range(0, int'(high - low)), plan_kill[s], 32'h1 << s);
    end else if (pick < weight_early + weight_near && model.sessions[s].write_exact && high - 3 >= low) begin
      plan_kind[s] = PLAN_NEAR;
      plan_verdict(high - 3 + $urandom_range(0, 5), plan_kill[s], 32'h1 << s);
    end else if (pick < weight_early + weight_near && !model.sessions[s].write_exact) begin
      // placed once beat 0 shows at egress, around the expiry window that it gives
      plan_kind[s] = PLAN_NEAR;
    end else if (pick < weight_early + weight_near + weight_late) begin
      plan_kind[s] = PLAN_LATE;
    end else if (pick < weight_early + weight_near + weight_late + weight_guard) begin
      plan_kind[s] = PLAN_GUARD;
    end else begin
      plan_kind[s] = PLAN_SILENT;
    end
  endfunction

  // clk_core side: status check, model step and drive, half a cycle ahead of each edge
  logic [31:0] expected_status;
  bit [31:0]   expected_care;
  bit          status_check_on = 0;
  longint      status_mask_until = 0;
  bit          cfg_phase_seen = 0;
  bit          cfg_phase_last = 0;
  longint      cfg_phase_free_until = 0;
  bit          cfg_reset_on = 0;
  bit          core_reset_on = 0;
  longint      core_release_edge = -100;

  bit          snap_awready, snap_wready, snap_bvalid, snap_arready, snap_rvalid;
  bit [1:0]    snap_bresp, snap_rresp;
  bit [31:0]   snap_rdata;
  event        cfg_edge;

  always @(posedge clk_core)
    if (cfg_phase_seen)
      -> cfg_edge;

  always @(negedge clk_core) begin
    #0.05;
    core_cycle();
  end

  task automatic core_cycle();
    logic [31:0] status = st_inflight;
    bit in_reset = !core_rst_n;
    if (scan_run)
      return;

    // cfg_phase and the AXI4-Lite outputs seen at the coming edge
    cfg_phase_seen = (cfg_phase === 1'b1);
    if (cfg_phase_seen) begin
      snap_awready = axil_awready;
      snap_wready = axil_wready;
      snap_bvalid = axil_bvalid;
      snap_bresp = axil_bresp;
      snap_arready = axil_arready;
      snap_rvalid = axil_rvalid;
      snap_rresp = axil_rresp;
      snap_rdata = axil_rdata;
    end
    if (core_edge > cfg_phase_free_until && !cfg_reset_on && core_edge > 40) begin
      if (cfg_phase !== !cfg_phase_last)
        fail($sformatf("cfg_phase %b after %b", cfg_phase, cfg_phase_last));
    end
    if (cfg_reset_on && core_edge > cfg_phase_free_until && cfg_phase !== 1'b0)
      fail("cfg_phase high during the clk_cfg reset");
    cfg_phase_last = (cfg_phase === 1'b1);

    // status bits against the model
    if (status_check_on && !in_reset && core_edge > status_mask_until) begin
      for (int s = 0; s < 32; s++)
        if (expected_care[s] && status[s] !== expected_status[s])
          fail($sformatf("st_inflight[%0d] is %b, expected %b (state %0d)", s, status[s], expected_status[s],
                         model.sessions[s].state));
    end
    if (!in_reset && status_check_on) begin
      for (int s = 0; s < 32; s++) begin
        model.resolve_status(s, status[s] === 1'b1);
        model.resolve_count(s, status[s] === 1'b1);
        model.resolve_guard(s, status[s] === 1'b1);
      end
      new_plans();
    end

    // drive the next edge
    begin
      longint next = core_edge + 1;
      bit t_valid = trigger_plan.exists(next);
      logic [255:0] t_data = {8{$urandom}};
      bit v_valid = 0;
      bit v_kill = 0;
      bit [31:0] v_mask = $urandom;
      hold_unresolved(next);
      if (t_valid) begin
        t_data = trigger_plan[next];
        trigger_plan.delete(next);
      end
      if (commit_plan.exists(next)) begin
        v_valid = 1;
        v_mask = commit_plan[next];
        commit_plan.delete(next);
        if (kill_plan.exists(next)) begin
          plan_verdict(next + 1, 1, kill_plan[next]);
          kill_plan.delete(next);
        end
      end else if (kill_plan.exists(next)) begin
        v_valid = 1;
        v_kill = 1;
        v_mask = kill_plan[next];
        kill_plan.delete(next);
      end
      if (trace && t_valid)
        $display("%0t edge %0d trigger mask %h select %0d", $time, next, t_data[31:0], t_data[39:32]);
      if (trace && v_valid)
        $display("%0t edge %0d verdict kill %b mask %h", $time, next, v_kill, v_mask);
      trig_valid = t_valid;
      trig_data = t_data;
      vd_valid = v_valid;
      vd_kill = v_valid ? v_kill : $urandom_range(0, 1);
      vd_mask = v_mask;

      for (int s = 0; s < 32; s++) begin
        int value = model.expected_inflight(s);
        expected_status[s] = (value == 1);
        expected_care[s] = (value != 2);
      end
      if (watch >= 0 && model.sessions[watch].state != watch_state) begin
        watch_state = model.sessions[watch].state;
        $display("%0t edge %0d session %0d model state %0d st %b", $time, core_edge, watch, watch_state, status[watch]);
      end
      if (in_reset) begin
        model.core_reset();
        model.trigger_guard = 1;
        model.core_edge = next;
        expected_status = '0;
        expected_care = '1;
      end else begin
        model.step(t_valid, t_data, v_valid, v_kill, v_mask);
      end
    end
  endtask

  // A verdict for a session whose acceptance the status has not told yet waits one edge, since it would meet
  // the new frame or the old state. A verdict at E1 itself is ignored either way and goes ahead.
  function automatic void hold_unresolved(longint next);
    bit [31:0] held = 0;
    for (int s = 0; s < 32; s++)
      if (model.sessions[s].status_pending && next > model.sessions[s].status_edge)
        held[s] = 1;
    if (commit_plan.exists(next) && (commit_plan[next] & held) != 0) begin
      plan_verdict(next + 1, 0, commit_plan[next] & held);
      commit_plan[next] &= ~held;
      if (commit_plan[next] == 0)
        commit_plan.delete(next);
    end
    if (kill_plan.exists(next) && (kill_plan[next] & held) != 0) begin
      plan_verdict(next + 1, 1, kill_plan[next] & held);
      kill_plan[next] &= ~held;
      if (kill_plan[next] == 0)
        kill_plan.delete(next);
    end
  endfunction

  // new acceptances get their verdict plans
  bit [31:0] accepted_seen;
  function automatic void new_plans();
    for (int s = 0; s < 32; s++) begin
      if (model.sessions[s].state == QUEUED && !model.sessions[s].status_pending
          && model.sessions[s].accept_edge > accepted_edge[s]) begin
        accepted_edge[s] = model.sessions[s].accept_edge;
        accept_count++;
        if (auto_verdicts)
          plan_session(s);
        else
          plan_kind[s] = PLAN_NONE;
      end
    end
  endfunction
  longint accepted_edge [32];
  int     accept_count = 0;

  // egress sinks
  typedef enum int {READY_HIGH, READY_RANDOM, READY_BURST} ready_e;
  ready_e  ready_mode [8];
  bit [7:0] ready_hold_low = 0;
  int      beat_index [8];
  int      frame_session [8];
  bit [63:0] frame_words [8][16];
  longint  frame_first_cycle [8];
  bit      frame_ready_high [8];
  bit      frame_closing [8];
  bit      frame_zeroed [8];
  bit      closing_mode [8];
  int      quiet_cycles [8];
  bit      last_valid [8];
  bit      last_held [8];
  bit [63:0] last_data [8];
  bit      last_last [8];
  bit      last_user [8];
  bit      shown [8];
  longint  shown_edge [8];
  bit      alternative_on [8];
  bit [63:0] alternative_words [8][16];
  longint  beat0_edge [8];
  longint  beat0_before [8];
  int      frame_tx_cycles_max = 0;
  int      frames_seen = 0;
  int      frames_poisoned = 0;
  int      frames_closed = 0;
  int      alternatives_taken = 0;
  longint  frame_end_edge [32];
  bit [63:0] closing_first [8][$];
  bit [63:0] closing_words [8][$][16];

  // latency probes
  bit      probe_on [8];
  longint  probe_edge [8];
  bit [7:0] latency_set = '1;
  int      latency_probes = 0;

  always @(negedge clk_tx) begin
    #0.05;
    tx_cycle();
  end

  task automatic tx_cycle();
    if (scan_run)
      return;
    for (int p = 0; p < 8; p++) begin
      bit valid = eg_tvalid[p];
      bit ready;
      bit [63:0] data = eg_tdata[64 * p +: 64];
      bit last = eg_tlast[p];
      bit user = eg_tuser[p];

      if (!tx_rst_n) begin
        if (eg_tvalid[p] !== 1'b0 && core_edge > 40)
          fail($sformatf("port %0d eg_tvalid %b during the clk_tx reset", p, eg_tvalid[p]));
        beat_index[p] = 0;
        last_held[p] = 0;
        last_valid[p] = 0;
        quiet_cycles[p] = 0;
        probe_on[p] = 0;
        shown[p] = 0;
        continue;
      end
      if (^{eg_tvalid[p]} === 1'bx) begin
        if (core_edge > 100)
          fail($sformatf("port %0d eg_tvalid unknown", p));
        continue;
      end

      // eg_tready for the next clk_tx edge, which takes the beat presented now
      case (ready_mode[p])
        READY_HIGH:
          eg_tready[p] = 1;
        READY_RANDOM:
          eg_tready[p] = ($urandom_range(0, 99) < 70);
        default:
          eg_tready[p] = ($urandom_range(0, 99) < 95) ? eg_tready[p] : !eg_tready[p];
      endcase
      if (ready_hold_low[p])
        eg_tready[p] = 0;
      ready = eg_tready[p];

      // hold while not ready
      if (last_held[p]) begin
        if (!valid || data != last_data[p] || last != last_last[p] || user != last_user[p])
          fail($sformatf("port %0d beat changed while eg_tready was low", p));
      end
      if (beat_index[p] != 0 && !valid && !frame_closing[p])
        fail($sformatf("port %0d bubble inside a frame at beat %0d", p, beat_index[p]));
      if (valid && !last_valid[p] && probe_on[p])
        probe_result(p);

      // beats bound the release edge from the time they are presented, not taken
      if (valid && !shown[p]) begin
        shown[p] = 1;
        shown_edge[p] = tx_edge;
        if (beat_index[p] != 0 && frame_session[p] >= 0 && !frame_closing[p])
          model.note_beat(frame_session[p], beat_index[p], tx_edge_time(tx_edge));
      end

      if (valid && ready)
        take_beat(p, data, last, user);

      last_held[p] = valid && !ready;
      last_valid[p] = valid;
      last_data[p] = data;
      last_last[p] = last;
      last_user[p] = user;
      if (!valid && beat_index[p] == 0)
        quiet_cycles[p]++;
      else
        quiet_cycles[p] = 0;
      model.port_quiet[p] = quiet_cycles[p] >= 4;
      if (beat_index[p] != 0 && !ready)
        frame_ready_high[p] = 0;

    end
  endtask

  task automatic take_beat(int p, bit [63:0] data, bit last, bit user);
    int b = beat_index[p];
    int s;
    bit older;
    shown[p] = 0;
    if (trace)
      $display("%0t port %0d beat %0d data %h last %b user %b", $time, p, b, data, last, user);
    if (b == 0) begin
      frame_closing[p] = 0;
      frame_zeroed[p] = 0;
      if (closing_mode[p]) begin
        int k = -1;
        alternative_on[p] = 0;
        foreach (closing_first[p][i])
          if (closing_first[p][i] == data) begin
            if (k < 0) begin
              k = i;
            end else if (!alternative_on[p]) begin
              alternative_on[p] = 1;
              for (int b = 0; b < 16; b++)
                alternative_words[p][b] = closing_words[p][i][b];
            end
          end
        if (k < 0) begin
          fail($sformatf("port %0d frame during the clk_core reset flush matches no frame", p));
          s = -1;
        end else begin
          frame_closing[p] = 1;
          for (int i = 0; i < 16; i++)
            frame_words[p][i] = closing_words[p][k][i];
          for (int i = 0; i <= k; i++) begin
            void'(closing_first[p].pop_front());
            void'(closing_words[p].pop_front());
          end
          s = -2;
        end
      end else begin
        longint room = model.port_room_ps[p];
        bit alternative;
        s = model.frame_begin(p, data, alternative);
        alternative_on[p] = alternative;
        beat0_edge[p] = shown_edge[p];
        beat0_before[p] = room;
        if (s < 0) begin
          fail($sformatf("port %0d unexpected frame, beat 0 %h, expected session %0d", p, data,
                         model.port_queue[p].size() ? model.port_queue[p][0] : -1));
        end else begin
          session_t info = model.frame_info(s);
          longint low;
          longint high;
          for (int i = 0; i < 16; i++) begin
            frame_words[p][i] = model.frame_word_of(s, i);
            alternative_words[p][i] = model.frame_word(s, i);
          end
          // beat 0 written at most three clk_tx edges before it is presented, and exactly so in an idle port
          model.frame_write_bounds(s, tx_edge_time(shown_edge[p]), room, low, high);
          if (info.write_exact && shown_edge[p] != tx_edge_after(core_edge_time(info.write_edge)) + 2)
            fail($sformatf("port %0d session %0d beat 0 written at edge %0d presented at clk_tx edge %0d, expected %0d",
                           p, s, info.write_edge, shown_edge[p], tx_edge_after(core_edge_time(info.write_edge)) + 2));
          else if (low > high)
            fail($sformatf("port %0d session %0d beat 0 presented at clk_tx edge %0d, before its earliest write edge %0d",
                           p, s, shown_edge[p], low));
          if (!model.older_active[s] && !info.write_exact && plan_kind[s] == PLAN_NEAR && auto_verdicts) begin
            longint at = low + EXPIRY_CYCLES - 2 + $urandom_range(0, int'(high - low) + 4);
            plan_verdict((at > core_edge + 1) ? at : core_edge + 2, plan_kill[s], 32'h1 << s);
            plan_kind[s] = PLAN_NONE;
          end
        end
      end
      frame_session[p] = s;
      if (s >= 0)
        frame_start_time[s] = tx_edge_time(tx_edge);
      frame_first_cycle[p] = tx_edge;
      frame_ready_high[p] = 1;
    end
    s = frame_session[p];

    if (last != (b == 15))
      fail($sformatf("port %0d eg_tlast %b on beat %0d", p, last, b));
    if (user && b != 15)
      fail($sformatf("port %0d eg_tuser on beat %0d", p, b));
    // beat 2 carries the IPID, which settles a sequence advance that a reset left unknown
    if (b == 2 && s >= 0 && !frame_closing[p] && !model.seq_known[s] && !model.pending_release.exists(s)) begin
      model.resolve_seq(s, {data[23:16], data[31:24]});
      for (int i = 0; i < 16; i++)
        frame_words[p][i] = model.frame_word_of(s, i);
    end
    // The first beat that differs between two frames with the same beat 0 tells which was sent: the older
    // and the newer frame of a session, or two frames that a clk_core reset may close. Zero beats of a
    // closing frame tell nothing.
    if (s != -1 && alternative_on[p] && !(frame_closing[p] && (frame_zeroed[p] || data == 0))) begin
      if (data != frame_words[p][b] && data == alternative_words[p][b]) begin
        if (s >= 0 && !frame_closing[p]) begin
          longint low;
          longint high;
          model.take_newer(p, s);
          model.frame_write_bounds(s, tx_edge_time(beat0_edge[p]), beat0_before[p], low, high);
        end
        for (int i = 0; i < 16; i++)
          frame_words[p][i] = alternative_words[p][i];
        alternative_on[p] = 0;
        alternatives_taken++;
      end else if (data != alternative_words[p][b]) begin
        alternative_on[p] = 0;
      end
    end
    if (s != -1) begin
      if (frame_closing[p]) begin
        if (data == 0 && frame_words[p][b] != 0)
          frame_zeroed[p] = 1;
        else if (frame_zeroed[p] || data != frame_words[p][b])
          fail($sformatf("port %0d closing frame beat %0d is %h, neither the frame nor zero", p, b, data));
      end else if (data != frame_words[p][b]) begin
        fail($sformatf("port %0d session %0d beat %0d is %h, expected %h", p, s, b, data, frame_words[p][b]));
      end
    end

    if (b == 15 || last) begin
      int cycles = int'(tx_edge - frame_first_cycle[p] + 1);
      frames_seen++;
      if (user)
        frames_poisoned++;
      if (frame_closing[p]) begin
        frames_closed++;
        if (frame_zeroed[p] && !user)
          fail($sformatf("port %0d frame closed after a clk_core reset without eg_tuser", p));
      end else if (s >= 0) begin
        bit [1:0] allowed = model.allowed_poison(s);
        older = model.older_active[s];
        if (!allowed[user])
          fail($sformatf("port %0d session %0d eg_tuser %b on the last beat, state %0d", p, s, user,
                         model.sessions[s].state));
        model.frame_end(s, user, core_edge);
        frame_end_edge[s] = core_edge;
        if (plan_kind[s] == PLAN_LATE && auto_verdicts && !older) begin
          plan_verdict(core_edge + 2 + $urandom_range(0, 20), plan_kill[s], 32'h1 << s);
          plan_kind[s] = PLAN_NONE;
        end
        // a verdict around the end of the guard time, which it meets before or after
        if (plan_kind[s] == PLAN_GUARD && auto_verdicts && !older) begin
          longint low;
          longint high;
          model.guard_bounds(s, low, high);
          if (low != NEVER && high != NEVER) begin
            longint at = low - 1 + $urandom_range(0, int'(high - low) + 2);
            plan_verdict((at > core_edge + 1) ? at : core_edge + 2, plan_kill[s], 32'h1 << s);
          end
          plan_kind[s] = PLAN_NONE;
        end
        if (frame_ready_high[p]) begin
          if (cycles > frame_tx_cycles_max)
            frame_tx_cycles_max = cycles;
          if (cycles != 16)
            fail($sformatf("port %0d frame took %0d clk_tx cycles with eg_tready high", p, cycles));
        end
      end
      beat_index[p] = 0;
    end else begin
      beat_index[p] = b + 1;
    end
  endtask

  // a trigger into idle ports places its beat 0 write edge between clk_tx edges
  task automatic probe_result(int p);
    longint visible = tx_edge;
    bit [7:0] consistent = 0;
    for (int latency = 1; latency < 8; latency++) begin
      longint write_time = core_edge_time(probe_edge[p] + latency);
      if (tx_edge_after(write_time) + 2 == visible)
        consistent[latency] = 1;
    end
    probe_on[p] = 0;
    latency_probes++;
    latency_set &= consistent;
    if (!consistent[4])
      fail($sformatf("port %0d first eg_tvalid at clk_tx edge %0d (%0d ps) fits trigger latencies %b, not 4, E0 at %0d ps",
                     p, visible, tx_edge_time(visible), consistent, core_edge_time(probe_edge[p])));
  endtask

  // AXI4-Lite master on the divided clock
  semaphore write_lock = new(1);
  semaphore read_lock = new(1);

  task automatic cfg_slot();
    @(cfg_edge);
    @(negedge clk_core);
  endtask

  task automatic axil_write(bit [15:0] addr, bit [31:0] data, output bit [1:0] resp, input int aw_delay = 0,
                            input int w_delay = 0, input int b_delay = 0);
    bit aw_done = 0;
    bit w_done = 0;
    int slot = 0;
    int wait_slots = 0;
    write_lock.get(1);
    cfg_slot();
    forever begin
      // address and data carry other values whenever their valid is low
      axil_awvalid = !aw_done && slot >= aw_delay;
      axil_awaddr = axil_awvalid ? addr : 16'($urandom);
      axil_wvalid = !w_done && slot >= w_delay;
      axil_wdata = axil_wvalid ? data : $urandom;
      axil_wstrb = $urandom;
      axil_bready = aw_done && w_done && wait_slots >= b_delay;
      @(cfg_edge);
      if (axil_awvalid && snap_awready)
        aw_done = 1;
      if (axil_wvalid && snap_wready)
        w_done = 1;
      if (axil_bready && snap_bvalid) begin
        resp = snap_bresp;
        @(negedge clk_core);
        axil_bready = 0;
        axil_awvalid = 0;
        axil_wvalid = 0;
        axil_awaddr = 16'($urandom);
        axil_wdata = $urandom;
        break;
      end
      if (aw_done && w_done)
        wait_slots++;
      slot++;
      if (slot > 4000) begin
        fail($sformatf("AXI4-Lite write to %h got no response", addr));
        break;
      end
      @(negedge clk_core);
    end
    write_lock.put(1);
  endtask

  task automatic axil_read(bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp, input int ar_delay = 0,
                           input int r_delay = 0);
    bit ar_done = 0;
    int slot = 0;
    int wait_slots = 0;
    read_lock.get(1);
    cfg_slot();
    forever begin
      axil_arvalid = !ar_done && slot >= ar_delay;
      axil_araddr = axil_arvalid ? addr : 16'($urandom);
      axil_rready = ar_done && wait_slots >= r_delay;
      @(cfg_edge);
      if (axil_arvalid && snap_arready)
        ar_done = 1;
      if (axil_rready && snap_rvalid) begin
        resp = snap_rresp;
        data = snap_rdata;
        @(negedge clk_core);
        axil_rready = 0;
        axil_arvalid = 0;
        axil_araddr = 16'($urandom);
        break;
      end
      if (ar_done)
        wait_slots++;
      slot++;
      if (slot > 4000) begin
        fail($sformatf("AXI4-Lite read of %h got no response", addr));
        break;
      end
      @(negedge clk_core);
    end
    read_lock.put(1);
  endtask

  // SESSION_ENABLE and GUARD_TIME take either value from the call until the response
  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [1:0] resp;
    if (addr == 16'h0004)
      model.enable_begin(data);
    if (addr == 16'h0008)
      model.guard_begin(data[15:0]);
    axil_write(addr, data, resp, $urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1));
    if (resp !== 2'b00)
      fail($sformatf("write to %h answered %b", addr, resp));
    model_write(addr, data);
    if (addr == 16'h0004)
      model.enable_end(data);
    if (addr == 16'h0008)
      model.guard_end();
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axil_read(addr, data, resp, $urandom_range(0, 1), $urandom_range(0, 1));
    if (resp !== 2'b00)
      fail($sformatf("read of %h answered %b", addr, resp));
    if (trace)
      $display("%0t read %h = %h", $time, addr, data);
  endtask

  task automatic check_read(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // register writes as the model sees them
  bit [31:0] staged_low;
  function automatic void model_write(bit [15:0] addr, bit [31:0] data);
    if (addr == 16'h0004)
      model.session_enable = data;
    else if (addr == 16'h0008)
      model.guard_time = data[15:0];
    else if (addr >= 16'h0100 && addr < 16'h0120) begin
      int t = (addr - 16'h0100) / 8;
      if (addr[2])
        model.desc_length[t] = data[15:0];
      else
        model.desc_offsets[t] = data;
    end else if (addr >= 16'h0200 && addr < 16'h0300) begin
      int s = (addr - 16'h0200) / 8;
      if (addr[2])
        model.ipid[s] = data[15:0];
      else
        model.seq[s] = data;
      model.seq_known[s] = 1;
      model.seq_written[s] = 1;
    end else if (addr >= 16'h4000 && addr < 16'h4400) begin
      int s = (addr - 16'h4000) / 32;
      int w = ((addr - 16'h4000) % 32) / 8;
      if (w == 0) begin
        if (addr[2])
          model.word0[s][63:32] = data;
        else
          model.word0[s][31:0] = data;
      end
    end else if (addr >= 16'h8000 && addr < 16'hC000) begin
      int p = (addr - 16'h8000) / 2048;
      int a = ((addr - 16'h8000) % 2048) / 8;
      if (addr[2])
        model.template_bank[p][a] = {data, staged_low};
      else
        staged_low = data;
    end
  endfunction

  // templates and session set-up
  function automatic bit [15:0] sum16(bit [7:0] bytes [128], int first, int count);
    longint unsigned sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {bytes[first + i], (i + 1 < count) ? bytes[first + i + 1] : 8'h00};
    return ofe_model::fold(sum);
  endfunction

  function automatic void make_template(int p, int j, int t, output bit [63:0] words [16]);
    bit [7:0] bytes [128];
    bit [31:0] offsets = model.desc_offsets[t];
    longint unsigned sum;
    for (int i = 0; i < 128; i++)
      bytes[i] = $urandom;
    {bytes[0], bytes[1], bytes[2], bytes[3]} = {8'h02, 8'(p), 8'(j), 8'(t)};
    {bytes[12], bytes[13]} = 16'h0800;
    {bytes[14], bytes[15], bytes[16], bytes[17]} = 32'h4500_0072;
    {bytes[18], bytes[19], bytes[20], bytes[21]} = 32'h0000_4000;
    {bytes[22], bytes[23]} = 16'h4006;
    {bytes[24], bytes[25]} = 16'h0000;
    for (int i = 38; i < 46; i++)
      bytes[i] = 0;
    {bytes[46], bytes[47], bytes[48], bytes[49], bytes[50], bytes[51], bytes[52], bytes[53]} = 64'h5018_0000_0000_0000;
    for (int i = 0; i < 8; i++)
      bytes[offsets[6:0] + i] = 0;
    for (int i = 0; i < 4; i++)
      bytes[offsets[14:8] + i] = 0;
    bytes[offsets[22:16]] = 0;
    for (int i = 0; i < 14; i++)
      bytes[offsets[30:24] + i] = 0;
    {bytes[24], bytes[25]} = ~sum16(bytes, 14, 20);
    sum = sum16(bytes, 26, 8) + 16'h0006 + 16'd94 + sum16(bytes, 34, 94);
    {bytes[50], bytes[51]} = ~ofe_model::fold(sum);
    for (int b = 0; b < 16; b++)
      for (int i = 0; i < 8; i++)
        words[b][8 * i +: 8] = bytes[8 * b + i];
  endfunction

  task automatic load_template(int s, int t);
    bit [63:0] words [16];
    int p = s / 4;
    int j = s % 4;
    make_template(p, j, t, words);
    for (int b = 0; b < 16; b++) begin
      bit [15:0] addr = 16'h8000 + 16'(2048 * p + 8 * (16 * (4 * j + t) + b));
      reg_write(addr, words[b][31:0]);
      reg_write(addr + 4, words[b][63:32]);
    end
  endtask

  function automatic bit [31:0] random_offsets();
    int sizes [4] = '{8, 4, 1, 14};
    int order [4] = '{0, 1, 2, 3};
    int place [4];
    int spare = 74 - 27;
    int at = 54;
    order.shuffle();
    foreach (order[i]) begin
      int gap = $urandom_range(0, spare / 2);
      spare -= gap;
      at += gap;
      place[order[i]] = at;
      at += sizes[order[i]];
    end
    return {1'b0, 7'(place[3]), 1'b0, 7'(place[2]), 1'b0, 7'(place[1]), 1'b0, 7'(place[0])};
  endfunction

  task automatic setup_sessions(bit [31:0] sessions_used, bit [3:0] selects, bit [31:0] enable, int guard);
    for (int t = 0; t < 4; t++) begin
      reg_write(16'h0100 + 16'(8 * t), random_offsets());
      reg_write(16'h0104 + 16'(8 * t), $urandom_range(1, 1400));
    end
    for (int s = 0; s < 32; s++) begin
      if (!sessions_used[s])
        continue;
      for (int t = 0; t < 4; t++)
        if (selects[t])
          load_template(s, t);
      selects_loaded = selects;
      case ($urandom_range(0, 3))
        0: reg_write(16'h0200 + 16'(8 * s), 32'hFFFF_FFFF - $urandom_range(0, 3000));
        default: reg_write(16'h0200 + 16'(8 * s), $urandom);
      endcase
      reg_write(16'h0204 + 16'(8 * s), ($urandom_range(0, 3) == 0) ? 16'hFFFF - $urandom_range(0, 2) : 16'($urandom));
      reg_write(16'h4000 + 16'(32 * s), $urandom);
      reg_write(16'h4004 + 16'(32 * s), $urandom);
    end
    reg_write(16'h0008, guard);
    reg_write(16'h0004, enable);
  endtask

  // triggers
  function automatic logic [255:0] trigger_word(bit [31:0] mask, int select);
    logic [255:0] data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    data[31:0] = mask;
    data[39:32] = 8'(select);
    return data;
  endfunction

  task automatic fire(bit [31:0] mask, int select = -1, output longint at_edge);
    if (select < 0)
      select = pick_select();
    @(negedge clk_core);
    at_edge = core_edge + 1;
    plan_trigger(at_edge, trigger_word(mask, select));
  endtask

  task automatic verdict(bit kill, bit [31:0] mask, output longint at_edge);
    @(negedge clk_core);
    at_edge = core_edge + 1;
    plan_verdict(at_edge, kill, mask);
  endtask

  task automatic wait_edge(longint target);
    while (core_edge + 1 < target)
      @(negedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit settled();
    for (int p = 0; p < 8; p++)
      if (model.port_queue[p].size() != 0 || beat_index[p] != 0 || !model.port_quiet[p])
        return 0;
    for (int s = 0; s < 32; s++)
      if (model.sessions[s].status_pending || model.sessions[s].count_pending)
        return 0;
    return commit_plan.size() == 0 && kill_plan.size() == 0 && trigger_plan.size() == 0;
  endfunction

  // A port whose queue holds only killed sessions, none of which has shown a frame, and which has been
  // quiet for 16 clk_tx cycles has skipped them: no later frame comes to resolve them at egress.
  function automatic void settle_quiet_ports();
    for (int p = 0; p < 8; p++) begin
      bit only_skips = model.port_queue[p].size() != 0;
      if (beat_index[p] != 0 || quiet_cycles[p] < 16)
        continue;
      foreach (model.port_queue[p][i]) begin
        session_t info = model.sessions[model.port_queue[p][i]];
        if (info.state != KILLED || info.frame_seen || model.pending_release.exists(model.port_queue[p][i]))
          only_skips = 0;
      end
      if (only_skips)
        model.settle_skips(p);
    end
  endfunction

  task automatic wait_settled(int limit = 20000);
    int count = 0;
    while (!settled() && count < limit) begin
      @(negedge clk_core);
      if (trigger_plan.size() == 0 && commit_plan.size() == 0 && kill_plan.size() == 0)
        settle_quiet_ports();
      count++;
    end
    if (count >= limit) begin
      string text = "traffic did not settle:";
      for (int p = 0; p < 8; p++)
        if (model.port_queue[p].size() != 0 || beat_index[p] != 0 || !model.port_quiet[p])
          text = {text, $sformatf(" port %0d queue %p beat %0d", p, model.port_queue[p], beat_index[p])};
      for (int s = 0; s < 32; s++)
        if (model.sessions[s].status_pending)
          text = {text, $sformatf(" session %0d status", s)};
      fail($sformatf("%s plans %0d %0d %0d", text, commit_plan.size(), kill_plan.size(), trigger_plan.size()));
    end
    wait_cycles(64);
    for (int p = 0; p < 8; p++)
      model.settle_skips(p);
  endtask

  // verdicts for sessions still owed one
  task automatic close_owed();
    bit [31:0] owed = 0;
    longint at;
    for (int s = 0; s < 32; s++)
      if (model.sessions[s].state == EXPIRED || model.sessions[s].state == RELEASED)
        owed[s] = 1;
    if (owed != 0)
      verdict($urandom_range(0, 1), owed, at);
    wait_cycles(4);
  endtask

  // random traffic
  int trigger_gap_max = 12;
  int invalid_select_percent = 3;
  int busy_pick_percent = 10;
  int race_pick_percent = 40;

  bit [3:0] selects_loaded = 4'b0001;

  function automatic int pick_select();
    int select;
    if ($urandom_range(0, 99) < invalid_select_percent)
      return $urandom_range(4, 255);
    do
      select = $urandom_range(0, 3);
    while (!selects_loaded[select]);
    return select;
  endfunction

  task automatic random_traffic(int cycles, bit [7:0] ports = 8'hFF);
    longint stop = core_edge + cycles;
    traffic_on = 1;
    while (core_edge < stop) begin
      bit [31:0] mask = 0;
      int select = pick_select();
      wait_cycles($urandom_range(1, trigger_gap_max));
      if (core_edge + 1 <= blackout_until)
        continue;
      for (int s = 0; s < 32; s++) begin
        acceptance_e kind;
        if (!ports[s / 4])
          continue;
        kind = model.acceptance(s, select);
        // a trigger still waiting for its acceptance edge decides the state that this one meets, and a third
        // frame cannot follow one that egress has not shown yet
        if (model.sessions[s].status_pending || (model.trigger_held && model.trigger_data[s])
            || model.pending_release.exists(s))
          continue;
        if (kind == ACCEPT_SURE && $urandom_range(0, 99) < 45)
          mask[s] = 1;
        else if (kind == ACCEPT_BY_STATUS && $urandom_range(0, 99) < race_pick_percent)
          mask[s] = 1;
        else if (kind == DROP_SURE && $urandom_range(0, 99) < busy_pick_percent)
          mask[s] = 1;
      end
      if (mask != 0 && core_edge + 1 > blackout_until)
        plan_trigger(core_edge + 1, trigger_word(mask, select));
      if ($urandom_range(0, 99) < 5)
        stray_verdict();
    end
    traffic_on = 0;
  endtask

  // a verdict that only selects sessions with nothing owed
  task automatic stray_verdict();
    bit [31:0] mask = 0;
    for (int s = 0; s < 32; s++) begin
      state_e state = model.sessions[s].state;
      if ((state == IDLE || state == COMMITTED || state == KILLED) && !model.sessions[s].status_pending
          && !model.sessions[s].maybe_expired && $urandom_range(0, 3) == 0)
        mask[s] = 1;
    end
    if (mask != 0 && core_edge + 1 > blackout_until && !commit_plan.exists(core_edge + 1)
        && !kill_plan.exists(core_edge + 1))
      plan_verdict(core_edge + 1, $urandom_range(0, 1), mask);
  endtask

  // readback of counters, states, sequence numbers and records
  task automatic final_checks();
    bit [31:0] data;
    reg_read(16'h0010, data);
    if (data < model.drop_count || data > model.drop_count + model.drop_slack)
      fail($sformatf("DROP_COUNT %0d, expected %0d to %0d", data, model.drop_count,
                     model.drop_count + model.drop_slack));
    model.drop_count = data;
    model.drop_slack = 0;
    reg_read(16'h0014, data);
    if (data != model.ignored_verdicts)
      fail($sformatf("IGNORED_VERDICTS %0d, expected %0d", data, model.ignored_verdicts));
    check_read(16'h000C, 32'h0000_00FF, "PORT_STATUS");
    for (int k = 0; k < 4; k++) begin
      reg_read(16'h0040 + 16'(4 * k), data);
      for (int j = 0; j < 8; j++) begin
        int s = 8 * k + j;
        bit [7:0] allowed = model.allowed_states(s);
        if (data[4 * j + 3])
          fail($sformatf("SESSION_STATE bit %0d set", 4 * j + 3));
        if (!allowed[data[4 * j +: 3]])
          fail($sformatf("session %0d state %0d, allowed %b", s, data[4 * j +: 3], allowed));
      end
    end
    for (int s = 0; s < 32; s++)
      check_session(s);
  endtask

  task automatic check_session(int s);
    bit [31:0] seq;
    bit [31:0] ipid;
    reg_read(16'h0200 + 16'(8 * s), seq);
    reg_read(16'h0204 + 16'(8 * s), ipid);
    if (!model.seq_written[s]) begin
      // never written since power-up, so any value stands
      model.seq[s] = seq;
      model.ipid[s] = ipid[15:0];
      model.seq_known[s] = 1;
    end else if (model.seq_known[s]) begin
      if (seq != model.seq[s] || ipid[15:0] != model.ipid[s])
        fail($sformatf("session %0d SEQ %h IPID %h, expected %h %h", s, seq, ipid[15:0], model.seq[s], model.ipid[s]));
    end else begin
      if ({seq, ipid[15:0]} == {model.seq_other[s], model.ipid_other[s]}) begin
        model.seq[s] = seq;
        model.ipid[s] = ipid[15:0];
      end else if ({seq, ipid[15:0]} != {model.seq[s], model.ipid[s]}) begin
        fail($sformatf("session %0d SEQ %h IPID %h, expected %h %h or %h %h", s, seq, ipid[15:0], model.seq[s],
                       model.ipid[s], model.seq_other[s], model.ipid_other[s]));
      end
      model.seq_known[s] = 1;
    end
    if (ipid[31:16] != 0)
      fail($sformatf("IPID[%0d] upper bits %h", s, ipid[31:16]));
    if (model.record_known[s] && model.sessions[s].state == IDLE && !model.sessions[s].release_pending) begin
      for (int w = 1; w < 4; w++) begin
        bit [31:0] low;
        bit [31:0] high;
        reg_read(16'h4000 + 16'(32 * s + 8 * w), low);
        reg_read(16'h4004 + 16'(32 * s + 8 * w), high);
        if ({high, low} != model.record[s][w])
          fail($sformatf("session %0d record word %0d is %h, expected %h", s, w, {high, low}, model.record[s][w]));
      end
    end
  endtask

  // resets
  task automatic all_resets_on();
    core_rst_n = 0;
    cfg_rst_n = 0;
    tx_rst_n = 0;
  endtask

  // clears the trigger guard in the model once PORT_STATUS shows every port ready and no guard
  task automatic wait_ready();
    bit [31:0] data;
    int count = 0;
    do begin
      reg_read(16'h000C, data);
      count++;
    end while (data[8:0] != 9'h0FF && count < 400);
    if (data[8:0] != 9'h0FF)
      fail($sformatf("PORT_STATUS stays %h", data));
    model.trigger_guard = 0;
    for (int p = 0; p < 8; p++) begin
      model.port_ready[p] = 1;
      closing_mode[p] = 0;
    end
  endtask

  task automatic power_up();
    all_resets_on();
    wait_cycles(30);
    model.core_start_ps = core_start_ps;
    model.core_period_ps = core_period_ps;
    model.tx_period_ps = tx_period_ps;
    core_rst_n = 1;
    cfg_rst_n = 1;
    tx_rst_n = 1;
    core_release_edge = core_edge;
    wait_cycles(8);
    status_check_on = 1;
    check_read(16'h0000, 32'h4F46_4531, "BLOCK_ID");
    check_read(16'h0004, 32'h0, "SESSION_ENABLE");
    check_read(16'h0008, 32'd1024, "GUARD_TIME");
    check_read(16'h0010, 32'h0, "DROP_COUNT");
    check_read(16'h0014, 32'h0, "IGNORED_VERDICTS");
    wait_ready();
    check_read(16'h0040, 32'h0, "SESSION_STATE");
  endtask

  // a clk_core reset alone: the model forgets every session and the sinks close their open frames
  task automatic core_reset_pulse(int length_cycles, longint offset_ps = 0);
    longint start;
    bit [31:0] met;
    if (offset_ps > 0)
      #(offset_ps / 1000.0);
    hold_back(core_edge, core_edge + length_cycles + 8);
    for (int p = 0; p < 8; p++) begin
      closing_mode[p] = 1;
      if (beat_index[p] != 0)
        frame_closing[p] = 1;
      closing_first[p].delete();
      closing_words[p].delete();
      met = 0;
      foreach (model.port_queue[p][i]) begin
        int s = model.port_queue[p][i];
        bit [63:0] words [16];
        // a session queued twice shows its older frame first
        for (int b = 0; b < 16; b++)
          words[b] = met[s] ? model.frame_word(s, b) : model.frame_word_of(s, b);
        met[s] = 1;
        if (beat_index[p] != 0 && i == 0)
          continue;
        closing_first[p].push_back(words[0]);
        closing_words[p].push_back(words);
      end
    end
    core_rst_n = 0;
    status_mask_until = core_edge + 3;
    start = core_edge;
    wait_cycles(length_cycles);
    core_rst_n = 1;
    core_release_edge = core_edge + 1;
    status_mask_until = core_edge + 2;
    model.drop_uncertain_until = core_release_edge + 4;
    for (int s = 0; s < 32; s++)
      plan_kind[s] = PLAN_NONE;
  endtask

  function automatic bit unresolved();
    for (int s = 0; s < 32; s++)
      if (model.sessions[s].status_pending)
        return 1;
    return 0;
  endfunction

  // a clk_tx reset alone
  task automatic tx_reset_pulse(int length_cycles, longint offset_ps = 0);
    longint assert_edge;
    if (offset_ps > 0)
      #(offset_ps / 1000.0);
    hold_back(core_edge, core_edge + 8);
    // a trigger already captured meets ports that the reset has not reached yet
    if (model.trigger_held) begin
      @(negedge clk_core);
      #0.1;
    end
    while (unresolved()) begin
      @(negedge clk_core);
      #0.1;
    end
    tx_rst_n = 0;
    assert_edge = core_edge;
    for (int p = 0; p < 8; p++) begin
      model.port_ready[p] = 0;
      beat_index[p] = 0;
    end
    model.tx_reset(assert_edge + 1, assert_edge + 5);
    status_mask_until = core_edge + 6;
    wait_cycles(length_cycles);
    tx_rst_n = 1;
    hold_back(core_edge, core_edge + 12);
  endtask

  task automatic cfg_reset_pulse(int length_cycles);
    hold_back(core_edge, core_edge + length_cycles + 8);
    // a trigger already captured meets the enables that the reset has not cleared yet
    if (model.trigger_held) begin
      @(negedge clk_core);
      #0.1;
    end
    cfg_rst_n = 0;
    cfg_reset_on = 1;
    cfg_phase_free_until = core_edge + 4;
    model.guard_begin(1024);
    model.session_enable = 0;
    wait_cycles(length_cycles);
    model.guard_end();
    cfg_rst_n = 1;
    cfg_reset_on = 0;
    cfg_phase_free_until = core_edge + 12;
  endtask

  // tests
  task automatic wait_ports_idle(bit [7:0] ports);
    int count = 0;
    bit idle;
    do begin
      @(negedge clk_core);
      idle = trigger_plan.size() == 0 && !model.trigger_held;
      for (int p = 0; p < 8; p++)
        if (ports[p] && !model.port_idle(p))
          idle = 0;
      count++;
    end while (!idle && count < 5000);
    if (!idle)
      fail($sformatf("ports %b never went idle", ports));
  endtask

  // a single-session trigger into an idle port, whose beat 0 write edge is E0 + 4
  task automatic single(int s, output longint e0, input int select = 0);
    wait_ports_idle(8'h1 << (s / 4));
    wait_cycles(8);
    fire(32'h1 << s, select, e0);
  endtask

  function automatic bit [7:0] state_code(bit [31:0] word, int s);
    return word[4 * (s % 8) +: 3];
  endfunction

  task automatic expect_state(int s, int code);
    bit [31:0] data;
    reg_read(16'h0040 + 16'(4 * (s / 8)), data);
    if (state_code(data, s) != code)
      fail($sformatf("session %0d SESSION_STATE %0d, expected %0d", s, state_code(data, s), code));
  endtask

  task automatic expect_outcome(int s, int outcome);
    bit [31:0] high;
    reg_read(16'h4000 + 16'(32 * s + 8 * 3 + 4), high);
    if (high[31:24] != outcome)
      fail($sformatf("session %0d record outcome %0d, expected %0d", s, high[31:24], outcome));
  endtask

  task automatic expect_status(int s, bit value);
    @(negedge clk_core);
    #0.1;
    if (st_inflight[s] !== value)
      fail($sformatf("st_inflight[%0d] is %b, expected %b", s, st_inflight[s], value));
  endtask

  task automatic test_workload();
    setup_sessions('1, 4'b1001, 32'h7FFF_FFFF, 300);
    auto_verdicts = 1;
    random_traffic(14000);
    wait_settled();
    close_owed();
    wait_settled();
    final_checks();
    $display("FIGURE frame_tx_cycles %0d", frame_tx_cycles_max);
    $display("FIGURE cycles %0d", core_edge);
  endtask

  longint frame_start_time [32];

  task automatic test_latency();
    longint e0;
    setup_sessions('1, 4'b0001, '1, 1024);
    for (int round = 0; round < 24; round++) begin
      bit [31:0] mask = 0;
      wait_ports_idle(8'hFF);
      wait_cycles(8);
      forever begin
        longint first_edge = core_edge + 1;
        longint write_time = core_edge_time(first_edge + 4);
        longint below = tx_edge_after(write_time) - 1;
        longint below_time = tx_edge_time(below);
        bit placed = (round % 2 == 0) ? (core_edge_time(first_edge + 3) < below_time)
                                      : (core_edge_time(first_edge + 5) >= below_time + tx_period_ps);
        if (placed)
          break;
        @(negedge clk_core);
        #0.01;
      end
      for (int p = 0; p < 8; p++)
        mask[4 * p + $urandom_range(0, 3)] = 1;
      e0 = core_edge + 1;
      plan_trigger(e0, trigger_word(mask, 0));
      for (int p = 0; p < 8; p++) begin
        probe_on[p] = 1;
        probe_edge[p] = e0;
      end
      plan_verdict(e0 + 8 + $urandom_range(0, 20), 0, mask);
    end
    wait_settled();

    // queued triggers, reported apart from the latency
    for (int round = 0; round < 4; round++) begin
      longint first;
      longint second;
      int s = 4 * $urandom_range(0, 7);
      wait_ports_idle(8'hFF);
      fire(32'h1 << s, 0, first);
      wait_cycles(3);
      fire(32'h2 << s, 0, second);
      plan_verdict(second + 10, 0, 32'h3 << s);
      wait_settled();
      $display("queued trigger on session %0d: first beat %0d ps after capture, %0d ps after the frame ahead",
               s + 1, frame_start_time[s + 1] - core_edge_time(second), frame_start_time[s + 1] - frame_start_time[s]);
    end
    final_checks();
    if (latency_probes == 0 || latency_set != 8'b0001_0000) begin
      int shown = 0;
      for (int l = 7; l >= 0; l--)
        if (latency_set[l])
          shown = l;
      $display("FIGURE trigger_latency_cycles %0d", shown);
      fail($sformatf("trigger latency fits %b over %0d probes, not exactly 4", latency_set, latency_probes));
    end else begin
      $display("FIGURE trigger_latency_cycles 4");
    end
  endtask

  task automatic test_races();
    longint e0;
    longint at;
    setup_sessions('1, 4'b0001, '1, 64);

    // verdict at the acceptance edge is ignored, a later one commits
    single(0, e0);
    plan_verdict(e0 + 1, 0, 32'h1);
    plan_verdict(e0 + 20, 0, 32'h1);

    // verdicts at E2 and at the beat 0 write
    single(4, e0);
    plan_verdict(e0 + 2, 0, 32'h1 << 4);
    single(8, e0);
    plan_verdict(e0 + 4, 0, 32'h1 << 8);
    single(12, e0);
    plan_verdict(e0 + 4, 1, 32'h1 << 12);

    // verdict at the expiry edge wins, one edge later it is consumed
    single(16, e0);
    plan_verdict(e0 + 4 + EXPIRY_CYCLES, 0, 32'h1 << 16);
    single(20, e0);
    plan_verdict(e0 + 5 + EXPIRY_CYCLES, 0, 32'h1 << 20);
    wait_settled();
    expect_outcome(16, OUTCOME_COMMITTED);
    expect_outcome(20, OUTCOME_POISONED);

    // late verdict for a released session, the guard time, and a verdict at the guard edge
    single(24, at);
    plan_verdict(at + 80, 0, 32'h1 << 24);
    single(28, e0);
    single(1, e0);
    plan_verdict(e0 + 4 + EXPIRY_CYCLES + 64, 1, 32'h1 << 1);
    wait_edge(at + 60);
    expect_state(24, RELEASED);
    wait_settled();
    wait_cycles(150);

    // four sessions on one port, verdicts for the later frames after cycle 46
    wait_ports_idle(8'h4);
    wait_cycles(8);
    fire(32'hF << 8, 0, e0);
    wait_edge(e0 + 2);
    plan_verdict(e0 + 30, 0, 32'h1 << 8);
    plan_verdict(e0 + 50, 0, 32'h1 << 9);
    plan_verdict(e0 + 66, 0, 32'h1 << 10);
    plan_verdict(e0 + 82, 0, 32'h1 << 11);
    wait_settled();
    for (int s = 8; s < 12; s++)
      expect_outcome(s, OUTCOME_COMMITTED);

    // timeout, release, trigger while owed, late verdict, new frame keeps its own verdict
    single(13, e0);
    wait_edge(e0 + 50);
    fire(32'h1 << 13, 0, at);
    plan_verdict(e0 + 60, 0, 32'h1 << 13);
    wait_edge(e0 + 64);
    expect_status(13, 0);
    wait_ports_idle(8'h1 << 3);
    fire(32'h1 << 13, 0, at);
    plan_verdict(at + 12, 1, 32'h1 << 13);
    wait_settled();
    expect_outcome(13, OUTCOME_POISONED);
    single(13, e0);
    wait_settled();
    close_owed();
    wait_settled();

    // a kill at E2 still sends the frame, a kill for a queued session skips it
    single(16, e0);
    fire(32'h3 << 16, 0, e0);
    plan_verdict(e0 + 2, 1, 32'h3 << 16);
    wait_settled();
    expect_outcome(16, OUTCOME_POISONED);
    expect_outcome(17, OUTCOME_SKIPPED);

    // verdicts for idle sessions
    verdict(0, 32'hFFFF_0000, at);
    verdict(1, 32'h0000_FFFF, at);
    wait_settled();
    final_checks();
  endtask

  task automatic test_order();
    longint e0;
    longint at;
    setup_sessions(32'h0000_FFFF, 4'b0011, 32'h0000_EFFF, 128);

    // kill for four queued sessions, then all four again
    wait_ports_idle(8'h1);
    fire(32'hF, 0, e0);
    plan_verdict(e0 + 6, 1, 32'hF);
    wait_settled();
    expect_outcome(0, OUTCOME_POISONED);
    for (int s = 1; s < 4; s++)
      expect_outcome(s, OUTCOME_SKIPPED);
    fire(32'hF, 1, e0);
    wait_edge(e0 + 3);
    for (int s = 0; s < 4; s++)
      if (model.sessions[s].state != QUEUED)
        fail($sformatf("session %0d not accepted again after its skip", s));
    for (int s = 0; s < 4; s++)
      plan_verdict(e0 + 5 + 16 * s, 0, 32'h1 << s);
    wait_settled();
    for (int s = 0; s < 4; s++)
      expect_outcome(s, OUTCOME_COMMITTED);

    // three triggers in consecutive cycles on one port
    wait_ports_idle(8'h2);
    fire(32'h1 << 4, 0, e0);
    plan_trigger(e0 + 1, trigger_word(32'h1 << 5, 1));
    plan_trigger(e0 + 2, trigger_word(32'h1 << 6, 0));
    plan_verdict(e0 + 20, 0, 32'h7 << 4);
    wait_settled();
    for (int s = 4; s < 7; s++)
      expect_outcome(s, OUTCOME_COMMITTED);

    // lower sessions triggered again and again while a higher one waits
    wait_ports_idle(8'h4);
    auto_verdicts = 1;
    weight_early = 100;
    kill_percent = 0;
    fire(32'hF << 8, 0, e0);
    repeat (60) begin
      bit [31:0] mask = 0;
      wait_cycles($urandom_range(2, 10));
      for (int s = 8; s < 10; s++)
        if (model.acceptance(s, 0) == ACCEPT_SURE)
          mask[s] = 1;
      if (mask != 0)
        plan_trigger(core_edge + 1, trigger_word(mask, $urandom_range(0, 1)));
    end
    wait_settled();

    // random traffic with back-pressure, disabled sessions and bad selects
    weight_early = 60;
    kill_percent = 25;
    for (int p = 0; p < 4; p++)
      ready_mode[p] = (p % 2) ? READY_RANDOM : READY_BURST;
    invalid_select_percent = 8;
    busy_pick_percent = 30;
    random_traffic(8000, 8'h0F);
    wait_settled();
    close_owed();
    wait_settled();
    final_checks();
  endtask

  // AXI4-Lite traffic across a clk_core reset: every access is answered, cut ones with SLVERR
  bit axil_stress_on = 0;
  int axil_stress_count = 0;
  int axil_stress_errors = 0;

  task automatic axil_stress();
    while (axil_stress_on) begin
      bit [31:0] data;
      bit [1:0] resp;
      if ($urandom_range(0, 1)) begin
        axil_read(16'h0000, data, resp);
        if (!((resp == 2'b00 && data == 32'h4F46_4531) || (resp == 2'b10 && data == 0)))
          fail($sformatf("BLOCK_ID read during a clk_core reset: resp %b data %h", resp, data));
        if (resp == 2'b10)
          axil_stress_errors++;
      end else begin
        axil_write(16'h0008, model.guard_time, resp);
        if (resp != 2'b00 && resp != 2'b10)
          fail($sformatf("write during a clk_core reset answered %b", resp));
        if (resp == 2'b10)
          axil_stress_errors++;
      end
      axil_stress_count++;
    end
  endtask

  task automatic mid_frame(bit [7:0] ports);
    int count = 0;
    bit found = 0;
    while (!found && count < 3000) begin
      @(negedge clk_core);
      for (int p = 0; p < 8; p++)
        if (ports[p] && beat_index[p] >= 3 && beat_index[p] <= 12)
          found = 1;
      count++;
    end
  endtask

  task automatic test_core_reset();
    longint e0;
    longint at;
    setup_sessions('1, 4'b0001, '1, 48);
    auto_verdicts = 1;

    // alone in mid-traffic, with AXI4-Lite traffic and an access right after
    random_traffic(1500);
    mid_frame(8'hFF);
    axil_stress_on = 1;
    fork
      axil_stress();
    join_none
    core_reset_pulse(24);
    plan_trigger(core_edge + 1, trigger_word('1, 0));
    wait_cycles(40);
    axil_stress_on = 0;
    wait_cycles(40);
    $display("AXI4-Lite accesses across the clk_core reset: %0d, SLVERR %0d", axil_stress_count, axil_stress_errors);
    wait_ready();
    random_traffic(1500);
    wait_settled();
    close_owed();
    wait_settled();
    final_checks();

    // at each phase of the first beat's crossing
    auto_verdicts = 0;
    for (int step = 0; step < 12; step++) begin
      single(0, e0);
      plan_verdict(e0 + 6, 0, 32'h1);
      wait_edge(e0 + 3);
      @(negedge clk_core);
      core_reset_pulse(24, 400 * step);
      wait_ready();
      wait_settled();
    end
    check_session(0);

    // the MAC holds eg_tready low with part of a frame in the FIFO
    ready_hold_low[1] = 1;
    single(4, e0);
    plan_verdict(e0 + 10, 0, 32'h1 << 4);
    wait_edge(e0 + 30);
    core_reset_pulse(24);
    // the flush cannot end while the MAC holds the frame's beats, so the port stays not ready
    wait_cycles(60);
    begin
      bit [31:0] data;
      reg_read(16'h000C, data);
      if (data[1])
        fail($sformatf("PORT_STATUS %h: port 1 ready while its frame is held", data));
    end
    ready_hold_low[1] = 0;
    wait_ready();
    wait_cycles(100);
    single(4, e0);
    plan_verdict(e0 + 10, 0, 32'h1 << 4);
    single(5, e0);
    wait_settled();
    close_owed();
    wait_settled();
    final_checks();
  endtask

  task automatic test_tx_reset();
    longint e0;
    longint at;
    setup_sessions('1, 4'b0001, '1, 200);
    auto_verdicts = 1;

    // alone in mid-traffic, and a trigger right after
    random_traffic(1500);
    mid_frame(8'hFF);
    tx_reset_pulse(24);
    plan_trigger(core_edge + 1, trigger_word('1, 0));
    wait_cycles(4);
    wait_ready();
    close_owed();
    random_traffic(1500);
    wait_settled();
    close_owed();
    wait_settled();
    final_checks();
    auto_verdicts = 0;

    // the old commit must not release the next order
    single(0, e0);
    wait_edge(e0 + 15);
    tx_reset_pulse(24);
    wait_ready();
    expect_state(0, RELEASED);
    fire(32'h1, 0, at);
    wait_cycles(10);
    verdict(0, 32'h1, at);
    wait_cycles(10);
    single(0, e0);
    wait_settled();
    expect_outcome(0, OUTCOME_POISONED);
    close_owed();
    wait_settled();

    // at each phase of the first beat's crossing
    for (int step = 0; step < 12; step++) begin
      single(4, e0);
      plan_verdict(e0 + 6, 0, 32'h1 << 4);
      wait_edge(e0 + 3);
      @(negedge clk_core);
      tx_reset_pulse(24, 400 * step);
      wait_ready();
      wait_settled();
      expect_outcome(4, OUTCOME_ABANDONED);
    end

    // every port in mid-frame with three sessions queued behind it
    wait_ports_idle(8'hFF);
    wait_cycles(8);
    fire('1, 0, e0);
    wait_edge(e0 + 14);
    @(negedge clk_core);
    tx_reset_pulse(24);
    wait_ready();
    close_owed();
    wait_settled();
    for (int s = 0; s < 32; s++)
      expect_outcome(s, OUTCOME_ABANDONED);
    final_checks();
  endtask

  task automatic test_cfg_reset();
    bit [31:0] data;
    setup_sessions('1, 4'b0001, '1, 100);
    auto_verdicts = 1;
    weight_early = 80;
    weight_late = 10;
    fork
      random_traffic(5000);
    join_none
    wait_cycles(1500);
    cfg_reset_pulse(24);
    check_read(16'h0004, 32'h0, "SESSION_ENABLE after the clk_cfg reset");
    check_read(16'h0008, 32'd1024, "GUARD_TIME after the clk_cfg reset");
    check_read(16'h0000, 32'h4F46_4531, "BLOCK_ID");
    wait_cycles(300);
    reg_write(16'h0008, 100);
    reg_write(16'h0004, '1);
    wait_cycles(3500);
    wait_settled();
    close_owed();
    wait_settled();
    final_checks();
  endtask

  task automatic test_all_resets();
    setup_sessions('1, 4'b0011, '1, 300);
    auto_verdicts = 1;
    random_traffic($urandom_range(300, 3000));
    hold_back(core_edge, core_edge + 40);
    core_reset_pulse_all();
    wait_ready();
    reg_write(16'h0008, 300);
    reg_write(16'h0004, '1);
    random_traffic(2000);
    wait_settled();
    close_owed();
    wait_settled();
    final_checks();
  endtask

  task automatic core_reset_pulse_all();
    int gap_core = $urandom_range(0, 6);
    int gap_cfg = $urandom_range(0, 6);
    int gap_tx = $urandom_range(0, 6);
    for (int p = 0; p < 8; p++) begin
      closing_mode[p] = 1;
      closing_first[p].delete();
      closing_words[p].delete();
      frame_closing[p] = 1;
      model.port_ready[p] = 0;
    end
    all_resets_on();
    cfg_reset_on = 1;
    cfg_phase_free_until = core_edge + 4;
    status_mask_until = core_edge + 3;
    model.session_enable = 0;
    model.guard_time = 1024;
    wait_cycles(24);
    fork
      begin
        wait_cycles(gap_core);
        core_rst_n = 1;
        core_release_edge = core_edge + 1;
        model.drop_uncertain_until = core_release_edge + 4;
      end
      begin
        wait_cycles(gap_cfg);
        cfg_rst_n = 1;
        cfg_reset_on = 0;
        cfg_phase_free_until = core_edge + 12;
      end
      begin
        wait_cycles(gap_tx);
        tx_rst_n = 1;
      end
    join
    status_mask_until = core_edge + 2;
    for (int s = 0; s < 32; s++)
      plan_kind[s] = PLAN_NONE;
    for (int p = 0; p < 8; p++)
      beat_index[p] = 0;
  endtask

  task automatic test_axil();
    bit [31:0] enable_before;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [1:0] resp_write;
    bit [1:0] resp_read;
    longint e0;
    bit [15:0] unused [8] = '{16'h0018, 16'h003C, 16'h0050, 16'h00FC, 16'h0120, 16'h0300, 16'h4400, 16'hC000};
    setup_sessions(32'h0000_00F0, 4'b0001, '1, 1024);

    // read-only, unused and reset values
    reg_write(16'h0000, 32'h1234_5678);
    check_read(16'h0000, 32'h4F46_4531, "BLOCK_ID after a write");
    reg_write(16'h000C, 32'h0);
    check_read(16'h000C, 32'h0000_00FF, "PORT_STATUS after a write");
    foreach (unused[i]) begin
      reg_write(unused[i], $urandom);
      check_read(unused[i], 32'h0, "unused address");
    end

    // read-write registers
    for (int k = 0; k < 4; k++) begin
      bit [31:0] value = $urandom;
      reg_write(16'h0004, value);
      check_read(16'h0004, value, "SESSION_ENABLE");
      value = $urandom_range(0, 65535);
      reg_write(16'h0008, value);
      reg_read(16'h0008, data);
      if (data[15:0] != value[15:0])
        fail($sformatf("GUARD_TIME reads %h after %h", data, value));
    end
    for (int t = 0; t < 4; t++) begin
      bit [31:0] offsets = random_offsets();
      reg_write(16'h0100 + 16'(8 * t), offsets);
      reg_read(16'h0100 + 16'(8 * t), data);
      if ((data & 32'h7F7F_7F7F) != offsets)
        fail($sformatf("DESC_OFFSETS[%0d] reads %h after %h", t, data, offsets));
      reg_write(16'h0104 + 16'(8 * t), 16'($urandom));
      reg_read(16'h0104 + 16'(8 * t), data);
      if (data[15:0] != model.desc_length[t])
        fail($sformatf("DESC_LENGTH[%0d] reads %h", t, data));
    end
    for (int s = 0; s < 32; s++) begin
      reg_write(16'h0200 + 16'(8 * s), $urandom);
      reg_write(16'h0204 + 16'(8 * s), 16'($urandom));
      reg_write(16'h4000 + 16'(32 * s), $urandom);
      reg_write(16'h4004 + 16'(32 * s), $urandom);
    end
    for (int s = 0; s < 32; s++) begin
      check_session(s);
      check_read(16'h4000 + 16'(32 * s), model.word0[s][31:0], "session word 0 low");
      check_read(16'h4004 + 16'(32 * s), model.word0[s][63:32], "session word 0 high");
      for (int w = 1; w < 4; w++) begin
        bit [15:0] addr = 16'h4000 + 16'(32 * s + 8 * w + 4 * $urandom_range(0, 1));
        reg_read(addr, old_value);
        reg_write(addr, ~old_value);
        check_read(addr, old_value, "session record word after a write");
      end
    end

    // template halves: low half staged, high half writes the word, staging shared by every bank
    for (int k = 0; k < 16; k++) begin
      int p = $urandom_range(0, 7);
      int a = $urandom_range(0, 255);
      bit [15:0] addr = 16'h8000 + 16'(2048 * p + 8 * a);
      bit [31:0] low = $urandom;
      bit [31:0] high = $urandom;
      reg_write(addr, $urandom);
      reg_write(addr, low);
      if (k % 4 == 3) begin
        int q = $urandom_range(0, 7);
        addr = 16'h8000 + 16'(2048 * q + 8 * $urandom_range(0, 255));
      end
      reg_write(addr + 4, high);
      check_read(addr, low, "template low half");
      check_read(addr + 4, high, "template high half");
    end

    // write and read pending together: the write goes first
    fork
      axil_write(16'h0008, 32'd777, resp_write);
      axil_read(16'h0008, data, resp_read);
    join
    model.guard_time = 777;
    if (data[15:0] != 777 || resp_write != 0 || resp_read != 0)
      fail($sformatf("read beside a write returned %0d", data[15:0]));
    // the write's address comes three cycles late, so the read is pending alone and goes first
    enable_before = model.session_enable;
    fork
      axil_write(16'h0004, 32'h0000_00F0, resp_write, 3, 0, 2);
      axil_read(16'h0004, data, resp_read, 0, 3);
    join
    model.session_enable = 32'h0000_00F0;
    if (data != enable_before)
      fail($sformatf("read ahead of a later write of SESSION_ENABLE returned %h, expected %h", data, enable_before));
    reg_write(16'h0004, 32'h0000_00F0);
    reg_write(16'h0008, 32'd1024);
    for (int s = 4; s < 8; s++)
      load_template(s, 0);

    // counters
    fire(32'h0000_0F0F, 0, e0);
    fire(32'h0000_0000, 0, e0);
    verdict(0, 32'h0000_FF00, e0);
    wait_settled();
    check_read(16'h0010, model.drop_count, "DROP_COUNT");
    check_read(16'h0014, model.ignored_verdicts, "IGNORED_VERDICTS");

    // states held while the MAC stalls the port
    ready_hold_low[1] = 1;
    single(4, e0);
    wait_edge(e0 + 8);
    expect_state(4, WAITING);
    wait_edge(e0 + 70);
    expect_state(4, EXPIRED);
    verdict(0, 32'h1 << 4, e0);
    wait_cycles(4);
    expect_state(4, KILLED);
    ready_hold_low[1] = 0;
    wait_settled();
    ready_hold_low[1] = 1;
    fire(32'h3 << 4, 0, e0);
    plan_verdict(e0 + 10, 0, 32'h1 << 4);
    wait_edge(e0 + 30);
    expect_state(4, COMMITTED);
    expect_state(5, QUEUED);
    verdict(1, 32'h1 << 5, e0);
    wait_cycles(4);
    expect_state(5, KILLED);
    ready_hold_low[1] = 0;
    wait_settled();
    final_checks();
  endtask

  task automatic test_stress();
    setup_sessions(32'h00FF_00FF, 4'b1111, 32'h00FF_00FF, 400);
    for (int p = 0; p < 8; p++)
      ready_mode[p] = (p % 3 == 0) ? READY_HIGH : ((p % 3 == 1) ? READY_RANDOM : READY_BURST);
    auto_verdicts = 1;
    trigger_gap_max = 4;
    busy_pick_percent = 30;
    random_traffic(8000);
    wait_settled();
    close_owed();
    wait_settled();
    final_checks();
  endtask

  // SESSION_ENABLE bits and GUARD_TIME rewritten under traffic, with short guard times that end while
  // sessions are still triggered and owed verdicts
  task automatic reconfigure(int cycles);
    longint stop = core_edge + cycles;
    int round = 0;
    while (core_edge < stop) begin
      wait_cycles($urandom_range(120, 360));
      if (round % 4 == 3) begin
        reg_write(16'h0008, $urandom_range(60, 240));
        guard_writes++;
      end else begin
        bit [31:0] enable = model.session_enable;
        repeat ($urandom_range(1, 6))
          enable[$urandom_range(0, 31)] ^= 1'b1;
        if ($urandom_range(0, 3) == 0)
          enable = '1;
        reg_write(16'h0004, enable);
        enable_writes++;
      end
      round++;
    end
  endtask
  int enable_writes = 0;
  int guard_writes = 0;

  task automatic test_reconfig();
    setup_sessions('1, 4'b0101, '1, 120);
    for (int p = 0; p < 8; p++)
      ready_mode[p] = (p % 4 == 3) ? READY_RANDOM : READY_HIGH;
    auto_verdicts = 1;
    weight_early = 40;
    weight_near = 20;
    weight_late = 15;
    weight_guard = 15;
    trigger_gap_max = 5;
    busy_pick_percent = 20;
    fork
      random_traffic(14000);
      reconfigure(13000);
    join
    reg_write(16'h0004, '1);
    wait_settled();
    close_owed();
    wait_settled();
    final_checks();
    $display("SESSION_ENABLE writes %0d, GUARD_TIME writes %0d", enable_writes, guard_writes);
  endtask

  // Scan mode without shifting: every flip-flop runs on scan_clk, so the outputs change only at its rising
  // edges, however clk_core and clk_tx run, and a frame still flows from trigger to egress.
  bit      scan_run = 0;
  realtime scan_rise = -1.0;
  int      scan_beats = 0;
  bit      scan_last_seen = 0;

  always @(posedge scan_clk)
    scan_rise = $realtime;

  always @(eg_tvalid or eg_tdata or eg_tlast or eg_tuser or st_inflight or cfg_phase)
    if (scan_run && scan_mode && $realtime != scan_rise)
      fail($sformatf("outputs changed at %0.3f ns in scan mode, between scan_clk edges (last %0.3f ns)",
                     $realtime, scan_rise));

  // egress of port 0 sampled between scan_clk edges, against the frame that the model builds
  task automatic scan_sample();
    forever begin
      @(negedge scan_clk);
      if (eg_tvalid[0] === 1'b1 && !scan_last_seen) begin
        bit [63:0] expected = model.frame_word_of(0, scan_beats);
        if (eg_tdata[63:0] !== expected)
          fail($sformatf("scan mode beat %0d is %h, expected %h", scan_beats, eg_tdata[63:0], expected));
        if (eg_tlast[0] !== (scan_beats == 15) || eg_tuser[0] !== 1'b0)
          fail($sformatf("scan mode beat %0d eg_tlast %b eg_tuser %b", scan_beats, eg_tlast[0], eg_tuser[0]));
        scan_last_seen = eg_tlast[0];
        scan_beats++;
      end else if (eg_tvalid[0] === 1'b1 || eg_tvalid[7:1] !== 7'h00) begin
        fail($sformatf("scan mode eg_tvalid %b after the frame", eg_tvalid));
      end
    end
  endtask

  task automatic test_scan_mode();
    logic [255:0] trigger;
    setup_sessions(32'h1, 4'b0001, 32'h1, 64);
    wait_cycles(50);
    scan_run = 1;
    status_check_on = 0;
    @(negedge clk_core);
    trig_valid = 0;
    vd_valid = 0;
    scan_mode = 1;
    fork
      forever begin
        #5.0 scan_clk = 1;
        #5.0 scan_clk = 0;
      end
      scan_sample();
    join_none
    repeat (4) @(negedge scan_clk);
    trigger = trigger_word(32'h1, 0);
    model.accept(0, trigger, core_edge, 1);
    trig_data = trigger;
    trig_valid = 1;
    @(negedge scan_clk);
    trig_valid = 0;
    repeat (6) @(negedge scan_clk);
    vd_mask = 32'h1;
    vd_kill = 0;
    vd_valid = 1;
    @(negedge scan_clk);
    vd_valid = 0;
    repeat (80) @(negedge scan_clk);
    if (scan_beats != 16)
      fail($sformatf("scan mode frame had %0d beats", scan_beats));
  endtask

  // run and verdict
  initial begin
    model = new();
    for (int p = 0; p < 8; p++)
      ready_mode[p] = READY_HIGH;
    for (int s = 0; s < 32; s++) begin
      accepted_edge[s] = -1;
      frame_end_edge[s] = -1;
    end
    power_up();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "races":      test_races();
      "order":      test_order();
      "core_reset": test_core_reset();
      "tx_reset":   test_tx_reset();
      "cfg_reset":  test_cfg_reset();
      "all_resets": test_all_resets();
      "axil":       test_axil();
      "stress":     test_stress();
      "scan_mode":  test_scan_mode();
      "reconfig":   test_reconfig();
      default:      fail($sformatf("no test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (model.errors != 0)
      fail($sformatf("model: %s", model.last_error));
    $display("frames %0d, poisoned %0d, closed by a reset %0d, acceptances %0d", frames_seen, frames_poisoned,
             frames_closed, accept_count);
    $display("triggers told by the status, accepted and dropped: at a frame's release %0d %0d, at a skip's %0d %0d, at a guard end %0d %0d, at an enable write %0d %0d",
             model.races_accepted[0], model.races_dropped[0], model.races_accepted[1], model.races_dropped[1],
             model.races_accepted[2], model.races_dropped[2], model.races_accepted[3], model.races_dropped[3]);
    $display("nearest to the release bounds: accepted %0d edges after the FIFO had room for beat 15, dropped %0d edges before the release at the latest (%0d before its presentation allows)",
             model.closest_accept, model.closest_bound, model.closest_drop);
    $display("verdicts counted by the status %0d, guard windows lost to a second GUARD_TIME write %0d, frames told apart after beat 0 %0d",
             model.counts_resolved, model.guard_windows_lost, alternatives_taken);
    $display("commits near the expiry of a frame queued behind another: %0d decided by the egress bounds, %0d either way",
             model.expiry_decided, model.expiry_either);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    int limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us in test %s", limit_us, test_name);
    $finish;
  end

endmodule
