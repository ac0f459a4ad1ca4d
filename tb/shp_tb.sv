// ============================================================================
// shp_tb.sv
// Self-checking top-level testbench of the shaper
// ============================================================================

module shp_tb;

  import shp_model_pkg::*;
  import shp_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic         clk_core;
  logic         clk_ptp;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ptp_n;
  logic         rst_ring_n;
  logic         qm_desc_valid;
  logic         qm_desc_ready;
  logic [27:0]  qm_desc_data;
  logic         qm_grant_valid;
  logic         qm_grant_ready;
  logic [13:0]  qm_grant_data;
  logic         mac_done_valid;
  logic [3:0]   mac_done_port;
  logic [13:0]  mac_done_len;
  logic [127:0] mac_gate;
  logic [63:0]  tod_ns;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  shp_top dut (
    .clk_core       (clk_core),
    .clk_ptp        (clk_ptp),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ptp_n      (rst_ptp_n),
    .rst_ring_n     (rst_ring_n),
    .qm_desc_valid  (qm_desc_valid),
    .qm_desc_ready  (qm_desc_ready),
    .qm_desc_data   (qm_desc_data),
    .qm_grant_valid (qm_grant_valid),
    .qm_grant_ready (qm_grant_ready),
    .qm_grant_data  (qm_grant_data),
    .mac_done_valid (mac_done_valid),
    .mac_done_port  (mac_done_port),
    .mac_done_len   (mac_done_len),
    .mac_gate       (mac_gate),
    .tod_ns         (tod_ns),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  shp_tb_qm u_qm (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .qm_desc_valid  (qm_desc_valid),
    .qm_desc_data   (qm_desc_data),
    .qm_desc_ready  (qm_desc_ready),
    .qm_grant_valid (qm_grant_valid),
    .qm_grant_data  (qm_grant_data),
    .qm_grant_ready (qm_grant_ready)
  );

  shp_tb_mac u_mac (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .mac_done_valid (mac_done_valid),
    .mac_done_port  (mac_done_port),
    .mac_done_len   (mac_done_len)
  );

  shp_tb_ptp u_ptp (
    .clk_ptp        (clk_ptp),
    .tod_ns         (tod_ns)
  );

  shp_tb_ring u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real PTP_PERIOD_NS   = 8.0;
  localparam real RING_PERIOD_NS  = 40.0;
  localparam real RESET_NS        = 160.0;
  localparam real TIME_DEFINED_NS = 100.0;
  localparam int  CLEAR_CYCLES    = 256;
  localparam int  READY_CYCLES    = 270;
  localparam int  DONE_TO_GRANT   = 19;
  localparam int  GRANT_INTERVAL  = 94;

  string  test;
  real    watchdog_ns;

  // Test inputs
  bit [31:0] stream_table [0:4095];
  bit [31:0] class_table  [0:4095];
  bit [31:0] gate_table   [0:4095];

  initial begin
    clk_core   = 1'b0;
    clk_ptp    = 1'b0;
    clk_ring   = 1'b0;
    rst_core_n = 1'b0;
    rst_ptp_n  = 1'b0;
    rst_ring_n = 1'b0;
    scan_in    = 9'd0;
    cycle      = 0;
  end

  always @(negedge clk_core)
    cycle++;

  // ==========================================================================
  // Reset and interface monitors
  // ==========================================================================

  longint core_release_cycle;
  longint core_low_cycles;
  bit     ready_seen;
  bit     ready_late_reported;
  int     ready_rise_worst;
  bit     monitors_on;

  initial begin
    core_release_cycle  = -1;
    core_low_cycles     = 0;
    ready_seen          = 0;
    ready_late_reported = 0;
    ready_rise_worst    = 0;
    monitors_on         = 0;
  end

  function automatic bit core_running();
    return rst_core_n === 1'b1 && ready_seen;
  endfunction

  always @(posedge clk_core) begin
    longint since;
    if (rst_core_n !== 1'b1) begin
      core_low_cycles++;
      core_release_cycle = -1;
      ready_seen         = 0;
      if (core_low_cycles > 1) begin
        if (qm_desc_ready !== 1'b0)
          fail("qm_desc_ready is not low during the core reset");
        if (qm_grant_valid !== 1'b0)
          fail("qm_grant_valid is not low during the core reset");
        if (mac_gate !== '1)
          fail("mac_gate is not all ones during the core reset");
      end
    end else begin
      core_low_cycles = 0;
      if (core_release_cycle < 0) begin
        core_release_cycle  = cycle;
        ready_late_reported = 0;
      end
      since = cycle - core_release_cycle;
      if ($isunknown(qm_desc_ready) || $isunknown(qm_grant_valid) || $isunknown(mac_gate))
        fail($sformatf("a control output is unknown %0d cycles after the core reset (ready %b, grant %b)",
                       since, qm_desc_ready, qm_grant_valid));
      if (!ready_seen) begin
        if (qm_grant_valid === 1'b1)
          fail("a grant during the memory clear");
        if (mac_gate !== '1)
          fail("mac_gate is not all ones during the memory clear");
        if (qm_desc_ready === 1'b1) begin
          ready_seen = 1;
          if (since < CLEAR_CYCLES)
            fail($sformatf("qm_desc_ready rose %0d cycles after the core reset, before the %0d-cycle clear",
                           since, CLEAR_CYCLES));
          if (since > ready_rise_worst)
            ready_rise_worst = since;
        end else if (since > READY_CYCLES && !ready_late_reported) begin
          fail($sformatf("qm_desc_ready is still low %0d cycles after the core reset", since));
          ready_late_reported = 1;
        end
      end else if (qm_desc_ready !== 1'b1)
        fail("qm_desc_ready fell outside a core reset");
    end
  end

  // Gate outputs against the schedule, every cycle in the runs that ask for
  // it, and ports that hold an eligible candidate without a grant
  bit live_on;
  bit gates_every_cycle;

  initial begin
    live_on           = 1;
    gates_every_cycle = 0;
  end

  always @(posedge clk_core) begin
    if (monitors_on && core_running() && cycle - core_release_cycle > READY_CYCLES + 8) begin
      if (gates_every_cycle || cycle % 8 == 0)
        model.check_gates(tod_now, mac_gate);
      if (cycle % 16 == 0) begin
        if (live_on && u_qm.ready_percent == 100)
          model.check_live(tod_now);
        else
          model.pause_live();
      end
    end
  end

  // ==========================================================================
  // Throughput figures
  // ==========================================================================

  bit     measuring;
  bit     measured_port [PORTS];
  longint pending_done [PORTS];
  longint last_grant [PORTS];
  longint grant_seen_cycle;
  bit     grant_seen;
  int     worst_done_to_grant;
  int     best_done_to_grant;
  int     recent_done_to_grant;
  int     recent_done_port;
  int     recent_interval;
  int     recent_interval_port;
  int     late_grants;
  int     worst_interval;
  int     worst_done_port;
  int     worst_interval_port;
  longint latency_samples;
  longint interval_samples;

  function automatic void start_measuring(bit [PORTS-1:0] ports);
    foreach (measured_port[p]) begin
      measured_port[p] = ports[p];
      pending_done[p]  = -1;
      last_grant[p]    = -1;
    end
    worst_done_to_grant  = 0;
    best_done_to_grant   = GRANT_INTERVAL;
    recent_done_to_grant = 0;
    recent_interval      = 0;
    late_grants          = 0;
    worst_interval       = 0;
    latency_samples      = 0;
    interval_samples     = 0;
    measuring            = 1;
  endfunction

  initial begin
    measuring  = 0;
    grant_seen = 0;
    grant_seen_cycle = 0;
    foreach (measured_port[p]) begin
      measured_port[p] = 0;
      pending_done[p]  = -1;
      last_grant[p]    = -1;
    end
  end

  always @(posedge clk_core) begin
    int port;
    int delay;
    if (rst_core_n !== 1'b1) begin
      grant_seen = 0;
    end else begin
      if (measuring && mac_done_valid === 1'b1 && measured_port[mac_done_port]
          && pending_done[mac_done_port] < 0)
        pending_done[mac_done_port] = cycle;
      if (qm_grant_valid === 1'b1 && !grant_seen) begin
        grant_seen       = 1;
        grant_seen_cycle = cycle;
      end
      if (qm_grant_valid === 1'b1 && qm_grant_ready === 1'b1) begin
        grant_seen = 0;
        port       = qm_grant_data[13:10];
        if (measuring && measured_port[port] && qm_grant_data[2:0] != 3'd7) begin
          if (pending_done[port] >= 0) begin
            delay = grant_seen_cycle - pending_done[port];
            latency_samples++;
            if (delay > worst_done_to_grant) begin
              worst_done_to_grant = delay;
              worst_done_port     = port;
            end
            if (delay < best_done_to_grant)
              best_done_to_grant = delay;
            if (delay > recent_done_to_grant) begin
              recent_done_to_grant = delay;
              recent_done_port     = port;
            end
            if (delay > DONE_TO_GRANT)
              late_grants++;
            pending_done[port] = -1;
          end
          if (last_grant[port] >= 0) begin
            interval_samples++;
            if (grant_seen_cycle - last_grant[port] > worst_interval) begin
              worst_interval      = grant_seen_cycle - last_grant[port];
              worst_interval_port = port;
            end
            if (grant_seen_cycle - last_grant[port] > recent_interval) begin
              recent_interval      = grant_seen_cycle - last_grant[port];
              recent_interval_port = port;
            end
          end
          last_grant[port] = grant_seen_cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count)
      @(posedge clk_ring);
  endtask

  task automatic wait_until_ns(longint time_ns);
    while (tod_now < time_ns)
      @(posedge clk_core);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!core_running() && waited < 2 * READY_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (!core_running())
      fail("the block never became ready after the core reset");
    @(posedge clk_core);
  endtask

  // All three resets from time zero, then the block's size from the ring.
  // The core keeps its last capture of the time of day through the PTP
  // reset and leaves its own reset before the new time reaches it, so its
  // first time update loads the stamp time from the old time. The new time
  // then comes as a step inside the hold-off. At the first power-on of a run
  // time_ns is undefined until the first capture, so the core reset is
  // released only once that capture has been carried.
  task automatic power_on(longint start_ns);
    bit [63:0] caps;
    bit [63:0] part_caps;
    longint    held_ns;
    held_ns = tod_now;
    u_ptp.set_time(start_ns);
    rst_core_n = 1'b0;
    rst_ptp_n  = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_NS + 40.0);
    rst_ptp_n  = 1'b1;
    rst_ring_n = 1'b1;
    if (held_ns > 0)
      #(13.0);
    else
      #(TIME_DEFINED_NS + 20.0);
    rst_core_n = 1'b1;
    wait_ready();
    if (held_ns > 0) begin
      model.reset_core(held_ns);
      model.time_step(start_ns, start_ns - held_ns);
    end else
      model.reset_core(tod_now);
    monitors_on = 1;
    u_ring.read(0, 16'h0100, caps);
    if (caps[3:0] < 4 || caps[3:0] > 12 || caps[63:4] != 0)
      fail($sformatf("top CAPS reads %016h, CANDIDATES must lie from 4 to 12", caps));
    else
      model.candidates = caps[3:0];
    for (int hop = 1; hop <= 4; hop++) begin
      u_ring.read(hop, 16'h0500, part_caps);
      if (part_caps != caps)
        fail($sformatf("partition %0d CAPS reads %016h, the top %016h", hop - 1, part_caps, caps));
    end
    $display("INFO CANDIDATES %0d", model.candidates);
  endtask

  task automatic core_reset(real length_ns);
    rst_core_n = 1'b0;
    model.reset_core(tod_now);
    measuring = 0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  // Tables in tests/cases, one row of hex words a line, the first word the
  // number of the run that uses the row
  task automatic load_tables();
    foreach (stream_table[i]) begin
      stream_table[i] = '1;
      class_table[i]  = '1;
      gate_table[i]   = '1;
    end
    $readmemh("tests/cases/streams.hex", stream_table);
    $readmemh("tests/cases/classes.hex", class_table);
    $readmemh("tests/cases/gates.hex", gate_table);
    if (stream_table[0] == '1 || class_table[0] == '1 || gate_table[0] == '1)
      fail("a table in tests/cases could not be read");
  endtask

  // Stream rows: run port stream rate burst class level
  task automatic configure_streams(int run, bit [PORTS-1:0] ports = '1);
    for (int i = 0; i + 6 < 4096 && stream_table[i] != '1; i += 7)
      if (stream_table[i] == run && ports[stream_table[i + 1]])
        void'(u_ring.post_write(hop_of(stream_table[i + 1]), stream_address(stream_table[i + 1], stream_table[i + 2]),
                                stream_word(stream_table[i + 6], stream_table[i + 3], stream_table[i + 4], stream_table[i + 5])));
    u_ring.flush();
  endtask

  // Class rows: run port class idle_slope hi_credit lo_credit max_length quantum
  task automatic configure_classes(int run, bit [PORTS-1:0] ports = '1);
    int port;
    for (int i = 0; i + 7 < 4096 && class_table[i] != '1; i += 8)
      if (class_table[i] == run && ports[class_table[i + 1]]) begin
        port = class_table[i + 1];
        if (class_table[i + 3] != 0 || class_table[i + 4] != 0 || class_table[i + 5] != 0)
          void'(u_ring.post_write(hop_of(port), class_address(port, class_table[i + 2], 1),
                                  class_word(class_table[i + 3], class_table[i + 4], class_table[i + 5])));
        if (class_table[i + 6] != 16383 || class_table[i + 7] != 0)
          void'(u_ring.post_write(hop_of(port), register_address(port, REG_CLASS_CFG + class_table[i + 2]),
                                  {32'd0, 16'(class_table[i + 7]), 2'd0, 14'(class_table[i + 6])}));
      end
    u_ring.flush();
  endtask

  // Gate rows: run port entry gates interval. The list goes to the admin
  // half, and becomes operational at base_ns.
  task automatic configure_gates(int run, int port, longint base_ns, bit enable = 1);
    bit [63:0] control;
    int        length;
    int        half;
    u_ring.read(hop_of(port), register_address(port, REG_PORT_CTRL), control);
    if (model.ports[port].gate.oper_length == 0)
      model.ports[port].gate.oper_half = control[25];
    else if (control[25] != model.ports[port].gate.oper_half)
      fail($sformatf("port %0d OPER_HALF reads %0b, expected %0b", port, control[25], model.ports[port].gate.oper_half));
    half   = !control[25];
    length = 0;
    for (int i = 0; i + 4 < 4096 && gate_table[i] != '1; i += 5)
      if (gate_table[i] == run && gate_table[i + 1] == port) begin
        void'(u_ring.post_write(hop_of(port), gate_address(port, half, gate_table[i + 2]),
                                {32'd0, 8'(gate_table[i + 3]), 24'(gate_table[i + 4])}));
        length++;
      end
    void'(u_ring.post_write(hop_of(port), register_address(port, REG_ADMIN_BASE), base_ns));
    u_ring.flush();
    u_ring.write(hop_of(port), register_address(port, REG_PORT_CTRL),
                 {39'd0, 1'b1, 2'd0, 6'd0, 2'd0, 6'(length), 7'd0, enable});
    $display("INFO port %0d: list of %0d entries in half %0d, base %0d ns, requested by %0d ns",
             port, length, half, base_ns, tod_now);
  endtask

  // The same, for several ports at once
  task automatic configure_gates_many(int run, bit [PORTS-1:0] ports, longint base_ns, bit enable);
    shp_ring_op reads [PORTS];
    int         length [PORTS];
    int         half;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        reads[p] = u_ring.post_read(hop_of(p), register_address(p, REG_PORT_CTRL));
    u_ring.flush();
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        if (model.ports[p].gate.oper_length == 0)
          model.ports[p].gate.oper_half = reads[p].read_data[25];
        else if (reads[p].read_data[25] != model.ports[p].gate.oper_half)
          fail($sformatf("port %0d OPER_HALF reads %0b, expected %0b", p, reads[p].read_data[25], model.ports[p].gate.oper_half));
        half      = !reads[p].read_data[25];
        length[p] = 0;
        for (int i = 0; i + 4 < 4096 && gate_table[i] != '1; i += 5)
          if (gate_table[i] == run && gate_table[i + 1] == p) begin
            void'(u_ring.post_write(hop_of(p), gate_address(p, half, gate_table[i + 2]),
                                    {32'd0, 8'(gate_table[i + 3]), 24'(gate_table[i + 4])}));
            length[p]++;
          end
        void'(u_ring.post_write(hop_of(p), register_address(p, REG_ADMIN_BASE), base_ns));
      end
    u_ring.flush();
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        void'(u_ring.post_write(hop_of(p), register_address(p, REG_PORT_CTRL),
                                {39'd0, 1'b1, 2'd0, 6'd0, 2'd0, 6'(length[p]), 7'd0, enable}));
    u_ring.flush();
  endtask

  task automatic set_grant_lead(int port, int lead_ns);
    u_ring.write(hop_of(port), register_address(port, REG_GRANT_LEAD), lead_ns);
  endtask

  // Sustained traffic: every stream of the run's table on the given ports,
  // each kept topped up to its share of the candidates, with the MACs on a
  // common slot grid
  task automatic start_sustained(int run, bit [PORTS-1:0] ports, int length);
    int streams [PORTS];
    foreach (streams[p])
      streams[p] = 0;
    for (int i = 0; i + 6 < 4096 && stream_table[i] != '1; i += 7)
      if (stream_table[i] == run && ports[stream_table[i + 1]])
        streams[stream_table[i + 1]]++;
    for (int i = 0; i + 6 < 4096 && stream_table[i] != '1; i += 7)
      if (stream_table[i] == run && ports[stream_table[i + 1]])
        u_qm.feed(stream_table[i + 1], stream_table[i + 2], length,
                  (model.candidates + streams[stream_table[i + 1]] - 1) / streams[stream_table[i + 1]]);
    foreach (u_mac.slotted[p])
      u_mac.slotted[p] = ports[p];
    u_mac.slot_cycles = wire_cycles(length);
    u_mac.slot_origin = cycle + 200;
    u_qm.feeding      = 1;
  endtask

  // Waits until every candidate and frame of the model is gone
  task automatic drain(real limit_ns, string what);
    real    waited;
    bit     busy;
    waited = 0.0;
    do begin
      #(100.0);
      waited += 100.0;
      busy = u_qm.queued_all() != 0 || !u_mac.idle();
      foreach (model.ports[p])
        if (model.ports[p].candidates.size() != 0 || model.ports[p].outstanding.size() != 0)
          busy = 1;
    end while (busy && waited < limit_ns);
    if (busy) begin
      fail($sformatf("%s: candidates or frames are left after %0.0f ns", what, limit_ns));
      foreach (model.ports[p])
        if (model.ports[p].candidates.size() != 0 || model.ports[p].outstanding.size() != 0)
          $display("INFO port %0d: %0d candidates, %0d outstanding", p,
                   model.ports[p].candidates.size(), model.ports[p].outstanding.size());
    end
  endtask

  task automatic check_status(int port);
    bit [63:0] data;
    bit [63:0] value;
    bit [63:0] mask;
    u_ring.read(hop_of(port), register_address(port, REG_PORT_STATUS), data);
    model.status_expect(port, value, mask);
    if ((data & mask) != (value & mask))
      fail($sformatf("port %0d PORT_STATUS reads %016h, expected %016h under mask %016h", port, data, value, mask));
  endtask

  task automatic check_counters(bit [PORTS-1:0] ports, bit [CLASSES-1:0] classes);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CLASSES; c++)
        if (ports[p] && classes[c]) begin
          u_ring.check(0, counter_address(p, c, 0));
          u_ring.check(0, counter_address(p, c, 1));
        end
  endtask

  // The time of day as the core sees it, from the last_update that a ring
  // write stores in a stream word
  task automatic check_time_of_day(int port, int stream, string what);
    shp_ring_op op;
    bit [63:0]  word;
    longint     update_ns;
    op = u_ring.post_write(hop_of(port), stream_address(port, stream), stream_word(0, 0, 0, 0));
    u_ring.wait_op(op);
    if (!op.accepted) begin
      fail($sformatf("%s: the time-of-day probe write was refused", what));
      return;
    end
    u_ring.read(hop_of(port), stream_address(port, stream), word);
    update_ns = model.update_tod(word[44:29], op.last_word_ns + 400);
    if (update_ns < op.first_ns - model.gate_lag_ns - 8 || update_ns > op.last_word_ns + 400)
      fail($sformatf("%s: a stream write stored last_update %0d ns, the write ran from %0d to %0d ns",
                     what, update_ns, op.first_ns, op.last_word_ns + 400));
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_bench();
    $display("INFO run %s: %0d descriptors (%0d dropped), %0d frame grants, %0d discard grants, %0d dones",
             test, u_qm.sent, u_qm.dropped, model.frame_grants, model.discard_grants, model.dones);
    $display("INFO %0d ring packets, %0d refused, qm_desc_ready up at most %0d cycles after a core reset",
             u_ring.packets, u_ring.refusals, ready_rise_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #(1.0);
    forever begin
      #(1000.0);
      if (errors >= error_limit) begin
        $display("INFO stopping after %0d errors", errors);
        finish_bench();
      end
    end
  end

  initial begin
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog_ns));
    finish_bench();
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "tb/shp_tb_runs.svh"
  `include "tb/shp_tb_long.svh"
  `include "tb/shp_tb_rules.svh"
  `include "tb/shp_tb_deficit.svh"
  `include "tb/shp_tb_boundary.svh"

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.14;
    watchdog_ns = 3.0e6;
    model = new();

    // Tolerances of the judge. time_ns lags the time of day by up to 100 ns,
    // the gates follow time_ns within 6 cycles and a selection reaches
    // qm_grant_valid within 10 cycles. A cycle and a PTP step are added for
    // sampling, and the selection is given 16 cycles. A surely eligible
    // candidate waits at most the 256-cycle refresh, the 64-cycle head sweep
    // and the pipeline.
    normal_gate_lag   = 108 + longint'(7 * period_ns);
    normal_decision   = 100 + longint'(16 * period_ns);
    model.gate_lag_ns = normal_gate_lag;
    model.decision_ns = normal_decision;
    model.live_ns     = longint'(420 * period_ns);
    model.round_ns    = longint'(period_ns / 2.0) + 1;
    model.set_period(period_ns);
    void'($value$plusargs("error_limit=%d", error_limit));
    load_tables();

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(1.3);
        forever #(PTP_PERIOD_NS / 2.0) clk_ptp = ~clk_ptp;
      end
      begin
        #(2.7);
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
      end
    join_none

    $display("INFO run %s, core clock period %0.3f ns", test, period_ns);
    case (test)
      "workload":   run_workload();
      "isolation":  run_isolation();
      "order": begin
        run_order();
        check_burst_discards();
        check_deficit_entries();
      end
      "window": begin
        run_window();
        check_longest_frames();
      end
      "idle":       run_idle();
      "credit": begin
        run_credit();
        check_done_behind_grant();
        check_slopes();
        check_quiet_classes();
      end
      "gates":      run_gates();
      "ringmap":    run_ringmap();
      "stress":     run_stress();
      "reset_core": run_reset_core();
      "reset_ring_ptp": run_reset_ring_ptp();
      "enable": begin
        run_enable();
        check_pending_requests();
        check_late_enables();
      end
      default:      fail($sformatf("unknown run %s", test));
    endcase
    finish_bench();
  end

endmodule
