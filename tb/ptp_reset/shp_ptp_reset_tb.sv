// ============================================================================
// shp_ptp_reset_tb.sv
// PTP reset asserted around a time-of-day capture edge
// ============================================================================

`timescale 1ns/1ps

module shp_ptp_reset_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_PERIOD = 7.14;
  localparam real PTP_PERIOD  = 8.0;
  localparam real RESET_NS    = 160.0;
  localparam real GLITCH_NS   = 3.0;
  localparam real SETUP_NS    = 0.3;
  localparam real HOLD_NS     = 0.2;
  localparam real FIRST_NS    = 100.0;
  localparam real HOLD_OFF_NS = 4.0 * PTP_PERIOD;

  // Offsets of the assertion from a capture edge, in ns
  localparam int  OFFSETS = 5;
  localparam real OFFSET_NS [OFFSETS] = '{-2.0, -0.25, -0.1, 0.1, 2.0};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core;
  logic        clk_ptp;
  logic        rst_ptp_n;
  logic        ptp_reset_n;
  logic [63:0] tod_ns;
  logic [63:0] time_ns;

  // The reset reaches the time unit through its synchronizer, as in the top.
  shp_reset_sync u_ptp_reset (
    .clk         (clk_ptp),
    .reset_in_n  (rst_ptp_n),
    .scan_mode   (1'b0),
    .reset_out_n (ptp_reset_n)
  );

  shp_top_time u_time (
    .clk_ptp   (clk_ptp),
    .rst_ptp_n (ptp_reset_n),
    .clk_core  (clk_core),
    .tod_ns    (tod_ns),
    .time_ns   (time_ns)
  );

  // ==========================================================================
  // Clocks and time of day
  // ==========================================================================

  real core_start;

  initial begin
    clk_ptp = 1'b0;
    #1.0;
    forever #(PTP_PERIOD / 2) clk_ptp = ~clk_ptp;
  end

  // The seed sets the phase of the core clock against the PTP clock.
  initial begin
    core_start = 0.01 * real'($urandom_range(0, 713));
    clk_core   = 1'b0;
    #(core_start);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    tod_ns = 64'h0000_00ff_ffff_0000;
    forever @(posedge clk_ptp) tod_ns <= tod_ns + 64'd8;
  end

  // ==========================================================================
  // Holding register monitor
  // ==========================================================================

  // Zero-delay simulation cannot show metastability, so this monitor stands in for it. A change
  // of the holding register's load enable that no clk_ptp edge caused, within SETUP_NS before
  // or HOLD_NS after an edge, leaves unknown every bit of tod_held that the load at that edge
  // would change. The run level's own synchronizer is not modelled, and the offsets on both
  // sides of the edge give both ways in which its first stage can resolve.
  bit          monitoring;
  string       case_name;
  int          errors;
  realtime     last_edge;
  logic [63:0] edge_sample;
  logic [63:0] edge_held;
  bit          unknown_next;
  realtime     toggle_changed;
  logic [63:0] torn_value;
  int          torn_loads;

  // Clean loads of tod_held, value and time
  logic [63:0] load_value [$];
  realtime     load_time [$];

  function automatic void error(string text);
    errors++;
    $display("ERROR %s: %s", case_name, text);
  endfunction

  task automatic make_unknown(logic [63:0] mask, string cause);
    torn_value = u_time.tod_held;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (mask[bit_index])
        torn_value[bit_index] = 1'bx;
    end
    force u_time.tod_held = torn_value;
    release u_time.tod_held;
    torn_loads++;
    $display("INFO %s: %0d bits of tod_held unknown, %s", case_name, $countones(mask), cause);
  endtask

  // Values are read before the edge's updates, and a torn load is applied just after them.
  initial begin
    last_edge      = 0.0;
    toggle_changed = -1000.0;
    unknown_next   = 1'b0;
    torn_loads     = 0;
    forever begin
      @(posedge clk_ptp);
      last_edge   = $realtime;
      edge_sample = u_time.tod_sample;
      edge_held   = u_time.tod_held;
      if (u_time.capture === 1'b1) begin
        if (monitoring && $realtime - toggle_changed < HOLD_OFF_NS - 0.001)
          error($sformatf("tod_held loaded %0.2f ns after a toggle change, within four PTP cycles",
                          $realtime - toggle_changed));
        if (!unknown_next) begin
          load_value.push_back(edge_sample);
          load_time.push_back($realtime);
        end
      end
      if (unknown_next) begin
        unknown_next = 1'b0;
        #0.001;
        make_unknown(edge_sample ^ edge_held, "load enable changed in the setup window");
      end
    end
  end

  initial begin
    forever begin
      @(u_time.capture);
      if (monitoring && $realtime != last_edge) begin
        error($sformatf("capture changed %0.2f ns after a clk_ptp edge, not at an edge", $realtime - last_edge));
        if ($realtime - last_edge < HOLD_NS)
          make_unknown(edge_sample ^ edge_held, "load enable changed in the hold window");
        if (last_edge + PTP_PERIOD - $realtime < SETUP_NS)
          unknown_next = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(u_time.ptp_toggle);
      if (monitoring) begin
        if ($realtime != last_edge)
          error($sformatf("ptp_toggle changed %0.2f ns after a clk_ptp edge, not at an edge", $realtime - last_edge));
        toggle_changed = $realtime;
      end
    end
  end

  // ==========================================================================
  // time_ns checks
  // ==========================================================================

  // In a case, time_ns holds from the assertion until the first capture after release arrives.
  // Only a clean capture taken up to two PTP cycles after the assertion may reach it meanwhile.
  localparam int IDLE    = 0;
  localparam int HOLDING = 1;
  localparam int RESUMED = 2;

  int          state;
  realtime     assert_time;
  realtime     release_time;
  realtime     first_time;
  logic [63:0] seen_time;
  int          unknown_cycles;

  function automatic bit clean_load(logic [63:0] value, realtime latest, realtime earliest);
    foreach (load_value[i]) begin
      if (load_value[i] === value && load_time[i] <= latest && load_time[i] >= earliest)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // time_ns changes at the rising edge and is read at the falling one. The partitions' input
  // register takes it one core period after the change.
  initial begin
    state          = IDLE;
    unknown_cycles = 0;
    forever begin
      @(negedge clk_core);
      if (monitoring) begin
        if ($isunknown(time_ns)) begin
          unknown_cycles++;
          if (unknown_cycles == 1)
            error($sformatf("time_ns unknown (%h) %0.1f ns after the assertion", time_ns, $realtime - assert_time));
        end else if (time_ns !== seen_time) begin
          if (time_ns < seen_time && !$isunknown(seen_time))
            error($sformatf("time_ns went back from %h to %h", seen_time, time_ns));
          if (state == HOLDING && rst_ptp_n === 1'b0) begin
            if (!clean_load(time_ns, assert_time + 2.0 * PTP_PERIOD, 0.0))
              error($sformatf("time_ns changed to %h %0.1f ns into the reset, which is no capture from before it took effect",
                              time_ns, $realtime - assert_time));
          end else if (state == HOLDING) begin
            if (clean_load(time_ns, $realtime, release_time)) begin
              state      = RESUMED;
              first_time = $realtime;
            end else if (!clean_load(time_ns, assert_time + 2.0 * PTP_PERIOD, 0.0))
              error($sformatf("time_ns changed to %h %0.1f ns after release, which is no clean capture", time_ns,
                              $realtime - release_time));
          end else if (!clean_load(time_ns, $realtime, 0.0))
            error($sformatf("time_ns changed to %h, which is no clean capture", time_ns));
        end
        seen_time = time_ns;
        if (state == RESUMED && !$isunknown(time_ns) && tod_ns - time_ns > 64'(longint'(FIRST_NS - CORE_PERIOD)))
          error($sformatf("time_ns lags tod_ns by %0d ns", tod_ns - time_ns));
      end
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Moves the time of day so that the capture two loads ahead takes the next multiple of 2^20 ns
  // and replaces a value 32 ns below it, which differs in 15 bits or more. The reset is then
  // asserted at the offset from that capture edge, with the toggle at the given value.
  task automatic reset_case(bit toggle, real offset_ns, real length_ns);
    realtime     capture_edge;
    real         arrival_ns;
    logic [63:0] boundary;
    case_name = $sformatf("toggle %0d, reset %0.2f ns %s the capture edge for %0.0f ns", toggle,
                          offset_ns < 0.0 ? -offset_ns : offset_ns, offset_ns < 0.0 ? "before" : "after", length_ns);
    do begin
      @(posedge clk_ptp);
      #0.01;
    end while (!(u_time.capture === 1'b1 && u_time.ptp_toggle === toggle));
    boundary     = ((tod_ns >> 20) + 64'd1) << 20;
    tod_ns       = boundary - 64'd56;
    capture_edge = last_edge + 9.0 * PTP_PERIOD;
    #(capture_edge + offset_ns - $realtime);

    unknown_cycles = 0;
    assert_time    = $realtime;
    state          = HOLDING;
    rst_ptp_n      = 1'b0;
    #(length_ns);
    rst_ptp_n      = 1'b1;
    release_time   = $realtime;

    #(2.0 * FIRST_NS);
    if (state != RESUMED) begin
      error($sformatf("no capture after release reached time_ns within %0.0f ns", 2.0 * FIRST_NS));
    end else begin
      arrival_ns = first_time + CORE_PERIOD / 2.0 - release_time;
      if (arrival_ns > FIRST_NS)
        error($sformatf("the first capture after release reached the partitions %0.1f ns after release, above %0.0f ns",
                        arrival_ns, FIRST_NS));
      else
        $display("INFO %s: first capture at the partitions %0.1f ns after release", case_name, arrival_ns);
    end
    if (unknown_cycles > 1)
      $display("INFO %s: time_ns unknown for %0d core cycles", case_name, unknown_cycles);
    state = IDLE;
    #(5.0 * PTP_PERIOD);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    monitoring = 1'b0;
    errors     = 0;
    case_name  = "power-up";
    rst_ptp_n  = 1'bx;
    #0.5;
    rst_ptp_n = 1'b0;
    #(RESET_NS);
    rst_ptp_n = 1'b1;
    #(2.0 * FIRST_NS);
    if ($isunknown(time_ns))
      error($sformatf("time_ns unknown (%h) %0.0f ns after the power-up reset", time_ns, 2.0 * FIRST_NS));
    seen_time  = time_ns;
    monitoring = 1'b1;

    foreach (OFFSET_NS[i]) begin
      reset_case(1'b0, OFFSET_NS[i], RESET_NS);
      reset_case(1'b1, OFFSET_NS[i], RESET_NS);
    end

    // A reset far shorter than the minimum must not tear the time either. Asserted just after an
    // edge, it lets the run level rise one cycle after the toggle's reset.
    reset_case(1'b0, -0.1, GLITCH_NS);
    reset_case(1'b1, -0.1, GLITCH_NS);
    reset_case(1'b0, 0.1, GLITCH_NS);
    reset_case(1'b1, 0.1, GLITCH_NS);

    $display("INFO core clock started at %0.2f ns, %0d clean loads of tod_held, %0d unknown loads",
             core_start, load_value.size(), torn_loads);
    if (errors == 0) begin
      $display("PTP RESET PASS");
      $finish;
    end
    $display("PTP RESET FAIL, %0d errors", errors);
    $fatal(1, "PTP reset bench failed");
  end

endmodule
