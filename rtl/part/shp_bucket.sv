// ============================================================================
// shp_bucket.sv
// Stream bank pipeline: refill, debit, sweep and ring
// ============================================================================

module shp_bucket
  import shp_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [15:0]                          stamp,
  input  logic [15:0]                          stamp_late,
  input  logic [3:0]                           phase,
  input  logic                                 head_tick,
  input  logic                                 full_tick,

  // Memory clear
  input  logic                                 clear,
  input  logic [7:0]                           clear_addr,

  // Arrivals
  input  logic                                 arrival_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LOCAL_PORT_BITS-1:0]           arrival_port,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STREAM_BITS-1:0]               arrival_stream,
  input  logic [SLOT_BITS-1:0]                 arrival_slot,

  // Debits
  input  logic                                 debit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LOCAL_PORT_BITS-1:0]           debit_port,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STREAM_BITS-1:0]               debit_stream,
  input  logic [LENGTH_BITS-1:0]               debit_length,

  // Candidate store of the bank's two ports
  input  logic [2*CANDIDATES-1:0]              slot_valid,
  input  logic [2*CANDIDATES-1:0]              slot_head,
  input  logic [2*CANDIDATES*STREAM_BITS-1:0]  slot_stream,

  // Class answer
  output logic                                 class_valid,
  output logic [LOCAL_PORT_BITS-1:0]           class_port,
  output logic [SLOT_BITS-1:0]                 class_slot,
  output logic [CLASS_BITS-1:0]                class_value,

  // Level broadcast
  output logic                                 level_valid,
  output logic [LOCAL_PORT_BITS-1:0]           level_port,
  output logic [STREAM_BITS-1:0]               level_stream,
  output logic [LENGTH_BITS-1:0]               level_octets,
  output logic [9:0]                           level_burst,
  output logic                                 level_debit,

  // Ring access
  input  logic                                 ring_req,
  input  logic                                 ring_write,
  input  logic [7:0]                           ring_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_DATA_BITS-1:0]            ring_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                 ring_ack,
  output logic [RING_DATA_BITS-1:0]            ring_rdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SLOTS           = 2 * CANDIDATES;
  localparam int SLOT_INDEX_BITS = $clog2(SLOTS);
  localparam int PORT_SLOT_BITS  = $clog2(CANDIDATES);
  localparam int DEBIT_DEPTH     = 4;

  // Bit 0 of the kind marks the events that write back
  localparam logic [1:0] KIND_ARRIVAL = 2'd0;
  localparam logic [1:0] KIND_DEBIT   = 2'd1;
  localparam logic [1:0] KIND_HEAD    = 2'd2;
  localparam logic [1:0] KIND_FULL    = 2'd3;

  // Elapsed times stop at 65,536 ns, so a refill never wraps across a time
  // step, whose stamp moves by exactly that much.
  localparam logic [13:0] ELAPSED_LIMIT = 14'd8192;

  // ==========================================================================
  // Pipeline control, stages 1 to 6
  // ==========================================================================

  // An event issued in cycle t reads the bank in t and writes it back in
  // t + 6. Stages 1 to 5 therefore hold every write that is still pending.
  // A ring access is flagged in stages 1 and 2 only, and is not valid there.
  logic                      pipe_ring   [1:2];
  logic                      pipe_valid  [1:6];
  logic [1:0]                pipe_kind   [1:6];
  logic [7:0]                pipe_addr   [1:6];
  logic [PORT_SLOT_BITS-1:0] pipe_slot   [1:6];
  logic                      pipe_writes [1:6];

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      pipe_writes[k] = pipe_valid[k] && pipe_kind[k][0];
    end
  end

  logic write_back;

  assign write_back = pipe_writes[6];

  function automatic logic pending_write(input logic [7:0] addr,
                                         input logic       writes [1:6],
                                         input logic [7:0] addrs [1:6]);
    logic hit;
    hit = 1'b0;
    for (int k = 1; k <= 5; k++) begin
      if (writes[k] && (addrs[k] == addr)) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // ==========================================================================
  // Ring slot
  // ==========================================================================

  logic       ring_pending;
  logic       ring_urgent;
  logic       ring_turn;
  logic       protect_slot;

  // Cycle 15 of every 16 belongs to the ring. If the ring misses it, the
  // ring keeps first place until it is served, so its wait stays bounded.
  assign ring_turn    = ring_pending && ((phase == 4'd15) || ring_urgent);
  assign protect_slot = ring_pending && (phase == 4'd9);

  // ==========================================================================
  // Debit queue
  // ==========================================================================

  logic [7:0]             debit_addr_q   [DEBIT_DEPTH];
  logic [LENGTH_BITS-1:0] debit_length_q [DEBIT_DEPTH];
  logic                   debit_behind_q [DEBIT_DEPTH];
  logic [1:0]             debit_head;
  logic [1:0]             debit_tail;
  logic [2:0]             debit_count;

  logic [7:0]             debit_in_addr;
  logic                   debit_in_behind;

  logic                   debit_ready;
  logic [7:0]             debit_next_addr;
  logic [LENGTH_BITS-1:0] debit_next_length;
  logic                   debit_next_behind;
  logic                   debit_from_queue;

  assign debit_in_addr   = {debit_port[0], debit_stream};
  assign debit_in_behind = ring_pending && (ring_addr == debit_in_addr);

  // The head of the queue, or the new debit when the queue is empty
  assign debit_from_queue  = (debit_count != 3'd0);
  assign debit_ready       = debit_from_queue || debit_valid;
  assign debit_next_addr   = debit_from_queue ? debit_addr_q[debit_head] : debit_in_addr;
  assign debit_next_length = debit_from_queue ? debit_length_q[debit_head] : debit_length;
  assign debit_next_behind = debit_from_queue ? debit_behind_q[debit_head] : debit_in_behind;

  // ==========================================================================
  // Arrivals
  // ==========================================================================

  logic [SLOTS-1:0]           arrival_pending;
  logic [SLOTS-1:0]           arrival_behind;
  logic [SLOTS-1:0]           arrival_set;
  logic [SLOT_INDEX_BITS-1:0] arrival_in_index;
  logic [7:0]                 arrival_in_addr;
  logic [7:0]                 slot_addr [SLOTS];

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_addr[j] = {(j >= CANDIDATES), slot_stream[j*STREAM_BITS +: STREAM_BITS]};
    end
  end

  assign arrival_in_index = arrival_port[0] ? SLOT_INDEX_BITS'(CANDIDATES + int'(arrival_slot)) : SLOT_INDEX_BITS'(arrival_slot);
  assign arrival_in_addr  = {arrival_port[0], arrival_stream};
  assign arrival_set      = (arrival_valid && !clear) ? (SLOTS'(1) << arrival_in_index) : '0;

  // Staged arrival
  logic                       stage_valid;
  logic [SLOT_INDEX_BITS-1:0] stage_index;
  logic [7:0]                 stage_addr;
  logic [SLOTS-1:0]           stage_mask;
  logic [SLOTS-1:0]           arrival_request;
  logic                       arrival_found;
  logic [SLOT_INDEX_BITS-1:0] arrival_pick;
  logic [SLOT_INDEX_BITS-1:0] arrival_last;
  logic                       stage_load;

  assign stage_mask      = stage_valid ? (SLOTS'(1) << stage_index) : '0;
  assign arrival_request = arrival_pending & ~arrival_behind & ~stage_mask;

  shp_round_robin #(
    .WIDTH (SLOTS)
  ) u_arrival_pick (
    .request (arrival_request),
    .last    (arrival_last),
    .found   (arrival_found),
    .index   (arrival_pick)
  );

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic [SLOTS-1:0]           head_request;
  logic                       head_found;
  logic [SLOT_INDEX_BITS-1:0] head_pick;
  logic [SLOT_INDEX_BITS-1:0] head_last;
  logic                       head_valid;
  logic [7:0]                 head_addr;
  logic [1:0]                 head_tokens;

  logic [7:0]                 full_addr;
  logic [1:0]                 full_tokens;

  assign head_request = slot_valid & slot_head;

  shp_round_robin #(
    .WIDTH (SLOTS)
  ) u_head_pick (
    .request (head_request),
    .last    (head_last),
    .found   (head_found),
    .index   (head_pick)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic ring_older;
  logic ring_can;
  logic debit_can;
  logic arrival_can;
  logic sweep_free;
  logic head_go;
  logic full_go;

  logic issue_ring;
  logic issue_debit;
  logic issue_arrival;
  logic issue_head;
  logic issue_full;
  logic skip_head;
  logic skip_full;
  logic issue_any;

  // A ring access waits for older functional events to its word. Each
  // debit entry is tested in place, whether it lies in the queue.
  logic [DEBIT_DEPTH-1:0] debit_queued;

  always_comb begin
    ring_older = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (arrival_pending[j] && !arrival_behind[j] && (slot_addr[j] == ring_addr)) begin
        ring_older = 1'b1;
      end
    end
    for (int e = 0; e < DEBIT_DEPTH; e++) begin
      debit_queued[e] = 3'(2'(2'(e) - debit_head)) < debit_count;
      if (debit_queued[e] && !debit_behind_q[e] && (debit_addr_q[e] == ring_addr)) begin
        ring_older = 1'b1;
      end
    end
  end

  assign ring_can    = ring_pending && !write_back && !ring_older && !pending_write(ring_addr, pipe_writes, pipe_addr);
  assign debit_can   = debit_ready && !write_back && !(debit_next_behind && ring_pending) && !protect_slot && !pending_write(debit_next_addr, pipe_writes, pipe_addr);
  assign arrival_can = stage_valid && !write_back && !pending_write(stage_addr, pipe_writes, pipe_addr);

  always_comb begin
    issue_ring    = 1'b0;
    issue_debit   = 1'b0;
    issue_arrival = 1'b0;
    if (clear) begin
      issue_ring = 1'b0;
    end else if (ring_turn && ring_can) begin
      issue_ring = 1'b1;
    end else if (debit_can) begin
      issue_debit = 1'b1;
    end else if (arrival_can) begin
      issue_arrival = 1'b1;
    end else if (ring_can) begin
      issue_ring = 1'b1;
    end
  end

  // The sweep takes what is left, and a sweep word with a write pending is
  // skipped without a memory cycle.
  assign sweep_free = !clear && !write_back && !ring_turn && !debit_can && !arrival_can && !ring_can;
  assign head_go    = sweep_free && head_valid && (head_tokens != 2'd0);
  assign full_go    = sweep_free && !head_go && (full_tokens != 2'd0) && !protect_slot;
  assign skip_head  = head_go && pending_write(head_addr, pipe_writes, pipe_addr);
  assign skip_full  = full_go && pending_write(full_addr, pipe_writes, pipe_addr);
  assign issue_head = head_go && !skip_head;
  assign issue_full = full_go && !skip_full;
  assign issue_any  = issue_ring || issue_debit || issue_arrival || issue_head || issue_full;
  assign stage_load = !stage_valid || issue_arrival;

  logic [1:0]                issue_kind;
  logic [7:0]                issue_addr;
  logic [LENGTH_BITS-1:0]    issue_length;
  logic [PORT_SLOT_BITS-1:0] issue_slot;

  always_comb begin
    issue_kind   = KIND_FULL;
    issue_addr   = full_addr;
    issue_length = '0;
    issue_slot   = '0;
    if (issue_ring) begin
      issue_addr = ring_addr;
    end else if (issue_debit) begin
      issue_kind   = KIND_DEBIT;
      issue_addr   = debit_next_addr;
      issue_length = debit_next_length;
    end else if (issue_arrival) begin
      issue_kind = KIND_ARRIVAL;
      issue_addr = stage_addr;
      issue_slot = PORT_SLOT_BITS'((int'(stage_index) >= CANDIDATES) ? (int'(stage_index) - CANDIDATES) : int'(stage_index));
    end else if (issue_head) begin
      issue_kind = KIND_HEAD;
      issue_addr = head_addr;
    end
  end

  // ==========================================================================
  // Stream bank
  // ==========================================================================

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_mask;
  logic [63:0] memory_rdata;
  logic [47:0] write_back_word;

  // A write-back leaves the rate as stored. No ring write can come between
  // the read and the write-back of a word, so the stored rate is the one
  // that was read.
  always_comb begin
    memory_enable = 1'b0;
    memory_write  = 1'b0;
    memory_addr   = issue_addr;
    memory_wdata  = {write_back_word[47:13], 16'b0, write_back_word[12:0]};
    memory_mask   = '1;
    if (clear) begin
      memory_enable = 1'b1;
      memory_write  = 1'b1;
      memory_addr   = clear_addr;
      memory_wdata  = '0;
    end else if (write_back) begin
      memory_enable      = 1'b1;
      memory_write       = 1'b1;
      memory_addr        = pipe_addr[6];
      memory_mask[28:13] = '0;
    end else if (issue_ring && ring_write) begin
      memory_enable = 1'b1;
      memory_write  = 1'b1;
      memory_wdata  = {ring_wdata[63:45], stamp, ring_wdata[28:0]};
    end else if (issue_any) begin
      memory_enable = 1'b1;
    end
  end

  shp_sram_256x64 u_bank (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_addr),
    .wdata      (memory_wdata),
    .write_mask (memory_mask),
    .rdata      (memory_rdata)
  );

  // ==========================================================================
  // Queue and sweep state
  // ==========================================================================

  logic debit_push;
  logic debit_pop;

  assign debit_pop  = issue_debit && debit_from_queue;
  assign debit_push = debit_valid && !clear && !(issue_debit && !debit_from_queue);

  // An entry is loaded whenever a debit arrives at the tail, also when the
  // debit issues at once and is not pushed. The queue is then empty, so the
  // entry is free, and the gate enable comes straight from registers.
  for (genvar e = 0; e < DEBIT_DEPTH; e++) begin : g_debit
    logic                   entry_clk;
    logic [7:0]             entry_addr;
    logic [LENGTH_BITS-1:0] entry_length;

    assign debit_addr_q[e]   = entry_addr;
    assign debit_length_q[e] = entry_length;

    shp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (debit_valid && !clear && (debit_tail == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_addr   <= '0;
        entry_length <= '0;
      end else begin
        entry_addr   <= debit_in_addr;
        entry_length <= debit_length;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEBIT_DEPTH; e++) begin
        debit_behind_q[e] <= 1'b0;
      end
      debit_head  <= '0;
      debit_tail  <= '0;
      debit_count <= '0;
    end else begin
      if (issue_ring) begin
        for (int e = 0; e < DEBIT_DEPTH; e++) begin
          debit_behind_q[e] <= 1'b0;
        end
      end
      if (debit_push) begin
        debit_behind_q[debit_tail] <= debit_in_behind && !issue_ring;
        debit_tail                 <= debit_tail + 2'd1;
      end
      if (debit_pop) begin
        debit_head <= debit_head + 2'd1;
      end
      debit_count <= debit_count + 3'(debit_push) - 3'(debit_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_pending <= '0;
      arrival_behind  <= '0;
      stage_valid     <= 1'b0;
    end else begin
      arrival_pending <= (arrival_pending & ~(issue_arrival ? stage_mask : '0)) | arrival_set;
      if (issue_ring) begin
        arrival_behind <= '0;
      end else if (ring_pending && (ring_addr == arrival_in_addr)) begin
        arrival_behind <= arrival_behind | arrival_set;
      end
      if (stage_load) begin
        stage_valid <= arrival_found;
      end
    end
  end

  logic stage_clk;

  shp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load && arrival_found),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_index  <= '0;
      stage_addr   <= '0;
      arrival_last <= '0;
    end else begin
      stage_index  <= arrival_pick;
      stage_addr   <= slot_addr[arrival_pick];
      arrival_last <= arrival_pick;
    end
  end

  logic head_load;
  logic full_step;
  logic head_clk;
  logic full_clk;

  assign head_load = !clear && (!head_valid || issue_head || skip_head);
  assign full_step = !clear && (issue_full || skip_full);

  shp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load && head_found),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  shp_clock_gate u_full_gate (
    .clk         (clk),
    .enable      (full_step),
    .test_enable (scan_en),
    .gated_clk   (full_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_addr <= '0;
      head_last <= '0;
    end else begin
      head_addr <= slot_addr[head_pick];
      head_last <= head_pick;
    end
  end

  always_ff @(posedge full_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_addr <= '0;
    end else begin
      full_addr <= full_addr + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_tokens <= '0;
      full_tokens <= '0;
    end else if (clear) begin
      head_valid  <= 1'b0;
      head_tokens <= '0;
      full_tokens <= '0;
    end else begin
      if (head_load) begin
        head_valid <= head_found;
      end
      if (head_tick && !issue_head && (head_tokens != 2'd3)) begin
        head_tokens <= head_tokens + 2'd1;
      end else if (issue_head && !head_tick) begin
        head_tokens <= head_tokens - 2'd1;
      end
      if (full_tick && !issue_full && (full_tokens != 2'd3)) begin
        full_tokens <= full_tokens + 2'd1;
      end else if (issue_full && !full_tick) begin
        full_tokens <= full_tokens - 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_urgent  <= 1'b0;
    end else begin
      if (ring_req) begin
        ring_pending <= 1'b1;
      end else if (issue_ring) begin
        ring_pending <= 1'b0;
      end
      if (issue_ring || !ring_pending) begin
        ring_urgent <= 1'b0;
      end else if (phase == 4'd15) begin
        ring_urgent <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stage 1: issue registered
  // ==========================================================================

  logic [LENGTH_BITS-1:0] length_1;
  logic [LENGTH_BITS-1:0] length_2;

  // Ring accesses leave the pipeline after stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 6; k++) begin
        pipe_valid[k] <= 1'b0;
        pipe_kind[k]  <= '0;
        pipe_addr[k]  <= '0;
        pipe_slot[k]  <= '0;
      end
      pipe_ring[1] <= 1'b0;
      pipe_ring[2] <= 1'b0;
      length_1     <= '0;
      length_2     <= '0;
    end else begin
      pipe_ring[1]  <= issue_ring;
      pipe_valid[1] <= issue_any && !issue_ring;
      pipe_kind[1]  <= issue_kind;
      pipe_addr[1]  <= issue_addr;
      pipe_slot[1]  <= issue_slot;
      for (int k = 2; k <= 6; k++) begin
        pipe_valid[k] <= pipe_valid[k-1];
        pipe_kind[k]  <= pipe_kind[k-1];
        pipe_addr[k]  <= pipe_addr[k-1];
        pipe_slot[k]  <= pipe_slot[k-1];
      end
      pipe_ring[2]  <= pipe_ring[1];
      length_1      <= issue_length;
      length_2      <= length_1;
    end
  end

  // ==========================================================================
  // Stage 2: read data registered
  // ==========================================================================

  // The bank's read path leaves no room for logic, so its data goes straight
  // into this register.
  logic [63:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= memory_rdata;
    end
  end

  assign ring_ack   = pipe_ring[2];
  assign ring_rdata = read_word;

  // ==========================================================================
  // Stage 3: elapsed time
  // ==========================================================================

  logic [18:0] level_3;
  logic [15:0] rate_3;
  logic [15:0] elapsed_raw;
  logic [13:0] elapsed_3;
  logic [9:0]  burst_3;
  logic [2:0]  class_3;
  logic [13:0] debit_3;

  assign elapsed_raw = stamp - read_word[44:29];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_3   <= '0;
      rate_3    <= '0;
      elapsed_3 <= '0;
      burst_3   <= '0;
      class_3   <= '0;
      debit_3   <= '0;
    end else begin
      level_3   <= read_word[63:45];
      rate_3    <= read_word[28:13];
      elapsed_3 <= (elapsed_raw[15:13] != 3'd0) ? ELAPSED_LIMIT : elapsed_raw[13:0];
      burst_3   <= read_word[12:3];
      class_3   <= read_word[2:0];
      debit_3   <= (pipe_kind[2] == KIND_DEBIT) ? length_2 : '0;
    end
  end

  // ==========================================================================
  // Stages 3 and 4: rate x elapsed
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  shp_mult16 u_mult (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (rate_3),
    .multiplier   (elapsed_3),
    .addend       (16'd0),
    .product      (product)
  );

  logic [18:0] level_4;
  logic [9:0]  burst_4;
  logic [2:0]  class_4;
  logic [13:0] debit_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_4 <= '0;
      burst_4 <= '0;
      class_4 <= '0;
      debit_4 <= '0;
    end else begin
      level_4 <= level_3;
      burst_4 <= burst_3;
      class_4 <= class_3;
      debit_4 <= debit_3;
    end
  end

  // Bounds of the clip and debit, ready before the product. The debit is
  // held in octets, and burst x 512 less the debit has 5 low bits of 0.
  logic [19:0] headroom_5;
  logic [19:0] level_less_5;
  logic [14:0] burst_less_5;
  logic [9:0]  burst_5;
  logic [2:0]  class_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headroom_5   <= '0;
      level_less_5 <= '0;
      burst_less_5 <= '0;
      burst_5      <= '0;
      class_5      <= '0;
    end else begin
      headroom_5   <= {1'b0, burst_4, 9'b0} - {1'b0, level_4};
      level_less_5 <= {1'b0, level_4} - {1'b0, debit_4, 5'b0};
      burst_less_5 <= {1'b0, burst_4, 4'b0} - {1'b0, debit_4};
      burst_5      <= burst_4;
      class_5      <= class_4;
    end
  end

  // ==========================================================================
  // Stage 5: clip and debit
  // ==========================================================================

  // min(burst * 512, level + refill) - debit, floored at 0. The refill is
  // compared with the headroom so that the sum and the clip run side by side.
  // Without a clip the refill is below 2^19, so 20 signed bits hold the sum.
  logic [22:0] refill;
  logic        clip;
  logic [19:0] refilled;
  logic [19:0] debited;
  logic [18:0] new_level;

  assign refill    = 23'(product[29:9]);
  assign clip      = headroom_5[19] || ({4'b0, headroom_5[18:0]} <= refill);
  assign refilled  = level_less_5 + {1'b0, refill[18:0]};
  assign debited   = clip ? {burst_less_5, 5'b0} : refilled;
  assign new_level = debited[19] ? '0 : debited[18:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back_word <= '0;
    end else begin
      write_back_word <= {new_level, stamp_late, burst_5, class_5};
    end
  end

  // ==========================================================================
  // Stage 6: write back and answers
  // ==========================================================================

  assign level_valid  = pipe_valid[6];
  assign level_port   = {BANK[0], pipe_addr[6][7]};
  assign level_stream = pipe_addr[6][6:0];
  assign level_octets = write_back_word[47:34];
  assign level_burst  = write_back_word[12:3];
  assign level_debit  = pipe_valid[6] && (pipe_kind[6] == KIND_DEBIT);

  assign class_valid  = pipe_valid[6] && (pipe_kind[6] == KIND_ARRIVAL);
  assign class_port   = {BANK[0], pipe_addr[6][7]};
  assign class_slot   = SLOT_BITS'(pipe_slot[6]);
  assign class_value  = write_back_word[2:0];

endmodule
