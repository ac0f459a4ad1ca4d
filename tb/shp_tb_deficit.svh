// ============================================================================
// shp_tb_deficit.svh
// Deficit order of a class that enters the selection
// ============================================================================

  // ==========================================================================
  // order, continued: a class that enters beside a charge or a tie
  // ==========================================================================

  // A class without candidates has a deficit of 0, and takes its place in
  // the order when its first candidate arrives. Each case holds two frames
  // of class 3 outstanding on its port, so the candidates behind them meet
  // at the next done, and every quantum is 0, so a charged class stays
  // below 0.
  localparam int HOLD_STREAM   = 90;
  localparam int FIRST_STREAM  = 91;
  localparam int SECOND_STREAM = 92;
  localparam int ENTER_STREAM  = 93;
  localparam int EMPTY_STREAM  = 94;
  localparam int HOLD_LENGTH   = 200;
  localparam int ENTRY_LENGTH  = 64;

  // Port 2 takes a class at 0 beside a class already at 0 whose only
  // eligible frame is younger. Each charge port takes a class a few cycles
  // before the done that lets a frame of class 1 through, and one of the
  // offsets brings its class answer into the cycle of that frame's charge.
  // A descriptor reaches its class answer in about 15 cycles, and a done
  // reaches the charge in about 9. The ports' frames of class 3 differ by
  // 16 octets, so that their dones, arrivals and charges do not meet.
  localparam int TIE_PORT     = 2;
  localparam int CHARGE_CASES = 14;
  localparam int CHARGE_PORTS   [CHARGE_CASES] = '{0, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
  localparam int CHARGE_OFFSETS [CHARGE_CASES] = '{-12, -11, -10, -9, -8, -7, -6, -5, -4, -3, -2, -1, 0, 1};

  int entry_grants [PORTS][$];
  bit entry_watch;

  initial
    entry_watch = 0;

  always @(posedge clk_core)
    if (entry_watch && qm_grant_valid === 1'b1 && qm_grant_ready === 1'b1 && qm_grant_data[2:0] != 3'd7)
      entry_grants[qm_grant_data[13:10]].push_back(qm_grant_data[9:3]);

  // Streams of the cases and their classes, with every quantum at 0
  task automatic entry_streams(int port);
    void'(u_ring.post_write(hop_of(port), stream_address(port, HOLD_STREAM), stream_word(16 * 1023, 16384, 1023, 3)));
    void'(u_ring.post_write(hop_of(port), stream_address(port, FIRST_STREAM), stream_word(16 * 1023, 16384, 1023, 1)));
    void'(u_ring.post_write(hop_of(port), stream_address(port, SECOND_STREAM), stream_word(16 * 1023, 16384, 1023, 1)));
    void'(u_ring.post_write(hop_of(port), stream_address(port, ENTER_STREAM), stream_word(16 * 1023, 16384, 1023, 2)));
    void'(u_ring.post_write(hop_of(port), stream_address(port, EMPTY_STREAM), stream_word(0, 0, 1023, 1)));
    for (int c = 1; c <= 3; c++)
      void'(u_ring.post_write(hop_of(port), register_address(port, REG_CLASS_CFG + c), {32'd0, 16'd0, 2'd0, 14'd16383}));
  endtask

  task automatic wait_entry_grants(int port, int count, int limit);
    int waited;
    waited = 0;
    while (entry_grants[port].size() < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  // The stream of a port's grant in the case, against the manual's order
  task automatic check_entry_grant(string what, int port, int index, int expected);
    if (entry_grants[port].size() <= index)
      fail($sformatf("%s: port %0d gave %0d frame grants, expected at least %0d", what, port,
                     entry_grants[port].size(), index + 1));
    else if (entry_grants[port][index] != expected)
      fail($sformatf("%s: port %0d granted stream %0d as its grant %0d, expected stream %0d of the class with the larger deficit or the older frame",
                     what, port, entry_grants[port][index], index + 1, expected));
  endtask

  task automatic check_deficit_entries();
    int     port;
    longint send_cycle [CHARGE_CASES];
    bit     entered [CHARGE_CASES];
    bit     pending;
    int     waited;

    u_qm.ready_percent = 100;
    foreach (entry_grants[p])
      entry_grants[p].delete();
    entry_streams(TIE_PORT);
    foreach (CHARGE_PORTS[i])
      entry_streams(CHARGE_PORTS[i]);
    u_ring.flush();
    entry_watch = 1;

    // Two frames of class 3 outstanding on every port of the cases
    u_qm.push(TIE_PORT, HOLD_STREAM, HOLD_LENGTH);
    u_qm.push(TIE_PORT, HOLD_STREAM, HOLD_LENGTH);
    foreach (CHARGE_PORTS[i]) begin
      u_qm.push(CHARGE_PORTS[i], HOLD_STREAM, HOLD_LENGTH + 16 * i);
      u_qm.push(CHARGE_PORTS[i], HOLD_STREAM, HOLD_LENGTH);
    end
    wait_entry_grants(TIE_PORT, 2, 200);
    foreach (CHARGE_PORTS[i])
      wait_entry_grants(CHARGE_PORTS[i], 2, 200);

    // Tie: class 1 enters at 0 with a frame behind an empty bucket, then
    // class 2 at 0 and a younger frame of class 1
    u_qm.push(TIE_PORT, EMPTY_STREAM, ENTRY_LENGTH);
    u_qm.push(TIE_PORT, ENTER_STREAM, ENTRY_LENGTH);
    u_qm.push(TIE_PORT, FIRST_STREAM, ENTRY_LENGTH);

    // Charge: two frames of class 1 wait at 0, one is granted at the done,
    // and class 2 enters at an offset from the end of the frame on the wire
    foreach (CHARGE_PORTS[i]) begin
      u_qm.push(CHARGE_PORTS[i], FIRST_STREAM, ENTRY_LENGTH);
      u_qm.push(CHARGE_PORTS[i], SECOND_STREAM, ENTRY_LENGTH);
      send_cycle[i] = -1;
      entered[i]    = 0;
    end
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      pending = 0;
      foreach (CHARGE_PORTS[i]) begin
        port = CHARGE_PORTS[i];
        if (send_cycle[i] < 0 && u_mac.busy[port])
          send_cycle[i] = u_mac.wire_end_cycle[port] + CHARGE_OFFSETS[i];
        if (!entered[i] && send_cycle[i] >= 0 && cycle >= send_cycle[i]) begin
          u_qm.push(port, ENTER_STREAM, ENTRY_LENGTH);
          entered[i] = 1;
        end
        if (!entered[i])
          pending = 1;
      end
    end while (pending && waited < 1000);

    // Each port's grants after its two frames of class 3
    wait_entry_grants(TIE_PORT, 4, 1500);
    check_entry_grant("class entering at 0 beside a class at 0", TIE_PORT, 2, ENTER_STREAM);
    check_entry_grant("class entering at 0 beside a class at 0", TIE_PORT, 3, FIRST_STREAM);
    foreach (CHARGE_PORTS[i]) begin
      port = CHARGE_PORTS[i];
      wait_entry_grants(port, 5, 1500);
      check_entry_grant($sformatf("class entering at 0 beside a charge, sent %0d cycles from the end of the frame on the wire",
                                  CHARGE_OFFSETS[i]), port, 3, ENTER_STREAM);
    end

    // The frame behind the empty bucket goes once its bucket is written full
    u_ring.write(hop_of(TIE_PORT), stream_address(TIE_PORT, EMPTY_STREAM), stream_word(16 * 1023, 16384, 1023, 1));
    wait_entry_grants(TIE_PORT, 5, 1500);
    check_entry_grant("frame behind a bucket written full", TIE_PORT, 4, EMPTY_STREAM);
    entry_watch = 0;
  endtask
