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
  // rate of r units of 2^-14 octets per 8 ns adds exactly r per ns. One unit
  // of credit_rest is 8 of these.
  localparam longint SCALE   = 4096;
  localparam longint REST_UNIT = 8;
  localparam longint NEVER   = 64'sh3fff_ffff_ffff_ffff;
  localparam longint COUNT_MASK   = 64'h0000_ffff_ffff_ffff;

  // Stamp time
  localparam longint STEP_LIMIT_NS   = 1024;
  localparam longint STAMP_STEP_NS   = 65536;
  localparam longint ELAPSED_MAX_NS  = 65536;

  // After a step back, times of day up to this far before the new time are
  // still taken on the new side of it, because the bench passes grant times
  // less its tolerances.
  localparam longint STEP_WINDOW_NS  = 20000;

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

  // Full time whose bits 18:3 are last_update, at or before near_ns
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

  // Upper and lower bounds of the level, on the stamp time. The upper bound
  // accrues from the earliest time at which an event can have acted, the
  // lower bound from the latest, so the stored level always lies between
  // them. While a ring write is in flight, burst holds the larger and
  // burst_low the smaller of the old and the new burst.
  class shp_stream;
    int     rate;
    int     burst;
    int     burst_low;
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
      burst_low     = 0;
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
      return min2(longint'(burst_low) * 512 * SCALE, lower + gain);
    endfunction

    function void write_word(bit [63:0] word, longint first_ns, longint last_ns);
      rate          = word[28:13];
      burst         = word[12:3];
      burst_low     = word[12:3];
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

    // A counted time step: the refill that spans it gains exactly the
    // saturated elapsed time, which drops the real time on both sides of the
    // step, up to one sweep interval.
    function void time_step(longint stamp_ns, longint gap_ns);
      if (lower_ns > stamp_ns)
        return;
      lower    = max2(0, lower_at(stamp_ns) - longint'(rate) * gap_ns);
      lower_ns = stamp_ns;
    endfunction
  endclass

  // ==========================================================================
  // Class credit
  // ==========================================================================

  // Bounds of credit * SCALE + credit_rest * REST_UNIT on the stamp time.
  // The kept part makes the accrual exact, so the lower bound accrues the
  // full slope and may be taken back before lower_ns, to the update that a
  // grant made before it was seen. idle_ns is the time from which the class
  // is surely inactive, when the refresh clears a credit that has reached 0.
  // idle_lower marks a class that may be inactive.
  class shp_credit;
    int     idle_slope;
    int     hi_credit;
    int     lo_credit;
    longint upper;
    longint upper_ns;
    longint lower;
    longint lower_ns;
    longint idle_ns;
    bit     idle_lower;
    longint refresh_ns;

    // Word 0 as last written, which reads back until the refresh updates it
    bit [63:0] written;
    longint    written_until_ns;
    longint    config_ns;

    function new();
      refresh_ns = 2000;
      clear(0);
    endfunction

    // The clear leaves credit 0, and the refresh keeps every class of slope
    // 0 at credit 0 with last_update moved on.
    function void clear(longint now_ns);
      idle_slope       = 0;
      hi_credit        = 0;
      lo_credit        = 0;
      upper            = 0;
      upper_ns         = now_ns;
      lower            = 0;
      lower_ns         = now_ns;
      idle_ns          = now_ns;
      idle_lower       = 1;
      written          = 0;
      written_until_ns = -1;
      config_ns        = now_ns;
    endfunction

    function longint hi_cap();
      return longint'(hi_credit) * 32 * SCALE;
    endfunction

    function longint lo_cap();
      return -longint'(lo_credit) * 32 * SCALE;
    endfunction

    // Highest value that the refresh and the clip allow at now_ns
    function longint top_at(longint now_ns);
      if (idle_ns >= 0 && now_ns >= idle_ns + refresh_ns)
        return min2(hi_cap(), longint'(idle_slope) * refresh_ns);
      return hi_cap();
    endfunction

    function longint upper_raw(longint now_ns);
      return upper + longint'(idle_slope) * max2(0, now_ns - upper_ns);
    endfunction

    function longint upper_at(longint now_ns);
      if (idle_slope == 0)
        return 0;
      return min2(top_at(now_ns), upper_raw(now_ns));
    endfunction

    function longint lower_at(longint now_ns);
      longint value;
      if (idle_slope == 0)
        return 0;
      value = min2(hi_cap(), lower + longint'(idle_slope) * (now_ns - lower_ns));
      if (idle_lower)
        value = min2(value, 0);
      return value;
    endfunction

    function void write_config(bit [63:0] word, longint first_ns, longint last_ns);
      int old_slope;
      old_slope  = idle_slope;
      config_ns  = last_ns;
      if (old_slope == word[63:48]) begin
        hi_credit = word[47:32];
        lo_credit = word[31:16];
        return;
      end

      // The last update before the write may have used either slope. From
      // slope 0 the class starts at credit 0.
      upper      = upper_at(first_ns);
      lower      = lower_at(first_ns - refresh_ns);
      idle_slope = word[63:48];
      hi_credit  = word[47:32];
      lo_credit  = word[31:16];
      upper      = upper + longint'(max2(old_slope, idle_slope)) * max2(0, last_ns - (first_ns - refresh_ns));
      upper_ns = last_ns;
      lower_ns = last_ns;
    endfunction

    // A written last_update within the saturation of the stamp time at every
    // point from the write to the next update makes the credit exact from
    // there. Otherwise the next update adds from nothing up to the whole
    // saturated elapsed time.
    function void write_state(bit [63:0] word, longint first_ns, longint last_ns);
      longint value;
      longint first_units;
      longint last_units;
      longint first_age;
      longint last_age;
      value            = longint'(signed'(word[63:32])) * SCALE + longint'(word[15:0]) * REST_UNIT;
      written          = word;
      written_until_ns = last_ns + refresh_ns;
      first_units      = first_ns >>> 3;
      last_units       = (last_ns + refresh_ns) >>> 3;
      first_age        = (first_units - longint'(word[31:16])) & 64'hffff;
      last_age         = first_age + last_units - first_units;
      if (idle_ns >= 0)
        idle_lower = 1;
      if (last_age < ELAPSED_MAX_NS / 8) begin
        upper    = value;
        upper_ns = (first_units - first_age) * 8;
        lower    = value;
        lower_ns = upper_ns;
      end else begin
        upper    = value + longint'(idle_slope) * ELAPSED_MAX_NS;
        upper_ns = first_ns;
        lower    = value;
        lower_ns = last_ns + refresh_ns;
      end
      if (idle_ns >= 0)
        idle_ns = last_ns;
    endfunction

    // A descriptor of the class makes it active. The refresh may still clear
    // a credit of 0 before the arrival is seen.
    function void arrival(longint now_ns, longint delay_ns);
      if (idle_ns >= 0) begin
        upper    = upper_at(now_ns);
        upper_ns = now_ns;
        idle_ns  = -1;
      end
      if (idle_lower) begin
        lower      = min2(lower_at(now_ns), 0);
        lower_ns   = now_ns + delay_ns;
        idle_lower = 0;
      end
    endfunction

    // The class has no candidate and no frame left. surely marks a class that
    // no arrival can have kept active.
    function void went_idle(longint now_ns, bit surely);
      if (idle_slope == 0)
        return;
      lower      = lower_at(now_ns);
      lower_ns   = now_ns;
      idle_lower = 1;
      if (surely && idle_ns < 0)
        idle_ns = now_ns;
    endfunction

    // The clip or the refresh acts up to tolerance_ns before the grant is
    // seen, and the credit can then gain that much again. The lower bound
    // needs no tolerance, because the accrual is exact whenever the update
    // is made.
    function void grant(longint now_ns, int length, longint tolerance_ns);
      longint raw;
      longint slack;
      longint cost;
      longint top;
      if (idle_slope == 0)
        return;
      cost       = (longint'(length) + 20) * 32 * SCALE;
      raw        = upper_raw(now_ns);
      top        = top_at(now_ns);
      slack      = min2(longint'(idle_slope) * tolerance_ns, max2(0, raw - top));
      upper      = max2(min2(top, raw) - cost, lo_cap()) + slack;
      upper_ns   = now_ns;
      lower      = max2(lower_at(now_ns) - cost, lo_cap());
      lower_ns   = now_ns;
      idle_ns    = -1;
      idle_lower = 0;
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
        if (idle_ns < 0)
          idle_ns = now_ns;
      end
      value = lower_at(now_ns);
      if (may_be_idle && value > 0)
        value = 0;
      lower      = value;
      lower_ns   = now_ns;
      idle_lower = may_be_idle;
    endfunction

    // A counted time step: the update that spans it gains exactly the
    // saturated elapsed time, which drops the real time on both sides of the
    // step, up to one refresh interval.
    function void time_step(longint stamp_ns);
      if (idle_slope == 0 || lower_ns > stamp_ns)
        return;
      lower    = lower_at(stamp_ns) - longint'(idle_slope) * refresh_ns;
      lower_ns = stamp_ns;
    endfunction
  endclass

  // ==========================================================================
  // Gate control list
  // ==========================================================================

  // One configuration in force from from_ns. Until settle_ns the state may
  // still follow the previous one. The list starts between start_ns and
  // start_ns + start_spread_ns, with every gate closed before it when
  // closed_before is set. Entry 0 of its first pass lasts first_interval, the
  // interval read at the request or enable, and later passes take the
  // intervals as they stand.
  //
  // A phase made by an in-phase search has entry 0 in force before its start
  // too, and between search_from and search_until every gate is either
  // closed or in phase. A phase whose search was cancelled by a write of the
  // port's control has no known state (unknown).
  class shp_gate_phase;
    longint from_ns;
    longint settle_ns;
    bit     enable;
    bit     has_list;
    bit     half;
    int     length;
    longint start_ns;
    longint start_spread_ns;
    longint first_interval;
    bit     closed_before;
    bit     searched;
    longint search_from;
    longint search_until;
    bit     unknown;

    function new();
      from_ns         = 0;
      settle_ns       = 0;
      enable          = 0;
      has_list        = 0;
      half            = 0;
      length          = 0;
      start_ns        = 0;
      start_spread_ns = 0;
      first_interval  = 1024;
      closed_before   = 0;
      searched        = 0;
      search_from     = 0;
      search_until    = -1;
      unknown         = 0;
    endfunction

    function shp_gate_phase copy();
      shp_gate_phase phase;
      phase = new();
      phase.from_ns         = from_ns;
      phase.settle_ns       = settle_ns;
      phase.enable          = enable;
      phase.has_list        = has_list;
      phase.half            = half;
      phase.length          = length;
      phase.start_ns        = start_ns;
      phase.start_spread_ns = start_spread_ns;
      phase.first_interval  = first_interval;
      phase.closed_before   = closed_before;
      phase.searched        = searched;
      phase.search_from     = search_from;
      phase.search_until    = search_until;
      phase.unknown         = unknown;
      return phase;
    endfunction

    function bit searching(longint time_ns);
      return search_until >= 0 && time_ns >= search_from && time_ns <= search_until;
    endfunction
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
    longint        search_ns;

    // Change requested and not yet made, and entry 0 of its list as read
    // at an enable or at a request on an enabled port
    bit            pending;
    longint        pending_base;
    bit            pending_half;
    int            pending_length;
    bit            entry_read;
    longint        entry_start;
    longint        entry_spread;
    longint        entry_interval;
    bit            stale_entry;

    function new();
      search_ns = 15000;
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
      pending        = 0;
      pending_base   = 0;
      pending_half   = 0;
      pending_length = 0;
      entry_read     = 0;
      entry_start    = 0;
      entry_spread   = 0;
      entry_interval = 1024;
      stale_entry    = 0;
      phases.delete();
      phase = new();
      phase.from_ns   = now_ns;
      phase.settle_ns = now_ns + lag_ns;
      phases.push_back(phase);
    endfunction

    function void show(int port);
      foreach (phases[i])
        $display("INFO port %0d phase %0d: from %0d settle %0d enable %0b list %0b half %0d length %0d start %0d spread %0d entry 0 %0d closed before %0b search %0d to %0d unknown %0b",
                 port, i, phases[i].from_ns, phases[i].settle_ns, phases[i].enable, phases[i].has_list,
                 phases[i].half, phases[i].length, phases[i].start_ns, phases[i].start_spread_ns,
                 phases[i].first_interval, phases[i].closed_before, phases[i].search_from,
                 phases[i].search_until, phases[i].unknown);
    endfunction

    function shp_gate_phase last_phase();
      return phases[phases.size() - 1];
    endfunction

    // A phase replaces those that were still to come
    function void add_phase(shp_gate_phase phase);
      while (phases.size() > 1 && last_phase().from_ns > phase.from_ns)
        void'(phases.pop_back());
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

    // Entry in force at time_ns and its start, for a list started at
    // start_ns. Entry 0 holds until the end of the first pass's entry 0, and
    // from there the remainder by the cycle time places the time.
    function void locate(shp_gate_phase phase, longint time_ns, longint start_ns,
                         output int entry, output longint entry_start);
      longint first_end;
      longint cycle;
      longint offset;
      longint total;
      first_end = start_ns + phase.first_interval;
      if (time_ns < first_end) begin
        entry       = 0;
        entry_start = start_ns;
        return;
      end
      cycle  = cycle_ns(phase);
      offset = (time_ns - first_end + interval(phase.half, 0)) % cycle;
      entry  = 0;
      total  = 0;
      while (entry + 1 < phase.length && offset >= total + interval(phase.half, entry)) begin
        total += interval(phase.half, entry);
        entry++;
      end
      entry_start = time_ns - offset + total;
    endfunction

    // Exact state for a list that started at phase.start_ns
    function bit open_at(shp_gate_phase phase, int traffic_class, longint time_ns);
      int     entry;
      longint entry_start;
      if (!phase.enable)
        return 1;
      if (!phase.has_list || phase.length < 1)
        return 0;
      if (time_ns < phase.start_ns)
        return phase.searched ? list[phase.half][0][24 + traffic_class] : 0;
      locate(phase, time_ns, phase.start_ns, entry, entry_start);
      return list[phase.half][entry][24 + traffic_class];
    endfunction

    // 1 open, 0 closed, 2 unknown, as the schedule gives it at time_ns with
    // the given lag
    function int schedule_state(shp_gate_phase phase, int traffic_class, longint time_ns, longint lag_ns);
      int     entry;
      int     previous;
      longint entry_start;
      if (phase.searched && time_ns < phase.start_ns)
        return list[phase.half][0][24 + traffic_class];
      if (phase.closed_before && time_ns < phase.start_ns)
        return 0;
      if (time_ns - lag_ns - phase.start_spread_ns < phase.start_ns) begin
        if (phase.closed_before && !list[phase.half][0][24 + traffic_class]
            && lag_ns + phase.start_spread_ns < phase.first_interval)
          return 0;
        return 2;
      end
      locate(phase, time_ns, phase.start_ns, entry, entry_start);
      if (entry_start > time_ns - lag_ns - phase.start_spread_ns) begin
        previous = (entry + phase.length - 1) % phase.length;
        if (list[phase.half][entry][24 + traffic_class] != list[phase.half][previous][24 + traffic_class])
          return 2;
      end
      return list[phase.half][entry][24 + traffic_class];
    endfunction

    // During a search every gate is closed until the list is in phase
    function int phase_state(shp_gate_phase phase, int traffic_class, longint time_ns, longint lag_ns);
      int value;
      if (!phase.enable)
        return 1;
      if (!phase.has_list || phase.length < 1)
        return 0;
      if (phase.unknown)
        return 2;
      value = schedule_state(phase, traffic_class, time_ns, lag_ns);
      if (phase.searching(time_ns - lag_ns) || phase.searching(time_ns))
        return value == 0 ? 0 : 2;
      return value;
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

    // Phase in force over the whole of [from_ns, to_ns], or null. A phase of
    // unknown state is never steady.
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
      if (phases[index].unknown)
        return null;
      return phases[index];
    endfunction

    // --------------------------------------------------------------------------
    // Port control
    // --------------------------------------------------------------------------

    function shp_gate_phase control_phase(longint first_ns, longint last_ns, longint lag_ns, bit phase_enable);
      shp_gate_phase phase;
      phase = new();
      phase.from_ns         = first_ns;
      phase.settle_ns       = last_ns + lag_ns;
      phase.enable          = phase_enable;
      phase.has_list        = oper_length != 0;
      phase.half            = oper_half;
      phase.length          = oper_length;
      phase.start_ns        = first_ns - lag_ns;
      phase.start_spread_ns = max2(0, last_ns - phase.start_ns);
      phase.first_interval  = interval(oper_half, 0);
      return phase;
    endfunction

    // A change whose base time has surely passed has been made, at the base
    // time on an enabled port. On a disabled port the halves have swapped,
    // and entry 0, if it was read with the base time, is kept for the next
    // enable.
    function void settle_change(longint now_ns, longint lag_ns);
      if (!pending || pending_base + lag_ns >= now_ns)
        return;
      pending     = 0;
      stale_entry = !enable && entry_read && entry_spread == 0;
      entry_read  = 0;
    endfunction

    // A write of the port's control during a search ends it. Where the write
    // itself sets no new phase at once, the port's state is unknown until
    // the next phase, and a change still to come stays.
    function void cancel_search(longint first_ns, longint lag_ns);
      shp_gate_phase phase;
      shp_gate_phase later [$];
      phase = null;
      foreach (phases[i])
        if (phases[i].from_ns <= first_ns)
          phase = phases[i];
      if (phase == null || phase.search_until < first_ns - lag_ns || !phase.enable)
        return;
      foreach (phases[i])
        if (phases[i].from_ns > first_ns)
          later.push_back(phases[i]);
      phase = phase.copy();
      phase.from_ns      = first_ns;
      phase.settle_ns    = first_ns;
      phase.search_until = -1;
      phase.unknown      = 1;
      add_phase(phase);
      foreach (later[i])
        phases.push_back(later[i]);
    endfunction

    function void write_control(bit [63:0] data, longint first_ns, longint last_ns, longint lag_ns);
      shp_gate_phase phase;
      bit            request;
      bit            was_enabled;
      admin_length = data[13:8];
      settle_change(first_ns, lag_ns);
      was_enabled = enable;
      enable      = data[0];
      if (change_pending && first_ns > change_ns)
        change_pending = 0;

      // A second request while one is pending leaves the first as it is
      request = data[24] && !change_pending;

      // The halves swap at the base time, whether the port is enabled or not
      if (request) begin
        change_pending = 1;
        change_ns      = (admin_base > last_ns + lag_ns ? admin_base : last_ns) + lag_ns;
        oper_half      = !oper_half;
        oper_length    = admin_length;
        pending        = 1;
        pending_base   = admin_base;
        entry_read     = 0;
        stale_entry    = 0;
      end

      // Request on an enabled port: the old list runs until the change
      if (request && was_enabled && enable) begin
        phase = control_phase(first_ns, last_ns, lag_ns, 1);
        if (admin_base > last_ns + lag_ns) begin
          cancel_search(first_ns, lag_ns);
          phase.from_ns         = admin_base;
          phase.settle_ns       = admin_base + lag_ns;
          phase.start_ns        = admin_base;
          phase.start_spread_ns = 0;
          entry_read            = 1;
          entry_start           = admin_base;
          entry_spread          = 0;
          entry_interval        = phase.first_interval;
        end else begin
          phase.start_ns        = max2(first_ns - lag_ns, admin_base);
          phase.start_spread_ns = max2(0, last_ns - phase.start_ns);
          pending               = 0;
        end
        add_phase(phase);
        return;
      end

      // Disable: every gate open, a pending change stays pending
      if (was_enabled && !enable) begin
        add_phase(control_phase(first_ns, last_ns, lag_ns, 0));
        return;
      end
      if (was_enabled || !enable) begin
        if (enable)
          cancel_search(first_ns, lag_ns);
        return;
      end

      // Enable with a change pending: every gate closed until the base time.
      // Entry 0 is read at the first enable after the request and ends its
      // interval after the base time, or after its read when the base time
      // has passed by then.
      phase = control_phase(first_ns, last_ns, lag_ns, 1);
      if (pending) begin
        if (!entry_read) begin
          entry_read     = 1;
          entry_start    = max2(pending_base, first_ns - lag_ns);
          entry_spread   = pending_base > last_ns + lag_ns ? 0 : max2(0, last_ns + lag_ns - entry_start);
          entry_interval = phase.first_interval;
        end
        phase.closed_before   = 1;
        phase.start_ns        = entry_start;
        phase.start_spread_ns = entry_spread;
        phase.first_interval  = entry_interval;

      // Enable after a swap while disabled, with entry 0 read before: the
      // list keeps its phase to the base time, found by a search that keeps
      // every gate closed until the list is in phase
      end else if (stale_entry) begin
        phase.start_ns        = entry_start;
        phase.start_spread_ns = 0;
        phase.first_interval  = entry_interval;
        phase.searched        = 1;
        phase.search_from     = first_ns;
        phase.search_until    = last_ns + lag_ns + search_ns;
        stale_entry           = 0;
      end

      // Otherwise the operational list restarts at entry 0 at once
      add_phase(phase);
    endfunction

    // A time step from old_ns to new_ns. A change whose base time the step
    // passes is made, and every enabled port with a list then searches for
    // the entry in force, in phase with the end of the first pass's entry 0.
    function void time_step(longint old_ns, longint new_ns, longint lag_ns);
      shp_gate_phase current;
      shp_gate_phase phase;
      shp_gate_phase later [$];
      current = phases[0];
      foreach (phases[i])
        if (phases[i].from_ns <= old_ns)
          current = phases[i];
      foreach (phases[i])
        if (phases[i].from_ns > old_ns) begin
          if (phases[i].from_ns <= new_ns)
            current = phases[i];
          else
            later.push_back(phases[i]);
        end
      phase = current.copy();
      phase.from_ns   = new_ns;
      phase.settle_ns = new_ns + lag_ns;
      // A list that had started by old_ns searches also when the step goes
      // back to before its start, and then shows entry 0 from the search on.
      if (phase.enable && phase.has_list && phase.length >= 1 && !phase.unknown
          && !(phase.closed_before && old_ns < phase.start_ns && new_ns < phase.start_ns)) begin
        phase.closed_before = 0;
        phase.searched      = 1;
        phase.search_from   = new_ns;
        phase.search_until  = new_ns + lag_ns + search_ns;
      end
      phases.delete();
      phases.push_back(phase);
      foreach (later[i])
        phases.push_back(later[i]);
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
      if (!phase.has_list || phase.length < 1 || (time_ns < phase.start_ns && !phase.searched))
        return time_ns;
      locate(phase, time_ns, phase.start_ns, entry, entry_start);
      if (!list[phase.half][entry][24 + traffic_class])
        return time_ns;
      end_ns = entry_start;
      walked = 0;
      while (list[phase.half][entry][24 + traffic_class]) begin
        end_ns += (walked == 0 && entry == 0 && entry_start == phase.start_ns) ? phase.first_interval : interval(phase.half, entry);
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

  // A candidate whose stream's burst was lowered below its length (lowered)
  // becomes a discard within the head refresh's bound of lowered_ns, the
  // time at which it was the oldest of its stream with the new burst, or -1
  // until then. A frame grant before that stands.
  class shp_candidate;
    int     stream;
    int     length;
    int     tag;
    int     traffic_class;
    bit     discard;
    bit     lowered;
    longint lowered_ns;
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
    int           drop_burst;
    int           spurious;
    int           grant_lead;
    int           max_length [CLASSES];
    int           quantum    [CLASSES];
    shp_gate      gate;
    longint       stuck_since;
    longint       earliest_end;

    function new();
      gate = new();
      clear(0, 0);
    endfunction

    function void clear(longint now_ns, longint lag_ns);
      candidates.delete();
      outstanding.delete();
      drop_full   = 0;
      drop_length = 0;
      drop_burst  = 0;
      spurious    = 0;
      grant_lead  = 256;
      foreach (max_length[c]) begin
        max_length[c] = 16383;
        quantum[c]    = 0;
      end
      gate.clear(now_ns, lag_ns);
      stuck_since  = -1;
      earliest_end = 0;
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

    function int head_of(int stream);
      foreach (candidates[i])
        if (candidates[i].stream == stream)
          return i;
      return -1;
    endfunction

    // DROP_BURST is not yet known while a lowered candidate waits
    function bit burst_drops_loose();
      foreach (candidates[i])
        if (candidates[i].lowered)
          return 1;
      return 0;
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
    // round_ns       most by which the bench's MACs shorten a frame to whole cycles
    longint    gate_lag_ns;
    longint    decision_ns;
    longint    live_ns;
    longint    round_ns;

    // Bounds in core cycles, set by set_period:
    // refresh_ns     longest time between two updates of one class word
    // sweep_ns       longest time between two refills of one stream word
    // head_ns        head refresh bound of a discard after a lowered burst
    // step_hold_ns   time after a step in which a further step moves no stamp
    // search_ns      time from a search trigger until the list is in phase
    real       period_ns;
    longint    refresh_ns;
    longint    sweep_ns;
    longint    head_ns;
    longint    step_hold_ns;
    longint    search_ns;

    // Stamp time: after step i, the stamp time is segment_stamp[i] plus the
    // time of day since segment_tod[i], for every time of day from
    // segment_floor[i] on.
    longint    segment_tod   [$];
    longint    segment_stamp [$];
    longint    segment_floor [$];
    real       last_step_real;
    bit        stepped;
    int        frame_grants;
    int        discard_grants;
    int        dones;

    function new();
      candidates  = 8;
      gate_lag_ns = 200;
      decision_ns = 250;
      live_ns     = 3000;
      round_ns    = 4;
      frame_grants   = 0;
      discard_grants = 0;
      dones          = 0;
      stepped        = 0;
      last_step_real = 0.0;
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
      set_period(7.14);
      reset_core(0);
    endfunction

    function void set_period(real period);
      period_ns    = period;
      refresh_ns   = longint'((256 + 24) * period);
      sweep_ns     = longint'((4096 + 64) * period);
      head_ns      = longint'((64 + 24) * period);
      step_hold_ns = longint'(8192 * period);
      foreach (ports[p])
        for (int c = 0; c < CLASSES; c++)
          credits[p][c].refresh_ns = refresh_ns;
      set_search_ns(longint'(2048 * period));
    endfunction

    function void set_search_ns(longint value);
      search_ns = value;
      foreach (ports[p])
        ports[p].gate.search_ns = value;
    endfunction

    // ------------------------------------------------------------------------
    // Stamp time
    // ------------------------------------------------------------------------

    function longint stamp_of(longint tod_ns);
      for (int i = segment_tod.size() - 1; i > 0; i--)
        if (tod_ns >= segment_floor[i])
          return segment_stamp[i] + tod_ns - segment_tod[i];
      return segment_stamp[0] + tod_ns - segment_tod[0];
    endfunction

    function longint tod_of(longint stamp_ns);
      for (int i = segment_stamp.size() - 1; i > 0; i--)
        if (stamp_ns >= segment_stamp[i] - (segment_tod[i] - segment_floor[i]))
          return segment_tod[i] + stamp_ns - segment_stamp[i];
      return segment_tod[0] + stamp_ns - segment_stamp[0];
    endfunction

    function void add_segment(longint now_ns, longint stamp_ns, longint delta_ns);
      segment_tod.push_back(now_ns);
      segment_stamp.push_back(stamp_ns);
      segment_floor.push_back(delta_ns > 0 ? now_ns - delta_ns + 1 : now_ns - STEP_WINDOW_NS);
    endfunction

    // Lowest level of a stream at a time of day, in 1/4096 of a level unit
    function longint stream_level_low(int port, int stream, longint now_ns);
      return streams[port][stream].lower_at(stamp_of(now_ns));
    endfunction

    // Time of day of the update whose last_update a word holds
    function longint update_tod(bit [15:0] last_update, longint now_ns);
      return tod_of(unwrap_update(last_update, stamp_of(now_ns)));
    endfunction

    // The time of day moved by delta_ns to now_ns in one time update. A
    // step moves the stamp time by its size, at most 65,536 ns, except
    // within the hold-off after the previous step, where it does not move.
    // A change back of up to 1,024 ns is no step and leaves the stamp time.
    // A forward change of up to 1,024 ns is a normal update, which moves
    // every busy-until time by at least delta_ns, the change less the real
    // time of one update.
    function void time_step(longint now_ns, longint delta_ns);
      longint old_stamp;
      real    since;
      bit     counted;
      old_stamp = stamp_of(now_ns - delta_ns);
      if (delta_ns > 0 && delta_ns <= STEP_LIMIT_NS) begin
        add_segment(now_ns, old_stamp + delta_ns, delta_ns);
        foreach (ports[p])
          ports[p].earliest_end += delta_ns;
        return;
      end
      if (delta_ns < 0 && delta_ns >= -STEP_LIMIT_NS) begin
        add_segment(now_ns, old_stamp, delta_ns);
        return;
      end
      since   = $realtime - last_step_real;
      counted = !stepped || since >= step_hold_ns;
      if (stepped && since > step_hold_ns - 64 * period_ns && since < step_hold_ns + 64 * period_ns)
        $display("INFO time step %0.0f ns after the previous one, near the hold-off of %0d ns, taken as %s",
                 since, step_hold_ns, counted ? "counted" : "held");
      $display("INFO time step of %0d ns to %0d ns, stamp time %s", delta_ns, now_ns, counted ? "moves" : "held");
      add_segment(now_ns, old_stamp + (counted ? ((delta_ns > 0 && delta_ns < STAMP_STEP_NS) ? delta_ns : STAMP_STEP_NS) : 0), delta_ns);
      last_step_real = $realtime;
      stepped        = 1;
      foreach (ports[p]) begin
        if (counted) begin
          for (int s = 0; s < STREAMS; s++)
            streams[p][s].time_step(old_stamp, sweep_ns);
          for (int c = 0; c < CLASSES; c++)
            credits[p][c].time_step(old_stamp);
        end
        ports[p].earliest_end += delta_ns;
        foreach (ports[p].outstanding[i])
          ports[p].outstanding[i].grant_ns += delta_ns;
        ports[p].gate.time_step(now_ns - delta_ns, now_ns, gate_lag_ns);
        ports[p].stuck_since = -1;
      end
    endfunction

    // The first time update after a core reset loads the stamp time and is
    // a step for the gate lists and busy-until times, so it restarts the
    // hold-off as every step does.
    function void reset_core(longint now_ns);
      segment_tod.delete();
      segment_stamp.delete();
      segment_floor.delete();
      segment_tod.push_back(0);
      segment_stamp.push_back(0);
      segment_floor.push_back(0);
      stepped        = 1;
      last_step_real = $realtime;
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
      credits[port][traffic_class].arrival(stamp_of(now_ns), decision_ns);
      candidate = new();
      candidate.stream        = stream;
      candidate.length        = length;
      candidate.tag           = tag;
      candidate.traffic_class = traffic_class;
      candidate.arrival_ns    = now_ns;
      candidate.lowered       = 0;
      candidate.lowered_ns    = -1;

      // MAX_LENGTH and tag 7 first, then a frame that no bucket of its stream
      // can pass. A ring write in flight can give either burst.
      discard = length > ports[port].max_length[traffic_class] || tag == 7;
      if (discard) begin
        ports[port].drop_length = saturate16(ports[port].drop_length + 1);
      end else if (length > 16 * streams[port][stream].burst) begin
        discard = 1;
        ports[port].drop_burst = saturate16(ports[port].drop_burst + 1);
      end else if (length > 16 * streams[port][stream].burst_low) begin
        candidate.lowered = 1;
      end
      candidate.discard = discard;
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
      longint       end_ns;
      longint       close_ns;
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

      // The next candidate of the stream is now its oldest
      index = port_state.head_of(stream);
      if (index >= 0 && port_state.candidates[index].lowered && port_state.candidates[index].lowered_ns < 0)
        port_state.candidates[index].lowered_ns = now_ns;

      if (tag == 7) begin
        discard_grants++;
        if (!candidate.discard && !candidate.lowered)
          fail($sformatf("discard grant port %0d stream %0d, but its oldest descriptor (tag %0d, %0d octets) is a frame",
                         port, stream, candidate.tag, candidate.length));
        if (!candidate.discard && candidate.lowered)
          port_state.drop_burst = saturate16(port_state.drop_burst + 1);
        if (!port_state.class_busy(candidate.traffic_class))
          credits[port][candidate.traffic_class].went_idle(stamp_of(now_ns),
                                                            now_ns - last_arrival[port][candidate.traffic_class] > 1000);
        return 1;
      end

      frame_grants++;
      if (candidate.discard)
        fail($sformatf("frame grant port %0d stream %0d tag %0d for a descriptor that must be discarded (%0d octets, class %0d limit %0d, burst %0d)",
                       port, stream, tag, candidate.length, candidate.traffic_class,
                       port_state.max_length[candidate.traffic_class], streams[port][stream].burst));
      else if (candidate.lowered && candidate.lowered_ns >= 0 && now_ns - tolerance > candidate.lowered_ns + head_ns)
        fail($sformatf("frame grant port %0d stream %0d tag %0d at %0d ns for a %0d-octet frame that burst %0d made a discard from %0d ns",
                       port, stream, tag, now_ns, candidate.length, streams[port][stream].burst, candidate.lowered_ns));
      if (tag != candidate.tag)
        fail($sformatf("grant port %0d stream %0d tag %0d out of stream order, the oldest has tag %0d",
                       port, stream, tag, candidate.tag));
      if (port_state.outstanding.size() >= 2)
        fail($sformatf("grant port %0d stream %0d makes a third frame outstanding", port, stream));

      // A lowered candidate may still go on the level that the old word allowed
      level = streams[port][stream].upper_at(stamp_of(now_ns));
      if (!candidate.lowered && level < longint'(candidate.length) * 32 * SCALE)
        fail($sformatf("grant port %0d stream %0d: the bucket holds at most %0d/32 octets, the frame needs %0d octets",
                       port, stream, level / SCALE, candidate.length));

      credit = credits[port][candidate.traffic_class].upper_at(stamp_of(now_ns));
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
      end else if (!busy_fits(port_state, candidate, now_ns, tolerance, end_ns, close_ns))
        fail($sformatf("grant port %0d stream %0d at %0d ns: the %0d-octet frame of class %0d behind the port's frames ends at %0d ns or later, after the gate close at %0d ns",
                       port, stream, now_ns, candidate.length, candidate.traffic_class, end_ns, close_ns));

      class_grants[port][candidate.traffic_class]++;
      streams[port][stream].debit(stamp_of(now_ns), candidate.length, tolerance);
      credits[port][candidate.traffic_class].grant(stamp_of(now_ns), candidate.length, tolerance);

      frame = new();
      frame.port          = port;
      frame.stream        = stream;
      frame.length        = candidate.length;
      frame.tag           = tag;
      frame.traffic_class = candidate.traffic_class;
      frame.grant_ns      = now_ns;
      port_state.outstanding.push_back(frame);

      // The bench's MACs end a frame up to round_ns early, and the selection
      // restarts its busy-until time from the done, so each frame counts
      // that much short to keep the sum below the wire's own.
      port_state.earliest_end = max2(port_state.earliest_end, now_ns - tolerance) + wire_ns(candidate.length) - round_ns;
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

    // The selection places a frame no earlier than its own judgement, up to
    // tolerance before now_ns, and the end of the frames granted before it,
    // so the frame ends no earlier than end_ns. That end must lie within the
    // time-of-day lag of a close that the selection saw. close_ns is the
    // latest such close, or -1 when the gate was not seen open.
    function bit busy_fits(shp_port port_state, shp_candidate candidate, longint now_ns, longint tolerance,
                           output longint end_ns, output longint close_ns);
      shp_gate_phase phase;
      longint        seen_ns;
      end_ns   = max2(port_state.earliest_end, now_ns - tolerance) + wire_ns(candidate.length);
      close_ns = -1;
      phase    = port_state.gate.steady_phase(now_ns - tolerance - gate_lag_ns, now_ns);
      if (phase == null)
        return 1;
      if (!phase.enable || port_state.gate.pending_writes != 0)
        return 1;
      for (longint t = now_ns - tolerance - gate_lag_ns; t <= now_ns; t += 16)
        for (int shift = 0; shift <= 1; shift++) begin
          longint offset;
          offset = shift * phase.start_spread_ns;
          if (port_state.gate.open_at(phase, candidate.traffic_class, t - offset)) begin
            seen_ns = port_state.gate.close_time(phase, candidate.traffic_class, t - offset, 0);
            if (seen_ns == NEVER || end_ns - gate_lag_ns <= seen_ns + offset)
              return 1;
            close_ns = max2(close_ns, seen_ns + offset);
          end
        end
      return close_ns < 0;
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
      credits[port][frame.traffic_class].done(stamp_of(now_ns), may_be_idle,
                                              may_be_idle && now_ns - last_arrival[port][frame.traffic_class] > 1000);
      return frame.traffic_class;
    endfunction

    // A frame on the wire from start_ns to end_ns must lie in one open run of
    // its class's gate, as seen with the time-of-day lag.
    function void check_frame(shp_frame frame, longint start_ns, longint end_ns);
      shp_gate_phase phase;
      shp_gate       gate;
      longint        close_ns;
      longint        latest_close;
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
      fits         = 0;
      open_seen    = 0;
      latest_close = -1;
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
            else
              latest_close = max2(latest_close, close_ns + offset);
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
        fail($sformatf("port %0d frame of class %0d (stream %0d, %0d octets) from %0d to %0d ns runs past its gate close at %0d ns",
                       frame.port, frame.traffic_class, frame.stream, frame.length, start_ns, end_ns, latest_close));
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
        if (candidate.lowered && candidate.lowered_ns >= 0 && seen_ns > candidate.lowered_ns + head_ns)
          return 1;
        if (candidate.lowered)
          continue;
        if (port_state.outstanding.size() >= 2)
          continue;
        if (streams[port][candidate.stream].lower_at(stamp_of(seen_ns)) < longint'(candidate.length) * 32 * SCALE)
          continue;
        if (credits[port][candidate.traffic_class].idle_slope != 0
            && credits[port][candidate.traffic_class].lower_at(stamp_of(seen_ns)) < 0)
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
        stream           = streams[4 * (hop - 1) + {address[8], address[7]}][address[6:0]];
        stream.upper     = max2(stream.upper_at(stamp_of(now_ns)), longint'(data[63:45]) * SCALE);
        stream.upper_ns  = stamp_of(now_ns);
        stream.rate      = stream.rate > data[28:13] ? stream.rate : data[28:13];
        stream.burst_low = stream.burst_low < data[12:3] ? stream.burst_low : data[12:3];
        stream.burst     = stream.burst > data[12:3] ? stream.burst : data[12:3];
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
        streams[port][address[6:0]].write_word(data, stamp_of(first_ns), stamp_of(last_ns));

        // A debit of a live stream may land after the write, in either order
        if (stream_live(port, address[6:0]))
          streams[port][address[6:0]].lower = 0;

        // Waiting frames that the new burst cannot pass become discards, the
        // oldest within the head refresh's bound of the write
        foreach (ports[port].candidates[i])
          if (ports[port].candidates[i].stream == address[6:0] && !ports[port].candidates[i].discard
              && ports[port].candidates[i].length > 16 * data[12:3]) begin
            if (!ports[port].candidates[i].lowered || ports[port].candidates[i].lowered_ns < 0)
              ports[port].candidates[i].lowered_ns = ports[port].is_head(i) ? last_ns : -1;
            ports[port].candidates[i].lowered = 1;
          end
      end else if (address < 16'h0300) begin
        port = 4 * (hop - 1) + address[7:6];
        ports[port].gate.list[address[5]][address[4:0]] = data[31:0];
      end else if (address < 16'h0340) begin
        port = 4 * (hop - 1) + address[5:4];
        if (address[0])
          credits[port][address[3:1]].write_config(data, stamp_of(first_ns), stamp_of(last_ns));
        else
          credits[port][address[3:1]].write_state(data, stamp_of(first_ns), stamp_of(last_ns));
      end else if (address >= 16'h0400 && address < 16'h0440) begin
        port   = 4 * (hop - 1) + address[5:4];
        offset = address[3:0];
        gate   = ports[port].gate;
        case (offset)
          0: gate.write_control(data, first_ns, last_ns, gate_lag_ns);
          1: gate.admin_base = data;
          2: ports[port].grant_lead = data[15:0];
          3: begin
            ports[port].drop_full   = 0;
            ports[port].drop_length = 0;
            ports[port].drop_burst  = 0;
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
        else if (credit.written_until_ns >= stamp_of(now_ns))
          mask = 0;
        else if (credit.idle_slope == 0 && stamp_of(now_ns) > credit.config_ns + refresh_ns)
          mask = 64'hffff_ffff_0000_ffff;
        else
          mask = 64'h0000_0000_0000_fe00;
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
          3: begin
            value = {16'(ports[port].drop_burst), 16'(ports[port].spurious), 16'(ports[port].drop_length),
                     16'(ports[port].drop_full)};
            if (ports[port].burst_drops_loose())
              mask = 64'h0000_ffff_ffff_ffff;
          end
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
      update_ns    = unwrap_update(word[44:29], stamp_of(now_ns));
      level        = longint'(word[63:45]) * SCALE;
      if (level > model_stream.upper_at(update_ns + gate_lag_ns) || level < model_stream.lower_at(update_ns - 8))
        fail($sformatf("port %0d stream %0d level %0d/32 octets at %0d ns, the model allows %0d to %0d",
                       port, stream, word[63:45], tod_of(update_ns),
                       model_stream.lower_at(update_ns - 8) / SCALE, model_stream.upper_at(update_ns + gate_lag_ns) / SCALE));
    endfunction

    // A class word read back: credit and credit_rest at its own last_update
    // lie between the bounds, the upper one widened by the time-of-day lag
    // and the lower one by one unit. The written word reads back as written
    // until the refresh updates it.
    function void check_credit(int port, int traffic_class, bit [63:0] word, longint now_ns);
      shp_credit model_credit;
      longint    update_ns;
      longint    value;
      longint    upper;
      longint    lower;
      model_credit = credits[port][traffic_class];
      if (word == model_credit.written && model_credit.written_until_ns >= stamp_of(now_ns))
        return;
      if (word[15:0] > 511) begin
        fail($sformatf("port %0d class %0d credit_rest reads %0d after an update, above 511",
                       port, traffic_class, word[15:0]));
        return;
      end
      update_ns = unwrap_update(word[31:16], stamp_of(now_ns));
      value     = longint'(signed'(word[63:32])) * SCALE + longint'(word[15:0]) * REST_UNIT;
      upper     = model_credit.upper_at(update_ns + gate_lag_ns);
      lower     = model_credit.lower_at(update_ns - 8) - SCALE;
      if (value > upper || value < lower)
        fail($sformatf("port %0d class %0d credit %0d/32 octets and %0d/16384 at %0d ns, the model allows %0d/32 to %0d/32 octets",
                       port, traffic_class, signed'(word[63:32]), word[15:0], tod_of(update_ns),
                       lower / SCALE, upper / SCALE));
    endfunction
  endclass

endpackage
