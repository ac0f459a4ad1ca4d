// ============================================================================
// shp_tb_qm.sv
// Queue manager with credit flow control
// ============================================================================

module shp_tb_qm (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        qm_desc_valid,
  output logic [27:0] qm_desc_data,
  input  logic        qm_desc_ready,
  input  logic        qm_grant_valid,
  input  logic [13:0] qm_grant_data,
  output logic        qm_grant_ready
);

  import shp_model_pkg::*;
  import shp_tb_pkg::*;

  // Descriptors waiting for the bus, per port
  desc_item_t waiting [PORTS][$];
  int         ungranted [PORTS];
  int         per_stream [PORTS][STREAMS];
  int         next_tag [PORTS][STREAMS];

  // Feeds keep a stream topped up to a number of ungranted descriptors
  int         feed_depth [PORTS][STREAMS];
  int         feed_length [PORTS][STREAMS];
  int         feed_list [$];
  int         random_length;
  bit         feeding;

  // Grant handshake
  int         ready_percent;
  bit         holding;
  bit [27:0]  held_desc;
  bit         grant_pending;
  bit [13:0]  grant_data;
  longint     grant_first_ns;
  longint     grant_first_cycle;
  real        grant_first_real;
  real        grant_first_tod;
  int         round_robin;

  // Statistics
  longint     sent;
  longint     dropped;
  longint     frame_grants [PORTS];
  longint     frame_grant_ns [PORTS][$];
  longint     discard_grants [PORTS];

  initial begin
    qm_desc_valid  = 1'b0;
    qm_desc_data   = 28'd0;
    qm_grant_ready = 1'b1;
    ready_percent  = 100;
    random_length  = 600;
    feeding        = 0;
    clear();
  end

  function automatic void clear();
    foreach (waiting[p]) begin
      waiting[p].delete();
      ungranted[p] = 0;
      frame_grants[p] = 0;
      frame_grant_ns[p].delete();
      discard_grants[p] = 0;
      for (int s = 0; s < STREAMS; s++) begin
        per_stream[p][s]  = 0;
        next_tag[p][s]    = 0;
        feed_depth[p][s]  = 0;
        feed_length[p][s] = 0;
      end
    end
    feed_list.delete();
    holding        = 0;
    held_desc      = 0;
    grant_pending  = 0;
    grant_data     = 0;
    grant_first_ns = 0;
    grant_first_cycle = 0;
    grant_first_real  = 0.0;
    grant_first_tod   = 0.0;
    round_robin    = 0;
    sent           = 0;
    dropped        = 0;
    feeding        = 0;
    clear_deficits();
  endfunction

  // ==========================================================================
  // Test interface
  // ==========================================================================

  // Tag of the next descriptor of a stream: 0 to 6 in turn
  function automatic int take_tag(int port, int stream);
    int tag;
    tag = next_tag[port][stream];
    next_tag[port][stream] = (tag + 1) % 7;
    return tag;
  endfunction

  function automatic void push(int port, int stream, int length, int tag = -1, bit forced = 0);
    desc_item_t item;
    if (tag < 0)
      tag = take_tag(port, stream);
    item.data   = descriptor(port, stream, length, tag);
    item.forced = forced;
    waiting[port].push_back(item);
  endfunction

  function automatic void feed(int port, int stream, int length, int depth);
    if (feed_depth[port][stream] == 0)
      feed_list.push_back(port * STREAMS + stream);
    feed_depth[port][stream]  = depth;
    feed_length[port][stream] = length;
  endfunction

  function automatic void stop_feeds();
    foreach (feed_list[i])
      feed_depth[feed_list[i] / STREAMS][feed_list[i] % STREAMS] = 0;
    feed_list.delete();
  endfunction

  function automatic int queued(int port);
    return waiting[port].size();
  endfunction

  function automatic int queued_all();
    int total;
    total = holding ? 1 : 0;
    foreach (waiting[p])
      total += waiting[p].size();
    return total;
  endfunction

  // ==========================================================================
  // Descriptor bus
  // ==========================================================================

  function automatic void top_up();
    int queued_stream;
    int p;
    int s;
    foreach (feed_list[f]) begin
      p = feed_list[f] / STREAMS;
      s = feed_list[f] % STREAMS;
      queued_stream = 0;
      for (int i = 0; i < waiting[p].size(); i++)
        if (waiting[p][i].data[23:17] == s)
          queued_stream++;
      if (per_stream[p][s] + queued_stream < feed_depth[p][s]
          && ungranted[p] + waiting[p].size() < model.candidates)
        push(p, s, feed_length[p][s] != 0 ? feed_length[p][s] : $urandom_range(64, random_length));
    end
  endfunction

  function automatic bit can_send(int port);
    if (waiting[port].size() == 0)
      return 0;
    return waiting[port][0].forced || ungranted[port] < model.candidates;
  endfunction

  function automatic void descriptor_taken();
    bit discard;
    bit drop;
    int port;
    int stream;
    port   = held_desc[27:24];
    stream = held_desc[23:17];
    drop   = model.descriptor(tod_now, held_desc, discard);
    sent++;
    if (drop)
      dropped++;
    else begin
      ungranted[port]++;
      per_stream[port][stream]++;
    end
    holding = 0;
  endfunction

  function automatic void choose();
    desc_item_t item;
    int         port;
    for (int i = 0; i < PORTS; i++) begin
      port = (round_robin + i) % PORTS;
      if (can_send(port)) begin
        item        = waiting[port].pop_front();
        held_desc   = item.data;
        holding     = 1;
        round_robin = (port + 1) % PORTS;
        return;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      clear();
      qm_desc_valid  <= 1'b0;
      qm_grant_ready <= 1'b1;
    end else begin
      if (holding && qm_desc_ready === 1'b1)
        descriptor_taken();
      if (feeding)
        top_up();
      if (!holding)
        choose();
      qm_desc_valid <= holding;
      qm_desc_data  <= held_desc;
      grant_side();
      qm_grant_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // ==========================================================================
  // Grant bus
  // ==========================================================================

  task automatic grant_side();
    shp_frame  frame;
    mac_item_t item;
    int        result;
    int        port;
    int        stream;
    int        named_class;
    if (qm_grant_valid !== 1'b1) begin
      if (qm_grant_valid !== 1'b0)
        fail("qm_grant_valid is unknown");
      else if (grant_pending)
        fail($sformatf("grant %04h was withdrawn before it was taken", grant_data));
      grant_pending = 0;
      return;
    end
    if ($isunknown(qm_grant_data))
      fail("qm_grant_data is unknown while valid");
    if (!grant_pending) begin
      grant_pending     = 1;
      grant_data        = qm_grant_data;
      grant_first_ns    = tod_now;
      grant_first_cycle = cycle;
      grant_first_real  = $realtime - period_ns;
      grant_first_tod   = tod_exact() - period_ns * real'(tod_tick_ns) / 8.0;
    end else if (qm_grant_data != grant_data)
      fail($sformatf("grant changed from %04h to %04h before it was taken", grant_data, qm_grant_data));
    if (qm_grant_ready !== 1'b1)
      return;

    grant_pending = 0;
    port          = grant_data[13:10];
    stream        = grant_data[9:3];
    named_class   = -1;
    foreach (model.ports[port].candidates[i])
      if (named_class < 0 && model.ports[port].candidates[i].stream == stream)
        named_class = model.ports[port].candidates[i].traffic_class;
    judge_selection(grant_first_ns - longint'(period_ns), grant_data);
    result        = model.grant(grant_first_ns - longint'(period_ns), grant_data,
                                ready_percent < 100 ? longint'(64 * period_ns) : 0, frame);
    if (result < 0)
      return;
    update_deficits(grant_first_ns - longint'(period_ns), port, frame, named_class);
    ungranted[port]--;
    per_stream[port][stream]--;
    if (result == 1) begin
      discard_grants[port]++;
      return;
    end
    frame_grants[port]++;
    frame_grant_ns[port].push_back(tod_now);
    item.frame       = frame;
    item.ready_cycle = cycle + 2;
    item.shown_real  = grant_first_real;
    item.shown_tod   = grant_first_tod;
    mac_queue[port].push_back(item);
  endtask

endmodule
