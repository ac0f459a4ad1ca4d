// ============================================================================
// shp_tb_mac.sv
// Sixteen MACs and their shared transmit-done bus
// ============================================================================

module shp_tb_mac (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        mac_done_valid,
  output logic [3:0]  mac_done_port,
  output logic [13:0] mac_done_len
);

  import shp_model_pkg::*;
  import shp_tb_pkg::*;

  typedef struct {
    int port;
    int length;
  } done_t;

  // Wire of each port
  bit       busy [PORTS];
  shp_frame on_wire [PORTS];
  longint   wire_start_ns [PORTS];
  longint   wire_end_cycle [PORTS];

  // Ports whose frames start only on a common slot grid, which keeps their
  // done reports in phase
  bit       slotted [PORTS];
  int       slot_cycles;
  longint   slot_origin;

  // Reports of slotted ports go first, so other reports on the shared bus
  // never push an in-phase burst back.
  done_t    done_queue [$];
  done_t    late_queue [$];

  // Wire of each port as the selection reckons it. A frame granted before
  // the one ahead of it ended is placed at that frame's start plus its wire
  // time, because the selection learns of that start from the done, and
  // any other frame at its own start. Whatever the bench adds to a frame's
  // start makes it late: beyond the lead after its selection on an idle
  // wire, or after the end of the frame ahead. The frame behind it inherits
  // that, and the frame behind a frame on an idle wire its lead lateness.
  real      start_real    [PORTS];
  real      nominal_real  [PORTS];
  real      late_ns       [PORTS];
  real      lead_late_ns  [PORTS];
  real      delay_ns      [PORTS];
  real      judged_offset [PORTS];
  bit       idle_start    [PORTS];
  bit       ended         [PORTS];
  real      ended_real    [PORTS];
  real      ended_start   [PORTS];
  int       ended_length  [PORTS];
  bit       ended_idle    [PORTS];
  real      ended_lead    [PORTS];
  real      ended_delay   [PORTS];

  // A selection reaches qm_grant_valid within 10 cycles, and the bench's
  // own times are exact to well within a nanosecond.
  localparam int  SELECTION_CYCLES  = 10;
  localparam real WIRE_TOLERANCE_NS = 1.0;

  initial begin
    mac_done_valid = 1'b0;
    mac_done_port  = 4'd0;
    mac_done_len   = 14'd0;
    slot_cycles    = 0;
    slot_origin    = 0;
    foreach (slotted[p])
      slotted[p] = 0;
    clear();
  end

  function automatic void clear();
    foreach (busy[p]) begin
      busy[p]           = 0;
      on_wire[p]        = null;
      wire_start_ns[p]  = 0;
      wire_end_cycle[p] = 0;
      start_real[p]     = 0.0;
      nominal_real[p]   = 0.0;
      late_ns[p]        = 0.0;
      lead_late_ns[p]   = 0.0;
      delay_ns[p]       = 0.0;
      judged_offset[p]  = 0.0;
      idle_start[p]     = 1;
      ended[p]          = 0;
      ended_real[p]     = 0.0;
      ended_start[p]    = 0.0;
      ended_length[p]   = 0;
      ended_idle[p]     = 1;
      ended_lead[p]     = 0.0;
      ended_delay[p]    = 0.0;
      mac_queue[p].delete();
    end
    done_queue.delete();
    late_queue.delete();
  endfunction

  // A report for a port with nothing on its wire
  function automatic void spurious(int port, int length);
    done_t report;
    report.port   = port;
    report.length = length;
    late_queue.push_back(report);
  endfunction

  function automatic bit idle();
    foreach (busy[p])
      if (busy[p] || mac_queue[p].size() != 0)
        return 0;
    return done_queue.size() == 0 && late_queue.size() == 0;
  endfunction

  // The frame must end by its gate's close where the window check placed it
  // (Interface and Register Manual, section 5.3). A frame judged before a
  // forward change of the time of day may end later by that change
  // (section 9), and a frame that the bench started late by its lateness.
  function automatic void check_wire(int port);
    shp_frame      frame;
    shp_gate       gate;
    shp_gate_phase phase;
    real           end_tod;
    real           allowed;
    longint        close_ns;
    longint        latest_close;
    longint        probe;
    bit            open_seen;
    bit            fits;
    frame   = on_wire[port];
    gate    = model.ports[port].gate;
    end_tod = nominal_real[port] + real'(wire_ns(frame.length)) + tod_offset();
    allowed = late_ns[port] + WIRE_TOLERANCE_NS;
    if (tod_offset() > judged_offset[port])
      allowed += tod_offset() - judged_offset[port];
    phase = gate.steady_phase(min2(wire_start_ns[port], frame.grant_ns) - model.gate_lag_ns - model.decision_ns,
                              longint'(end_tod) + 1);
    if (phase == null)
      return;
    if (!phase.enable)
      return;
    fits         = 0;
    open_seen    = 0;
    latest_close = -1;
    for (int step = 0; step <= 4; step++) begin
      probe = wire_start_ns[port] - ((model.gate_lag_ns + model.decision_ns) * step) / 4;
      for (int shift = 0; shift <= 1; shift++) begin
        longint offset;
        offset = shift * phase.start_spread_ns;
        if (gate.open_at(phase, frame.traffic_class, probe - offset)) begin
          open_seen = 1;
          close_ns  = gate.close_time(phase, frame.traffic_class, probe - offset, 0);
          if (close_ns == NEVER || end_tod <= real'(close_ns + offset) + allowed)
            fits = 1;
          else
            latest_close = max2(latest_close, close_ns + offset);
        end
      end
    end
    if (open_seen && !fits)
      fail($sformatf("port %0d frame of class %0d (stream %0d, %0d octets) placed from %0.1f ns %s ends at %0.1f ns, %0.1f ns past its gate close at %0d ns (%0.1f ns allowed)",
                     port, frame.traffic_class, frame.stream, frame.length,
                     end_tod - real'(wire_ns(frame.length)), idle_start[port] ? "on an idle wire" : "behind the frame before it",
                     end_tod, end_tod - real'(latest_close), latest_close, allowed));
  endfunction

  function automatic bit slot_open(int port);
    if (!slotted[port] || slot_cycles == 0)
      return 1;
    if (cycle < slot_origin)
      return 0;
    return (cycle - slot_origin) % slot_cycles == 0;
  endfunction

  always @(posedge clk_core) begin
    done_t     report;
    mac_item_t item;
    int        port;
    if (!rst_core_n) begin
      clear();
      mac_done_valid <= 1'b0;
    end else begin
      // Frame ends. Reports of one cycle queue in port order, so each port
      // of an in-phase burst reports at the same place in every burst.
      for (port = 0; port < PORTS; port++) begin
        if (busy[port] && cycle >= wire_end_cycle[port]) begin
          model.check_frame(on_wire[port], wire_start_ns[port],
                            wire_start_ns[port] + longint'(wire_cycles(on_wire[port].length) * period_ns));
          check_wire(port);
          ended[port]        = 1;
          ended_real[port]   = $realtime;
          ended_start[port]  = start_real[port];
          ended_length[port] = on_wire[port].length;
          ended_idle[port]   = idle_start[port];
          ended_lead[port]   = lead_late_ns[port];
          ended_delay[port]  = delay_ns[port];
          report.port   = port;
          report.length = on_wire[port].length;
          if (slotted[port])
            done_queue.push_back(report);
          else
            late_queue.push_back(report);
          busy[port]    = 0;
          on_wire[port] = null;
        end
      end

      // Frame starts
      for (int p = 0; p < PORTS; p++) begin
        if (mac_queue[p].size() > (busy[p] ? 1 : 2))
          fail($sformatf("MAC %0d holds more than one frame behind the one on its wire", p));
        if (!busy[p] && mac_queue[p].size() != 0 && cycle >= mac_queue[p][0].ready_cycle && slot_open(p)) begin
          item              = mac_queue[p].pop_front();
          on_wire[p]        = item.frame;
          busy[p]           = 1;
          wire_start_ns[p]  = tod_now;
          wire_end_cycle[p] = cycle + wire_cycles(item.frame.length);
          start_real[p]     = $realtime;
          judged_offset[p]  = offset_at(item.shown_real - SELECTION_CYCLES * period_ns);
          idle_start[p]     = !ended[p] || item.shown_real >= ended_real[p];
          if (!idle_start[p]) begin
            nominal_real[p] = ended_start[p] + real'(wire_ns(ended_length[p]));
            delay_ns[p]     = $realtime - ended_real[p];
            lead_late_ns[p] = 0.0;
            late_ns[p]      = (ended_idle[p] ? ended_lead[p] : ended_delay[p]) + delay_ns[p];
          end else begin
            nominal_real[p] = $realtime;
            delay_ns[p]     = 0.0;
            lead_late_ns[p] = tod_exact() - (item.shown_tod - SELECTION_CYCLES * period_ns
                                             + real'(model.ports[p].grant_lead));
            if (lead_late_ns[p] < 0.0)
              lead_late_ns[p] = 0.0;
            late_ns[p]      = lead_late_ns[p];
          end
        end
      end

      // Shared done bus, one report a cycle
      if (done_queue.size() != 0 || late_queue.size() != 0) begin
        report = done_queue.size() != 0 ? done_queue.pop_front() : late_queue.pop_front();
        mac_done_valid <= 1'b1;
        mac_done_port  <= 4'(report.port);
        mac_done_len   <= 14'(report.length);
        void'(model.done(tod_now, report.port, report.length));
      end else begin
        mac_done_valid <= 1'b0;
      end
    end
  end

endmodule
