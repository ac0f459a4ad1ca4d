// ============================================================================
// shp_tb_ring.sv
// Register ring host and output monitor
// ============================================================================

module shp_tb_ring (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  import shp_model_pkg::*;
  import shp_tb_pkg::*;

  shp_ring_op pending [$];
  shp_ring_op flight [$];
  bit         flight_fetch [$];
  shp_ring_op sending;
  bit         sending_fetch;
  bit [15:0]  send_words [6];
  int         send_index;
  bit         driven_valid;
  bit [15:0]  out_words [6];
  int         out_count;
  longint     ring_cycle;
  longint     hop_free [8];
  longint     refusals;
  longint     packets;
  longint     lost_ops;
  longint     fragment_until;
  longint     release_cycle;
  bit         in_reset;
  bit         reset_seen;

  real reset_asserted_ns;

  always @(negedge rst_ring_n)
    reset_asserted_ns = $realtime;

  // Top input and output registers and five nodes
  localparam int RING_LATENCY = 7;

  initial begin
    reset_asserted_ns = 0.0;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'd0;
    sending       = null;
    sending_fetch = 0;
    send_index    = 0;
    driven_valid  = 0;
    out_count     = 0;
    ring_cycle    = 0;
    refusals      = 0;
    packets       = 0;
    lost_ops      = 0;
    fragment_until = 0;
    release_cycle = 0;
    in_reset      = 0;
    reset_seen    = 0;
    foreach (hop_free[h])
      hop_free[h] = 0;
    foreach (send_words[i])
      send_words[i] = 0;
  end

  // ==========================================================================
  // Posting accesses
  // ==========================================================================

  function automatic shp_ring_op post_write(int hop, bit [15:0] address, bit [63:0] data);
    shp_ring_op op;
    op = new();
    op.write        = 1;
    op.hop          = hop;
    op.address      = address;
    op.data         = data;
    op.posted_cycle = ring_cycle;
    pending.push_back(op);
    return op;
  endfunction

  function automatic shp_ring_op post_read(int hop, bit [15:0] address);
    shp_ring_op op;
    op = new();
    op.hop          = hop;
    op.address      = address;
    op.posted_cycle = ring_cycle;
    pending.push_back(op);
    return op;
  endfunction

  // A packet sent as given and judged by the test
  function automatic shp_ring_op post_raw(bit [15:0] header, bit [15:0] address, bit [63:0] data);
    shp_ring_op op;
    op = new();
    op.raw          = 1;
    op.header       = header;
    op.write        = header[15];
    op.hop          = header[13:11];
    op.address      = address;
    op.data         = data;
    op.max_tries    = 1;
    op.posted_cycle = ring_cycle;
    pending.push_back(op);
    return op;
  endfunction

  task automatic wait_op(shp_ring_op op);
    while (!op.done)
      @(posedge clk_ring);
  endtask

  task automatic flush();
    while (pending.size() != 0)
      @(posedge clk_ring);
  endtask

  task automatic write(int hop, bit [15:0] address, bit [63:0] data);
    shp_ring_op op;
    op = post_write(hop, address, data);
    wait_op(op);
    if (!op.accepted)
      fail($sformatf("ring write hop %0d address %04h was not accepted after %0d tries", hop, address, op.tries));
  endtask

  task automatic read(int hop, bit [15:0] address, output bit [63:0] data);
    shp_ring_op op;
    op = post_read(hop, address);
    wait_op(op);
    if (!op.accepted)
      fail($sformatf("ring read hop %0d address %04h was not accepted after %0d tries", hop, address, op.tries));
    data = op.read_data;
  endtask

  // Reads a word and compares it with the model
  task automatic check(int hop, bit [15:0] address);
    bit [63:0] data;
    bit [63:0] value;
    bit [63:0] mask;
    shp_ring_op op;
    op = post_read(hop, address);
    wait_op(op);
    if (!op.accepted) begin
      fail($sformatf("ring read hop %0d address %04h was not accepted after %0d tries", hop, address, op.tries));
      return;
    end
    data = op.read_data;
    model.ring_expect(hop, address, tod_now, value, mask);
    if ((data & mask) != (value & mask))
      fail($sformatf("ring read hop %0d address %04h gave %016h, expected %016h under mask %016h",
                     hop, address, data, value, mask));
  endtask

  // ==========================================================================
  // Host
  // ==========================================================================

  function automatic void complete(shp_ring_op op, bit accepted);
    if (op.started) begin
      op.started = 0;
      model.ring_write_ended(op.hop, op.address);
    end
    op.done       = 1;
    op.accepted   = accepted;
    op.state      = RING_DONE;
    op.done_cycle = ring_cycle;
    if (accepted && op.write && op.update_model && !op.raw)
      model.ring_write(op.hop, op.address, op.data, op.first_ns, op.last_word_ns + 400);
    foreach (pending[i])
      if (pending[i] == op) begin
        pending.delete(i);
        break;
      end
  endfunction

  function automatic void refused(shp_ring_op op, bit fetch);
    op.refusals++;
    refusals++;
    op.tries++;
    if (op.tries >= op.max_tries)
      complete(op, 0);
    else begin
      op.state       = fetch ? RING_SEND_FETCH : RING_SEND_ACCESS;
      op.ready_cycle = ring_cycle + 2;
    end
  endfunction

  // A ring reset drops every word on the ring, so every access that has
  // left the host is lost.
  function automatic void abandon();
    shp_ring_op op;
    if (sending != null) begin
      sending.lost = 1;
      lost_ops++;
      complete(sending, 0);
      sending = null;
    end
    while (flight.size() != 0) begin
      op = flight.pop_front();
      void'(flight_fetch.pop_front());
      op.lost = 1;
      lost_ops++;
      complete(op, 0);
    end
    for (int i = pending.size() - 1; i >= 0; i--) begin
      op = pending[i];
      if (op.state != RING_SEND_ACCESS || op.tries != 0) begin
        op.lost = 1;
        lost_ops++;
        complete(op, 0);
      end
    end
  endfunction

  function automatic bit hop_in_flight(int hop);
    foreach (flight[i])
      if (flight[i].hop == hop)
        return 1;
    if (sending == null)
      return 0;
    return sending.hop == hop;
  endfunction

  function automatic shp_ring_op pick();
    bit blocked [8];
    int hop;
    foreach (blocked[h])
      blocked[h] = 0;
    foreach (pending[i]) begin
      hop = pending[i].hop;
      if (pending[i].eager) begin
        if (pending[i].state == RING_SEND_ACCESS)
          return pending[i];
        continue;
      end
      if (ring_cycle < release_cycle + 4)
        continue;
      if (blocked[hop])
        continue;
      blocked[hop] = 1;
      if (pending[i].state != RING_SEND_ACCESS && pending[i].state != RING_SEND_FETCH)
        continue;
      if (ring_cycle < pending[i].ready_cycle || hop_in_flight(hop))
        continue;
      if (hop <= 4 && ring_cycle < hop_free[hop])
        continue;
      return pending[i];
    end
    return null;
  endfunction

  function automatic void start_packet(shp_ring_op op);
    sending_fetch = op.state == RING_SEND_FETCH;
    if (op.raw)
      send_words[0] = op.header;
    else if (sending_fetch)
      send_words[0] = {1'b0, 1'b1, 3'(op.hop), 1'b0, 1'b0, 9'd0};
    else
      send_words[0] = {op.write, 1'b0, 3'(op.hop), 1'b0, 1'b0, 9'd0};
    send_words[1] = op.address;
    send_words[2] = op.write ? op.data[63:48] : 16'd0;
    send_words[3] = op.write ? op.data[47:32] : 16'd0;
    send_words[4] = op.write ? op.data[31:16] : 16'd0;
    send_words[5] = op.write ? op.data[15:0]  : 16'd0;
    op.state      = sending_fetch ? RING_FETCH : RING_ACCESS;
    if (!sending_fetch)
      op.first_ns = tod_now;
    if (!sending_fetch && op.write && !op.raw && !op.started) begin
      op.started = 1;
      model.ring_write_started(op.hop, op.address, op.data, tod_now);
    end
    op.first_word_cycle = ring_cycle;
    sending    = op;
    send_index = 0;
    packets++;
  endfunction

  always @(posedge clk_ring) begin
    ring_cycle++;
    monitor();
    drive();
  end

  task automatic drive();
    shp_ring_op op;
    if (!rst_ring_n) begin
      ring_in_valid <= 1'b0;
      driven_valid   = 0;
      return;
    end
    if (sending == null && !driven_valid) begin
      op = pick();
      if (op != null)
        start_packet(op);
    end
    if (sending != null) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= send_words[send_index];
      driven_valid   = 1;
      if (send_index == 5) begin
        sending.last_word_cycle = ring_cycle;
        sending.last_word_ns    = tod_now;
        if (sending.hop <= 4)
          hop_free[sending.hop] = ring_cycle + 9;
        if (sending_fetch)
          sending.state = RING_FETCH;
        flight.push_back(sending);
        flight_fetch.push_back(sending_fetch);
        sending = null;
      end
      send_index++;
    end else begin
      ring_in_valid <= 1'b0;
      driven_valid   = 0;
    end
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Nodes leave a ring reset up to three cycles after its release, and a
  // packet that starts four cycles after it or later reaches every node out
  // of reset. The host waits that long, and only an eager test packet goes
  // earlier. Its fragments may leave the ring until fragment_until.
  task automatic monitor();
    if (!rst_ring_n) begin
      if (reset_seen && $realtime - reset_asserted_ns > 0.5 && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is not low %0.1f ns into the ring reset", $realtime - reset_asserted_ns));
      reset_seen = 1;
      in_reset   = 1;
      out_count  = 0;
      abandon();
      return;
    end
    if (in_reset) begin
      in_reset       = 0;
      release_cycle  = ring_cycle;
      fragment_until = ring_cycle + 24;
    end
    if (!reset_seen)
      return;
    if (flight.size() != 0 && out_count == 0) begin
      if (ring_cycle - flight[0].last_word_cycle > 30)
        vanished();
    end
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
      return;
    end
    if (ring_out_valid) begin
      if ($isunknown(ring_out_data))
        fail("ring_out_data is unknown while valid");
      out_words[out_count] = ring_out_data;
      out_count++;
      if (out_count == 1 && flight.size() != 0 && ring_cycle > fragment_until)
        if (ring_cycle - flight[0].first_word_cycle != RING_LATENCY + 1)
          fail($sformatf("a ring word took %0d clk_ring cycles through the ring, not %0d",
                         ring_cycle - flight[0].first_word_cycle - 1, RING_LATENCY));
      if (out_count == 6) begin
        out_count = 0;
        packet_out();
      end
    end else if (out_count != 0) begin
      fragment();
      out_count = 0;
    end
  endtask

  // A fragment of an eager packet is discarded. At any other time a
  // fragment fails.
  function automatic void fragment();
    shp_ring_op op;
    if (ring_cycle > fragment_until || flight.size() == 0) begin
      fail($sformatf("a ring packet of %0d words left the ring (ring cycle %0d, %0d packets on the ring)",
                     out_count, ring_cycle, flight.size()));
      return;
    end
    op = flight.pop_front();
    void'(flight_fetch.pop_front());
    op.lost = 1;
    lost_ops++;
    $display("INFO a fragment of %0d words left the ring after its reset", out_count);
    complete(op, 0);
  endfunction

  // Every packet must leave the ring within a few cycles. A test packet
  // sent right after a ring reset may be dropped, and is marked lost.
  function automatic void vanished();
    shp_ring_op op;
    op = flight.pop_front();
    void'(flight_fetch.pop_front());
    op.lost = 1;
    lost_ops++;
    if (!op.raw)
      fail($sformatf("a ring packet for hop %0d address %04h never left the ring", op.hop, op.address));
    complete(op, 0);
  endfunction

  function automatic void packet_out();
    shp_ring_op op;
    bit         fetch;
    bit [15:0]  sent;
    bit [15:0]  expected;
    bit [15:0]  header;
    header = out_words[0];
    if (flight.size() == 0) begin
      fail($sformatf("a ring packet that the host did not send left the ring, header %04h", header));
      return;
    end
    op    = flight.pop_front();
    fetch = flight_fetch.pop_front();
    if (op.raw) begin
      op.out_words = out_words;
      complete(op, header[9]);
      return;
    end
    sent = fetch ? {1'b0, 1'b1, 3'(op.hop), 1'b0, 1'b0, 9'd0} : {op.write, 1'b0, 3'(op.hop), 1'b0, 1'b0, 9'd0};
    if (op.hop <= 4)
      expected = {sent[15:14], 3'd0, 1'b1, header[9], 9'd0};
    else
      expected = {sent[15:14], 3'(op.hop - 5), 1'b0, 1'b0, 9'd0};
    if (header != expected)
      fail($sformatf("ring packet for hop %0d left with header %04h, expected %04h", op.hop, header, expected));
    if (out_words[1] != op.address)
      fail($sformatf("ring packet for hop %0d left with address %04h, sent %04h", op.hop, out_words[1], op.address));
    if (op.hop > 4) begin
      complete(op, 0);
      return;
    end
    if (!fetch) begin
      if (header[9]) begin
        if (op.write)
          complete(op, 1);
        else begin
          op.state       = RING_SEND_FETCH;
          op.ready_cycle = op.last_word_cycle + 9;
        end
      end else
        refused(op, 0);
    end else begin
      if (header[9]) begin
        op.read_data = {out_words[2], out_words[3], out_words[4], out_words[5]};
        complete(op, 1);
      end else begin
        if ({out_words[2], out_words[3], out_words[4], out_words[5]} != 0)
          fail($sformatf("a refused fetch from hop %0d changed its data words", op.hop));
        refused(op, 1);
      end
    end
  endfunction

endmodule
