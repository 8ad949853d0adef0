// ============================================================================
// pcr_bank.v : bank partition, ring lines and patch table slice
// ============================================================================

`include "pcr_params.vh"

module pcr_bank (
  input  wire         clk,
  input  wire         rst_n,

  // Scan is inserted by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out,

  // Ring write
  input  wire         req_wr_valid,
  input  wire [8:0]   req_wr_row,
  input  wire [255:0] req_wr_data,

  // Ring read and take
  input  wire         req_rd_valid,
  input  wire         req_rd_reader,
  input  wire [8:0]   req_rd_row,
  input  wire [1:0]   req_take,

  // Table operation
  input  wire         req_tab_valid,
  input  wire         req_tab_create,
  input  wire [1:0]   req_tab_tag,
  input  wire [8:0]   req_tab_index,
  input  wire [7:0]   req_tab_count,
  input  wire [1:0]   req_tab_beats,
  input  wire [10:0]  req_tab_line,
  input  wire [5:0]   req_tab_segment,
  input  wire         req_tab_spilled,
  input  wire         req_tab_pending,

  // Read beat
  output wire         ret_beat_valid,
  output wire         ret_beat_reader,
  output wire [255:0] ret_beat_data,

  // Table result
  output wire         ret_tab_valid,
  output wire         ret_tab_create,
  output wire [1:0]   ret_tab_tag,
  output wire [8:0]   ret_tab_index,
  output wire         ret_tab_error,
  output wire         ret_tab_freed,
  output wire         ret_tab_spilled,
  output wire         ret_tab_pending,
  output wire [1:0]   ret_tab_beats,
  output wire [10:0]  ret_tab_line,
  output wire [5:0]   ret_tab_segment,

  // Status
  output wire         ret_clear_done,
  output wire         ret_wbuf_full
);

  // The queues take their depth from the same define
  /* verilator lint_off UNUSEDPARAM */
  parameter RRQ_DEPTH = `PCR_RRQ_DEPTH;
  /* verilator lint_on UNUSEDPARAM */

  assign scan_out = 4'b0000;

  // ==========================================================================
  // Patch table
  // ==========================================================================

  pcr_bank_table u_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_tab_valid   (req_tab_valid),
    .req_tab_create  (req_tab_create),
    .req_tab_tag     (req_tab_tag),
    .req_tab_index   (req_tab_index),
    .req_tab_count   (req_tab_count),
    .req_tab_beats   (req_tab_beats),
    .req_tab_line    (req_tab_line),
    .req_tab_segment (req_tab_segment),
    .req_tab_spilled (req_tab_spilled),
    .req_tab_pending (req_tab_pending),
    .ret_tab_valid   (ret_tab_valid),
    .ret_tab_create  (ret_tab_create),
    .ret_tab_tag     (ret_tab_tag),
    .ret_tab_index   (ret_tab_index),
    .ret_tab_error   (ret_tab_error),
    .ret_tab_freed   (ret_tab_freed),
    .ret_tab_spilled (ret_tab_spilled),
    .ret_tab_pending (ret_tab_pending),
    .ret_tab_beats   (ret_tab_beats),
    .ret_tab_line    (ret_tab_line),
    .ret_tab_segment (ret_tab_segment),
    .ret_clear_done  (ret_clear_done)
  );

  // ==========================================================================
  // Ring lines
  // ==========================================================================

  wire         beat_valid;
  wire         beat_reader;
  wire [255:0] beat_data;

  pcr_bank_ring u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_wr_valid  (req_wr_valid),
    .req_wr_row    (req_wr_row),
    .req_wr_data   (req_wr_data),
    .req_rd_valid  (req_rd_valid),
    .req_rd_reader (req_rd_reader),
    .req_rd_row    (req_rd_row),
    .beat_valid    (beat_valid),
    .beat_reader   (beat_reader),
    .beat_data     (beat_data),
    .ret_wbuf_full (ret_wbuf_full)
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  pcr_bank_return u_return (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_reader     (beat_reader),
    .beat_data       (beat_data),
    .req_take        (req_take),
    .ret_beat_valid  (ret_beat_valid),
    .ret_beat_reader (ret_beat_reader),
    .ret_beat_data   (ret_beat_data)
  );

endmodule
