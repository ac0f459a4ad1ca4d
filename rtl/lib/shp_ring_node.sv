// ============================================================================
// shp_ring_node.sv
// Register ring node with core-domain request port
// ============================================================================

module shp_ring_node
  import shp_pkg::*;
#(
  parameter bit READ_DATA_HELD = 1'b0
) (
  input  logic                      clk_ring,
  input  logic                      rst_ring_n,
  input  logic                      clk_core,
  input  logic                      rst_core_n,

  input  logic                      ring_in_valid,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,

  input  logic                      core_ready,
  output logic                      core_req,
  output logic                      core_write,
  output logic [RING_ADDR_BITS-1:0] core_addr,
  output logic [RING_DATA_BITS-1:0] core_wdata,
  input  logic                      core_ack,
  input  logic [RING_DATA_BITS-1:0] core_rdata
);

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic [2:0]                word_index;
  logic                      header;
  logic                      header_write;
  logic                      header_fetch;
  logic [2:0]                header_hop;
  logic                      header_ack;
  logic                      header_ours;

  logic                      packet_accepted;
  logic                      packet_fetch;
  logic                      pending;
  logic                      request;
  logic                      held_write;
  logic [RING_ADDR_BITS-1:0] held_addr;
  logic [RING_DATA_BITS-1:0] held_wdata;
  logic                      read_valid;
  logic [RING_DATA_BITS-1:0] read_data;

  logic                      ready_sync;
  logic                      ack_sync;
  logic                      nack_sync;
  logic                      request_sync;
  logic                      response_ack;
  logic                      response_nack;
  logic [RING_DATA_BITS-1:0] response_data;

  logic                      completing;
  logic                      in_progress;
  logic                      read_valid_now;
  logic                      access_accept;
  logic                      fetch_accept;
  logic                      header_status;
  logic                      launch;
  logic [RING_BITS-1:0]      header_out;
  logic [RING_BITS-1:0]      fetch_word;
  logic [RING_BITS-1:0]      next_data;

  // Word position
  assign header       = ring_in_valid & (word_index == 3'd0);
  assign header_write = ring_in_data[HEADER_WRITE];
  assign header_fetch = ring_in_data[HEADER_FETCH];
  assign header_hop   = ring_in_data[HEADER_HOP_HIGH:HEADER_HOP_LOW];
  assign header_ack   = ring_in_data[HEADER_ACK];
  assign header_ours  = header & ~header_ack & (header_hop == 3'd0);

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      word_index <= 3'd0;
    end else if (!ring_in_valid || word_index == 3'd5) begin
      word_index <= 3'd0;
    end else begin
      word_index <= word_index + 3'd1;
    end
  end

  // Access state
  // A response counts in the cycle its synchronized level arrives, so a fetch in that cycle
  // already sees the new read data.
  assign completing     = request & (ack_sync | nack_sync);
  assign in_progress    = pending | (request & ~completing);
  assign read_valid_now = (completing & ~held_write) ? ack_sync : read_valid;

  assign access_accept  = ready_sync & ~in_progress;
  assign fetch_accept   = access_accept & read_valid_now;
  assign header_status  = (header_write | ~header_fetch) ? access_accept : fetch_accept;

  // A new launch waits until the previous handshake has returned to zero.
  assign launch = (pending | (packet_accepted & ring_in_valid & (word_index == 3'd5)))
                & ~request & ~ack_sync & ~nack_sync;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      packet_accepted <= 1'b0;
      packet_fetch    <= 1'b0;
      pending         <= 1'b0;
      request         <= 1'b0;
      held_write      <= 1'b0;
      read_valid      <= 1'b0;
    end else begin
      if (header) begin
        packet_accepted <= header_ours & access_accept & (header_write | ~header_fetch);
        packet_fetch    <= header_ours & fetch_accept & ~header_write & header_fetch;
      end else if (!ring_in_valid || word_index == 3'd5) begin
        packet_accepted <= 1'b0;
        packet_fetch    <= 1'b0;
      end

      if (header_ours && access_accept && (header_write || !header_fetch)) begin
        held_write <= header_write;
      end

      if (launch) begin
        pending <= 1'b0;
      end else if (packet_accepted && ring_in_valid && word_index == 3'd5) begin
        pending <= 1'b1;
      end

      if (launch) begin
        request <= 1'b1;
      end else if (completing) begin
        request <= 1'b0;
      end

      if (header_ours && access_accept && !header_write && !header_fetch) begin
        read_valid <= 1'b0;
      end else begin
        read_valid <= read_valid_now;
      end
    end
  end

  // Held request fields
  // No reset: they are read only after a launch, and a launch follows a full capture.
  always_ff @(posedge clk_ring) begin
    if (packet_accepted && ring_in_valid && word_index == 3'd1) begin
      held_addr <= ring_in_data;
    end
    if (packet_accepted && ring_in_valid && word_index == 3'd2) begin
      held_wdata[63:48] <= ring_in_data;
    end
    if (packet_accepted && ring_in_valid && word_index == 3'd3) begin
      held_wdata[47:32] <= ring_in_data;
    end
    if (packet_accepted && ring_in_valid && word_index == 3'd4) begin
      held_wdata[31:16] <= ring_in_data;
    end
    if (packet_accepted && ring_in_valid && word_index == 3'd5) begin
      held_wdata[15:0] <= ring_in_data;
    end
  end

  // Read data
  // No reset: it is sent only while read_valid is set, which a completed read sets.
  always_ff @(posedge clk_ring) begin
    if (completing && ack_sync && !held_write) begin
      read_data <= response_data;
    end
  end

  // Outgoing word
  always_comb begin
    header_out = ring_in_data;
    if (header_ours) begin
      header_out[HEADER_ACK]    = 1'b1;
      header_out[HEADER_STATUS] = header_status;
    end else if (!header_ack) begin
      header_out[HEADER_HOP_HIGH:HEADER_HOP_LOW] = header_hop - 3'd1;
    end
  end

  always_comb begin
    case (word_index)
      3'd2:    fetch_word = read_data[63:48];
      3'd3:    fetch_word = read_data[47:32];
      3'd4:    fetch_word = read_data[31:16];
      default: fetch_word = read_data[15:0];
    endcase
  end

  always_comb begin
    if (header) begin
      next_data = header_out;
    end else if (packet_fetch && word_index >= 3'd2) begin
      next_data = fetch_word;
    end else begin
      next_data = ring_in_data;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= next_data;
    end
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // The core reset clears this copy at once, so that no access is accepted in the ring
  // cycles before core_ready falls through it. A ring reset leaves it following core_ready,
  // so an access right after the ring reset ends is not refused for want of a fresh copy.
  shp_sync2 u_ready_sync (
    .clk      (clk_ring),
    .rst_n    (rst_core_n),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  shp_sync2 u_ack_sync (
    .clk      (clk_ring),
    .rst_n    (rst_ring_n),
    .data_in  (response_ack),
    .data_out (ack_sync)
  );

  shp_sync2 u_nack_sync (
    .clk      (clk_ring),
    .rst_n    (rst_ring_n),
    .data_in  (response_nack),
    .data_out (nack_sync)
  );

  shp_sync2 u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic waiting;
  logic abandoned;
  logic start;

  // A request is taken only while the core side is idle, and refused by nack while
  // the core domain is not ready.
  assign start = request_sync & ~waiting & ~response_ack & ~response_nack;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      waiting       <= 1'b0;
      abandoned     <= 1'b0;
      response_ack  <= 1'b0;
      response_nack <= 1'b0;
      core_req      <= 1'b0;
      core_write    <= 1'b0;
      core_addr     <= '0;
    end else begin
      core_req <= start & core_ready;

      if (start && core_ready) begin
        core_write <= held_write;
        core_addr  <= held_addr;
      end

      // The ring side may drop its request while an access runs (ring reset). The access
      // then completes here without a response.
      if (start && core_ready) begin
        waiting <= 1'b1;
      end else if (core_ack) begin
        waiting <= 1'b0;
      end

      if (start && core_ready) begin
        abandoned <= 1'b0;
      end else if (waiting && !request_sync) begin
        abandoned <= 1'b1;
      end

      if (waiting && core_ack && !abandoned && request_sync) begin
        response_ack <= 1'b1;
      end else if (!request_sync) begin
        response_ack <= 1'b0;
      end

      if (start && !core_ready) begin
        response_nack <= 1'b1;
      end else if (!request_sync) begin
        response_nack <= 1'b0;
      end
    end
  end

  // Request data and response data
  // No reset: core_wdata is used only with core_req, and response_data only with response_ack.
  always_ff @(posedge clk_core) begin
    if (start && core_ready) begin
      core_wdata <= held_wdata;
    end
  end

  // Where the core side holds its read data from its acknowledge until the
  // next request, and through a core reset, the ring side takes it in place.
  if (READ_DATA_HELD) begin : g_read_in_place
    assign response_data = core_rdata;
  end else begin : g_read_held
    always_ff @(posedge clk_core) begin
      if (waiting && core_ack) begin
        response_data <= core_rdata;
      end
    end
  end

endmodule
