// ============================================================================
// shp_sram_256x32.sv
// Gate list memory for the gate engine unit bench
// ============================================================================

// Stands in for the list memory wrapper with the same ports and timing:
// read data follows the edge that takes the read and holds until the next
// read. Words that were never written read as unknown.
module shp_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] words [256];

  always_ff @(posedge clk) begin
    if (enable && write) begin
      words[addr] <= wdata;
    end
    if (enable && !write) begin
      rdata <= words[addr];
    end
  end

endmodule
