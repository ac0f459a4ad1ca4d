// ============================================================================
// shp_tb_runs.svh
// Runs of the top-level testbench, one task each
// ============================================================================

  // ==========================================================================
  // Helpers of the runs
  // ==========================================================================

  shp_ring_op check_ops [$];

  function automatic void post_check(int hop, bit [15:0] address);
    check_ops.push_back(u_ring.post_read(hop, address));
  endfunction

  // Waits for the posted reads and compares each with the model
  task automatic finish_checks();
    bit [63:0] value;
    bit [63:0] mask;
    u_ring.flush();
    foreach (check_ops[i]) begin
      if (!check_ops[i].accepted)
        fail($sformatf("ring read hop %0d address %04h was not accepted", check_ops[i].hop, check_ops[i].address));
      else begin
        model.ring_expect(check_ops[i].hop, check_ops[i].address, tod_now, value, mask);
        if ((check_ops[i].read_data & mask) != (value & mask))
          fail($sformatf("ring read hop %0d address %04h gave %016h, expected %016h under mask %016h",
                         check_ops[i].hop, check_ops[i].address, check_ops[i].read_data, value, mask));
      end
    end
    check_ops.delete();
  endtask

  task automatic wait_first_word(shp_ring_op op);
    while (op.state == RING_SEND_ACCESS && !op.done)
      @(posedge clk_ring);
  endtask

  task automatic ring_reset(real length_ns);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  // While the PTP domain is held, time_ns stands still, so the schedule and
  // the selections may lag the time of day by the hold and the 100 ns of
  // the first capture after it.
  longint normal_gate_lag;
  longint normal_decision;

  task automatic ptp_reset(real length_ns);
    model.gate_lag_ns = normal_gate_lag + longint'(length_ns) + 200;
    model.decision_ns = normal_decision + longint'(length_ns) + 200;
    rst_ptp_n = 1'b0;
    #(length_ns);
    rst_ptp_n = 1'b1;
    fork
      begin
        #(length_ns + 600.0);
        model.gate_lag_ns = normal_gate_lag;
        model.decision_ns = normal_decision;
      end
    join_none
  endtask

  task automatic check_throughput(string what);
    $display("INFO %s: worst done to grant %0d cycles (port %0d) over %0d samples, worst grant interval %0d cycles (port %0d) over %0d samples",
             what, worst_done_to_grant, worst_done_port, latency_samples, worst_interval, worst_interval_port, interval_samples);
    if (latency_samples == 0 || interval_samples == 0)
      fail($sformatf("%s: no done-to-grant or grant interval was measured", what));
    if (worst_done_to_grant > DONE_TO_GRANT)
      fail($sformatf("%s: a grant of port %0d came %0d cycles after its transmit-done, over %0d, and %0d grants in all came late",
                     what, worst_done_port, worst_done_to_grant, DONE_TO_GRANT, late_grants));
    if (worst_interval > GRANT_INTERVAL)
      fail($sformatf("%s: grants of port %0d came %0d cycles apart, over %0d", what, worst_interval_port, worst_interval, GRANT_INTERVAL));
  endtask

  // Longest run of done reports in consecutive cycles
  int done_run;
  int done_run_longest;

  initial begin
    done_run         = 0;
    done_run_longest = 0;
  end

  always @(posedge clk_core) begin
    if (mac_done_valid === 1'b1) begin
      done_run++;
      if (done_run > done_run_longest)
        done_run_longest = done_run;
    end else
      done_run = 0;
  end

  // ==========================================================================
  // workload: all 16 ports sustained with minimum frames, in phase
  // ==========================================================================

  task automatic run_workload();
    longint refusals_before;
    longint longest_access;
    watchdog_ns = 300000.0;
    power_on(64'h0000_0006_1234_5000);
    configure_streams(1);
    configure_classes(1);
    start_sustained(1, '1, 64);
    wait_cycles(200 + 3 * wire_cycles(64));
    start_measuring('1);
    done_run_longest = 0;
    wait_cycles(10 * wire_cycles(64));

    // Ring writes and read-backs of every memory under load
    refusals_before = u_ring.refusals;
    for (int hop = 1; hop <= 4; hop++) begin
      int port;
      port = 4 * (hop - 1);
      void'(u_ring.post_write(hop, stream_address(port + 1, 100), stream_word(333, 1234, 77, 6)));
      void'(u_ring.post_write(hop, class_address(port + 2, 6, 1), class_word(4608, 321, 654)));
      void'(u_ring.post_write(hop, gate_address(port + 3, 1, 17), {32'd0, 8'h5a, 24'h0012ab}));
      void'(u_ring.post_write(hop, register_address(port + 3, REG_CLASS_CFG + 6), {32'd0, 16'd77, 16'd1234}));
    end
    void'(u_ring.post_write(0, counter_address(5, 7, 0), 64'h0000_1234_5678_9abc));
    u_ring.flush();
    for (int hop = 1; hop <= 4; hop++) begin
      int port;
      port = 4 * (hop - 1);
      post_check(hop, stream_address(port + 1, 100));
      post_check(hop, class_address(port + 2, 6, 1));
      post_check(hop, gate_address(port + 3, 1, 17));
      post_check(hop, register_address(port + 3, REG_CLASS_CFG + 6));
    end
    post_check(0, counter_address(5, 7, 0));
    longest_access = 0;
    foreach (check_ops[i])
      if (check_ops[i].done_cycle - check_ops[i].posted_cycle > longest_access)
        longest_access = check_ops[i].done_cycle - check_ops[i].posted_cycle;
    finish_checks();
    if (u_ring.refusals != refusals_before)
      fail($sformatf("%0d ring accesses were refused under load", u_ring.refusals - refusals_before));
    check_sweep_age(8);

    wait_cycles(12 * wire_cycles(64));
    u_qm.stop_feeds();
    measuring = 0;
    check_throughput("workload");
    if (done_run_longest < PORTS)
      fail($sformatf("the done reports never came %0d in consecutive cycles (longest run %0d)", PORTS, done_run_longest));
    $display("FIGURE done_to_grant_cycles %0d", worst_done_to_grant);
    $display("FIGURE grant_interval_cycles %0d", worst_interval);

    drain(40000.0, "workload");
    wait_cycles(100);

    // Frame counters of every port and class in use, octet counters of one
    // port in each partition
    for (int p = 0; p < PORTS; p++) begin
      u_ring.check(0, counter_address(p, 0, 0));
      u_ring.check(0, counter_address(p, 1, 0));
      if (p % 4 == p / 4) begin
        u_ring.check(0, counter_address(p, 0, 1));
        u_ring.check(0, counter_address(p, 1, 1));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      post_check(hop_of(p), register_address(p, REG_PORT_STATUS));
      post_check(hop_of(p), register_address(p, REG_DROPS));
    end
    finish_checks();
  endtask

  // Idle stream words of one port's bank read under load. The sweep must
  // have refilled each within 4,096 cycles, however busy the bank is.
  task automatic check_sweep_age(int port);
    bit [63:0] word;
    longint    age;
    longint    oldest;
    oldest = 0;
    for (int i = 0; i < 32; i++) begin
      u_ring.read(hop_of(port), stream_address(port + i % 2, 64 + (29 * i) % 64), word);
      age = tod_now - model.update_tod(word[44:29], tod_now);
      if (age > oldest)
        oldest = age;
    end
    if (oldest > longint'(4096 * period_ns) + 1500)
      fail($sformatf("an idle stream word of ports %0d and %0d was last refilled %0d ns before its read",
                     port, port + 1, oldest));
    $display("INFO idle stream words of ports %0d and %0d refilled at most %0d ns before their reads",
             port, port + 1, oldest);
  endtask

  // ==========================================================================
  // isolation: one port closed for a long gate interval, drops and discards
  // ==========================================================================

  task automatic run_isolation();
    int lengths [12] = '{64, 200, 600, 64, 300, 128, 200, 64, 100, 64, 150, 64};
    int waited;
    watchdog_ns = 300000.0;
    power_on(64'h0000_0006_2000_0000);
    configure_streams(2);
    configure_classes(2);
    configure_gates(2, 0, tod_now + 8000);
    start_sustained(2, 16'hfffe, 64);
    wait_cycles(200 + 3 * wire_cycles(64));
    start_measuring(16'hfffe);

    // Discards go at once although the gates are closed, then port 0 fills
    u_qm.push(0, 4, 1500);
    u_qm.push(0, 4, 100, 7);
    waited = 0;
    while (u_qm.discard_grants[0] < 2 && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    if (u_qm.discard_grants[0] != 2)
      fail($sformatf("port 0 gave %0d of its 2 discard grants in 300 cycles", u_qm.discard_grants[0]));
    for (int i = 0; i < model.candidates; i++)
      u_qm.push(0, 3, lengths[i]);
    waited = 0;
    while ((u_qm.queued(0) != 0 || u_qm.holding) && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    if (u_qm.ungranted[0] != model.candidates)
      fail($sformatf("port 0 holds %0d ungranted descriptors, expected %0d", u_qm.ungranted[0], model.candidates));
    u_qm.push(0, 6, 64, -1, 1);
    wait_cycles(40);
    if (model.ports[0].drop_full != 1)
      fail("the descriptor to the full port 0 was not dropped by the model");
    u_mac.spurious(0, 64);
    wait_cycles(20);
    post_check(hop_of(0), register_address(0, REG_DROPS));
    finish_checks();
    check_status(0);

    // The port opens after 12 us and drains in its 16 us windows
    waited = 0;
    while ((model.ports[0].candidates.size() != 0 || model.ports[0].outstanding.size() != 0) && waited < 80) begin
      #(1000.0);
      waited++;
    end
    if (model.ports[0].candidates.size() != 0 || model.ports[0].outstanding.size() != 0)
      fail("port 0 did not drain in its open windows");
    measuring = 0;
    check_throughput("isolation, ports 1 to 15");
    u_qm.stop_feeds();
    drain(40000.0, "isolation");
    u_ring.write(hop_of(0), register_address(0, REG_DROPS), 64'd0);
    post_check(hop_of(0), register_address(0, REG_DROPS));
    finish_checks();
    check_port_rotation();
  endtask

  // Local ports of each partition in the order of their grants
  int rotation [4][$];
  bit rotation_on;

  initial
    rotation_on = 0;

  always @(posedge clk_core)
    if (rotation_on && qm_grant_valid === 1'b1 && qm_grant_ready === 1'b1)
      rotation[qm_grant_data[13:12]].push_back(qm_grant_data[11:10]);

  // Every port holds discards of its own streams while the queue manager
  // takes one grant in every 16 to 19 cycles, so the ports of a partition
  // wait together and each has judged its next discard long before its turn.
  // Round robin must then grant them in turn, passing over only the ports
  // that have no discard left. A partition's first seven grants may have
  // been chosen while its discards were still arriving, so its order is
  // judged from the eighth grant on.
  localparam int ROTATION_SETTLED = 7;

  task automatic check_port_rotation();
    int left [4];
    int expected;
    int waited;
    int total;
    foreach (rotation[k])
      rotation[k].delete();
    live_on            = 0;
    u_qm.ready_percent = 0;
    wait_cycles(4);
    rotation_on = 1;
    for (int i = 0; i < model.candidates; i++)
      for (int p = 0; p < PORTS; p++)
        u_qm.push(p, 60 + i, 64, 7);
    waited = 0;
    while ((u_qm.queued_all() != 0 || u_qm.holding) && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(200);

    waited = 0;
    do begin
      total = 0;
      foreach (u_qm.ungranted[p])
        total += u_qm.ungranted[p];
      u_qm.ready_percent = 100;
      wait_cycles(1);
      u_qm.ready_percent = 0;
      wait_cycles(15 + $urandom_range(3));
      waited++;
    end while (total != 0 && waited < 200);
    rotation_on        = 0;
    u_qm.ready_percent = 100;
    live_on            = 1;
    if (total != 0)
      fail($sformatf("%0d discards of the rotation check were not granted", total));

    for (int k = 0; k < 4; k++) begin
      if (rotation[k].size() != 4 * model.candidates) begin
        fail($sformatf("partition %0d gave %0d discard grants in the rotation check, expected %0d",
                       k, rotation[k].size(), 4 * model.candidates));
        continue;
      end
      foreach (left[q])
        left[q] = model.candidates;
      for (int i = 0; i + 1 < rotation[k].size(); i++) begin
        left[rotation[k][i]]--;
        if (i + 1 < ROTATION_SETTLED)
          continue;
        expected = rotation[k][i];
        for (int step = 1; step <= 4; step++)
          if (left[(rotation[k][i] + step) % 4] != 0) begin
            expected = (rotation[k][i] + step) % 4;
            break;
          end
        if (rotation[k][i + 1] != expected)
          fail($sformatf("partition %0d granted port %0d after port %0d, round robin gives port %0d (grant %0d)",
                         k, 4 * k + rotation[k][i + 1], 4 * k + rotation[k][i], 4 * k + expected, i + 2));
      end
    end
  endtask

  // The odd ports but ports 5 and 9 hold frames of classes 0 and 2 at all times,
  // with quanta of 252 and 84 octets (three minimum frames and one), so the
  // deficits give class 0 three quarters of their frames in each partition.
  // The even ports stay idle.
  task automatic check_shares();
    int first;
    int second;
    real share;
    for (int part = 0; part < 4; part++) begin
      first  = 0;
      second = 0;
      for (int p = 4 * part + 1; p < 4 * part + 4; p += 2) begin
        if (p == 5 || p == 9)
          continue;
        first  += model.class_grants[p][0];
        second += model.class_grants[p][2];
      end
      share = first + second == 0 ? 0.0 : real'(first) / real'(first + second);
      $display("INFO partition %0d: class 0 took %0d and class 2 %0d of the frames", part, first, second);
      if (share < 0.68 || share > 0.82)
        fail($sformatf("partition %0d: class 0 took %0.2f of the frames, the quanta give 0.75", part, share));
    end
  endtask

  // ==========================================================================
  // order: several frames of one stream, order and bucket conformance
  // ==========================================================================

  task automatic run_order();
    int ports [8] = '{0, 2, 4, 6, 8, 10, 13, 14};
    bit [63:0] word;
    watchdog_ns = 300000.0;
    power_on(64'h0000_0006_3000_0000);
    configure_streams(3);

    // The queue manager takes grants on seven cycles in ten, so a grant must
    // stay on the port unchanged until it is taken.
    u_qm.ready_percent = 70;
    foreach (ports[i]) begin
      u_qm.push(ports[i], 10, 1500);
      u_qm.push(ports[i], 11, 1500);
      u_qm.push(ports[i], 12, 300);
      u_qm.push(ports[i], 10, 64);
      u_qm.push(ports[i], 11, 1500);
      u_qm.push(ports[i], 12, 64);
      u_qm.push(ports[i], 12, 1000);
      u_qm.push(ports[i], 12, 64);
      u_qm.push(ports[i], 12, 500);
    end
    drain(80000.0, "order");
    wait_cycles(200);
    foreach (ports[i])
      for (int stream = 11; stream <= 12; stream++) begin
        u_ring.read(hop_of(ports[i]), stream_address(ports[i], stream), word);
        model.check_stream_level(ports[i], stream, word, tod_now);
      end
  endtask

  // ==========================================================================
  // window: a long frame ahead of a short one near a gate close
  // ==========================================================================

  localparam bit [PORTS-1:0] JUDGED = 16'b1111_1011_1101_1111;

  // The odd ports hold two streams of classes 0 and 2, the even ports and
  // port 9 two streams of each of two classes with random lengths. Each port
  // is held closed, with GATE_ENABLE set and no list, until its candidates
  // are in, so its deficits start from a known state, and the selection of
  // every grant is judged from then on.
  task automatic start_judged(bit [PORTS-1:0] ports);
    int waited;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0000_0101));
    u_ring.flush();
    for (int p = 0; p < PORTS; p++)
      if (ports[p] && p % 2 == 1 && p != 9) begin
        u_qm.feed(p, 5, 64, (model.candidates + 1) / 2);
        u_qm.feed(p, 6, 64, (model.candidates + 1) / 2);
      end else if (ports[p])
        for (int stream = 5; stream <= 8; stream++)
          u_qm.feed(p, stream, 0, (model.candidates + 3) / 4);
    u_qm.feeding = 1;
    waited = 0;
    while (waited < 400) begin
      bit filling;
      filling = 0;
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && u_qm.ungranted[p] != model.candidates)
          filling = 1;
      if (!filling)
        break;
      wait_cycles(1);
      waited++;
    end
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        if (u_qm.frame_grants[p] != 0 || u_qm.ungranted[p] != model.candidates)
          fail($sformatf("port %0d holds %0d candidates and gave %0d grants with its gates closed",
                         p, u_qm.ungranted[p], u_qm.frame_grants[p]));
        deficit_judged[p] = 1;
        void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0000_0100));
      end
    u_ring.flush();
  endtask

  task automatic run_window();
    longint base;
    watchdog_ns = 300000.0;
    power_on(64'h0000_0006_4000_0000);
    configure_streams(4);
    configure_classes(4);
    start_judged(JUDGED);
    base = tod_now + 8000;
    configure_gates(4, 5, base);

    // Port 10 sends minimum frames of class 2, open 6 us in every 8 us, with
    // a 3 us lead. After a done the frame behind the one retired ends within
    // the lead, so the lead sets the start of the window.
    set_grant_lead(10, 3000);
    configure_gates(4, 10, base);
    u_qm.feed(10, 5, 64, model.candidates);

    // Class 1 is open from base to base + 10 us in every 16 us, class 0
    // always. The short frame would fit before the close on an idle wire,
    // but not behind the long frame, which ends near base + 8.8 us.
    wait_until_ns(base + 500);
    u_qm.push(5, 1, 1000);
    wait_until_ns(base + 3000);
    u_qm.push(5, 2, 300);
    wait_until_ns(base + 15000);
    if (u_qm.frame_grants[5] != 1)
      fail("the class 1 frame was granted behind the long frame although it cannot end before its gate closes");
    wait_until_ns(base + 18000);
    if (u_qm.frame_grants[5] != 2)
      fail("the class 1 frame was not granted in its next window");

    // With a 2 us lead the next minimum frame misses the close at base + 26 us
    set_grant_lead(5, 2000);
    wait_until_ns(base + 24000);
    u_qm.push(5, 2, 64);
    wait_until_ns(base + 31000);
    if (u_qm.frame_grants[5] != 2)
      fail("a frame was granted although GRANT_LEAD leaves it no room before the close");
    wait_until_ns(base + 34000);
    if (u_qm.frame_grants[5] != 3)
      fail("the minimum frame was not granted in the window after GRANT_LEAD held it");
    u_qm.stop_feeds();
    check_shares();
    $display("INFO %0d grants judged against the deficits", judged_grants);
    if (judged_grants < 100)
      fail($sformatf("only %0d grants were judged against the deficits", judged_grants));
    drain(40000.0, "window");
    check_status(5);
    check_busy_after_done();
    check_done_near_close();
    check_busy_near_close();
  endtask

  // Local port 3 of every partition sends a long frame and a shorter one
  // behind it. At the done of the first, busy_until becomes time_ns plus the
  // wire time of the second, and at the done of the second time_ns alone
  // (Interface and Register Manual, section 5.3). time_ns takes the time of
  // day every fourth PTP cycle, so both values read from PORT_STATUS, less
  // the wire time, must have the same phase modulo 32 ns. The second length
  // is even, so a wrong lowest bit of its wire time in octets shows as 8 ns.
  localparam int BUSY_FIRST  = 1500;
  localparam int BUSY_SECOND = 1000;

  task automatic check_busy_after_done();
    shp_ring_op behind [4];
    shp_ring_op quiet [4];
    longint     done_ns [4];
    bit         both_seen [4];
    bit [31:0]  start;
    bit [31:0]  last_done;
    int         port;
    int         waited;
    bit         busy;

    for (int k = 0; k < 4; k++) begin
      port         = 4 * k + 3;
      done_ns[k]   = -1;
      both_seen[k] = 0;
      void'(u_ring.post_write(hop_of(port), stream_address(port, 90), stream_word(4000, 16384, 250, 0)));
    end
    u_ring.flush();
    for (int k = 0; k < 4; k++) begin
      u_qm.push(4 * k + 3, 90, BUSY_FIRST);
      u_qm.push(4 * k + 3, 90, BUSY_SECOND);
    end

    // First dones
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      busy = 0;
      for (int k = 0; k < 4; k++) begin
        port = 4 * k + 3;
        if (model.ports[port].outstanding.size() == 2)
          both_seen[k] = 1;
        else if (both_seen[k] && done_ns[k] < 0 && model.ports[port].outstanding.size() == 1)
          done_ns[k] = tod_now;
        if (done_ns[k] < 0)
          busy = 1;
      end
    end while (busy && waited < 3000);
    if (busy) begin
      fail("local port 3 of a partition never had its first frame done with the second outstanding");
      return;
    end
    wait_cycles(40);
    for (int k = 0; k < 4; k++)
      behind[k] = u_ring.post_read(hop_of(4 * k + 3), register_address(4 * k + 3, REG_PORT_STATUS));
    u_ring.flush();

    // Second dones
    drain(20000.0, "busy-until after a done");
    wait_cycles(40);
    for (int k = 0; k < 4; k++)
      quiet[k] = u_ring.post_read(hop_of(4 * k + 3), register_address(4 * k + 3, REG_PORT_STATUS));
    u_ring.flush();

    for (int k = 0; k < 4; k++) begin
      port = 4 * k + 3;
      if (!behind[k].accepted || !quiet[k].accepted) begin
        fail($sformatf("port %0d PORT_STATUS was not read after its dones", port));
        continue;
      end
      if (behind[k].read_data[1:0] != 2'd1) begin
        fail($sformatf("port %0d PORT_STATUS shows %0d frames outstanding after its first done, expected 1",
                       port, behind[k].read_data[1:0]));
        continue;
      end
      start = behind[k].read_data[47:16] - 32'(wire_ns(BUSY_SECOND));
      last_done = quiet[k].read_data[47:16];
      if ((start - last_done) % 32 != 0 || signed'(start - 32'(done_ns[k])) > 50
          || signed'(32'(done_ns[k]) - start) > model.gate_lag_ns)
        fail($sformatf("port %0d busy_until reads %0d after a done with a %0d-octet frame behind, which gives time_ns %0d at the done (reported at %0d), and %0d after the last done",
                       port, behind[k].read_data[47:16], BUSY_SECOND, start, 32'(done_ns[k]), last_done));
      else
        $display("INFO port %0d: time_ns %0d at the done with a frame behind (reported at %0d), %0d at the last done",
                 port, start, 32'(done_ns[k]), last_done);
    end
  endtask

  // Port 10 changes to a list whose entry 0 opens classes 0 and 1 and whose
  // entry 1 keeps class 1 open alone. A 766-octet frame of class 1 goes out
  // at the start of entry 0 with a 112-octet frame held behind it. A class 0
  // frame then arrives, sized so that behind the held frame it would end 3
  // to 11 ns after class 0 closes. The MAC reports the done in the first
  // cycle after the long frame ends and starts the held frame at once,
  // while time_ns lags that start by up to 76 ns, so the class 0 frame must
  // wait for the next entry 0 (Interface and Register Manual, section 5.3).
  localparam int     DONE_CASE_PORT    = 10;
  localparam int     DONE_CASE_FIRST   = 766;
  localparam int     DONE_CASE_HELD    = 112;
  localparam longint DONE_CASE_OPEN_NS = 10050;
  localparam longint DONE_CASE_SHUT_NS = 1024;
  localparam real    DONE_CASE_OVER_NS = 3.0;

  task automatic check_done_near_close();
    int     port;
    int     granted_before;
    int     length;
    longint base;
    longint close_ns;
    longint granted_ns;
    real    held_start;
    real    over_ns;

    port = DONE_CASE_PORT;
    set_grant_lead(port, 256);
    void'(u_ring.post_write(hop_of(port), stream_address(port, 40), stream_word(4000, 16384, 250, 1)));
    void'(u_ring.post_write(hop_of(port), stream_address(port, 41), stream_word(4000, 16384, 250, 0)));
    u_ring.flush();
    base = tod_now + 5000;
    configure_gates(8'h14, port, base);
    close_ns = base + DONE_CASE_OPEN_NS;

    // Long frame and the frame held behind it
    wait_until_ns(base + 100);
    granted_before = u_qm.frame_grants[port];
    u_qm.push(port, 40, DONE_CASE_FIRST);
    u_qm.push(port, 40, DONE_CASE_HELD);
    while (u_qm.frame_grants[port] < granted_before + 2 && tod_now < base + 3000)
      @(posedge clk_core);
    if (u_qm.frame_grants[port] < granted_before + 2 || !u_mac.busy[port]) begin
      fail($sformatf("done near a close: port %0d did not put its %0d-octet frame on the wire with the %0d-octet one granted behind it",
                     port, DONE_CASE_FIRST, DONE_CASE_HELD));
      return;
    end
    held_start = u_mac.start_real[port] + wire_cycles(DONE_CASE_FIRST) * period_ns + tod_offset();

    // Class 0 frame that ends just past the close behind the held frame
    length  = int'($ceil((real'(close_ns) + DONE_CASE_OVER_NS - held_start - real'(wire_ns(DONE_CASE_HELD))) / 8.0)) - 20;
    over_ns = held_start + real'(wire_ns(DONE_CASE_HELD) + wire_ns(length)) - real'(close_ns);
    $display("INFO done near a close: port %0d starts its held frame at %0.1f ns, and a %0d-octet class 0 frame behind it would end %0.1f ns after the close at %0d ns",
             port, held_start, length, over_ns, close_ns);
    if (length < 64 || length > 1500) begin
      fail($sformatf("done near a close: the long frame started at %0.1f ns, too far from the close at %0d ns for the case",
                     u_mac.start_real[port] + tod_offset(), close_ns));
      return;
    end
    granted_before = u_qm.frame_grants[port];
    u_qm.push(port, 41, length);
    wait_until_ns(close_ns);
    if (u_qm.frame_grants[port] != granted_before)
      fail($sformatf("done near a close: port %0d granted a %0d-octet class 0 frame at %0d ns that ends %0.1f ns after its gate closes at %0d ns behind the held frame",
                     port, length, u_qm.frame_grant_ns[port][granted_before], over_ns, close_ns));
    else begin
      wait_grant(port, granted_before, close_ns + DONE_CASE_SHUT_NS + 2000, granted_ns);
      if (granted_ns < 0)
        fail($sformatf("done near a close: port %0d did not grant the held class 0 frame in the next entry 0 from %0d ns",
                       port, close_ns + DONE_CASE_SHUT_NS));
    end
    drain(20000.0, "done near a close");
  endtask

  // Port 1 changes to a list that keeps class 0 open for 6,304 ns and then
  // closed for 1,024 ns. In each window a frame goes out with a second one
  // granted behind it, and at the done of the first a third frame is pushed,
  // sized from busy_until to end 104 to 128 ns before the close in the first
  // window and 136 to 160 ns before it in the second. The busy term holds
  // 132 ns (Interface and Register Manual, section 5.3), so the third frame
  // of the first window must wait for the next one, and that of the second
  // must be granted before its close. The time term leaves room for both
  // until the frame on the wire is nearly out, and after its done it holds
  // the first back on its own.
  localparam int     BUSY_CASE_PORT      = 1;
  localparam int     BUSY_CASE_STREAM    = 40;
  localparam int     BUSY_CASE_LEAD      = 256;
  localparam int     BUSY_CASE_AHEAD     = 250;
  localparam int     BUSY_CASE_BEHIND    = 300;
  localparam longint BUSY_CASE_OPEN_NS   = 6304;
  localparam longint BUSY_CASE_SHUT_NS   = 1024;
  localparam longint BUSY_CASE_NEED_NS   = 132;
  localparam longint BUSY_CASE_SETTLE_NS = 1000;

  // Spare before the close of the held frame and of the granted one. Each
  // lies within 32 ns of the busy term's 132 ns, and the held frame's length
  // has bit 2 set while the granted one's has it clear, so a need that is
  // 32 ns off on bit 5 of the wire time, either way, changes an outcome.
  localparam longint BUSY_CASE_SPARE_NS [2] = '{116, 148};
  localparam bit     BUSY_CASE_BIT2     [2] = '{1'b1, 1'b0};

  function automatic longint busy_from_status(bit [63:0] status);
    return tod_now + longint'(signed'(status[47:16] - 32'(tod_now)));
  endfunction

  // busy_until at the done ahead is time_ns, which moves in steps of 32 ns,
  // plus the wire time of the frame behind. Its length is chosen so that
  // the room left after 160 ns of overhead is 16 ns past a multiple of
  // 32 ns, which gives each kind of frame a length of its own bit 2 within
  // 12 ns of its spare.
  function automatic int busy_case_behind(longint close_ns, longint phase);
    for (int extra = 0; extra < 4; extra++)
      if ((close_ns - phase - wire_ns(BUSY_CASE_BEHIND + extra) - 160) % 32 == 16)
        return BUSY_CASE_BEHIND + extra;
    return BUSY_CASE_BEHIND;
  endfunction

  function automatic int busy_case_length(longint room_ns, int kind);
    int     best;
    longint best_offset;
    longint offset;
    best        = 0;
    best_offset = 13;
    for (int length = 64; length <= 1500; length++) begin
      offset = room_ns - wire_ns(length) - BUSY_CASE_SPARE_NS[kind];
      if (offset < 0)
        offset = -offset;
      if (length[2] == BUSY_CASE_BIT2[kind] && offset < best_offset) begin
        best        = length;
        best_offset = offset;
      end
    end
    return best;
  endfunction

  // One window, from the grant of the frame ahead. Returns the grant count
  // before the third frame, or -1 when the case could not be placed, and
  // the third frame's length.
  task automatic busy_case_window(int kind, longint close_ns, longint phase, output int granted_before, output int length);
    bit [63:0] status;
    longint    busy;
    longint    latest_ns;
    longint    pushed_ns;
    longint    granted_ns;
    int        port;
    int        behind;
    int        behind_before;
    string     what;

    port           = BUSY_CASE_PORT;
    what           = kind == 0 ? "held" : "granted";
    granted_before = -1;
    length         = 0;

    // Frame behind the one on the wire
    behind        = busy_case_behind(close_ns, phase);
    behind_before = u_qm.frame_grants[port];
    u_qm.push(port, BUSY_CASE_STREAM, behind);
    wait_grant(port, behind_before, close_ns, granted_ns);
    if (granted_ns < 0 || model.ports[port].outstanding.size() != 2) begin
      fail($sformatf("busy term near a close: port %0d did not grant its %0d-octet frame behind the one on its wire",
                     port, behind));
      return;
    end

    // busy_until after the done ahead
    while (model.ports[port].outstanding.size() == 2 && tod_now < close_ns)
      @(posedge clk_core);
    u_ring.read(hop_of(port), register_address(port, REG_PORT_STATUS), status);
    busy = busy_from_status(status);
    if (status[1:0] != 2'd1) begin
      fail($sformatf("busy term near a close: port %0d PORT_STATUS shows %0d frames outstanding after the done ahead, expected 1",
                     port, status[1:0]));
      return;
    end

    // Third frame, judged while busy_until binds
    length    = busy_case_length(close_ns - busy, kind);
    latest_ns = close_ns - BUSY_CASE_LEAD - model.judge_margin(0) - wire_ns(length) - BUSY_CASE_SETTLE_NS;
    if (length == 0 || tod_now > latest_ns) begin
      fail($sformatf("busy term near a close: port %0d reads busy_until %0d ns at %0d ns with its close at %0d ns, which leaves no %s case",
                     port, busy, tod_now, close_ns, what));
      return;
    end
    granted_before = u_qm.frame_grants[port];
    u_qm.push(port, BUSY_CASE_STREAM, length);
    pushed_ns = tod_now;
    $display("INFO busy term near a close: port %0d, busy_until %0d ns, a %0d-octet frame (%0d ns) behind it ends %0d ns before the close at %0d ns, pushed %0d ns before the time term stops it",
             port, busy, length, wire_ns(length), close_ns - busy - wire_ns(length), close_ns,
             latest_ns + BUSY_CASE_SETTLE_NS - pushed_ns);

    // busy_until holds until the frame behind is done, or takes the third
    u_ring.read(hop_of(port), register_address(port, REG_PORT_STATUS), status);
    if (status[1:0] == 2'd0 || busy_from_status(status) != busy + (status[1:0] == 2'd2 ? wire_ns(length) : 0))
      fail($sformatf("busy term near a close: port %0d PORT_STATUS reads %0d frames outstanding and busy_until %0d ns after the push, expected %0d ns",
                     port, status[1:0], busy_from_status(status), busy));

    if (kind == 0) begin
      wait_until_ns(close_ns);
      if (u_qm.frame_grants[port] != granted_before)
        fail($sformatf("busy term near a close: port %0d granted a %0d-octet frame at %0d ns that ends %0d ns before its gate closes at %0d ns behind busy_until %0d ns, less than the %0d ns of the busy term",
                       port, length, u_qm.frame_grant_ns[port][granted_before], close_ns - busy - wire_ns(length),
                       close_ns, busy, BUSY_CASE_NEED_NS));
    end else begin
      wait_grant(port, granted_before, close_ns, granted_ns);
      if (granted_ns < 0)
        fail($sformatf("busy term near a close: port %0d did not grant a %0d-octet frame that ends %0d ns before its gate closes at %0d ns behind busy_until %0d ns, more than the %0d ns of the busy term",
                       port, length, close_ns - busy - wire_ns(length), close_ns, busy, BUSY_CASE_NEED_NS));
      else
        $display("INFO busy term near a close: port %0d granted the %0d-octet frame %0d ns after its push", port, length, granted_ns - pushed_ns);
    end
  endtask

  task automatic check_busy_near_close();
    bit [63:0] status;
    longint    base;
    longint    close_ns;
    longint    granted_ns;
    longint    phase;
    int        port;
    int        granted_before;
    int        length;

    port = BUSY_CASE_PORT;
    set_grant_lead(port, BUSY_CASE_LEAD);
    u_ring.write(hop_of(port), stream_address(port, BUSY_CASE_STREAM), stream_word(4000, 16384, 250, 0));
    base = tod_now + 5000;
    configure_gates(8'h24, port, base);
    close_ns = base + BUSY_CASE_OPEN_NS;

    // First frame at the open, and the phase of time_ns from its busy_until
    granted_before = u_qm.frame_grants[port];
    u_qm.push(port, BUSY_CASE_STREAM, BUSY_CASE_AHEAD);
    wait_grant(port, granted_before, base + 2000, granted_ns);
    if (granted_ns < 0) begin
      fail($sformatf("busy term near a close: port %0d did not grant its first frame when its gate opened at %0d ns", port, base));
      return;
    end
    u_ring.read(hop_of(port), register_address(port, REG_PORT_STATUS), status);
    phase = (busy_from_status(status) - BUSY_CASE_LEAD - wire_ns(BUSY_CASE_AHEAD)) % 32;

    // Held frame, granted in the next window
    busy_case_window(0, close_ns, phase, granted_before, length);
    if (granted_before < 0)
      return;

    // A held frame granted before the close has failed already. A frame of
    // its length then takes its place, so that the second window still runs.
    if (u_qm.frame_grants[port] != granted_before) begin
      granted_before = u_qm.frame_grants[port];
      u_qm.push(port, BUSY_CASE_STREAM, length);
    end
    wait_grant(port, granted_before, close_ns + BUSY_CASE_SHUT_NS + 2000, granted_ns);
    if (granted_ns < 0) begin
      fail($sformatf("busy term near a close: port %0d did not grant the held frame in the next window from %0d ns",
                     port, close_ns + BUSY_CASE_SHUT_NS));
      return;
    end

    // Granted frame, behind the held one
    close_ns += BUSY_CASE_SHUT_NS + BUSY_CASE_OPEN_NS;
    busy_case_window(1, close_ns, phase, granted_before, length);
    drain(20000.0, "busy term near a close");

    // The port goes back to open gates, as the next case expects
    u_ring.write(hop_of(port), register_address(port, REG_PORT_CTRL), {39'd0, 1'b0, 2'd0, 6'd0, 2'd0, 6'd2, 7'd0, 1'b0});
  endtask

  // ==========================================================================
  // idle: slow streams left idle, then a frame paid from the refill
  // ==========================================================================

  // The sweep refills every stream word at least once in 4,096 cycles, so
  // a word read after a long idle time must show a recent last_update and
  // the level that the model gives for it. An idle time of several
  // milliseconds can be asked for with +idle_ns.
  task automatic check_idle_stream(int port, int stream);
    bit [63:0] word;
    longint    age;
    u_ring.read(hop_of(port), stream_address(port, stream), word);
    model.check_stream_level(port, stream, word, tod_now);
    age = tod_now - model.update_tod(word[44:29], tod_now);
    if (age > longint'(4096 * period_ns) + 1500)
      fail($sformatf("port %0d stream %0d was last refilled %0d ns before its read, beyond the sweep period",
                     port, stream, age));
    $display("INFO port %0d stream %0d holds %0d octets, refilled %0d ns before its read",
             port, stream, word[63:50], age);
  endtask

  function automatic int affordable(int port, int stream);
    longint level;
    level = model.streams[port][stream].lower_at(model.stamp_of(tod_now - model.gate_lag_ns)) / (32 * SCALE);
    return level > 1500 ? 1500 : level < 72 ? 64 : level - 8;
  endfunction

  // A rate that is a multiple of 512 refills without loss, so the level at
  // a later last_update follows exactly from the level at an earlier one.
  localparam int EXACT_PORTS [8] = '{0, 3, 5, 6, 8, 11, 12, 14};

  task automatic read_anchor(int port, int stream, output longint level, output longint update_ns);
    bit [63:0] word;
    u_ring.read(hop_of(port), stream_address(port, stream), word);
    level     = word[63:45];
    update_ns = model.update_tod(word[44:29], tod_now);
  endtask

  // One idle word of each bank is read over and over while the block is
  // idle, and each change of its last_update is a visit of the full sweep.
  // In an idle bank two visits come 2,880 to 4,096 cycles apart (Interface
  // and Register Manual, section 5.1), since each visit adds to the
  // truncation loss. A round of reads takes about 5 us, so no visit goes
  // unseen. The first value read may be the memory clear's, so only
  // intervals between changes count.
  localparam int VISIT_STREAM = 120;

  task automatic check_sweep_visits(longint span_ns);
    shp_ring_op reads [8];
    longint     seen [8];
    longint     changed [8];
    int         judged [8];
    longint     start_ns;
    longint     update_ns;
    longint     shortest;
    longint     longest;
    int         port;
    foreach (seen[b]) begin
      seen[b]    = -1;
      changed[b] = -1;
      judged[b]  = 0;
    end
    shortest = longint'(8192 * period_ns);
    longest  = 0;
    start_ns = tod_now;
    while (tod_now - start_ns < span_ns) begin
      for (int b = 0; b < 8; b++)
        reads[b] = u_ring.post_read(hop_of(2 * b), stream_address(2 * b, VISIT_STREAM));
      u_ring.flush();
      for (int b = 0; b < 8; b++) begin
        port = 2 * b;
        if (!reads[b].accepted) begin
          fail($sformatf("port %0d stream %0d could not be read for the sweep visits", port, VISIT_STREAM));
          continue;
        end
        update_ns = model.update_tod(reads[b].read_data[44:29], tod_now);
        if (seen[b] >= 0 && update_ns != seen[b]) begin
          if (changed[b] >= 0) begin
            judged[b]++;
            shortest = min2(shortest, update_ns - changed[b]);
            longest  = max2(longest, update_ns - changed[b]);
            if (update_ns - changed[b] < longint'(2880 * period_ns) - 100
                || update_ns - changed[b] > longint'(4096 * period_ns) + 100)
              fail($sformatf("port %0d stream %0d was refilled by the sweep at %0d and %0d ns, %0d ns apart",
                             port, VISIT_STREAM, changed[b], update_ns, update_ns - changed[b]));
          end
          changed[b] = update_ns;
        end
        seen[b] = update_ns;
      end
    end
    foreach (judged[b])
      if (judged[b] == 0)
        fail($sformatf("port %0d stream %0d showed no two sweep visits in %0d ns", 2 * b, VISIT_STREAM, span_ns));
    $display("INFO sweep visits of an idle word of each bank came %0d to %0d ns apart", shortest, longest);
  endtask

  task automatic run_idle();
    longint idle_ns;
    longint level [16];
    longint update [16];
    longint now_level;
    longint now_update;
    longint expected;
    int     waited;
    int     granted;
    if (!$value$plusargs("idle_ns=%d", idle_ns))
      idle_ns = 60000;
    watchdog_ns = idle_ns + 200000.0;
    power_on(64'h0000_0006_5000_0000);
    configure_streams(5);
    // Stream 8 refills at 62.5 Mb/s into a 4 KB burst, stream 9 at 1 Gb/s
    // into a 16 KB one, whose refills use the multiplier's upper bits
    foreach (EXACT_PORTS[i]) begin
      read_anchor(EXACT_PORTS[i], 8, level[2 * i], update[2 * i]);
      read_anchor(EXACT_PORTS[i], 9, level[2 * i + 1], update[2 * i + 1]);
    end
    check_sweep_visits(60000);
    if (idle_ns > 60000)
      #(idle_ns - 60000);
    foreach (EXACT_PORTS[i])
      for (int stream = 8; stream <= 9; stream++) begin
        int k;
        k = 2 * i + stream - 8;
        read_anchor(EXACT_PORTS[i], stream, now_level, now_update);
        expected = stream == 8 ? min2(256 * 512, level[k] + 2 * ((now_update - update[k]) / 8))
                               : min2(1023 * 512, level[k] + 32 * ((now_update - update[k]) / 8));
        if (now_level != expected)
          fail($sformatf("port %0d stream %0d holds %0d/32 octets at %0d ns, %0d/32 at %0d ns should give %0d/32",
                         EXACT_PORTS[i], stream, now_level, now_update, level[k], update[k], expected));
        if (tod_now - now_update > longint'(4096 * period_ns) + 1500)
          fail($sformatf("port %0d stream %0d was last refilled %0d ns before its read, beyond the sweep period",
                         EXACT_PORTS[i], stream, tod_now - now_update));
      end
    check_idle_stream(9, 3);
    check_idle_stream(9, 4);
    check_idle_stream(2, 7);

    granted = model.frame_grants;
    u_qm.push(9, 3, affordable(9, 3));
    u_qm.push(2, 7, affordable(2, 7));
    u_qm.push(9, 4, affordable(9, 4));
    waited = 0;
    while (model.frame_grants < granted + 3 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (model.frame_grants != granted + 3)
      fail($sformatf("%0d of the 3 frames of the idle streams were granted within 400 cycles",
                     model.frame_grants - granted));
    drain(30000.0, "idle");
    wait_cycles(300);
    check_idle_stream(9, 3);
    check_idle_stream(2, 7);
    check_time_step();
  endtask

  // A forward step of the time of day, as a PTP servo makes when it locks,
  // makes the next refill of a fast stream span about 3,600 units of
  // elapsed time, which reaches the multiplier's upper columns. Each word is
  // written empty, and a frame is granted just after the step. The level
  // read back, plus the debit, must be a whole number of refill steps that
  // spans the step. On the stamp time it leads back to a last_update inside
  // the write, unless the refill that spans the step saturated at 8,192
  // stamps, which drops the real time on both sides of it.
  localparam longint TIME_STEP_NS = 27000;

  task automatic check_time_step();
    shp_ring_op writes [PORTS];
    shp_ring_op reads  [PORTS];
    longint     level;
    longint     update_ns;
    longint     write_ns;
    longint     earliest_ns;
    longint     latest_ns;
    bit         saturated;
    int         rate;
    for (int p = 0; p < PORTS; p++)
      writes[p] = u_ring.post_write(hop_of(p), stream_address(p, 12), stream_word(0, 512 * (96 + p % 8), 1023, 0));
    u_ring.flush();
    step_time_of_day(TIME_STEP_NS);
    for (int p = 0; p < PORTS; p++)
      u_qm.push(p, 12, 64);
    drain(10000.0, "idle, time step");
    for (int p = 0; p < PORTS; p++)
      reads[p] = u_ring.post_read(hop_of(p), stream_address(p, 12));
    u_ring.flush();
    for (int p = 0; p < PORTS; p++) begin
      rate        = 96 + p % 8;
      level       = reads[p].read_data[63:45] + 32 * 64;
      update_ns   = unwrap_update(reads[p].read_data[44:29], model.stamp_of(tod_now));
      write_ns    = update_ns - 8 * (level / rate);
      earliest_ns = model.stamp_of(writes[p].first_ns - model.gate_lag_ns - 8);
      latest_ns   = model.stamp_of(writes[p].last_word_ns + 400);
      saturated   = level / rate >= 8192 && write_ns > latest_ns;
      if (level % rate != 0 || write_ns < earliest_ns || (write_ns > latest_ns && !saturated)
          || 8 * (level / rate) < min2(TIME_STEP_NS, 65536))
        fail($sformatf("port %0d stream 12 holds %0d/32 octets at %0d ns of stamp time, written empty from %0d to %0d ns at %0d/32 octets per 8 ns before a step of %0d ns",
                       p, level - 32 * 64, update_ns, earliest_ns, latest_ns, rate, TIME_STEP_NS));
    end
  endtask

  // ==========================================================================
  // credit: negative credit and its refresh, close grants, dones of two
  // classes outstanding together
  // ==========================================================================

  task automatic run_credit();
    bit [63:0] word;
    bit        busy;
    int        waited;
    watchdog_ns = 500000.0;

    // time_ns[18:3] starts high, so the first update after the clear clips
    // at hi_credit
    power_on(64'h0000_0006_0003_a980);
    model.live_ns = longint'((256 + 64 + 40) * period_ns) + 2 * model.gate_lag_ns;
    configure_streams(6);
    configure_classes(6);

    // Local port 3 of every partition: classes 4 and 5 held active by frames
    // whose buckets are empty, then one frame of each outstanding together
    for (int p = 3; p < PORTS; p += 4) begin
      u_qm.push(p, 32, 1000);
      u_qm.push(p, 33, 1000);
    end
    wait_cycles(40);
    for (int p = 3; p < PORTS; p += 4) begin
      u_qm.push(p, 30, 300);
      u_qm.push(p, 31, 300);
    end

    // The other ports: frames of classes 3 and 6 in turn, each grant taking
    // the credit below 0, so three ports of each partition wait on the
    // refresh at once, and every port holds frames of two configurations.
    // Local port 0 sends long frames and stays negative for about 15 us, so
    // a refresh that served it alone would hold up its neighbours.
    for (int p = 0; p < PORTS; p++)
      if (p % 4 != 3)
        for (int i = 0; i < (p % 4 == 0 ? 2 : 4); i++)
          u_qm.push(p, 20 + i % 2, p % 4 == 0 ? 1000 : 200);

    waited = 0;
    do begin
      #(100.0);
      waited++;
      busy = 0;
      for (int p = 3; p < PORTS; p += 4)
        if (u_qm.frame_grants[p] < 2 || model.ports[p].outstanding.size() != 0)
          busy = 1;
    end while (busy && waited < 400);
    if (busy)
      fail("a port did not send its two frames of classes 4 and 5");
    wait_cycles(100);
    check_held_classes();

    // A second pair of frames behind the first, so the configurations held
    // for outstanding frames are used again
    for (int p = 3; p < PORTS; p += 4) begin
      u_qm.push(p, 30, 300);
      u_qm.push(p, 31, 300);
    end
    waited = 0;
    do begin
      #(100.0);
      waited++;
      busy = 0;
      for (int p = 3; p < PORTS; p += 4)
        if (u_qm.frame_grants[p] < 4 || model.ports[p].outstanding.size() != 0)
          busy = 1;
    end while (busy && waited < 400);
    if (busy)
      fail("a port did not send its second two frames of classes 4 and 5");
    wait_cycles(100);
    check_held_classes();

    waited = 0;
    do begin
      #(100.0);
      waited++;
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        if (p % 4 != 3 && (u_qm.frame_grants[p] < (p % 4 == 0 ? 2 : 4) || model.ports[p].outstanding.size() != 0))
          busy = 1;
    end while (busy && waited < 600);
    if (busy)
      fail("a port did not send its frames of classes 3 and 6");
    wait_cycles(100);
    check_shaped_classes();

    // One more frame of each class once the ports have gone idle, so the
    // configurations held for outstanding frames start again from empty
    for (int p = 0; p < PORTS; p++)
      if (p % 4 != 3) begin
        u_qm.push(p, 20, 200);
        u_qm.push(p, 21, 200);
      end

    // Fill the empty buckets, so the frames that held the classes active go
    for (int p = 3; p < PORTS; p += 4) begin
      void'(u_ring.post_write(hop_of(p), stream_address(p, 32), stream_word(1536, 512, 96, 4)));
      void'(u_ring.post_write(hop_of(p), stream_address(p, 33), stream_word(1536, 512, 96, 5)));
    end
    u_ring.flush();
    drain(60000.0, "credit");
    wait_cycles(100);
    check_held_classes();
    check_shaped_classes();
    check_done_updates();
  endtask

  // One frame of class 1 and then one of class 2 on every port, the second
  // granted only once the first is done, so the configuration held for the
  // first frame is released first. The done of the second frame must update
  // the credit word of its own class.
  task automatic check_done_updates();
    longint    granted_ns [PORTS];
    int        granted_before [PORTS];
    int        waited;
    bit        busy;
    bit [63:0] word;
    for (int p = 0; p < PORTS; p++) begin
      void'(u_ring.post_write(hop_of(p), stream_address(p, 22), stream_word(1536, 16384, 96, 1)));
      void'(u_ring.post_write(hop_of(p), stream_address(p, 23), stream_word(1536, 16384, 96, 2)));
      for (int traffic_class = 1; traffic_class <= 2; traffic_class++)
        void'(u_ring.post_write(hop_of(p), class_address(p, traffic_class, 1), class_word(16384, 1000, 3000)));
    end
    u_ring.flush();
    for (int stream = 22; stream <= 23; stream++) begin
      for (int p = 0; p < PORTS; p++) begin
        granted_before[p] = u_qm.frame_grants[p];
        granted_ns[p]     = -1;
        u_qm.push(p, stream, 300);
      end
      waited = 0;
      do begin
        wait_cycles(1);
        waited++;
        busy = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (granted_ns[p] < 0 && u_qm.frame_grants[p] != granted_before[p])
            granted_ns[p] = tod_now;
          if (granted_ns[p] < 0 || model.ports[p].outstanding.size() != 0)
            busy = 1;
        end
      end while (busy && waited < 3000);
      if (busy)
        fail($sformatf("the frames of stream %0d were not all granted and sent", stream));
    end
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      longint update_ns;
      u_ring.read(hop_of(p), class_address(p, 2, 0), word);
      update_ns = model.update_tod(word[31:16], tod_now);
      if (update_ns < granted_ns[p] + wire_ns(300) - model.gate_lag_ns - 8)
        fail($sformatf("port %0d class 2 credit was last updated at %0d ns, before the done of its frame granted at %0d ns",
                       p, update_ns, granted_ns[p]));
      model.check_credit(p, 2, word, tod_now);
    end
  endtask

  task automatic check_shaped_classes();
    bit [63:0] word;
    for (int p = 0; p < PORTS; p++)
      if (p % 4 != 3)
        for (int traffic_class = 3; traffic_class <= 6; traffic_class += 3) begin
          u_ring.read(hop_of(p), class_address(p, traffic_class, 0), word);
          model.check_credit(p, traffic_class, word, tod_now);
        end
  endtask

  task automatic check_held_classes();
    bit [63:0] word;
    for (int p = 3; p < PORTS; p += 4)
      for (int traffic_class = 4; traffic_class <= 5; traffic_class++) begin
        u_ring.read(hop_of(p), class_address(p, traffic_class, 0), word);
        model.check_credit(p, traffic_class, word, tod_now);
        post_check(hop_of(p), class_address(p, traffic_class, 1));
      end
    finish_checks();
  endtask

  // ==========================================================================
  // gates: schedules, list changes, look-ahead and the 32-bit time wrap
  // ==========================================================================

  task automatic run_gates();
    bit [63:0] word;
    longint    base;
    watchdog_ns = 800000.0;

    // time_ns[31:0] wraps about 25 us into the run
    power_on(64'h0000_0008_0000_0000 - 25000);
    configure_streams(7);

    // An enabled port without a list has every gate closed
    u_ring.write(hop_of(14), register_address(14, REG_PORT_CTRL), 64'h0000_0000_0000_0101);
    wait_cycles(300);
    if (mac_gate[8 * 14 +: 8] !== 8'h00)
      fail($sformatf("port 14 gates read %02h while enabled with no list", mac_gate[8 * 14 +: 8]));

    // Port 7 opens class 0 for 8.42 ms. A 1500-octet frame that arrives
    // 8,399,600 ns before the close has room to spare, and a window check
    // that took that room modulo 2^23 ns would hold it for about 11 us.
    base = tod_now + 6000;
    configure_gates(7, 7, base);
    fork
      begin
        wait_until_ns(base + 20400);
        u_qm.push(7, 1, 1500);
        #(3000.0);
        if (u_qm.frame_grants[7] != 1)
          fail("port 7 did not grant a frame with 8.4 ms of its window left");
      end
    join_none

    // Port 14 takes its list at once, port 1 at a future base time
    configure_gates(7, 14, 0);
    base = tod_now + 8000;
    configure_gates(7, 1, base);
    u_ring.read(hop_of(1), register_address(1, REG_PORT_CTRL), word);
    if (!word[24])
      fail("CONFIG_CHANGE of port 1 reads 0 before its base time");
    wait_until_ns(base + 2500);
    post_check(hop_of(1), register_address(1, REG_PORT_CTRL));
    post_check(hop_of(14), register_address(14, REG_PORT_CTRL));
    finish_checks();

    for (int i = 0; i < 3; i++)
      u_qm.push(1, 1, 64);
    u_qm.push(1, 2, 200);
    u_qm.push(1, 2, 200);
    u_qm.push(1, 3, 100);
    u_qm.push(1, 4, 64);
    u_qm.push(14, 1, 300);
    u_qm.push(14, 2, 300);
    u_qm.push(14, 2, 300);
    #(12000.0);

    // Second lists: ten entries on port 1, so a run of nine open entries is
    // longer than the look-ahead
    base = tod_now + 8000;
    configure_gates(8'h17, 1, base);
    configure_gates(8'h27, 14, base);
    wait_until_ns(base + 2500);
    post_check(hop_of(1), register_address(1, REG_PORT_CTRL));
    post_check(hop_of(14), register_address(14, REG_PORT_CTRL));
    post_check(hop_of(1), gate_address(1, 0, 9));
    post_check(hop_of(1), gate_address(1, 1, 2));
    finish_checks();
    u_qm.push(1, 3, 1000);
    u_qm.push(1, 1, 64);
    u_qm.push(14, 1, 500);
    u_qm.push(14, 2, 64);
    #(12000.0);

    // Gates off again: every gate of both ports open
    u_ring.write(hop_of(1), register_address(1, REG_PORT_CTRL), 64'h0000_0000_0000_0a00);
    u_ring.write(hop_of(14), register_address(14, REG_PORT_CTRL), 64'h0000_0000_0000_0200);
    wait_cycles(200);
    if (mac_gate[8 * 1 +: 8] !== 8'hff || mac_gate[8 * 14 +: 8] !== 8'hff)
      fail("the gates of ports 1 and 14 are not all open after GATE_ENABLE was cleared");
    drain(40000.0, "gates");
    check_late_frames();
    check_steps_in_traffic();
    check_step_into_first_entry();
    check_time_steps();
    check_change_behind_walk();
    check_time_boundaries();
    check_forward_change();
    check_changes_in_traffic();
  endtask

  // Class 5 of port 4 and class 6 of port 5 (local ports 0 and 1 of
  // partition 1) open for 6 us, then close for 8 us. A 600-octet frame of
  // each that arrives 1.5 us into a window cannot end before its close, so
  // the window check must hold it until the next window. The closed entry
  // is the longer one, so a close time loaded out of turn, which is then
  // the time of day plus the interval of the entry last read, lets the
  // frame through.
  task automatic check_late_frames();
    longint base;
    longint grants [PORTS];
    for (int p = 4; p <= 5; p++) begin
      grants[p] = u_qm.frame_grants[p];
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0000_0101));
    end
    u_ring.flush();
    base = tod_now + 8000;
    configure_gates_many(8'h57, 16'h0030, base, 1);

    wait_until_ns(base + 1500);
    u_qm.push(4, 5, 600);
    u_qm.push(5, 6, 600);
    wait_until_ns(base + 13500);
    for (int p = 4; p <= 5; p++)
      if (u_qm.frame_grants[p] != grants[p])
        fail($sformatf("port %0d granted a frame that cannot end before its gate closes", p));
    wait_until_ns(base + 17000);
    for (int p = 4; p <= 5; p++)
      if (u_qm.frame_grants[p] != grants[p] + 1)
        fail($sformatf("port %0d did not grant the held frame in its next window", p));

    drain(10000.0, "late frames");
    for (int p = 4; p <= 5; p++)
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0000_0200));
    u_ring.flush();
  endtask

  // A forward step of the time of day. The model follows it, with every
  // enabled list searching for its phase, so the gate checks stay on.
  task automatic step_time(longint target_ns);
    step_time_of_day(target_ns - tod_now);
    #(1500.0);
  endtask

  // Writes the rows of a run to both halves of a port's list
  task automatic write_both_halves(int run, int port);
    for (int i = 0; i + 4 < 4096 && gate_table[i] != '1; i += 5)
      if (gate_table[i] == run && gate_table[i + 1] == port)
        for (int half = 0; half < 2; half++)
          void'(u_ring.post_write(hop_of(port), gate_address(port, half, gate_table[i + 2]),
                                  {32'd0, 8'(gate_table[i + 3]), 24'(gate_table[i + 4])}));
    u_ring.flush();
  endtask

  task automatic check_time_steps();
    shp_gate_phase phase;
    shp_gate_phase old_phase;
    shp_gate       gate;
    int            entry;
    longint        entry_start;
    longint        next_end;
    longint        old_end;
    longint        base;

    // Local port 2 of partitions 0 to 2 runs five entries, and each step
    // lands 24 to 48 ns before the end of the entry after the current one,
    // so the step's search starts while the list reads ahead.
    base = tod_now + 20000;
    configure_gates_many(8'h37, 16'h0444, base, 1);
    wait_until_ns(base + 4000);
    gate = model.ports[2].gate;
    for (int trial = 0; trial < 3; trial++) begin
      phase = gate.last_phase();
      gate.locate(phase, tod_now, phase.start_ns, entry, entry_start);
      next_end = entry_start + gate.interval(phase.half, entry)
               + gate.interval(phase.half, (entry + 1) % phase.length);
      step_time(next_end - 24 - 12 * trial);
      #(1000.0);
    end

    // Ports 12 to 15 hold one list in both halves and change to it again at
    // a base time that a step passes, landing inside a later entry, so the
    // list starts with its first entry already over and every enabled list
    // of the block searches for its phase.
    for (int p = 12; p < 16; p++) begin
      write_both_halves(8'h47, p);
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0000_0401));
    end
    u_ring.flush();
    for (int trial = 0; trial < 2; trial++) begin
      base = tod_now + 9000;
      for (int p = 12; p < 16; p++) begin
        void'(u_ring.post_write(hop_of(p), register_address(p, REG_ADMIN_BASE), base));
        void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0100_0401));
      end
      u_ring.flush();
      if (tod_now > base - 1000) begin
        fail("the list changes of ports 12 to 15 were requested too late for the time steps");
        break;
      end
      wait_until_ns(base - 500);
      gate = model.ports[12].gate;
      step_time(base + gate.interval(gate.oper_half, 0) + 100 + 5000 * trial);
      #(1500.0);
    end
    wait_cycles(100);
    for (int p = 12; p < 16; p++)
      post_check(hop_of(p), register_address(p, REG_PORT_CTRL));
    finish_checks();

    // Ports 12 and 13 each alone change their list at a base time that a
    // step passes, and the step comes 32 ns after an entry end of the old
    // list. The new list then starts while the reads that followed that
    // entry end are still in flight, and it must still keep its phase to
    // the base time (Interface and Register Manual, section 6). The other
    // ports are disabled, so their reads leave the list memory free.
    for (int p = 12; p < 16; p++)
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0000_0400));
    u_ring.flush();
    for (int p = 12; p < 14; p++) begin
      gate = model.ports[p].gate;
      u_ring.write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0000_0401);
      base = tod_now + 3000;
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_ADMIN_BASE), base));
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0100_0401));
      u_ring.flush();
      wait_until_ns(base + 200);

      old_phase = gate.last_phase();
      base      = tod_now + 7000;
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_ADMIN_BASE), base));
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0100_0401));
      u_ring.flush();
      gate.locate(old_phase, base - 3700, old_phase.start_ns, entry, entry_start);
      old_end = entry_start + gate.interval(old_phase.half, entry);
      if (old_end < tod_now + 100) begin
        fail($sformatf("port %0d: the old list ends an entry at %0d ns, before the step could follow it", p, old_end));
        break;
      end
      wait_until_ns(old_end + 32);
      step_time(base + gate.interval(gate.oper_half, 0) + 100);
      #(4000.0);
      u_ring.write(hop_of(p), register_address(p, REG_PORT_CTRL), 64'h0000_0000_0000_0400);
    end
  endtask

  // ==========================================================================
  // ringmap: every memory and register block of every node, and the packet
  // rules
  // ==========================================================================

  task automatic run_ringmap();
    shp_ring_op first;
    shp_ring_op second;
    shp_ring_op op;
    bit [63:0]  word;
    watchdog_ns = 400000.0;
    power_on(64'h0000_0006_6000_0000);

    // Reset values
    for (int hop = 1; hop <= 4; hop++) begin
      int port;
      port = 4 * (hop - 1) + hop - 1;
      post_check(hop, register_address(port, REG_PORT_CTRL));
      post_check(hop, register_address(port, REG_GRANT_LEAD));
      post_check(hop, register_address(port, REG_DROPS));
      post_check(hop, register_address(port, REG_CLASS_CFG + hop));
      post_check(hop, stream_address(port, 127));
      post_check(hop, gate_address(port, 1, 31));
      post_check(hop, class_address(port, 7, 1));
    end
    post_check(0, counter_address(15, 7, 1));
    post_check(0, counter_address(0, 0, 0));
    finish_checks();

    // Writes and read-backs in every block of every node: both stream
    // banks, both gate list halves, the class table, one port's registers,
    // read-only and unused addresses
    for (int hop = 1; hop <= 4; hop++) begin
      int port;
      int local_port;
      local_port = hop - 1;
      port       = 4 * (hop - 1) + local_port;
      void'(u_ring.post_write(hop, stream_address(4 * (hop - 1), 127 - hop), stream_word(100 + hop, 300 + hop, 40 + hop, hop)));
      void'(u_ring.post_write(hop, stream_address(4 * (hop - 1) + 3, hop), stream_word(200 + hop, 700 + hop, 50 + hop, 7 - hop)));
      void'(u_ring.post_write(hop, gate_address(port, 0, 3 * hop), {32'd0, 8'(port), 24'(1000 + hop)}));
      void'(u_ring.post_write(hop, gate_address(port, 1, 31 - hop), {32'd0, 8'(~port), 24'(2000 + hop)}));
      void'(u_ring.post_write(hop, class_address(port, hop, 1), class_word(512 * hop, 10 + port, 20 + port)));
      void'(u_ring.post_write(hop, register_address(port, REG_ADMIN_BASE), {16'h1234, 16'(port), 32'h0bad_cafe}));
      void'(u_ring.post_write(hop, register_address(port, REG_GRANT_LEAD), 64'd300 + port));
      void'(u_ring.post_write(hop, register_address(port, REG_CLASS_CFG + local_port), {32'd0, 16'(port * 3), 2'd0, 14'(2000 + port)}));
      void'(u_ring.post_write(hop, register_address(port, REG_PORT_CTRL), {48'd0, 2'd0, 6'(local_port + 3), 8'd0}));
      void'(u_ring.post_write(hop, register_address(port, REG_PORT_STATUS), '1));
      void'(u_ring.post_write(hop, 16'h0500, '1));
      void'(u_ring.post_write(hop, 16'h0405, '1));
      void'(u_ring.post_write(hop, 16'h0340, '1));
      void'(u_ring.post_write(hop, 16'hfff0, '1));
    end
    void'(u_ring.post_write(0, counter_address(3, 2, 0), 64'hffff_8000_0000_0001));
    void'(u_ring.post_write(0, counter_address(12, 5, 1), 64'h0000_7fff_ffff_fffe));
    void'(u_ring.post_write(0, 16'h0100, '1));
    void'(u_ring.post_write(0, 16'h8000, '1));
    u_ring.flush();
    for (int hop = 1; hop <= 4; hop++) begin
      int port;
      int local_port;
      local_port = hop - 1;
      port       = 4 * (hop - 1) + local_port;
      post_check(hop, stream_address(4 * (hop - 1), 127 - hop));
      post_check(hop, stream_address(4 * (hop - 1) + 3, hop));
      post_check(hop, gate_address(port, 0, 3 * hop));
      post_check(hop, gate_address(port, 1, 31 - hop));
      post_check(hop, class_address(port, hop, 1));
      post_check(hop, register_address(port, REG_ADMIN_BASE));
      post_check(hop, register_address(port, REG_GRANT_LEAD));
      post_check(hop, register_address(port, REG_CLASS_CFG + local_port));
      post_check(hop, register_address(port, REG_PORT_CTRL));
      post_check(hop, register_address(port, REG_PORT_STATUS));
      post_check(hop, 16'h0500);
      post_check(hop, 16'h0405);
      post_check(hop, 16'h0340);
      post_check(hop, 16'hfff0);
    end
    post_check(0, counter_address(3, 2, 0));
    post_check(0, counter_address(12, 5, 1));
    post_check(0, 16'h0100);
    post_check(0, 16'h8000);
    finish_checks();

    // Packets that name no node leave with ack 0 and the hop less five
    for (int hop = 5; hop <= 7; hop++) begin
      op = u_ring.post_raw({1'b1, 1'b0, 3'(hop), 1'b0, 1'b0, 9'd0}, 16'h0402, 64'd777);
      u_ring.wait_op(op);
      if (op.out_words[0] != {1'b1, 1'b0, 3'(hop - 5), 1'b0, 1'b0, 9'd0} || op.out_words[1] != 16'h0402
          || {op.out_words[2], op.out_words[3], op.out_words[4], op.out_words[5]} != 64'd777)
        fail($sformatf("a packet for hop %0d left the ring as %04h %04h", hop, op.out_words[0], op.out_words[1]));
    end

    // A packet already acknowledged passes every node unchanged
    op = u_ring.post_raw({1'b1, 1'b0, 3'd2, 1'b1, 1'b1, 9'd0}, register_address(4, REG_GRANT_LEAD), 64'd4321);
    u_ring.wait_op(op);
    if (op.out_words[0] != {1'b1, 1'b0, 3'd2, 1'b1, 1'b1, 9'd0}
        || {op.out_words[2], op.out_words[3], op.out_words[4], op.out_words[5]} != 64'd4321)
      fail($sformatf("an acknowledged packet was changed on the ring: %04h", op.out_words[0]));
    post_check(hop_of(4), register_address(4, REG_GRANT_LEAD));
    finish_checks();

    // Bit 15 makes a write whatever bit 14 holds
    op = u_ring.post_raw({1'b1, 1'b1, 3'd4, 1'b0, 1'b0, 9'd0}, register_address(14, REG_GRANT_LEAD), 64'd555);
    u_ring.wait_op(op);
    if (!op.out_words[0][9])
      fail("a write with bit 14 set was refused by an idle node");
    model.ports[14].grant_lead = 555;
    post_check(hop_of(14), register_address(14, REG_GRANT_LEAD));
    finish_checks();

    // Two writes to one node back to back: the second may be refused, and
    // a refused access changes nothing
    u_ring.flush();
    wait_ring_cycles(12);
    first  = u_ring.post_raw({1'b1, 1'b0, 3'd3, 1'b0, 1'b0, 9'd0}, register_address(9, REG_GRANT_LEAD), 64'd1111);
    second = u_ring.post_raw({1'b1, 1'b0, 3'd3, 1'b0, 1'b0, 9'd0}, register_address(9, REG_GRANT_LEAD), 64'd2222);
    first.eager  = 1;
    second.eager = 1;
    u_ring.wait_op(second);
    if (!first.out_words[0][9])
      fail("a write to an idle node was refused");
    u_ring.read(3, register_address(9, REG_GRANT_LEAD), word);
    if (word != (second.out_words[0][9] ? 64'd2222 : 64'd1111))
      fail($sformatf("after two back-to-back writes (status %0b then %0b) GRANT_LEAD reads %0d",
                     first.out_words[0][9], second.out_words[0][9], word));
    $display("INFO a second write right behind the first was %s", second.out_words[0][9] ? "accepted" : "refused");
    model.ports[9].grant_lead = word;
    check_fetch_behind_read();

    // Traffic before any gate list is written, and the port status. An
    // empty bucket holds the two frames of port 3, since a stream word left
    // at 0 would discard them at their arrival.
    configure_streams(9);
    u_ring.write(hop_of(3), stream_address(3, 9), stream_word(0, 0, 96, 0));
    u_qm.push(0, 2, 64);
    u_qm.push(7, 2, 1500);
    u_qm.push(8, 2, 64);
    u_qm.push(12, 2, 200);
    u_qm.push(3, 9, 100);
    u_qm.push(3, 9, 100);
    wait_cycles(60);
    check_status(3);
    u_ring.write(hop_of(3), stream_address(3, 9), stream_word(1536, 16384, 96, 0));
    drain(20000.0, "ringmap");
    check_counters(16'b0001_0001_1000_0001, 8'b0000_0001);
    for (int p = 0; p < PORTS; p++)
      if (model.ports[p].candidates.size() != 0)
        check_status(p);

    // A discard on every port, whose count only a write to DROPS clears
    for (int p = 0; p < PORTS; p++)
      u_qm.push(p, 50, 64, 7);
    drain(5000.0, "ringmap discards");
    for (int p = 0; p < PORTS; p++) begin
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_GRANT_LEAD), 64'd400 + p));
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_CLASS_CFG + 7), {32'd0, 16'(p), 2'd0, 14'd9000}));
    end
    u_ring.flush();
    for (int p = 0; p < PORTS; p++)
      post_check(hop_of(p), register_address(p, REG_DROPS));
    finish_checks();

    // Every slot of every port holds a head whose bucket fills from empty at
    // 62.5 Mb/s, so each is granted only once its refill covers it, and then
    // at once
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < model.candidates; i++)
        void'(u_ring.post_write(hop_of(p), stream_address(p, 40 + i), stream_word(0, 1024, 96, 0)));
    u_ring.flush();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < model.candidates; i++)
        u_qm.push(p, 40 + i, 64 + 16 * i);
    drain(40000.0, "ringmap heads");
  endtask

  // A fetch sent right behind a read must not return the data of the read
  // before it (Interface and Register Manual, section 7.1). Two words of
  // each node that hold different values are read in turn, and each read's
  // fetch leaves the host 1 to 11 idle cycles after the read's last word.
  // The fetch must have status 0, or status 1 with the new word. The node
  // still holds the word before, since that read is complete by then. The
  // early spacings find the read in progress and the late ones find it
  // complete, so both outcomes must be seen at every node.
  localparam int FETCH_SPACINGS = 11;

  task automatic check_fetch_behind_read();
    shp_ring_op read_op;
    shp_ring_op fetch_op;
    bit [15:0]  addresses [2];
    bit [63:0]  values [2];
    bit [63:0]  fetched;
    longint     fetch_cycle;
    int         port;
    int         next;
    int         refused_fetches;
    int         valid_fetches;
    string      access;

    for (int hop = 0; hop <= 4; hop++) begin
      if (hop == 0) begin
        addresses[0] = counter_address(3, 2, 0);
        addresses[1] = counter_address(12, 5, 1);
      end else begin
        port         = 4 * (hop - 1) + 1;
        addresses[0] = gate_address(port, 1, 20);
        addresses[1] = gate_address(port, 1, 21);
        u_ring.write(hop, addresses[0], {32'd0, 8'(port), 24'(5000 + hop)});
        u_ring.write(hop, addresses[1], {32'd0, 8'(~port), 24'(6000 + hop)});
      end
      u_ring.read(hop, addresses[1], values[1]);
      u_ring.read(hop, addresses[0], values[0]);
      if (values[0] == values[1]) begin
        fail($sformatf("fetch behind a read: hop %0d words %04h and %04h both read %016h",
                       hop, addresses[0], addresses[1], values[0]));
        continue;
      end

      refused_fetches = 0;
      valid_fetches   = 0;
      for (int spacing = 0; spacing < FETCH_SPACINGS; spacing++) begin
        next   = 1 - spacing % 2;
        access = $sformatf("fetch at hop %0d sent %0d idle cycles after the last word of a read of %04h",
                           hop, spacing + 1, addresses[next]);

        // Read of the other word, then its fetch at the chosen spacing
        u_ring.flush();
        read_op = u_ring.post_raw({1'b0, 1'b0, 3'(hop), 1'b0, 1'b0, 9'd0}, addresses[next], 64'd0);
        read_op.eager = 1;
        wait_first_word(read_op);
        fetch_cycle = read_op.first_word_cycle + 7 + spacing;
        do begin
          @(posedge clk_ring);
          #(5.0);
        end while (u_ring.ring_cycle < fetch_cycle - 1);
        fetch_op = u_ring.post_raw({1'b0, 1'b1, 3'(hop), 1'b0, 1'b0, 9'd0}, addresses[next], 64'd0);
        fetch_op.eager = 1;
        u_ring.wait_op(fetch_op);

        if (!read_op.accepted || fetch_op.lost || fetch_op.first_word_cycle != fetch_cycle) begin
          fail($sformatf("%s: the read was not accepted or the fetch not sent at its planned edge", access));
          continue;
        end
        fetched = {fetch_op.out_words[2], fetch_op.out_words[3], fetch_op.out_words[4], fetch_op.out_words[5]};
        if (!fetch_op.accepted) begin
          refused_fetches++;
          if (fetched != 0)
            fail($sformatf("%s: status 0, but the data words changed to %016h", access, fetched));
        end else begin
          valid_fetches++;
          if (fetched == values[1 - next])
            fail($sformatf("%s: status 1 with the data of the read before it, %016h, not %016h",
                           access, fetched, values[next]));
          else if (fetched != values[next])
            fail($sformatf("%s: status 1 with %016h, not %016h", access, fetched, values[next]));
        end
      end
      $display("INFO fetches behind a read at hop %0d: %0d refused, %0d with the new data", hop, refused_fetches, valid_fetches);
      if (refused_fetches == 0 || valid_fetches == 0)
        fail($sformatf("fetch behind a read: hop %0d gave %0d refused and %0d valid fetches over %0d spacings, both must occur",
                       hop, refused_fetches, valid_fetches, FETCH_SPACINGS));
    end
  endtask

  // ==========================================================================
  // stress: mixed traffic on every port, with buckets, credits and gates
  // limiting it, grant backpressure and ring writes to live words
  // ==========================================================================

  task automatic run_stress();
    localparam bit [PORTS-1:0] GATED = 16'b0011_1111_1100_1111;
    localparam bit [PORTS-1:0] LONG_LEAD = 16'b0010_0110_0100_0110;
    bit [63:0] word;
    int        port;
    watchdog_ns = 300000.0;
    power_on(64'h0000_0006_a000_0000);
    configure_streams(10);
    configure_classes(10);

    // Every gated port closes the class of its fastest stream for 9 us in
    // 18 us, and some take a 2 us lead, which the judgement after a done
    // must count as well
    for (int p = 0; p < PORTS; p++)
      if (LONG_LEAD[p])
        void'(u_ring.post_write(hop_of(p), register_address(p, REG_GRANT_LEAD), 64'd2000));
    configure_gates_many(10, GATED, tod_now + 12000, 1);
    for (int i = 0; i + 6 < 4096 && stream_table[i] != '1; i += 7)
      if (stream_table[i] == 10)
        u_qm.feed(stream_table[i + 1], stream_table[i + 2], 0, 2);
    u_qm.feeding = 1;

    // Half the time with every grant taken at once, half with backpressure.
    // The gated ports are switched off, take a new list while off, which
    // swaps in at once, and start it at entry 0 when they are switched on.
    for (int round = 0; round < 12; round++) begin
      if (round == 6)
        u_qm.ready_percent = 80;
      if (round == 3)
        configure_gates_many(8'h1a, GATED, 0, 0);
      if (round == 4) begin
        for (int p = 0; p < PORTS; p++)
          if (GATED[p])
            post_check(hop_of(p), register_address(p, REG_PORT_CTRL));
        finish_checks();
        for (int p = 0; p < PORTS; p++)
          if (GATED[p])
            void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), {50'd0, 6'd2, 7'd0, 1'b1}));
      end
      port = $urandom_range(PORTS - 1);
      void'(u_ring.post_write(hop_of(port), stream_address(port, 3),
                              stream_word(1024, 1024, 64, (port + 4) % 8)));
      void'(u_ring.post_write(hop_of(port), stream_address(port, 100 + round), stream_word(round, 500, 20, 1)));
      post_check(hop_of(port), stream_address(port, 100 + round));
      #(2500.0);
      finish_checks();
    end
    u_qm.stop_feeds();
    drain(80000.0, "stress");
    u_qm.ready_percent = 100;
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      u_ring.read(hop_of(p), stream_address(p, 2), word);
      model.check_stream_level(p, 2, word, tod_now);
      if (p % 4 == p / 4)
        check_counters(16'(1) << p, 8'(1) << ((p + 3) % 8));
    end
  endtask

  // ==========================================================================
  // reset_core: core reset in traffic, first accesses, sweeps over crossings
  // ==========================================================================

  localparam bit [15:0] CLEARED [8] = '{16'h00fd, 16'h00fe, 16'h01fd, 16'h01fe,
                                         16'h02fd, 16'h02fe, 16'h033d, 16'h033f};

  // After the clear every word reads zero, but the stream's last_update,
  // which the sweep sets again
  task automatic check_cleared();
    bit [63:0] word;
    bit [63:0] mask;
    for (int hop = 0; hop <= 4; hop++)
      foreach (CLEARED[i])
        if (hop != 0 || CLEARED[i] < 16'h0100) begin
          u_ring.read(hop, CLEARED[i], word);
          mask = hop != 0 && CLEARED[i] < 16'h0200 ? ~64'h0000_1fff_e000_0000 : '1;
          if ((word & mask) != 0)
            fail($sformatf("hop %0d word %04h reads %016h after the core reset's clear", hop, CLEARED[i], word));
        end
  endtask

  // Every stream word reads 0 after the core reset, burst 0 included, so a
  // frame that arrives before its stream word is written is discarded and
  // counted in DROP_BURST.
  task automatic check_burst_zero(int port, int stream);
    bit [63:0] drops;
    int        waited;
    waited = 0;
    while (u_qm.discard_grants[port] == 0 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    u_ring.read(hop_of(port), register_address(port, REG_DROPS), drops);
    if (u_qm.discard_grants[port] != 1 || u_qm.frame_grants[port] != 0 || drops[63:48] != 1)
      fail($sformatf("frame before its stream word: port %0d gave %0d discard grants and %0d frame grants for a frame of stream %0d that arrived after the core reset, and DROPS reads %016h, DROP_BURST must count it",
                     port, u_qm.discard_grants[port], u_qm.frame_grants[port], stream, drops));
  endtask

  task automatic run_reset_core();
    localparam bit [PORTS-1:0] SOME = 16'b1000_0100_0010_0001;
    shp_ring_op op;
    watchdog_ns = 600000.0;
    power_on(64'h0000_0006_7000_0000);
    configure_streams(8, SOME);
    start_sustained(8, SOME, 64);
    #(3000.0);

    // Words near the top of every memory, which the clear reaches last
    for (int hop = 0; hop <= 4; hop++)
      foreach (CLEARED[i])
        if (hop != 0 || CLEARED[i] < 16'h0100)
          void'(u_ring.post_write(hop, CLEARED[i], 64'hdead_beef_0000_0000 | (i + 1)));
    u_ring.flush();

    // Minimum-length reset in traffic, then a descriptor in the first core
    // cycle and a ring write in the first ring cycle after it
    @(posedge clk_core);
    #(1.7);
    core_reset(RESET_NS);
    u_qm.push(5, 5, 64);
    op = u_ring.post_raw({1'b1, 1'b0, 3'd2, 1'b0, 1'b0, 9'd0}, register_address(5, REG_GRANT_LEAD), 64'd999);
    u_ring.wait_op(op);
    if (op.out_words[0][9])
      fail("a ring write in the first ring cycle after the core reset was accepted during the memory clear");
    wait_ready();
    wait_cycles(4);
    if (u_qm.queued_all() != 0 || u_qm.sent != 1)
      fail("the descriptor held over the core reset was not taken when qm_desc_ready rose");
    check_burst_zero(5, 5);
    post_check(hop_of(5), register_address(5, REG_GRANT_LEAD));
    post_check(hop_of(5), stream_address(5, 5));
    finish_checks();
    check_status(5);
    check_cleared();
    configure_streams(8, SOME);
    start_sustained(8, SOME, 64);
    #(3000.0);
    u_qm.stop_feeds();
    drain(20000.0, "reset_core traffic");
    wait_cycles(100);
    check_counters(SOME, 8'b0000_0001);

    // Reset start swept over a ring access, one step a ring cycle
    for (int step = 0; step < 16; step++) begin
      op = u_ring.post_raw({1'b1, 1'b0, 3'd3, 1'b0, 1'b0, 9'd0}, register_address(10, REG_GRANT_LEAD), 64'd1000 + step);
      wait_first_word(op);
      #(40.0 * step + 11.0);
      core_reset(RESET_NS);
      u_ring.wait_op(op);
      wait_ready();
      post_check(hop_of(10), register_address(10, REG_GRANT_LEAD));
      finish_checks();
    end
    check_access_at_reset_start();
    check_access_after_release();

    // Reset start swept over a time-of-day transfer, 4 ns a step over the
    // four PTP cycles of one sample
    for (int step = 0; step < 8; step++) begin
      @(posedge clk_ptp);
      #(4.0 * step + 0.5);
      core_reset(RESET_NS);
      wait_ready();
      check_time_of_day(0, 127, $sformatf("core reset at %0.1f ns after a PTP edge", 4.0 * step + 0.5));
    end
    check_busy_after_resets();
  endtask

  // A ring access whose header reaches its node 4 to 77 ns after rst_core_n
  // falls must be refused, and a refused write leaves its word at the value
  // of the reset (Interface and Register Manual, sections 7.1 and 8). The
  // host sends the first word at the clk_ring edge after the post, the top's
  // input register takes it one edge later, and the node at hop k takes it
  // k + 1 edges after that. The offsets and reset lengths step evenly over
  // 4 to 77 ns and 160 to 300 ns, in an order that gives each hop several.
  localparam int EARLY_ACCESSES = 30;

  task automatic check_access_at_reset_start();
    shp_ring_op op;
    bit [63:0]  word;
    bit [63:0]  value;
    bit [63:0]  mask;
    bit [63:0]  data;
    bit [15:0]  address;
    bit         write;
    int         hop;
    int         group;
    int         accepted;
    longint     first_cycle;
    real        offset_ns;
    real        length_ns;
    string      kind;
    string      access;

    accepted = 0;
    for (int i = 0; i < EARLY_ACCESSES; i++) begin
      hop       = i % 5;
      group     = i / 5;
      write     = group % 3 != 2;
      offset_ns = 4.0 + 73.0 * real'((7 * i) % EARLY_ACCESSES) / real'(EARLY_ACCESSES - 1);
      length_ns = 160.0 + 10.0 * real'((11 * i) % 15);
      if (hop == 0) begin
        address = counter_address((5 * i) % PORTS, group % 8, i % 2);
        data    = 64'h0000_5a00_0000_0000 | (i + 1);
      end else begin
        address = register_address(4 * (hop - 1) + group % 4, REG_GRANT_LEAD);
        data    = 64'd1000 + i;
      end
      if (write)
        kind = "write";
      else begin
        kind = "read";
        data = 0;
      end
      access = $sformatf("ring %s of hop %0d address %04h with rst_core_n falling %0.1f ns before its header",
                         kind, hop, address, offset_ns);

      // Post between edges, then time the reset from the planned header edge
      @(posedge clk_ring);
      #(5.0);
      first_cycle = u_ring.ring_cycle + 1;
      op = u_ring.post_raw({write, 1'b0, 3'(hop), 1'b0, 1'b0, 9'd0}, address, data);
      #(35.0 + 40.0 * (hop + 2) - offset_ns);
      core_reset(length_ns);
      u_ring.wait_op(op);
      wait_ready();

      // Status, then the word after the clear
      if (op.lost || op.first_word_cycle != first_cycle || !op.out_words[0][10]) begin
        fail($sformatf("%s: the packet was not sent at the planned edge or not taken (header out %04h)",
                       access, op.out_words[0]));
        continue;
      end
      u_ring.read(hop, address, word);
      model.ring_expect(hop, address, tod_now, value, mask);
      if (op.accepted) begin
        accepted++;
        fail($sformatf("%s: status 1, the access must be refused%s", access,
                       !write || word == data ? "" : $sformatf(", and the word reads %0d after the clear, not carried out", word)));
      end else if ((word & mask) != (value & mask))
        fail($sformatf("%s: status 0, but the word reads %0d after the clear, not %0d", access, word, value));
    end
    $display("INFO ring accesses at the start of a core reset: %0d of %0d accepted", accepted, EARLY_ACCESSES);
  endtask

  // A ring access whose header reaches its node at the first or second
  // clk_ring edge after the node leaves a core reset finds the memory clear
  // running, so it must be refused, and a refused write leaves its word at
  // the reset value (Interface and Register Manual, sections 7.1 and 8).
  // rst_core_n rises 1 to 17 ns after a clk_ring edge, and the node leaves
  // reset two clk_core edges later, before the next clk_ring edge. Reset
  // lengths step over 160 to 300 ns.
  localparam int RELEASE_ACCESSES = 20;

  task automatic check_access_after_release();
    shp_ring_op op;
    bit [63:0]  word;
    bit [63:0]  value;
    bit [63:0]  mask;
    bit [63:0]  data;
    bit [15:0]  address;
    bit         write;
    int         hop;
    int         edge_after;
    int         posts_after;
    longint     first_cycle;
    real        offset_ns;
    real        length_ns;
    real        fall_ns;
    string      access;

    for (int i = 0; i < RELEASE_ACCESSES; i++) begin
      hop        = i % 5;
      edge_after = 1 + (i / 5) % 2;
      write      = i < 10;
      offset_ns  = 1.0 + real'((7 * i) % 17);
      length_ns  = 160.0 + 10.0 * real'((11 * i) % 15);
      if (hop == 0) begin
        address = counter_address((3 * i) % PORTS, i % 8, i % 2);
        data    = 64'h0000_a500_0000_0000 | (i + 1);
      end else begin
        address = register_address(4 * (hop - 1) + i % 4, REG_GRANT_LEAD);
        data    = 64'd2000 + i;
      end
      if (!write)
        data = 0;
      access = $sformatf("ring %s of hop %0d address %04h with its header at clk_ring edge %0d after a core reset of %0.0f ns",
                         write ? "write" : "read", hop, address, edge_after, length_ns);

      // The header reaches the node hop + 3 edges after the post edge, and
      // rst_core_n rises offset_ns after the edge edge_after before that.
      posts_after = 0;
      fall_ns     = 40.0 * real'(hop + 3 - edge_after) + offset_ns - length_ns;
      while (fall_ns < 1.0) begin
        posts_after++;
        fall_ns += 40.0;
      end
      @(posedge clk_ring);
      fork
        begin
          #(fall_ns);
          core_reset(length_ns);
        end
        begin
          repeat (posts_after)
            @(posedge clk_ring);
          #(5.0);
          first_cycle = u_ring.ring_cycle + 1;
          op = u_ring.post_raw({write, 1'b0, 3'(hop), 1'b0, 1'b0, 9'd0}, address, data);
        end
      join
      u_ring.wait_op(op);
      wait_ready();

      if (op.lost || op.first_word_cycle != first_cycle || !op.out_words[0][10]) begin
        fail($sformatf("%s: the packet was not sent at the planned edge or not taken (header out %04h)",
                       access, op.out_words[0]));
        continue;
      end
      u_ring.read(hop, address, word);
      model.ring_expect(hop, address, tod_now, value, mask);
      if (op.accepted)
        fail($sformatf("%s: status 1 during the memory clear, the access must be refused%s", access,
                       !write || word != data ? "" : ", and the write was carried out"));
      else if ((word & mask) != (value & mask))
        fail($sformatf("%s: status 0, but the word reads %016h after the clear, not %016h", access, word, value));
    end
  endtask

  // The first time update after a core reset is a step for the busy-until
  // times (Interface and Register Manual, section 8), so busy_until of an
  // idle port then reads time_ns[31:0] of the release. time_ns lags the
  // time of day by at most 100 ns (section 9), and a partition takes it
  // within the 14 cycles of synchronizer and pipeline that the ready time
  // of section 8 allows after the release (270 less the 256 of the clear).
  // Each reset starts just after a PTP edge, and its length puts the
  // release at a different place in the 32 ns between two samples of the
  // time of day. The time of day is moved 15 us below 2^40 ns in the first
  // reset, by a multiple of 32 ns, so the releases come on either side of
  // 2^40 ns. Every partition is read in turn, at a different local port.
  localparam int  RELEASE_PORTS [4] = '{2, 7, 8, 13};
  localparam real RELEASE_RESETS_NS [8] = '{160.0, 196.0, 232.0, 268.0, 400.0, 340.0, 376.0, 252.0};
  localparam real RELEASE_LAG_NS = 100.0;

  task automatic check_busy_after_resets();
    bit [63:0] status;
    real       release_ns;
    real       after_ns;
    real       latest_ns;
    bit [31:0] busy;
    bit [31:0] released;
    int        port;

    latest_ns = (READY_CYCLES - CLEAR_CYCLES) * period_ns;
    foreach (RELEASE_RESETS_NS[k]) begin
      do begin
        @(posedge clk_ptp);
        #(0.5);
      end while (tod_now % 32 != 0);
      rst_core_n = 1'b0;
      if (k == 0)
        u_ptp.set_time((64'd1 << 40) - 15360);
      core_reset(RELEASE_RESETS_NS[k]);
      release_ns = tod_exact();
      released   = 32'(longint'(release_ns));
      wait_ready();
      port = RELEASE_PORTS[k % 4];
      u_ring.read(hop_of(port), register_address(port, REG_PORT_STATUS), status);
      busy     = status[47:16];
      after_ns = real'(signed'(busy - released));
      if (status[7:0] != 0 || after_ns < -RELEASE_LAG_NS - 1.0 || after_ns > latest_ns + 1.0)
        fail($sformatf("port %0d PORT_STATUS reads %016h after a core reset of %0.0f ns released at %0.1f ns, busy_until %0d must lie from %0.0f ns before to %0.0f ns after the time of day's bits 31:0 at the release, %0d",
                       port, status, RELEASE_RESETS_NS[k], release_ns, busy, RELEASE_LAG_NS, latest_ns, released));
      else
        $display("INFO core reset of %0.0f ns: port %0d busy_until %0.1f ns from the release", RELEASE_RESETS_NS[k], port, after_ns);
    end
  endtask

  // ==========================================================================
  // reset_ring_ptp: the ring reset and then the PTP reset, each from power-on
  // ==========================================================================

  task automatic run_reset_ring_ptp();
    watchdog_ns = 400000.0;
    run_reset_ring();
    run_reset_ptp();
  endtask

  // Ring reset in traffic, first access, sweep over an access
  task automatic run_reset_ring();
    shp_ring_op op;
    bit [63:0]  word;
    bit [63:0]  previous;
    bit [63:0]  value;
    power_on(64'h0000_0006_8000_0000);
    configure_streams(8, 16'b1000_0100_0010_0001);
    start_sustained(8, 16'b1000_0100_0010_0001, 64);
    wait_cycles(200 + 3 * wire_cycles(64));
    start_measuring(16'b1000_0100_0010_0001);

    // Minimum-length reset while a write is on the ring
    u_ring.read(2, register_address(4, REG_GRANT_LEAD), previous);
    op = u_ring.post_write(2, register_address(4, REG_GRANT_LEAD), 64'd500);
    op.update_model = 0;
    wait_first_word(op);
    wait_ring_cycles(3);
    ring_reset(RESET_NS);
    u_ring.wait_op(op);
    if (!op.lost)
      fail("a write on the ring during the ring reset was not lost by the host");
    u_ring.read(2, register_address(4, REG_GRANT_LEAD), word);
    if (word != previous && word != 64'd500)
      fail($sformatf("GRANT_LEAD reads %0d after a ring reset during its write of 500 (before %0d)", word, previous));

    // A packet in the first ring cycle after the reset is carried whole or
    // not at all
    @(posedge clk_ring);
    #(5.0);
    ring_reset(RESET_NS);
    op = u_ring.post_raw({1'b1, 1'b0, 3'd1, 1'b0, 1'b0, 9'd0}, register_address(1, REG_GRANT_LEAD), 64'd640);
    op.eager = 1;
    u_ring.wait_op(op);
    u_ring.read(1, register_address(1, REG_GRANT_LEAD), word);
    if (op.lost)
      $display("INFO the packet in the first ring cycle after the reset was dropped");
    else if (op.out_words[0][9] != (word == 64'd640))
      fail($sformatf("first packet after the ring reset: status %0b, GRANT_LEAD reads %0d", op.out_words[0][9], word));

    // Reset start swept over a ring write, one step a ring cycle: the
    // register holds the old or the new value, never a mix
    u_ring.read(3, register_address(8, REG_ADMIN_BASE), previous);
    for (int step = 0; step < 16; step++) begin
      value = {16'(step), 16'h5a5a, 16'(~step), 16'ha5a5} ^ previous;
      op = u_ring.post_write(3, register_address(8, REG_ADMIN_BASE), value);
      op.update_model = 0;
      wait_first_word(op);
      #(40.0 * step + 13.0);
      ring_reset(RESET_NS);
      u_ring.wait_op(op);
      u_ring.read(3, register_address(8, REG_ADMIN_BASE), word);
      if (word != previous && word != value)
        fail($sformatf("ring reset %0d ns into a write: ADMIN_BASE_TIME reads %016h, neither %016h nor %016h",
                       40 * step + 13, word, previous, value));
      if (op.accepted && word != value)
        fail("a write acknowledged before the ring reset was lost");
      previous = word;
    end
    model.ports[8].gate.admin_base = previous;

    u_qm.stop_feeds();
    measuring = 0;
    check_throughput("ring resets in traffic");
    drain(20000.0, "reset_ring");
    wait_cycles(100);
    check_counters(16'b1000_0100_0010_0001, 8'b0000_0001);
  endtask

  // PTP reset in traffic, sweep over a time-of-day transfer, and all three
  // resets together
  task automatic run_reset_ptp();
    localparam bit [PORTS-1:0] SOME = 16'b0100_0010_0000_1001;
    shp_ring_op op;
    bit [63:0]  word;
    power_on(64'h0000_0006_9000_0000);
    configure_streams(8, SOME);
    configure_gates(8, 3, tod_now + 2000);
    start_sustained(8, SOME, 64);
    #(5000.0);

    // Minimum-length reset in traffic, then a descriptor and a ring packet
    // in the first cycle after it
    @(posedge clk_ptp);
    #(3.0);
    ptp_reset(RESET_NS);
    u_qm.push(0, 5, 64);
    op = u_ring.post_raw({1'b1, 1'b0, 3'd1, 1'b0, 1'b0, 9'd0}, register_address(0, REG_GRANT_LEAD), 64'd700);
    u_ring.wait_op(op);
    if (!op.out_words[0][9])
      fail("a ring write right after the PTP reset was refused");
    model.ports[0].grant_lead = 700;
    #(2000.0);
    check_time_of_day(0, 127, "after the PTP reset");

    // Reset start swept over a time-of-day transfer, 4 ns a step over the
    // four PTP cycles of one sample
    for (int step = 0; step < 8; step++) begin
      @(posedge clk_ptp);
      #(4.0 * step + 0.5);
      ptp_reset(RESET_NS);
      #(400.0);
      check_time_of_day(0, 127, $sformatf("PTP reset at %0.1f ns after a PTP edge", 4.0 * step + 0.5));
    end

    // All three resets together at the minimum length
    u_qm.stop_feeds();
    #(300.0);
    rst_ring_n = 1'b0;
    rst_ptp_n  = 1'b0;
    core_reset(RESET_NS);
    rst_ring_n = 1'b1;
    rst_ptp_n  = 1'b1;
    wait_ready();
    u_ring.read(0, 16'h0100, word);
    if (word != model.candidates)
      fail("the top CAPS reads wrong after all three resets");
    #(400.0);
    check_time_of_day(0, 127, "after all three resets");
    configure_streams(8, SOME);
    start_sustained(8, SOME, 64);
    #(3000.0);
    u_qm.stop_feeds();
    drain(20000.0, "reset_ptp");
    wait_cycles(100);
    check_counters(SOME, 8'b0000_0001);
  endtask

  // ==========================================================================
  // enable: ports enabled before, at and after the base time of a change
  // ==========================================================================

  // Local ports 2 and 3 of partitions 1 and 2, local port 3 of partitions 0
  // and 3
  localparam bit [PORTS-1:0] ENABLE_PORTS = 16'b1000_1100_1100_1000;

  // Two lists of two entries. Traffic uses classes 2 and 6, which each list
  // opens in one entry only. A list that starts at an enable is known to
  // within about 900 ns, so every entry leaves a minimum frame that much
  // room beyond GRANT_LEAD and the margin, and the judge can place each
  // grant.
  localparam bit [7:0] NEW_FIRST     = 8'h3c;
  localparam bit [7:0] NEW_SECOND    = 8'hc3;
  localparam int       NEW_FIRST_NS  = 2400;
  localparam int       NEW_SECOND_NS = 2200;
  localparam bit [7:0] OLD_FIRST     = 8'h0f;
  localparam bit [7:0] OLD_SECOND    = 8'hf0;
  localparam int       OLD_FIRST_NS  = 2300;
  localparam int       OLD_SECOND_NS = 2200;

  function automatic bit [63:0] control_word(bit request, bit enable);
    return {39'd0, request, 2'd0, 6'd0, 2'd0, 6'd2, 7'd0, enable};
  endfunction

  function automatic bit [7:0] port_gates(int port);
    return mac_gate[8 * port +: 8];
  endfunction

  task automatic write_list(int port, int half, bit old_list);
    void'(u_ring.post_write(hop_of(port), gate_address(port, half, 0),
                            {32'd0, old_list ? OLD_FIRST : NEW_FIRST, 24'(old_list ? OLD_FIRST_NS : NEW_FIRST_NS)}));
    void'(u_ring.post_write(hop_of(port), gate_address(port, half, 1),
                            {32'd0, old_list ? OLD_SECOND : NEW_SECOND, 24'(old_list ? OLD_SECOND_NS : NEW_SECOND_NS)}));
  endtask

  // Writes a list to the administrative half and asks for it at base_ns
  task automatic request_change(int port, bit old_list, longint base_ns, bit enable);
    bit [63:0] control;
    u_ring.read(hop_of(port), register_address(port, REG_PORT_CTRL), control);
    if (control[24])
      fail($sformatf("port %0d CONFIG_CHANGE reads 1 before a new request", port));
    write_list(port, !control[25], old_list);
    void'(u_ring.post_write(hop_of(port), register_address(port, REG_ADMIN_BASE), base_ns));
    u_ring.flush();
    u_ring.write(hop_of(port), register_address(port, REG_PORT_CTRL), control_word(1, enable));
  endtask

  task automatic set_enable(int port, bit enable);
    u_ring.write(hop_of(port), register_address(port, REG_PORT_CTRL), control_word(0, enable));
  endtask

  // Times of day at which the gates of a port first show a pattern and then
  // leave it, sampled every cycle
  task automatic watch_pattern(int port, bit [7:0] pattern, longint limit_ns,
                               output longint shown_ns, output longint left_ns);
    shown_ns = -1;
    left_ns  = -1;
    while (tod_now < limit_ns && left_ns < 0) begin
      @(posedge clk_core);
      if (shown_ns < 0 && port_gates(port) == pattern)
        shown_ns = tod_now;
      else if (shown_ns >= 0 && port_gates(port) != pattern)
        left_ns = tod_now;
    end
  endtask

  // An entry in force from start_ns for its interval, as the gates follow
  // time_ns within the judge's lag
  task automatic check_entry(int port, bit [7:0] pattern, longint start_ns, longint length_ns, string what);
    longint shown;
    longint left;
    watch_pattern(port, pattern, start_ns + length_ns + 2000, shown, left);
    if (shown < start_ns || shown > start_ns + model.gate_lag_ns
        || left < start_ns + length_ns || left > start_ns + length_ns + model.gate_lag_ns)
      fail($sformatf("%s: port %0d showed gates %02h from %0d to %0d ns, the list gives %0d to %0d ns",
                     what, port, pattern, shown, left, start_ns, start_ns + length_ns));
    else
      $display("INFO %s: port %0d gates %02h from base + %0d to base + %0d ns", what, port, pattern,
               shown - start_ns, left - start_ns);
  endtask

  task automatic check_closed(int port, string what);
    if (port_gates(port) !== 8'h00)
      fail($sformatf("%s: port %0d gates read %02h, every gate must be closed until the base time",
                     what, port, port_gates(port)));
  endtask

  task automatic run_enable();
    longint base;
    watchdog_ns = 400000.0;
    power_on(64'h0000_0006_b000_0000);
    gates_every_cycle = 1;

    // Two streams on every port of the run, of classes 2 and 6, kept busy
    // with minimum frames so that every window is used
    for (int p = 0; p < PORTS; p++)
      if (ENABLE_PORTS[p]) begin
        void'(u_ring.post_write(hop_of(p), stream_address(p, 1), stream_word(1536, 16384, 96, 2)));
        void'(u_ring.post_write(hop_of(p), stream_address(p, 2), stream_word(1536, 16384, 96, 6)));
      end
    u_ring.flush();
    for (int p = 0; p < PORTS; p++)
      if (ENABLE_PORTS[p]) begin
        u_qm.feed(p, 1, 64, (model.candidates + 1) / 2);
        u_qm.feed(p, 2, 64, (model.candidates + 1) / 2);
      end
    u_qm.feeding = 1;

    // Ports 6, 11 and 15 run a list
    base = tod_now + 14000;
    request_change(6, 1, base, 1);
    request_change(11, 1, base, 1);
    request_change(15, 1, base, 1);
    wait_until_ns(base + 3000);

    // Port 7 with no list and port 6 with one are disabled, take a request
    // and are enabled before the base time. Port 11 is enabled, disabled and
    // enabled again, and port 15 takes its request while enabled and is then
    // disabled and enabled. Every gate of all four must stay closed from the
    // last enable to the base time.
    set_enable(6, 0);
    set_enable(11, 0);
    base = tod_now + 24000;
    request_change(7, 0, base, 0);
    request_change(6, 0, base, 0);
    request_change(11, 0, base, 0);
    request_change(15, 0, base, 1);
    post_check(hop_of(7), register_address(7, REG_PORT_CTRL));
    finish_checks();
    set_enable(7, 1);
    set_enable(6, 1);
    set_enable(11, 1);
    #(1000.0);
    set_enable(11, 0);
    set_enable(15, 0);
    #(1000.0);
    set_enable(11, 1);
    set_enable(15, 1);
    $display("INFO ports 6, 7, 11 and 15 enabled by %0d ns before their base time", base - tod_now);
    if (tod_now > base - 2000)
      fail("the enables of ports 6, 7, 11 and 15 came too late for their base time");
    wait_cycles(40);
    check_closed(7, "enabled before the base time");
    check_closed(6, "enabled before the base time, with a list");
    check_closed(11, "enabled again before the base time");
    check_closed(15, "requested while enabled, enabled again");
    fork
      check_entry(7, NEW_FIRST, base, NEW_FIRST_NS, "enabled before the base time");
      check_entry(6, NEW_FIRST, base, NEW_FIRST_NS, "enabled before the base time, with a list");
      check_entry(11, NEW_FIRST, base, NEW_FIRST_NS, "enabled again before the base time");
      check_entry(15, NEW_FIRST, base, NEW_FIRST_NS, "requested while enabled, enabled again");
    join
    for (int p = 6; p <= 15; p++)
      if (ENABLE_PORTS[p])
        post_check(hop_of(p), register_address(p, REG_PORT_CTRL));
    finish_checks();
    check_late_enable();
    check_stale_entry();
    check_enable_at_base();
    u_qm.stop_feeds();
    drain(20000.0, "enable");
    check_reset_before_base();
  endtask

  // Port 6 is disabled and takes a request whose base time passes before it
  // is enabled. The halves swap at the base time, and the list starts at
  // its enable.
  task automatic check_late_enable();
    longint    base;
    longint    shown;
    longint    left;
    bit [63:0] control;
    shp_ring_op op;
    set_enable(6, 0);
    base = tod_now + 3000;
    request_change(6, 1, base, 0);
    wait_until_ns(base + model.gate_lag_ns + 2500);
    u_ring.read(hop_of(6), register_address(6, REG_PORT_CTRL), control);
    if (control[24] || control[21:16] != 2 || control[0])
      fail($sformatf("port 6 PORT_CTRL reads %016h after its base time while disabled, the change must be made", control));
    post_check(hop_of(6), register_address(6, REG_PORT_CTRL));
    finish_checks();
    op = u_ring.post_write(hop_of(6), register_address(6, REG_PORT_CTRL), control_word(0, 1));
    watch_pattern(6, OLD_FIRST, tod_now + OLD_FIRST_NS + 3000, shown, left);
    u_ring.wait_op(op);
    if (shown < op.first_ns - model.gate_lag_ns || shown > op.last_word_ns + 400 + model.gate_lag_ns
        || left - shown < OLD_FIRST_NS - 64 || left - shown > OLD_FIRST_NS + 64)
      fail($sformatf("port 6 enabled after its base time showed entry 0 from %0d to %0d ns, the enable ran from %0d to %0d ns",
                     shown, left, op.first_ns, op.last_word_ns));
  endtask

  // Port 7 takes a request while enabled, is disabled before the base time
  // and enabled again after it. The list then searches for its phase to the
  // base time, with every gate closed until it is found, so entry 1 is in
  // force within the search bound and entry 0 follows at the end of a pass.
  task automatic check_stale_entry();
    longint base;
    longint next_start;
    longint bound_ns;
    base = tod_now + 6500;
    request_change(7, 1, base, 1);
    wait_until_ns(base - 3000);
    set_enable(7, 0);
    wait_until_ns(base + OLD_FIRST_NS + 300);
    set_enable(7, 1);
    bound_ns = tod_now + model.search_ns + model.gate_lag_ns;
    while (port_gates(7) != OLD_SECOND && tod_now < bound_ns)
      @(posedge clk_core);
    if (port_gates(7) != OLD_SECOND)
      fail($sformatf("port 7 enabled in entry 1 of a list that swapped in while it was disabled shows gates %02h at the search bound",
                     port_gates(7)));
    next_start = base + OLD_FIRST_NS + OLD_SECOND_NS;
    while (next_start < tod_now + 200)
      next_start += OLD_FIRST_NS + OLD_SECOND_NS;
    check_entry(7, OLD_FIRST, next_start, OLD_FIRST_NS, "enabled after a swap while disabled");
  endtask

  // Port 10 is enabled near its base time, swept over the compare that
  // meets it. Entry 0 then ends at the base time plus its interval, or
  // starts when it is read and lasts its interval, and never ends earlier.
  task automatic check_enable_at_base();
    longint     base;
    longint     delay;
    longint     enabled;
    longint     shown;
    longint     left;
    int         from_base;
    int         from_read;
    shp_ring_op op;
    for (int half = 0; half < 2; half++)
      write_list(10, half, 0);
    u_ring.flush();
    delay     = 0;
    from_base = 0;
    from_read = 0;
    for (int trial = 0; trial < 8; trial++) begin
      base = tod_now + 2600;
      void'(u_ring.post_write(hop_of(10), register_address(10, REG_ADMIN_BASE), base));
      void'(u_ring.post_write(hop_of(10), register_address(10, REG_PORT_CTRL), control_word(1, 0)));
      u_ring.flush();

      // The first trial measures the delay from the enable's first word to
      // the gates. The others step 44 ns at a time from just before the base
      // time to past the compare that follows it, since time_ns lags.
      if (trial > 0)
        wait_until_ns(base - delay + 44 * (trial - 2));
      op = u_ring.post_write(hop_of(10), register_address(10, REG_PORT_CTRL), control_word(0, 1));
      enabled = -1;
      while (enabled < 0 && tod_now < base + 3000) begin
        @(posedge clk_core);
        if (port_gates(10) != 8'hff)
          enabled = tod_now;
      end
      if (trial == 0)
        delay = enabled - op.first_ns;
      watch_pattern(10, NEW_FIRST, base + NEW_FIRST_NS + 2000, shown, left);
      u_ring.wait_op(op);
      if (shown < 0 || left < 0 || left < base + NEW_FIRST_NS)
        fail($sformatf("port 10 enabled %0d ns from its base time showed entry 0 from %0d to %0d ns, it must end at base + %0d ns or later",
                       enabled - base, shown - base, left - base, NEW_FIRST_NS));
      else if (shown <= base + model.gate_lag_ns && left <= base + NEW_FIRST_NS + model.gate_lag_ns)
        from_base++;
      else if (left - shown >= NEW_FIRST_NS - 64 && left - shown <= NEW_FIRST_NS + 64)
        from_read++;
      else
        fail($sformatf("port 10 enabled %0d ns from its base time showed entry 0 from base + %0d to base + %0d ns, neither from the base time nor from its read",
                       enabled - base, shown - base, left - base));
      $display("INFO port 10 enabled at base %0d ns: entry 0 from base + %0d to base + %0d ns",
               enabled - base, shown - base, left - base);
      set_enable(10, 0);
    end
    $display("INFO port 10: entry 0 ended within the lag of base + %0d ns %0d times, later and one interval after its start %0d times",
             NEW_FIRST_NS, from_base, from_read);
  endtask

  // Port 3 is enabled with a change pending when a core reset ends before
  // the base time. A ring write in the first ring cycle after the reset is
  // refused, and the port then stays disabled with no change pending, so
  // its gates are open through the old base time.
  task automatic check_reset_before_base();
    longint     base;
    bit [63:0]  control;
    shp_ring_op op;
    base = tod_now + 9000;
    request_change(3, 0, base, 1);
    wait_cycles(40);
    check_closed(3, "enabled before a core reset");
    @(posedge clk_core);
    #(1.7);
    core_reset(RESET_NS);
    op = u_ring.post_raw({1'b1, 1'b0, 3'(hop_of(3)), 1'b0, 1'b0, 9'd0}, register_address(3, REG_PORT_CTRL),
                         control_word(1, 1));
    u_ring.wait_op(op);
    if (op.out_words[0][9])
      fail("a PORT_CTRL write in the first ring cycle after the core reset was accepted during the memory clear");
    wait_ready();
    u_ring.read(hop_of(3), register_address(3, REG_PORT_CTRL), control);
    if (control != 64'h0000_0000_0000_0100)
      fail($sformatf("port 3 PORT_CTRL reads %016h after the core reset, expected the reset value", control));
    while (tod_now < base + 3000) begin
      @(posedge clk_core);
      if (port_gates(3) !== 8'hff) begin
        fail($sformatf("port 3 gates read %02h at %0d ns after a core reset, with its old base time at %0d ns",
                       port_gates(3), tod_now, base));
        break;
      end
    end
    post_check(hop_of(3), register_address(3, REG_PORT_CTRL));
    finish_checks();
  endtask
