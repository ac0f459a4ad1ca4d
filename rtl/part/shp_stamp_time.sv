// ============================================================================
// shp_stamp_time.sv
// Stamp time of the partition's elapsed times
// ============================================================================

module shp_stamp_time
  import shp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TIME_BITS-1:0] time_now,
  output logic [15:0]          stamp,
  output logic [15:0]          stamp_late,
  output logic                 time_step,
  output logic                 busy_move,
  output logic [31:0]          move_ns
);

  localparam logic [18:0] STEP_JUMP_NS = 19'd65536;
  localparam int          HOLD_CYCLES  = 8192;

  // Whether 1 <= minuend - subtrahend <= 2^width, from all 64 bits. The sum
  // minuend + ~subtrahend is then below 2^width, and its bits above are
  // tested for 0 without a carry chain: each bit of the two operands must
  // differ exactly where a carry comes in from the bit below.
  function automatic logic step_within(input logic [TIME_BITS-1:0] minuend,
                                       input logic [TIME_BITS-1:0] subtrahend,
                                       input int                   width);
    logic [TIME_BITS-1:0] left;
    logic [TIME_BITS-1:0] right;
    logic [TIME_BITS:0]   low_sum;
    logic [TIME_BITS-1:0] carry;
    left    = minuend;
    right   = ~subtrahend;
    low_sum = ({1'b0, left} & ((65'd1 << width) - 65'd1)) + ({1'b0, right} & ((65'd1 << width) - 65'd1));
    carry   = ((left | right) << 1);
    carry[width] = low_sum[width];
    return (((left ^ right) ^ carry) >> width) == '0;
  endfunction

  logic [TIME_BITS-1:0] time_last;
  logic                 time_moved;
  logic                 ahead_small;
  logic                 back_small;
  logic                 ahead_jump;
  logic [31:0]          delta;
  logic                 first_update;
  logic [18:0]          stamp_ns;
  logic [12:0]          hold_count;
  logic [15:0]          stamp_before;
  logic [1:0]           stamp_age;

  logic                 advance;
  logic                 advance_long;
  logic [31:0]          nominal_ns;
  logic                 step_seen;
  logic [18:0]          jump_ns;

  // Kind of update, taken from the whole 64-bit step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_last   <= '0;
      time_moved  <= 1'b0;
      ahead_small <= 1'b0;
      back_small  <= 1'b0;
      ahead_jump  <= 1'b0;
    end else begin
      time_last   <= time_now;
      time_moved  <= (time_now != time_last);
      ahead_small <= step_within(time_now, time_last, 10);
      back_small  <= step_within(time_last, time_now, 10);
      ahead_jump  <= step_within(time_now, time_last, 16);
    end
  end

  // Low 32 bits of the change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta <= '0;
    end else if (time_now != time_last) begin
      delta <= time_now[31:0] - time_last[31:0];
    end
  end

  assign advance      = time_moved & ahead_small;
  assign advance_long = advance & (delta[10:0] > 11'd32);
  assign nominal_ns   = {26'd0, ahead_small, 5'd0};
  assign step_seen    = time_moved & ~ahead_small & ~back_small;
  assign jump_ns      = ahead_jump ? delta[18:0] : STEP_JUMP_NS;

  // A step moves every busy-until time by the whole change, and a normal
  // update by what it adds to the nominal 32 ns between two updates. The
  // amount is registered with the pulse, because the first update after a
  // core reset can be followed by the next one a cycle later, which reloads
  // delta before the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_move <= 1'b0;
      move_ns   <= '0;
    end else begin
      busy_move <= step_seen | advance_long;
      move_ns   <= delta - nominal_ns;
    end
  end

  // A step moves the stamp by its size, at most 65,536 ns, where every
  // elapsed time saturates. A step less than 8,192 cycles after another does
  // not move it, because a word not yet visited since the first would wrap.
  // A change back of up to 1,024 ns, as a servo's correction makes, leaves
  // the stamp where it is. The first update after a core reset loads the
  // stamp, and is a step for the gate lists and busy-until times, which may
  // have started on the reset value of time_ns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_update <= 1'b1;
      stamp_ns     <= '0;
      hold_count   <= '0;
      time_step    <= 1'b0;
    end else begin
      time_step <= step_seen;

      if (step_seen)
        hold_count <= 13'(HOLD_CYCLES - 1);
      else if (hold_count != '0)
        hold_count <= hold_count - 13'd1;

      if (first_update && time_moved) begin
        first_update <= 1'b0;
        stamp_ns     <= time_last[18:0];
      end else if (advance) begin
        stamp_ns <= stamp_ns + delta[18:0];
      end else if (step_seen && hold_count == '0) begin
        stamp_ns <= stamp_ns + jump_ns;
      end
    end
  end

  // Stamp of three cycles earlier, which the bucket and credit units write
  // back with the elapsed time they took at the current stamp. The stamp
  // moves at most once in 4 cycles, as time_ns does, so the value before its
  // last move and the cycles since then give it. The one exception is the
  // load at a core release and the update after it, which can be a cycle
  // apart, so stamp_late is wrong for up to 4 cycles. Both fall in the
  // first cycles of the memory clear, when neither unit issues an access,
  // so no word is written back with that value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_before <= '0;
      stamp_age    <= 2'd3;
    end else if ((first_update && time_moved) || advance || (step_seen && hold_count == '0)) begin
      stamp_before <= stamp_ns[18:3];
      stamp_age    <= 2'd0;
    end else if (stamp_age != 2'd3) begin
      stamp_age    <= stamp_age + 2'd1;
    end
  end

  assign stamp      = stamp_ns[18:3];
  assign stamp_late = (stamp_age == 2'd3) ? stamp_ns[18:3] : stamp_before;

endmodule
