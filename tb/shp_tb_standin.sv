// ============================================================================
// shp_tb_standin.sv
// Output trace of the testbench, with forced changes
// ============================================================================

module shp_tb_standin;

  shp_tb bench ();

  // ==========================================================================
  // Variant
  // ==========================================================================

  string variant;
  int    skip_read;

  logic [1:0] kept_past;
  bit         released;
  int         list_reads;

  initial begin
    if (!$value$plusargs("variant=%s", variant))
      variant = "none";
    if (!$value$plusargs("skip_read=%d", skip_read))
      skip_read = 1;
    kept_past = 2'b11;
    case (variant)
      "none": ;
      "counter_read":
        force bench.dut.u_counter.u_memory.read_enable = 1'b1;
      "list_read": ;
      "recent_past":
        force bench.dut.u_part0.u_select.g_busy[1].recent_past = 2'b11;
      "list_skip": ;
      default:
        $fatal(1, "unknown variant %s", variant);
    endcase
    $display("INFO variant %s", variant);
  end

  // The simulator takes the value of a forced expression only once, and
  // here misses changes of the memory enable, so the read enable is forced
  // again to a constant in mid-cycle and after each edge of the partition
  // reset. The enable changes only at those events.
  task automatic follow_list_enable();
    if (bench.dut.u_part0.u_gate_engine.u_list.enable)
      force bench.dut.u_part0.u_gate_engine.u_list.read_enable = 1'b1;
    else
      force bench.dut.u_part0.u_gate_engine.u_list.read_enable = 1'b0;
  endtask

  initial begin
    #(0.001);
    if (variant == "list_read")
      follow_list_enable();
  end

  always @(negedge bench.clk_core)
    if (variant == "list_read")
      follow_list_enable();

  always @(bench.dut.u_part0.u_gate_engine.rst_n)
    if (variant == "list_read") begin
      #(0.001);
      follow_list_enable();
    end

  always @(kept_past)
    if (variant == "recent_past") begin
      case (kept_past)
        2'b00:   force bench.dut.u_part0.u_select.g_busy[1].recent_past = 2'b00;
        2'b01:   force bench.dut.u_part0.u_select.g_busy[1].recent_past = 2'b01;
        2'b10:   force bench.dut.u_part0.u_select.g_busy[1].recent_past = 2'b10;
        default: force bench.dut.u_part0.u_select.g_busy[1].recent_past = 2'b11;
      endcase
    end

  // Forced values, checked where the design samples them
  always @(posedge bench.clk_core) begin
    if (variant == "counter_read" && bench.dut.u_counter.u_memory.read_enable !== 1'b1)
      $fatal(1, "counter memory read enable not held at 1");
    if (variant == "list_read" && $time > 0 && bench.dut.u_part0.u_gate_engine.u_list.read_enable
                                             !== bench.dut.u_part0.u_gate_engine.u_list.enable)
      $fatal(1, "gate list read enable %b, memory enable %b",
             bench.dut.u_part0.u_gate_engine.u_list.read_enable, bench.dut.u_part0.u_gate_engine.u_list.enable);
    if (variant == "recent_past" && bench.dut.u_part0.u_select.g_busy[1].recent_past !== kept_past)
      $fatal(1, "recent_past does not follow its unreset copy");
  end

  // Unreset recent_past. The register keeps its value into each reset, taken
  // as 2'b11 to stand for any value it held, and shifts its input during the
  // reset as without one.
  always @(negedge bench.dut.u_part0.u_select.rst_n)
    kept_past = 2'b11;

  always @(posedge bench.dut.u_part0.u_select.clk)
    kept_past <= {kept_past[0], bench.dut.u_part0.u_select.g_busy[1].past_set};

  // The first gate list read after the reset dropped, to show that the
  // comparison fails. Many later reads return a word that the engine
  // already holds, so dropping one of them changes no output.
  always @(negedge bench.clk_core) begin
    if (variant == "list_skip" && released && bench.dut.u_part0.u_gate_engine.u_list.read_enable) begin
      list_reads++;
      if (list_reads == skip_read) begin
        force bench.dut.u_part0.u_gate_engine.u_list.read_enable = 1'b0;
        @(posedge bench.clk_core);
        #(1.0);
        release bench.dut.u_part0.u_gate_engine.u_list.read_enable;
        $display("INFO gate list read %0d dropped at %0t", list_reads, $time);
      end
    end
  end

  // ==========================================================================
  // Output trace
  // ==========================================================================

  // Outputs are sampled at the falling core clock edge, away from every
  // rising edge of the core and ring clocks. A line is written for each
  // output that changed, with the cycle count from the first reset release.
  string  trace_name;
  int     trace;
  longint cycle;

  logic         desc_ready;
  logic         grant_valid;
  logic [13:0]  grant_data;
  logic [127:0] gate;
  logic         ring_valid;
  logic [15:0]  ring_data;
  logic [8:0]   scan;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "trace.txt";
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_name);
    @(posedge bench.rst_core_n);
    released = 1;
    cycle    = 0;
  end

  always @(negedge bench.clk_core) begin
    if (released) begin
      if (cycle == 0 || bench.qm_desc_ready !== desc_ready)
        $fwrite(trace, "%0d qm_desc_ready %h\n", cycle, bench.qm_desc_ready);
      if (cycle == 0 || bench.qm_grant_valid !== grant_valid)
        $fwrite(trace, "%0d qm_grant_valid %h\n", cycle, bench.qm_grant_valid);
      if (cycle == 0 || bench.qm_grant_data !== grant_data)
        $fwrite(trace, "%0d qm_grant_data %h\n", cycle, bench.qm_grant_data);
      if (cycle == 0 || bench.mac_gate !== gate)
        $fwrite(trace, "%0d mac_gate %h\n", cycle, bench.mac_gate);
      if (cycle == 0 || bench.ring_out_valid !== ring_valid)
        $fwrite(trace, "%0d ring_out_valid %h\n", cycle, bench.ring_out_valid);
      if (cycle == 0 || bench.ring_out_data !== ring_data)
        $fwrite(trace, "%0d ring_out_data %h\n", cycle, bench.ring_out_data);
      if (cycle == 0 || bench.scan_out !== scan)
        $fwrite(trace, "%0d scan_out %h\n", cycle, bench.scan_out);
      desc_ready  = bench.qm_desc_ready;
      grant_valid = bench.qm_grant_valid;
      grant_data  = bench.qm_grant_data;
      gate        = bench.mac_gate;
      ring_valid  = bench.ring_out_valid;
      ring_data   = bench.ring_out_data;
      scan        = bench.scan_out;
      cycle++;
    end
  end

  // A trace without this line was cut short
  final begin
    $fwrite(trace, "%0d end\n", cycle);
    $fclose(trace);
  end

endmodule
