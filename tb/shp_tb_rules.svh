// ============================================================================
// shp_tb_rules.svh
// Cases of credits, bursts, late enables and time steps
// ============================================================================

  // ==========================================================================
  // Common steps of the cases
  // ==========================================================================

  // A PTP tick of 200 ns runs the time of day 25 times faster than the
  // simulation, 800 ns a capture. The refresh then visits a class at least
  // once in about 46,000 ns of stamp time, inside the 65,536 ns at which an
  // elapsed time saturates.
  localparam int FAST_TICK_NS = 200;

  localparam int CASE_CLASS   = 7;
  localparam int FULL_STREAM  = 60;
  localparam int HELD_STREAM  = 62;

  function automatic bit [63:0] credit_word(longint credit, bit [15:0] last_update, int rest);
    return {32'(credit), last_update, 16'(rest)};
  endfunction

  // Credit and kept part of word 0 in units of 2^-14 octets
  function automatic longint credit_sum(bit [63:0] word);
    return longint'(signed'(word[63:32])) * 512 + longint'(word[15:0]);
  endfunction

  // Stamp time of the partitions, in ns, at a time of day
  function automatic longint stamp_at(longint tod_ns);
    return model.stamp_of(tod_ns);
  endfunction

  function automatic bit [15:0] last_update_at(longint tod_ns);
    return 16'(stamp_at(tod_ns) >> 3);
  endfunction

  // Stamps of 8 ns from one last_update to a later one
  function automatic longint stamps_between(bit [15:0] from, bit [15:0] to);
    return longint'(16'(to - from));
  endfunction

  task automatic time_fast(bit fast);
    u_ptp.tick_ns = fast ? FAST_TICK_NS : 8;
  endtask

  // A step of the time source, which the model follows
  task automatic step_time_of_day(longint delta_ns);
    longint target;
    target = tod_now + delta_ns;
    $display("INFO time of day stepped by %0d ns to %0d ns", delta_ns, target);
    u_ptp.set_time(target);
    model.time_step(target, delta_ns);
  endtask

  // Time of the first frame grant of a port after granted_before of them,
  // also when it came before the call
  task automatic wait_grant(int port, int granted_before, longint limit_ns, output longint granted_ns);
    while (u_qm.frame_grants[port] <= granted_before && tod_now < limit_ns)
      @(posedge clk_core);
    granted_ns = u_qm.frame_grants[port] > granted_before ? u_qm.frame_grant_ns[port][granted_before] : -1;
  endtask

  // ==========================================================================
  // credit: idle slopes of 1 to 513 recovering at their rate
  // ==========================================================================

  // Each class is written some units below 0 with a waiting frame, so that
  // it is active and may be updated as often as every 43 ns. Its credit and
  // kept part must follow the written word exactly, to within one unit, and
  // its frame must be granted once the credit reaches 0.
  localparam int SLOPE_CASES = 5;
  localparam int SLOPES      [SLOPE_CASES] = '{513, 63, 64, 100, 1};
  localparam int SLOPE_PORTS [SLOPE_CASES] = '{1, 5, 10, 15, 0};
  localparam longint RECOVERY_NS = 12000;
  localparam longint READ_AT_NS  = 7000;

  task automatic check_slopes();
    longint     owed [SLOPE_CASES];
    bit [15:0]  written [SLOPE_CASES];
    longint     written_ns;
    longint     due_ns [SLOPE_CASES];
    longint     granted_ns [SLOPE_CASES];
    int         granted_before [SLOPE_CASES];
    shp_ring_op reads [SLOPE_CASES];
    longint     late_ns;
    longint     stamps;
    longint     exact;
    longint     sum;
    longint     age;
    int         port;
    bit         waiting;

    late_ns = longint'((256 + 64 + 40) * period_ns) + 2 * model.gate_lag_ns;
    for (int i = 0; i < SLOPE_CASES; i++) begin
      port    = SLOPE_PORTS[i];
      owed[i] = (RECOVERY_NS * SLOPES[i] + 4095) / 4096;
      void'(u_ring.post_write(hop_of(port), stream_address(port, FULL_STREAM), stream_word(1536, 16384, 96, CASE_CLASS)));
      void'(u_ring.post_write(hop_of(port), class_address(port, CASE_CLASS, 1), class_word(SLOPES[i], 2000, 2000)));
    end
    u_ring.flush();
    written_ns = (tod_now - 200) & ~64'd7;
    for (int i = 0; i < SLOPE_CASES; i++) begin
      port       = SLOPE_PORTS[i];
      written[i] = last_update_at(written_ns);
      due_ns[i]  = written_ns + 8 * ((owed[i] * 512 + SLOPES[i] - 1) / SLOPES[i]);
      void'(u_ring.post_write(hop_of(port), class_address(port, CASE_CLASS, 0), credit_word(-owed[i], written[i], 0)));
    end
    u_ring.flush();
    for (int i = 0; i < SLOPE_CASES; i++) begin
      granted_before[i] = u_qm.frame_grants[SLOPE_PORTS[i]];
      u_qm.push(SLOPE_PORTS[i], FULL_STREAM, 64);
    end

    // Credit and kept part against the exact accrual from the written word
    wait_until_ns(written_ns + READ_AT_NS);
    for (int i = 0; i < SLOPE_CASES; i++)
      reads[i] = u_ring.post_read(hop_of(SLOPE_PORTS[i]), class_address(SLOPE_PORTS[i], CASE_CLASS, 0));
    u_ring.flush();
    for (int i = 0; i < SLOPE_CASES; i++) begin
      port   = SLOPE_PORTS[i];
      stamps = stamps_between(written[i], reads[i].read_data[31:16]);
      sum    = credit_sum(reads[i].read_data);
      exact  = -owed[i] * 512 + longint'(SLOPES[i]) * stamps;
      age    = stamp_at(reads[i].last_word_ns + 400) - stamp_at(written_ns) - 8 * stamps;
      model.check_credit(port, CASE_CLASS, reads[i].read_data, tod_now);
      if (sum - exact >= 512 || exact - sum >= 512 || reads[i].read_data[15:0] > 511 || age > model.refresh_ns + 2000)
        fail($sformatf("idle slope %0d: port %0d class %0d holds %0d/32 octets and %0d/16384 %0d stamps after its write of %0d/32 octets, updated %0d ns before the read, the exact accrual gives %0d/16384 octets",
                       SLOPES[i], port, CASE_CLASS, signed'(reads[i].read_data[63:32]), reads[i].read_data[15:0],
                       stamps, -owed[i], age, exact));
      else
        $display("INFO idle slope %0d: port %0d credit %0d/16384 octets %0d stamps after the write, exact %0d/16384",
                 SLOPES[i], port, sum, stamps, exact);
    end

    // Grants once the credit reaches 0
    foreach (granted_ns[i])
      granted_ns[i] = -1;
    do begin
      @(posedge clk_core);
      waiting = 0;
      for (int i = 0; i < SLOPE_CASES; i++) begin
        if (granted_ns[i] < 0 && u_qm.frame_grants[SLOPE_PORTS[i]] > granted_before[i])
          granted_ns[i] = tod_now;
        if (granted_ns[i] < 0 && tod_now < due_ns[i] + late_ns)
          waiting = 1;
      end
    end while (waiting);
    for (int i = 0; i < SLOPE_CASES; i++) begin
      if (granted_ns[i] < 0 || granted_ns[i] < due_ns[i] - 100 || granted_ns[i] > due_ns[i] + late_ns)
        fail($sformatf("idle slope %0d: port %0d class %0d written %0d/32 octets below 0 at %0d ns reaches 0 at %0d ns, its frame was %s",
                       SLOPES[i], SLOPE_PORTS[i], CASE_CLASS, owed[i], written_ns, due_ns[i],
                       granted_ns[i] < 0 ? "not granted" : $sformatf("granted at %0d ns", granted_ns[i])));
      else
        $display("INFO idle slope %0d: frame granted %0d ns after the credit reached 0", SLOPES[i], granted_ns[i] - due_ns[i]);
    end
  endtask

  // ==========================================================================
  // credit: classes quiet for longer than the elapsed time's wrap
  // ==========================================================================

  // The time of day runs fast for about 1 ms. Ports 2 and 6 hold a class
  // written 37,500 and 100,000 units below 0 at a slope of 512 (one unit a
  // stamp), which recover after 300 us and 800 us and must then stay at 0.
  // A frame comes 600 us after the write on port 2, and on port 6 after a
  // step that makes 10 ms. Port 11 holds a frame of a class at 0 behind a
  // gate closed for 1 ms, with a second frame behind an empty bucket to keep
  // the class active. Ports 13 and 8 hold a class at 0 of slope 1,024 whose
  // next frame comes 520 us and 600 us after the write. Each frame comes in
  // normal time, so that the last refresh before it is known to 256 cycles.
  localparam int NEGATIVE_PORT = 2;
  localparam int LONG_PORT     = 6;
  localparam int GATE_PORT     = 11;
  localparam int QUIET_PORTS [2] = '{13, 8};
  localparam int QUIET_US    [2] = '{520, 600};

  // Credit after a frame, reduced to the frame's arrival: credit and kept
  // part less the accrual since the arrival, plus the frame's debit, in
  // units of 1/32 octet. A class at 0 when the frame arrives gives 0, or up
  // to one refresh interval of accrual before the arrival.
  function automatic longint credit_at_arrival(bit [63:0] word, int slope, longint arrival_ns, int length);
    longint stamps;
    stamps = stamps_between(last_update_at(arrival_ns), word[31:16]);
    return (credit_sum(word) - longint'(slope) * stamps) / 512 + 32 * (length + 20);
  endfunction

  // Stamp time from a last_update to a time of day, in ns
  function automatic longint update_age(bit [15:0] last_update, longint tod_ns);
    longint age;
    age = (stamp_at(tod_ns) & 64'h7_ffff) - 8 * longint'(last_update);
    return age < 0 ? age + 64'h8_0000 : age;
  endfunction

  task automatic check_arrival_credit(string what, int port, int slope, longint arrival_ns, output longint value);
    bit [63:0] word;
    longint    highest;
    longint    lowest;
    u_ring.read(hop_of(port), class_address(port, CASE_CLASS, 0), word);
    value   = credit_at_arrival(word, slope, arrival_ns, 64);
    highest = (longint'(slope) * ((model.refresh_ns + model.gate_lag_ns) / 8)) / 512 + 2;
    lowest  = -(longint'(slope) * ((model.decision_ns + model.gate_lag_ns) / 8)) / 512 - 2;
    if (value > highest || value < lowest)
      fail($sformatf("%s: port %0d class %0d reads %0d/32 octets and %0d/16384 after a 64-octet frame, which gives %0d/32 octets at its arrival, a class at 0 gives %0d to %0d",
                     what, port, CASE_CLASS, signed'(word[63:32]), word[15:0], value, lowest, highest));
    else
      $display("INFO %s: port %0d credit %0d/32 octets at the frame's arrival", what, port, value);
  endtask

  // A quiet class recovered to 0 must read 0 and a recent update
  task automatic check_held_at_zero(string what, int port, longint refresh_tod_ns);
    shp_ring_op op;
    bit [63:0]  word;
    longint     age;
    op = u_ring.post_read(hop_of(port), class_address(port, CASE_CLASS, 0));
    u_ring.wait_op(op);
    word = op.read_data;
    age  = update_age(word[31:16], op.last_word_ns + 400);
    if (word[63:32] != 0 || word[15:0] != 0 || age > refresh_tod_ns)
      fail($sformatf("%s: port %0d class %0d reads %0d/32 octets and %0d/16384, updated %0d ns of stamp time before the read, a quiet class that has recovered must be held at 0 by the refresh",
                     what, port, CASE_CLASS, signed'(word[63:32]), word[15:0], age));
  endtask

  // Pushes a frame in normal time at a time of day
  task automatic frame_at(int port, longint at_ns, output longint arrival_ns, output int granted_before);
    time_fast(0);
    wait_until_ns(at_ns);
    granted_before = u_qm.frame_grants[port];
    arrival_ns     = tod_now;
    u_qm.push(port, FULL_STREAM, 64);
  endtask

  // A class back at 0 grants its frame within the refresh and selection
  task automatic check_prompt(string what, int port, int granted_before, longint arrival_ns);
    longint granted_ns;
    wait_grant(port, granted_before, arrival_ns + longint'((256 + 64 + 40) * period_ns) + 2 * model.gate_lag_ns, granted_ns);
    if (granted_ns < 0)
      fail($sformatf("%s: port %0d class %0d, which must be back at 0, did not grant a frame that arrived at %0d ns",
                     what, port, CASE_CLASS, arrival_ns));
  endtask

  task automatic check_quiet_classes();
    bit [15:0]  written;
    longint     written_ns;
    longint     arrival_ns [PORTS];
    int         granted_before [PORTS];
    longint     value [2];
    longint     recovered;
    longint     base;
    longint     granted_ns;
    longint     exact;
    longint     stamps;
    longint     fast_refresh_ns;
    longint     spread;
    int         gate_before;
    bit [63:0]  word;
    bit [63:0]  control;

    live_on     = 0;
    monitors_on = 0;
    fast_refresh_ns = (model.refresh_ns + model.gate_lag_ns + 400) * FAST_TICK_NS / 8;

    // Streams and slopes
    for (int i = 0; i < 2; i++) begin
      void'(u_ring.post_write(hop_of(QUIET_PORTS[i]), stream_address(QUIET_PORTS[i], FULL_STREAM), stream_word(1536, 16384, 96, CASE_CLASS)));
      void'(u_ring.post_write(hop_of(QUIET_PORTS[i]), class_address(QUIET_PORTS[i], CASE_CLASS, 1), class_word(1024, 2000, 2000)));
    end
    for (int p = 0; p < PORTS; p++)
      if (p == NEGATIVE_PORT || p == LONG_PORT || p == GATE_PORT) begin
        void'(u_ring.post_write(hop_of(p), stream_address(p, FULL_STREAM), stream_word(1536, 16384, 96, CASE_CLASS)));
        void'(u_ring.post_write(hop_of(p), class_address(p, CASE_CLASS, 1), class_word(512, 10000, 10000)));
      end
    void'(u_ring.post_write(hop_of(GATE_PORT), stream_address(GATE_PORT, HELD_STREAM), stream_word(0, 0, 96, CASE_CLASS)));

    // The gate list of port 11 closes every gate from its request, and
    // class 7 for 1 ms from its base time. Its frames wait from then on.
    u_ring.read(hop_of(GATE_PORT), register_address(GATE_PORT, REG_PORT_CTRL), control);
    void'(u_ring.post_write(hop_of(GATE_PORT), gate_address(GATE_PORT, !control[25], 0), {32'd0, 8'h7f, 24'd1000000}));
    void'(u_ring.post_write(hop_of(GATE_PORT), gate_address(GATE_PORT, !control[25], 1), {32'd0, 8'hff, 24'd200000}));
    u_ring.flush();
    base = tod_now + 8000;
    void'(u_ring.post_write(hop_of(GATE_PORT), register_address(GATE_PORT, REG_ADMIN_BASE), base));
    void'(u_ring.post_write(hop_of(GATE_PORT), register_address(GATE_PORT, REG_PORT_CTRL), {39'd0, 1'b1, 2'd0, 6'd0, 2'd0, 6'd2, 7'd0, 1'b1}));
    u_ring.flush();
    gate_before = u_qm.frame_grants[GATE_PORT];
    u_qm.push(GATE_PORT, FULL_STREAM, 64);
    u_qm.push(GATE_PORT, HELD_STREAM, 64);
    wait_cycles(40);

    // Word 0 of every class
    written_ns = (tod_now - 200) & ~64'd7;
    written    = last_update_at(written_ns);
    void'(u_ring.post_write(hop_of(NEGATIVE_PORT), class_address(NEGATIVE_PORT, CASE_CLASS, 0), credit_word(-37500, written, 0)));
    void'(u_ring.post_write(hop_of(LONG_PORT), class_address(LONG_PORT, CASE_CLASS, 0), credit_word(-100000, written, 0)));
    void'(u_ring.post_write(hop_of(GATE_PORT), class_address(GATE_PORT, CASE_CLASS, 0), credit_word(0, written, 0)));
    for (int i = 0; i < 2; i++)
      void'(u_ring.post_write(hop_of(QUIET_PORTS[i]), class_address(QUIET_PORTS[i], CASE_CLASS, 0), credit_word(0, written, 0)));
    u_ring.flush();
    if (tod_now > written_ns + 4000 || tod_now > base - 1000)
      fail($sformatf("the quiet classes were written by %0d ns, %0d ns after their last_update, with the gate's base time at %0d ns",
                     tod_now, tod_now - written_ns, base));
    $display("INFO quiet classes written at %0d ns, class %0d of port %0d closed from %0d to %0d ns",
             written_ns, CASE_CLASS, GATE_PORT, tod_now, base + 1000000);

    // Port 2 recovered at 300 us and held at 0
    time_fast(1);
    wait_until_ns(written_ns + 440000);
    check_held_at_zero("negative for 600 us", NEGATIVE_PORT, fast_refresh_ns);

    // Quiet for 520 us
    wait_until_ns(written_ns + QUIET_US[0] * 1000 - 2500);
    frame_at(QUIET_PORTS[0], written_ns + QUIET_US[0] * 1000, arrival_ns[QUIET_PORTS[0]], granted_before[QUIET_PORTS[0]]);
    check_prompt("quiet for 520 us", QUIET_PORTS[0], granted_before[QUIET_PORTS[0]], arrival_ns[QUIET_PORTS[0]]);
    wait_cycles(200);
    check_arrival_credit("quiet for 520 us", QUIET_PORTS[0], 1024, arrival_ns[QUIET_PORTS[0]], value[0]);

    // Quiet for 600 us, and port 2 quiet at a negative credit for 600 us
    time_fast(1);
    wait_until_ns(written_ns + QUIET_US[1] * 1000 - 2500);
    frame_at(NEGATIVE_PORT, written_ns + 600000, arrival_ns[NEGATIVE_PORT], granted_before[NEGATIVE_PORT]);
    granted_before[QUIET_PORTS[1]]     = u_qm.frame_grants[QUIET_PORTS[1]];
    arrival_ns[QUIET_PORTS[1]] = tod_now;
    u_qm.push(QUIET_PORTS[1], FULL_STREAM, 64);
    check_prompt("negative for 600 us", NEGATIVE_PORT, granted_before[NEGATIVE_PORT], arrival_ns[NEGATIVE_PORT]);
    check_prompt("quiet for 600 us", QUIET_PORTS[1], granted_before[QUIET_PORTS[1]], arrival_ns[QUIET_PORTS[1]]);
    wait_cycles(200);
    check_arrival_credit("quiet for 600 us", QUIET_PORTS[1], 1024, arrival_ns[QUIET_PORTS[1]], value[1]);
    check_arrival_credit("negative for 600 us", NEGATIVE_PORT, 512, arrival_ns[NEGATIVE_PORT], recovered);
    // Each class accrues for up to one refresh interval before its frame
    // arrives, as the refresh happens to stand at the arrival
    spread = (1024 * ((model.refresh_ns + model.gate_lag_ns) / 8)) / 512 + 2;
    if (value[0] - value[1] > spread || value[1] - value[0] > spread)
      fail($sformatf("quiet for 520 us and 600 us: the credits at the frames' arrivals differ, %0d/32 and %0d/32 octets, more than one refresh interval of accrual (%0d/32)",
                     value[0], value[1], spread));

    // Port 6 recovered at 800 us, and the gate of port 11 opens at 1 ms
    time_fast(1);
    wait_until_ns(written_ns + 900000);
    check_held_at_zero("negative for 10 ms", LONG_PORT, fast_refresh_ns);
    wait_until_ns(base + 1000000 - 2500);
    time_fast(0);
    wait_grant(GATE_PORT, gate_before, base + 1000000 + longint'((256 + 64 + 40) * period_ns) + 2 * model.gate_lag_ns, granted_ns);
    wait_cycles(200);
    u_ring.read(hop_of(GATE_PORT), class_address(GATE_PORT, CASE_CLASS, 0), word);
    stamps = (unwrap_update(word[31:16], stamp_at(tod_now)) - stamp_at(written_ns)) / 8;
    exact  = 512 * stamps - 32 * 84 * 512;
    if (granted_ns < 0 || credit_sum(word) - exact >= 512 || exact - credit_sum(word) >= 512)
      fail($sformatf("closed gate for 1 ms: port %0d class %0d, active from its write at 0, reads %0d/32 octets and %0d/16384 %0d stamps after it with one 64-octet frame %s, the exact accrual gives %0d/16384",
                     GATE_PORT, CASE_CLASS, signed'(word[63:32]), word[15:0], stamps,
                     granted_ns < 0 ? "not granted" : "was granted", exact));
    model.check_credit(GATE_PORT, CASE_CLASS, word, tod_now);
    void'(u_ring.post_write(hop_of(GATE_PORT), register_address(GATE_PORT, REG_PORT_CTRL), {48'd0, 2'd0, 6'd2, 7'd0, 1'b0}));
    void'(u_ring.post_write(hop_of(GATE_PORT), stream_address(GATE_PORT, HELD_STREAM), stream_word(1536, 16384, 96, CASE_CLASS)));
    u_ring.flush();

    // Port 6 quiet for 10 ms in all, the last 9 ms by a step
    wait_cycles(200);
    step_time_of_day(written_ns + 10000000 - tod_now);
    wait_cycles(400);
    frame_at(LONG_PORT, tod_now, arrival_ns[LONG_PORT], granted_before[LONG_PORT]);
    check_prompt("negative for 10 ms", LONG_PORT, granted_before[LONG_PORT], arrival_ns[LONG_PORT]);
    wait_cycles(200);
    check_arrival_credit("negative for 10 ms", LONG_PORT, 512, arrival_ns[LONG_PORT], recovered);
    monitors_on = 1;
    live_on     = 1;
  endtask

  // ==========================================================================
  // credit: dones close behind grants of their class
  // ==========================================================================

  // One port of each partition sends a chain of frames of one class, each
  // pushed a different number of cycles before the done of the frame ahead
  // of it, so that grants and dones of the class meet the class table in
  // every order and spacing. A frame behind an empty bucket keeps the class
  // active, and the credit is written 5,000 octets up, so no frame waits
  // for credit and no update clips. The credit must then equal the written
  // credit, plus the accrual over the stamps since the write, less the
  // debit of every frame, to the unit.
  localparam int CLOSE_CASES  = 4;
  localparam int CLOSE_PORTS [CLOSE_CASES] = '{3, 7, 9, 12};
  localparam int CLOSE_CLASS  = 0;
  localparam int CLOSE_STREAM = 44;
  localparam int CLOSE_HOLD   = 45;
  localparam int CLOSE_FRAMES = 48;
  localparam int CLOSE_SLOPE  = 1638;
  localparam int CLOSE_CREDIT = 5000;

  task automatic check_done_behind_grant();
    int        pushed [CLOSE_CASES];
    int        granted_before [CLOSE_CASES];
    longint    push_cycle [CLOSE_CASES];
    longint    debit [CLOSE_CASES];
    bit [15:0] written;
    bit [63:0] word;
    longint    expected;
    int        port;
    int        length;
    int        waited;
    bit        busy;

    for (int i = 0; i < CLOSE_CASES; i++) begin
      port = CLOSE_PORTS[i];
      void'(u_ring.post_write(hop_of(port), stream_address(port, CLOSE_HOLD), stream_word(0, 0, 96, CLOSE_CLASS)));
      void'(u_ring.post_write(hop_of(port), stream_address(port, CLOSE_STREAM), stream_word(1536, 16384, 96, CLOSE_CLASS)));
      void'(u_ring.post_write(hop_of(port), class_address(port, CLOSE_CLASS, 1), class_word(CLOSE_SLOPE, 8000, 3000)));
    end
    u_ring.flush();
    for (int i = 0; i < CLOSE_CASES; i++)
      u_qm.push(CLOSE_PORTS[i], CLOSE_HOLD, 64);
    wait_cycles(40);
    written = last_update_at((tod_now - 200) & ~64'd7);
    for (int i = 0; i < CLOSE_CASES; i++)
      void'(u_ring.post_write(hop_of(CLOSE_PORTS[i]), class_address(CLOSE_PORTS[i], CLOSE_CLASS, 0),
                              credit_word(CLOSE_CREDIT * 32, written, 0)));
    u_ring.flush();

    // Chains of frames. The next frame goes once the last one is alone on
    // its wire, 0 to 47 cycles before that frame's end.
    for (int i = 0; i < CLOSE_CASES; i++) begin
      granted_before[i] = u_qm.frame_grants[CLOSE_PORTS[i]];
      pushed[i]         = 0;
      push_cycle[i]     = cycle;
      debit[i]          = 0;
    end
    waited = 0;
    do begin
      busy = 0;
      for (int i = 0; i < CLOSE_CASES; i++) begin
        port = CLOSE_PORTS[i];
        if (pushed[i] < CLOSE_FRAMES) begin
          busy = 1;
          if (pushed[i] == 0 || (u_qm.frame_grants[port] - granted_before[i] == pushed[i] && u_mac.busy[port]
                                 && mac_queue[port].size() == 0 && push_cycle[i] < 0))
            push_cycle[i] = pushed[i] == 0 ? cycle
                          : u_mac.wire_end_cycle[port] - (pushed[i] * 11 + i * 12) % 48;
          if (push_cycle[i] >= 0 && cycle >= push_cycle[i]) begin
            length = 64 + (pushed[i] + i) % 4;
            u_qm.push(port, CLOSE_STREAM, length);
            debit[i] += 32 * (length + 20);
            pushed[i]++;
            push_cycle[i] = -1;
          end
        end else if (u_qm.frame_grants[port] - granted_before[i] != pushed[i] || model.ports[port].outstanding.size() != 0)
          busy = 1;
      end
      wait_cycles(1);
      waited++;
    end while (busy && waited < 200 * CLOSE_FRAMES);
    if (busy)
      fail("the chains of frames close behind their dones were not all granted and sent");
    wait_cycles(20);

    for (int i = 0; i < CLOSE_CASES; i++) begin
      port = CLOSE_PORTS[i];
      u_ring.read(hop_of(port), class_address(port, CLOSE_CLASS, 0), word);
      expected = longint'(CLOSE_CREDIT * 32 - debit[i]) * 512
               + longint'(CLOSE_SLOPE) * stamps_between(written, word[31:16]);
      if (credit_sum(word) != expected)
        fail($sformatf("port %0d class %0d credit %0d/32 octets and %0d/16384 after %0d frames pushed close to the dones ahead of them, expected %0d/16384 octets in all but read %0d/16384, a grant's debit lost or doubled",
                       port, CLOSE_CLASS, signed'(word[63:32]), word[15:0], CLOSE_FRAMES, expected, credit_sum(word)));
      model.check_credit(port, CLOSE_CLASS, word, tod_now);
    end

    // Fill the empty buckets, so the frames that held the class go
    for (int i = 0; i < CLOSE_CASES; i++)
      void'(u_ring.post_write(hop_of(CLOSE_PORTS[i]), stream_address(CLOSE_PORTS[i], CLOSE_HOLD),
                              stream_word(1536, 16384, 96, CLOSE_CLASS)));
    u_ring.flush();
    drain(20000.0, "dones close behind grants");
  endtask

  // ==========================================================================
  // order: frames that no bucket can pass
  // ==========================================================================

  // Frames above 16 times the burst are discarded at their arrival and
  // counted in DROP_BURST (DROPS bits 63:48). The longest frame that fits
  // and a minimum frame at a burst of 4 are granted. Frames waiting behind
  // empty buckets are discarded when ring writes lower their bursts. Three
  // streams wait on one port, so the lowered frames sit in slots 0 to 2.
  localparam int BURST_CASES = 6;
  localparam int BURST_PORTS   [BURST_CASES] = '{1, 3, 5, 7, 11, 9};
  localparam int BURST_LENGTHS [BURST_CASES] = '{16368, 16369, 16383, 65, 64, 1000};
  localparam int BURST_SIZES   [BURST_CASES] = '{1023, 1023, 1023, 4, 4, 100};
  localparam int LOWERED       = 5;
  localparam int LOWERED_COUNT = 3;

  task automatic check_burst_discards();
    int         frames_before [BURST_CASES];
    int         discards_before [BURST_CASES];
    bit         discard;
    int         count;
    int         port;
    int         waited;
    bit         waiting;
    shp_ring_op op;
    bit [63:0]  drops;
    longint     lowered_ns;
    string      what;

    for (int i = 0; i < BURST_CASES; i++) begin
      port = BURST_PORTS[i];
      if (i == LOWERED)
        for (int stream = 70; stream < 70 + LOWERED_COUNT; stream++)
          void'(u_ring.post_write(hop_of(port), stream_address(port, stream), stream_word(0, 0, BURST_SIZES[i], 0)));
      else
        void'(u_ring.post_write(hop_of(port), stream_address(port, 70),
                                stream_word(16 * BURST_SIZES[i], 16384, BURST_SIZES[i], 0)));
      void'(u_ring.post_write(hop_of(port), register_address(port, REG_DROPS), 64'd0));
    end
    u_ring.flush();
    for (int i = 0; i < BURST_CASES; i++) begin
      frames_before[i]   = u_qm.frame_grants[BURST_PORTS[i]];
      discards_before[i] = u_qm.discard_grants[BURST_PORTS[i]];
      u_qm.push(BURST_PORTS[i], 70, BURST_LENGTHS[i]);
      if (i == LOWERED)
        for (int stream = 71; stream < 70 + LOWERED_COUNT; stream++)
          u_qm.push(BURST_PORTS[i], stream, BURST_LENGTHS[i]);
    end
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      waiting = 0;
      for (int i = 0; i < BURST_CASES; i++)
        if (i != LOWERED && u_qm.frame_grants[BURST_PORTS[i]] == frames_before[i]
            && u_qm.discard_grants[BURST_PORTS[i]] == discards_before[i])
          waiting = 1;
    end while (waiting && waited < 400);

    // The waiting frames' bursts are lowered to 800 octets
    if (u_qm.frame_grants[BURST_PORTS[LOWERED]] != frames_before[LOWERED]
        || u_qm.discard_grants[BURST_PORTS[LOWERED]] != discards_before[LOWERED])
      fail("burst lowered under a waiting frame: a frame behind an empty bucket left before its burst was lowered");
    for (int stream = 70; stream < 70 + LOWERED_COUNT; stream++)
      op = u_ring.post_write(hop_of(BURST_PORTS[LOWERED]), stream_address(BURST_PORTS[LOWERED], stream), stream_word(0, 0, 50, 0));
    u_ring.wait_op(op);
    lowered_ns = op.last_word_ns + 400;
    while (u_qm.discard_grants[BURST_PORTS[LOWERED]] < discards_before[LOWERED] + LOWERED_COUNT
           && tod_now < lowered_ns + longint'((64 + 24) * period_ns) + model.decision_ns + model.gate_lag_ns)
      wait_cycles(1);

    for (int i = 0; i < BURST_CASES; i++) begin
      port    = BURST_PORTS[i];
      discard = BURST_LENGTHS[i] > 16 * BURST_SIZES[i] || i == LOWERED;
      count   = i == LOWERED ? LOWERED_COUNT : 1;
      what    = i == LOWERED ? "burst lowered under waiting frames"
                             : $sformatf("frame of %0d octets at burst %0d", BURST_LENGTHS[i], BURST_SIZES[i]);
      if (discard && u_qm.discard_grants[port] != discards_before[i] + count)
        fail($sformatf("%s: port %0d did not return %0d frames as discard grants (%0d frame grants, %0d discard grants since)",
                       what, port, count, u_qm.frame_grants[port] - frames_before[i], u_qm.discard_grants[port] - discards_before[i]));
      else if (!discard && u_qm.frame_grants[port] != frames_before[i] + 1)
        fail($sformatf("%s: port %0d did not grant the frame, which its bucket holds", what, port));
      u_ring.read(hop_of(port), register_address(port, REG_DROPS), drops);
      if (drops[63:48] != (discard ? count : 0))
        fail($sformatf("%s: port %0d DROPS reads %016h, DROP_BURST must be %0d", what, port, drops, discard ? count : 0));
      post_check(hop_of(port), register_address(port, REG_DROPS));
    end
    finish_checks();
  endtask

  // ==========================================================================
  // enable: late enables, a write during a search, a rewritten entry 0
  // ==========================================================================

  // Lists of the cases, as they stand in the operational half
  int       case_length [PORTS];
  longint   case_interval [PORTS][ENTRIES];
  bit [7:0] case_gates [PORTS][ENTRIES];
  longint   case_first_end [PORTS];

  function automatic int entry_in_phase(int port, longint time_ns);
    longint cycle_ns;
    longint offset;
    longint start;
    if (time_ns < case_first_end[port])
      return 0;
    cycle_ns = 0;
    for (int e = 0; e < case_length[port]; e++)
      cycle_ns += case_interval[port][e];
    offset = (time_ns - case_first_end[port] + case_interval[port][0]) % cycle_ns;
    start  = 0;
    for (int e = 0; e < case_length[port]; e++) begin
      if (offset < start + case_interval[port][e])
        return e;
      start += case_interval[port][e];
    end
    return 0;
  endfunction

  function automatic bit [7:0] gates_in_phase(int port, longint time_ns);
    return case_gates[port][entry_in_phase(port, time_ns)];
  endfunction

  task automatic set_case_list(int port, int length, bit [7:0] first, bit [7:0] second,
                               longint first_ns, longint second_ns);
    case_length[port] = length;
    for (int e = 0; e < length; e++) begin
      case_gates[port][e]    = e % 2 == 0 ? first : second;
      case_interval[port][e] = e % 2 == 0 ? first_ns : second_ns;
    end
  endtask

  task automatic write_case_list(int port, int half);
    for (int e = 0; e < case_length[port]; e++)
      void'(u_ring.post_write(hop_of(port), gate_address(port, half, e),
                              {32'd0, case_gates[port][e], 24'(case_interval[port][e])}));
  endtask

  // From the moment a trigger acts, the gates of a port are closed or in
  // phase, and in phase from the search bound on. The watch ends 1 us after
  // the port is first seen in phase, or with through_entry at the first
  // entry end after that, so that an entry held too long shows. The
  // model's gate checks go on from there.
  task automatic watch_search(string what, int port, longint acted_ns, longint until_ns, bit through_entry = 0);
    longint   bound_ns;
    longint   phase_ns;
    bit [7:0] seen;
    bit       fits;
    bit       watching;
    int       reported;
    bound_ns = acted_ns + model.search_ns + model.gate_lag_ns;
    phase_ns = -1;
    reported = 0;
    watching = 1;
    while (tod_now < until_ns && watching) begin
      @(posedge clk_core);
      if (tod_now < acted_ns)
        continue;
      seen = port_gates(port);
      fits = seen == gates_in_phase(port, tod_now) || seen == gates_in_phase(port, tod_now - model.gate_lag_ns);
      if (fits && phase_ns < 0)
        phase_ns = tod_now;
      if (phase_ns >= 0 && tod_now > phase_ns + 1000)
        watching = through_entry
                   && entry_in_phase(port, tod_now - 2 * model.gate_lag_ns) == entry_in_phase(port, phase_ns + 1000);
      if (!fits && (tod_now > bound_ns || seen != 8'h00) && reported < 3) begin
        fail($sformatf("%s: port %0d gates read %02h %0d ns after the trigger acted, the list in phase gives %02h%s",
                       what, port, seen, tod_now - acted_ns, gates_in_phase(port, tod_now),
                       tod_now > bound_ns ? ", and the search bound has passed" : ", and every gate must be closed until then"));
        reported++;
      end
    end
    if (phase_ns < 0)
      fail($sformatf("%s: port %0d never came in phase within %0d ns of the trigger", what, port, until_ns - acted_ns));
    else
      $display("INFO %s: port %0d in phase %0d ns after the trigger acted", what, port, phase_ns - acted_ns);
  endtask

  // A change at base_ns requested on an enabled port, which reads entry 0
  task automatic request_enabled(int port, longint base_ns);
    void'(u_ring.post_write(hop_of(port), register_address(port, REG_ADMIN_BASE), base_ns));
    void'(u_ring.post_write(hop_of(port), register_address(port, REG_PORT_CTRL),
                            {39'd0, 1'b1, 2'd0, 6'd0, 2'd0, 6'(case_length[port]), 7'd0, 1'b1}));
  endtask

  function automatic bit [63:0] enable_word(int port, bit enable);
    return {48'd0, 2'd0, 6'(case_length[port]), 7'd0, enable};
  endfunction

  task automatic enable_late(string what, int port, longint until_ns, bit through_entry = 1);
    shp_ring_op op;
    op = u_ring.post_write(hop_of(port), register_address(port, REG_PORT_CTRL), enable_word(port, 1));
    u_ring.wait_op(op);
    watch_search(what, port, op.last_word_ns + 400 + model.gate_lag_ns, until_ns, through_entry);
  endtask

  localparam int EARLY_PORT       = 12;
  localparam int LATE_PORT        = 13;
  localparam int LATEST_PORT      = 14;
  localparam int REWRITE_PORT     = 4;
  localparam int SEARCH_PORT      = 10;
  localparam int SECOND_LATE_PORT = 1;

  task automatic check_late_enables();
    longint     base;
    longint     watch_ns;
    longint     shown;
    longint     left;
    longint     request_shown;
    shp_ring_op first;
    shp_ring_op second;
    bit [7:0]   seen;
    int         reported;
    int         closed;
    int         ports [6] = '{EARLY_PORT, LATE_PORT, LATEST_PORT, REWRITE_PORT, SEARCH_PORT, SECOND_LATE_PORT};

    // Every case port is disabled with no list after the core reset, so
    // its administrative half is half 1
    set_case_list(EARLY_PORT, 2, 8'h3c, 8'hc3, 2400, 2200);
    set_case_list(LATE_PORT, 2, 8'h3c, 8'hc3, 2400, 2200);
    set_case_list(LATEST_PORT, 2, 8'h3c, 8'hc3, 2400, 2200);
    set_case_list(REWRITE_PORT, 2, 8'h3c, 8'hc3, 100000, 50000);
    set_case_list(SEARCH_PORT, 32, 8'h3c, 8'hc3, 1500, 1500);
    set_case_list(SECOND_LATE_PORT, 2, 8'h3c, 8'hc3, 2400, 2200);
    foreach (ports[i])
      write_case_list(ports[i], 1);
    u_ring.flush();
    base = tod_now + 8000;
    foreach (ports[i]) begin
      case_first_end[ports[i]] = base + case_interval[ports[i]][0];
      request_enabled(ports[i], base);
    end
    u_ring.flush();

    // Entry 0 of port 4 is rewritten after its read, and every port is
    // disabled before the base time
    case_interval[REWRITE_PORT][0] = 50000;
    write_case_list(REWRITE_PORT, 1);
    foreach (ports[i])
      void'(u_ring.post_write(hop_of(ports[i]), register_address(ports[i], REG_PORT_CTRL), enable_word(ports[i], 0)));
    u_ring.flush();
    if (tod_now > base - 1000)
      fail($sformatf("the late enable cases were disabled at %0d ns, too late for their base time %0d ns", tod_now, base));

    // 1 us after the base time
    wait_until_ns(base + 1000);
    enable_late("enable 1 us after the base time", EARLY_PORT, tod_now + 18000);

    // 10 ms after the base time
    step_time_of_day(base + 10000000 - tod_now);
    wait_cycles(100);
    watch_ns = tod_now + 18000;
    fork
      enable_late("enable 10 ms after the base time", LATE_PORT, watch_ns);
      begin
        wait_ring_cycles(20);
        enable_late("entry 0 rewritten before a late enable", REWRITE_PORT, watch_ns, 0);
      end
      begin
        wait_ring_cycles(40);
        enable_late("enable 10 ms after the base time", SECOND_LATE_PORT, watch_ns);
      end
    join

    // 3 s after the base time. The port with 32 entries is enabled and at
    // once given a change whose base time has passed, which must start the
    // new list at entry 0 when it has been read.
    void'(u_ring.post_write(hop_of(SEARCH_PORT), gate_address(SEARCH_PORT, 0, 0), {32'd0, 8'h5a, 24'd3000}));
    void'(u_ring.post_write(hop_of(SEARCH_PORT), gate_address(SEARCH_PORT, 0, 1), {32'd0, 8'ha5, 24'd3000}));
    u_ring.flush();
    step_time_of_day(base + 64'd3000000000 - tod_now);
    wait_cycles(100);
    watch_ns = tod_now + 18000;
    fork
      enable_late("enable 3 s after the base time", LATEST_PORT, watch_ns);
      begin
        first  = u_ring.post_write(hop_of(SEARCH_PORT), register_address(SEARCH_PORT, REG_PORT_CTRL), enable_word(SEARCH_PORT, 1));
        second = u_ring.post_write(hop_of(SEARCH_PORT), register_address(SEARCH_PORT, REG_PORT_CTRL),
                                   {39'd0, 1'b1, 2'd0, 6'd0, 2'd0, 6'd2, 7'd0, 1'b1});
        u_ring.wait_op(first);
        reported      = 0;
        closed        = 0;
        request_shown = -1;
        while (!second.done || tod_now < second.last_word_ns + 400 + model.gate_lag_ns) begin
          @(posedge clk_core);
          seen = port_gates(SEARCH_PORT);
          if (seen == 8'h00)
            closed++;

          // Entry 0 of the new list once the request can have acted
          if (seen == 8'h5a && second.first_ns > 0 && tod_now >= second.first_ns - model.gate_lag_ns) begin
            if (request_shown < 0)
              request_shown = tod_now;
          end else if (tod_now > first.last_word_ns + 400 + model.gate_lag_ns && seen != 8'h00
              && seen != gates_in_phase(SEARCH_PORT, tod_now) && seen != gates_in_phase(SEARCH_PORT, tod_now - model.gate_lag_ns)
              && reported < 3) begin
            fail($sformatf("second PORT_CTRL write during a search: port %0d gates read %02h between the enable and the change request, the list in phase gives %02h",
                           SEARCH_PORT, seen, gates_in_phase(SEARCH_PORT, tod_now)));
            reported++;
          end
        end
        $display("INFO second PORT_CTRL write during a search: the enable acted by %0d ns, the request by %0d ns, gates closed for %0d cycles between",
                 first.last_word_ns + 400, second.last_word_ns + 400, closed);
        if (closed == 0)
          fail($sformatf("second PORT_CTRL write during a search: port %0d showed no closed gates between the enable and the change request, so the request met no search",
                         SEARCH_PORT));
        watch_pattern(SEARCH_PORT, 8'h5a, tod_now + 6000, shown, left);
        if (request_shown >= 0)
          shown = request_shown;
        if (shown < second.first_ns - model.gate_lag_ns || shown > second.last_word_ns + 400 + model.gate_lag_ns
            || left - shown < 3000 - 64 || left - shown > 3000 + 64)
          fail($sformatf("second PORT_CTRL write during a search: port %0d showed entry 0 of the new list from %0d to %0d ns, the request ran from %0d to %0d ns",
                         SEARCH_PORT, shown, left, second.first_ns, second.last_word_ns + 400));
        else if (port_gates(SEARCH_PORT) != 8'ha5)
          fail($sformatf("second PORT_CTRL write during a search: port %0d gates read %02h after entry 0 of the new list, entry 1 gives a5",
                         SEARCH_PORT, port_gates(SEARCH_PORT)));
      end
    join

    foreach (ports[i])
      void'(u_ring.post_write(hop_of(ports[i]), register_address(ports[i], REG_PORT_CTRL), enable_word(ports[i], 0)));
    u_ring.flush();
  endtask

  // A second CONFIG_CHANGE while the first is pending leaves the first as it
  // is, and a rewrite of entry 0 after its read takes effect from the second
  // pass. Both are release 1.1 behaviour, which the model now covers.
  task automatic check_pending_requests();
    longint base;
    base = tod_now + 9000;
    for (int port = 5; port <= 6; port++)
      request_change(port, 0, base, 1);
    void'(u_ring.post_write(hop_of(6), gate_address(6, model.ports[6].gate.oper_half, 0), {32'd0, 8'h3c, 24'd3000}));
    void'(u_ring.post_write(hop_of(5), register_address(5, REG_PORT_CTRL), control_word(1, 1)));
    u_ring.flush();
    if (tod_now > base - 1000)
      fail($sformatf("the pending requests were made at %0d ns, too late for their base time %0d ns", tod_now, base));
    post_check(hop_of(5), register_address(5, REG_PORT_CTRL));
    finish_checks();
    fork
      check_entry(5, NEW_FIRST, base, NEW_FIRST_NS, "second CONFIG_CHANGE while one is pending");
      begin
        check_entry(6, NEW_FIRST, base, NEW_FIRST_NS, "entry 0 rewritten after its read, first pass");
        check_entry(6, NEW_FIRST, base + NEW_FIRST_NS + NEW_SECOND_NS, 3000, "entry 0 rewritten after its read, second pass");
      end
    join
    post_check(hop_of(5), register_address(5, REG_PORT_CTRL));
    finish_checks();
    for (int port = 5; port <= 6; port++)
      set_enable(port, 0);
  endtask

  // ==========================================================================
  // gates: steps of the time of day in traffic
  // ==========================================================================

  // Ports 12 and 13 run a list that keeps class 0 open, with minimum frames
  // of class 0 waiting at all times. Port 14 holds class 2 at a slope of 512
  // far below 0 with a frame waiting, and port 15 a stream written empty
  // just before each step, at 16 units a stamp, with a frame pushed just
  // after it. After each step the gates of ports 12 and 13 close and come
  // back in phase, the class and the stream accrue on the stamp time
  // (65,536 ns across the first step, which is counted, and none across
  // the others, which come within the hold-off), and their words carry the
  // stamp time's last_update.
  localparam int STEP_CASES = 4;
  localparam longint STEPS [STEP_CASES] = '{600000, 10000000, 64'd3000000000, -1000000};
  localparam string  STEP_NAMES [STEP_CASES] = '{"step of 600 us", "step of 10 ms", "step of 3 s", "step of 1 ms back"};
  localparam int STEP_CREDIT_PORT = 14;
  localparam int STEP_STREAM_PORT = 15;

  task automatic check_steps_in_traffic();
    longint     base;
    bit [63:0]  word;
    bit [63:0]  anchor;
    bit [63:0]  control;
    bit [15:0]  stream_written;
    shp_ring_op reads [2];
    longint     stamps;
    longint     expected;
    longint     latest;
    longint     loss;
    longint     granted_ns;
    longint     step_stamp;
    longint     level;
    bit         counted;
    int         granted_before [PORTS];
    string      what;

    // Lists of ports 12 and 13 and their traffic
    for (int port = 12; port <= 13; port++) begin
      set_case_list(port, 2, 8'h3d, 8'hc1, 5000, 4000);
      u_ring.read(hop_of(port), register_address(port, REG_PORT_CTRL), control);
      write_case_list(port, !control[25]);
      void'(u_ring.post_write(hop_of(port), stream_address(port, 30), stream_word(1536, 16384, 96, 0)));
    end
    u_ring.flush();
    base = tod_now + 5000;
    for (int port = 12; port <= 13; port++) begin
      case_first_end[port] = base + 5000;
      request_enabled(port, base);
      u_qm.feed(port, 30, 64, model.candidates);
    end
    u_qm.feeding = 1;
    void'(u_ring.post_write(hop_of(STEP_CREDIT_PORT), stream_address(STEP_CREDIT_PORT, 31), stream_word(1536, 16384, 96, 2)));
    void'(u_ring.post_write(hop_of(STEP_CREDIT_PORT), class_address(STEP_CREDIT_PORT, 2, 1), class_word(512, 10000, 10000)));
    u_ring.flush();
    void'(u_ring.post_write(hop_of(STEP_CREDIT_PORT), class_address(STEP_CREDIT_PORT, 2, 0),
                            credit_word(-200000, last_update_at(tod_now - 200), 0)));
    u_ring.flush();
    u_qm.push(STEP_CREDIT_PORT, 31, 64);
    wait_until_ns(base + 9000);

    foreach (STEPS[k]) begin
      what = STEP_NAMES[k];

      // Words just before the step
      u_ring.write(hop_of(STEP_STREAM_PORT), stream_address(STEP_STREAM_PORT, 32), stream_word(0, 512 * 16, 1023, 0));
      reads[0] = u_ring.post_read(hop_of(STEP_STREAM_PORT), stream_address(STEP_STREAM_PORT, 32));
      reads[1] = u_ring.post_read(hop_of(STEP_CREDIT_PORT), class_address(STEP_CREDIT_PORT, 2, 0));
      u_ring.flush();
      stream_written = reads[0].read_data[44:29];
      anchor         = reads[1].read_data;
      foreach (granted_before[p])
        granted_before[p] = u_qm.frame_grants[p];
      step_stamp = stamp_at(tod_now);
      step_time_of_day(STEPS[k]);
      counted = stamp_at(tod_now) - step_stamp > 32768;

      // Gates, then the stream's frame and both words
      u_qm.push(STEP_STREAM_PORT, 32, 64);
      watch_step_gates(what);
      wait_grant(STEP_STREAM_PORT, granted_before[STEP_STREAM_PORT], tod_now + 4000, granted_ns);
      wait_cycles(20);
      reads[0] = u_ring.post_read(hop_of(STEP_STREAM_PORT), stream_address(STEP_STREAM_PORT, 32));
      reads[1] = u_ring.post_read(hop_of(STEP_CREDIT_PORT), class_address(STEP_CREDIT_PORT, 2, 0));
      u_ring.flush();

      // The stream refills 16 units a stamp of its word, up to 8,192 stamps
      // in the update that spans a counted step. The word was last written
      // back by the grant, or by a sweep visit between the grant and the read.
      word     = reads[0].read_data;
      stamps   = stamps_between(stream_written, word[44:29]);
      level    = word[63:45] + 32 * 64;
      expected = granted_ns < 0 ? -1 : stamps_between(stream_written, last_update_at(granted_ns));
      latest   = stamps_between(stream_written, last_update_at(reads[0].last_word_ns + 400));
      if (granted_ns < 0 || level % 16 != 0
          || stamps < expected - (model.decision_ns + model.gate_lag_ns) / 8 - 4 || stamps > latest + 24
          || (counted ? level / 16 < 8192 || level / 16 > stamps : level / 16 != stamps))
        fail($sformatf("%s: port %0d stream 32, written empty at 16 units a stamp, holds %0d/32 octets after a 64-octet frame, last_update %0d stamps after the write, the stamp time gives %0d stamps at the grant and %0d at the read (step %s)%s",
                       what, STEP_STREAM_PORT, word[63:45], stamps, expected, latest, counted ? "counted" : "held",
                       granted_ns < 0 ? ", and the frame was not granted" : ""));
      model.check_stream_level(STEP_STREAM_PORT, 32, word, tod_now);

      // The class accrues one unit a stamp of its word. The update across a
      // counted step drops the real time on both sides of it.
      word     = reads[1].read_data;
      stamps   = stamps_between(anchor[31:16], word[31:16]);
      loss     = 512 * stamps - (credit_sum(word) - credit_sum(anchor));
      if (loss <= -512 || loss >= (counted ? 512 * (2 * (model.refresh_ns + model.gate_lag_ns) / 8 + 1) : 512)
          || update_age(word[31:16], reads[1].last_word_ns + 400) > model.refresh_ns + model.gate_lag_ns + 400
          || (counted && stamps < 8192))
        fail($sformatf("%s: port %0d class 2 reads %0d/32 octets and %0d/16384 at last_update %04h, %0d stamps after %0d/32 octets at %04h before the step, the stamp time is %04h (step %s)",
                       what, STEP_CREDIT_PORT, signed'(word[63:32]), word[15:0], word[31:16], stamps,
                       signed'(anchor[63:32]), anchor[31:16], last_update_at(tod_now), counted ? "counted" : "held"));
      model.check_credit(STEP_CREDIT_PORT, 2, word, tod_now);

      // Frames of the gated ports flow again
      for (int port = 12; port <= 13; port++)
        if (u_qm.frame_grants[port] - granted_before[port] < 3)
          fail($sformatf("%s: port %0d granted %0d frames of its open class in the %0d ns after the step",
                         what, port, u_qm.frame_grants[port] - granted_before[port], stamp_at(tod_now) - step_stamp));
    end
    // Port 14's class is written back at 0, so its frame goes
    void'(u_ring.post_write(hop_of(STEP_CREDIT_PORT), class_address(STEP_CREDIT_PORT, 2, 0),
                            credit_word(0, last_update_at(tod_now), 0)));
    u_ring.flush();
    u_qm.stop_feeds();
    drain(20000.0, "steps in traffic");
    for (int port = 12; port <= 15; port++)
      void'(u_ring.post_write(hop_of(port), register_address(port, REG_PORT_CTRL), 64'h0000_0000_0000_0200));
    u_ring.flush();
  endtask

  // Gates of ports 12 and 13 after a step, both at once
  task automatic watch_step_gates(string what);
    longint until_ns;
    longint acted_ns;
    acted_ns = tod_now + model.gate_lag_ns + longint'(8 * period_ns);
    until_ns = acted_ns + model.search_ns + 3000;
    fork
      watch_search(what, 12, acted_ns, until_ns);
      watch_search(what, 13, acted_ns, until_ns);
    join
  endtask

  // ==========================================================================
  // gates: a step back into the first pass's entry 0
  // ==========================================================================

  // Port 14 starts a list whose entry 0 lasts 20 us, and 5 us into it the
  // time of day steps back 10 us, to before the base time. The search finds
  // entry 0 of the first pass still in force, so every gate stays closed
  // until the port is in phase and entry 0 then shows until base + 20 us.
  localparam int     FIRST_STEP_PORT = 14;
  localparam longint FIRST_STEP_NS   = -10000;

  task automatic check_step_into_first_entry();
    string      what;
    bit [63:0]  control;
    longint     base;
    longint     acted_ns;
    int         port;

    what = "step back into the first entry 0";
    port = FIRST_STEP_PORT;
    set_case_list(port, 2, 8'h5a, 8'ha5, 20000, 3000);
    u_ring.read(hop_of(port), register_address(port, REG_PORT_CTRL), control);
    write_case_list(port, !control[25]);
    u_ring.flush();
    base = tod_now + 5000;
    case_first_end[port] = base + case_interval[port][0];
    request_enabled(port, base);
    u_ring.flush();
    if (tod_now > base - 1000)
      fail($sformatf("%s: port %0d requested its list at %0d ns, too late for its base time %0d ns", what, port, tod_now, base));

    // Step while entry 0 is in force
    wait_until_ns(base + 5000);
    if (port_gates(port) != case_gates[port][0])
      fail($sformatf("%s: port %0d gates read %02h 5 us after the base time, entry 0 gives %02h",
                     what, port, port_gates(port), case_gates[port][0]));
    step_time_of_day(FIRST_STEP_NS);
    acted_ns = tod_now + model.gate_lag_ns + longint'(8 * period_ns);
    watch_search(what, port, acted_ns, case_first_end[port] + 3000, 1);
    if (port_gates(port) != case_gates[port][1])
      fail($sformatf("%s: port %0d gates read %02h after the end of the first entry 0 at %0d ns, entry 1 gives %02h",
                     what, port, port_gates(port), case_first_end[port], case_gates[port][1]));

    void'(u_ring.post_write(hop_of(port), register_address(port, REG_PORT_CTRL), enable_word(port, 0)));
    u_ring.flush();
  endtask

  // ==========================================================================
  // gates: a list change just behind the look-ahead
  // ==========================================================================

  // Port 1 runs lists of ten entries, so the look-ahead reads seven entries
  // after each entry change. Each change has its base time 128 ns after the
  // end of an entry of the old list whose next entry closes every gate, so
  // the old list applies that entry and the new list starts about 18 cycles
  // later, while a look-ahead read of the old list is still in flight
  // (Interface and Register Manual, section 6). The new list must show its
  // own entries in phase with its base time. The second change follows two
  // entry changes of the first new list, so the two starts come at opposite
  // states of the walk's read tag. Port 2 is disabled first, so no other
  // port of the partition reads the list memory.
  localparam int BEHIND_PORT   = 1;
  localparam int BEHIND_LENGTH = 10;
  localparam int BEHIND_GAP_NS = 128;
  localparam bit [7:0] BEHIND_OLD_GATES [BEHIND_LENGTH] = '{8'h81, 8'h00, 8'h42, 8'h00, 8'h24, 8'h00, 8'h18, 8'h00, 8'h99, 8'h00};
  localparam int       BEHIND_OLD_NS    [BEHIND_LENGTH] = '{1300, 1100, 1500, 1200, 1400, 1150, 1600, 1250, 1350, 1050};
  localparam bit [7:0] BEHIND_NEW_GATES [BEHIND_LENGTH] = '{8'h3c, 8'hc3, 8'h00, 8'h5a, 8'h00, 8'ha5, 8'h00, 8'h66, 8'h00, 8'h0f};
  localparam int       BEHIND_NEW_NS    [BEHIND_LENGTH] = '{1700, 1900, 1100, 1200, 1300, 1400, 1500, 1600, 1900, 1800};

  task automatic write_behind_list(int half, bit old_list);
    for (int e = 0; e < BEHIND_LENGTH; e++)
      void'(u_ring.post_write(hop_of(BEHIND_PORT), gate_address(BEHIND_PORT, half, e),
                              {32'd0, old_list ? BEHIND_OLD_GATES[e] : BEHIND_NEW_GATES[e],
                               24'(old_list ? BEHIND_OLD_NS[e] : BEHIND_NEW_NS[e])}));
  endtask

  task automatic request_behind(longint base_ns);
    void'(u_ring.post_write(hop_of(BEHIND_PORT), register_address(BEHIND_PORT, REG_ADMIN_BASE), base_ns));
    void'(u_ring.post_write(hop_of(BEHIND_PORT), register_address(BEHIND_PORT, REG_PORT_CTRL),
                            {39'd0, 1'b1, 2'd0, 6'd0, 2'd0, 6'(BEHIND_LENGTH), 7'd0, 1'b1}));
    u_ring.flush();
    if (tod_now > base_ns - 1000)
      fail($sformatf("change behind the look-ahead: port %0d requested its list at %0d ns, too late for its base time %0d ns",
                     BEHIND_PORT, tod_now, base_ns));
  endtask

  task automatic check_change_behind_walk();
    bit [63:0] control;
    longint    old_base;
    longint    new_base;
    longint    last_base;
    longint    entry_end;
    int        entry;
    string     what;

    what = "change behind the look-ahead";
    void'(u_ring.post_write(hop_of(2), register_address(2, REG_PORT_CTRL), 64'h0000_0000_0000_0500));
    u_ring.flush();

    // Old list in phase with its base time
    u_ring.read(hop_of(BEHIND_PORT), register_address(BEHIND_PORT, REG_PORT_CTRL), control);
    write_behind_list(!control[25], 1);
    u_ring.flush();
    old_base = tod_now + 3000;
    request_behind(old_base);

    // New list into the other half, due 128 ns after the next end of an
    // open entry that leaves time for the request
    wait_until_ns(old_base + 500);
    write_behind_list(control[25], 0);
    u_ring.flush();
    entry_end = old_base;
    entry     = 0;
    while (1) begin
      entry_end += BEHIND_OLD_NS[entry];
      if (BEHIND_OLD_GATES[entry] != 8'h00 && entry_end > tod_now + 2500)
        break;
      entry = (entry + 1) % BEHIND_LENGTH;
    end
    new_base = entry_end + BEHIND_GAP_NS;
    request_behind(new_base);

    // The old list comes back 128 ns after the end of entry 1 of the new
    // one. Its entries are still in the other half.
    last_base = new_base + BEHIND_NEW_NS[0] + BEHIND_NEW_NS[1] + BEHIND_GAP_NS;
    fork
      begin
        check_entry(BEHIND_PORT, BEHIND_NEW_GATES[0], new_base, BEHIND_NEW_NS[0], {what, ", new entry 0"});
        check_entry(BEHIND_PORT, BEHIND_NEW_GATES[1], new_base + BEHIND_NEW_NS[0], BEHIND_NEW_NS[1], {what, ", new entry 1"});
      end
      begin
        wait_until_ns(new_base + 300);
        request_behind(last_base);
      end
    join
    check_entry(BEHIND_PORT, BEHIND_OLD_GATES[0], last_base, BEHIND_OLD_NS[0], {what, ", old entry 0 again"});
    check_entry(BEHIND_PORT, BEHIND_OLD_GATES[2], last_base + BEHIND_OLD_NS[0] + BEHIND_OLD_NS[1], BEHIND_OLD_NS[2],
                {what, ", old entry 2 again"});

    void'(u_ring.post_write(hop_of(BEHIND_PORT), register_address(BEHIND_PORT, REG_PORT_CTRL),
                            {48'd0, 2'd0, 6'(BEHIND_LENGTH), 8'd0}));
    u_ring.flush();
  endtask

  // ==========================================================================
  // gates: a forward change of the time of day behind a frame on the wire
  // ==========================================================================

  // Port 9 runs a list whose entry 0 opens every class for 16 us and whose
  // entry 1 closes class 0 for 2 us. At the start of a pass a 1500-octet
  // frame of class 1 is granted on the idle port, and its busy_until is
  // read. The time of day then stands still for 80 ns, moves forward by
  // 1,000 ns in one update, which is a normal update (Interface and Register
  // Manual, section 9), and stands still for 80 ns again. 60 cycles later a
  // class 0 frame arrives, sized to end 40 to 48 ns before class 0 closes
  // when placed behind the busy_until read. Behind the long frame's end on
  // the wire it would end past the close, so it must wait for the next pass
  // (section 5.3).
  localparam int     FORWARD_PORT      = 9;
  localparam int     FORWARD_FIRST     = 1500;
  localparam longint FORWARD_CHANGE_NS = 1000;
  localparam longint FORWARD_OPEN_NS   = 16000;
  localparam longint FORWARD_SHUT_NS   = 2000;
  localparam longint FORWARD_SPARE_NS  = 40;
  localparam real    FORWARD_STILL_NS  = 80.0;

  task automatic check_forward_change();
    string     what;
    int        port;
    int        granted_before;
    int        length;
    longint    base;
    longint    close_ns;
    longint    busy_ns;
    longint    granted_ns;
    real       wire_end;
    real       over_ns;
    bit [63:0] status;

    what = "forward change behind a frame on the wire";
    port = FORWARD_PORT;
    void'(u_ring.post_write(hop_of(port), stream_address(port, 50), stream_word(4000, 16384, 250, 1)));
    void'(u_ring.post_write(hop_of(port), stream_address(port, 51), stream_word(4000, 16384, 250, 0)));
    u_ring.flush();
    base = tod_now + 5000;
    configure_gates(8'h67, port, base);
    close_ns = base + FORWARD_OPEN_NS;

    // Long frame at the start of the pass, and its busy-until time
    wait_until_ns(base - 500);
    granted_before = u_qm.frame_grants[port];
    u_qm.push(port, 50, FORWARD_FIRST);
    wait_grant(port, granted_before, base + 1000, granted_ns);
    wait_cycles(4);
    if (granted_ns < 0 || !u_mac.busy[port]) begin
      fail($sformatf("%s: port %0d did not put its %0d-octet frame on the wire at the start of the pass at %0d ns",
                     what, port, FORWARD_FIRST, base));
      return;
    end
    u_ring.read(hop_of(port), register_address(port, REG_PORT_STATUS), status);
    busy_ns = tod_now + longint'(signed'(status[47:16] - 32'(tod_now)));

    // The time of day stands still, moves forward and stands still again.
    // The gates follow the new time only once time_ns has it, so the judge
    // allows them the change as lag meanwhile.
    model.gate_lag_ns = normal_gate_lag + FORWARD_CHANGE_NS;
    u_ptp.tick_ns = 0;
    #(FORWARD_STILL_NS);
    step_time_of_day(FORWARD_CHANGE_NS);
    #(FORWARD_STILL_NS);
    u_ptp.tick_ns = 8;

    // Class 0 frame that fits behind busy_until but not behind the wire
    wait_cycles(60);
    model.gate_lag_ns = normal_gate_lag;
    length   = int'((close_ns - FORWARD_SPARE_NS - busy_ns) / 8) - 20;
    wire_end = u_mac.start_real[port] + real'(wire_ns(FORWARD_FIRST)) + tod_offset();
    over_ns  = wire_end + real'(wire_ns(length)) - real'(close_ns);
    $display("INFO %s: port %0d busy_until %0d ns, the long frame ends on the wire at %0.1f ns, and a %0d-octet class 0 frame behind it would end %0.1f ns after the close at %0d ns",
             what, port, busy_ns, wire_end, length, over_ns, close_ns);
    if (length < 64 || over_ns <= 0.0) begin
      fail($sformatf("%s: busy_until of port %0d reads %0d ns, which leaves no room for the case before the close at %0d ns",
                     what, port, busy_ns, close_ns));
      return;
    end
    granted_before = u_qm.frame_grants[port];
    u_qm.push(port, 51, length);
    wait_until_ns(close_ns);
    if (u_qm.frame_grants[port] != granted_before)
      fail($sformatf("%s: port %0d granted a %0d-octet class 0 frame at %0d ns that ends %0.1f ns after its gate closes at %0d ns behind the frame on the wire",
                     what, port, length, u_qm.frame_grant_ns[port][granted_before], over_ns, close_ns));
    else begin
      wait_grant(port, granted_before, close_ns + FORWARD_SHUT_NS + 2000, granted_ns);
      if (granted_ns < 0)
        fail($sformatf("%s: port %0d did not grant the held class 0 frame in the next pass from %0d ns",
                       what, port, close_ns + FORWARD_SHUT_NS));
    end
    drain(20000.0, what);
    void'(u_ring.post_write(hop_of(port), register_address(port, REG_PORT_CTRL), {48'd0, 2'd0, 6'd2, 8'd0}));
    u_ring.flush();
  endtask

  // ==========================================================================
  // gates: forward changes of the time of day in sustained traffic
  // ==========================================================================

  // Every port carries the sustained workload of minimum frames, its MAC
  // reporting on the 94-cycle grid in port order, on a list whose entry 0
  // opens every class for 16 ms (Interface and Register Manual, section
  // 4.3). GRANT_LEAD stays at its reset value of 256 ns. Every 6 to 10
  // bursts the time of day stands still for 80 ns, moves forward by 36 to
  // 1,024 ns in one normal update and stands still for 80 ns again. The
  // move of busy_until follows within 16 cycles (section 9), so a change
  // made from about 14 cycles before the slot of a burst to 9 cycles after
  // it meets the dones of the burst, and each change lands on another of
  // those 24 cycles. Every frame fits its window with far more spare than
  // any such move, so every grant must still come 9 to 19 cycles after its
  // transmit-done, and every port be granted every 94 cycles.
  localparam int CHANGE_RUN    = 8'h77;
  localparam int CHANGE_COUNT  = 24;
  localparam int CHANGE_LENGTH = 64;
  localparam int CHANGE_FIRST  = -14;
  localparam int CHANGE_LEAST  = 9;

  // Cycle of the slot grid, 0 in the cycle in which a burst of frames starts
  function automatic int slot_cycle();
    return int'((cycle - u_mac.slot_origin) % u_mac.slot_cycles);
  endfunction

  task automatic check_changes_in_traffic();
    string  what;
    longint base;
    int     burst;
    int     still_cycles;
    int     size;
    int     place;
    int     gap;
    int     landed;
    int     late_before;

    what  = "forward changes in sustained traffic";
    burst = wire_cycles(CHANGE_LENGTH);

    // Streams and lists of every port
    configure_streams(CHANGE_RUN);
    base = tod_now + 32000;
    configure_gates_many(CHANGE_RUN, '1, base, 1);
    if (tod_now > base - 1000)
      fail($sformatf("%s: the lists were requested at %0d ns, too late for their base time %0d ns", what, tod_now, base));
    wait_until_ns(base + 1000);

    start_sustained(CHANGE_RUN, '1, CHANGE_LENGTH);
    wait_cycles(200 + 3 * burst);
    start_measuring('1);

    // Sizes rise evenly over the changes, and the cycles are taken in a
    // stride of 7, so neighbouring cycles get distant sizes.
    still_cycles = int'(FORWARD_STILL_NS / period_ns);
    for (int k = 0; k < CHANGE_COUNT; k++) begin
      size  = 36 + (988 * k) / (CHANGE_COUNT - 1);
      place = (CHANGE_FIRST + (7 * k) % CHANGE_COUNT + burst) % burst;
      gap   = 6 + (3 * k) % 5;
      wait_cycles((gap - 1) * burst);
      while (slot_cycle() != (place - still_cycles + burst) % burst)
        @(posedge clk_core);
      late_before          = late_grants;
      recent_done_to_grant = 0;
      recent_interval      = 0;

      // Stand still, change in one update and stand still again
      model.gate_lag_ns = normal_gate_lag + size;
      u_ptp.tick_ns     = 0;
      #(FORWARD_STILL_NS);
      landed = slot_cycle();
      step_time_of_day(size);
      #(FORWARD_STILL_NS);
      u_ptp.tick_ns = 8;
      wait_cycles(60);
      model.gate_lag_ns = normal_gate_lag;

      // Grants of the dones that the change met
      wait_cycles(burst);
      $display("INFO %s: change of %0d ns in cycle %0d of the slot, done to grant at most %0d cycles (port %0d), grant interval at most %0d cycles (port %0d)",
               what, size, landed, recent_done_to_grant, recent_done_port, recent_interval, recent_interval_port);
      if (late_grants != late_before)
        fail($sformatf("%s: after a change of %0d ns in cycle %0d of the slot, %0d grants came late, the latest of port %0d %0d cycles after its transmit-done, over %0d",
                       what, size, landed, late_grants - late_before, recent_done_port, recent_done_to_grant, DONE_TO_GRANT));
      if (recent_interval > GRANT_INTERVAL)
        fail($sformatf("%s: after a change of %0d ns in cycle %0d of the slot, grants of port %0d came %0d cycles apart, over %0d",
                       what, size, landed, recent_interval_port, recent_interval, GRANT_INTERVAL));
    end

    wait_cycles(2 * burst);
    u_qm.stop_feeds();
    measuring = 0;
    check_throughput(what);
    if (best_done_to_grant < CHANGE_LEAST)
      fail($sformatf("%s: a grant came %0d cycles after its transmit-done, under %0d", what, best_done_to_grant, CHANGE_LEAST));
    $display("INFO %s: done to grant from %0d to %0d cycles, %0d grants later than %0d cycles",
             what, best_done_to_grant, worst_done_to_grant, late_grants, DONE_TO_GRANT);

    drain(20000.0, what);
    foreach (u_mac.slotted[p])
      u_mac.slotted[p] = 0;
    for (int p = 0; p < PORTS; p++)
      void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL), {48'd0, 2'd0, 6'd2, 8'd0}));
    u_ring.flush();
  endtask
