// ============================================================================
// shp_part_regs.sv
// Partition registers and memory access decode
// ============================================================================

module shp_part_regs
  import shp_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Ring node, core side
  input  logic                                       core_req,
  input  logic                                       core_write,
  input  logic [RING_ADDR_BITS-1:0]                  core_addr,
  input  logic [RING_DATA_BITS-1:0]                  core_wdata,
  output logic                                       core_ack,
  output logic [RING_DATA_BITS-1:0]                  core_rdata,

  // Memory units: stream bank 0, stream bank 1, gate list, class table
  output logic [3:0]                                 unit_req,
  output logic                                       unit_write,
  output logic [7:0]                                 unit_addr,
  output logic [RING_DATA_BITS-1:0]                  unit_wdata,
  input  logic [3:0]                                 unit_ack,
  input  logic [4*RING_DATA_BITS-1:0]                unit_rdata,

  // Gate engine
  output logic [LOCAL_PORTS-1:0]                     gate_enable,
  output logic [LOCAL_PORTS*6-1:0]                   admin_length,
  output logic [LOCAL_PORTS*TIME_BITS-1:0]           admin_base_time,
  output logic [LOCAL_PORTS-1:0]                     config_change_request,
  input  logic [LOCAL_PORTS*6-1:0]                   oper_length,
  input  logic [LOCAL_PORTS-1:0]                     oper_half,
  input  logic [LOCAL_PORTS-1:0]                     config_pending,

  // Selection
  output logic [LOCAL_PORTS*16-1:0]                  grant_lead,
  output logic [LOCAL_PORTS-1:0]                     lead_changed,
  output logic [LOCAL_PORTS*CLASSES*LENGTH_BITS-1:0] max_length,
  output logic [LOCAL_PORTS*CLASSES*16-1:0]          quantum,
  input  logic [LOCAL_PORTS-1:0]                     drop_full,
  input  logic [LOCAL_PORTS-1:0]                     drop_length,
  input  logic [LOCAL_PORTS*2-1:0]                   drop_burst,
  input  logic [LOCAL_PORTS-1:0]                     spurious_done,
  input  logic [LOCAL_PORTS*2-1:0]                   port_outstanding,
  input  logic [LOCAL_PORTS*4-1:0]                   port_candidates,
  input  logic [LOCAL_PORTS*32-1:0]                  port_busy_until
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Register index within a port: control, base time, lead, drops, status,
  // and the class settings from 8 on.
  localparam logic [3:0] REG_CONTROL   = 4'd0;
  localparam logic [3:0] REG_BASE_TIME = 4'd1;
  localparam logic [3:0] REG_LEAD      = 4'd2;
  localparam logic [3:0] REG_DROPS     = 4'd3;
  localparam logic [3:0] REG_STATUS    = 4'd4;

  logic [3:0]                 unit_hit;
  logic                       port_hit;
  logic                       caps_hit;
  logic [LOCAL_PORT_BITS-1:0] reg_port;
  logic [3:0]                 reg_index;
  logic                       reg_write;

  assign unit_hit[0] = (core_addr[15:8] == 8'h00);
  assign unit_hit[1] = (core_addr[15:8] == 8'h01);
  assign unit_hit[2] = (core_addr[15:8] == 8'h02);
  assign unit_hit[3] = (core_addr[15:6] == 10'h00c);
  assign port_hit    = (core_addr[15:6] == 10'h010);
  assign caps_hit    = (core_addr == 16'h0500);
  assign reg_port    = core_addr[5:4];
  assign reg_index   = core_addr[3:0];
  assign reg_write   = core_req & core_write & port_hit;

  // The node holds address and data from one request to the next, so the
  // units see them unchanged until their acknowledge.
  assign unit_write = core_write;
  assign unit_addr  = core_addr[7:0];
  assign unit_wdata = core_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_req <= '0;
    end else begin
      unit_req <= {4{core_req}} & unit_hit;
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Clock gates are held open during reset, so that a simulation that starts
  // with the reset already low still loads every reset value.
  logic [15:0] drop_count [LOCAL_PORTS][4];

  for (genvar q = 0; q < LOCAL_PORTS; q++) begin : g_port
    logic       write_port;
    logic       base_write;
    logic       lead_write;
    logic       drops_write;
    logic [1:0] drop_event [4];
    logic        base_clk;
    logic        lead_clk;
    logic [63:0] base_time;
    logic [15:0] lead;

    assign write_port  = reg_write & (reg_port == LOCAL_PORT_BITS'(q));
    assign base_write  = write_port & (reg_index == REG_BASE_TIME);
    assign lead_write  = write_port & (reg_index == REG_LEAD);
    assign drops_write = write_port & (reg_index == REG_DROPS);
    assign drop_event[0] = {1'b0, drop_full[q]};
    assign drop_event[1] = {1'b0, drop_length[q]};
    assign drop_event[2] = {1'b0, spurious_done[q]};
    assign drop_event[3] = drop_burst[q*2 +: 2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_enable[q]           <= 1'b0;
        admin_length[q*6 +: 6]   <= 6'd1;
        config_change_request[q] <= 1'b0;
        lead_changed[q]          <= 1'b0;
      end else begin
        config_change_request[q] <= write_port & (reg_index == REG_CONTROL) & core_wdata[24];
        lead_changed[q]          <= lead_write;
        if (write_port && reg_index == REG_CONTROL) begin
          gate_enable[q]         <= core_wdata[0];
          admin_length[q*6 +: 6] <= core_wdata[13:8];
        end
      end
    end

    shp_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (~rst_n | base_write),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_time <= '0;
      end else begin
        base_time <= core_wdata;
      end
    end

    assign admin_base_time[q*64 +: 64] = base_time;

    shp_clock_gate u_lead_gate (
      .clk         (clk),
      .enable      (~rst_n | lead_write),
      .test_enable (scan_en),
      .gated_clk   (lead_clk)
    );

    always_ff @(posedge lead_clk or negedge rst_n) begin
      if (!rst_n) begin
        lead <= 16'd256;
      end else begin
        lead <= core_wdata[15:0];
      end
    end

    assign grant_lead[q*16 +: 16] = lead;

    // Drop counters saturate, and a write of any value clears all four.
    // An increment in the cycle of the clearing write still counts. Two burst
    // discards can come in one cycle, an arrival and a head of its stream.
    for (genvar k = 0; k < 4; k++) begin : g_drop
      logic        drop_clk;
      logic [15:0] count;
      logic [16:0] count_sum;
      logic        count_over;

      // Only the burst field can step by two, so only it can pass 65,535.
      assign count_sum  = {1'b0, count} + {15'd0, drop_event[k]};
      assign count_over = (k == 3) & count_sum[16];

      shp_clock_gate u_drop_gate (
        .clk         (clk),
        .enable      (~rst_n | drops_write | ((drop_event[k] != 2'd0) & (count != 16'hffff))),
        .test_enable (scan_en),
        .gated_clk   (drop_clk)
      );

      always_ff @(posedge drop_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (drops_write) begin
          count <= {14'd0, drop_event[k]};
        end else if (count_over) begin
          count <= 16'hffff;
        end else begin
          count <= count_sum[15:0];
        end
      end

      assign drop_count[q][k] = count;
    end

    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      localparam int K = q * CLASSES + c;

      logic                   class_clk;
      logic [LENGTH_BITS-1:0] class_max;
      logic [15:0]            class_quantum;

      shp_clock_gate u_class_gate (
        .clk         (clk),
        .enable      (~rst_n | (write_port && reg_index == 4'(8 + c))),
        .test_enable (scan_en),
        .gated_clk   (class_clk)
      );

      always_ff @(posedge class_clk or negedge rst_n) begin
        if (!rst_n) begin
          class_max     <= 14'h3fff;
          class_quantum <= '0;
        end else begin
          class_max     <= core_wdata[13:0];
          class_quantum <= core_wdata[31:16];
        end
      end

      assign max_length[K*LENGTH_BITS +: LENGTH_BITS] = class_max;
      assign quantum[K*16 +: 16]                      = class_quantum;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [RING_DATA_BITS-1:0] register_data;

  always_comb begin
    register_data = '0;
    if (caps_hit) begin
      register_data[3:0] = 4'(CANDIDATES);
    end else if (port_hit) begin
      case (reg_index)
        REG_CONTROL: begin
          register_data[0]     = gate_enable[reg_port];
          register_data[13:8]  = admin_length[reg_port*6 +: 6];
          register_data[21:16] = oper_length[reg_port*6 +: 6];
          register_data[24]    = config_pending[reg_port];
          register_data[25]    = oper_half[reg_port];
        end
        REG_BASE_TIME: begin
          register_data = admin_base_time[reg_port*64 +: 64];
        end
        REG_LEAD: begin
          register_data[15:0] = grant_lead[reg_port*16 +: 16];
        end
        REG_DROPS: begin
          register_data[15:0]  = drop_count[reg_port][0];
          register_data[31:16] = drop_count[reg_port][1];
          register_data[47:32] = drop_count[reg_port][2];
          register_data[63:48] = drop_count[reg_port][3];
        end
        REG_STATUS: begin
          register_data[1:0]   = port_outstanding[reg_port*2 +: 2];
          register_data[7:4]   = port_candidates[reg_port*4 +: 4];
          register_data[47:16] = port_busy_until[reg_port*32 +: 32];
        end
        default: begin
          if (reg_index[3]) begin
            register_data[13:0]  = max_length[(int'(reg_port) * CLASSES + int'(reg_index[2:0])) * LENGTH_BITS +: LENGTH_BITS];
            register_data[31:16] = quantum[(int'(reg_port) * CLASSES + int'(reg_index[2:0])) * 16 +: 16];
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  // Registers and unused addresses answer in the next cycle, the memory
  // units when their access is done. Writes to unused addresses are ignored.
  logic [RING_DATA_BITS-1:0] unit_data;

  always_comb begin
    unit_data = '0;
    for (int u = 0; u < 4; u++) begin
      if (unit_ack[u]) begin
        unit_data = unit_data | unit_rdata[u*RING_DATA_BITS +: RING_DATA_BITS];
      end
    end
  end

  logic answer_now;
  logic answer_clk;

  assign answer_now = (core_req & ~(|unit_hit)) | (|unit_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= answer_now;
    end
  end

  // The ring node reads core_rdata in place until its next request, so it
  // has no reset: a core reset must not change an answer already given.
  shp_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_now),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (|unit_ack) begin
      core_rdata <= unit_data;
    end else begin
      core_rdata <= register_data;
    end
  end

endmodule
