// ============================================================================
// shp_tb_ptp.sv
// PTP timer counting nanoseconds on its own clock
// ============================================================================

module shp_tb_ptp (
  input  logic        clk_ptp,
  output logic [63:0] tod_ns
);

  import shp_tb_pkg::*;

  // Nanoseconds a PTP cycle. A run may raise it to let the time of day
  // run faster than the simulation, and keeps each capture's step of four
  // cycles at 1,024 ns or less, so that the partitions do not see a step.
  // A run may also set it to 0 to hold the time of day still.
  int unsigned tick_ns;
  bit          edge_seen;

  initial begin
    tod_ns    = 64'd0;
    tod_now   = 0;
    tick_ns   = 8;
    edge_seen = 0;
  end

  // The timer is never reset with the block, so the time of day runs on
  // through every reset of the PTP domain.
  function automatic void set_time(longint value);
    tod_ns  = value;
    tod_now = value;
    note_offset();
  endfunction

  always @(posedge clk_ptp) begin
    tod_ns        <= tod_ns + 64'(tick_ns);
    tod_now        = tod_ns + longint'(tick_ns);
    tod_edge_real  = $realtime;
    if (tick_ns != 8 || !edge_seen)
      note_offset();
    edge_seen      = 1;
  end

  // The next edge adds the new tick, so the time of day between edges
  // follows it from the change on.
  always @(tick_ns) begin
    tod_tick_ns = tick_ns;
    note_offset();
  end

endmodule
