// ============================================================================
// pcr_config_counter.v : 32-bit status counter of up to four events
// ============================================================================

module pcr_config_counter (
  input         clk,
  input         rst_n,
  input  [3:0]  events,
  output [31:0] value,
  output        settled
);

  // Events are registered first so the adder starts from flops
  reg  [3:0]  held;
  reg  [7:0]  low;
  reg  [11:0] middle;
  reg  [11:0] high;
  reg         low_carry;
  reg         middle_carry;

  wire [2:0]  pair_low  = {2'd0, held[0]} + {2'd0, held[1]};
  wire [2:0]  pair_high = {2'd0, held[2]} + {2'd0, held[3]};
  wire [2:0]  step      = pair_low + pair_high;

  // Each field takes the carry of the field below one cycle later, so the
  // value is whole only while no carry waits. A read is held until then.
  wire [8:0]  low_sum    = {1'b0, low} + {6'd0, step};
  wire [12:0] middle_sum = {1'b0, middle} + {12'd0, low_carry};

  always @(posedge clk) begin
    if (!rst_n) begin
      held         <= 4'd0;
      low          <= 8'd0;
      middle       <= 12'd0;
      high         <= 12'd0;
      low_carry    <= 1'b0;
      middle_carry <= 1'b0;
    end else begin
      held         <= events;
      low          <= low_sum[7:0];
      low_carry    <= low_sum[8];
      middle       <= middle_sum[11:0];
      middle_carry <= middle_sum[12];
      high         <= high + {11'd0, middle_carry};
    end
  end

  assign value   = {high, middle, low};
  assign settled = ~low_carry & ~middle_carry;

endmodule
