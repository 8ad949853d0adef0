// ============================================================================
// pcr_config_core.v : working configuration, status counters, core side
// ============================================================================

module pcr_config_core (
  input         clk,
  input         rst_n,

  // Crossing from the fabric side, request synchronized outside
  input         req,
  input         ahb_up,
  input         req_write,
  input         req_mapped,
  input  [3:0]  req_index,
  input  [24:0] req_wdata,
  output        ack,
  output [31:0] rdata,
  output        core_up,

  // Core state
  input         banks_clear_done,
  input         ring_empty,
  input  [11:0] free_lines,

  // Status events
  input  [1:0]  ring_events,
  input  [1:0]  spill_events,
  input  [1:0]  zero_events,
  input  [3:0]  writer_error_events,
  input  [1:0]  fetch_events,
  input  [1:0]  fetch_error_events,
  input  [1:0]  axi_error_events,
  input         free_event,

  // Working configuration
  output        core_ready,
  output        core_ready_next,
  output        core_live_next,
  output [10:0] ring_base,
  output [10:0] ring_end,
  output [21:0] spill_base,
  output        load,
  output [2:0]  load_seg_shift,
  output [10:0] load_ring_base
);

  // ==========================================================================
  // Access
  // ==========================================================================

  reg         acknowledge;
  reg  [31:0] read_data;
  reg         up;
  reg         ready;
  wire [7:0]  settled;

  // The fabric side is not served while it is in reset, and the core does
  // not act while it clears its tables, so the fabric side times out to an
  // ERROR response on its synchronized copy of core_up. An access to a
  // status counter waits while a carry inside it is still on its way.
  wire        steady = ~req_index[3] | settled[req_index[2:0]];
  wire        access = req & ~acknowledge & ahb_up & up & steady;
  wire        write  = access & req_write & req_mapped;

  always @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!ahb_up) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!req) begin
      acknowledge <= 1'b0;
    end
  end

  assign ack     = acknowledge;
  assign rdata   = read_data;
  assign core_up = up;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  reg         enable;
  reg  [10:0] base_written;
  reg  [2:0]  shift_written;
  reg  [13:0] spill_low_written;
  reg  [7:0]  spill_high_written;
  reg  [10:0] base_working;
  reg  [2:0]  shift_working;
  reg  [13:0] spill_low_working;
  reg  [7:0]  spill_high_working;
  reg  [10:0] end_working;

  // SEG_SHIFT values outside 1 to 5 are stored as the nearest legal one
  wire [2:0]  shift_value = req_wdata[2:0];
  wire [2:0]  shift_legal = (shift_value == 3'd0) ? 3'd1 : ((shift_value > 3'd5) ? 3'd5 : shift_value);

  wire        enable_next = (write & (req_index == 4'd0)) ? req_wdata[0] : enable;
  wire [10:0] written_lines = 11'd64 << shift_written;

  assign core_live_next  = rst_n & banks_clear_done;
  assign core_ready_next = core_live_next & enable_next;
  assign load            = ~enable & ring_empty;

  always @(posedge clk) begin
    if (!rst_n) begin
      up                 <= 1'b0;
      ready              <= 1'b0;
      enable             <= 1'b1;
      base_written       <= 11'd0;
      shift_written      <= 3'd5;
      spill_low_written  <= 14'd0;
      spill_high_written <= 8'd0;
      base_working       <= 11'd0;
      shift_working      <= 3'd5;
      spill_low_working  <= 14'd0;
      spill_high_working <= 8'd0;
      end_working        <= 11'd0;
    end else begin
      up     <= banks_clear_done;
      ready  <= core_ready_next;
      enable <= enable_next;
      if (write & (req_index == 4'd2)) begin
        base_written <= req_wdata[10:0];
      end
      if (write & (req_index == 4'd3)) begin
        shift_written <= shift_legal;
      end
      if (write & (req_index == 4'd4)) begin
        spill_low_written <= req_wdata[24:11];
      end
      if (write & (req_index == 4'd5)) begin
        spill_high_written <= req_wdata[7:0];
      end
      if (load) begin
        base_working       <= base_written;
        shift_working      <= shift_written;
        spill_low_working  <= spill_low_written;
        spill_high_working <= spill_high_written;
        end_working        <= base_written + written_lines;
      end
    end
  end

  assign core_ready     = ready;
  assign ring_base      = base_working;
  assign ring_end       = end_working;
  assign spill_base     = {spill_high_working, spill_low_working};
  assign load_seg_shift = shift_written;
  assign load_ring_base = base_written;

  // ==========================================================================
  // Status counters
  // ==========================================================================

  wire [31:0] ring_records;
  wire [31:0] spill_records;
  wire [31:0] zero_drops;
  wire [31:0] writer_errors;
  wire [31:0] fetches;
  wire [31:0] fetch_errors;
  wire [31:0] axi_errors;
  wire [31:0] frees;

  pcr_config_counter u_ring_records (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  ({2'd0, ring_events}),
    .value   (ring_records),
    .settled (settled[0])
  );

  pcr_config_counter u_spill_records (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  ({2'd0, spill_events}),
    .value   (spill_records),
    .settled (settled[1])
  );

  pcr_config_counter u_zero_drops (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  ({2'd0, zero_events}),
    .value   (zero_drops),
    .settled (settled[2])
  );

  pcr_config_counter u_writer_errors (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  (writer_error_events),
    .value   (writer_errors),
    .settled (settled[3])
  );

  pcr_config_counter u_fetches (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  ({2'd0, fetch_events}),
    .value   (fetches),
    .settled (settled[4])
  );

  pcr_config_counter u_fetch_errors (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  ({2'd0, fetch_error_events}),
    .value   (fetch_errors),
    .settled (settled[5])
  );

  pcr_config_counter u_axi_errors (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  ({2'd0, axi_error_events}),
    .value   (axi_errors),
    .settled (settled[6])
  );

  pcr_config_counter u_frees (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  ({3'd0, free_event}),
    .value   (frees),
    .settled (settled[7])
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  wire [11:0] working_lines = 12'd64 << shift_working;
  wire [11:0] used_lines    = working_lines - free_lines;
  reg  [31:0] read_value;

  always @(*) begin
    case (req_index)
      4'd0:    read_value = {31'd0, enable};
      4'd1:    read_value = {15'd0, ring_empty, 4'd0, used_lines};
      4'd2:    read_value = {21'd0, base_working};
      4'd3:    read_value = {29'd0, shift_working};
      4'd4:    read_value = {spill_low_working, 18'd0};
      4'd5:    read_value = {24'd0, spill_high_working};
      4'd8:    read_value = ring_records;
      4'd9:    read_value = spill_records;
      4'd10:   read_value = zero_drops;
      4'd11:   read_value = writer_errors;
      4'd12:   read_value = fetches;
      4'd13:   read_value = fetch_errors;
      4'd14:   read_value = axi_errors;
      4'd15:   read_value = frees;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (access) begin
      read_data <= req_mapped ? read_value : 32'd0;
    end
  end

endmodule
