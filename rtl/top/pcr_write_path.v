// ============================================================================
// pcr_write_path.v : hull writers, allocator, spill and configuration
// ============================================================================

module pcr_write_path (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,

  // Hull writers
  input          hull0_valid,
  output         hull0_ready,
  input  [255:0] hull0_data,
  input          hull0_last,
  input          hull1_valid,
  output         hull1_ready,
  input  [255:0] hull1_data,
  input          hull1_last,
  output         hull_free_valid,
  input          hull_free_ready,
  output [10:0]  hull_free_patch,

  // AXI4 write channels
  output         axi_awvalid,
  input          axi_awready,
  output         axi_awid,
  output [39:0]  axi_awaddr,
  output [7:0]   axi_awlen,
  output [2:0]   axi_awsize,
  output [1:0]   axi_awburst,
  output         axi_wvalid,
  input          axi_wready,
  output [255:0] axi_wdata,
  output [31:0]  axi_wstrb,
  output         axi_wlast,
  input          axi_bvalid,
  output         axi_bready,
  input          axi_bid,
  input  [1:0]   axi_bresp,

  // AHB-Lite slave
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,

  // Ring beats to the crossbar
  output [1:0]   wr_valid,
  output [10:0]  wr_line0,
  output [10:0]  wr_line1,
  output [255:0] wr_data0,
  output [255:0] wr_data1,
  input  [1:0]   wr_grant,

  // Create operations to the crossbar
  output [1:0]   cr_valid,
  output [10:0]  cr_patch0,
  output [10:0]  cr_patch1,
  output [7:0]   cr_count0,
  output [7:0]   cr_count1,
  output [1:0]   cr_beats0,
  output [1:0]   cr_beats1,
  output [10:0]  cr_line0,
  output [10:0]  cr_line1,
  output [5:0]   cr_segment0,
  output [5:0]   cr_segment1,
  output [1:0]   cr_spilled,
  output [1:0]   cr_pending,
  output [1:0]   cr_behind,
  input  [1:0]   cr_grant,
  input  [1:0]   cres_valid,
  input  [1:0]   cres_error,

  // In-progress queries: each reader's candidate (0, 1) and ask (2, 3)
  input  [10:0]  busy_patch0,
  input  [10:0]  busy_patch1,
  input  [10:0]  busy_patch2,
  input  [10:0]  busy_patch3,
  output [3:0]   busy,

  // Released frees
  input  [1:0]   fr_valid,
  input  [10:0]  fr_patch0,
  input  [10:0]  fr_patch1,
  input  [1:0]   fr_onchip,
  input  [5:0]   fr_segment0,
  input  [5:0]   fr_segment1,
  output [1:0]   fr_ready,

  // Readiness and working configuration
  input          banks_clear_done,
  output         core_ready,
  output [10:0]  cfg_ring_base,
  output [10:0]  cfg_ring_end,
  output [21:0]  cfg_spill_base,

  // Read-side status events
  input  [1:0]   ev_fetch,
  input  [1:0]   ev_fetch_error,
  input          ev_read_error
);

  // AWID is always 0 and every spill burst is one record, so BID carries
  // nothing, and every access is taken as a word whatever HSIZE says.
  wire           unused_inputs = &{axi_bid, ahb_hsize, 1'b0};

  assign axi_awid    = 1'b0;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wstrb   = 32'hffff_ffff;

  // ==========================================================================
  // Connections
  // ==========================================================================

  wire           core_ready_next;
  wire           core_live_next;
  wire           load;
  wire [2:0]     load_seg_shift;
  wire [10:0]    load_ring_base;
  wire [11:0]    free_lines;
  wire           counters_zero;

  wire [1:0]     alloc_request;
  wire [1:0]     alloc_beats0;
  wire [1:0]     alloc_beats1;
  wire [1:0]     alloc_fits;
  wire           alloc_fits1_alone;
  wire [10:0]    alloc_line0;
  wire [10:0]    alloc_line1;
  wire [5:0]     alloc_segment0;
  wire [5:0]     alloc_segment1;
  wire [1:0]     release_valid;
  wire [5:0]     release_segment0;
  wire [5:0]     release_segment1;

  wire [1:0]     spill_request;
  wire [10:0]    spill_patch0;
  wire [10:0]    spill_patch1;
  wire [1:0]     spill_beats0;
  wire [1:0]     spill_beats1;
  wire [1:0]     spill_known;
  wire [1:0]     spill_drop;
  wire [1:0]     spill_done;
  wire [1:0]     spill_done_error;
  wire [1:0]     spill_start;
  wire [1:0]     spill_beat_valid;
  wire [1:0]     spill_beat_last;
  wire [255:0]   spill_beat_data0;
  wire [255:0]   spill_beat_data1;
  wire [1:0]     spill_load;
  wire           spill_idle;
  wire           spill_error;

  wire [1:0]     drop_valid;
  wire [10:0]    drop_patch0;
  wire [10:0]    drop_patch1;
  wire [1:0]     drop_accept;

  wire [3:0]     busy_hull0;
  wire [3:0]     busy_hull1;
  wire [3:0]     busy_spill;
  wire [1:0]     hull_idle;

  wire [1:0]     ring_stored;
  wire [1:0]     spill_stored;
  wire [1:0]     zero_stored;
  wire [1:0]     live_error;
  wire [1:0]     last_error;

  wire [1:0]     free_accept = fr_valid & fr_ready & fr_onchip;
  wire           ring_empty  = counters_zero & (&hull_idle) & spill_idle;

  assign busy = busy_hull0 | busy_hull1 | busy_spill;

  // ==========================================================================
  // Hull writers
  // ==========================================================================

  pcr_hull_port u_hull0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .accept_enable    (core_ready_next),
    .beat_enable      (core_live_next),
    .ring_base        (cfg_ring_base),
    .ring_end         (cfg_ring_end),
    .hull_valid       (hull0_valid),
    .hull_ready       (hull0_ready),
    .hull_data        (hull0_data),
    .hull_last        (hull0_last),
    .alloc_request    (alloc_request[0]),
    .alloc_beats      (alloc_beats0),
    .alloc_fits       (alloc_fits[0]),
    .alloc_fits_alone (alloc_fits[0]),
    .alloc_line_alone (alloc_line0),
    .decide_defer     (1'b0),
    .alloc_line       (alloc_line0),
    .alloc_segment    (alloc_segment0),
    .release_valid    (release_valid[0]),
    .release_segment  (release_segment0),
    .wr_valid         (wr_valid[0]),
    .wr_line          (wr_line0),
    .wr_data          (wr_data0),
    .wr_grant         (wr_grant[0]),
    .cr_valid         (cr_valid[0]),
    .cr_patch         (cr_patch0),
    .cr_count         (cr_count0),
    .cr_beats         (cr_beats0),
    .cr_line          (cr_line0),
    .cr_segment       (cr_segment0),
    .cr_spilled       (cr_spilled[0]),
    .cr_pending       (cr_pending[0]),
    .cr_behind        (cr_behind[0]),
    .cr_grant         (cr_grant[0]),
    .cres_valid       (cres_valid[0]),
    .cres_error       (cres_error[0]),
    .spill_request    (spill_request[0]),
    .spill_patch      (spill_patch0),
    .spill_beats      (spill_beats0),
    .spill_known      (spill_known[0]),
    .spill_drop       (spill_drop[0]),
    .spill_start      (spill_start[0]),
    .spill_beat_valid (spill_beat_valid[0]),
    .spill_beat_last  (spill_beat_last[0]),
    .spill_beat_data  (spill_beat_data0),
    .spill_load       (spill_load[0]),
    .spill_done       (spill_done[0]),
    .spill_done_error (spill_done_error[0]),
    .drop_valid       (drop_valid[0]),
    .drop_patch       (drop_patch0),
    .drop_accept      (drop_accept[0]),
    .busy_patch0      (busy_patch0),
    .busy_patch1      (busy_patch1),
    .busy_patch2      (busy_patch2),
    .busy_patch3      (busy_patch3),
    .busy             (busy_hull0),
    .idle             (hull_idle[0]),
    .ring_stored      (ring_stored[0]),
    .spill_stored     (spill_stored[0]),
    .zero_stored      (zero_stored[0]),
    .live_error       (live_error[0]),
    .last_error       (last_error[0])
  );

  pcr_hull_port u_hull1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .accept_enable    (core_ready_next),
    .beat_enable      (core_live_next),
    .ring_base        (cfg_ring_base),
    .ring_end         (cfg_ring_end),
    .hull_valid       (hull1_valid),
    .hull_ready       (hull1_ready),
    .hull_data        (hull1_data),
    .hull_last        (hull1_last),
    .alloc_request    (alloc_request[1]),
    .alloc_beats      (alloc_beats1),
    .alloc_fits       (alloc_fits[1]),
    .alloc_fits_alone (alloc_fits1_alone),
    .alloc_line_alone (alloc_line0),
    .decide_defer     (alloc_request[0]),
    .alloc_line       (alloc_line1),
    .alloc_segment    (alloc_segment1),
    .release_valid    (release_valid[1]),
    .release_segment  (release_segment1),
    .wr_valid         (wr_valid[1]),
    .wr_line          (wr_line1),
    .wr_data          (wr_data1),
    .wr_grant         (wr_grant[1]),
    .cr_valid         (cr_valid[1]),
    .cr_patch         (cr_patch1),
    .cr_count         (cr_count1),
    .cr_beats         (cr_beats1),
    .cr_line          (cr_line1),
    .cr_segment       (cr_segment1),
    .cr_spilled       (cr_spilled[1]),
    .cr_pending       (cr_pending[1]),
    .cr_behind        (cr_behind[1]),
    .cr_grant         (cr_grant[1]),
    .cres_valid       (cres_valid[1]),
    .cres_error       (cres_error[1]),
    .spill_request    (spill_request[1]),
    .spill_patch      (spill_patch1),
    .spill_beats      (spill_beats1),
    .spill_known      (spill_known[1]),
    .spill_drop       (spill_drop[1]),
    .spill_start      (spill_start[1]),
    .spill_beat_valid (spill_beat_valid[1]),
    .spill_beat_last  (spill_beat_last[1]),
    .spill_beat_data  (spill_beat_data1),
    .spill_load       (spill_load[1]),
    .spill_done       (spill_done[1]),
    .spill_done_error (spill_done_error[1]),
    .drop_valid       (drop_valid[1]),
    .drop_patch       (drop_patch1),
    .drop_accept      (drop_accept[1]),
    .busy_patch0      (busy_patch0),
    .busy_patch1      (busy_patch1),
    .busy_patch2      (busy_patch2),
    .busy_patch3      (busy_patch3),
    .busy             (busy_hull1),
    .idle             (hull_idle[1]),
    .ring_stored      (ring_stored[1]),
    .spill_stored     (spill_stored[1]),
    .zero_stored      (zero_stored[1]),
    .live_error       (live_error[1]),
    .last_error       (last_error[1])
  );

  // ==========================================================================
  // Allocator
  // ==========================================================================

  pcr_allocator u_allocator (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_base        (cfg_ring_base),
    .load             (load),
    .load_seg_shift   (load_seg_shift),
    .load_ring_base   (load_ring_base),
    .request0         (alloc_request[0]),
    .beats0           (alloc_beats0),
    .fits0            (alloc_fits[0]),
    .line0            (alloc_line0),
    .segment0         (alloc_segment0),
    .request1         (alloc_request[1]),
    .beats1           (alloc_beats1),
    .fits1            (alloc_fits[1]),
    .fits1_alone      (alloc_fits1_alone),
    .line1            (alloc_line1),
    .segment1         (alloc_segment1),
    .release0_valid   (release_valid[0]),
    .release0_segment (release_segment0),
    .release1_valid   (release_valid[1]),
    .release1_segment (release_segment1),
    .free0_valid      (free_accept[0]),
    .free0_segment    (fr_segment0),
    .free1_valid      (free_accept[1]),
    .free1_segment    (fr_segment1),
    .free_lines       (free_lines),
    .counters_zero    (counters_zero)
  );

  // ==========================================================================
  // Spill engine
  // ==========================================================================

  pcr_spill u_spill (
    .clk            (clk),
    .rst_n          (rst_n),
    .spill_base     (cfg_spill_base),
    .request0       (spill_request[0]),
    .patch0         (spill_patch0),
    .beats0         (spill_beats0),
    .known0         (spill_known[0]),
    .drop0          (spill_drop[0]),
    .start0         (spill_start[0]),
    .beat_valid0    (spill_beat_valid[0]),
    .beat_last0     (spill_beat_last[0]),
    .beat_data0     (spill_beat_data0),
    .load0          (spill_load[0]),
    .result_valid0  (spill_done[0]),
    .result_error0  (spill_done_error[0]),
    .request1       (spill_request[1]),
    .patch1         (spill_patch1),
    .beats1         (spill_beats1),
    .known1         (spill_known[1]),
    .drop1          (spill_drop[1]),
    .start1         (spill_start[1]),
    .beat_valid1    (spill_beat_valid[1]),
    .beat_last1     (spill_beat_last[1]),
    .beat_data1     (spill_beat_data1),
    .load1          (spill_load[1]),
    .result_valid1  (spill_done[1]),
    .result_error1  (spill_done_error[1]),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .busy_patch0    (busy_patch0),
    .busy_patch1    (busy_patch1),
    .busy_patch2    (busy_patch2),
    .busy_patch3    (busy_patch3),
    .busy           (busy_spill),
    .idle           (spill_idle),
    .response_error (spill_error)
  );

  // ==========================================================================
  // Freed-patch report
  // ==========================================================================

  pcr_free_report u_free_report (
    .clk             (clk),
    .rst_n           (rst_n),
    .fr_valid        (fr_valid),
    .fr_patch0       (fr_patch0),
    .fr_patch1       (fr_patch1),
    .fr_ready        (fr_ready),
    .fr_hold         (release_valid),
    .drop0_valid     (drop_valid[0]),
    .drop0_patch     (drop_patch0),
    .drop0_accept    (drop_accept[0]),
    .drop1_valid     (drop_valid[1]),
    .drop1_patch     (drop_patch1),
    .drop1_accept    (drop_accept[1]),
    .hull_free_valid (hull_free_valid),
    .hull_free_ready (hull_free_ready),
    .hull_free_patch (hull_free_patch)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  pcr_config u_config (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .banks_clear_done    (banks_clear_done),
    .ring_empty          (ring_empty),
    .free_lines          (free_lines),
    .ring_events         (ring_stored),
    .spill_events        (spill_stored),
    .zero_events         (zero_stored),
    .writer_error_events ({last_error, live_error}),
    .fetch_events        (ev_fetch),
    .fetch_error_events  (ev_fetch_error),
    .axi_error_events    ({ev_read_error, spill_error}),
    .free_event          (hull_free_valid & hull_free_ready),
    .core_ready          (core_ready),
    .core_ready_next     (core_ready_next),
    .core_live_next      (core_live_next),
    .ring_base           (cfg_ring_base),
    .ring_end            (cfg_ring_end),
    .spill_base          (cfg_spill_base),
    .load                (load),
    .load_seg_shift      (load_seg_shift),
    .load_ring_base      (load_ring_base)
  );

endmodule
