// ============================================================================
// pcr_spill.v : AXI4 write bursts of spilled records
// ============================================================================

module pcr_spill (
  input          clk,
  input          rst_n,
  input  [21:0]  spill_base,

  // Writer 0
  input          request0,
  input  [10:0]  patch0,
  input  [1:0]   beats0,
  output         start0,
  input          beat_valid0,
  input          beat_last0,
  input  [255:0] beat_data0,
  output         load0,

  // Writer 1
  input          request1,
  input  [10:0]  patch1,
  input  [1:0]   beats1,
  output         start1,
  input          beat_valid1,
  input          beat_last1,
  input  [255:0] beat_data1,
  output         load1,

  // AXI4 write channels
  output         axi_awvalid,
  input          axi_awready,
  output [39:0]  axi_awaddr,
  output [7:0]   axi_awlen,
  output         axi_wvalid,
  input          axi_wready,
  output [255:0] axi_wdata,
  output         axi_wlast,
  input          axi_bvalid,
  output         axi_bready,
  input  [1:0]   axi_bresp,

  // In-progress query and status
  input  [10:0]  busy_patch0,
  input  [10:0]  busy_patch1,
  output [1:0]   busy,
  output         idle,
  output         response_error
);

  // ==========================================================================
  // Burst ownership
  // ==========================================================================

  // One writer owns the address and data channels from its AW until its
  // last W beat has been loaded and its AW has been accepted.
  reg          owner_valid;
  reg          owner;
  reg          address_done;
  reg          data_done;
  reg          aw_valid;
  reg  [39:0]  aw_address;
  reg  [1:0]   aw_length;
  reg          b_ready;

  reg  [3:0]   list_valid;
  reg  [10:0]  list_patch [0:3];
  reg  [1:0]   list_write;
  reg  [1:0]   list_read;

  wire         list_full  = &list_valid;
  wire         can_start  = ~owner_valid & ~list_full;

  assign start0 = can_start & request0;
  assign start1 = can_start & request1 & ~request0;

  wire         start       = start0 | start1;
  wire [10:0]  start_patch = start0 ? patch0 : patch1;
  wire [1:0]   start_beats = start0 ? beats0 : beats1;

  // ==========================================================================
  // W stage, output register and spare
  // ==========================================================================

  // Beats are loaded from the hull port whenever the spare is empty, so
  // neither AWREADY nor WREADY reaches the hull port's skid. The spare takes
  // a beat that the output register cannot, and the stage still passes one
  // beat a cycle. A beat loaded before its AW handshake is held, with WVALID
  // low, until the handshake.
  reg          w_valid;
  reg          w_held;
  reg  [255:0] w_data;
  reg          w_last;
  reg          spare_valid;
  reg          spare_held;
  reg  [255:0] spare_data;
  reg          spare_last;

  wire         w_open = owner_valid & ~data_done & ~spare_valid;

  assign load0 = w_open & ~owner & beat_valid0;
  assign load1 = w_open & owner & beat_valid1;

  wire         load      = load0 | load1;
  wire         load_last = owner ? beat_last1 : beat_last0;
  wire [255:0] load_data = owner ? beat_data1 : beat_data0;

  wire         aw_fire     = aw_valid & axi_awready;
  wire         address_now = address_done | aw_fire;
  wire         out_free    = (~w_valid & ~w_held) | (w_valid & axi_wready);
  wire         out_load    = out_free & (spare_valid | load);
  wire         out_held    = spare_valid ? spare_held : ~address_done;
  wire         spare_load  = load & ~out_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      owner_valid  <= 1'b0;
      address_done <= 1'b0;
      data_done    <= 1'b0;
      aw_valid     <= 1'b0;
      b_ready      <= 1'b0;
    end else begin
      b_ready <= 1'b1;
      if (start) begin
        owner_valid  <= 1'b1;
        address_done <= 1'b0;
        data_done    <= 1'b0;
        aw_valid     <= 1'b1;
      end else begin
        if ((data_done | (load & load_last)) & address_now) begin
          owner_valid <= 1'b0;
        end
        if (load & load_last) begin
          data_done <= 1'b1;
        end
        if (aw_fire) begin
          aw_valid     <= 1'b0;
          address_done <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      w_valid     <= 1'b0;
      w_held      <= 1'b0;
      spare_valid <= 1'b0;
      spare_held  <= 1'b0;
    end else begin
      w_valid     <= (w_valid & ~axi_wready) | (w_held & aw_fire) | (out_load & (~out_held | aw_fire));
      w_held      <= (w_held | (out_load & out_held)) & ~aw_fire;
      spare_valid <= spare_valid ? ~out_free : spare_load;
      spare_held  <= (spare_load ? ~address_done : spare_held) & ~aw_fire;
    end
  end

  // Burst length and last are control outputs, so they leave reset known.
  always @(posedge clk) begin
    if (!rst_n) begin
      aw_length <= 2'd0;
      w_last    <= 1'b0;
    end else begin
      if (start) begin
        aw_length <= start_beats;
      end
      if (out_load) begin
        w_last <= spare_valid ? spare_last : load_last;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      owner      <= start1;
      aw_address <= {spill_base, start_patch, 7'd0};
    end
    if (out_load) begin
      w_data <= spare_valid ? spare_data : load_data;
    end
    if (spare_load) begin
      spare_data <= load_data;
      spare_last <= load_last;
    end
  end

  assign axi_awvalid = aw_valid;
  assign axi_awaddr  = aw_address;
  assign axi_awlen   = {6'd0, aw_length};
  assign axi_wvalid  = w_valid;
  assign axi_wdata   = w_data;
  assign axi_wlast   = w_last;
  assign axi_bready  = b_ready;

  // ==========================================================================
  // Pending-spill list
  // ==========================================================================

  // AWID is always 0, so write responses return in burst order
  wire         b_fire = axi_bvalid & b_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 4'd0;
      list_write <= 2'd0;
      list_read  <= 2'd0;
    end else begin
      list_valid <= (list_valid | ({3'd0, start} << list_write)) & ~({3'd0, b_fire} << list_read);
      list_write <= list_write + {1'b0, start};
      list_read  <= list_read + {1'b0, b_fire};
    end
  end

  always @(posedge clk) begin
    if (start) begin
      list_patch[list_write] <= start_patch;
    end
  end

  assign response_error = b_fire & (axi_bresp != 2'b00);

  wire [3:0]   match0;
  wire [3:0]   match1;

  genvar e;

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      assign match0[e] = list_valid[e] & (list_patch[e] == busy_patch0);
      assign match1[e] = list_valid[e] & (list_patch[e] == busy_patch1);
    end
  endgenerate

  assign busy[0] = |match0;
  assign busy[1] = |match1;

  assign idle = ~owner_valid & ~aw_valid & ~w_valid & ~spare_valid & ~(|list_valid);

endmodule
