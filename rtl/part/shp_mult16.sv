// ============================================================================
// shp_mult16.sv
// Two-stage 16 by 14 unsigned multiply-add
// ============================================================================

module shp_mult16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] multiplicand,
  input  logic [13:0] multiplier,
  input  logic [15:0] addend,
  output logic [29:0] product
);

  // ==========================================================================
  // Stage 1: two 16 by 7 products
  // ==========================================================================

  // The multiplier, an elapsed time of at most 8,192, is split in two 7-bit
  // halves. The addend rides on the low half, whose sum stays below
  // 128 x 65,536 = 2^23, as does the high half's product.
  logic [22:0] low_sum;
  logic [22:0] high_sum;
  logic [22:0] low_q;
  logic [22:0] high_q;

  assign low_sum  = {7'b0, multiplicand} * {16'b0, multiplier[6:0]} + {7'b0, addend};
  assign high_sum = {7'b0, multiplicand} * {16'b0, multiplier[13:7]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q  <= '0;
      high_q <= '0;
    end else begin
      low_q  <= low_sum;
      high_q <= high_sum;
    end
  end

  // ==========================================================================
  // Stage 2: sum of the halves
  // ==========================================================================

  // The full sum stays below 2^30 (65,535 x 16,383 + 65,535)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {high_q, 7'b0} + {7'b0, low_q};
    end
  end

endmodule
