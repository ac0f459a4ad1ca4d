// ============================================================================
// shp_gate_search.sv
// Search for the gate list entry in force
// ============================================================================

module shp_gate_search
  import shp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [TIME_BITS-1:0]             time_ns,
  input  logic                             time_step,

  // Ports
  input  logic [LOCAL_PORTS-1:0]           request,
  input  logic [LOCAL_PORTS*TIME_BITS-1:0] anchor,
  input  logic [LOCAL_PORTS-1:0]           list_half,
  input  logic [LOCAL_PORTS*6-1:0]         list_length,

  // Gate list reads
  output logic                             read_request,
  output logic [7:0]                       read_addr,
  input  logic                             read_grant,
  input  logic                             read_return,
  input  logic [31:0]                      read_word,

  // Result
  output logic                             found_valid,
  output logic [1:0]                       found_port,
  output logic [4:0]                       found_index,
  output logic [7:0]                       found_gates,
  output logic [31:0]                      found_end
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MIN_INTERVAL_NS = 1024;
  localparam int NEAR_BITS       = 30;
  localparam int CYCLE_BITS      = 29;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SPLIT_LOW,
    SPLIT_HIGH,
    CHOOSE,
    FIRST,
    SUM,
    DIVIDE,
    WALK,
    FINISH
  } state_t;

  // ==========================================================================
  // State
  // ==========================================================================

  // The time register holds T, then T - first_end as the dividend, and
  // after the division the result: its end in bits 31:0, its gates in bits
  // 39:32 and its entry in bits 44:40. ahead holds the carry between the
  // two halves of the difference, then its sign.
  state_t                  state;
  logic [1:0]              port;
  logic                    ahead;
  logic [TIME_BITS-1:0]    elapsed;
  logic [5:0]              issue_entry;
  logic [5:0]              return_entry;
  logic [CYCLE_BITS-1:0]   cycle_time;
  logic [CYCLE_BITS-1:0]   remainder;
  logic [5:0]              divide_count;

  // ==========================================================================
  // Port pick
  // ==========================================================================

  logic       pick_found;
  logic [1:0] pick_port;

  shp_round_robin #(
    .WIDTH (LOCAL_PORTS)
  ) u_pick (
    .request (request),
    .last    (port),
    .found   (pick_found),
    .index   (pick_port)
  );

  // A step restarts the search, and a port whose request is withdrawn ends
  // its own at once.
  logic abort;

  assign abort = (state != IDLE) && (time_step || !request[port]);

  // ==========================================================================
  // Reads
  // ==========================================================================

  // The list half, length and anchor of the port hold still while its
  // search runs, because a list start or swap withdraws the request.
  logic                 half;
  logic [5:0]           length;
  logic [TIME_BITS-1:0] anchor_time;

  assign half        = list_half[port];
  assign length      = list_length[port*6 +: 6];
  assign anchor_time = anchor[port*TIME_BITS +: TIME_BITS];

  // The walk reads entries 1 to OPER_LENGTH - 1 and then entry 0, so count
  // OPER_LENGTH addresses entry 0.
  logic       reading;
  logic [4:0] issue_address;

  always_comb begin
    case (state)
      FIRST:   reading = (issue_entry == 6'd0);
      SUM:     reading = (issue_entry != length);
      WALK:    reading = (issue_entry != length + 6'd1);
      default: reading = 1'b0;
    endcase
  end

  assign issue_address = (issue_entry == length) ? 5'd0 : issue_entry[4:0];
  assign read_request  = reading && !abort;
  assign read_addr     = {port, half, issue_address};

  logic [7:0]  read_gates;
  logic [23:0] read_interval;
  logic        sum_last;
  logic        walk_last;
  logic [4:0]  return_address;

  // Intervals below the floor count as the floor
  assign read_gates     = read_word[31:24];
  assign read_interval  = (read_word[23:10] == 14'd0) ? 24'(MIN_INTERVAL_NS) : read_word[23:0];
  assign sum_last       = (return_entry + 6'd1 == length);
  assign walk_last      = (return_entry == length);
  assign return_address = walk_last ? 5'd0 : return_entry[4:0];

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  logic [31:0]           add_operand;
  logic                  add_subtract;
  logic                  add_carry;
  logic [32:0]           add_sum;
  logic                  near;
  logic [CYCLE_BITS:0]   shifted;
  logic [CYCLE_BITS+1:0] divide_difference;
  logic [CYCLE_BITS:0]   walk_difference;

  // One 32-bit adder serves the two halves of T - E, T rebuilt from the
  // dividend and the anchor when the walk finds its entry, and the end.
  always_comb begin
    add_subtract = 1'b0;
    add_carry    = 1'b0;
    add_operand  = anchor_time[31:0];
    case (state)
      SPLIT_LOW: begin
        add_subtract = 1'b1;
        add_carry    = 1'b1;
      end
      SPLIT_HIGH: begin
        add_subtract = 1'b1;
        add_carry    = ahead;
        add_operand  = anchor_time[63:32];
      end
      FINISH: begin
        add_operand  = 32'(remainder[23:0]);
      end
      default: begin
      end
    endcase
  end

  assign add_sum = {1'b0, elapsed[31:0]} + {1'b0, add_operand ^ {32{add_subtract}}} + 33'(add_carry);

  // Entry 0 ends less than 2^30 ns ahead
  assign near              = &elapsed[TIME_BITS-1:NEAR_BITS];

  assign shifted           = {remainder, elapsed[TIME_BITS-1]};
  assign divide_difference = {1'b0, shifted} - (CYCLE_BITS+2)'(cycle_time);
  assign walk_difference   = {1'b0, remainder} - (CYCLE_BITS+1)'(read_interval);

  assign found_port  = port;
  assign found_end   = elapsed[31:0];
  assign found_gates = elapsed[39:32];
  assign found_index = elapsed[44:40];

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      port         <= 2'd3;
      ahead        <= 1'b0;
      elapsed      <= '0;
      issue_entry  <= '0;
      return_entry <= '0;
      cycle_time   <= '0;
      remainder    <= '0;
      divide_count <= '0;
      found_valid  <= 1'b0;
    end else begin
      found_valid <= 1'b0;

      if (read_request && read_grant) begin
        issue_entry <= issue_entry + 6'd1;
      end

      if (abort) begin
        state <= IDLE;
      end else begin
        case (state)

          // Port and time
          IDLE: begin
            if (pick_found && !time_step) begin
              port  <= pick_port;
              state <= LOAD;
            end
          end

          // The time is held first, because time_ns arrives late from its
          // wide fan-out.
          LOAD: begin
            elapsed <= time_ns;
            state   <= SPLIT_LOW;
          end

          // T - E a half at a time, the halves turning round through the
          // low 32 bits
          SPLIT_LOW: begin
            ahead   <= add_sum[32];
            elapsed <= {add_sum[31:0], elapsed[TIME_BITS-1:32]};
            state   <= SPLIT_HIGH;
          end

          SPLIT_HIGH: begin
            ahead   <= !add_sum[32];
            elapsed <= {add_sum[31:0], elapsed[TIME_BITS-1:32]};
            state   <= CHOOSE;
          end

          // Before the end of entry 0, the first pass is still in force.
          // An end 2^30 ns or more ahead, after a step back, is searched
          // again later so that every end stays a valid 32-bit compare.
          CHOOSE: begin
            issue_entry  <= '0;
            return_entry <= '0;
            cycle_time   <= '0;
            if (!ahead) begin
              state <= SUM;
            end else if (near) begin
              state <= FIRST;
            end else begin
              state <= IDLE;
            end
          end

          FIRST: begin
            if (read_return) begin
              elapsed[31:0]  <= anchor_time[31:0];
              elapsed[39:32] <= read_gates;
              elapsed[44:40] <= '0;
              found_valid    <= 1'b1;
              state          <= IDLE;
            end
          end

          // Cycle time of the list
          SUM: begin
            if (read_return) begin
              cycle_time   <= cycle_time + CYCLE_BITS'(read_interval);
              return_entry <= return_entry + 6'd1;
              if (sum_last) begin
                remainder    <= '0;
                divide_count <= '0;
                state        <= DIVIDE;
              end
            end
          end

          // Restoring remainder of T - first_end, one bit per cycle after
          // the leading zero bytes. The dividend turns round rather than
          // shifts, so that it stands whole again after the last bit.
          DIVIDE: begin
            if ((remainder == '0) && (elapsed[TIME_BITS-1 -: 8] == 8'd0) && (divide_count < 6'd56)) begin
              elapsed      <= {elapsed[TIME_BITS-9:0], elapsed[TIME_BITS-1 -: 8]};
              divide_count <= divide_count + 6'd8;
            end else begin
              if (divide_difference[CYCLE_BITS+1]) begin
                remainder <= shifted[CYCLE_BITS-1:0];
              end else begin
                remainder <= divide_difference[CYCLE_BITS-1:0];
              end
              elapsed      <= {elapsed[TIME_BITS-2:0], elapsed[TIME_BITS-1]};
              divide_count <= divide_count + 6'd1;
              if (divide_count == 6'(TIME_BITS - 1)) begin
                issue_entry  <= 6'd1;
                return_entry <= 6'd1;
                state        <= WALK;
              end
            end
          end

          // Entry in force, walked from the end of the first entry 0. The
          // time since that end, modulo the cycle time, falls in entry k of
          // the following pass for the first k with r < I(1) + ... + I(k),
          // and past all of them in entry 0. A list rewritten between the
          // two passes may not be found, and is searched again.
          WALK: begin
            if (read_return) begin
              return_entry <= return_entry + 6'd1;
              if (walk_difference[CYCLE_BITS]) begin
                elapsed[31:0]  <= add_sum[31:0];
                elapsed[39:32] <= read_gates;
                elapsed[44:40] <= return_address;
                remainder      <= CYCLE_BITS'(read_interval - remainder[23:0]);
                state          <= FINISH;
              end else if (walk_last) begin
                state <= IDLE;
              end else begin
                remainder <= walk_difference[CYCLE_BITS-1:0];
              end
            end
          end

          // T - r + A(k) + I(k)
          FINISH: begin
            elapsed[31:0] <= add_sum[31:0];
            found_valid   <= 1'b1;
            state         <= IDLE;
          end

          default: begin
            state <= IDLE;
          end

        endcase
      end
    end
  end

endmodule
