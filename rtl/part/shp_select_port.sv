// ============================================================================
// shp_select_port.sv
// Candidate store and selection tree of one port
// ============================================================================

module shp_select_port
  import shp_pkg::*;
#(
  parameter int ENTRIES = (CANDIDATES < CLASSES) ? CANDIDATES : CLASSES
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               time_step,
  input  logic                               busy_move,

  // Arrival
  input  logic                               arrival_valid,
  input  logic [STREAM_BITS-1:0]             arrival_stream,
  input  logic [LENGTH_BITS-1:0]             arrival_length,
  input  logic [TAG_BITS-1:0]                arrival_tag,
  output logic                               port_full,
  output logic [SLOT_BITS-1:0]               free_slot,

  // Class answer
  input  logic                               answer_valid,
  input  logic [SLOT_BITS-1:0]               answer_slot,
  input  logic [CLASS_BITS-1:0]              answer_class,
  input  logic [CLASSES*LENGTH_BITS-1:0]     max_length,
  output logic                               drop_length,
  output logic [1:0]                         drop_burst,

  // Level broadcast
  input  logic                               level_valid,
  input  logic [STREAM_BITS-1:0]             level_stream,
  input  logic [LENGTH_BITS-1:0]             level_octets,
  input  logic [9:0]                         level_burst,
  input  logic                               level_debit,

  // Window judgements
  input  logic [SLOT_BITS-1:0]               refresh_pointer,
  output logic                               refresh_ready,
  output logic [CLASS_BITS-1:0]              refresh_class,
  output logic [LENGTH_BITS-1:0]             judged_length,
  input  logic                               refresh_valid,
  input  logic [SLOT_BITS-1:0]               refresh_slot,
  input  logic                               refresh_fits,
  input  logic                               refresh_fits_done,
  input  logic                               refresh_spare,
  input  logic                               port_event,

  // Eligibility terms
  input  logic [CLASSES-1:0]                 class_ok,
  input  logic [CLASSES-1:0]                 window_open,
  input  logic                               port_room,
  input  logic                               port_enable,

  // Tree
  input  logic [ENTRIES-1:0]                 entry_valid,
  input  logic [ENTRIES*CLASS_BITS-1:0]      entry_class,
  input  logic [ENTRIES*ENTRIES-1:0]         entry_ahead,
  input  logic                               done_kill,
  input  logic                               commit,
  output logic                               result_valid,
  output logic [STREAM_BITS-1:0]             result_stream,
  output logic [LENGTH_BITS-1:0]             result_length,
  output logic [TAG_BITS-1:0]                result_tag,
  output logic [CLASS_BITS-1:0]              result_class,
  output logic                               result_discard,
  output logic                               result_last,

  // Status
  output logic [CANDIDATES-1:0]              slot_valid,
  output logic [CANDIDATES-1:0]              slot_head,
  output logic [CANDIDATES*STREAM_BITS-1:0]  slot_streams,
  output logic [CLASSES-1:0]                 class_present,
  output logic [3:0]                         candidates
);

  localparam int C = CANDIDATES;

  // ==========================================================================
  // Slot fields
  // ==========================================================================

  logic [STREAM_BITS-1:0] slot_stream   [C];
  logic [LENGTH_BITS-1:0] slot_length   [C];
  logic [TAG_BITS-1:0]    slot_tag      [C];
  logic [CLASS_BITS-1:0]  slot_class    [C];
  logic [C-1:0]           slot_known;
  logic [C-1:0]           slot_discard;
  logic [C-1:0]           slot_bucket_ok;
  logic [C-1:0]           slot_debit_wait;
  logic [C-1:0]           slot_fresh;
  logic [C-1:0]           slot_assumed;
  logic [C-1:0]           slot_fits;
  logic [C-1:0]           slot_fits_done;
  logic [C-1:0]           slot_spare;
  logic [C-1:0]           slot_written;

  logic                   same_stream   [C][C];
  logic                   older         [C][C];

  logic [C-1:0]           eligible;
  logic [C-1:0]           eligible_staged;
  logic [ENTRIES-1:0]     best_entries;
  logic [C-1:0]           winner;

  logic                   arrival_write;
  logic [C-1:0]           arrival_hit;
  logic [C-1:0]           arrival_match;
  logic [C-1:0]           answer_hit;
  logic [C-1:0]           level_hit;
  logic [C-1:0]           head_hit;
  logic [LENGTH_BITS-1:0] head_length;
  logic                   head_covered;
  logic                   head_short;
  logic [C-1:0]           burst_hit;
  logic [C-1:0]           commit_hit;
  logic                   commit_frame;
  logic                   kill;
  logic                   arrival_debit;
  logic                   answer_discard;
  logic                   answer_long;
  logic                   answer_short;
  logic [LENGTH_BITS-1:0] answer_length;
  logic [TAG_BITS-1:0]    answer_tag;
  logic [LENGTH_BITS-1:0] answer_max;

  // Selections under way are dropped at a time step, because their
  // judgements may compare times from both sides of the step.
  assign kill         = commit | done_kill | time_step;
  assign commit_frame = commit & ~result_discard;

  // ==========================================================================
  // Free slot
  // ==========================================================================

  always_comb begin
    free_slot = '0;
    for (int s = C - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  assign port_full     = &slot_valid;
  assign arrival_write = arrival_valid & ~port_full;

  for (genvar s = 0; s < C; s++) begin : g_hits
    assign arrival_hit[s]   = arrival_write & (free_slot == SLOT_BITS'(s));
    assign arrival_match[s] = (slot_stream[s] == arrival_stream);
    assign answer_hit[s]    = answer_valid & (answer_slot == SLOT_BITS'(s));
    assign level_hit[s]     = level_valid & slot_valid[s] & (slot_stream[s] == level_stream);
    assign head_hit[s]      = level_hit[s] & slot_head[s];
    assign commit_hit[s]    = commit & winner[s];
  end

  // A descriptor that arrives with a frame commit of its own stream waits for
  // that debit as well, because its bucket read may precede the write-back.
  assign arrival_debit = commit_frame & |(arrival_match & winner & slot_valid);

  // ==========================================================================
  // Bucket level
  // ==========================================================================

  // Only the head of a stream is judged against its bucket. A slot that
  // becomes head waits for the next broadcast of its stream: the write-back
  // of the debit that made it head, or else the sweep.
  always_comb begin
    head_length = '0;
    for (int s = 0; s < C; s++) begin
      head_length = head_length | ({LENGTH_BITS{head_hit[s]}} & slot_length[s]);
    end
  end

  assign head_covered = (level_octets >= head_length);

  // ==========================================================================
  // Burst below the frame
  // ==========================================================================

  // A head whose frame is longer than 16 x burst can never pass its bucket,
  // so it becomes a discard. A slot committed in this cycle keeps its frame
  // grant, and the slot is not counted.
  assign head_short = (head_length > {level_burst, 4'b0000});

  for (genvar s = 0; s < C; s++) begin : g_burst
    assign burst_hit[s] = head_hit[s] & head_short & slot_known[s] & ~slot_discard[s] & ~commit_hit[s];
  end

  // ==========================================================================
  // Class answer
  // ==========================================================================

  always_comb begin
    answer_length = '0;
    answer_tag    = '0;
    for (int s = 0; s < C; s++) begin
      if (answer_slot == SLOT_BITS'(s)) begin
        answer_length = slot_length[s];
        answer_tag    = slot_tag[s];
      end
    end
  end

  // The length rule comes first and is counted alone.
  assign answer_max     = max_length[answer_class*LENGTH_BITS +: LENGTH_BITS];
  assign answer_long    = (answer_tag == DISCARD_TAG) | (answer_length > answer_max);
  assign answer_short   = ~answer_long & (answer_length > {level_burst, 4'b0000});
  assign answer_discard = answer_long | answer_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_length <= 1'b0;
      drop_burst  <= '0;
    end else begin
      drop_length <= answer_valid & answer_long;
      drop_burst  <= 2'(answer_valid & answer_short) + 2'(|burst_hit);
    end
  end

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  // Clock gates are held open during reset, so that a simulation that starts
  // with the reset already low still loads every reset value.
  for (genvar s = 0; s < C; s++) begin : g_slot
    logic [C-1:0]           same_row;
    logic                   payload_clk;
    logic [STREAM_BITS-1:0] stream;
    logic [LENGTH_BITS-1:0] length;
    logic [TAG_BITS-1:0]    tag;

    for (genvar t = 0; t < C; t++) begin : g_same_row
      assign same_row[t] = same_stream[s][t];
    end

    // Descriptor fields are written at arrival only
    shp_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (~rst_n | arrival_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk or negedge rst_n) begin
      if (!rst_n) begin
        stream <= '0;
        length <= '0;
        tag    <= '0;
      end else begin
        stream <= arrival_stream;
        length <= arrival_length;
        tag    <= arrival_tag;
      end
    end

    assign slot_stream[s] = stream;
    assign slot_length[s] = length;
    assign slot_tag[s]    = tag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[s]      <= 1'b0;
        slot_class[s]      <= '0;
        slot_known[s]      <= 1'b0;
        slot_discard[s]    <= 1'b0;
        slot_bucket_ok[s]  <= 1'b0;
        slot_debit_wait[s] <= 1'b0;
      end else if (arrival_hit[s]) begin
        slot_valid[s]      <= 1'b1;
        slot_known[s]      <= 1'b0;
        slot_discard[s]    <= 1'b0;
        slot_bucket_ok[s]  <= 1'b0;
        slot_debit_wait[s] <= arrival_debit;
      end else begin
        if (commit_hit[s]) begin
          slot_valid[s] <= 1'b0;
        end

        if (answer_hit[s]) begin
          slot_known[s]   <= 1'b1;
          slot_class[s]   <= answer_class;
          slot_discard[s] <= answer_discard;
        end else if (burst_hit[s]) begin
          slot_discard[s] <= 1'b1;
        end

        if (head_hit[s]) begin
          slot_bucket_ok[s] <= head_covered;
        end

        if (commit_frame && |(winner & same_row)) begin
          slot_debit_wait[s] <= 1'b1;
        end else if (level_hit[s] && level_debit) begin
          slot_debit_wait[s] <= 1'b0;
        end
      end
    end

    assign slot_streams[s*STREAM_BITS +: STREAM_BITS] = slot_stream[s];
  end

  // ==========================================================================
  // Window judgements
  // ==========================================================================

  logic [C-1:0] refresh_hit;

  always_comb begin
    refresh_ready = 1'b0;
    refresh_class = '0;
    judged_length = '0;
    for (int s = 0; s < C; s++) begin
      if (refresh_pointer == SLOT_BITS'(s)) begin
        refresh_ready = slot_valid[s] & slot_known[s];
        refresh_class = slot_class[s];
      end
      if (refresh_slot == SLOT_BITS'(s)) begin
        judged_length = slot_length[s];
      end
    end
  end

  // A judgement is fresh when it was taken after the last change of the port
  // state. At a done, a fresh judgement made for the case of a done becomes
  // the assumed one until the slot is judged again. A move of the busy-until
  // time, also in the cycle of a done, drops the judgement for the present
  // case, and keeps the one for the case of a done only when it holds with
  // the largest move to spare. The spare is then used up.
  for (genvar s = 0; s < C; s++) begin : g_judge
    assign refresh_hit[s] = refresh_valid & (refresh_slot == SLOT_BITS'(s)) & ~slot_written[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_written[s]   <= 1'b0;
        slot_fresh[s]     <= 1'b0;
        slot_assumed[s]   <= 1'b0;
        slot_fits[s]      <= 1'b0;
        slot_fits_done[s] <= 1'b0;
        slot_spare[s]     <= 1'b0;
      end else begin
        slot_written[s] <= arrival_hit[s] | answer_hit[s];
        if (arrival_hit[s] || answer_hit[s] || time_step) begin
          slot_fresh[s]   <= 1'b0;
          slot_assumed[s] <= 1'b0;
        end else if (done_kill) begin
          slot_fresh[s]   <= 1'b0;
          slot_assumed[s] <= slot_fresh[s];
          if (busy_move) begin
            slot_fits_done[s] <= slot_fits_done[s] & slot_spare[s];
            slot_spare[s]     <= 1'b0;
          end
        end else if (port_event) begin
          slot_fresh[s]   <= 1'b0;
          slot_assumed[s] <= 1'b0;
        end else if (busy_move) begin
          slot_fits[s]      <= 1'b0;
          slot_fits_done[s] <= slot_fits_done[s] & slot_spare[s];
          slot_spare[s]     <= 1'b0;
        end else if (refresh_hit[s]) begin
          slot_fresh[s]     <= 1'b1;
          slot_assumed[s]   <= 1'b0;
          slot_fits[s]      <= refresh_fits;
          slot_fits_done[s] <= refresh_fits_done;
          slot_spare[s]     <= refresh_spare;
        end
      end
    end
  end

  // ==========================================================================
  // Stream and age matrices
  // ==========================================================================

  // One flop per pair of slots. A new descriptor is younger than every slot.
  for (genvar i = 0; i < C; i++) begin : g_row
    for (genvar j = 0; j < C; j++) begin : g_column
      if (i < j) begin : g_pair
        logic same_bit;
        logic older_bit;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            same_bit  <= 1'b0;
            older_bit <= 1'b0;
          end else if (arrival_hit[i]) begin
            same_bit  <= arrival_match[j];
            older_bit <= 1'b0;
          end else if (arrival_hit[j]) begin
            same_bit  <= arrival_match[i];
            older_bit <= 1'b1;
          end
        end

        assign same_stream[i][j] = same_bit;
        assign same_stream[j][i] = same_bit;
        assign older[i][j]       = older_bit;
        assign older[j][i]       = ~older_bit;
      end else if (i == j) begin : g_diagonal
        assign same_stream[i][j] = 1'b0;
        assign older[i][j]       = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stream heads, classes present and count
  // ==========================================================================

  logic [C-1:0]       head_now;
  logic [CLASSES-1:0] present_now;
  logic [3:0]         count_now;

  always_comb begin
    for (int j = 0; j < C; j++) begin
      head_now[j] = slot_valid[j];
      for (int i = 0; i < C; i++) begin
        if (slot_valid[i] && same_stream[i][j] && older[i][j]) begin
          head_now[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    present_now = '0;
    for (int s = 0; s < C; s++) begin
      if (slot_valid[s] && slot_known[s]) begin
        present_now[slot_class[s]] = 1'b1;
      end
    end
  end

  always_comb begin
    count_now = '0;
    for (int s = 0; s < C; s++) begin
      count_now = count_now + {3'd0, slot_valid[s]};
    end
  end

  // The classes present leave unregistered, because the partition registers
  // them once more as the credit unit's active classes.
  assign class_present = present_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_head  <= '0;
      candidates <= '0;
    end else begin
      slot_head  <= head_now;
      candidates <= count_now;
    end
  end

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  logic [C-1:0] frame_ok;
  logic [C-1:0] discard_ok;
  logic [C-1:0] fits;

  // In the cycle of a done the judgements for the case of that done apply.
  for (genvar s = 0; s < C; s++) begin : g_eligible
    logic [CLASS_BITS-1:0] c;
    logic                  judged;

    assign c = slot_class[s];

    always_comb begin
      if (done_kill) begin
        judged = slot_fresh[s] & slot_fits_done[s];
      end else if (slot_fresh[s]) begin
        judged = slot_fits[s];
      end else begin
        judged = slot_assumed[s] & slot_fits_done[s];
      end
    end

    assign fits[s] = window_open[c] | judged;

    assign frame_ok[s] = slot_valid[s] & slot_known[s] & ~slot_discard[s] & slot_head[s]
                       & slot_bucket_ok[s] & ~slot_debit_wait[s] & class_ok[c] & fits[s]
                       & port_room;

    assign discard_ok[s] = slot_valid[s] & slot_known[s] & slot_discard[s] & slot_head[s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else if (!port_enable || commit || time_step) begin
      eligible <= '0;
    end else begin
      eligible <= frame_ok | discard_ok;
    end
  end

  // ==========================================================================
  // Tree stage 1: classes of largest deficit
  // ==========================================================================

  // Every known slot's class holds one deficit entry, and the order bits of
  // the entries stand for those of their classes.
  logic [ENTRIES-1:0] slot_entry [C];
  logic [ENTRIES-1:0] entry_eligible;
  logic [ENTRIES-1:0] best_now;

  for (genvar s = 0; s < C; s++) begin : g_slot_entry
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign slot_entry[s][e] = entry_valid[e] & (slot_class[s] == entry_class[e*CLASS_BITS +: CLASS_BITS]);
    end
  end

  always_comb begin
    entry_eligible = '0;
    for (int s = 0; s < C; s++) begin
      if (eligible[s]) begin
        entry_eligible = entry_eligible | slot_entry[s];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      best_now[e] = entry_eligible[e];
      for (int f = 0; f < ENTRIES; f++) begin
        if (entry_eligible[f] && !entry_ahead[e*ENTRIES+f]) begin
          best_now[e] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_staged <= '0;
      best_entries    <= '0;
    end else if (kill) begin
      eligible_staged <= '0;
      best_entries    <= '0;
    end else begin
      eligible_staged <= eligible;
      best_entries    <= best_now;
    end
  end

  // ==========================================================================
  // Tree stage 2: oldest candidate of those classes
  // ==========================================================================

  logic [C-1:0] contender;
  logic [C-1:0] oldest;

  for (genvar s = 0; s < C; s++) begin : g_contender
    assign contender[s] = eligible_staged[s] & (|(best_entries & slot_entry[s]));
  end

  always_comb begin
    for (int j = 0; j < C; j++) begin
      oldest[j] = contender[j];
      for (int i = 0; i < C; i++) begin
        if (contender[i] && older[i][j]) begin
          oldest[j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner       <= '0;
      result_valid <= 1'b0;
    end else if (kill) begin
      winner       <= '0;
      result_valid <= 1'b0;
    end else begin
      winner       <= oldest;
      result_valid <= |contender;
    end
  end

  // ==========================================================================
  // Result fields
  // ==========================================================================

  // The committed slot is the last of its class when no other slot holds it.
  logic [CLASSES-1:0] others_present;

  always_comb begin
    others_present = '0;
    for (int s = 0; s < C; s++) begin
      if (slot_valid[s] && slot_known[s] && !winner[s]) begin
        others_present[slot_class[s]] = 1'b1;
      end
    end
  end

  assign result_last = ~others_present[result_class];

  always_comb begin
    result_stream  = '0;
    result_length  = '0;
    result_tag     = '0;
    result_class   = '0;
    result_discard = 1'b0;
    for (int s = 0; s < C; s++) begin
      result_stream  = result_stream  | ({STREAM_BITS{winner[s]}} & slot_stream[s]);
      result_length  = result_length  | ({LENGTH_BITS{winner[s]}} & slot_length[s]);
      result_tag     = result_tag     | ({TAG_BITS{winner[s]}}    & slot_tag[s]);
      result_class   = result_class   | ({CLASS_BITS{winner[s]}}  & slot_class[s]);
      result_discard = result_discard | (winner[s] & slot_discard[s]);
    end
  end

endmodule
