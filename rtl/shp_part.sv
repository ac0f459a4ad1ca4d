// ============================================================================
// shp_part.sv
// Shaper partition of four egress ports
// ============================================================================

module shp_part
  import shp_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         clk_ring,
  input  logic                         rst_core_n,
  input  logic                         rst_ring_n,

  input  logic [TIME_BITS-1:0]         time_ns,

  input  logic                         desc_valid,
  input  logic [PART_DESC_BITS-1:0]    desc_data,
  output logic                         desc_ready,

  output logic                         grant_valid,
  output logic [PART_GRANT_BITS-1:0]   grant_data,
  input  logic                         grant_ready,

  input  logic                         done_valid,
  input  logic [LOCAL_PORT_BITS-1:0]   done_port,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LENGTH_BITS-1:0]       done_len,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [PART_GATE_BITS-1:0]    gate_state,

  input  logic                         ring_in_valid,
  input  logic [RING_BITS-1:0]         ring_in_data,
  output logic                         ring_out_valid,
  output logic [RING_BITS-1:0]         ring_out_data,

  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         scan_mode,
  output logic [PART_SCAN_CHAINS-1:0]  scan_out
);

  // done_len is counted at the top only, so it has no register here.

  localparam int C = CANDIDATES;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ring_rst_n;

  shp_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  shp_reset_sync u_ring_reset (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_rst_n)
  );

  // Chains are stitched into the netlist after the floorplan.
  assign scan_out = '0;

  // ==========================================================================
  // Memory clear
  // ==========================================================================

  logic       clear;
  logic [7:0] clear_addr;
  logic [3:0] ring_phase;

  // The clear address runs on after the clear, so its low bits also count
  // the ring slot phase of the memory units, cycle 15 of every 16.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear      <= 1'b1;
      clear_addr <= '0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hff) begin
        clear <= 1'b0;
      end
    end
  end

  assign ring_phase = clear_addr[3:0];

  // ==========================================================================
  // Sweep and refresh spacing
  // ==========================================================================

  // Heads are visited every 48 cycles when none is blocked, and the whole
  // bank every 3,072, which leaves a quarter of margin on both sweep periods.
  // One class refresh is owed every 6 cycles, so a round of the 32 classes is
  // owed every 192 cycles and a visit may come up to 64 cycles late. Every
  // period divides 12, so one timer paces all three.
  localparam int HEAD_PERIOD    = 48 / (2 * C);
  localparam int FULL_PERIOD    = 12;
  localparam int REFRESH_PERIOD = 6;

  logic [3:0] sweep_timer;
  logic       head_tick;
  logic       full_tick;
  logic       refresh_tick;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_timer <= '0;
    end else if (!clear) begin
      sweep_timer <= full_tick ? '0 : sweep_timer + 4'd1;
    end
  end

  assign full_tick    = (sweep_timer == 4'(FULL_PERIOD - 1));
  assign head_tick    = ((int'(sweep_timer) % HEAD_PERIOD) == HEAD_PERIOD - 1);
  assign refresh_tick = ((int'(sweep_timer) % REFRESH_PERIOD) == REFRESH_PERIOD - 1);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [TIME_BITS-1:0]       time_now;
  logic                       desc_held;
  logic [PART_DESC_BITS-1:0]  desc_data_held;
  logic                       desc_ready_seen;
  logic                       done_held;
  logic [LOCAL_PORT_BITS-1:0] done_port_held;
  logic                       grant_ready_held;

  // A descriptor offered while desc_ready was low is dropped.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_now         <= '0;
      desc_held        <= 1'b0;
      desc_data_held   <= '0;
      desc_ready_seen  <= 1'b0;
      done_held        <= 1'b0;
      done_port_held   <= '0;
      grant_ready_held <= 1'b0;
    end else begin
      time_now         <= time_ns;
      desc_held        <= desc_valid;
      desc_data_held   <= desc_data;
      desc_ready_seen  <= desc_ready;
      done_held        <= done_valid;
      done_port_held   <= done_port;
      grant_ready_held <= grant_ready;
    end
  end

  // ==========================================================================
  // Stamp time
  // ==========================================================================

  logic [15:0] stamp;
  logic [15:0] stamp_late;
  logic        time_step;
  logic        busy_move;
  logic [31:0] move_ns;

  shp_stamp_time u_stamp (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .time_now   (time_now),
    .stamp      (stamp),
    .stamp_late (stamp_late),
    .time_step  (time_step),
    .busy_move  (busy_move),
    .move_ns    (move_ns)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic [PART_GATE_BITS-1:0] engine_gate_state;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_ready <= 1'b0;
      gate_state <= '1;
    end else begin
      desc_ready <= ~clear;
      gate_state <= clear ? '1 : engine_gate_state;
    end
  end

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  logic                             core_req;
  logic                             core_write;
  logic [RING_ADDR_BITS-1:0]        core_addr;
  logic [RING_DATA_BITS-1:0]        core_wdata;
  logic                             core_ack;
  logic [RING_DATA_BITS-1:0]        core_rdata;

  logic [3:0]                       unit_req;
  logic                             unit_write;
  logic [7:0]                       unit_addr;
  logic [RING_DATA_BITS-1:0]        unit_wdata;
  logic [3:0]                       unit_ack;
  logic [4*RING_DATA_BITS-1:0]      unit_rdata;

  logic [LOCAL_PORTS-1:0]           gate_enable;
  logic [LOCAL_PORTS*6-1:0]         admin_length;
  logic [LOCAL_PORTS*TIME_BITS-1:0] admin_base_time;
  logic [LOCAL_PORTS-1:0]           config_change_request;
  logic [LOCAL_PORTS*6-1:0]         oper_length;
  logic [LOCAL_PORTS-1:0]           oper_half;
  logic [LOCAL_PORTS-1:0]           config_pending;

  logic [LOCAL_PORTS*16-1:0]                  grant_lead;
  logic [LOCAL_PORTS-1:0]                     lead_changed;
  logic [LOCAL_PORTS*CLASSES*LENGTH_BITS-1:0] max_length;
  logic [LOCAL_PORTS*CLASSES*16-1:0]          quantum;
  logic [LOCAL_PORTS-1:0]                     drop_full;
  logic [LOCAL_PORTS-1:0]                     drop_length;
  logic [LOCAL_PORTS*2-1:0]                   drop_burst;
  logic [LOCAL_PORTS-1:0]                     spurious_done;
  logic [LOCAL_PORTS*2-1:0]                   port_outstanding;
  logic [LOCAL_PORTS*4-1:0]                   port_candidates;
  logic [LOCAL_PORTS*32-1:0]                  port_busy_until;

  // The ring ports have no registers of their own: the node's output
  // register is the one clk_ring cycle that each node adds.
  shp_ring_node #(
    .READ_DATA_HELD (1'b1)
  ) u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring_n     (ring_rst_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_ready     (~clear),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata)
  );

  shp_part_regs u_regs (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .core_req              (core_req),
    .core_write            (core_write),
    .core_addr             (core_addr),
    .core_wdata            (core_wdata),
    .core_ack              (core_ack),
    .core_rdata            (core_rdata),
    .unit_req              (unit_req),
    .unit_write            (unit_write),
    .unit_addr             (unit_addr),
    .unit_wdata            (unit_wdata),
    .unit_ack              (unit_ack),
    .unit_rdata            (unit_rdata),
    .gate_enable           (gate_enable),
    .admin_length          (admin_length),
    .admin_base_time       (admin_base_time),
    .config_change_request (config_change_request),
    .oper_length           (oper_length),
    .oper_half             (oper_half),
    .config_pending        (config_pending),
    .grant_lead            (grant_lead),
    .lead_changed          (lead_changed),
    .max_length            (max_length),
    .quantum               (quantum),
    .drop_full             (drop_full),
    .drop_length           (drop_length),
    .drop_burst            (drop_burst),
    .spurious_done         (spurious_done),
    .port_outstanding      (port_outstanding),
    .port_candidates       (port_candidates),
    .port_busy_until       (port_busy_until)
  );

  // ==========================================================================
  // Selection
  // ==========================================================================

  logic [1:0]                        arrival_valid;
  logic [LOCAL_PORT_BITS-1:0]        arrival_port;
  logic [STREAM_BITS-1:0]            arrival_stream;
  logic [SLOT_BITS-1:0]              arrival_slot;
  logic [1:0]                        debit_valid;
  logic [LOCAL_PORT_BITS-1:0]        debit_port;
  logic [STREAM_BITS-1:0]            debit_stream;
  logic [LENGTH_BITS-1:0]            debit_length;
  logic [1:0]                        class_valid;
  logic [2*LOCAL_PORT_BITS-1:0]      class_port;
  logic [2*SLOT_BITS-1:0]            class_slot;
  logic [2*CLASS_BITS-1:0]           class_value;
  logic [1:0]                        level_valid;
  logic [2*LOCAL_PORT_BITS-1:0]      level_port;
  logic [2*STREAM_BITS-1:0]          level_stream;
  logic [2*LENGTH_BITS-1:0]          level_octets;
  logic [2*10-1:0]                   level_burst;
  logic [1:0]                        level_debit;
  logic [LOCAL_PORTS*C-1:0]          slot_valid;
  logic [LOCAL_PORTS*C-1:0]          slot_head;
  logic [LOCAL_PORTS*C*STREAM_BITS-1:0] slot_stream;

  logic                              charge_valid;
  logic [LOCAL_PORT_BITS-1:0]        charge_port;
  logic [CLASS_BITS-1:0]             charge_class;
  logic [LENGTH_BITS-1:0]            charge_length;
  logic                              retire_valid;
  logic [LOCAL_PORT_BITS-1:0]        retire_port;
  logic [CLASS_BITS-1:0]             retire_class;
  logic [LOCAL_PORTS*CLASSES-1:0]    class_active;
  logic [LOCAL_PORTS*CLASSES-1:0]    credit_ok;
  logic [LOCAL_PORTS*CLASSES-1:0]    class_busy;

  logic [LOCAL_PORTS*CLASSES-1:0]    gate_open;
  logic [LOCAL_PORTS*CLASSES-1:0]    close_never;
  logic [LOCAL_PORTS*CLASSES*32-1:0] close_time;

  shp_select u_select (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .active           (~clear),
    .time_now         (time_now[31:0]),
    .time_step        (time_step),
    .busy_move        (busy_move),
    .move_ns          (move_ns),
    .desc_valid       (desc_held & desc_ready_seen),
    .desc_data        (desc_data_held),
    .done_valid       (done_held),
    .done_port        (done_port_held),
    .grant_ready_held (grant_ready_held),
    .grant_valid      (grant_valid),
    .grant_data       (grant_data),
    .gate_enable      (gate_enable),
    .grant_lead       (grant_lead),
    .lead_changed     (lead_changed),
    .max_length       (max_length),
    .quantum          (quantum),
    .arrival_valid    (arrival_valid),
    .arrival_port     (arrival_port),
    .arrival_stream   (arrival_stream),
    .arrival_slot     (arrival_slot),
    .debit_valid      (debit_valid),
    .debit_port       (debit_port),
    .debit_stream     (debit_stream),
    .debit_length     (debit_length),
    .class_valid      (class_valid),
    .class_port       (class_port),
    .class_slot       (class_slot),
    .class_value      (class_value),
    .level_valid      (level_valid),
    .level_port       (level_port),
    .level_stream     (level_stream),
    .level_octets     (level_octets),
    .level_burst      (level_burst),
    .level_debit      (level_debit),
    .slot_valid       (slot_valid),
    .slot_head        (slot_head),
    .slot_stream      (slot_stream),
    .charge_valid     (charge_valid),
    .charge_port      (charge_port),
    .charge_class     (charge_class),
    .charge_length    (charge_length),
    .retire_valid     (retire_valid),
    .retire_port      (retire_port),
    .retire_class     (retire_class),
    .class_active     (class_active),
    .credit_ok        (credit_ok),
    .class_busy       (class_busy),
    .gate_open        (gate_open),
    .close_never      (close_never),
    .close_time       (close_time),
    .drop_full        (drop_full),
    .drop_length      (drop_length),
    .drop_burst       (drop_burst),
    .spurious_done    (spurious_done),
    .port_outstanding (port_outstanding),
    .port_candidates  (port_candidates),
    .port_busy_until  (port_busy_until)
  );

  // ==========================================================================
  // Stream banks
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : g_bank
    shp_bucket #(
      .BANK (b)
    ) u_bucket (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .stamp          (stamp),
      .stamp_late     (stamp_late),
      .phase          (ring_phase),
      .head_tick      (head_tick),
      .full_tick      (full_tick),
      .clear          (clear),
      .clear_addr     (clear_addr),
      .arrival_valid  (arrival_valid[b]),
      .arrival_port   (arrival_port),
      .arrival_stream (arrival_stream),
      .arrival_slot   (arrival_slot),
      .debit_valid    (debit_valid[b]),
      .debit_port     (debit_port),
      .debit_stream   (debit_stream),
      .debit_length   (debit_length),
      .slot_valid     (slot_valid[2*b*C +: 2*C]),
      .slot_head      (slot_head[2*b*C +: 2*C]),
      .slot_stream    (slot_stream[2*b*C*STREAM_BITS +: 2*C*STREAM_BITS]),
      .class_valid    (class_valid[b]),
      .class_port     (class_port[b*LOCAL_PORT_BITS +: LOCAL_PORT_BITS]),
      .class_slot     (class_slot[b*SLOT_BITS +: SLOT_BITS]),
      .class_value    (class_value[b*CLASS_BITS +: CLASS_BITS]),
      .level_valid    (level_valid[b]),
      .level_port     (level_port[b*LOCAL_PORT_BITS +: LOCAL_PORT_BITS]),
      .level_stream   (level_stream[b*STREAM_BITS +: STREAM_BITS]),
      .level_octets   (level_octets[b*LENGTH_BITS +: LENGTH_BITS]),
      .level_burst    (level_burst[b*10 +: 10]),
      .level_debit    (level_debit[b]),
      .ring_req       (unit_req[b]),
      .ring_write     (unit_write),
      .ring_addr      (unit_addr),
      .ring_wdata     (unit_wdata),
      .ring_ack       (unit_ack[b]),
      .ring_rdata     (unit_rdata[b*RING_DATA_BITS +: RING_DATA_BITS])
    );
  end

  // ==========================================================================
  // Gate list and class table
  // ==========================================================================

  shp_gate_engine u_gate_engine (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .time_ns               (time_now),
    .time_step             (time_step),
    .clear                 (clear),
    .clear_addr            (clear_addr),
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
    .gate_state            (engine_gate_state),
    .ring_req              (unit_req[2]),
    .ring_write            (unit_write),
    .ring_addr             (unit_addr),
    .ring_wdata            (unit_wdata),
    .ring_ack              (unit_ack[2]),
    .ring_rdata            (unit_rdata[2*RING_DATA_BITS +: RING_DATA_BITS])
  );

  shp_credit u_credit (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stamp        (stamp),
    .stamp_late   (stamp_late),
    .phase        (ring_phase),
    .refresh_tick (refresh_tick),
    .clear        (clear),
    .clear_addr   (clear_addr),
    .grant_valid  (charge_valid),
    .grant_port   (charge_port),
    .grant_class  (charge_class),
    .grant_length (charge_length),
    .done_valid   (retire_valid),
    .done_port    (retire_port),
    .done_class   (retire_class),
    .class_active (class_active),
    .credit_ok    (credit_ok),
    .class_busy   (class_busy),
    .ring_req     (unit_req[3]),
    .ring_write   (unit_write),
    .ring_addr    (unit_addr),
    .ring_wdata   (unit_wdata),
    .ring_ack     (unit_ack[3]),
    .ring_rdata   (unit_rdata[3*RING_DATA_BITS +: RING_DATA_BITS])
  );

endmodule
