// ============================================================================
// shp_select_deficit.sv
// Class deficits and their order for four ports
// ============================================================================

module shp_select_deficit
  import shp_pkg::*;
#(
  parameter int ENTRIES     = (CANDIDATES < CLASSES) ? CANDIDATES : CLASSES,
  parameter int ENTRY_BITS  = $clog2(ENTRIES)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Commit of a grant, at most one per cycle
  input  logic                                    commit_valid,
  input  logic [LOCAL_PORT_BITS-1:0]              commit_port,
  input  logic                                    commit_frame,
  input  logic                                    commit_last,
  input  logic [CLASS_BITS-1:0]                   commit_class,
  input  logic [LENGTH_BITS-1:0]                  commit_length,

  // Class answers, at most one per port and cycle
  input  logic [LOCAL_PORTS-1:0]                  answer_valid,
  input  logic [LOCAL_PORTS*CLASS_BITS-1:0]       answer_class,

  input  logic [LOCAL_PORTS*CLASSES*16-1:0]       quantum,

  output logic [LOCAL_PORTS-1:0]                  port_busy,
  output logic [LOCAL_PORTS*ENTRIES-1:0]          entry_valid,
  output logic [LOCAL_PORTS*ENTRIES*CLASS_BITS-1:0] entry_class,
  output logic [LOCAL_PORTS*ENTRIES*ENTRIES-1:0]  entry_ahead
);

  // A class without candidates has a deficit of 0, so only the classes that
  // hold a known candidate need one. Each port keeps ENTRIES of them, as many
  // as it has slots or classes. An entry is taken by the class answer that
  // makes its class present, at 0, and left by the commit of the last
  // candidate of its class, which is the deficit's clearing to 0.
  //
  // Charges and refills change a deficit only after a commit of its port,
  // which holds the port until they settle. One engine serves the four
  // ports, one port at a time and one entry per cycle: the first stage
  // computes the new deficit, the second writes it and compares it with the
  // other entries of the port, so that the order bits stay exact and the tree
  // needs no arithmetic.
  localparam int MATRIX_BITS = ENTRIES * ENTRIES;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [16:0]           deficit     [LOCAL_PORTS][ENTRIES];
  logic [CLASS_BITS-1:0] class_of    [LOCAL_PORTS][ENTRIES];
  logic [ENTRIES-1:0]    taken       [LOCAL_PORTS];

  // ==========================================================================
  // Work per port
  // ==========================================================================

  logic [LOCAL_PORTS-1:0]     op_pending;
  logic [ENTRY_BITS-1:0]      op_entry     [LOCAL_PORTS];
  logic [14:0]                op_wire      [LOCAL_PORTS];
  logic [LOCAL_PORTS-1:0]     check_pending;
  logic [ENTRIES-1:0]         refill_mask  [LOCAL_PORTS];
  logic [LOCAL_PORTS-1:0]     work;
  logic [ENTRY_BITS-1:0]      commit_entry [LOCAL_PORTS];

  logic                       engine_active;
  logic [LOCAL_PORT_BITS-1:0] engine_port;
  logic                       second_valid;
  logic [ENTRY_BITS-1:0]      second_entry;
  logic [16:0]                second_value;

  logic                       issue_op;
  logic                       issue_refill;
  logic                       check_now;
  logic                       refill_needed;
  logic [ENTRY_BITS-1:0]      refill_entry;

  for (genvar q = 0; q < LOCAL_PORTS; q++) begin : g_work
    logic take;
    logic here;

    assign take = commit_valid & (commit_port == LOCAL_PORT_BITS'(q));
    assign here = engine_active & (engine_port == LOCAL_PORT_BITS'(q));

    always_comb begin
      commit_entry[q] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (taken[q][e] && class_of[q][e] == commit_class) begin
          commit_entry[q] = ENTRY_BITS'(e);
        end
      end
    end

    // A frame that leaves its class without candidates clears the deficit
    // instead of charging it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_pending[q]    <= 1'b0;
        op_entry[q]      <= '0;
        op_wire[q]       <= '0;
        check_pending[q] <= 1'b0;
        refill_mask[q]   <= '0;
      end else if (take) begin
        op_pending[q]    <= commit_frame & ~commit_last;
        op_entry[q]      <= commit_entry[q];
        op_wire[q]       <= {1'b0, commit_length} + 15'd20;
        check_pending[q] <= commit_frame;
      end else if (here) begin
        if (issue_op) begin
          op_pending[q] <= 1'b0;
        end
        if (check_now) begin
          check_pending[q] <= 1'b0;
        end
        if (refill_needed) begin
          refill_mask[q] <= taken[q];
        end else if (issue_refill) begin
          refill_mask[q][refill_entry] <= 1'b0;
        end
      end
    end

    assign work[q]      = op_pending[q] | check_pending[q] | (|refill_mask[q]);
    assign port_busy[q] = work[q] | here;
  end

  // ==========================================================================
  // Engine
  // ==========================================================================

  // The engine stays with a port until its work is written, so that both
  // stages read the same port's deficits.
  logic [LOCAL_PORT_BITS-1:0] pointer;
  logic [LOCAL_PORT_BITS-1:0] pick;
  logic                       pick_valid;
  logic [16:0]                port_deficit [ENTRIES];
  logic [ENTRIES-1:0]         non_negative;

  always_comb begin
    pick       = pointer;
    pick_valid = 1'b0;
    for (int k = LOCAL_PORTS - 1; k >= 0; k--) begin
      if (work[pointer + LOCAL_PORT_BITS'(k)]) begin
        pick       = pointer + LOCAL_PORT_BITS'(k);
        pick_valid = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_port_deficit
    assign port_deficit[e] = deficit[engine_port][e];
    assign non_negative[e] = taken[engine_port][e] & ~port_deficit[e][16];
  end

  always_comb begin
    refill_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (refill_mask[engine_port][e]) begin
        refill_entry = ENTRY_BITS'(e);
      end
    end
  end

  // The refill check waits for the charge to be written.
  assign issue_op      = engine_active & op_pending[engine_port];
  assign check_now     = engine_active & ~op_pending[engine_port] & check_pending[engine_port] & ~second_valid;
  assign refill_needed = check_now & ~|non_negative;
  assign issue_refill  = engine_active & ~op_pending[engine_port] & ~check_pending[engine_port]
                       & (|refill_mask[engine_port]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_port   <= '0;
      pointer       <= '0;
    end else if (!engine_active) begin
      engine_active <= pick_valid;
      engine_port   <= pick;
      if (pick_valid) begin
        pointer <= pick + LOCAL_PORT_BITS'(1);
      end
    end else if (!work[engine_port] && !second_valid) begin
      engine_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 1: new deficit
  // ==========================================================================

  logic [ENTRY_BITS-1:0] first_entry;
  logic [CLASS_BITS-1:0] first_class;
  logic [16:0]           old_value;
  logic [15:0]           quantum_value;
  logic [17:0]           charged;
  logic [17:0]           refilled;
  logic [16:0]           new_value;

  assign first_entry   = issue_op ? op_entry[engine_port] : refill_entry;
  assign first_class   = class_of[engine_port][first_entry];
  assign old_value     = port_deficit[first_entry];
  assign quantum_value = quantum[(int'(engine_port) * CLASSES + int'(first_class)) * 16 +: 16];
  assign charged       = {old_value[16], old_value} - {3'd0, op_wire[engine_port]};
  assign refilled      = {old_value[16], old_value} + {2'd0, quantum_value};

  // Clamped to -65536 and 65535
  always_comb begin
    if (issue_op) begin
      new_value = (charged[17:16] == 2'b10) ? 17'h10000 : charged[16:0];
    end else begin
      new_value = (refilled[17:16] == 2'b01) ? 17'h0ffff : refilled[16:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_entry <= '0;
      second_value <= '0;
    end else begin
      second_valid <= issue_op | issue_refill;
      second_entry <= first_entry;
      second_value <= new_value;
    end
  end

  // ==========================================================================
  // Stage 2: write and order
  // ==========================================================================

  logic [ENTRIES-1:0] less;
  logic [ENTRIES-1:0] equal;
  logic [16:0]        new_key;

  // Sign bits inverted so that an unsigned compare orders signed values
  assign new_key = {~second_value[16], second_value[15:0]};

  for (genvar f = 0; f < ENTRIES; f++) begin : g_compare
    logic [16:0] key;

    assign key      = {~port_deficit[f][16], port_deficit[f][15:0]};
    assign less[f]  = new_key < key;
    assign equal[f] = new_key == key;
  end

  // Clock gates are held open during reset, so that a simulation that starts
  // with the reset already low still loads every reset value.

  // Bit e*ENTRIES+f of a port's matrix: entry e has a deficit at least that
  // of entry f
  for (genvar q = 0; q < LOCAL_PORTS; q++) begin : g_port
    logic                  write_port;
    logic                  take;
    logic                  leave;
    logic [CLASS_BITS-1:0] new_class;
    logic [ENTRIES-1:0]    present;
    logic [ENTRIES-1:0]    free;
    logic [ENTRIES-1:0]    leaving;
    logic [ENTRIES-1:0]    enter;
    logic [ENTRIES-1:0]    engine_write;
    logic [ENTRIES-1:0]    next_negative;
    logic [ENTRIES-1:0]    next_zero;

    assign write_port = second_valid & (engine_port == LOCAL_PORT_BITS'(q));
    assign take       = answer_valid[q];
    assign new_class  = answer_class[q*CLASS_BITS +: CLASS_BITS];
    assign leave      = commit_valid & commit_last & (commit_port == LOCAL_PORT_BITS'(q));

    for (genvar e = 0; e < ENTRIES; e++) begin : g_state
      assign present[e]      = taken[q][e] & (class_of[q][e] == new_class);
      assign leaving[e]      = leave & (commit_entry[q] == ENTRY_BITS'(e));
      assign engine_write[e] = write_port & (second_entry == ENTRY_BITS'(e));
    end

    // A class answered in the cycle in which its last candidate leaves keeps
    // its entry, at 0. Otherwise a new class takes the lowest free entry,
    // of which there is always one, since the answered slot holds no class.
    always_comb begin
      enter = '0;
      if (take && !(|(present & ~leaving))) begin
        if (|(present & leaving)) begin
          enter = present & leaving;
        end else begin
          for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (!taken[q][e]) begin
              enter = '0;
              enter[e] = 1'b1;
            end
          end
        end
      end
    end

    // Sign and zero of each deficit as this cycle leaves it, for the order
    // of an entry that starts at 0
    for (genvar e = 0; e < ENTRIES; e++) begin : g_next
      logic [16:0] next_value;

      assign next_value       = engine_write[e] ? second_value : deficit[q][e];
      assign next_negative[e] = next_value[16];
      assign next_zero[e]     = ~|next_value;
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic        deficit_clk;
      logic [16:0] value;

      shp_clock_gate u_deficit_gate (
        .clk         (clk),
        .enable      (~rst_n | engine_write[e] | enter[e]),
        .test_enable (scan_en),
        .gated_clk   (deficit_clk)
      );

      always_ff @(posedge deficit_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (enter[e]) begin
          value <= '0;
        end else begin
          value <= second_value;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          taken[q][e]    <= 1'b0;
          class_of[q][e] <= '0;
        end else if (enter[e]) begin
          taken[q][e]    <= 1'b1;
          class_of[q][e] <= new_class;
        end else if (leaving[e]) begin
          taken[q][e]    <= 1'b0;
        end
      end

      assign deficit[q][e] = value;
      assign entry_valid[q*ENTRIES + e] = taken[q][e];
      assign entry_class[(q*ENTRIES + e)*CLASS_BITS +: CLASS_BITS] = class_of[q][e];

      // An entry that starts at 0 sets its pairs from the signs and zeros,
      // over a write of the engine in the same cycle.
      for (genvar f = 0; f < ENTRIES; f++) begin : g_order
        if (e == f) begin : g_diagonal
          assign entry_ahead[q*MATRIX_BITS + e*ENTRIES + f] = 1'b1;
        end else begin : g_pair
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              entry_ahead[q*MATRIX_BITS + e*ENTRIES + f] <= 1'b1;
            end else if (enter[e]) begin
              entry_ahead[q*MATRIX_BITS + e*ENTRIES + f] <= next_negative[f] | next_zero[f];
            end else if (enter[f]) begin
              entry_ahead[q*MATRIX_BITS + e*ENTRIES + f] <= ~next_negative[e];
            end else if (engine_write[e]) begin
              entry_ahead[q*MATRIX_BITS + e*ENTRIES + f] <= ~less[f];
            end else if (engine_write[f]) begin
              entry_ahead[q*MATRIX_BITS + e*ENTRIES + f] <= less[e] | equal[e];
            end
          end
        end
      end
    end
  end

endmodule
