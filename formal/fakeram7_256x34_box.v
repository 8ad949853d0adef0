// ============================================================================
// fakeram7_256x34_box.v : table SRAM stand-in for the formal check
// ============================================================================

// Its read data takes any value at any step. The table proofs turn the
// wrappers into ports, so it is read only to complete the hierarchy.
module fakeram7_256x34 (
  output [33:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [33:0] wd_in,
  input         clk,
  input         ce_in
);
  (* anyseq *) wire [33:0] free_data;
  assign rd_out = free_data;
endmodule
