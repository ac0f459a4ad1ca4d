// ============================================================================
// shp_model_pkg.sv
// Reference model and grant judge of the shaper
// ============================================================================

package shp_model_pkg;

  localparam int     PORTS   = 16;
  localparam int     CLASSES = 8;
  localparam int     STREAMS = 128;
  localparam int     ENTRIES = 32;
  localparam int     LOOKAHEAD = 8;

  // Levels and credits are kept in 1/4096 of a level unit (1/32 octet), so a
  // rate of r units of 2^-14 octets per 8 ns adds exactly r per ns.
  localparam longint SCALE   = 4096;
  localparam longint NEVER   = 64'sh3fff_ffff_ffff_ffff;
  localparam longint UNKNOWN_HIGH = 64'sh0000_4000_0000_0000;
  localparam longint COUNT_MASK   = 64'h0000_ffff_ffff_ffff;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors      = 0;
  int error_limit = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (errors == error_limit)
      $display("ERROR limit reached, further errors are counted only");
  endfunction

  function automatic longint min2(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic int saturate16(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // Wire time of a frame in ns
  function automatic longint wire_ns(int length);
    return 8 * (longint'(length) + 20);
  endfunction

  // Full time of day whose bits 18:3 are last_update, at or before near_ns
  function automatic longint unwrap_update(bit [15:0] last_update, longint near_ns);
    longint base;
    longint value;
    base  = near_ns & ~64'h7_ffff;
    value = base | (longint'(last_update) << 3);
    if (value > near_ns)
      value = value - 64'h8_0000;
    return value;
  endfunction

  // ==========================================================================
  // Stream bucket
  // ==========================================================================

  // Upper and lower bounds of the level. The upper bound accrues from the
  // earliest time at which an event can have acted, the lower bound from the
  // latest, so the stored level always lies between them.
  class shp_stream;
    int     rate;
    int     burst;
    int     traffic_class;
    longint upper;
    longint upper_ns;
    longint lower;
    longint lower_ns;

    function new();
      clear(0);
    endfunction

    function void clear(longint now_ns);
      rate          = 0;
      burst         = 0;
      traffic_class = 0;
      upper         = 0;
      upper_ns      = now_ns;
      lower         = 0;
      lower_ns      = now_ns;
    endfunction

    function longint cap();
      return longint'(burst) * 512 * SCALE;
    endfunction

    function longint upper_raw(longint now_ns);
      return upper + longint'(rate) * max2(0, now_ns - upper_ns);
    endfunction

    function longint upper_at(longint now_ns);
      return min2(cap(), upper_raw(now_ns));
    endfunction

    // A rate that is not a multiple of 512 loses up to one level unit at each
    // refill. The lower bound takes an eighth of the gain for that.
    function longint lower_at(longint now_ns);
      longint gain;
      gain = longint'(rate) * max2(0, now_ns - lower_ns);
      if (rate % 512 != 0)
        gain = max2(0, gain - gain / 8 - SCALE);
      return min2(cap(), lower + gain);
    endfunction

    function void write_word(bit [63:0] word, longint first_ns, longint last_ns);
      rate          = word[28:13];
      burst         = word[12:3];
      traffic_class = word[2:0];
      upper         = longint'(word[63:45]) * SCALE;
      upper_ns      = first_ns;
      lower         = longint'(word[63:45]) * SCALE;
      lower_ns      = last_ns;
    endfunction

    // The debit acts up to tolerance_ns before it is seen. Only while the
    // level sits at the burst can that earlier debit leave more behind.
    function void debit(longint now_ns, int length, longint tolerance_ns);
      longint raw;
      longint slack;
      longint cost;
      cost     = longint'(length) * 32 * SCALE;
      raw      = upper_raw(now_ns);
      slack    = min2(longint'(rate) * tolerance_ns, max2(0, raw - cap()));
      upper    = max2(0, min2(cap(), raw) - cost) + slack;
      upper_ns = now_ns;
      lower    = max2(0, lower_at(now_ns - tolerance_ns) - cost);
      lower_ns = now_ns;
    endfunction
  endclass

  // ==========================================================================
  // Class credit
  // ==========================================================================

  class shp_credit;
    int     idle_slope;
    int     hi_credit;
    int     lo_credit;
    longint upper;
    longint upper_ns;
    longint lower;
    longint lower_ns;
    bit     lower_frozen;

    function new();
      clear(0);
    endfunction

    // After the clear the credit word holds last_update 0, so the first
    // update accrues an unknown time: nothing above hi_credit, nothing below 0.
    function void clear(longint now_ns);
      idle_slope   = 0;
      hi_credit    = 0;
      lo_credit    = 0;
      upper        = UNKNOWN_HIGH;
      upper_ns     = now_ns;
      lower        = 0;
      lower_ns     = now_ns;
      lower_frozen = 1;
    endfunction

    function longint hi_cap();
      return longint'(hi_credit) * 32 * SCALE;
    endfunction

    function longint lo_cap();
      return -longint'(lo_credit) * 32 * SCALE;
    endfunction

    function longint upper_raw(longint now_ns);
      return upper + longint'(idle_slope) * max2(0, now_ns - upper_ns);
    endfunction

    function longint upper_at(longint now_ns);
      if (idle_slope == 0)
        return 0;
      return min2(hi_cap(), upper_raw(now_ns));
    endfunction

    function longint lower_at(longint now_ns);
      longint gain;
      if (idle_slope == 0)
        return 0;
      if (lower_frozen)
        return min2(hi_cap(), lower);
      gain = longint'(idle_slope) * max2(0, now_ns - lower_ns);
      if (idle_slope % 512 != 0)
        gain = max2(0, gain - gain / 8 - SCALE);
      return min2(hi_cap(), lower + gain);
    endfunction

    function void write_config(bit [63:0] word);
      idle_slope = word[63:48];
      hi_credit  = word[47:32];
      lo_credit  = word[31:16];
    endfunction

    // The written last_update stands, so the next update accrues an unknown
    // time, as after the clear.
    function void write_state(bit [63:0] word, longint first_ns, longint last_ns);
      upper        = UNKNOWN_HIGH;
      upper_ns     = first_ns;
      lower        = longint'(signed'(word[63:32])) * SCALE;
      lower_ns     = last_ns;
      lower_frozen = 1;
    endfunction

    function void grant(longint now_ns, int length, longint tolerance_ns);
      longint raw;
      longint slack;
      longint cost;
      if (idle_slope == 0)
        return;
      cost     = (longint'(length) + 20) * 32 * SCALE;
      raw      = upper_raw(now_ns);
      slack    = min2(longint'(idle_slope) * tolerance_ns, max2(0, raw - hi_cap()));
      upper    = max2(min2(hi_cap(), raw) - cost, lo_cap()) + slack;
      upper_ns = now_ns;
      lower    = max2(lower_at(now_ns - tolerance_ns) - cost, lo_cap());
      lower_ns = now_ns;
      lower_frozen = 0;
    endfunction

    // A done of a class that may have gone idle can clear a positive credit,
    // and one of a class that is surely idle does.
    function void done(longint now_ns, bit may_be_idle, bit surely_idle);
      longint value;
      if (idle_slope == 0)
        return;
      if (surely_idle) begin
        upper    = min2(upper_at(now_ns), 0);
        upper_ns = now_ns;
      end
      value = lower_at(now_ns);
      if (may_be_idle && value > 0)
        value = 0;
      lower    = value;
      lower_ns = now_ns;
      lower_frozen = 0;
    endfunction
  endclass

  // ==========================================================================
  // Gate control list
  // ==========================================================================

  // One configuration in force from from_ns. Until settle_ns the state may
  // still follow the previous one. The list starts between start_ns and
  // start_ns + start_spread_ns.
  class shp_gate_phase;
    longint from_ns;
    longint settle_ns;
    bit     enable;
    bit     has_list;
    bit     half;
    int     length;
    longint start_ns;
    longint start_spread_ns;
  endclass

  class shp_gate;
    bit            enable;
    int            admin_length;
    int            oper_length;
    bit            oper_half;
    bit            change_pending;
    longint        change_ns;
    longint        admin_base;
    bit [31:0]     list [2][ENTRIES];
    shp_gate_phase phases[$];
    int            pending_writes;

    function new();
      clear(0, 0);
    endfunction

    function void clear(longint now_ns, longint lag_ns);
      shp_gate_phase phase;
      enable         = 0;
      admin_length   = 1;
      oper_length    = 0;
      oper_half      = 0;
      change_pending = 0;
      change_ns      = 0;
      admin_base     = 0;
      foreach (list[h, e])
        list[h][e] = 0;
      pending_writes = 0;
      phases.delete();
      phase = new();
      phase.from_ns   = now_ns;
      phase.settle_ns = now_ns + lag_ns;
      phase.enable    = 0;
      phase.has_list  = 0;
      phases.push_back(phase);
    endfunction

    function void show(int port);
      foreach (phases[i])
        $display("INFO port %0d phase %0d: from %0d settle %0d enable %0b list %0b half %0d length %0d start %0d spread %0d",
                 port, i, phases[i].from_ns, phases[i].settle_ns, phases[i].enable, phases[i].has_list,
                 phases[i].half, phases[i].length, phases[i].start_ns, phases[i].start_spread_ns);
    endfunction

    function shp_gate_phase last_phase();
      return phases[phases.size() - 1];
    endfunction

    function void add_phase(shp_gate_phase phase);
      phases.push_back(phase);
      while (phases.size() > 6)
        void'(phases.pop_front());
    endfunction

    function longint interval(bit half, int entry);
      longint value;
      value = list[half][entry][23:0];
      return value < 1024 ? 1024 : value;
    endfunction

    function longint cycle_ns(shp_gate_phase phase);
      longint total;
      total = 0;
      for (int e = 0; e < phase.length; e++)
        total += interval(phase.half, e);
      return total;
    endfunction

    // Entry in force at time_ns and its start, for a list started at start_ns
    function void locate(shp_gate_phase phase, longint time_ns, longint start_ns,
                         output int entry, output longint entry_start);
      longint cycle;
      longint offset;
      longint begin_ns;
      cycle    = cycle_ns(phase);
      offset   = time_ns - start_ns;
      begin_ns = time_ns - (offset % cycle);
      entry    = 0;
      while (begin_ns + interval(phase.half, entry) <= time_ns) begin
        begin_ns += interval(phase.half, entry);
        entry     = (entry + 1) % phase.length;
      end
      entry_start = begin_ns;
    endfunction

    // Exact state for a list that started at phase.start_ns
    function bit open_at(shp_gate_phase phase, int traffic_class, longint time_ns);
      int     entry;
      longint entry_start;
      if (!phase.enable)
        return 1;
      if (!phase.has_list || phase.length < 1 || time_ns < phase.start_ns)
        return 0;
      locate(phase, time_ns, phase.start_ns, entry, entry_start);
      return list[phase.half][entry][24 + traffic_class];
    endfunction

    // 1 open, 0 closed, 2 unknown, as seen at time_ns with the given lag
    function int phase_state(shp_gate_phase phase, int traffic_class, longint time_ns, longint lag_ns);
      int     entry;
      int     previous;
      longint entry_start;
      if (!phase.enable)
        return 1;
      if (!phase.has_list || phase.length < 1)
        return 0;
      if (time_ns - lag_ns - phase.start_spread_ns < phase.start_ns)
        return 2;
      locate(phase, time_ns, phase.start_ns, entry, entry_start);
      if (entry_start > time_ns - lag_ns - phase.start_spread_ns) begin
        previous = (entry + phase.length - 1) % phase.length;
        if (list[phase.half][entry][24 + traffic_class] != list[phase.half][previous][24 + traffic_class])
          return 2;
      end
      return list[phase.half][entry][24 + traffic_class];
    endfunction

    function int state(int traffic_class, longint time_ns, longint lag_ns);
      int index;
      int now_state;
      int old_state;
      if (pending_writes != 0)
        return 2;
      index = -1;
      foreach (phases[i])
        if (phases[i].from_ns <= time_ns)
          index = i;
      if (index < 0)
        return 2;
      now_state = phase_state(phases[index], traffic_class, time_ns, lag_ns);
      if (time_ns < phases[index].settle_ns) begin
        if (index == 0)
          return 2;
        old_state = phase_state(phases[index - 1], traffic_class, time_ns, lag_ns);
        if (old_state != now_state)
          return 2;
      end
      return now_state;
    endfunction

    // Phase in force over the whole of [from_ns, to_ns], or null
    function shp_gate_phase steady_phase(longint from_ns, longint to_ns);
      int index;
      index = -1;
      foreach (phases[i])
        if (phases[i].from_ns <= from_ns)
          index = i;
      if (index < 0)
        return null;
      if (from_ns < phases[index].settle_ns)
        return null;
      if (index + 1 < phases.size() && phases[index + 1].from_ns <= to_ns)
        return null;
      return phases[index];
    endfunction

    // End of the run of open entries holding time_ns, looking at most limit
    // entries ahead (0 for the whole list). NEVER when the run is the list.
    function longint close_time(shp_gate_phase phase, int traffic_class, longint time_ns, int limit);
      int     entry;
      int     walked;
      longint entry_start;
      longint end_ns;
      if (!phase.enable)
        return NEVER;
      if (!phase.has_list || phase.length < 1)
        return time_ns;
      locate(phase, time_ns, phase.start_ns, entry, entry_start);
      if (!list[phase.half][entry][24 + traffic_class])
        return time_ns;
      end_ns = entry_start;
      walked = 0;
      while (list[phase.half][entry][24 + traffic_class]) begin
        end_ns += interval(phase.half, entry);
        walked++;
        if (walked >= phase.length && (limit == 0 || phase.length <= limit))
          return NEVER;
        if (limit != 0 && walked >= limit)
          return end_ns;
        entry = (entry + 1) % phase.length;
      end
      return end_ns;
    endfunction
  endclass

  // ==========================================================================
  // Ports, candidates and frames
  // ==========================================================================

  class shp_candidate;
    int     stream;
    int     length;
    int     tag;
    int     traffic_class;
    bit     discard;
    longint arrival_ns;
  endclass

  class shp_frame;
    int     port;
    int     stream;
    int     length;
    int     tag;
    int     traffic_class;
    longint grant_ns;
  endclass

  class shp_port;
    shp_candidate candidates[$];
    shp_frame     outstanding[$];
    int           drop_full;
    int           drop_length;
    int           spurious;
    int           grant_lead;
    int           max_length [CLASSES];
    int           quantum    [CLASSES];
    shp_gate      gate;
    longint       stuck_since;

    function new();
      gate = new();
      clear(0, 0);
    endfunction

    function void clear(longint now_ns, longint lag_ns);
      candidates.delete();
      outstanding.delete();
      drop_full   = 0;
      drop_length = 0;
      spurious    = 0;
      grant_lead  = 256;
      foreach (max_length[c]) begin
        max_length[c] = 16383;
        quantum[c]    = 0;
      end
      gate.clear(now_ns, lag_ns);
      stuck_since = -1;
    endfunction

    function bit class_busy(int traffic_class);
      foreach (candidates[i])
        if (candidates[i].traffic_class == traffic_class)
          return 1;
      foreach (outstanding[i])
        if (outstanding[i].traffic_class == traffic_class)
          return 1;
      return 0;
    endfunction

    function bit is_head(int index);
      for (int i = 0; i < index; i++)
        if (candidates[i].stream == candidates[index].stream)
          return 0;
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Block model and judge
  // ==========================================================================

  class shp_model;
    int        candidates;
    shp_port   ports   [PORTS];
    shp_stream streams [PORTS][STREAMS];
    shp_credit credits [PORTS][CLASSES];
    longint    frames  [PORTS][CLASSES];
    longint    octets  [PORTS][CLASSES];
    int        class_grants [PORTS][CLASSES];
    longint    last_arrival [PORTS][CLASSES];

    // Tolerances, set by the bench from the clock period:
    // gate_lag_ns    time_ns behind the time of day plus the gate pipeline
    // decision_ns    time from a selection to its grant on the port
    // live_ns        longest wait of a surely eligible candidate
    longint    gate_lag_ns;
    longint    decision_ns;
    longint    live_ns;
    int        frame_grants;
    int        discard_grants;
    int        dones;

    function new();
      candidates  = 8;
      gate_lag_ns = 200;
      decision_ns = 250;
      live_ns     = 3000;
      frame_grants   = 0;
      discard_grants = 0;
      dones          = 0;
      foreach (class_grants[p, c]) begin
        class_grants[p][c] = 0;
        last_arrival[p][c] = 0;
      end
      foreach (ports[p]) begin
        ports[p] = new();
        for (int c = 0; c < CLASSES; c++)
          credits[p][c] = new();
        for (int s = 0; s < STREAMS; s++)
          streams[p][s] = new();
      end
      reset_core(0);
    endfunction

    function void reset_core(longint now_ns);
      foreach (ports[p]) begin
        ports[p].clear(now_ns, gate_lag_ns);
        for (int c = 0; c < CLASSES; c++) begin
          credits[p][c].clear(now_ns);
          frames[p][c] = 0;
          octets[p][c] = 0;
        end
        for (int s = 0; s < STREAMS; s++)
          streams[p][s].clear(now_ns);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queue manager side
    // ------------------------------------------------------------------------

    // Returns 1 when the descriptor is dropped because its port is full
    function bit descriptor(longint now_ns, bit [27:0] data, output bit discard);
      shp_candidate candidate;
      int port;
      int stream;
      int length;
      int tag;
      int traffic_class;
      port   = data[27:24];
      stream = data[23:17];
      length = data[16:3];
      tag    = data[2:0];
      discard = 0;
      if (ports[port].candidates.size() >= candidates) begin
        ports[port].drop_full = saturate16(ports[port].drop_full + 1);
        return 1;
      end
      traffic_class = streams[port][stream].traffic_class;
      last_arrival[port][traffic_class] = now_ns;
      discard = length > ports[port].max_length[traffic_class] || tag == 7;
      if (discard)
        ports[port].drop_length = saturate16(ports[port].drop_length + 1);
      candidate = new();
      candidate.stream        = stream;
      candidate.length        = length;
      candidate.tag           = tag;
      candidate.traffic_class = traffic_class;
      candidate.discard       = discard;
      candidate.arrival_ns    = now_ns;
      ports[port].candidates.push_back(candidate);
      return 0;
    endfunction

    // Judges a grant first shown at now_ns. Returns 0 for a frame grant with
    // the frame for the MAC, 1 for a discard grant, -1 for a grant that names
    // no descriptor.
    function int grant(longint now_ns, bit [13:0] data, longint extra_ns, output shp_frame frame);
      shp_port      port_state;
      shp_candidate candidate;
      int           port;
      int           stream;
      int           tag;
      int           index;
      int           gate_seen;
      longint       level;
      longint       credit;
      longint       tolerance;
      port       = data[13:10];
      stream     = data[9:3];
      tag        = data[2:0];
      port_state = ports[port];
      tolerance  = decision_ns + extra_ns;
      frame      = null;
      index      = -1;
      foreach (port_state.candidates[i])
        if (index < 0 && port_state.candidates[i].stream == stream)
          index = i;
      if (index < 0) begin
        fail($sformatf("grant port %0d stream %0d tag %0d names no ungranted descriptor", port, stream, tag));
        return -1;
      end
      candidate = port_state.candidates[index];
      port_state.candidates.delete(index);
      port_state.stuck_since = -1;

      if (tag == 7) begin
        discard_grants++;
        if (!candidate.discard)
          fail($sformatf("discard grant port %0d stream %0d, but its oldest descriptor (tag %0d, %0d octets) is a frame",
                         port, stream, candidate.tag, candidate.length));
        return 1;
      end

      frame_grants++;
      if (candidate.discard)
        fail($sformatf("frame grant port %0d stream %0d tag %0d for a descriptor that must be discarded (%0d octets, class %0d limit %0d)",
                       port, stream, tag, candidate.length, candidate.traffic_class,
                       port_state.max_length[candidate.traffic_class]));
      if (tag != candidate.tag)
        fail($sformatf("grant port %0d stream %0d tag %0d out of stream order, the oldest has tag %0d",
                       port, stream, tag, candidate.tag));
      if (port_state.outstanding.size() >= 2)
        fail($sformatf("grant port %0d stream %0d makes a third frame outstanding", port, stream));

      level = streams[port][stream].upper_at(now_ns);
      if (level < longint'(candidate.length) * 32 * SCALE)
        fail($sformatf("grant port %0d stream %0d: the bucket holds at most %0d/32 octets, the frame needs %0d octets",
                       port, stream, level / SCALE, candidate.length));

      credit = credits[port][candidate.traffic_class].upper_at(now_ns);
      if (credits[port][candidate.traffic_class].idle_slope != 0 && credit < 0)
        fail($sformatf("grant port %0d stream %0d: credit of class %0d is at most %0d/32 octets, below 0",
                       port, stream, candidate.traffic_class, credit / SCALE));

      gate_seen = 0;
      for (longint t = now_ns - tolerance - gate_lag_ns; t <= now_ns && !gate_seen; t += 16)
        if (port_state.gate.state(candidate.traffic_class, t, 0) != 0)
          gate_seen = 1;
      if (!gate_seen)
        fail($sformatf("grant port %0d stream %0d: gate of class %0d was closed throughout the selection",
                       port, stream, candidate.traffic_class));
      else if (!lead_fits(port_state, candidate, now_ns, tolerance)) begin
        port_state.gate.show(port);
        fail($sformatf("grant port %0d stream %0d at %0d ns: a %0d-octet frame of class %0d after GRANT_LEAD %0d ns cannot end before its gate closes",
                       port, stream, now_ns, candidate.length, candidate.traffic_class, port_state.grant_lead));
      end

      class_grants[port][candidate.traffic_class]++;
      streams[port][stream].debit(now_ns, candidate.length, tolerance);
      credits[port][candidate.traffic_class].grant(now_ns, candidate.length, tolerance);

      frame = new();
      frame.port          = port;
      frame.stream        = stream;
      frame.length        = candidate.length;
      frame.tag           = tag;
      frame.traffic_class = candidate.traffic_class;
      frame.grant_ns      = now_ns;
      port_state.outstanding.push_back(frame);
      return 0;
    endfunction

    // Margin that the window check adds to GRANT_LEAD, the larger one for the
    // judgement prepared for a done
    function longint judge_margin(bit after_done);
      return after_done ? 8 * (2 * candidates + 7) + 100 : 8 * (candidates + 5) + 100;
    endfunction

    // The selection, at some time between the grant and tolerance before it,
    // saw the gate open with room for the lead, the margin and the frame
    // before the close.
    function bit lead_fits(shp_port port_state, shp_candidate candidate, longint now_ns, longint tolerance);
      shp_gate_phase phase;
      longint        close_ns;
      phase = port_state.gate.steady_phase(now_ns - tolerance - gate_lag_ns, now_ns);
      // The handle is tested alone, because the coverage build of the
      // simulator evaluated the member access of a null phase in one
      // expression and stopped on it.
      if (phase == null)
        return 1;
      if (!phase.enable || port_state.gate.pending_writes != 0)
        return 1;
      for (longint t = now_ns - tolerance - gate_lag_ns; t <= now_ns; t += 16)
        for (int shift = 0; shift <= 1; shift++) begin
          longint offset;
          offset = shift * phase.start_spread_ns;
          if (port_state.gate.open_at(phase, candidate.traffic_class, t - offset)) begin
            close_ns = port_state.gate.close_time(phase, candidate.traffic_class, t - offset, 0);
            if (close_ns == NEVER
                || t + port_state.grant_lead + judge_margin(0) + wire_ns(candidate.length) <= close_ns + offset + 8)
              return 1;
          end
        end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // MAC side
    // ------------------------------------------------------------------------

    // Returns the class of the retired frame, or -1 for a spurious report
    function int done(longint now_ns, int port, int length);
      shp_frame frame;
      bit       may_be_idle;
      if (ports[port].outstanding.size() == 0) begin
        ports[port].spurious = saturate16(ports[port].spurious + 1);
        return -1;
      end
      dones++;
      frame = ports[port].outstanding.pop_front();
      frames[port][frame.traffic_class] = (frames[port][frame.traffic_class] + 1) & COUNT_MASK;
      octets[port][frame.traffic_class] = (octets[port][frame.traffic_class] + length) & COUNT_MASK;
      // A descriptor that arrived just before the done may not yet count as
      // keeping the class active.
      may_be_idle = !ports[port].class_busy(frame.traffic_class);
      credits[port][frame.traffic_class].done(now_ns, may_be_idle,
                                              may_be_idle && now_ns - last_arrival[port][frame.traffic_class] > 1000);
      return frame.traffic_class;
    endfunction

    // A frame on the wire from start_ns to end_ns must lie in one open run of
    // its class's gate, as seen with the time-of-day lag.
    function void check_frame(shp_frame frame, longint start_ns, longint end_ns);
      shp_gate_phase phase;
      shp_gate       gate;
      longint        close_ns;
      longint        probe;
      bit            fits;
      bit            open_seen;
      gate  = ports[frame.port].gate;
      // The selection judged the frame by the configuration in force at its
      // grant, so a change between the grant and the frame's end is not judged.
      phase = gate.steady_phase(min2(start_ns, frame.grant_ns) - gate_lag_ns - decision_ns, end_ns);
      if (phase == null)
        return;
      if (!phase.enable)
        return;
      // The list started between start_ns and start_ns + start_spread_ns,
      // so both ends of that range are tried.
      fits      = 0;
      open_seen = 0;
      for (int step = 0; step <= 4; step++) begin
        probe = start_ns - ((gate_lag_ns + decision_ns) * step) / 4;
        for (int shift = 0; shift <= 1; shift++) begin
          longint offset;
          offset = shift * phase.start_spread_ns;
          if (gate.open_at(phase, frame.traffic_class, probe - offset)) begin
            open_seen = 1;
            close_ns  = gate.close_time(phase, frame.traffic_class, probe - offset, 0);
            if (close_ns == NEVER || end_ns - gate_lag_ns <= close_ns + offset)
              fits = 1;
          end
        end
      end
      if (!open_seen || !fits)
        $display("INFO port %0d list from %0d ns (spread %0d ns), enabled %0b, half %0d, %0d entries",
                 frame.port, phase.start_ns, phase.start_spread_ns, phase.enable, phase.half, phase.length);
      if (!open_seen)
        fail($sformatf("port %0d frame of class %0d (stream %0d, %0d octets) starts at %0d ns while its gate is closed",
                       frame.port, frame.traffic_class, frame.stream, frame.length, start_ns));
      else if (!fits)
        fail($sformatf("port %0d frame of class %0d (stream %0d, %0d octets) from %0d to %0d ns runs past its gate close",
                       frame.port, frame.traffic_class, frame.stream, frame.length, start_ns, end_ns));
    endfunction

    // Compares the gate outputs with the schedule
    function void check_gates(longint now_ns, bit [127:0] gates);
      int state;
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CLASSES; c++) begin
          state = ports[p].gate.state(c, now_ns, gate_lag_ns);
          if (state != 2 && gates[8 * p + c] != state[0]) begin
            if (errors < 3)
              ports[p].gate.show(p);
            fail($sformatf("mac_gate bit %0d (port %0d class %0d) is %0b at %0d ns, the schedule gives %0d",
                           8 * p + c, p, c, gates[8 * p + c], now_ns, state));
          end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Liveness
    // ------------------------------------------------------------------------

    // A candidate that the block must grant whatever its own sweep, refresh
    // and pipeline timing
    function bit surely_eligible(int port, longint now_ns, output int stream);
      shp_port       port_state;
      shp_candidate  candidate;
      shp_gate_phase phase;
      longint        seen_ns;
      longint        close_ns;
      port_state = ports[port];
      seen_ns    = now_ns - gate_lag_ns - decision_ns;
      stream     = -1;
      foreach (port_state.candidates[i]) begin
        candidate = port_state.candidates[i];
        if (!port_state.is_head(i))
          continue;
        stream = candidate.stream;
        if (candidate.discard)
          return 1;
        if (port_state.outstanding.size() >= 2)
          continue;
        if (streams[port][candidate.stream].lower_at(seen_ns) < longint'(candidate.length) * 32 * SCALE)
          continue;
        if (credits[port][candidate.traffic_class].idle_slope != 0
            && credits[port][candidate.traffic_class].lower_at(seen_ns) < 0)
          continue;
        phase = port_state.gate.steady_phase(seen_ns - gate_lag_ns, now_ns);
        if (phase == null)
          continue;
        if (phase.enable) begin
          if (port_state.outstanding.size() != 0)
            continue;
          if (port_state.gate.state(candidate.traffic_class, now_ns, gate_lag_ns + decision_ns) != 1)
            continue;
          close_ns = port_state.gate.close_time(phase, candidate.traffic_class, seen_ns, LOOKAHEAD);
          if (close_ns < now_ns + port_state.grant_lead + judge_margin(1) + wire_ns(candidate.length)
                         + gate_lag_ns + decision_ns)
            continue;
        end
        return 1;
      end
      stream = -1;
      return 0;
    endfunction

    function void check_live(longint now_ns);
      int stream;
      for (int p = 0; p < PORTS; p++) begin
        if (!surely_eligible(p, now_ns, stream)) begin
          ports[p].stuck_since = -1;
        end else if (ports[p].stuck_since < 0) begin
          ports[p].stuck_since = now_ns;
        end else if (now_ns - ports[p].stuck_since > live_ns) begin
          fail($sformatf("port %0d has held an eligible candidate (stream %0d) for %0d ns without a grant",
                         p, stream, now_ns - ports[p].stuck_since));
          ports[p].stuck_since = -1;
        end
      end
    endfunction

    function void pause_live();
      foreach (ports[p])
        ports[p].stuck_since = -1;
    endfunction

    function bit stream_live(int port, int stream);
      for (int i = 0; i < ports[port].candidates.size(); i++)
        if (ports[port].candidates[i].stream == stream)
          return 1;
      for (int i = 0; i < ports[port].outstanding.size(); i++)
        if (ports[port].outstanding[i].stream == stream)
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    // A write to a port's control register or gate list can act before the
    // host sees its status, so the port's gates are not judged meanwhile.
    function shp_gate gate_of(int hop, bit [15:0] address);
      if (hop < 1 || hop > 4)
        return null;
      if (address >= 16'h0200 && address < 16'h0300)
        return ports[4 * (hop - 1) + address[7:6]].gate;
      if (address >= 16'h0400 && address < 16'h0440 && address[3:0] <= 1)
        return ports[4 * (hop - 1) + address[5:4]].gate;
      return null;
    endfunction

    // A stream write can act before the host sees its status, so the upper
    // bound takes the larger of the old and the new word at once.
    function void ring_write_started(int hop, bit [15:0] address, bit [63:0] data, longint now_ns);
      shp_gate   gate;
      shp_stream stream;
      gate = gate_of(hop, address);
      if (gate != null)
        gate.pending_writes++;
      if (hop >= 1 && hop <= 4 && address < 16'h0200) begin
        stream          = streams[4 * (hop - 1) + {address[8], address[7]}][address[6:0]];
        stream.upper    = max2(stream.upper_at(now_ns), longint'(data[63:45]) * SCALE);
        stream.upper_ns = now_ns;
        stream.rate     = stream.rate > data[28:13] ? stream.rate : data[28:13];
        stream.burst    = stream.burst > data[12:3] ? stream.burst : data[12:3];
      end
    endfunction

    function void ring_write_ended(int hop, bit [15:0] address);
      shp_gate gate;
      gate = gate_of(hop, address);
      if (gate == null)
        return;
      if (gate.pending_writes > 0)
        gate.pending_writes--;
    endfunction

    // A ring write acts between first_ns (its first word) and last_ns (its
    // completion at the latest).
    function void ring_write(int hop, bit [15:0] address, bit [63:0] data, longint first_ns, longint last_ns);
      int port;
      int local_port;
      int offset;
      shp_gate       gate;
      shp_gate_phase phase;
      if (hop == 0) begin
        if (address < 16'h0100) begin
          if (address[0])
            octets[address[7:4]][address[3:1]] = data & COUNT_MASK;
          else
            frames[address[7:4]][address[3:1]] = data & COUNT_MASK;
        end
        return;
      end
      if (hop > 4)
        return;
      if (address < 16'h0200) begin
        local_port = {address[8], address[7]};
        port       = 4 * (hop - 1) + local_port;
        streams[port][address[6:0]].write_word(data, first_ns, last_ns);

        // A debit of a live stream may land after the write, in either order
        if (stream_live(port, address[6:0]))
          streams[port][address[6:0]].lower = 0;
      end else if (address < 16'h0300) begin
        port = 4 * (hop - 1) + address[7:6];
        ports[port].gate.list[address[5]][address[4:0]] = data[31:0];
      end else if (address < 16'h0340) begin
        port = 4 * (hop - 1) + address[5:4];
        if (address[0])
          credits[port][address[3:1]].write_config(data);
        else
          credits[port][address[3:1]].write_state(data, first_ns, last_ns);
      end else if (address >= 16'h0400 && address < 16'h0440) begin
        port   = 4 * (hop - 1) + address[5:4];
        offset = address[3:0];
        gate   = ports[port].gate;
        case (offset)
          0: begin
            gate.admin_length = data[13:8];
            // Setting GATE_ENABLE restarts the operational list at once
            if (data[0] != gate.enable) begin
              gate.enable = data[0];
              phase = new();
              phase.from_ns         = first_ns;
              phase.settle_ns       = last_ns + gate_lag_ns;
              phase.enable          = data[0];
              phase.has_list        = gate.last_phase().has_list;
              phase.half            = gate.last_phase().half;
              phase.length          = gate.last_phase().length;
              phase.start_ns        = first_ns - gate_lag_ns;
              phase.start_spread_ns = max2(0, last_ns - phase.start_ns);
              gate.add_phase(phase);
            end
            if (gate.change_pending && first_ns > gate.change_ns)
              gate.change_pending = 0;
            if (data[24] && !gate.change_pending) begin
              gate.change_pending = 1;
              phase = new();
              phase.enable   = gate.enable;
              phase.has_list = 1;
              phase.half     = !gate.oper_half;
              phase.length   = gate.admin_length;
              if (gate.admin_base > last_ns + gate_lag_ns) begin
                phase.from_ns         = gate.admin_base;
                phase.settle_ns       = gate.admin_base + gate_lag_ns;
                phase.start_ns        = gate.admin_base;
                phase.start_spread_ns = 0;
              end else begin
                phase.from_ns         = first_ns;
                phase.settle_ns       = last_ns + gate_lag_ns;
                phase.start_ns        = max2(first_ns - gate_lag_ns, gate.admin_base);
                phase.start_spread_ns = max2(0, last_ns - phase.start_ns);
              end
              gate.change_ns   = phase.settle_ns;
              gate.oper_half   = !gate.oper_half;
              gate.oper_length = gate.admin_length;
              gate.add_phase(phase);
            end
          end
          1: gate.admin_base = data;
          2: ports[port].grant_lead = data[15:0];
          3: begin
            ports[port].drop_full   = 0;
            ports[port].drop_length = 0;
            ports[port].spurious    = 0;
          end
          default: begin
            if (offset >= 8) begin
              ports[port].max_length[offset - 8] = data[13:0];
              ports[port].quantum[offset - 8]    = data[31:16];
            end
          end
        endcase
      end
    endfunction

    // Expected read data and the bits that are compared. Levels, credits,
    // update times and the port status move on their own and are masked.
    function void ring_expect(int hop, bit [15:0] address, longint now_ns,
                              output bit [63:0] value, output bit [63:0] mask);
      int        port;
      int        offset;
      shp_gate   gate;
      shp_stream stream;
      shp_credit credit;
      value = 0;
      mask  = '1;
      if (hop == 0) begin
        if (address < 16'h0100)
          value = address[0] ? octets[address[7:4]][address[3:1]] : frames[address[7:4]][address[3:1]];
        else if (address == 16'h0100)
          value = candidates;
        return;
      end
      if (address < 16'h0200) begin
        stream = streams[4 * (hop - 1) + {address[8], address[7]}][address[6:0]];
        value  = {19'd0, 16'd0, 16'(stream.rate), 10'(stream.burst), 3'(stream.traffic_class)};
        mask   = {19'd0, 16'd0, {29{1'b1}}};
      end else if (address < 16'h0300) begin
        port  = 4 * (hop - 1) + address[7:6];
        value = {32'd0, ports[port].gate.list[address[5]][address[4:0]]};
      end else if (address < 16'h0340) begin
        port   = 4 * (hop - 1) + address[5:4];
        credit = credits[port][address[3:1]];
        if (address[0])
          value = {16'(credit.idle_slope), 16'(credit.hi_credit), 16'(credit.lo_credit), 16'd0};
        else
          mask = 64'h0000_0000_0000_ffff;
      end else if (address >= 16'h0400 && address < 16'h0440) begin
        port   = 4 * (hop - 1) + address[5:4];
        offset = address[3:0];
        gate   = ports[port].gate;
        case (offset)
          0: begin
            value = {38'd0, gate.oper_half, 1'b0, 2'd0, 6'(gate.oper_length), 2'd0, 6'(gate.admin_length), 7'd0, gate.enable};
            if (gate.change_pending && now_ns < gate.change_ns + 2000)
              mask = ~64'h0000_0000_033f_0000;
            else
              gate.change_pending = 0;
          end
          1: value = gate.admin_base;
          2: value = ports[port].grant_lead & 16'hffff;
          3: value = {16'd0, 16'(ports[port].spurious), 16'(ports[port].drop_length), 16'(ports[port].drop_full)};
          4: mask = 64'hffff_0000_0000_ff0c;
          default: begin
            if (offset >= 8)
              value = {32'd0, 16'(ports[port].quantum[offset - 8]), 2'd0, 14'(ports[port].max_length[offset - 8])};
          end
        endcase
      end else if (address == 16'h0500) begin
        value = candidates;
      end
    endfunction

    // Port status with the outstanding frames and candidates, for a quiet port
    function void status_expect(int port, output bit [63:0] value, output bit [63:0] mask);
      value = {56'd0, 4'(ports[port].candidates.size()), 2'd0, 2'(ports[port].outstanding.size())};
      mask  = 64'hffff_0000_0000_ffff;
    endfunction

    // A stream word read back: its level at its own last_update lies between
    // the bounds, widened by the time-of-day lag.
    function void check_stream_level(int port, int stream, bit [63:0] word, longint now_ns);
      shp_stream model_stream;
      longint    update_ns;
      longint    level;
      model_stream = streams[port][stream];
      update_ns    = unwrap_update(word[44:29], now_ns);
      level        = longint'(word[63:45]) * SCALE;
      if (level > model_stream.upper_at(update_ns + gate_lag_ns) || level < model_stream.lower_at(update_ns - 8))
        fail($sformatf("port %0d stream %0d level %0d/32 octets at %0d ns, the model allows %0d to %0d",
                       port, stream, word[63:45], update_ns,
                       model_stream.lower_at(update_ns - 8) / SCALE, model_stream.upper_at(update_ns + gate_lag_ns) / SCALE));
    endfunction

    function void check_credit(int port, int traffic_class, bit [63:0] word, longint now_ns);
      shp_credit model_credit;
      longint    update_ns;
      longint    credit;
      model_credit = credits[port][traffic_class];
      update_ns    = unwrap_update(word[31:16], now_ns);
      credit       = longint'(signed'(word[63:32])) * SCALE;
      if (credit > model_credit.upper_at(update_ns + gate_lag_ns) || credit < model_credit.lower_at(update_ns - 8))
        fail($sformatf("port %0d class %0d credit %0d/32 octets at %0d ns, the model allows %0d to %0d",
                       port, traffic_class, signed'(word[63:32]), update_ns,
                       model_credit.lower_at(update_ns - 8) / SCALE, model_credit.upper_at(update_ns + gate_lag_ns) / SCALE));
    endfunction
  endclass

endpackage
