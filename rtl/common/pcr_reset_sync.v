// ============================================================================
// pcr_reset_sync.v : reset synchronizer, asynchronous assertion
// ============================================================================

module pcr_reset_sync (
  input  clk,
  input  rst_n_in,
  output rst_n_out
);

  reg stage0;
  reg stage1;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  assign rst_n_out = stage1;

endmodule
