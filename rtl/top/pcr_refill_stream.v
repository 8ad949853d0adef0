// ============================================================================
// pcr_refill_stream.v : spilled beat output register of one reader
// ============================================================================

module pcr_refill_stream (
  input          clk,
  input          rst_n,

  input          in_valid,
  input  [255:0] in_data,
  input          in_error,
  input          in_last,
  output         free,
  output         stalled,

  output         out_valid,
  output [255:0] out_data,
  output         out_error,
  output         out_last,
  input          out_ready
);

  reg         beat_valid;
  reg [255:0] beat_data;
  reg         beat_error;
  reg         beat_last;
  reg         was_free;

  assign free      = !beat_valid | out_ready;
  assign stalled   = beat_valid & !was_free;
  assign out_valid = beat_valid;
  assign out_data  = beat_data;
  assign out_error = beat_error;
  assign out_last  = beat_last;

  // The caller loads a beat only when the register is free
  always @(posedge clk) begin
    if (in_valid) begin
      beat_data <= in_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_error <= 1'b0;
      beat_last  <= 1'b0;
      was_free   <= 1'b1;
    end
    else begin
      if (free) begin
        beat_valid <= in_valid;
      end
      if (in_valid) begin
        beat_error <= in_error;
        beat_last  <= in_last;
      end
      was_free <= free;
    end
  end

endmodule
