// ============================================================================
// mouflon_pcr.v : patch-constant ring subsystem top level
// ============================================================================

module mouflon_pcr (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,
  input          scan_en,
  input          test_mode,
  // Chains 16 to 19 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [19:0]  scan_out,

  // Hull writers and freed-patch report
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

  // Tile readers
  input          tile0_req_valid,
  output         tile0_req_ready,
  input  [10:0]  tile0_req_patch,
  output         tile0_rsp_valid,
  input          tile0_rsp_ready,
  output [255:0] tile0_rsp_data,
  output         tile0_rsp_last,
  output         tile0_rsp_error,
  input          tile1_req_valid,
  output         tile1_req_ready,
  input  [10:0]  tile1_req_patch,
  output         tile1_rsp_valid,
  input          tile1_rsp_ready,
  output [255:0] tile1_rsp_data,
  output         tile1_rsp_last,
  output         tile1_rsp_error,

  // AXI4 master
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
  output         axi_arvalid,
  input          axi_arready,
  output         axi_arid,
  output [39:0]  axi_araddr,
  output [7:0]   axi_arlen,
  output [2:0]   axi_arsize,
  output [1:0]   axi_arburst,
  input          axi_rvalid,
  output         axi_rready,
  input          axi_rid,
  input  [255:0] axi_rdata,
  input  [1:0]   axi_rresp,
  input          axi_rlast,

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
  output         ahb_hresp
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  wire core_rst_n;

  pcr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // Every ready output falls with rst_n itself, and stays low until the
  // synchronized reset has cleared the registers behind it, so no port takes
  // a transfer after the assertion, even from a pulse shorter than a cycle.
  // The path from rst_n is bounded in the constraints.
  wire [1:0] hull_ready;
  wire [1:0] req_ready;
  wire       b_ready;
  wire       r_ready;
  wire       port_live = rst_n & core_rst_n;

  assign hull0_ready     = hull_ready[0] & port_live;
  assign hull1_ready     = hull_ready[1] & port_live;
  assign tile0_req_ready = req_ready[0] & port_live;
  assign tile1_req_ready = req_ready[1] & port_live;
  assign axi_bready      = b_ready & port_live;
  assign axi_rready      = r_ready & port_live;

  // ==========================================================================
  // Nets between the units
  // ==========================================================================

  // Write side to crossbar and scheduler
  wire [1:0]    wr_valid;
  wire [10:0]   wr_line0;
  wire [10:0]   wr_line1;
  wire [255:0]  wr_data0;
  wire [255:0]  wr_data1;
  wire [1:0]    wr_grant;
  wire [1:0]    cr_valid;
  wire [10:0]   cr_patch0;
  wire [10:0]   cr_patch1;
  wire [7:0]    cr_count0;
  wire [7:0]    cr_count1;
  wire [1:0]    cr_beats0;
  wire [1:0]    cr_beats1;
  wire [10:0]   cr_line0;
  wire [10:0]   cr_line1;
  wire [5:0]    cr_segment0;
  wire [5:0]    cr_segment1;
  wire [1:0]    cr_spilled;
  wire [1:0]    cr_pending;
  wire [1:0]    cr_behind;
  wire [1:0]    cr_grant;
  wire [1:0]    cres_valid;
  wire [1:0]    cres_error;
  wire [21:0]   busy_patch;
  wire [3:0]    busy;
  wire [1:0]    fr_valid;
  wire [21:0]   fr_patch;
  wire [1:0]    fr_onchip;
  wire [11:0]   fr_segment;
  wire [1:0]    fr_ready;
  wire          banks_clear_done;
  wire          core_ready;
  wire [10:0]   cfg_ring_base;
  wire [10:0]   cfg_ring_end;
  wire [21:0]   cfg_spill_base;
  wire [1:0]    ev_fetch;
  wire [1:0]    ev_fetch_error;
  wire          ev_read_error;

  // Tile ports to crossbar and scheduler
  wire [1:0]    treq_valid;
  wire [17:0]   treq_index;
  wire [7:0]    treq_bank;
  wire [1:0]    treq_grant;
  wire [1:0]    req_accept;
  wire [1:0]    slot_ok;
  wire [1:0]    rsp_room;
  wire [1:0]    took;
  wire [1:0]    land_valid;
  wire [511:0]  land_data;
  wire [1:0]    land_last;
  wire [1:0]    land_error;

  // Crossbar to scheduler
  wire [1:0]    res_valid;
  wire [1:0]    res_error;
  wire [1:0]    res_freed;
  wire [1:0]    res_spilled;
  wire [1:0]    res_pending;
  wire [3:0]    res_beats;
  wire [21:0]   res_line;
  wire [11:0]   res_segment;
  wire [21:0]   res_patch;
  wire [21:0]   ask_patch;
  wire [3:0]    rd_valid;
  wire [3:0]    rd_reader;
  wire [35:0]   rd_row;
  wire [7:0]    take;

  // Scheduler and refill
  wire [1:0]    fq_valid;
  wire [21:0]   fq_patch;
  wire [3:0]    fq_beats;
  wire [1:0]    fq_ready;
  wire [1:0]    sp_valid;
  wire [511:0]  sp_data;
  wire [1:0]    sp_error;
  wire [1:0]    sp_last;
  wire [1:0]    sp_ready;
  wire [1:0]    sp_next;
  wire [1:0]    rdone;

  // Bank buses, bank b in slice b
  wire [3:0]    req_wr_valid;
  wire [35:0]   req_wr_row;
  wire [1023:0] req_wr_data;
  wire [3:0]    req_rd_valid;
  wire [3:0]    req_rd_reader;
  wire [35:0]   req_rd_row;
  wire [7:0]    req_take;
  wire [3:0]    req_tab_valid;
  wire [3:0]    req_tab_create;
  wire [7:0]    req_tab_tag;
  wire [35:0]   req_tab_index;
  wire [31:0]   req_tab_count;
  wire [7:0]    req_tab_beats;
  wire [43:0]   req_tab_line;
  wire [23:0]   req_tab_segment;
  wire [3:0]    req_tab_spilled;
  wire [3:0]    req_tab_pending;
  // The scheduler steers each beat by its own registered take
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0]    ret_beat_valid;
  wire [3:0]    ret_beat_reader;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [1023:0] ret_beat_data;
  wire [3:0]    ret_tab_valid;
  wire [3:0]    ret_tab_create;
  wire [7:0]    ret_tab_tag;
  wire [35:0]   ret_tab_index;
  wire [3:0]    ret_tab_error;
  wire [3:0]    ret_tab_freed;
  wire [3:0]    ret_tab_spilled;
  wire [3:0]    ret_tab_pending;
  wire [7:0]    ret_tab_beats;
  wire [43:0]   ret_tab_line;
  wire [23:0]   ret_tab_segment;
  wire [3:0]    ret_clear_done;
  wire [3:0]    ret_wbuf_full;

  // ==========================================================================
  // Write side
  // ==========================================================================

  pcr_write_path u_write_path (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hull0_valid      (hull0_valid),
    .hull0_ready      (hull_ready[0]),
    .hull0_data       (hull0_data),
    .hull0_last       (hull0_last),
    .hull1_valid      (hull1_valid),
    .hull1_ready      (hull_ready[1]),
    .hull1_data       (hull1_data),
    .hull1_last       (hull1_last),
    .hull_free_valid  (hull_free_valid),
    .hull_free_ready  (hull_free_ready),
    .hull_free_patch  (hull_free_patch),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (b_ready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .wr_valid         (wr_valid),
    .wr_line0         (wr_line0),
    .wr_line1         (wr_line1),
    .wr_data0         (wr_data0),
    .wr_data1         (wr_data1),
    .wr_grant         (wr_grant),
    .cr_valid         (cr_valid),
    .cr_patch0        (cr_patch0),
    .cr_patch1        (cr_patch1),
    .cr_count0        (cr_count0),
    .cr_count1        (cr_count1),
    .cr_beats0        (cr_beats0),
    .cr_beats1        (cr_beats1),
    .cr_line0         (cr_line0),
    .cr_line1         (cr_line1),
    .cr_segment0      (cr_segment0),
    .cr_segment1      (cr_segment1),
    .cr_spilled       (cr_spilled),
    .cr_pending       (cr_pending),
    .cr_behind        (cr_behind),
    .cr_grant         (cr_grant),
    .cres_valid       (cres_valid),
    .cres_error       (cres_error),
    .busy_patch0      (busy_patch[10:0]),
    .busy_patch1      (busy_patch[21:11]),
    .busy_patch2      (ask_patch[10:0]),
    .busy_patch3      (ask_patch[21:11]),
    .busy             (busy),
    .fr_valid         (fr_valid),
    .fr_patch0        (fr_patch[10:0]),
    .fr_patch1        (fr_patch[21:11]),
    .fr_onchip        (fr_onchip),
    .fr_segment0      (fr_segment[5:0]),
    .fr_segment1      (fr_segment[11:6]),
    .fr_ready         (fr_ready),
    .banks_clear_done (banks_clear_done),
    .core_ready       (core_ready),
    .cfg_ring_base    (cfg_ring_base),
    .cfg_ring_end     (cfg_ring_end),
    .cfg_spill_base   (cfg_spill_base),
    .ev_fetch         (ev_fetch),
    .ev_fetch_error   (ev_fetch_error),
    .ev_read_error    (ev_read_error)
  );

  // ==========================================================================
  // Tile ports
  // ==========================================================================

  pcr_tile_port u_tile_port0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .core_ready (core_ready),
    .req_valid  (tile0_req_valid),
    .req_ready  (req_ready[0]),
    .req_patch  (tile0_req_patch),
    .rsp_valid  (tile0_rsp_valid),
    .rsp_ready  (tile0_rsp_ready),
    .rsp_data   (tile0_rsp_data),
    .rsp_last   (tile0_rsp_last),
    .rsp_error  (tile0_rsp_error),
    .treq_valid (treq_valid[0]),
    .treq_index (treq_index[8:0]),
    .treq_bank  (treq_bank[3:0]),
    .treq_grant (treq_grant[0]),
    .slot_ok    (slot_ok[0]),
    .req_accept (req_accept[0]),
    .took       (took[0]),
    .rsp_room   (rsp_room[0]),
    .in_valid   (land_valid[0]),
    .in_data    (land_data[255:0]),
    .in_last    (land_last[0]),
    .in_error   (land_error[0])
  );

  pcr_tile_port u_tile_port1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .core_ready (core_ready),
    .req_valid  (tile1_req_valid),
    .req_ready  (req_ready[1]),
    .req_patch  (tile1_req_patch),
    .rsp_valid  (tile1_rsp_valid),
    .rsp_ready  (tile1_rsp_ready),
    .rsp_data   (tile1_rsp_data),
    .rsp_last   (tile1_rsp_last),
    .rsp_error  (tile1_rsp_error),
    .treq_valid (treq_valid[1]),
    .treq_index (treq_index[17:9]),
    .treq_bank  (treq_bank[7:4]),
    .treq_grant (treq_grant[1]),
    .slot_ok    (slot_ok[1]),
    .req_accept (req_accept[1]),
    .took       (took[1]),
    .rsp_room   (rsp_room[1]),
    .in_valid   (land_valid[1]),
    .in_data    (land_data[511:256]),
    .in_last    (land_last[1]),
    .in_error   (land_error[1])
  );


  // ==========================================================================
  // Crossbar
  // ==========================================================================

  pcr_xbar u_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .wr_valid         (wr_valid),
    .wr_line0         (wr_line0),
    .wr_line1         (wr_line1),
    .wr_data0         (wr_data0),
    .wr_data1         (wr_data1),
    .wr_grant         (wr_grant),
    .cr_valid         (cr_valid),
    .cr_patch0        (cr_patch0),
    .cr_patch1        (cr_patch1),
    .cr_count0        (cr_count0),
    .cr_count1        (cr_count1),
    .cr_beats0        (cr_beats0),
    .cr_beats1        (cr_beats1),
    .cr_line0         (cr_line0),
    .cr_line1         (cr_line1),
    .cr_segment0      (cr_segment0),
    .cr_segment1      (cr_segment1),
    .cr_spilled       (cr_spilled),
    .cr_pending       (cr_pending),
    .cr_behind        (cr_behind),
    .cr_grant         (cr_grant),
    .cres_valid       (cres_valid),
    .cres_error       (cres_error),
    .treq_valid       (treq_valid),
    .treq_index       (treq_index),
    .treq_bank        (treq_bank),
    .treq_grant       (treq_grant),
    .res_valid        (res_valid),
    .res_error        (res_error),
    .res_freed        (res_freed),
    .res_spilled      (res_spilled),
    .res_pending      (res_pending),
    .res_beats        (res_beats),
    .res_line         (res_line),
    .res_segment      (res_segment),
    .res_patch        (res_patch),
    .ask_patch        (ask_patch),
    .rd_valid         (rd_valid),
    .rd_reader        (rd_reader),
    .rd_row           (rd_row),
    .take             (take),
    .banks_clear_done (banks_clear_done),
    .req_wr_valid     (req_wr_valid),
    .req_wr_row       (req_wr_row),
    .req_wr_data      (req_wr_data),
    .req_rd_valid     (req_rd_valid),
    .req_rd_reader    (req_rd_reader),
    .req_rd_row       (req_rd_row),
    .req_take         (req_take),
    .req_tab_valid    (req_tab_valid),
    .req_tab_create   (req_tab_create),
    .req_tab_tag      (req_tab_tag),
    .req_tab_index    (req_tab_index),
    .req_tab_count    (req_tab_count),
    .req_tab_beats    (req_tab_beats),
    .req_tab_line     (req_tab_line),
    .req_tab_segment  (req_tab_segment),
    .req_tab_spilled  (req_tab_spilled),
    .req_tab_pending  (req_tab_pending),
    .ret_tab_valid    (ret_tab_valid),
    .ret_tab_create   (ret_tab_create),
    .ret_tab_tag      (ret_tab_tag),
    .ret_tab_index    (ret_tab_index),
    .ret_tab_error    (ret_tab_error),
    .ret_tab_freed    (ret_tab_freed),
    .ret_tab_spilled  (ret_tab_spilled),
    .ret_tab_pending  (ret_tab_pending),
    .ret_tab_beats    (ret_tab_beats),
    .ret_tab_line     (ret_tab_line),
    .ret_tab_segment  (ret_tab_segment),
    .ret_clear_done   (ret_clear_done),
    .ret_wbuf_full    (ret_wbuf_full)
  );

  // ==========================================================================
  // Fetch scheduler
  // ==========================================================================

  pcr_fetch_sched u_fetch_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_ring_base   (cfg_ring_base),
    .cfg_ring_end    (cfg_ring_end),
    .res_valid       (res_valid),
    .res_error       (res_error),
    .res_freed       (res_freed),
    .res_spilled     (res_spilled),
    .res_pending     (res_pending),
    .res_beats       (res_beats),
    .res_line        (res_line),
    .res_segment     (res_segment),
    .res_patch       (res_patch),
    .ask_patch       (ask_patch),
    .req_accept      (req_accept),
    .req_ready       (req_ready),
    .slot_ok         (slot_ok),
    .rsp_room        (rsp_room),
    .took            (took),
    .land_valid      (land_valid),
    .land_data       (land_data),
    .land_last       (land_last),
    .land_error      (land_error),
    .rd_valid        (rd_valid),
    .rd_reader       (rd_reader),
    .rd_row          (rd_row),
    .take            (take),
    .ret_beat_data   (ret_beat_data),
    .busy_patch      (busy_patch),
    .busy            (busy[1:0]),
    .busy_ask        (busy[3:2]),
    .fr_valid        (fr_valid),
    .fr_patch        (fr_patch),
    .fr_onchip       (fr_onchip),
    .fr_segment      (fr_segment),
    .fr_ready        (fr_ready),
    .ev_fetch        (ev_fetch),
    .ev_fetch_error  (ev_fetch_error),
    .fq_valid        (fq_valid),
    .fq_patch        (fq_patch),
    .fq_beats        (fq_beats),
    .fq_ready        (fq_ready),
    .sp_valid        (sp_valid),
    .sp_data         (sp_data),
    .sp_error        (sp_error),
    .sp_last         (sp_last),
    .sp_next         (sp_next),
    .sp_ready        (sp_ready),
    .rdone           (rdone)
  );

  // ==========================================================================
  // Refill and merge
  // ==========================================================================

  pcr_refill u_refill (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_spill_base (cfg_spill_base),
    .fq_valid       (fq_valid),
    .fq_patch0      (fq_patch[10:0]),
    .fq_patch1      (fq_patch[21:11]),
    .fq_beats0      (fq_beats[1:0]),
    .fq_beats1      (fq_beats[3:2]),
    .fq_ready       (fq_ready),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (r_ready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .sp_valid       (sp_valid),
    .sp_data0       (sp_data[255:0]),
    .sp_data1       (sp_data[511:256]),
    .sp_error       (sp_error),
    .sp_last        (sp_last),
    .sp_next        (sp_next),
    .sp_ready       (sp_ready),
    .rdone          (rdone),
    .ev_read_error  (ev_read_error)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  pcr_bank u_bank_nw (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .req_wr_valid    (req_wr_valid[0]),
    .req_wr_row      (req_wr_row[8:0]),
    .req_wr_data     (req_wr_data[255:0]),
    .req_rd_valid    (req_rd_valid[0]),
    .req_rd_reader   (req_rd_reader[0]),
    .req_rd_row      (req_rd_row[8:0]),
    .req_take        (req_take[1:0]),
    .req_tab_valid   (req_tab_valid[0]),
    .req_tab_create  (req_tab_create[0]),
    .req_tab_tag     (req_tab_tag[1:0]),
    .req_tab_index   (req_tab_index[8:0]),
    .req_tab_count   (req_tab_count[7:0]),
    .req_tab_beats   (req_tab_beats[1:0]),
    .req_tab_line    (req_tab_line[10:0]),
    .req_tab_segment (req_tab_segment[5:0]),
    .req_tab_spilled (req_tab_spilled[0]),
    .req_tab_pending (req_tab_pending[0]),
    .ret_beat_valid  (ret_beat_valid[0]),
    .ret_beat_reader (ret_beat_reader[0]),
    .ret_beat_data   (ret_beat_data[255:0]),
    .ret_tab_valid   (ret_tab_valid[0]),
    .ret_tab_create  (ret_tab_create[0]),
    .ret_tab_tag     (ret_tab_tag[1:0]),
    .ret_tab_index   (ret_tab_index[8:0]),
    .ret_tab_error   (ret_tab_error[0]),
    .ret_tab_freed   (ret_tab_freed[0]),
    .ret_tab_spilled (ret_tab_spilled[0]),
    .ret_tab_pending (ret_tab_pending[0]),
    .ret_tab_beats   (ret_tab_beats[1:0]),
    .ret_tab_line    (ret_tab_line[10:0]),
    .ret_tab_segment (ret_tab_segment[5:0]),
    .ret_clear_done  (ret_clear_done[0]),
    .ret_wbuf_full   (ret_wbuf_full[0])
  );

  pcr_bank u_bank_ne (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req_wr_valid    (req_wr_valid[1]),
    .req_wr_row      (req_wr_row[17:9]),
    .req_wr_data     (req_wr_data[511:256]),
    .req_rd_valid    (req_rd_valid[1]),
    .req_rd_reader   (req_rd_reader[1]),
    .req_rd_row      (req_rd_row[17:9]),
    .req_take        (req_take[3:2]),
    .req_tab_valid   (req_tab_valid[1]),
    .req_tab_create  (req_tab_create[1]),
    .req_tab_tag     (req_tab_tag[3:2]),
    .req_tab_index   (req_tab_index[17:9]),
    .req_tab_count   (req_tab_count[15:8]),
    .req_tab_beats   (req_tab_beats[3:2]),
    .req_tab_line    (req_tab_line[21:11]),
    .req_tab_segment (req_tab_segment[11:6]),
    .req_tab_spilled (req_tab_spilled[1]),
    .req_tab_pending (req_tab_pending[1]),
    .ret_beat_valid  (ret_beat_valid[1]),
    .ret_beat_reader (ret_beat_reader[1]),
    .ret_beat_data   (ret_beat_data[511:256]),
    .ret_tab_valid   (ret_tab_valid[1]),
    .ret_tab_create  (ret_tab_create[1]),
    .ret_tab_tag     (ret_tab_tag[3:2]),
    .ret_tab_index   (ret_tab_index[17:9]),
    .ret_tab_error   (ret_tab_error[1]),
    .ret_tab_freed   (ret_tab_freed[1]),
    .ret_tab_spilled (ret_tab_spilled[1]),
    .ret_tab_pending (ret_tab_pending[1]),
    .ret_tab_beats   (ret_tab_beats[3:2]),
    .ret_tab_line    (ret_tab_line[21:11]),
    .ret_tab_segment (ret_tab_segment[11:6]),
    .ret_clear_done  (ret_clear_done[1]),
    .ret_wbuf_full   (ret_wbuf_full[1])
  );

  pcr_bank u_bank_sw (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_wr_valid    (req_wr_valid[2]),
    .req_wr_row      (req_wr_row[26:18]),
    .req_wr_data     (req_wr_data[767:512]),
    .req_rd_valid    (req_rd_valid[2]),
    .req_rd_reader   (req_rd_reader[2]),
    .req_rd_row      (req_rd_row[26:18]),
    .req_take        (req_take[5:4]),
    .req_tab_valid   (req_tab_valid[2]),
    .req_tab_create  (req_tab_create[2]),
    .req_tab_tag     (req_tab_tag[5:4]),
    .req_tab_index   (req_tab_index[26:18]),
    .req_tab_count   (req_tab_count[23:16]),
    .req_tab_beats   (req_tab_beats[5:4]),
    .req_tab_line    (req_tab_line[32:22]),
    .req_tab_segment (req_tab_segment[17:12]),
    .req_tab_spilled (req_tab_spilled[2]),
    .req_tab_pending (req_tab_pending[2]),
    .ret_beat_valid  (ret_beat_valid[2]),
    .ret_beat_reader (ret_beat_reader[2]),
    .ret_beat_data   (ret_beat_data[767:512]),
    .ret_tab_valid   (ret_tab_valid[2]),
    .ret_tab_create  (ret_tab_create[2]),
    .ret_tab_tag     (ret_tab_tag[5:4]),
    .ret_tab_index   (ret_tab_index[26:18]),
    .ret_tab_error   (ret_tab_error[2]),
    .ret_tab_freed   (ret_tab_freed[2]),
    .ret_tab_spilled (ret_tab_spilled[2]),
    .ret_tab_pending (ret_tab_pending[2]),
    .ret_tab_beats   (ret_tab_beats[5:4]),
    .ret_tab_line    (ret_tab_line[32:22]),
    .ret_tab_segment (ret_tab_segment[17:12]),
    .ret_clear_done  (ret_clear_done[2]),
    .ret_wbuf_full   (ret_wbuf_full[2])
  );

  pcr_bank u_bank_se (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .req_wr_valid    (req_wr_valid[3]),
    .req_wr_row      (req_wr_row[35:27]),
    .req_wr_data     (req_wr_data[1023:768]),
    .req_rd_valid    (req_rd_valid[3]),
    .req_rd_reader   (req_rd_reader[3]),
    .req_rd_row      (req_rd_row[35:27]),
    .req_take        (req_take[7:6]),
    .req_tab_valid   (req_tab_valid[3]),
    .req_tab_create  (req_tab_create[3]),
    .req_tab_tag     (req_tab_tag[7:6]),
    .req_tab_index   (req_tab_index[35:27]),
    .req_tab_count   (req_tab_count[31:24]),
    .req_tab_beats   (req_tab_beats[7:6]),
    .req_tab_line    (req_tab_line[43:33]),
    .req_tab_segment (req_tab_segment[23:18]),
    .req_tab_spilled (req_tab_spilled[3]),
    .req_tab_pending (req_tab_pending[3]),
    .ret_beat_valid  (ret_beat_valid[3]),
    .ret_beat_reader (ret_beat_reader[3]),
    .ret_beat_data   (ret_beat_data[1023:768]),
    .ret_tab_valid   (ret_tab_valid[3]),
    .ret_tab_create  (ret_tab_create[3]),
    .ret_tab_tag     (ret_tab_tag[7:6]),
    .ret_tab_index   (ret_tab_index[35:27]),
    .ret_tab_error   (ret_tab_error[3]),
    .ret_tab_freed   (ret_tab_freed[3]),
    .ret_tab_spilled (ret_tab_spilled[3]),
    .ret_tab_pending (ret_tab_pending[3]),
    .ret_tab_beats   (ret_tab_beats[7:6]),
    .ret_tab_line    (ret_tab_line[43:33]),
    .ret_tab_segment (ret_tab_segment[23:18]),
    .ret_clear_done  (ret_clear_done[3]),
    .ret_wbuf_full   (ret_wbuf_full[3])
  );

  // Top-level chains are stitched by the flow
  assign scan_out[19:16] = 4'b0000;

endmodule
