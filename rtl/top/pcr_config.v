// ============================================================================
// pcr_config.v : configuration unit and its clock crossing
// ============================================================================

module pcr_config (
  input         clk,
  input         rst_n,
  input         hclk,
  input         hresetn,

  // AHB-Lite
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output        ahb_hresp,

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

  wire        hrst_n;
  wire        req_fabric;
  wire        req_core;
  wire        ack_core;
  wire        ack_fabric;
  wire        core_up_core;
  wire        core_up_fabric;
  wire        ahb_up_core;
  wire        req_write;
  wire        req_mapped;
  wire [3:0]  req_index;
  wire [24:0] req_wdata;
  wire [31:0] core_rdata;

  // ==========================================================================
  // Resets and synchronizers
  // ==========================================================================

  pcr_reset_sync u_hreset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (hrst_n)
  );

  pcr_sync u_req_sync (
    .clk (clk),
    .d   (req_fabric),
    .q   (req_core)
  );

  pcr_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_core),
    .q   (ack_fabric)
  );

  pcr_sync u_core_up_sync (
    .clk (hclk),
    .d   (core_up_core),
    .q   (core_up_fabric)
  );

  pcr_sync u_ahb_up_sync (
    .clk (clk),
    .d   (hrst_n),
    .q   (ahb_up_core)
  );

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  pcr_config_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hrst_n        (hrst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_up       (core_up_fabric),
    .ack           (ack_fabric),
    .core_rdata    (core_rdata),
    .req           (req_fabric),
    .req_write     (req_write),
    .req_mapped    (req_mapped),
    .req_index     (req_index),
    .req_wdata     (req_wdata)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  pcr_config_core u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .req                 (req_core),
    .ahb_up              (ahb_up_core),
    .req_write           (req_write),
    .req_mapped          (req_mapped),
    .req_index           (req_index),
    .req_wdata           (req_wdata),
    .ack                 (ack_core),
    .rdata               (core_rdata),
    .core_up             (core_up_core),
    .banks_clear_done    (banks_clear_done),
    .ring_empty          (ring_empty),
    .free_lines          (free_lines),
    .ring_events         (ring_events),
    .spill_events        (spill_events),
    .zero_events         (zero_events),
    .writer_error_events (writer_error_events),
    .fetch_events        (fetch_events),
    .fetch_error_events  (fetch_error_events),
    .axi_error_events    (axi_error_events),
    .free_event          (free_event),
    .core_ready          (core_ready),
    .core_ready_next     (core_ready_next),
    .core_live_next      (core_live_next),
    .ring_base           (ring_base),
    .ring_end            (ring_end),
    .spill_base          (spill_base),
    .load                (load),
    .load_seg_shift      (load_seg_shift),
    .load_ring_base      (load_ring_base)
  );

endmodule
