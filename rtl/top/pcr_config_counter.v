// ============================================================================
// pcr_config_counter.v : 32-bit status counter of up to four events
// ============================================================================

module pcr_config_counter (
  input         clk,
  input         rst_n,
  input  [3:0]  events,
  output [31:0] value
);

  // Events are registered first so the adder starts from flops
  reg  [3:0]  held;
  reg  [31:0] total;

  wire [2:0]  pair_low  = {2'd0, held[0]} + {2'd0, held[1]};
  wire [2:0]  pair_high = {2'd0, held[2]} + {2'd0, held[3]};
  wire [2:0]  step      = pair_low + pair_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      held  <= 4'd0;
      total <= 32'd0;
    end else begin
      held  <= events;
      total <= total + {29'd0, step};
    end
  end

  assign value = total;

endmodule
