// ============================================================================
// shp_tb_pkg.sv
// State shared by the testbench's agents
// ============================================================================

package shp_tb_pkg;

  import shp_model_pkg::*;

  // Scoreboard and time
  shp_model model;
  longint   tod_now;
  longint   cycle;
  real      period_ns = 7.14;

  // Time of day between PTP edges. Its offset from the simulation time
  // moves only where the time of day does not advance at its nominal rate,
  // and those moves are kept for a while, so that a frame's wire can be
  // judged against the changes made since its grant.
  real      tod_edge_real = 0.0;
  int       tod_tick_ns   = 8;
  real      offset_real  [$];
  real      offset_value [$];

  function automatic real tod_exact();
    return real'(tod_now) + ($realtime - tod_edge_real) * real'(tod_tick_ns) / 8.0;
  endfunction

  function automatic real tod_offset();
    return tod_exact() - $realtime;
  endfunction

  function automatic void note_offset();
    offset_real.push_back($realtime);
    offset_value.push_back(tod_offset());
    while (offset_real.size() > 2 && offset_real[1] < $realtime - 50000.0) begin
      void'(offset_real.pop_front());
      void'(offset_value.pop_front());
    end
  endfunction

  // Offset in force at an earlier simulation time
  function automatic real offset_at(real when);
    for (int i = offset_real.size() - 1; i >= 0; i--)
      if (offset_real[i] <= when)
        return offset_value[i];
    return offset_value.size() != 0 ? offset_value[0] : tod_offset();
  endfunction

  // Granted frames on their way from the queue manager to the MACs, with the
  // simulation time and exact time of day at which the grant was first shown
  typedef struct {
    shp_frame frame;
    longint   ready_cycle;
    real      shown_real;
    real      shown_tod;
  } mac_item_t;

  mac_item_t mac_queue [PORTS][$];

  // Queue manager descriptors, with a flag for one that breaks the credit rule
  typedef struct {
    bit [27:0] data;
    bit        forced;
  } desc_item_t;

  // One ring access and its outcome
  class shp_ring_op;
    bit        write;
    bit        raw;
    bit        eager;
    bit        started;
    bit [15:0] header;
    int        hop;
    bit [15:0] address;
    bit [63:0] data;
    bit [63:0] read_data;
    bit [15:0] out_words [6];
    int        state;
    int        tries;
    int        max_tries;
    int        refusals;
    bit        done;
    bit        accepted;
    bit        lost;
    bit        update_model;
    longint    ready_cycle;
    longint    first_ns;
    longint    last_word_ns;
    longint    last_word_cycle;
    longint    first_word_cycle;
    longint    posted_cycle;
    longint    done_cycle;

    function new();
      write        = 0;
      raw          = 0;
      eager        = 0;
      started      = 0;
      header       = 0;
      hop          = 0;
      address      = 0;
      data         = 0;
      read_data    = 0;
      state        = 0;
      tries        = 0;
      max_tries    = 40;
      refusals     = 0;
      done         = 0;
      accepted     = 0;
      lost         = 0;
      update_model = 1;
      ready_cycle  = 0;
      first_ns     = 0;
      last_word_ns = 0;
      last_word_cycle = 0;
      first_word_cycle = 0;
      posted_cycle = 0;
      done_cycle   = 0;
      foreach (out_words[i])
        out_words[i] = 0;
    endfunction
  endclass

  // Ring op states
  localparam int RING_SEND_ACCESS = 0;
  localparam int RING_ACCESS      = 1;
  localparam int RING_SEND_FETCH  = 2;
  localparam int RING_FETCH       = 3;
  localparam int RING_DONE        = 4;

  // Ring addresses of a port's registers and memories
  function automatic int hop_of(int port);
    return port / 4 + 1;
  endfunction

  function automatic bit [15:0] stream_address(int port, int stream);
    return 16'((port % 4) * 128 + stream);
  endfunction

  function automatic bit [15:0] gate_address(int port, int half, int entry);
    return 16'(16'h0200 + (port % 4) * 64 + half * 32 + entry);
  endfunction

  function automatic bit [15:0] class_address(int port, int traffic_class, int word);
    return 16'(16'h0300 + (port % 4) * 16 + traffic_class * 2 + word);
  endfunction

  function automatic bit [15:0] register_address(int port, int offset);
    return 16'(16'h0400 + (port % 4) * 16 + offset);
  endfunction

  function automatic bit [15:0] counter_address(int port, int traffic_class, int kind);
    return 16'(port * 16 + traffic_class * 2 + kind);
  endfunction

  localparam int REG_PORT_CTRL   = 0;
  localparam int REG_ADMIN_BASE  = 1;
  localparam int REG_GRANT_LEAD  = 2;
  localparam int REG_DROPS       = 3;
  localparam int REG_PORT_STATUS = 4;
  localparam int REG_CLASS_CFG   = 8;

  function automatic bit [63:0] stream_word(int level_octets, int rate, int burst, int traffic_class);
    return {19'(level_octets * 32), 16'd0, 16'(rate), 10'(burst), 3'(traffic_class)};
  endfunction

  function automatic bit [63:0] class_word(int idle_slope, int hi_credit, int lo_credit);
    return {16'(idle_slope), 16'(hi_credit), 16'(lo_credit), 16'd0};
  endfunction

  function automatic bit [27:0] descriptor(int port, int stream, int length, int tag);
    return {4'(port), 7'(stream), 14'(length), 3'(tag)};
  endfunction

  // Wire time of a frame in whole core cycles, to the nearest cycle, so a
  // minimum frame takes the 94 cycles of the throughput goal
  function automatic int wire_cycles(int length);
    return $rtoi((8.0 * (length + 20)) / period_ns + 0.5);
  endfunction

  // ==========================================================================
  // Selection judge
  // ==========================================================================

  // Class deficits of every port, kept by the rules of the selection, and
  // the ports whose grants are judged against them. A judged port must hold
  // unshaped classes behind full buckets with its gates disabled, and take
  // its candidates while its grants stand still, so that no arrival races
  // the refill of the deficits. Grants near a change of the gate
  // configuration are not judged, because the slots follow it one by one.
  localparam longint SETTLED_NS = 400;

  int     deficit [PORTS][CLASSES];
  bit     deficit_judged [PORTS];
  longint recent_ns [PORTS];
  int     recent_class [PORTS];
  int     recent_stream [PORTS];
  int     judged_grants;

  function automatic void clear_deficits();
    foreach (deficit[p, c])
      deficit[p][c] = 0;
    foreach (deficit_judged[p]) begin
      deficit_judged[p] = 0;
      recent_ns[p]      = -1000000;
      recent_class[p]   = -1;
      recent_stream[p]  = -1;
    end
  endfunction

  function automatic int clamp_deficit(int value);
    return value > 65535 ? 65535 : value < -65536 ? -65536 : value;
  endfunction

  function automatic bit class_waiting(int port, int traffic_class);
    foreach (model.ports[port].candidates[i])
      if (model.ports[port].candidates[i].traffic_class == traffic_class)
        return 1;
    return 0;
  endfunction

  // A grant of a judged port must not pass over a settled head candidate of
  // a class with a larger deficit, or an older one of an equal deficit. The
  // class and stream of a grant made just before may still wait on their
  // write-back, so their candidates are not counted against it.
  function automatic void judge_selection(longint now_ns, bit [13:0] data);
    shp_port      port_state;
    shp_candidate granted;
    shp_candidate other;
    int           port;
    int           index;
    bit           recent;
    port       = data[13:10];
    port_state = model.ports[port];
    if (!deficit_judged[port] || data[2:0] == 3'd7
        || model.ports[port].gate.steady_phase(now_ns - SETTLED_NS - model.gate_lag_ns, now_ns) == null)
      return;
    index = -1;
    foreach (port_state.candidates[i])
      if (index < 0 && port_state.candidates[i].stream == data[9:3])
        index = i;
    if (index < 0 || port_state.candidates[index].discard)
      return;
    granted = port_state.candidates[index];
    recent  = now_ns - recent_ns[port] < SETTLED_NS;
    judged_grants++;
    foreach (port_state.candidates[i]) begin
      other = port_state.candidates[i];
      if (i == index || other.discard || !port_state.is_head(i) || now_ns - other.arrival_ns < SETTLED_NS)
        continue;
      if (recent && (other.traffic_class == recent_class[port] || other.stream == recent_stream[port]))
        continue;
      if (deficit[port][other.traffic_class] > deficit[port][granted.traffic_class]
          || (deficit[port][other.traffic_class] == deficit[port][granted.traffic_class] && i < index))
        fail($sformatf("port %0d granted stream %0d of class %0d (deficit %0d) over stream %0d of class %0d (deficit %0d)%s",
                       port, granted.stream, granted.traffic_class, deficit[port][granted.traffic_class],
                       other.stream, other.traffic_class, deficit[port][other.traffic_class],
                       i < index ? ", which is older" : ""));
    end
  endfunction

  // Deficits after a grant that the model has taken. A class left without
  // candidates has a deficit of 0. A frame grant charges its class, and when
  // no class with candidates is left at 0 or more, each of them gains its
  // quantum.
  function automatic void update_deficits(longint now_ns, int port, shp_frame frame, int discard_class);
    bit any_ready;
    bit any_waiting;
    if (frame == null) begin
      if (discard_class >= 0 && !class_waiting(port, discard_class))
        deficit[port][discard_class] = 0;
      return;
    end
    recent_ns[port]     = now_ns;
    recent_class[port]  = frame.traffic_class;
    recent_stream[port] = frame.stream;
    if (!class_waiting(port, frame.traffic_class))
      deficit[port][frame.traffic_class] = 0;
    else
      deficit[port][frame.traffic_class] = clamp_deficit(deficit[port][frame.traffic_class] - (frame.length + 20));
    any_ready   = 0;
    any_waiting = 0;
    for (int c = 0; c < CLASSES; c++)
      if (class_waiting(port, c)) begin
        any_waiting = 1;
        if (deficit[port][c] >= 0)
          any_ready = 1;
      end
    if (any_waiting && !any_ready)
      for (int c = 0; c < CLASSES; c++)
        if (class_waiting(port, c))
          deficit[port][c] = clamp_deficit(deficit[port][c] + model.ports[port].quantum[c]);
  endfunction

endpackage
