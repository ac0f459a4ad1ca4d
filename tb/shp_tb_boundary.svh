// ============================================================================
// shp_tb_boundary.svh
// Gate lists across 2^24 ns and 2^27 ns time boundaries
// ============================================================================

  // ==========================================================================
  // gates: lists across boundaries of the time of day
  // ==========================================================================

  // The gate engine holds close times and entry ends as their low 27 or 24
  // bits and a carry into the bits above, which only matters when a run of
  // entries crosses a 2^27 ns or 2^24 ns boundary of the time of day, so
  // each list here runs across one. Local port 2 of partition 0 runs four
  // entries, and entry 0 ends 1 us before the boundary. Class 1 is open in
  // entries 0 and 1, across the boundary, and classes 0, 2 and 4 or 5 open
  // and close on either side of it. A 200-octet frame of class 1 that
  // arrives 2 us into entry 0 has at least 6 us of window left and must be
  // granted at once. A 1000-octet frame that arrives 500 ns into entry 1
  // cannot end before class 1 closes and must wait for the next entry 0.
  // The first list starts 13 us before a 2^24 ns boundary. The second
  // replaces it on the running port, and its entry 0 ends 1 us before a
  // 2^27 ns boundary.
  localparam int       BOUNDARY_PORT    = 2;
  localparam int       BOUNDARY_STREAM  = 40;
  localparam int       BOUNDARY_LENGTH  = 4;
  localparam longint   BOUNDARY_LEAD_NS = 1000;
  localparam bit [7:0] BOUNDARY_GATES [2][BOUNDARY_LENGTH] = '{'{8'h23, 8'h26, 8'h24, 8'h00},
                                                             '{8'h13, 8'h16, 8'h14, 8'h00}};
  localparam int       BOUNDARY_NS    [BOUNDARY_LENGTH] = '{8000, 3000, 2000, 2000};

  // Writes list 0 or 1, with entry 0 of first_ns, to the administrative
  // half and asks for it at base_ns
  task automatic request_boundary_list(int list, longint base_ns, longint first_ns);
    bit [63:0] control;
    int        port;
    port = BOUNDARY_PORT;
    u_ring.read(hop_of(port), register_address(port, REG_PORT_CTRL), control);
    for (int e = 0; e < BOUNDARY_LENGTH; e++)
      void'(u_ring.post_write(hop_of(port), gate_address(port, !control[25], e),
                              {32'd0, BOUNDARY_GATES[list][e], 24'(e == 0 ? first_ns : BOUNDARY_NS[e])}));
    void'(u_ring.post_write(hop_of(port), register_address(port, REG_ADMIN_BASE), base_ns));
    void'(u_ring.post_write(hop_of(port), register_address(port, REG_PORT_CTRL),
                            {39'd0, 1'b1, 2'd0, 6'd0, 2'd0, 6'(BOUNDARY_LENGTH), 7'd0, 1'b1}));
    u_ring.flush();
    if (tod_now > base_ns - 1000)
      fail($sformatf("list across a boundary: port %0d requested its list at %0d ns, too late for its base time %0d ns",
                     port, tod_now, base_ns));
  endtask

  // Entries 0 to 2 in phase with base_ns, and both frames of class 1
  task automatic run_across_boundary(string what, int list, longint base_ns, longint first_ns);
    int     port;
    int     granted_before;
    longint granted_ns;
    longint second_ns;
    port      = BOUNDARY_PORT;
    second_ns = base_ns + first_ns;
    fork
      begin
        check_entry(port, BOUNDARY_GATES[list][0], base_ns, first_ns, {what, ", entry 0"});
        check_entry(port, BOUNDARY_GATES[list][1], second_ns, BOUNDARY_NS[1], {what, ", entry 1"});
        check_entry(port, BOUNDARY_GATES[list][2], second_ns + BOUNDARY_NS[1], BOUNDARY_NS[2], {what, ", entry 2"});
      end
      begin
        wait_until_ns(base_ns + 2000);
        granted_before = u_qm.frame_grants[port];
        u_qm.push(port, BOUNDARY_STREAM, 200);
        wait_grant(port, granted_before, base_ns + 5000, granted_ns);
        if (granted_ns < 0)
          fail($sformatf("%s: port %0d did not grant a class 1 frame by %0d ns, with its gate open until %0d ns",
                         what, port, tod_now, second_ns + BOUNDARY_NS[1]));

        wait_until_ns(second_ns + 500);
        granted_before = u_qm.frame_grants[port];
        u_qm.push(port, BOUNDARY_STREAM, 1000);
        wait_until_ns(second_ns + 6800);
        if (u_qm.frame_grants[port] != granted_before)
          fail($sformatf("%s: port %0d granted a 1000-octet class 1 frame that cannot end before its gate closes at %0d ns",
                         what, port, second_ns + BOUNDARY_NS[1]));
        wait_grant(port, granted_before, second_ns + 10000, granted_ns);
        if (granted_ns < 0)
          fail($sformatf("%s: port %0d did not grant the held class 1 frame in the next entry 0 from %0d ns",
                         what, port, second_ns + 7000));
      end
    join
  endtask

  task automatic check_time_boundaries();
    longint    boundary;
    longint    base;
    longint    first_ns;
    longint    cycle_ns;
    string     what;

    // A 2^24 ns boundary that is not a 2^27 ns one
    boundary = (((tod_now + 100000) >> 24) + 1) << 24;
    if (boundary % (64'd1 << 27) == 0)
      boundary += 64'd1 << 24;
    base = boundary - BOUNDARY_LEAD_NS - BOUNDARY_NS[0];
    what = "list across a 2^24 ns boundary";
    step_time(base - 12000);
    void'(u_ring.post_write(hop_of(BOUNDARY_PORT), stream_address(BOUNDARY_PORT, BOUNDARY_STREAM),
                            stream_word(1536, 16384, 96, 1)));
    u_ring.flush();
    request_boundary_list(0, base, BOUNDARY_NS[0]);
    run_across_boundary(what, 0, base, BOUNDARY_NS[0]);
    drain(20000.0, what);

    // A 2^27 ns boundary, reached by a step that the running list follows
    // with a search. The second list starts 500 ns into a closed entry 3 of
    // the first, so that no open run of the old list reaches its base time.
    boundary = (((tod_now + 100000) >> 27) + 1) << 27;
    what     = "list across a 2^27 ns boundary";
    step_time(boundary - 52000);
    wait_until_ns(boundary - 52000 + model.search_ns + 2000);
    cycle_ns = 0;
    for (int e = 0; e < BOUNDARY_LENGTH; e++)
      cycle_ns += BOUNDARY_NS[e];
    base = base + cycle_ns - BOUNDARY_NS[3] + 500;
    base += (boundary - BOUNDARY_LEAD_NS - 8000 - base) / cycle_ns * cycle_ns;
    first_ns = boundary - BOUNDARY_LEAD_NS - base;
    if (base < tod_now + 4000)
      fail($sformatf("%s: the change at %0d ns leaves too little time for its request at %0d ns", what, base, tod_now));
    request_boundary_list(1, base, first_ns);
    run_across_boundary(what, 1, base, first_ns);
    drain(20000.0, what);

    void'(u_ring.post_write(hop_of(BOUNDARY_PORT), register_address(BOUNDARY_PORT, REG_PORT_CTRL),
                            {48'd0, 2'd0, 6'(BOUNDARY_LENGTH), 8'd0}));
    u_ring.flush();
  endtask
