// ============================================================================
// shp_credit.sv
// Class table pipeline: credit at grant, done and refresh
// ============================================================================

module shp_credit
  import shp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [15:0]                  stamp,
  input  logic [15:0]                  stamp_late,
  input  logic [3:0]                   phase,
  input  logic                         refresh_tick,

  // Memory clear
  input  logic                         clear,
  input  logic [7:0]                   clear_addr,

  // Frame grants and dones
  input  logic                         grant_valid,
  input  logic [LOCAL_PORT_BITS-1:0]   grant_port,
  input  logic [CLASS_BITS-1:0]        grant_class,
  input  logic [LENGTH_BITS-1:0]       grant_length,
  input  logic                         done_valid,
  input  logic [LOCAL_PORT_BITS-1:0]   done_port,
  input  logic [CLASS_BITS-1:0]        done_class,

  // Class state
  input  logic [LOCAL_PORTS*CLASSES-1:0] class_active,
  output logic [LOCAL_PORTS*CLASSES-1:0] credit_ok,
  output logic [LOCAL_PORTS*CLASSES-1:0] class_busy,

  // Ring access
  input  logic                         ring_req,
  input  logic                         ring_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                   ring_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_DATA_BITS-1:0]    ring_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         ring_ack,
  output logic [RING_DATA_BITS-1:0]    ring_rdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int EVENT_DEPTH    = 8;

  // Elapsed times saturate at 65,536 ns
  localparam logic [15:0] ELAPSED_LIMIT = 16'd8192;

  // An accrual is at most 1,048,687 units, so a bound at or above 2^21 - 1
  // is never reached and is held as 2^21 - 1.
  localparam logic [20:0] BOUND_NEVER   = 21'h1fffff;

  localparam logic [1:0] KIND_GRANT   = 2'd0;
  localparam logic [1:0] KIND_DONE    = 2'd1;
  localparam logic [1:0] KIND_REFRESH = 2'd2;

  logic [5:0] ring_word;

  assign ring_word = ring_addr[5:0];

  // ==========================================================================
  // Pipeline control, stages 1 to 6
  // ==========================================================================

  // An event reads its credit word in cycle t, the configuration word in
  // t + 1 when it needs it, and writes the credit word back in t + 6. A
  // refresh reads in the same cycles but leaves its result in a hold
  // register, written in the first free cycle. Grants, dones and refreshes
  // address word 0 only, so the stages hold the class and not the word.
  logic       pipe_ring   [1:2];
  logic [1:0] pipe_kind   [1:6];
  logic [5:1] pipe_addr   [1:6];
  logic       pipe_writes [1:6];

  logic       fixed_write   [1:6];
  logic       refresh_alive [1:6];
  logic [1:0] refresh_flight;

  always_comb begin
    refresh_flight = '0;
    for (int k = 1; k <= 6; k++) begin
      fixed_write[k]   = pipe_writes[k] && (pipe_kind[k] != KIND_REFRESH);
      refresh_alive[k] = pipe_writes[k] && (pipe_kind[k] == KIND_REFRESH);
    end
    for (int k = 1; k <= 5; k++) begin
      refresh_flight = refresh_flight + 2'(refresh_alive[k]);
    end
  end

  logic write_back;
  logic write_back_next;

  assign write_back      = fixed_write[6];
  assign write_back_next = fixed_write[5];

  // Grants, dones and the ring wait only for the writes of grants and
  // dones. A refresh of the same word is dropped instead.
  function automatic logic pending_write(input logic [5:1] addr,
                                         input logic       writes [1:6],
                                         input logic [5:1] addrs [1:6]);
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

  // Cycle 15 of every 16 belongs to the ring. A write-back may not land in
  // it (no read at 9) and a second read may not take it (no double read at
  // 14). Refresh accesses give way to the ring in any cycle.
  assign ring_turn = ring_pending && ((phase == 4'd15) || ring_urgent);

  // ==========================================================================
  // Configuration held per outstanding frame
  // ==========================================================================

  logic [15:0]           held_slope [LOCAL_PORTS][2];
  logic [15:0]           held_high  [LOCAL_PORTS][2];
  logic [1:0]            held_count [LOCAL_PORTS];

  // ==========================================================================
  // Event queue
  // ==========================================================================

  // Grants and dones keep their order of arrival. A done that arrives with a
  // grant retires an older frame, so it is queued first.
  logic                   event_done_q   [EVENT_DEPTH];
  logic [1:0]             event_port_q   [EVENT_DEPTH];
  logic [2:0]             event_class_q  [EVENT_DEPTH];
  logic [LENGTH_BITS-1:0] event_length_q [EVENT_DEPTH];
  logic                   event_behind_q [EVENT_DEPTH];
  logic [2:0]             event_head;
  logic [2:0]             event_tail;
  logic [3:0]             event_count;

  logic done_in_behind;
  logic grant_in_behind;

  assign done_in_behind  = ring_pending && (ring_word[5:4] == done_port);
  assign grant_in_behind = ring_pending && (ring_word[5:1] == {grant_port, grant_class});

  logic                   next_ready;
  logic                   next_done;
  logic [1:0]             next_port;
  logic [2:0]             next_class;
  logic [LENGTH_BITS-1:0] next_length;
  logic                   next_behind;
  logic                   next_from_queue;
  logic                   next_from_done;

  always_comb begin
    next_from_queue = (event_count != 4'd0);
    next_from_done  = !next_from_queue && done_valid;
    next_ready      = next_from_queue || done_valid || grant_valid;
    if (next_from_queue) begin
      next_done   = event_done_q[event_head];
      next_port   = event_port_q[event_head];
      next_class  = event_class_q[event_head];
      next_length = event_length_q[event_head];
      next_behind = event_behind_q[event_head];
    end else if (done_valid) begin
      next_done   = 1'b1;
      next_port   = done_port;
      next_class  = done_class;
      next_length = '0;
      next_behind = done_in_behind;
    end else begin
      next_done   = 1'b0;
      next_port   = grant_port;
      next_class  = grant_class;
      next_length = grant_length;
      next_behind = grant_in_behind;
    end
  end

  // A done comes with the class of the frame that it retires, from the
  // selection's outstanding frames.
  logic [5:0] next_addr;

  assign next_addr = {next_port, next_class, 1'b0};

  // ==========================================================================
  // Refresh
  // ==========================================================================

  // The refresh visits the classes in a plain round robin. A grant, a done
  // or a ring access that issues in the cycle of a refresh's second read
  // takes the port and the refresh is read again from the same class. One
  // that issues on the word of a refresh in flight or held drops the
  // refresh, because its own update replaces it. So a refresh never delays
  // a grant, a done or a ring access.
  logic [4:0] refresh_class;
  logic [3:0] refresh_tokens;

  // Held refresh results
  logic        hold_valid [3];
  logic [4:0]  hold_class [3];
  logic [56:0] hold_word  [3];
  logic        hold_any;
  logic [1:0]  hold_slot;
  logic [1:0]  drain_slot;

  assign hold_any   = hold_valid[0] || hold_valid[1] || hold_valid[2];
  assign hold_slot  = !hold_valid[0] ? 2'd0 : (!hold_valid[1] ? 2'd1 : 2'd2);
  assign drain_slot = hold_valid[0] ? 2'd0 : (hold_valid[1] ? 2'd1 : 2'd2);

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic second_read;
  logic ring_older;
  logic ring_can;
  logic event_can;
  logic double_can;
  logic refresh_go;

  logic issue_ring;
  logic issue_event;
  logic issue_refresh;
  logic skip_refresh;
  logic issue_any;
  logic refresh_read;
  logic refresh_retry;
  logic hold_drain;

  // A ring access waits for older grants of its class and older dones of
  // its port. Each entry is tested in place, whether it lies in the queue,
  // so that no entry is read through a rotation by the head.
  logic [EVENT_DEPTH-1:0] event_queued;

  always_comb begin
    ring_older = 1'b0;
    for (int e = 0; e < EVENT_DEPTH; e++) begin
      event_queued[e] = 4'(3'(3'(e) - event_head)) < event_count;
      if (event_queued[e] && !event_behind_q[e]) begin
        if (event_done_q[e] && (event_port_q[e] == ring_word[5:4])) begin
          ring_older = 1'b1;
        end
        if (!event_done_q[e] && ({event_port_q[e], event_class_q[e]} == ring_word[5:1])) begin
          ring_older = 1'b1;
        end
      end
    end
  end

  // Grants also need the port in the next cycle.
  assign double_can = !write_back_next && !(ring_pending && ((phase == 4'd9) || (phase == 4'd14)));

  assign ring_can   = ring_pending && !second_read && !write_back && !ring_older
                   && !(!ring_word[0] && pending_write(ring_word[5:1], fixed_write, pipe_addr));
  assign event_can  = next_ready && !second_read && !write_back && !(next_behind && ring_pending)
                   && (next_done ? !(ring_pending && (phase == 4'd9)) : double_can)
                   && !pending_write(next_addr[5:1], fixed_write, pipe_addr);

  always_comb begin
    issue_ring  = 1'b0;
    issue_event = 1'b0;
    if (clear || second_read) begin
      issue_ring = 1'b0;
    end else if (ring_turn && ring_can) begin
      issue_ring = 1'b1;
    end else if (event_can) begin
      issue_event = 1'b1;
    end else if (ring_can) begin
      issue_ring = 1'b1;
    end
  end

  // The second read of a refresh, then a held result, then a new refresh
  // take the cycles that are left. A refresh starts only while nothing is
  // held and at most two others are in flight, so three hold registers
  // always take the results.
  assign refresh_read  = refresh_alive[1] && !issue_event && !issue_ring;
  assign refresh_retry = refresh_alive[1] && (issue_event || issue_ring);
  assign hold_drain    = hold_any && !clear && !write_back && !second_read && !issue_event && !issue_ring
                      && !refresh_alive[1];

  assign refresh_go    = !clear && !write_back && !second_read && !issue_event && !issue_ring
                      && !refresh_alive[1] && !hold_any && (refresh_tokens != 4'd0) && !write_back_next
                      && (refresh_flight != 2'd3) && !(ring_pending && (phase == 4'd14));
  assign skip_refresh  = refresh_go && pending_write(refresh_class, fixed_write, pipe_addr);
  assign issue_refresh = refresh_go && !skip_refresh;
  assign issue_any     = issue_ring || issue_event || issue_refresh;

  // A grant, a done or a ring write that issues on a word replaces any
  // refresh of that word
  function automatic logic replaced(input logic [5:1] addr,
                                    input logic       event_now,
                                    input logic [5:1] event_addr,
                                    input logic       ring_now,
                                    input logic [5:1] ring_at);
    return (event_now && (event_addr == addr)) || (ring_now && (ring_at == addr));
  endfunction

  logic [1:0]             issue_kind;
  logic [5:0]             issue_addr;
  logic [LENGTH_BITS-1:0] issue_length;

  always_comb begin
    issue_kind   = KIND_REFRESH;
    issue_addr   = {refresh_class, 1'b0};
    issue_length = '0;
    if (issue_ring) begin
      issue_addr = ring_word;
    end else if (issue_event) begin
      issue_kind   = next_done ? KIND_DONE : KIND_GRANT;
      issue_addr   = next_addr;
      issue_length = next_length;
    end
  end

  // ==========================================================================
  // Class table
  // ==========================================================================

  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;
  logic [56:0] write_back_word;

  // Word 1 keeps bits 15:0 at 0
  always_comb begin
    memory_enable = 1'b0;
    memory_write  = 1'b0;
    memory_addr   = issue_addr;
    memory_wdata  = {write_back_word[56:9], 7'b0, write_back_word[8:0]};
    if (clear) begin
      memory_enable = (clear_addr[7:6] == 2'b00);
      memory_write  = 1'b1;
      memory_addr   = clear_addr[5:0];
      memory_wdata  = '0;
    end else if (write_back) begin
      memory_enable = 1'b1;
      memory_write  = 1'b1;
      memory_addr   = {pipe_addr[6], 1'b0};
    end else if (second_read || refresh_read) begin
      memory_enable = 1'b1;
      memory_addr   = {pipe_addr[1], 1'b1};
    end else if (issue_ring && ring_write) begin
      memory_enable = 1'b1;
      memory_write  = 1'b1;
      memory_wdata  = ring_word[0] ? {ring_wdata[63:16], 16'b0} : ring_wdata;
    end else if (issue_ring || issue_event) begin
      memory_enable = 1'b1;
    end else if (hold_drain) begin
      memory_enable = 1'b1;
      memory_write  = 1'b1;
      memory_addr   = {hold_class[drain_slot], 1'b0};
      memory_wdata  = {hold_word[drain_slot][56:9], 7'b0, hold_word[drain_slot][8:0]};
    end else if (issue_refresh) begin
      memory_enable = 1'b1;
    end
  end

  shp_sram_64x64 u_table (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_addr),
    .wdata  (memory_wdata),
    .rdata  (memory_rdata)
  );

  // ==========================================================================
  // Queue, refresh and ring state
  // ==========================================================================

  logic       event_pop;
  logic       done_push;
  logic       grant_push;
  logic [1:0] push_count;

  assign event_pop  = issue_event && next_from_queue;
  assign done_push  = done_valid && !clear && !(issue_event && next_from_done);
  assign grant_push = grant_valid && !clear && !(issue_event && !next_from_queue && !done_valid);
  assign push_count = 2'(done_push) + 2'(grant_push);

  logic [2:0] grant_slot;

  assign grant_slot = 3'(event_tail + 3'(done_push));

  for (genvar e = 0; e < EVENT_DEPTH; e++) begin : g_event
    logic                   done_here;
    logic                   grant_here;
    logic                   entry_clk;
    logic                   entry_done;
    logic [1:0]             entry_port;
    logic [2:0]             entry_class;
    logic [LENGTH_BITS-1:0] entry_length;

    assign done_here         = done_push && (event_tail == 3'(e));
    assign grant_here        = grant_push && (grant_slot == 3'(e));
    assign event_done_q[e]   = entry_done;
    assign event_port_q[e]   = entry_port;
    assign event_class_q[e]  = entry_class;
    assign event_length_q[e] = entry_length;

    shp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (done_here || grant_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_done   <= 1'b0;
        entry_port   <= '0;
        entry_class  <= '0;
        entry_length <= '0;
      end else if (grant_here) begin
        entry_done   <= 1'b0;
        entry_port   <= grant_port;
        entry_class  <= grant_class;
        entry_length <= grant_length;
      end else begin
        entry_done   <= 1'b1;
        entry_port   <= done_port;
        entry_class  <= done_class;
        entry_length <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < EVENT_DEPTH; e++) begin
        event_behind_q[e] <= 1'b0;
      end
      event_head  <= '0;
      event_tail  <= '0;
      event_count <= '0;
    end else begin
      if (issue_ring) begin
        for (int e = 0; e < EVENT_DEPTH; e++) begin
          event_behind_q[e] <= 1'b0;
        end
      end
      if (done_push) begin
        event_behind_q[event_tail] <= done_in_behind && !issue_ring;
      end
      if (grant_push) begin
        event_behind_q[grant_slot] <= grant_in_behind && !issue_ring;
      end
      event_tail <= event_tail + 3'(push_count);
      if (event_pop) begin
        event_head <= event_head + 3'd1;
      end
      event_count <= event_count + 4'(push_count) - 4'(event_pop);
    end
  end

  // Refresh order and owed visits
  logic [4:0] token_sum;

  assign token_sum = 5'(refresh_tokens) + 5'(refresh_tick) + 5'(refresh_retry) - 5'(refresh_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_class  <= '0;
      refresh_tokens <= '0;
    end else if (clear) begin
      refresh_class  <= '0;
      refresh_tokens <= '0;
    end else begin
      refresh_tokens <= token_sum[4] ? 4'd15 : token_sum[3:0];
      if (refresh_retry) begin
        refresh_class <= pipe_addr[1];
      end else if (refresh_go) begin
        refresh_class <= refresh_class + 5'd1;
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
  logic [14:0]            debit_2;

  logic ring_replaces;
  logic refresh_drop [1:5];

  assign ring_replaces = issue_ring && ring_write && !ring_word[0];

  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      refresh_drop[k] = refresh_alive[k] && replaced(pipe_addr[k], issue_event, next_addr[5:1], ring_replaces, ring_word[5:1]);
    end
    refresh_drop[1] = refresh_drop[1] || refresh_retry;
  end

  // Ring accesses leave the pipeline after stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 6; k++) begin
        pipe_kind[k]   <= '0;
        pipe_addr[k]   <= '0;
        pipe_writes[k] <= 1'b0;
      end
      pipe_ring[1] <= 1'b0;
      pipe_ring[2] <= 1'b0;
      second_read  <= 1'b0;
      length_1     <= '0;
      debit_2      <= '0;
    end else begin
      pipe_ring[1]   <= issue_ring;
      pipe_kind[1]   <= issue_kind;
      pipe_addr[1]   <= issue_addr[5:1];
      pipe_writes[1] <= issue_event || issue_refresh;
      for (int k = 2; k <= 6; k++) begin
        pipe_kind[k]   <= pipe_kind[k-1];
        pipe_addr[k]   <= pipe_addr[k-1];
        pipe_writes[k] <= pipe_writes[k-1] && !refresh_drop[k-1];
      end
      pipe_ring[2]  <= pipe_ring[1];
      second_read   <= issue_event && !next_done;
      length_1      <= issue_length;
      debit_2       <= (pipe_kind[1] == KIND_GRANT) ? (15'(length_1) + 15'd20) : '0;
    end
  end

  // ==========================================================================
  // Stage 2: credit word registered
  // ==========================================================================

  // The table's read path leaves no room for logic, so its data goes straight
  // into this register. It holds the credit word in stage 2 and the
  // configuration word in stage 3.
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

  logic [15:0] since_2;

  assign since_2 = stamp - read_word[31:16];

  logic [31:0] credit_3;
  logic [13:0] elapsed_3;
  logic [15:0] rest_3;
  logic [14:0] debit_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_3     <= '0;
      elapsed_3    <= '0;
      rest_3       <= '0;
      debit_3      <= '0;
    end else begin
      credit_3     <= read_word[63:32];
      elapsed_3    <= (since_2 >= ELAPSED_LIMIT) ? 14'(ELAPSED_LIMIT) : since_2[13:0];
      rest_3       <= read_word[15:0];
      debit_3      <= debit_2;
    end
  end

  // ==========================================================================
  // Stages 3 and 4: idle slope x elapsed
  // ==========================================================================

  logic        done_3;
  logic [1:0]  port_3;
  logic [15:0] slope_3;
  logic [15:0] high_3;
  logic [15:0] low_3;

  // A done takes the configuration held since its frame's grant
  assign done_3  = pipe_writes[3] && (pipe_kind[3] == KIND_DONE);
  assign port_3  = pipe_addr[3][5:4];
  assign slope_3 = done_3 ? held_slope[port_3][0] : read_word[63:48];
  assign high_3  = done_3 ? held_high[port_3][0] : read_word[47:32];
  assign low_3   = read_word[31:16];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  shp_mult16 u_mult (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (slope_3),
    .multiplier   (elapsed_3),
    .addend       (rest_3),
    .product      (product)
  );

  // Configuration of each outstanding frame, pushed by its grant and popped
  // by its done, both in stage 3
  logic grant_3;

  assign grant_3 = pipe_writes[3] && (pipe_kind[3] == KIND_GRANT);

  // Entry 0 is the oldest frame of the port. A done shifts entry 1 down,
  // and a grant fills the first free entry.
  for (genvar q = 0; q < LOCAL_PORTS; q++) begin : g_held
    logic                  done_here;
    logic                  grant_here;
    logic                  oldest_load;
    logic                  newest_load;
    logic                  oldest_clk;
    logic                  newest_clk;
    logic [15:0]           oldest_slope;
    logic [15:0]           oldest_high;
    logic [15:0]           newest_slope;
    logic [15:0]           newest_high;

    assign done_here   = done_3 && (port_3 == 2'(q));
    assign grant_here  = grant_3 && (port_3 == 2'(q));
    assign oldest_load = done_here || (grant_here && (held_count[q] == 2'd0));
    assign newest_load = grant_here && (held_count[q] != 2'd0);

    assign held_slope[q][0] = oldest_slope;
    assign held_high[q][0]  = oldest_high;
    assign held_slope[q][1] = newest_slope;
    assign held_high[q][1]  = newest_high;

    shp_clock_gate u_oldest_gate (
      .clk         (clk),
      .enable      (oldest_load),
      .test_enable (scan_en),
      .gated_clk   (oldest_clk)
    );

    shp_clock_gate u_newest_gate (
      .clk         (clk),
      .enable      (newest_load),
      .test_enable (scan_en),
      .gated_clk   (newest_clk)
    );

    always_ff @(posedge oldest_clk or negedge rst_n) begin
      if (!rst_n) begin
        oldest_slope <= '0;
        oldest_high  <= '0;
      end else if (done_here) begin
        oldest_slope <= newest_slope;
        oldest_high  <= newest_high;
      end else begin
        oldest_slope <= read_word[63:48];
        oldest_high  <= read_word[47:32];
      end
    end

    always_ff @(posedge newest_clk or negedge rst_n) begin
      if (!rst_n) begin
        newest_slope <= '0;
        newest_high  <= '0;
      end else begin
        newest_slope <= read_word[63:48];
        newest_high  <= read_word[47:32];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_count[q] <= '0;
      end else if (done_here) begin
        held_count[q] <= held_count[q] - 2'd1;
      end else if (grant_here) begin
        held_count[q] <= held_count[q] + 2'd1;
      end
    end
  end

  logic [31:0] credit_4;
  logic [14:0] debit_4;
  logic [15:0] high_4;
  logic [15:0] low_4;
  logic        unshaped_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_4   <= '0;
      debit_4    <= '0;
      high_4     <= '0;
      low_4      <= '0;
      unshaped_4 <= 1'b0;
    end else begin
      credit_4   <= credit_3;
      debit_4    <= debit_3;
      high_4     <= high_3;
      low_4      <= low_3;
      unshaped_4 <= (slope_3 == 16'd0);
    end
  end

  // Bounds of the accrual, clip and debit, ready before the product. With
  // A = credit + accrual, H = 32 * hi_credit, L = 32 * lo_credit and D the
  // debit (0 unless a grant):
  //   A >= H     when accrual >= H - credit
  //   A >= 0     when accrual >= -credit
  //   A - D < -L when accrual < D - L - credit
  // Each bound is held from 0 to 2^21 - 1, which decides the same
  // compares. The three fixed results are multiples of 32 and are held in
  // octets.
  logic signed [33:0] credit_wide_4;
  logic signed [33:0] high_wide_4;
  logic signed [33:0] low_wide_4;
  logic signed [33:0] debit_wide_4;
  logic signed [17:0] high_octets_4;
  logic signed [17:0] low_octets_4;
  logic signed [17:0] debit_octets_4;
  logic signed [17:0] high_debit_4;

  assign credit_wide_4  = 34'(signed'(credit_4));
  assign high_wide_4    = signed'({13'b0, high_4, 5'b0});
  assign low_wide_4     = signed'({13'b0, low_4, 5'b0});
  assign debit_wide_4   = signed'({14'b0, debit_4, 5'b0});
  assign high_octets_4  = signed'({2'b0, high_4});
  assign low_octets_4   = signed'({2'b0, low_4});
  assign debit_octets_4 = signed'({3'b0, debit_4});
  assign high_debit_4   = high_octets_4 - debit_octets_4;

  function automatic logic [20:0] bound(input logic signed [33:0] value);
    if (value < 0) begin
      return '0;
    end else if (value >= 34'(BOUND_NEVER)) begin
      return BOUND_NEVER;
    end else begin
      return value[20:0];
    end
  endfunction

  logic [20:0]        to_high_5;
  logic [20:0]        to_zero_5;
  logic [20:0]        to_low_5;
  logic signed [32:0] after_debit_5;
  logic signed [17:0] high_result_5;
  logic signed [17:0] zero_result_5;
  logic signed [17:0] low_result_5;
  logic               unshaped_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      to_high_5     <= '0;
      to_zero_5     <= '0;
      to_low_5      <= '0;
      after_debit_5 <= '0;
      high_result_5 <= '0;
      zero_result_5 <= '0;
      low_result_5  <= '0;
      unshaped_5    <= 1'b0;
    end else begin
      to_high_5     <= bound(high_wide_4 - credit_wide_4);
      to_zero_5     <= bound(-credit_wide_4);
      to_low_5      <= bound(debit_wide_4 - low_wide_4 - credit_wide_4);
      after_debit_5 <= 33'(credit_wide_4 - debit_wide_4);
      high_result_5 <= (high_debit_4 < -low_octets_4) ? -low_octets_4 : high_debit_4;
      zero_result_5 <= (debit_octets_4 < low_octets_4) ? -debit_octets_4 : -low_octets_4;
      low_result_5  <= -low_octets_4;
      unshaped_5    <= unshaped_4;
    end
  end

  // ==========================================================================
  // Stage 5: accrue, clip and debit
  // ==========================================================================

  logic signed [33:0] accrual;
  logic               grant_5;
  logic               active_5;
  logic               reach_high;
  logic               reach_zero;
  logic               below_low;
  logic               rest_kept;
  logic [8:0]         rest_5;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] new_credit;
  /* verilator lint_on UNUSEDSIGNAL */

  assign accrual    = signed'({13'b0, product[29:9]});
  assign grant_5    = pipe_kind[5] == KIND_GRANT;
  assign active_5   = class_active[pipe_addr[5]];
  assign reach_high = accrual >= 34'(to_high_5);
  assign reach_zero = accrual >= 34'(to_zero_5);
  assign below_low  = grant_5 && (accrual < 34'(to_low_5));

  // An inactive class with a credit of 0 or more drops to 0, and a class
  // whose idle slope is 0 is held at 0. Outside a grant the debit is 0, so
  // the same bounds give H and 0, and the lower clamp is left out.
  always_comb begin
    rest_kept = 1'b0;
    if (unshaped_5) begin
      new_credit = '0;
    end else if (active_5 && reach_high) begin
      new_credit = 34'(signed'({high_result_5, 5'b0}));
    end else if (!active_5 && reach_zero) begin
      new_credit = 34'(signed'({zero_result_5, 5'b0}));
    end else if (below_low) begin
      new_credit = 34'(signed'({low_result_5, 5'b0}));
    end else begin
      new_credit = 34'(after_debit_5) + accrual;
      rest_kept  = 1'b1;
    end
  end

  // The low 9 bits of the sum are the kept part, which a clip, a clear or
  // a clamp discards with the credit it belonged to.
  assign rest_5 = rest_kept ? product[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back_word <= '0;
    end else begin
      write_back_word <= {new_credit[31:0], stamp_late, rest_5};
    end
  end

  // Refresh results into a free hold register
  logic hold_load;

  assign hold_load = refresh_alive[5] && !refresh_drop[5];

  for (genvar h = 0; h < 3; h++) begin : g_hold
    logic        load_here;
    logic        slot_clk;
    logic        slot_valid;
    logic [4:0]  slot_class;
    logic [56:0] slot_word;

    assign load_here     = hold_load && (hold_slot == 2'(h));
    assign hold_valid[h] = slot_valid;
    assign hold_class[h] = slot_class;
    assign hold_word[h]  = slot_word;

    shp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_class <= '0;
        slot_word  <= '0;
      end else begin
        slot_class <= pipe_addr[5];
        slot_word  <= {new_credit[31:0], stamp_late, rest_5};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid <= 1'b0;
      end else if (load_here) begin
        slot_valid <= 1'b1;
      end else if ((hold_drain && (drain_slot == 2'(h)))
                || replaced(slot_class, issue_event, next_addr[5:1], ring_replaces, ring_word[5:1])) begin
        slot_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stage 6: write back, credit and busy flags
  // ==========================================================================

  logic [4:0] class_6;
  logic [4:0] ring_class;

  assign class_6    = pipe_addr[6];
  assign ring_class = ring_word[5:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_ok  <= '1;
      class_busy <= '0;
    end else begin
      if (write_back) begin
        credit_ok[class_6] <= !write_back_word[56];
      end
      if (hold_drain) begin
        credit_ok[hold_class[drain_slot]] <= !hold_word[drain_slot][56];
      end
      if (issue_ring && ring_write && !ring_word[0]) begin
        credit_ok[ring_class] <= !ring_wdata[63];
      end
      if (issue_ring && ring_write && ring_word[0] && (ring_wdata[63:48] == 16'd0)) begin
        credit_ok[ring_class] <= 1'b1;
      end
      if (write_back && (pipe_kind[6] == KIND_GRANT)) begin
        class_busy[class_6] <= 1'b0;
      end
      if (grant_valid && !clear) begin
        class_busy[{grant_port, grant_class}] <= 1'b1;
      end
    end
  end

endmodule
