// ============================================================================
// shp_top_time.sv
// Time-of-day capture and distribution
// ============================================================================

module shp_top_time
  import shp_pkg::*;
(
  input  logic                 clk_ptp,
  input  logic                 rst_ptp_n,
  input  logic                 clk_core,

  input  logic [TIME_BITS-1:0] tod_ns,
  output logic [TIME_BITS-1:0] time_ns
);

  // ==========================================================================
  // PTP domain
  // ==========================================================================

  logic [TIME_BITS-1:0] tod_sample;
  logic [TIME_BITS-1:0] tod_held;
  logic                 capture_run;
  logic [1:0]           phase;
  logic                 capture;
  logic                 ptp_toggle;

  // Input register
  // No reset: the sample is only read by the holding register, which is loaded after release.
  always_ff @(posedge clk_ptp) begin
    tod_sample <= tod_ns;
  end

  // Capture run level
  // The reset is asserted asynchronously, so it reaches the capture only through these two
  // flops. The capture enable and the toggle then change at clk_ptp edges alone, and the
  // assertion can never tear tod_held.
  shp_sync2 u_run_sync (
    .clk      (clk_ptp),
    .rst_n    (1'b1),
    .data_in  (rst_ptp_n),
    .data_out (capture_run)
  );

  // Every fourth cycle
  // The phase restarts at 0, so the first capture comes four cycles after the run level
  // rises. tod_held then holds for four cycles after the toggle's reset, however short the
  // reset was.
  assign capture = capture_run & (phase == 2'd3);

  always_ff @(posedge clk_ptp) begin
    if (!capture_run) begin
      phase      <= 2'd0;
      ptp_toggle <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (capture) begin
        ptp_toggle <= ~ptp_toggle;
      end
    end
  end

  // Holding register
  // No reset: a PTP reset must leave the held time as it was. Each value holds for 32 ns,
  // longer than the core side takes to capture it (28.6 ns at most).
  always_ff @(posedge clk_ptp) begin
    if (capture) begin
      tod_held <= tod_sample;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic                 core_toggle;
  logic                 toggle_seen;
  logic [TIME_BITS-1:0] core_time;

  // No core reset on this side of the handshake: it keeps following the PTP domain through a
  // core reset, so time_ns never steps back. It is defined two cycles after power-up because
  // the PTP toggle itself is reset.
  shp_sync2 u_toggle_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (ptp_toggle),
    .data_out (core_toggle)
  );

  always_ff @(posedge clk_core) begin
    toggle_seen <= core_toggle;
  end

  always_ff @(posedge clk_core) begin
    if (core_toggle != toggle_seen) begin
      core_time <= tod_held;
    end
  end

  // Distribution stage
  // One register for all four partitions, placed mid-strip, so every partition sees the same
  // time in the same cycle.
  always_ff @(posedge clk_core) begin
    time_ns <= core_time;
  end

endmodule
