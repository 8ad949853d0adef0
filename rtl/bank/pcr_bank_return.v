// ============================================================================
// pcr_bank_return.v : read-return queues and return register
// ============================================================================

module pcr_bank_return (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         beat_valid,
  input  wire         beat_reader,
  input  wire [255:0] beat_data,
  input  wire [1:0]   req_take,

  output reg          ret_beat_valid,
  output reg          ret_beat_reader,
  output reg  [255:0] ret_beat_data
);

  // ==========================================================================
  // Queue control
  // ==========================================================================

  // A take of a reader whose queue is empty returns the arriving beat
  wire [1:0]   arrive;
  wire [1:0]   empty;
  wire [1:0]   direct;
  wire [1:0]   push;
  wire [1:0]   pop;
  wire [255:0] head_0;
  wire [255:0] head_1;

  assign arrive[0] = beat_valid & ~beat_reader;
  assign arrive[1] = beat_valid & beat_reader;
  assign direct = req_take & empty;
  assign push = arrive & ~direct;
  assign pop = req_take & ~empty;

  // ==========================================================================
  // Queues
  // ==========================================================================

  pcr_bank_rrq u_rrq_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push[0]),
    .fill      (arrive[0]),
    .push_data (beat_data),
    .pop       (pop[0]),
    .head_data (head_0),
    .empty     (empty[0])
  );

  pcr_bank_rrq u_rrq_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push[1]),
    .fill      (arrive[1]),
    .push_data (beat_data),
    .pop       (pop[1]),
    .head_data (head_1),
    .empty     (empty[1])
  );

  // ==========================================================================
  // Return register
  // ==========================================================================

  // Loaded every cycle, so the data is zero in a cycle without a take
  wire [255:0] take_data;

  assign take_data = ({256{|direct}} & beat_data) | ({256{pop[0]}} & head_0) | ({256{pop[1]}} & head_1);

  always @(posedge clk) begin
    if (!rst_n) begin
      ret_beat_valid <= 1'b0;
    end else begin
      ret_beat_valid <= |req_take;
    end
  end

  always @(posedge clk) begin
    ret_beat_reader <= req_take[1];
    ret_beat_data   <= take_data;
  end

endmodule
