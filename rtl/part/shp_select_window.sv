// ============================================================================
// shp_select_window.sv
// Outstanding frames and window check of one port
// ============================================================================

module shp_select_window
  import shp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Time and port state
  input  logic [31:0]                    time_now,
  input  logic [31:0]                    busy_until,
  input  logic                           busy_past,
  input  logic [15:0]                    grant_lead,
  input  logic                           port_event,

  // Gate engine
  input  logic [CLASSES-1:0]             gate_open,
  input  logic [CLASSES-1:0]             close_never,
  input  logic [CLASSES*32-1:0]          close_time,

  // Slot under refresh
  input  logic                           refresh_ready,
  input  logic [CLASS_BITS-1:0]          refresh_class,
  input  logic [LENGTH_BITS-1:0]         judged_length,
  output logic                           refresh_valid,
  output logic                           refresh_fits,
  output logic                           refresh_fits_done,
  output logic                           refresh_spare,

  // Done and commit events
  input  logic                           done_valid,
  input  logic                           commit_frame,
  input  logic [CLASS_BITS-1:0]          commit_class,
  input  logic [LENGTH_BITS-1:0]         commit_length,
  output logic                           done_accepted,
  output logic                           done_spurious,
  output logic [17:0]                    next_wire_time,
  output logic                           port_room,

  // Status
  output logic [1:0]                     outstanding,
  output logic [CLASSES-1:0]             outstanding_classes,
  output logic [CLASS_BITS-1:0]          oldest_class
);

  // Each slot is judged once in every CANDIDATES cycles. The time term is
  // judged against time_ns plus a margin for the time that passes until the
  // judgement is next renewed, 8 ns per cycle plus LAG_MARGIN for the lag of
  // time_ns behind the time of day. A judgement made for the case of a done
  // can be used until its slot has been judged again after that done.
  //
  // The busy term takes LAG_MARGIN as well. A busy-until time is counted
  // from time_ns, at a done or at a grant to an idle wire, while the MAC
  // starts the frame on the time of day. MOVE_MARGIN covers the busy-until
  // moves below 4 ns, which leave the judgements in place.
  //
  // A larger move keeps only the judgement for the case of a done, and only
  // when it holds with MOVE_SPARE to spare, the largest move of a normal
  // update (1,024 ns less the nominal 32 ns). The done-to-grant loop of a
  // frame with that much room then runs on through the move.
  localparam int LAG_MARGIN  = 100;
  localparam int MOVE_MARGIN = 32;
  localparam int MOVE_SPARE  = 992;
  localparam int NOW_MARGIN  = 8 * (CANDIDATES + 5) + LAG_MARGIN;
  localparam int DONE_MARGIN = 8 * (2 * CANDIDATES + 7) + LAG_MARGIN;

  // ==========================================================================
  // Outstanding frames
  // ==========================================================================

  logic [CLASS_BITS-1:0] head_class;
  logic [CLASS_BITS-1:0] tail_class;
  logic [14:0]           tail_wire;
  logic [14:0]           commit_wire;

  // Frame length plus 20 octets of preamble and gap
  assign commit_wire = {1'b0, commit_length} + 15'd20;

  assign done_accepted = done_valid & (outstanding != 2'd0);
  assign done_spurious = done_valid & (outstanding == 2'd0);
  assign port_room     = (outstanding != 2'd2) | done_accepted;

  // Wire time of the frame behind the one that a done retires
  assign next_wire_time = (outstanding == 2'd2) ? {tail_wire, 3'b000} : 18'd0;

  // Clock gates are held open during reset, so that a simulation that starts
  // with the reset already low still loads every reset value.
  logic tail_load;
  logic tail_clk;

  // The second entry takes a commit behind an outstanding frame. Only its
  // wire time is ever read, at a done of the first.
  assign tail_load = ~done_accepted & commit_frame & (outstanding != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
      head_class  <= '0;
    end else if (done_accepted) begin
      outstanding <= outstanding - 2'd1;
      head_class  <= tail_class;
    end else if (commit_frame) begin
      outstanding <= outstanding + 2'd1;
      if (outstanding == 2'd0) begin
        head_class <= commit_class;
      end
    end
  end

  shp_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (~rst_n | tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_class <= '0;
      tail_wire  <= '0;
    end else begin
      tail_class <= commit_class;
      tail_wire  <= commit_wire;
    end
  end

  assign oldest_class = head_class;

  always_comb begin
    outstanding_classes = '0;
    if (outstanding != 2'd0) begin
      outstanding_classes[head_class] = 1'b1;
    end
    if (outstanding == 2'd2) begin
      outstanding_classes[tail_class] = 1'b1;
    end
  end

  // ==========================================================================
  // Required room per case
  // ==========================================================================

  // Room needed beyond the frame's own 8 x length: 160 ns of overhead, the
  // lead or the frame ahead, and the margin.
  logic [17:0] done_start;

  assign done_start = ({2'd0, grant_lead} >= next_wire_time) ? {2'd0, grant_lead} : next_wire_time;

  // ==========================================================================
  // Refresh stage 1: class
  // ==========================================================================

  logic                  stage_valid;
  logic [CLASS_BITS-1:0] stage_class;

  // The gate state and close time are read in stage 2, from the gate engine's
  // own registers. The frame length is taken from the slot in stage 2. A slot
  // written in stage 1 was free there, and its judgement is not valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_class <= '0;
    end else begin
      stage_valid <= refresh_ready;
      stage_class <= refresh_class;
    end
  end

  // ==========================================================================
  // Refresh stage 2: judgement
  // ==========================================================================

  logic        stage_usable;
  logic [31:0] stage_close;
  logic [31:0] room_time;
  logic [31:0] room_busy;
  logic [17:0] frame_time;
  logic [17:0] need_busy;
  logic [17:0] need_lead;
  logic [18:0] need_done;
  logic [19:0] rest_done;
  logic        event_last;

  // A closed gate or one that never closes gives no usable close time, so
  // the slot is judged not to fit until its next refresh.
  assign stage_usable = gate_open[stage_class] & ~close_never[stage_class];
  assign stage_close  = close_time[stage_class*32 +: 32];

  // Rooms are differences modulo 2^32 ns, negative when the close has passed
  assign room_time  = stage_close - time_now;
  assign room_busy  = stage_close - busy_until;
  assign frame_time = {1'b0, judged_length, 3'b000};
  assign need_busy  = frame_time + 18'(160 + LAG_MARGIN + MOVE_MARGIN);
  assign need_lead  = frame_time + {2'd0, grant_lead} + 18'(160 + NOW_MARGIN);
  assign need_done  = {1'b0, frame_time} + {1'b0, done_start} + 19'(160 + DONE_MARGIN);

  function automatic logic covers(input logic [31:0] room, input logic [17:0] need);
    return ~room[31] & ((|room[30:18]) | (room[17:0] >= need));
  endfunction

  // A busy-until time long past may have wrapped, and the lead term rules.
  assign refresh_fits = stage_usable & covers(room_time, need_lead) & (busy_past | covers(room_busy, need_busy));

  // Two frames of 16,383 octets with the overhead need up to 262,668 ns,
  // beyond 18 bits, so the judgement for a done takes a 19-bit need. Its
  // rest also gives the spare: MOVE_SPARE is 31 x 32, so a rest below
  // 1,024 ns holds it when bits 9:5 are all set, and a room of 2^19 ns or
  // more covers every need with the spare.
  assign rest_done = {1'b0, room_time[18:0]} - {1'b0, need_done};

  assign refresh_fits_done = stage_usable & ~room_time[31] & ((|room_time[30:19]) | ~rest_done[19]);
  assign refresh_spare     = (|room_time[30:19]) | (|rest_done[18:10]) | (&rest_done[9:5]);

  // A judgement taken across a change of the port state is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_last <= 1'b0;
    end else begin
      event_last <= port_event;
    end
  end

  assign refresh_valid = stage_valid & ~event_last;

endmodule
