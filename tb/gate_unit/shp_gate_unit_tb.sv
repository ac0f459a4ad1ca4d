// ============================================================================
// shp_gate_unit_tb.sv
// Gate engine unit bench: list start behind an entry change
// ============================================================================

module shp_gate_unit_tb;

  import shp_pkg::*;

  // ==========================================================================
  // Lists
  // ==========================================================================

  // Port 0 runs the old list from half 1 and then changes to the new list in
  // half 0. No class of the new list is open in every entry, so each open
  // class has a close time. The other ports stay disabled and read nothing.
  localparam int       PORT       = 0;
  localparam int       LENGTH     = 4;
  localparam bit [7:0] OLD_GATES [LENGTH] = '{8'h81, 8'h42, 8'h24, 8'hc0};
  localparam int       OLD_NS    [LENGTH] = '{1100, 1200, 1300, 1400};
  localparam bit [7:0] NEW_GATES [LENGTH] = '{8'h03, 8'h06, 8'h0c, 8'h18};
  localparam int       NEW_NS    [LENGTH] = '{2000, 3000, 2500, 1500};

  localparam longint START_NS  = 64'h0000_0012_3456_0000;
  localparam longint CHANGE_NS = 20_000;
  localparam real    PERIOD_NS = 7.14;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic                                 clk;
  logic                                 rst_n;
  logic [TIME_BITS-1:0]                 time_ns;
  logic [LOCAL_PORTS-1:0]               gate_enable;
  logic [LOCAL_PORTS*6-1:0]             admin_length;
  logic [LOCAL_PORTS*TIME_BITS-1:0]     admin_base_time;
  logic [LOCAL_PORTS-1:0]               config_change_request;
  logic [LOCAL_PORTS*6-1:0]             oper_length;
  logic [LOCAL_PORTS-1:0]               oper_half;
  logic [LOCAL_PORTS-1:0]               config_pending;
  logic [LOCAL_PORTS*CLASSES-1:0]       gate_open;
  logic [LOCAL_PORTS*CLASSES*32-1:0]    close_time;
  logic [LOCAL_PORTS*CLASSES-1:0]       close_never;
  logic [LOCAL_PORTS*CLASSES-1:0]       gate_state;
  logic                                 ring_req;
  logic                                 ring_write;
  logic [7:0]                           ring_addr;
  logic [RING_DATA_BITS-1:0]            ring_wdata;
  logic                                 ring_ack;
  logic [RING_DATA_BITS-1:0]            ring_rdata;

  shp_gate_engine dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .time_ns               (time_ns),
    .time_step             (1'b0),
    .clear                 (1'b0),
    .clear_addr            (8'd0),
    .gate_enable           (gate_enable),
    .admin_length          (admin_length),
    .admin_base_time       (admin_base_time),
    .config_change_request (config_change_request),
    .oper_length           (oper_length),
    .oper_half             (oper_half),
    .config_pending        (config_pending),
    .gate_open             (gate_open),
    .close_time            (close_time),
    .close_never           (close_never),
    .gate_state            (gate_state),
    .ring_req              (ring_req),
    .ring_write            (ring_write),
    .ring_addr             (ring_addr),
    .ring_wdata            (ring_wdata),
    .ring_ack              (ring_ack),
    .ring_rdata            (ring_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

  int unsigned cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // End of the run of open entries of a class from entry index, as far as
  // the look-ahead of a list of LENGTH entries reaches
  function automatic longint run_end(int index, longint entry_end, int class_index);
    longint close_ns;
    close_ns = entry_end;
    for (int ahead = 1; ahead < LENGTH; ahead++) begin
      if (!NEW_GATES[(index + ahead) % LENGTH][class_index])
        break;
      close_ns += NEW_NS[(index + ahead) % LENGTH];
    end
    return close_ns;
  endfunction

  task automatic check_entry(int index, longint entry_end);
    bit [7:0]  gates;
    bit [31:0] close_ns;
    bit [31:0] expected_ns;

    gates = gate_open[PORT*CLASSES +: CLASSES];
    if (gates !== NEW_GATES[index])
      fail($sformatf("new entry %0d: gates %02h at %0d ns, the new list gives %02h",
                     index, gates, time_ns, NEW_GATES[index]));
    if (close_never[PORT*CLASSES +: CLASSES] !== 8'h00)
      fail($sformatf("new entry %0d: close_never %02h, every class of the new list closes",
                     index, close_never[PORT*CLASSES +: CLASSES]));
    for (int c = 0; c < CLASSES; c++) begin
      if (!NEW_GATES[index][c])
        continue;
      close_ns    = close_time[(PORT*CLASSES + c)*32 +: 32];
      expected_ns = 32'(run_end(index, entry_end, c));
      if (close_ns !== expected_ns)
        fail($sformatf("new entry %0d: class %0d closes at %0d, the new list gives %0d (low 32 bits)",
                       index, c, close_ns, expected_ns));
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The time moves by 32 ns every fourth cycle, as an update does.
  int unsigned time_cycles;

  task automatic next_cycle();
    @(negedge clk);
    time_cycles++;
    if (time_cycles % 4 == 0)
      time_ns = time_ns + 32;
  endtask

  task automatic advance_to(longint target_ns);
    while (time_ns < target_ns)
      next_cycle();
  endtask

  task automatic write_word(int port, int half, int index, bit [7:0] gates, int interval_ns);
    @(negedge clk);
    ring_req   = 1'b1;
    ring_write = 1'b1;
    ring_addr  = {2'(port), 1'(half), 5'(index)};
    ring_wdata = {32'd0, gates, 24'(interval_ns)};
    @(negedge clk);
    ring_req = 1'b0;
    while (!ring_ack)
      @(negedge clk);
  endtask

  task automatic request_list(int port, longint base_ns);
    admin_length[port*6 +: 6]                   = 6'(LENGTH);
    admin_base_time[port*TIME_BITS +: TIME_BITS] = base_ns;
    @(negedge clk);
    config_change_request[port] = 1'b1;
    @(negedge clk);
    config_change_request[port] = 1'b0;
  endtask

  longint      change_base;
  longint      entry_end;
  int unsigned change_cycle;
  bit [7:0]    change_addr;
  bit          forced;
  int          watch;

  initial begin
    errors                = 0;
    cycle                 = 0;
    time_cycles           = 0;
    rst_n                 = 1'b0;
    time_ns               = START_NS;
    gate_enable           = '0;
    admin_length          = '0;
    admin_base_time       = '0;
    config_change_request = '0;
    ring_req              = 1'b0;
    ring_write            = 1'b0;
    ring_addr             = '0;
    ring_wdata            = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Both lists, then the old one swapped in while the port is disabled
    for (int e = 0; e < LENGTH; e++) begin
      write_word(PORT, 1, e, OLD_GATES[e], OLD_NS[e]);
      write_word(PORT, 0, e, NEW_GATES[e], NEW_NS[e]);
    end
    request_list(PORT, 0);
    repeat (16) @(negedge clk);
    if (oper_half[PORT] !== 1'b1 || config_pending[PORT] !== 1'b0)
      fail($sformatf("old list not swapped in: half %b, pending %b", oper_half[PORT], config_pending[PORT]));

    // Old list running
    gate_enable[PORT] = 1'b1;
    advance_to(time_ns + 256);
    if (gate_open[PORT*CLASSES +: CLASSES] !== OLD_GATES[0])
      fail($sformatf("old list: gates %02h after the enable, entry 0 gives %02h",
                     gate_open[PORT*CLASSES +: CLASSES], OLD_GATES[0]));
    advance_to(time_ns + OLD_NS[0] + 256);
    if (gate_open[PORT*CLASSES +: CLASSES] !== OLD_GATES[1])
      fail($sformatf("old list: gates %02h after entry 0, entry 1 gives %02h",
                     gate_open[PORT*CLASSES +: CLASSES], OLD_GATES[1]));

    // New list requested, and its entry 0 read at the base time
    change_base = time_ns + CHANGE_NS;
    request_list(PORT, change_base);
    repeat (40) next_cycle();
    if (config_pending[PORT] !== 1'b1)
      fail("new list: the change is not pending");

    // At an entry change of the old list (cycle 0, one cycle after a compare
    // of the port), the walk reads the three entries after the new one in
    // cycles 1, 4 and 7. The time jumps to just before the base time in
    // cycle 4, so the compare of cycle 7 ends the entry while the third read
    // is in flight, and each later entry of the old list ends as soon as its
    // read returns. The entry changes then come in cycles 8, 13 and 19, the
    // last in a compare cycle with a walk read issued in it. In that cycle
    // the time reaches the base time, and the new list starts in the next
    // with the read of the old list in flight.
    watch = 0;
    while (!dut.change_now[PORT] && watch < 1000) begin
      next_cycle();
      watch++;
    end
    if (!dut.change_now[PORT])
      fail("the old list changed no entry before its new list was due");
    repeat (4) @(negedge clk);
    time_ns = change_base - 1;
    forced  = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 100 && !forced; wait_cycles++) begin
      @(negedge clk);
      if (dut.change_now[PORT] && dut.issue_read && dut.issue_walk && (dut.read_port == 2'(PORT))
          && (dut.compare_port == 2'(PORT))) begin
        forced       = 1'b1;
        change_cycle = cycle;
        change_addr  = dut.u_list.addr;
        time_ns      = change_base;
      end
    end
    if (!forced)
      fail("no entry change of the old list with a walk read was seen in a compare cycle of the port");
    if (forced && change_addr[7:5] !== {2'(PORT), 1'b1})
      fail($sformatf("the walk read in the cycle of the entry change is at %02h, not in the old list", change_addr));
    @(negedge clk);
    if (forced && !dut.branch_start[PORT])
      fail($sformatf("the new list did not start in the cycle after the entry change of cycle %0d", change_cycle));
    else if (forced)
      $display("entry change with walk read %02h in cycle %0d, new list started in cycle %0d",
               change_addr, change_cycle, cycle);

    // The new list's entries in turn, each checked early in the entry and
    // again just before its end
    entry_end = change_base;
    for (int e = 0; e < 3; e++) begin
      entry_end += NEW_NS[e];
      advance_to(time_ns + 128);
      check_entry(e, entry_end);
      advance_to(entry_end - 96);
      check_entry(e, entry_end);
      advance_to(entry_end + 64);
      repeat (12) next_cycle();
    end
    check_entry(3, entry_end + NEW_NS[3]);

    if (errors == 0)
      $display("GATE UNIT PASS");
    else
      $display("GATE UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "gate unit bench: time-out");
  end

endmodule
