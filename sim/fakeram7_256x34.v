// ============================================================================
// fakeram7_256x34.v : behavioural model of the 256x34 table SRAM
// ============================================================================

module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [33:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [33:0] wd_in;
  input              clk;
  input              ce_in;

  reg [33:0] mem [0:255];

  // Read returns the old word, also on a write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
