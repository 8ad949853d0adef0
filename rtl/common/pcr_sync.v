// ============================================================================
// pcr_sync.v : two-flop synchronizer
// ============================================================================

module pcr_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage0;
  reg [WIDTH-1:0] stage1;

  always @(posedge clk) begin
    stage0 <= d;
    stage1 <= stage0;
  end

  assign q = stage1;

endmodule
