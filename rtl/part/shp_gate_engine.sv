// ============================================================================
// shp_gate_engine.sv
// Gate control list walk and close-time look-ahead
// ============================================================================

module shp_gate_engine
  import shp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [TIME_BITS-1:0]                   time_ns,
  input  logic                                   time_step,

  // Memory clear
  input  logic                                   clear,
  input  logic [7:0]                             clear_addr,

  // Port registers
  input  logic [LOCAL_PORTS-1:0]                 gate_enable,
  input  logic [LOCAL_PORTS*6-1:0]               admin_length,
  input  logic [LOCAL_PORTS*TIME_BITS-1:0]       admin_base_time,
  input  logic [LOCAL_PORTS-1:0]                 config_change_request,
  output logic [LOCAL_PORTS*6-1:0]               oper_length,
  output logic [LOCAL_PORTS-1:0]                 oper_half,
  output logic [LOCAL_PORTS-1:0]                 config_pending,

  // Gates
  output logic [LOCAL_PORTS*CLASSES-1:0]         gate_open,
  output logic [LOCAL_PORTS*CLASSES*32-1:0]      close_time,
  output logic [LOCAL_PORTS*CLASSES-1:0]         close_never,
  output logic [LOCAL_PORTS*CLASSES-1:0]         gate_state,

  // Ring access
  input  logic                                   ring_req,
  input  logic                                   ring_write,
  input  logic [7:0]                             ring_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_DATA_BITS-1:0]              ring_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                   ring_ack,
  output logic [RING_DATA_BITS-1:0]              ring_rdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LOOK_AHEAD      = 7;
  localparam int MIN_INTERVAL_NS = 1024;

  // ==========================================================================
  // Port state
  // ==========================================================================

  // A list runs from its current entry. The walk reads the entries after it,
  // up to LOOK_AHEAD of them, and extends the close time of every class
  // whose run of open entries reaches that far. Its first read is the next
  // entry, which takes over when the current one ends.
  logic [4:0]   current_index  [LOCAL_PORTS];
  logic [7:0]   open_gates     [LOCAL_PORTS];
  logic [31:0]  current_end    [LOCAL_PORTS];
  logic         running        [LOCAL_PORTS];

  logic         next_valid     [LOCAL_PORTS];
  logic [7:0]   next_gates     [LOCAL_PORTS];
  logic [31:0]  next_end       [LOCAL_PORTS];

  logic [4:0]   walk_index     [LOCAL_PORTS];
  logic [2:0]   walk_count     [LOCAL_PORTS];
  logic [2:0]   walk_limit     [LOCAL_PORTS];
  logic [31:0]  walk_end       [LOCAL_PORTS];
  logic [7:0]   walk_alive     [LOCAL_PORTS];
  logic         walk_tag       [LOCAL_PORTS];

  logic [31:0]  close_end      [LOCAL_PORTS][CLASSES];
  logic [2:0]   close_depth    [LOCAL_PORTS][CLASSES];
  logic [7:0]   never_close    [LOCAL_PORTS];

  // Entry 0 of the list that starts next, with its end
  logic         first_valid    [LOCAL_PORTS];
  logic [7:0]   first_gates    [LOCAL_PORTS];
  logic [63:0]  first_end      [LOCAL_PORTS];
  logic         first_search   [LOCAL_PORTS];
  logic         first_checked  [LOCAL_PORTS];
  logic         first_tag      [LOCAL_PORTS];
  logic         restart        [LOCAL_PORTS];
  logic         enable_before  [LOCAL_PORTS];

  logic [5:0]   list_length    [LOCAL_PORTS];
  logic         list_half      [LOCAL_PORTS];
  logic         change_pending [LOCAL_PORTS];
  logic         read_busy      [LOCAL_PORTS];

  // End of entry 0 in the first pass of the running list, the phase of the
  // in-phase search
  logic [63:0]  anchor_end     [LOCAL_PORTS];
  logic         search_request [LOCAL_PORTS];
  logic         hold           [LOCAL_PORTS];

  // ==========================================================================
  // Time compares
  // ==========================================================================

  // One port is compared per cycle, in turn. time_ns moves only every fourth
  // cycle, so a gate changes at most four cycles after the time reaches its
  // entry end. A port that has just changed entry holds end_reached at 0
  // until its next compare. The port compared is the low half of the ring
  // slot count.
  logic [3:0]             phase;
  logic [1:0]             compare_port;
  logic [1:0]             first_port;
  logic [LOCAL_PORTS-1:0] end_reached;
  logic [LOCAL_PORTS-1:0] base_passed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]            end_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   base_reached;
  logic [63:0]            first_compared;
  logic                   first_borrow;
  logic                   first_same;
  logic [33:0]            first_carries;
  logic                   first_above;
  logic                   first_near;
  logic [LOCAL_PORTS-1:0] end_restart;

  assign compare_port  = phase[1:0];
  assign end_distance  = time_ns[31:0] - current_end[compare_port];
  assign base_reached  = time_ns >= admin_base_time[compare_port*TIME_BITS +: TIME_BITS];

  // Entry 0 of the next list ends less than 2^30 ns ahead. first_port is a
  // copy of compare_port, kept apart to halve the load on the port selects.
  assign first_compared = first_end[first_port];

  // E - T lies in [0, 2^30) when bits 63:30 of E equal those of T, or those
  // of T plus one if the low 30 bits borrow and T is not within 2^30 ns of
  // the wrap. The second compare needs no carry chain: E_hi + ~T_hi is 0
  // exactly when the carry into each bit is the OR of the two bits below.
  assign first_borrow   = first_compared[29:0] < time_ns[29:0];
  assign first_same     = first_compared[63:30] == time_ns[63:30];
  assign first_carries  = {first_compared[62:30] | ~time_ns[62:30], 1'b0};
  assign first_above    = ((first_compared[63:30] ^ ~time_ns[63:30]) == first_carries) && !(&time_ns[63:30]);
  assign first_near     = first_borrow ? first_above : first_same;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= '0;
      first_port   <= '0;
      end_reached  <= '0;
      base_passed  <= '0;
    end else begin
      phase        <= phase + 4'd1;
      first_port   <= first_port + 2'd1;
      for (int q = 0; q < LOCAL_PORTS; q++) begin
        if (end_restart[q]) begin
          end_reached[q] <= 1'b0;
        end else if (compare_port == 2'(q)) begin
          end_reached[q] <= !end_distance[31];
        end
        if (compare_port == 2'(q)) begin
          base_passed[q] <= base_reached;
        end
      end
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic [LOCAL_PORTS-1:0] walk_request;
  logic [LOCAL_PORTS-1:0] fetch_request;
  logic [LOCAL_PORTS-1:0] read_request;
  logic [4:0]             walk_entry [LOCAL_PORTS];

  // The look-ahead depth follows the running list's length, which changes
  // only at a list start or while the port is disabled.
  always_comb begin
    for (int q = 0; q < LOCAL_PORTS; q++) begin
      walk_limit[q]    = (list_length[q] == 6'd1) ? 3'd1 : ((list_length[q] > 6'd8) ? 3'(LOOK_AHEAD) : 3'(list_length[q] - 6'd1));
      walk_request[q]  = gate_enable[q] && running[q] && (walk_count[q] != walk_limit[q]) && !read_busy[q];
      fetch_request[q] = gate_enable[q] && (change_pending[q] || restart[q]) && !first_valid[q] && !read_busy[q];
      read_request[q]  = walk_request[q] || fetch_request[q];
      walk_entry[q]    = (6'(walk_index[q]) + 6'd1 == list_length[q]) ? 5'd0 : walk_index[q] + 5'd1;
    end
  end

  logic       read_found;
  logic [1:0] read_port;
  logic [1:0] read_last;

  shp_round_robin #(
    .WIDTH (LOCAL_PORTS)
  ) u_read_pick (
    .request (read_request),
    .last    (read_last),
    .found   (read_found),
    .index   (read_port)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic       ring_pending;
  logic       ring_urgent;
  logic       ring_turn;
  logic       issue_ring;
  logic       issue_read;
  logic       issue_walk;
  logic       issue_search;
  logic       search_read;
  logic [7:0] search_addr;

  // The list is never written by the engine, so the ring only needs a
  // free cycle: cycle 15 of every 16, or any cycle without a list read.
  assign ring_turn  = ring_pending && ((phase == 4'd15) || ring_urgent);
  assign issue_ring = !clear && ring_pending && (ring_turn || !read_found);
  assign issue_read = !clear && !issue_ring && read_found;
  assign issue_walk = walk_request[read_port];

  // The search reads in a cycle that nothing else uses. It is written
  // without issue_read and issue_ring to keep the port pick off its path.
  assign issue_search = !clear && !ring_pending && !read_found && search_read;

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [31:0] memory_wdata;
  logic [31:0] memory_rdata;

  always_comb begin
    memory_enable = 1'b0;
    memory_write  = 1'b0;
    memory_addr   = ring_addr;
    memory_wdata  = ring_wdata[31:0];
    if (clear) begin
      memory_enable = 1'b1;
      memory_write  = 1'b1;
      memory_addr   = clear_addr;
      memory_wdata  = '0;
    end else if (issue_ring) begin
      memory_enable = 1'b1;
      memory_write  = ring_write;
    end else if (issue_read && issue_walk) begin
      memory_enable = 1'b1;
      memory_addr   = {read_port, list_half[read_port], walk_entry[read_port]};
    end else if (issue_read) begin
      memory_enable = 1'b1;
      memory_addr   = {read_port, change_pending[read_port] ? !list_half[read_port] : list_half[read_port], 5'd0};
    end else if (issue_search) begin
      memory_enable = 1'b1;
      memory_addr   = search_addr;
    end
  end

  shp_sram_256x32 u_list (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_addr),
    .wdata  (memory_wdata),
    .rdata  (memory_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_urgent  <= 1'b0;
      read_last    <= '0;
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
      if (issue_read) begin
        read_last <= read_port;
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Each read carries the tag of the walk or start that asked for it, so a
  // read that an entry change has overtaken is dropped. A port has one read
  // at a time, and any move of its walk other than the step inverts the
  // tag, so a walk read returns to the entry that it was issued for. A walk
  // can move in the cycle of the issue and again in the next (an entry
  // change, then a list start), which restores the tag. The tag is
  // therefore also compared one cycle after the issue, and read_moved_2
  // drops the read when the walk moved in its issue cycle.
  logic        read_valid_1;
  logic        read_walk_1;
  logic [1:0]  read_port_1;
  logic        read_tag_1;
  logic        ring_1;
  logic        search_1;
  logic        read_valid_2;
  logic        read_walk_2;
  logic [1:0]  read_port_2;
  logic        read_tag_2;
  logic        read_moved_2;
  logic        ring_2;
  logic        search_2;
  logic [31:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_walk_1  <= 1'b0;
      read_port_1  <= '0;
      read_tag_1   <= 1'b0;
      ring_1       <= 1'b0;
      search_1     <= 1'b0;
      read_valid_2 <= 1'b0;
      read_walk_2  <= 1'b0;
      read_port_2  <= '0;
      read_tag_2   <= 1'b0;
      read_moved_2 <= 1'b0;
      ring_2       <= 1'b0;
      search_2     <= 1'b0;
      read_word    <= '0;
    end else begin
      read_valid_1 <= issue_read;
      read_walk_1  <= issue_walk;
      read_port_1  <= read_port;
      read_tag_1   <= issue_walk ? walk_tag[read_port] : first_tag[read_port];
      ring_1       <= issue_ring;
      search_1     <= issue_search;
      read_valid_2 <= read_valid_1;
      read_walk_2  <= read_walk_1;
      read_port_2  <= read_port_1;
      read_tag_2   <= read_tag_1;
      read_moved_2 <= read_tag_1 != walk_tag[read_port_1];
      ring_2       <= ring_1;
      search_2     <= search_1;
      read_word    <= memory_rdata;
    end
  end

  assign ring_ack   = ring_2;
  assign ring_rdata = {32'b0, read_word};

  logic [7:0]  read_gates;
  logic [23:0] read_interval;

  // Intervals below the floor count as the floor
  assign read_gates    = read_word[31:24];
  assign read_interval = (read_word[23:10] == 14'd0) ? 24'(MIN_INTERVAL_NS) : read_word[23:0];

  // ==========================================================================
  // In-phase search
  // ==========================================================================

  logic [LOCAL_PORTS-1:0]           search_wanted;
  logic [LOCAL_PORTS*TIME_BITS-1:0] search_anchor;
  logic [LOCAL_PORTS-1:0]           search_half;
  logic [LOCAL_PORTS*6-1:0]         search_length;
  logic                             found_valid;
  logic [1:0]                       found_port;
  logic [4:0]                       found_index;
  logic [7:0]                       found_gates;
  logic [31:0]                      found_end;

  always_comb begin
    for (int q = 0; q < LOCAL_PORTS; q++) begin
      search_anchor[q*TIME_BITS +: TIME_BITS] = anchor_end[q];
      search_half[q]                          = list_half[q];
      search_length[q*6 +: 6]                 = list_length[q];
    end
  end

  shp_gate_search u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .time_ns      (time_ns),
    .time_step    (time_step),
    .request      (search_wanted),
    .anchor       (search_anchor),
    .list_half    (search_half),
    .list_length  (search_length),
    .read_request (search_read),
    .read_addr    (search_addr),
    .read_grant   (issue_search),
    .read_return  (search_2),
    .read_word    (read_word),
    .found_valid  (found_valid),
    .found_port   (found_port),
    .found_index  (found_index),
    .found_gates  (found_gates),
    .found_end    (found_end)
  );

  // ==========================================================================
  // List walk, entry change and list start
  // ==========================================================================

  logic [5:0] admin_length_port [LOCAL_PORTS];

  always_comb begin
    for (int q = 0; q < LOCAL_PORTS; q++) begin
      if (admin_length[q*6 +: 6] == 6'd0) begin
        admin_length_port[q] = 6'd1;
      end else if (admin_length[q*6 +: 6] > 6'd32) begin
        admin_length_port[q] = 6'd32;
      end else begin
        admin_length_port[q] = admin_length[q*6 +: 6];
      end
    end
  end

  // Per port and cycle, at most one of these applies, in this order:
  // disable, time step, list start, search result, entry change, walk step,
  // fetch of entry 0.
  logic [LOCAL_PORTS-1:0] stop_now;
  logic [LOCAL_PORTS-1:0] start_now;
  logic [LOCAL_PORTS-1:0] found_now;
  logic [LOCAL_PORTS-1:0] swap_now;
  logic [LOCAL_PORTS-1:0] change_now;
  logic [LOCAL_PORTS-1:0] step_now;
  logic [LOCAL_PORTS-1:0] fetch_now;
  logic [2:0]             step_depth      [LOCAL_PORTS];
  logic [4:0]             following_index [LOCAL_PORTS];
  logic [31:0]            end_source      [LOCAL_PORTS];
  logic [31:0]            step_end;
  logic                   step_carry;
  logic                   next_carry;
  logic [63:0]            fetch_base;
  logic [63:0]            fetch_end;

  assign step_end = walk_end[read_port_2] + 32'(read_interval);

  // Carries of the step into bits 27 and 24, as the interval has neither
  assign step_carry = step_end[27] ^ walk_end[read_port_2][27];
  assign next_carry = step_end[24] ^ walk_end[read_port_2][24];

  // Entry 0 of a change still to come ends its interval after the base
  // time, and of any other start after the time it is read.
  always_comb begin
    if (change_pending[read_port_2] && !base_passed[read_port_2]) begin
      fetch_base = admin_base_time[read_port_2*TIME_BITS +: TIME_BITS];
    end else begin
      fetch_base = time_ns;
    end
  end

  assign fetch_end = fetch_base + 64'(read_interval);

  // A start whose entry 0 has already ended, after a late enable or a step
  // past the base time, goes through the search instead, and so does one
  // whose entry 0 ends 2^30 ns or more ahead after a step back.
  always_comb begin
    for (int q = 0; q < LOCAL_PORTS; q++) begin
      stop_now[q]        = gate_enable[q] && time_step && (running[q] || search_request[q]);
      swap_now[q]        = !gate_enable[q] && change_pending[q] && base_passed[q];
      start_now[q]       = gate_enable[q] && !stop_now[q] && first_valid[q] && first_checked[q]
                         && (change_pending[q] ? base_passed[q] : restart[q]);
      found_now[q]       = gate_enable[q] && !time_step && !start_now[q] && !config_change_request[q] && search_request[q]
                         && found_valid && (found_port == 2'(q));
      change_now[q]      = gate_enable[q] && !stop_now[q] && !start_now[q] && running[q] && next_valid[q] && end_reached[q];
      step_now[q]        = gate_enable[q] && !stop_now[q] && running[q] && !start_now[q] && !change_now[q] && read_valid_2
                         && read_walk_2 && (read_port_2 == 2'(q)) && (read_tag_2 == walk_tag[q]) && !read_moved_2;
      fetch_now[q]       = gate_enable[q] && !start_now[q] && read_valid_2 && !read_walk_2
                         && (read_port_2 == 2'(q)) && (read_tag_2 == first_tag[q]);
      step_depth[q]      = walk_count[q] + 3'd1;
      following_index[q] = (6'(current_index[q]) + 6'd1 == list_length[q]) ? 5'd0 : current_index[q] + 5'd1;
      end_restart[q]     = start_now[q] || found_now[q] || change_now[q];
      if (start_now[q]) begin
        end_source[q] = first_end[q][31:0];
      end else if (found_now[q]) begin
        end_source[q] = found_end;
      end else if (change_now[q]) begin
        end_source[q] = next_end[q];
      end else begin
        end_source[q] = step_end;
      end
    end
  end

  // One branch per port and cycle, in the order of the list above. A launch
  // withdraws the port's request for one cycle, so that a search of the
  // old list that is still running ends.
  logic [LOCAL_PORTS-1:0] branch_start;
  logic [LOCAL_PORTS-1:0] branch_launch;
  logic [LOCAL_PORTS-1:0] branch_idle;
  logic [LOCAL_PORTS-1:0] last_step;
  logic [7:0]             keep_close   [LOCAL_PORTS];
  logic [7:0]             extend_close [LOCAL_PORTS];

  always_comb begin
    for (int q = 0; q < LOCAL_PORTS; q++) begin
      branch_start[q]  = start_now[q] && !config_change_request[q] && !first_search[q];
      branch_launch[q] = start_now[q] && !config_change_request[q] && first_search[q];
      branch_idle[q]   = gate_enable[q] && !branch_start[q] && !found_now[q] && !change_now[q] && (!running[q] || stop_now[q]);
      search_wanted[q] = search_request[q] && !branch_launch[q];
      last_step[q]     = step_now[q] && (step_depth[q] == walk_limit[q]);
      for (int c = 0; c < CLASSES; c++) begin
        keep_close[q][c]   = open_gates[q][c] && next_gates[q][c] && (close_depth[q][c] != 3'd0);
        extend_close[q][c] = walk_alive[q][c] && read_gates[c] && (step_depth[q] > close_depth[q][c]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gated port registers
  // --------------------------------------------------------------------------

  // Every end register of a port loads from the one end_source of the port,
  // each group on its own gated clock.
  for (genvar q = 0; q < LOCAL_PORTS; q++) begin : g_port
    logic       current_load;
    logic       walk_load;
    logic       next_load;
    logic       open_load;
    logic       never_load;
    logic       anchor_load;
    logic [7:0] close_load;
    logic       current_clk;
    logic       walk_clk;
    logic       next_clk;
    logic       first_clk;
    logic       open_clk;
    logic       never_clk;
    logic       anchor_clk;
    logic [7:0] close_clk;

    logic [4:0]  current_index_reg;
    logic [31:0] current_end_reg;
    logic [4:0]  walk_index_reg;
    logic [2:0]  walk_count_reg;
    logic [26:0] walk_low_reg;
    logic        walk_high_ahead;
    logic [7:0]  walk_alive_reg;
    logic [7:0]  next_gates_reg;
    logic [23:0] next_low_reg;
    logic        next_high_ahead;
    logic [7:0]  first_gates_reg;
    logic [63:0] first_end_reg;
    logic [63:0] anchor_end_reg;
    logic [7:0]  open_gates_reg;
    logic [7:0]  never_close_reg;

    // A close time or the walk's end lies at most 7 intervals, less than
    // 2^27 ns, after the current end, so it is held as bits 26:0 and whether
    // bits 31:27 are one above those of the current end. The next end lies
    // one interval, less than 2^24 ns, after it and is held the same way
    // from bit 24.
    logic [4:0] current_high_next;
    logic       change_high_ahead;

    assign current_high_next = current_end_reg[31:27] + 5'd1;

    assign current_index[q] = current_index_reg;
    assign current_end[q]   = current_end_reg;
    assign walk_index[q]    = walk_index_reg;
    assign walk_count[q]    = walk_count_reg;
    assign walk_end[q]      = {walk_high_ahead ? current_high_next : current_end_reg[31:27], walk_low_reg};
    assign walk_alive[q]    = walk_alive_reg;
    assign next_gates[q]    = next_gates_reg;
    assign next_end[q]      = {next_high_ahead ? current_end_reg[31:24] + 8'd1 : current_end_reg[31:24], next_low_reg};
    assign first_gates[q]   = first_gates_reg;
    assign first_end[q]     = first_end_reg;
    assign anchor_end[q]    = anchor_end_reg;
    assign open_gates[q]    = open_gates_reg;
    assign never_close[q]   = never_close_reg;

    assign current_load = branch_start[q] || found_now[q] || change_now[q];
    assign walk_load    = current_load || step_now[q];
    assign next_load    = step_now[q] && (walk_count[q] == 3'd0);
    assign open_load    = !gate_enable[q] || current_load || branch_idle[q];
    assign never_load   = !gate_enable[q] || branch_start[q] || found_now[q] || branch_idle[q] || last_step[q];
    assign anchor_load  = branch_start[q] || branch_launch[q];

    assign change_high_ahead = next_high_ahead && (&current_end_reg[26:24]);

    shp_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (current_load),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    shp_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (walk_load),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    shp_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    shp_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (fetch_now[q]),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    shp_clock_gate u_anchor_gate (
      .clk         (clk),
      .enable      (anchor_load),
      .test_enable (scan_en),
      .gated_clk   (anchor_clk)
    );

    shp_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_load),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    shp_clock_gate u_never_gate (
      .clk         (clk),
      .enable      (never_load),
      .test_enable (scan_en),
      .gated_clk   (never_clk)
    );

    // Current entry
    always_ff @(posedge current_clk or negedge rst_n) begin
      if (!rst_n) begin
        current_index_reg <= '0;
        current_end_reg   <= '0;
      end else begin
        if (branch_start[q]) begin
          current_index_reg <= 5'd0;
        end else if (found_now[q]) begin
          current_index_reg <= found_index;
        end else begin
          current_index_reg <= following_index[q];
        end
        current_end_reg <= end_source[q];
      end
    end

    // Walk position
    always_ff @(posedge walk_clk or negedge rst_n) begin
      if (!rst_n) begin
        walk_index_reg <= '0;
        walk_count_reg  <= '0;
        walk_low_reg    <= '0;
        walk_high_ahead <= 1'b0;
        walk_alive_reg  <= '0;
      end else begin
        walk_low_reg    <= end_source[q][26:0];
        walk_high_ahead <= step_now[q] && (walk_high_ahead || step_carry);
        if (branch_start[q]) begin
          walk_index_reg <= '0;
          walk_count_reg <= '0;
          walk_alive_reg <= first_gates[q];
        end else if (found_now[q]) begin
          walk_index_reg <= found_index;
          walk_count_reg <= '0;
          walk_alive_reg <= found_gates;
        end else if (change_now[q]) begin
          walk_index_reg <= following_index[q];
          walk_count_reg <= '0;
          walk_alive_reg <= next_gates[q];
        end else begin
          walk_index_reg <= walk_entry[q];
          walk_count_reg <= step_depth[q];
          walk_alive_reg <= walk_alive[q] & read_gates;
        end
      end
    end

    // Next entry
    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_gates_reg  <= '0;
        next_low_reg    <= '0;
        next_high_ahead <= 1'b0;
      end else begin
        next_gates_reg  <= read_gates;
        next_low_reg    <= end_source[q][23:0];
        next_high_ahead <= next_carry;
      end
    end

    // Entry 0 of the next list
    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_gates_reg <= '0;
        first_end_reg   <= '0;
      end else begin
        first_gates_reg <= read_gates;
        first_end_reg   <= fetch_end;
      end
    end

    // Phase of the running list
    always_ff @(posedge anchor_clk or negedge rst_n) begin
      if (!rst_n) begin
        anchor_end_reg <= '0;
      end else begin
        anchor_end_reg <= first_end[q];
      end
    end

    // Gates, open while disabled
    always_ff @(posedge open_clk or negedge rst_n) begin
      if (!rst_n) begin
        open_gates_reg <= '1;
      end else if (!gate_enable[q]) begin
        open_gates_reg <= '1;
      end else if (branch_start[q]) begin
        open_gates_reg <= first_gates[q];
      end else if (found_now[q]) begin
        open_gates_reg <= found_gates;
      end else if (change_now[q]) begin
        open_gates_reg <= next_gates[q];
      end else begin
        open_gates_reg <= '0;
      end
    end

    // A run through every entry of a short list never closes
    always_ff @(posedge never_clk or negedge rst_n) begin
      if (!rst_n) begin
        never_close_reg <= '1;
      end else if (!gate_enable[q]) begin
        never_close_reg <= '1;
      end else if (last_step[q] && (list_length[q] <= 6'd8)) begin
        never_close_reg <= walk_alive[q] & read_gates;
      end else begin
        never_close_reg <= '0;
      end
    end

    // Close times. The run of a class open in both entries keeps its close
    // time across an entry change.
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      assign close_load[c] = branch_start[q] || found_now[q] || (change_now[q] && !keep_close[q][c]) || (step_now[q] && extend_close[q][c]);

      shp_clock_gate u_close_gate (
        .clk         (clk),
        .enable      (close_load[c]),
        .test_enable (scan_en),
        .gated_clk   (close_clk[c])
      );

      logic [26:0] close_low_reg;
      logic        close_high_ahead;

      assign close_end[q][c] = {close_high_ahead ? current_high_next : current_end_reg[31:27], close_low_reg};

      always_ff @(posedge close_clk[c] or negedge rst_n) begin
        if (!rst_n) begin
          close_low_reg <= '0;
        end else begin
          close_low_reg <= end_source[q][26:0];
        end
      end

      // A close time kept across an entry change stays, and the current end
      // moves up to it.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          close_high_ahead <= 1'b0;
        end else if (close_load[c]) begin
          close_high_ahead <= step_now[q] && (walk_high_ahead || step_carry);
        end else if (change_now[q]) begin
          close_high_ahead <= close_high_ahead && !change_high_ahead;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < LOCAL_PORTS; q++) begin
        running[q]        <= 1'b0;
        next_valid[q]     <= 1'b0;
        walk_tag[q]       <= 1'b0;
        first_valid[q]    <= 1'b0;
        first_tag[q]      <= 1'b0;
        first_search[q]   <= 1'b0;
        first_checked[q]  <= 1'b0;
        search_request[q] <= 1'b0;
        hold[q]           <= 1'b0;
        restart[q]        <= 1'b0;
        enable_before[q]  <= 1'b0;
        list_length[q]    <= '0;
        list_half[q]      <= 1'b0;
        change_pending[q] <= 1'b0;
        read_busy[q]      <= 1'b0;
        for (int c = 0; c < CLASSES; c++) begin
          close_depth[q][c] <= '0;
        end
      end
    end else begin
      for (int q = 0; q < LOCAL_PORTS; q++) begin
        enable_before[q] <= gate_enable[q];

        // Read bookkeeping
        if (issue_read && (read_port == 2'(q))) begin
          read_busy[q] <= 1'b1;
        end else if (read_valid_2 && (read_port_2 == 2'(q))) begin
          read_busy[q] <= 1'b0;
        end

        // Configuration change requests
        if (config_change_request[q]) begin
          change_pending[q] <= 1'b1;
          first_valid[q]    <= 1'b0;
          first_tag[q]      <= !first_tag[q];
        end

        // End of entry 0, from a compare after its read and after any step
        if (fetch_now[q] || time_step) begin
          first_checked[q] <= 1'b0;
        end else if (first_port == 2'(q)) begin
          first_search[q]  <= !first_near;
          first_checked[q] <= 1'b1;
        end

        // A change request or a disable ends the search of the port, and
        // so does a list start.
        if (!gate_enable[q] || config_change_request[q] || branch_start[q] || found_now[q]) begin
          search_request[q] <= 1'b0;
        end else if (stop_now[q] || branch_launch[q]) begin
          search_request[q] <= 1'b1;
        end

        // Gates closed after a search until the port is in phase
        if (!gate_enable[q] || stop_now[q] || branch_start[q]) begin
          hold[q] <= 1'b0;
        end else if (found_now[q]) begin
          hold[q] <= 1'b1;
        end else if ((compare_port == 2'(q)) && !end_restart[q] && end_distance[31]) begin
          hold[q] <= 1'b0;
        end

        // A list that exists starts again from entry 0 when the gates are
        // enabled.
        if (gate_enable[q] && !enable_before[q] && (list_length[q] != 6'd0)) begin
          restart[q] <= 1'b1;
        end

        if (!gate_enable[q]) begin
          running[q]    <= 1'b0;
          next_valid[q] <= 1'b0;
          if (swap_now[q] && !config_change_request[q]) begin
            list_half[q]      <= !list_half[q];
            list_length[q]    <= admin_length_port[q];
            change_pending[q] <= 1'b0;
            restart[q]        <= 1'b1;
          end
        end else if (stop_now[q]) begin
          running[q]    <= 1'b0;
          next_valid[q] <= 1'b0;
          walk_tag[q]   <= !walk_tag[q];
        end else if (branch_start[q] || branch_launch[q]) begin
          if (change_pending[q]) begin
            list_half[q]      <= !list_half[q];
            list_length[q]    <= admin_length_port[q];
            change_pending[q] <= 1'b0;
          end
          restart[q]     <= 1'b0;
          first_valid[q] <= 1'b0;
          running[q]     <= branch_start[q];
          next_valid[q]  <= 1'b0;
          walk_tag[q]    <= !walk_tag[q];
          for (int c = 0; c < CLASSES; c++) begin
            close_depth[q][c] <= '0;
          end
        end else if (found_now[q]) begin
          running[q]    <= 1'b1;
          next_valid[q] <= 1'b0;
          walk_tag[q]   <= !walk_tag[q];
          for (int c = 0; c < CLASSES; c++) begin
            close_depth[q][c] <= '0;
          end
        end else if (change_now[q]) begin
          next_valid[q] <= 1'b0;
          walk_tag[q]   <= !walk_tag[q];
          for (int c = 0; c < CLASSES; c++) begin
            if (keep_close[q][c]) begin
              close_depth[q][c] <= close_depth[q][c] - 3'd1;
            end else begin
              close_depth[q][c] <= '0;
            end
          end
        end else if (step_now[q]) begin
          if (walk_count[q] == 3'd0) begin
            next_valid[q] <= 1'b1;
          end
          for (int c = 0; c < CLASSES; c++) begin
            if (extend_close[q][c]) begin
              close_depth[q][c] <= step_depth[q];
            end
          end
        end

        if (fetch_now[q]) begin
          first_valid[q] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Gate, never flag and close time of a class come from flops that change
  // in the same cycle, so the window check never pairs an old gate with a
  // new close time.
  always_comb begin
    for (int q = 0; q < LOCAL_PORTS; q++) begin
      gate_open[q*CLASSES +: CLASSES]   = hold[q] ? 8'h00 : open_gates[q];
      gate_state[q*CLASSES +: CLASSES]  = hold[q] ? 8'h00 : open_gates[q];
      close_never[q*CLASSES +: CLASSES] = hold[q] ? 8'h00 : never_close[q];
      for (int c = 0; c < CLASSES; c++) begin
        close_time[(q*CLASSES+c)*32 +: 32] = close_end[q][c];
      end
      oper_length[q*6 +: 6] = list_length[q];
      oper_half[q]          = list_half[q];
      config_pending[q]     = change_pending[q];
    end
  end

endmodule
