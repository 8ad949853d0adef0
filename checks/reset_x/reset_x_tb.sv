// ============================================================================
// reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 12;
  localparam int CHECK_CYCLES = 400;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================
  reg clk     = 1'b0;
  reg hclk    = 1'b0;
  reg rst_n   = 1'b0;
  reg hresetn = 1'b0;

  always #0.4444 clk = ~clk;
  always #0.938 hclk = ~hclk;

  // Every ready input stays low, so a valid register that lacks its reset
  // can't be cleared by a handshake and stays unknown.

  wire          hull0_ready;
  wire          hull1_ready;
  wire          hull_free_valid;
  wire [10:0]   hull_free_patch;
  wire          tile0_req_ready;
  wire          tile0_rsp_valid;
  wire [255:0]  tile0_rsp_data;
  wire          tile0_rsp_last;
  wire          tile0_rsp_error;
  wire          tile1_req_ready;
  wire          tile1_rsp_valid;
  wire [255:0]  tile1_rsp_data;
  wire          tile1_rsp_last;
  wire          tile1_rsp_error;
  wire          axi_awvalid;
  wire          axi_awid;
  wire [39:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [1:0]    axi_awburst;
  wire          axi_wvalid;
  wire [255:0]  axi_wdata;
  wire [31:0]   axi_wstrb;
  wire          axi_wlast;
  wire          axi_bready;
  wire          axi_arvalid;
  wire          axi_arid;
  wire [39:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  wire          axi_rready;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  wire [19:0]   scan_out;

  mouflon_pcr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out),
    .hull0_valid     (1'b0),
    .hull0_ready     (hull0_ready),
    .hull0_data      (256'd0),
    .hull0_last      (1'b0),
    .hull1_valid     (1'b0),
    .hull1_ready     (hull1_ready),
    .hull1_data      (256'd0),
    .hull1_last      (1'b0),
    .hull_free_valid (hull_free_valid),
    .hull_free_ready (1'b0),
    .hull_free_patch (hull_free_patch),
    .tile0_req_valid (1'b0),
    .tile0_req_ready (tile0_req_ready),
    .tile0_req_patch (11'd0),
    .tile0_rsp_valid (tile0_rsp_valid),
    .tile0_rsp_ready (1'b0),
    .tile0_rsp_data  (tile0_rsp_data),
    .tile0_rsp_last  (tile0_rsp_last),
    .tile0_rsp_error (tile0_rsp_error),
    .tile1_req_valid (1'b0),
    .tile1_req_ready (tile1_req_ready),
    .tile1_req_patch (11'd0),
    .tile1_rsp_valid (tile1_rsp_valid),
    .tile1_rsp_ready (1'b0),
    .tile1_rsp_data  (tile1_rsp_data),
    .tile1_rsp_last  (tile1_rsp_last),
    .tile1_rsp_error (tile1_rsp_error),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (1'b0),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (1'b0),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (1'b0),
    .axi_bready      (axi_bready),
    .axi_bid         (1'b0),
    .axi_bresp       (2'b00),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'b0),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rid         (1'b0),
    .axi_rdata       (256'd0),
    .axi_rresp       (2'b00),
    .axi_rlast       (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Payload buses (tileN_rsp_data, axi_awaddr, axi_araddr, axi_wdata,
  // ahb_hrdata, hull_free_patch and scan_out) are left out, because the
  // specification lets a data register qualified by a valid bit go without
  // reset.
  localparam int CONTROLS = 28;

  string names [CONTROLS] = '{
    "hull0_ready", "hull1_ready", "hull_free_valid",
    "tile0_req_ready", "tile0_rsp_valid", "tile0_rsp_last", "tile0_rsp_error",
    "tile1_req_ready", "tile1_rsp_valid", "tile1_rsp_last", "tile1_rsp_error",
    "axi_awvalid", "axi_awid", "axi_awlen", "axi_awsize", "axi_awburst",
    "axi_wvalid", "axi_wstrb", "axi_wlast", "axi_bready",
    "axi_arvalid", "axi_arid", "axi_arlen", "axi_arsize", "axi_arburst", "axi_rready",
    "ahb_hreadyout", "ahb_hresp"
  };

  // One bit per output, x when any of its bits is x or z
  function automatic logic [CONTROLS-1:0] known_bits();
    logic [CONTROLS-1:0] bits;
    bits = {
      ^ahb_hresp, ^ahb_hreadyout,
      ^axi_rready, ^axi_arburst, ^axi_arsize, ^axi_arlen, ^axi_arid, ^axi_arvalid,
      ^axi_bready, ^axi_wlast, ^axi_wstrb, ^axi_wvalid,
      ^axi_awburst, ^axi_awsize, ^axi_awlen, ^axi_awid, ^axi_awvalid,
      ^tile1_rsp_error, ^tile1_rsp_last, ^tile1_rsp_valid, ^tile1_req_ready,
      ^tile0_rsp_error, ^tile0_rsp_last, ^tile0_rsp_valid, ^tile0_req_ready,
      ^hull_free_valid, ^hull1_ready, ^hull0_ready
    };
    return bits;
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================
  string view = "rtl";
  bit    checking = 1'b0;
  int    cycle = 0;
  int    first_unknown [CONTROLS];
  int    ready_cycle = -1;
  bit    hclk_seen = 1'b0;

  task automatic sample(input string clock);
    logic [CONTROLS-1:0] bits;
    bits = known_bits();
    for (int i = 0; i < CONTROLS; i++) begin
      if (bits[i] !== 1'b0 && bits[i] !== 1'b1 && first_unknown[i] < 0) begin
        first_unknown[i] = cycle;
        $display("reset_x: %s is unknown at %0t ps, %s sample, core cycle %0d after release", names[i], $time,
                 clock, cycle);
      end
    end
  endtask

  // Samples fall between edges, where every register has settled
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      sample("clk");
      if (ready_cycle < 0 && hull0_ready === 1'b1 && hull1_ready === 1'b1 && tile0_req_ready === 1'b1 &&
          tile1_req_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample("hclk");
      hclk_seen = 1'b1;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int unknown;
    string list;
    void'($value$plusargs("view=%s", view));
    for (int i = 0; i < CONTROLS; i++) first_unknown[i] = -1;

    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    checking = 1'b0;

    unknown = 0;
    list    = "";
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] >= 0) begin
        unknown++;
        list = {list, " ", names[i]};
      end
    end
    if (ready_cycle >= 0) begin
      $display("reset_x: hull and tile ports ready at core cycle %0d after release", ready_cycle);
    end
    if (!hclk_seen) begin
      $display("RESET-X FAIL %s: no hclk sample was taken", view);
      $fatal(1);
    end
    if (unknown != 0) begin
      $display("RESET-X FAIL %s: %0d of %0d control outputs unknown after reset:%s", view, unknown, CONTROLS, list);
      $fatal(1);
    end
    if (ready_cycle < 0) begin
      $display("RESET-X FAIL %s: hull and tile ports not ready within %0d cycles of the release", view, CHECK_CYCLES);
      $fatal(1);
    end
    $display("RESET-X PASS %s: %0d control outputs known in every sample for %0d core cycles after reset", view,
             CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
