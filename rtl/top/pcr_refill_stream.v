// ============================================================================
// pcr_refill_stream.v : spilled beat output register and spare of one reader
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
  output         spare,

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
  reg         spare_valid;
  reg [255:0] spare_data;
  reg         spare_error;
  reg         spare_last;
  reg         was_free;

  // The spare holds the beat behind the output register, so a reader that
  // resumes after a wait finds two beats on hand while the buffer read of the
  // third is on its way.
  wire        advance = !beat_valid | out_ready;

  assign free      = !spare_valid | out_ready;
  assign stalled   = spare_valid & !was_free;
  assign spare     = spare_valid;
  assign out_valid = beat_valid;
  assign out_data  = beat_data;
  assign out_error = beat_error;
  assign out_last  = beat_last;

  // The caller loads a beat only when the stream is free
  always @(posedge clk) begin
    if (advance && spare_valid) begin
      beat_data <= spare_data;
    end else if (advance && in_valid) begin
      beat_data <= in_data;
    end
  end

  always @(posedge clk) begin
    if (in_valid && beat_valid) begin
      spare_data  <= in_data;
      spare_error <= in_error;
      spare_last  <= in_last;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_error  <= 1'b0;
      beat_last   <= 1'b0;
      spare_valid <= 1'b0;
      was_free    <= 1'b1;
    end
    else begin
      if (advance) begin
        beat_valid <= spare_valid | in_valid;
      end
      if (advance && spare_valid) begin
        beat_error <= spare_error;
        beat_last  <= spare_last;
      end else if (advance && in_valid) begin
        beat_error <= in_error;
        beat_last  <= in_last;
      end
      spare_valid <= advance ? spare_valid & in_valid : spare_valid | in_valid;
      was_free    <= free;
    end
  end

endmodule
