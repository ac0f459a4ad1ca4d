// ============================================================================
// shp_select.sv
// Selection tree and grant register of four ports
// ============================================================================

module shp_select
  import shp_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       active,

  // Partition input registers
  input  logic [31:0]                                time_now,
  input  logic                                       time_step,
  input  logic                                       busy_move,
  input  logic [31:0]                                move_ns,
  input  logic                                       desc_valid,
  input  logic [PART_DESC_BITS-1:0]                  desc_data,
  input  logic                                       done_valid,
  input  logic [LOCAL_PORT_BITS-1:0]                 done_port,
  input  logic                                       grant_ready_held,

  // Grant output register
  output logic                                       grant_valid,
  output logic [PART_GRANT_BITS-1:0]                 grant_data,

  // Configuration
  input  logic [LOCAL_PORTS-1:0]                     gate_enable,
  input  logic [LOCAL_PORTS*16-1:0]                  grant_lead,
  input  logic [LOCAL_PORTS-1:0]                     lead_changed,
  input  logic [LOCAL_PORTS*CLASSES*LENGTH_BITS-1:0] max_length,
  input  logic [LOCAL_PORTS*CLASSES*16-1:0]          quantum,

  // Bucket units, bank b serves ports 2b and 2b+1
  output logic [1:0]                                 arrival_valid,
  output logic [LOCAL_PORT_BITS-1:0]                 arrival_port,
  output logic [STREAM_BITS-1:0]                     arrival_stream,
  output logic [SLOT_BITS-1:0]                       arrival_slot,
  output logic [1:0]                                 debit_valid,
  output logic [LOCAL_PORT_BITS-1:0]                 debit_port,
  output logic [STREAM_BITS-1:0]                     debit_stream,
  output logic [LENGTH_BITS-1:0]                     debit_length,
  input  logic [1:0]                                 class_valid,
  input  logic [2*LOCAL_PORT_BITS-1:0]               class_port,
  input  logic [2*SLOT_BITS-1:0]                     class_slot,
  input  logic [2*CLASS_BITS-1:0]                    class_value,
  input  logic [1:0]                                 level_valid,
  input  logic [2*LOCAL_PORT_BITS-1:0]               level_port,
  input  logic [2*STREAM_BITS-1:0]                   level_stream,
  input  logic [2*LENGTH_BITS-1:0]                   level_octets,
  input  logic [2*10-1:0]                            level_burst,
  input  logic [1:0]                                 level_debit,
  output logic [LOCAL_PORTS*CANDIDATES-1:0]          slot_valid,
  output logic [LOCAL_PORTS*CANDIDATES-1:0]          slot_head,
  output logic [LOCAL_PORTS*CANDIDATES*STREAM_BITS-1:0] slot_stream,

  // Credit unit
  output logic                                       charge_valid,
  output logic [LOCAL_PORT_BITS-1:0]                 charge_port,
  output logic [CLASS_BITS-1:0]                      charge_class,
  output logic [LENGTH_BITS-1:0]                     charge_length,
  output logic                                       retire_valid,
  output logic [LOCAL_PORT_BITS-1:0]                 retire_port,
  output logic [CLASS_BITS-1:0]                      retire_class,
  output logic [LOCAL_PORTS*CLASSES-1:0]             class_active,
  input  logic [LOCAL_PORTS*CLASSES-1:0]             credit_ok,
  input  logic [LOCAL_PORTS*CLASSES-1:0]             class_busy,

  // Gate engine
  input  logic [LOCAL_PORTS*CLASSES-1:0]             gate_open,
  input  logic [LOCAL_PORTS*CLASSES-1:0]             close_never,
  input  logic [LOCAL_PORTS*CLASSES*32-1:0]          close_time,

  // Counters and status
  output logic [LOCAL_PORTS-1:0]                     drop_full,
  output logic [LOCAL_PORTS-1:0]                     drop_length,
  output logic [LOCAL_PORTS*2-1:0]                   drop_burst,
  output logic [LOCAL_PORTS-1:0]                     spurious_done,
  output logic [LOCAL_PORTS*2-1:0]                   port_outstanding,
  output logic [LOCAL_PORTS*4-1:0]                   port_candidates,
  output logic [LOCAL_PORTS*32-1:0]                  port_busy_until
);

  localparam int C              = CANDIDATES;
  localparam int PORT_SLOT_BITS = $clog2(C);
  localparam int ENTRIES        = (C < CLASSES) ? C : CLASSES;

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  logic [LOCAL_PORT_BITS-1:0] desc_port;
  logic [STREAM_BITS-1:0]     desc_stream;
  logic [LENGTH_BITS-1:0]     desc_length;
  logic [TAG_BITS-1:0]        desc_tag;
  logic                       desc_take;

  assign desc_port   = desc_data[25:24];
  assign desc_stream = desc_data[23:17];
  assign desc_length = desc_data[16:3];
  assign desc_tag    = desc_data[2:0];
  assign desc_take   = desc_valid & active;

  // ==========================================================================
  // Bucket answers
  // ==========================================================================

  logic [1:0]                 answer_valid;
  logic [LOCAL_PORT_BITS-1:0] answer_port      [2];
  logic [PORT_SLOT_BITS-1:0]  answer_slot      [2];
  logic [CLASS_BITS-1:0]      answer_class     [2];
  logic [1:0]                 broadcast_valid;
  logic [LOCAL_PORT_BITS-1:0] broadcast_port   [2];
  logic [STREAM_BITS-1:0]     broadcast_stream [2];
  logic [LENGTH_BITS-1:0]     broadcast_octets [2];
  logic [9:0]                 broadcast_burst  [2];
  logic [1:0]                 broadcast_debit;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        answer_valid[b]     <= 1'b0;
        answer_port[b]      <= '0;
        answer_slot[b]      <= '0;
        answer_class[b]     <= '0;
        broadcast_valid[b]  <= 1'b0;
        broadcast_port[b]   <= '0;
        broadcast_stream[b] <= '0;
        broadcast_octets[b] <= '0;
        broadcast_burst[b]  <= '0;
        broadcast_debit[b]  <= 1'b0;
      end else begin
        answer_valid[b]     <= class_valid[b];
        answer_port[b]      <= class_port[b*LOCAL_PORT_BITS +: LOCAL_PORT_BITS];
        answer_slot[b]      <= class_slot[b*SLOT_BITS +: PORT_SLOT_BITS];
        answer_class[b]     <= class_value[b*CLASS_BITS +: CLASS_BITS];
        broadcast_valid[b]  <= level_valid[b];
        broadcast_port[b]   <= level_port[b*LOCAL_PORT_BITS +: LOCAL_PORT_BITS];
        broadcast_stream[b] <= level_stream[b*STREAM_BITS +: STREAM_BITS];
        broadcast_octets[b] <= level_octets[b*LENGTH_BITS +: LENGTH_BITS];
        broadcast_burst[b]  <= level_burst[b*10 +: 10];
        broadcast_debit[b]  <= level_debit[b];
      end
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [LOCAL_PORTS-1:0]                 port_full;
  logic [SLOT_BITS-1:0]                   free_slot      [LOCAL_PORTS];
  logic [LOCAL_PORTS-1:0]                 done_accepted;
  logic [LOCAL_PORTS-1:0]                 done_spurious;
  logic [17:0]                            next_wire_time [LOCAL_PORTS];
  logic [LOCAL_PORTS-1:0]                 result_valid;
  logic [STREAM_BITS-1:0]                 result_stream  [LOCAL_PORTS];
  logic [LENGTH_BITS-1:0]                 result_length  [LOCAL_PORTS];
  logic [TAG_BITS-1:0]                    result_tag     [LOCAL_PORTS];
  logic [CLASS_BITS-1:0]                  result_class   [LOCAL_PORTS];
  logic [LOCAL_PORTS-1:0]                 result_discard;
  logic [LOCAL_PORTS-1:0]                 result_last;
  logic [LOCAL_PORTS-1:0]                 commit;
  logic [LOCAL_PORTS-1:0]                 commit_frame;
  logic [LOCAL_PORTS*CLASSES-1:0]         class_present;
  logic [CLASSES-1:0]                     outstanding_classes [LOCAL_PORTS];
  logic [CLASS_BITS-1:0]                  oldest_class   [LOCAL_PORTS];
  logic [LOCAL_PORTS-1:0]                 port_answer;
  logic [LOCAL_PORTS*CLASS_BITS-1:0]      port_answer_class;
  logic [LOCAL_PORTS*ENTRIES-1:0]         entry_valid;
  logic [LOCAL_PORTS*ENTRIES*CLASS_BITS-1:0] entry_class;
  logic [LOCAL_PORTS*ENTRIES*ENTRIES-1:0] entry_ahead;
  logic [LOCAL_PORTS-1:0]                 deficit_busy;
  logic [LOCAL_PORTS-1:0]                 busy_write;
  logic [LOCAL_PORTS-1:0]                 busy_past;
  logic [31:0]                            busy_until     [LOCAL_PORTS];
  logic [LOCAL_PORTS-1:0]                 port_change;
  logic [LOCAL_PORTS-1:0]                 port_event;
  logic                                   judged_move;
  logic [PORT_SLOT_BITS-1:0]              refresh_pointer;
  logic [PORT_SLOT_BITS-1:0]              judged_pointer;

  // One slot of each port is judged per cycle, in turn, and its judgement
  // comes one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_pointer <= '0;
      judged_pointer  <= '0;
    end else begin
      judged_pointer <= refresh_pointer;
      if (refresh_pointer == PORT_SLOT_BITS'(C - 1)) begin
        refresh_pointer <= '0;
      end else begin
        refresh_pointer <= refresh_pointer + PORT_SLOT_BITS'(1);
      end
    end
  end

  // A move below 4 ns keeps the window judgements. A judgement lives at most
  // 2 * CANDIDATES + 7 cycles, so it sees at most eight such moves, which the
  // busy term's 32 ns allowance covers. A servo's rate corrections then never
  // drop the judgements that the done-to-grant loop relies on. A larger move
  // keeps only the judgements that hold with the largest move to spare.
  assign judged_move = busy_move & (|move_ns[31:2]);

  for (genvar q = 0; q < LOCAL_PORTS; q++) begin : g_port
    localparam int BANK = q / 2;

    logic [CLASSES-1:0]     class_ok;
    logic [CLASSES-1:0]     window_open;
    logic                   port_room;
    logic                   arrival_here;
    logic                   answer_here;
    logic                   broadcast_here;
    logic                   done_here;
    logic                   refresh_ready;
    logic [CLASS_BITS-1:0]  refresh_class;
    logic [LENGTH_BITS-1:0] judged_length;
    logic                   refresh_valid;
    logic                   refresh_fits;
    logic                   refresh_fits_done;
    logic                   refresh_spare;

    assign arrival_here   = desc_take & (desc_port == LOCAL_PORT_BITS'(q));
    assign answer_here    = answer_valid[BANK] & (answer_port[BANK] == LOCAL_PORT_BITS'(q));
    assign broadcast_here = broadcast_valid[BANK] & (broadcast_port[BANK] == LOCAL_PORT_BITS'(q));
    assign done_here      = done_valid & active & (done_port == LOCAL_PORT_BITS'(q));

    assign port_answer[q]                                 = answer_here;
    assign port_answer_class[q*CLASS_BITS +: CLASS_BITS] = answer_class[BANK];

    // A port with GATE_ENABLE 0 has every gate open and no window check.
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      localparam int K = q * CLASSES + c;

      assign class_ok[c]    = credit_ok[K] & ~class_busy[K] & (gate_open[K] | ~gate_enable[q]);
      assign window_open[c] = close_never[K] | ~gate_enable[q];
    end

    assign port_change[q] = busy_write[q] | commit_frame[q] | done_accepted[q] | lead_changed[q];
    assign port_event[q]  = port_change[q] | judged_move;

    shp_select_window u_window (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .time_now            (time_now),
      .busy_until          (busy_until[q]),
      .busy_past           (busy_past[q]),
      .grant_lead          (grant_lead[q*16 +: 16]),
      .port_event          (port_event[q]),
      .gate_open           (gate_open[q*CLASSES +: CLASSES]),
      .close_never         (close_never[q*CLASSES +: CLASSES]),
      .close_time          (close_time[q*CLASSES*32 +: CLASSES*32]),
      .refresh_ready       (refresh_ready),
      .refresh_class       (refresh_class),
      .judged_length       (judged_length),
      .refresh_valid       (refresh_valid),
      .refresh_fits        (refresh_fits),
      .refresh_fits_done   (refresh_fits_done),
      .refresh_spare       (refresh_spare),
      .done_valid          (done_here),
      .commit_frame        (commit_frame[q]),
      .commit_class        (result_class[q]),
      .commit_length       (result_length[q]),
      .done_accepted       (done_accepted[q]),
      .done_spurious       (done_spurious[q]),
      .next_wire_time      (next_wire_time[q]),
      .port_room           (port_room),
      .outstanding         (port_outstanding[q*2 +: 2]),
      .outstanding_classes (outstanding_classes[q]),
      .oldest_class        (oldest_class[q])
    );

    shp_select_port #(
      .ENTRIES (ENTRIES)
    ) u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .time_step         (time_step),
      .busy_move         (judged_move),
      .arrival_valid     (arrival_here),
      .arrival_stream    (desc_stream),
      .arrival_length    (desc_length),
      .arrival_tag       (desc_tag),
      .port_full         (port_full[q]),
      .free_slot         (free_slot[q]),
      .answer_valid      (answer_here),
      .answer_slot       (SLOT_BITS'(answer_slot[BANK])),
      .answer_class      (answer_class[BANK]),
      .max_length        (max_length[q*CLASSES*LENGTH_BITS +: CLASSES*LENGTH_BITS]),
      .drop_length       (drop_length[q]),
      .drop_burst        (drop_burst[q*2 +: 2]),
      .level_valid       (broadcast_here),
      .level_stream      (broadcast_stream[BANK]),
      .level_octets      (broadcast_octets[BANK]),
      .level_burst       (broadcast_burst[BANK]),
      .level_debit       (broadcast_debit[BANK]),
      .refresh_pointer   (SLOT_BITS'(refresh_pointer)),
      .refresh_ready     (refresh_ready),
      .refresh_class     (refresh_class),
      .judged_length     (judged_length),
      .refresh_valid     (refresh_valid),
      .refresh_slot      (SLOT_BITS'(judged_pointer)),
      .refresh_fits      (refresh_fits),
      .refresh_fits_done (refresh_fits_done),
      .refresh_spare     (refresh_spare),
      .port_event        (port_change[q]),
      .class_ok          (class_ok),
      .window_open       (window_open),
      .port_room         (port_room),
      .port_enable       (~deficit_busy[q]),
      .entry_valid       (entry_valid[q*ENTRIES +: ENTRIES]),
      .entry_class       (entry_class[q*ENTRIES*CLASS_BITS +: ENTRIES*CLASS_BITS]),
      .entry_ahead       (entry_ahead[q*ENTRIES*ENTRIES +: ENTRIES*ENTRIES]),
      .done_kill         (done_accepted[q]),
      .commit            (commit[q]),
      .result_valid      (result_valid[q]),
      .result_stream     (result_stream[q]),
      .result_length     (result_length[q]),
      .result_tag        (result_tag[q]),
      .result_class      (result_class[q]),
      .result_discard    (result_discard[q]),
      .result_last       (result_last[q]),
      .slot_valid        (slot_valid[q*C +: C]),
      .slot_head         (slot_head[q*C +: C]),
      .slot_streams      (slot_stream[q*C*STREAM_BITS +: C*STREAM_BITS]),
      .class_present     (class_present[q*CLASSES +: CLASSES]),
      .candidates        (port_candidates[q*4 +: 4])
    );

    assign commit_frame[q] = commit[q] & ~result_discard[q];
  end

  // ==========================================================================
  // Port round robin and grant register
  // ==========================================================================

  // grant_ready is registered at the partition input, so a transfer is seen
  // one cycle late. grant_valid is therefore never high in two consecutive
  // cycles, and the grant is offered again if it was not taken.
  logic [LOCAL_PORTS-1:0]     contender;
  logic [LOCAL_PORT_BITS-1:0] pointer;
  logic [LOCAL_PORT_BITS-1:0] pick;
  logic                       pick_valid;
  logic                       grant_full;
  logic                       offered;
  logic                       taken;
  logic                       grant_free;
  logic                       load;
  logic                       load_frame;
  logic                       full_next;

  assign contender = result_valid & ~done_accepted;

  always_comb begin
    pick       = pointer;
    pick_valid = 1'b0;
    for (int k = LOCAL_PORTS - 1; k >= 0; k--) begin
      if (contender[pointer + LOCAL_PORT_BITS'(k)]) begin
        pick       = pointer + LOCAL_PORT_BITS'(k);
        pick_valid = 1'b1;
      end
    end
  end

  assign taken      = grant_ready_held & offered;
  assign grant_free = ~grant_full | taken;
  assign load       = grant_free & pick_valid & active;
  assign load_frame = load & ~result_discard[pick];
  assign full_next  = load | (grant_full & ~taken);

  for (genvar q = 0; q < LOCAL_PORTS; q++) begin : g_commit
    assign commit[q] = load & (pick == LOCAL_PORT_BITS'(q));
  end

  // Clock gates are held open during reset, so that a simulation that starts
  // with the reset already low still loads every reset value.
  logic load_clk;

  shp_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (~rst_n | load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_full  <= 1'b0;
      grant_valid <= 1'b0;
      offered     <= 1'b0;
      pointer     <= '0;
    end else begin
      grant_full  <= full_next;
      grant_valid <= full_next & ~grant_valid;
      offered     <= grant_valid;
      if (load) begin
        pointer <= pick + LOCAL_PORT_BITS'(1);
      end
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_data <= '0;
    end else begin
      grant_data <= {pick, result_stream[pick],
                     result_discard[pick] ? DISCARD_TAG : result_tag[pick],
                     result_class[pick]};
    end
  end

  // ==========================================================================
  // Deficits
  // ==========================================================================

  shp_select_deficit #(
    .ENTRIES (ENTRIES)
  ) u_deficit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .commit_valid  (load),
    .commit_port   (pick),
    .commit_frame  (load_frame),
    .commit_last   (result_last[pick]),
    .commit_class  (result_class[pick]),
    .commit_length (result_length[pick]),
    .answer_valid  (port_answer),
    .answer_class  (port_answer_class),
    .quantum       (quantum),
    .port_busy     (deficit_busy),
    .entry_valid   (entry_valid),
    .entry_class   (entry_class),
    .entry_ahead   (entry_ahead)
  );

  // ==========================================================================
  // Debit and charge
  // ==========================================================================

  // Debit and charge leave with the grant register, and take its port,
  // stream and class fields.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      debit_valid  <= '0;
      charge_valid <= 1'b0;
    end else begin
      debit_valid[0] <= load_frame & ~pick[1];
      debit_valid[1] <= load_frame & pick[1];
      charge_valid   <= load_frame;
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      debit_length <= '0;
    end else begin
      debit_length <= result_length[pick];
    end
  end

  assign debit_port    = grant_data[PART_GRANT_BITS-1 -: LOCAL_PORT_BITS];
  assign debit_stream  = grant_data[TAG_BITS+CLASS_BITS +: STREAM_BITS];
  assign charge_port   = debit_port;
  assign charge_class  = grant_data[CLASS_BITS-1:0];
  assign charge_length = debit_length;

  // ==========================================================================
  // Busy-until time
  // ==========================================================================

  // A frame grant sets max(busy_until, time_ns + GRANT_LEAD) + tx in three
  // steps, one addition or comparison each. A done of the same port on the
  // way sets the time that counts, and cancels the grant's update.
  //
  // busy_move comes STEP_LAG cycles after time_now first holds a stepped
  // time, or one that moved forward by more than 32 ns, and every busy-until
  // time then moves by move_ns. A value that was already taken from the new
  // time is not moved: a done of those cycles, and the lead time of a grant
  // under way. A grant whose start was chosen from a new lead time and an old
  // busy-until is chosen again at the pulse and written one cycle later.
  localparam int STEP_LAG = 2;

  logic                       step1_valid;
  logic [LOCAL_PORT_BITS-1:0] step1_port;
  logic [15:0]                step1_lead;
  logic                       step2_valid;
  logic [LOCAL_PORT_BITS-1:0] step2_port;
  logic [14:0]                step2_wire;
  logic [31:0]                step2_lead_time;
  logic [31:0]                step2_busy;
  logic                       step3_valid;
  logic [LOCAL_PORT_BITS-1:0] step3_port;
  logic [14:0]                step3_wire;
  logic [31:0]                step3_start;
  logic                       step3_again;
  logic                       step3_load;
  logic [31:0]                done_busy;
  logic [31:0]                charge_busy;
  logic                       lead_first;
  logic [LOCAL_PORT_BITS-1:0] past_pointer;
  logic                       past_now;
  logic [31:0]                step_move;
  logic [LOCAL_PORTS-1:0]     past_trusted;

  function automatic logic earlier(input logic [31:0] first, input logic [31:0] second);
    return 1'((first - second) >> 31);
  endfunction

  // Step 1 is the grant register's own cycle, so its port and length are
  // taken from there.
  assign step1_port = debit_port;

  // Only a grant in step 3 at the pulse is chosen again. Grants are at least
  // two cycles apart, so step 2 is then empty and still holds its operands.
  assign step_move   = busy_move ? move_ns : 32'd0;
  assign step3_again = busy_move & step3_valid;
  assign step3_load  = step2_valid | step3_again;

  // Start of the frame, with the busy-until brought to the new time
  assign step2_busy  = busy_until[step2_port] + step_move;
  assign lead_first  = past_trusted[step2_port] | earlier(step2_busy, step2_lead_time);
  assign done_busy   = time_now + {14'd0, next_wire_time[done_port]};
  assign charge_busy = step3_start + {14'd0, step3_wire, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1_valid     <= 1'b0;
      step1_lead      <= '0;
      step2_valid     <= 1'b0;
      step2_port      <= '0;
      step2_wire      <= '0;
      step2_lead_time <= '0;
      step3_valid     <= 1'b0;
      step3_port      <= '0;
      step3_wire      <= '0;
      step3_start     <= '0;
    end else begin
      step1_valid <= load_frame;
      step1_lead  <= grant_lead[pick*16 +: 16];
      step2_valid <= step1_valid & ~done_accepted[step1_port];
      if (step1_valid) begin
        step2_port      <= step1_port;
        step2_wire      <= {1'b0, debit_length} + 15'd20;
        step2_lead_time <= time_now + {16'd0, step1_lead};
      end
      step3_valid <= step3_load & ~done_accepted[step2_port];
      step3_port  <= step2_port;
      step3_wire  <= step2_wire;
      step3_start <= lead_first ? step2_lead_time : step2_busy;
    end
  end

  // A busy-until time that has passed is flagged, one port per cycle, so
  // that it never wraps into the future after the port idles for 2^31 ns.
  // A flag set in the cycles before a move compared an old busy-until with
  // the new time, so it is cleared at the pulse and taken again.
  assign past_now = earlier(busy_until[past_pointer], time_now) & ~busy_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_pointer <= '0;
    end else begin
      past_pointer <= past_pointer + LOCAL_PORT_BITS'(1);
    end
  end

  for (genvar q = 0; q < LOCAL_PORTS; q++) begin : g_busy
    logic                done_write;
    logic                charge_write;
    logic                step_write;
    logic                past_set;
    logic [STEP_LAG-1:0] recent_done;
    logic [STEP_LAG-1:0] recent_past;
    logic                busy_clk;
    logic [31:0]         busy_time;
    logic [31:0]         busy_moved;

    assign done_write    = done_accepted[q];
    assign charge_write  = step3_valid & ~step3_again & (step3_port == LOCAL_PORT_BITS'(q));
    assign busy_write[q] = done_write | charge_write;
    assign step_write    = busy_move & ~(|recent_done);
    assign busy_moved    = busy_time + move_ns;
    assign past_set      = (past_pointer == LOCAL_PORT_BITS'(q)) & past_now & ~busy_past[q] & ~busy_write[q];
    assign past_trusted[q] = busy_past[q] & ~(busy_move & (|recent_past));

    shp_clock_gate u_busy_gate (
      .clk         (clk),
      .enable      (~rst_n | busy_write[q] | step_write),
      .test_enable (scan_en),
      .gated_clk   (busy_clk)
    );

    always_ff @(posedge busy_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_time <= '0;
      end else if (done_write) begin
        busy_time <= done_busy;
      end else if (charge_write) begin
        busy_time <= charge_busy;
      end else begin
        busy_time <= busy_moved;
      end
    end

    assign busy_until[q] = busy_time;

    // Dones and passed flags of the last STEP_LAG cycles
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        recent_done <= '0;
        recent_past <= '0;
      end else begin
        recent_done <= STEP_LAG'({recent_done, done_write});
        recent_past <= STEP_LAG'({recent_past, past_set});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_past[q] <= 1'b1;
      end else if (busy_write[q]) begin
        busy_past[q] <= 1'b0;
      end else if (busy_move && (|recent_past)) begin
        busy_past[q] <= 1'b0;
      end else if (past_set) begin
        busy_past[q] <= 1'b1;
      end
    end

    assign port_busy_until[q*32 +: 32] = busy_until[q];
  end

  // ==========================================================================
  // Arrivals and dones
  // ==========================================================================

  logic                      arrival_write;
  logic                      arrival_clk;
  logic [PORT_SLOT_BITS-1:0] arrival_index;

  assign arrival_write = desc_take & ~port_full[desc_port];
  assign arrival_slot  = SLOT_BITS'(arrival_index);

  shp_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (~rst_n | desc_take),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_port   <= '0;
      arrival_stream <= '0;
      arrival_index  <= '0;
    end else begin
      arrival_port   <= desc_port;
      arrival_stream <= desc_stream;
      arrival_index  <= PORT_SLOT_BITS'(free_slot[desc_port]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      retire_valid  <= 1'b0;
      retire_port   <= '0;
      retire_class  <= '0;
      drop_full     <= '0;
      spurious_done <= '0;
    end else begin
      arrival_valid[0] <= arrival_write & ~desc_port[1];
      arrival_valid[1] <= arrival_write & desc_port[1];
      retire_valid     <= |done_accepted;
      if (done_valid) begin
        retire_port  <= done_port;
        retire_class <= oldest_class[done_port];
      end
      for (int q = 0; q < LOCAL_PORTS; q++) begin
        drop_full[q] <= desc_take & (desc_port == LOCAL_PORT_BITS'(q)) & port_full[q];
      end
      spurious_done <= done_spurious;
    end
  end

  // ==========================================================================
  // Active classes
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_active <= '0;
    end else begin
      for (int q = 0; q < LOCAL_PORTS; q++) begin
        class_active[q*CLASSES +: CLASSES] <= class_present[q*CLASSES +: CLASSES] | outstanding_classes[q];
      end
    end
  end

endmodule
