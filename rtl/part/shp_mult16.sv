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
  // Stage 1: carry-save reduction of the 14 partial products and the addend
  // ==========================================================================

  // Each level is a row of 3:2 compressors on whole words. Six levels take
  // up to 19 rows, so the addend row costs no depth and stage 1 stays six
  // full-adder delays deep whatever adder synthesis picks for stage 2. The
  // multiplier, an elapsed time of at most 8,192, needs 14 bits, and the
  // sum then stays below 2^30, as does every partial sum and carry.
  logic [29:0] row    [15];
  logic [29:0] level1 [10];
  logic [29:0] level2 [7];
  logic [29:0] level3 [5];
  logic [29:0] level4 [4];
  logic [29:0] level5 [3];
  logic [29:0] level6 [2];

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      row[i] = {14'b0, multiplicand & {16{multiplier[i]}}} << i;
    end
    row[14] = {14'b0, addend};
  end

  // 15 rows to 10
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      level1[2*k]   = row[3*k] ^ row[3*k+1] ^ row[3*k+2];
      level1[2*k+1] = ((row[3*k] & row[3*k+1]) | (row[3*k] & row[3*k+2]) | (row[3*k+1] & row[3*k+2])) << 1;
    end
  end

  // 10 rows to 7
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level2[2*k]   = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
      level2[2*k+1] = ((level1[3*k] & level1[3*k+1]) | (level1[3*k] & level1[3*k+2]) | (level1[3*k+1] & level1[3*k+2])) << 1;
    end
    level2[6] = level1[9];
  end

  // 7 rows to 5
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      level3[2*k]   = level2[3*k] ^ level2[3*k+1] ^ level2[3*k+2];
      level3[2*k+1] = ((level2[3*k] & level2[3*k+1]) | (level2[3*k] & level2[3*k+2]) | (level2[3*k+1] & level2[3*k+2])) << 1;
    end
    level3[4] = level2[6];
  end

  // 5 rows to 4
  always_comb begin
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
    level4[3] = level3[4];
  end

  // 4 rows to 3
  always_comb begin
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    level5[2] = level4[3];
  end

  // 3 rows to 2
  always_comb begin
    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
  end

  // The carry row's bit 0 is always 0 and is not held.
  logic [29:0] sum_q;
  logic [29:1] carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q   <= '0;
      carry_q <= '0;
    end else begin
      sum_q   <= level6[0];
      carry_q <= level6[1][29:1];
    end
  end

  // ==========================================================================
  // Stage 2: carry-select add
  // ==========================================================================

  // The upper part is summed for both carries and picked by the lower
  // carry, so the longest chain is 16 bits even where synthesis builds
  // ripple adders to save area.
  logic [16:0] lower_sum;
  logic [13:0] upper_sum;
  logic [13:0] upper_sum_carry;

  assign lower_sum       = {1'b0, sum_q[15:0]} + {1'b0, carry_q[15:1], 1'b0};
  assign upper_sum       = sum_q[29:16] + carry_q[29:16];
  assign upper_sum_carry = sum_q[29:16] + carry_q[29:16] + 14'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {(lower_sum[16] ? upper_sum_carry : upper_sum), lower_sum[15:0]};
    end
  end

endmodule
