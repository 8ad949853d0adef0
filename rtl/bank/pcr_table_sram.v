// ============================================================================
// pcr_table_sram.v : patch table SRAM wrapper, 256 x 34
// ============================================================================

module pcr_table_sram (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [33:0] wdata,
  output wire [33:0] rdata
);

  fakeram7_256x34 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
