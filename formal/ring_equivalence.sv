// ============================================================================
// ring_equivalence.sv : bank ring against a changed copy
// ============================================================================
// The sby script turns each copy's SRAM wrappers into ports, so both copies
// read one set of free data. That stands for any SRAM contents only while
// the SRAM pins match, which is asserted with the ports. The buffer state is
// exposed too, because a line can wait in the buffer for any number of
// cycles and the ports alone are not inductive.

module ring_equivalence (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         req_wr_valid,
  input  wire [8:0]   req_wr_row,
  input  wire [255:0] req_wr_data,
  input  wire         req_rd_valid,
  input  wire         req_rd_reader,
  input  wire [8:0]   req_rd_row,
  input  wire [511:0] read_data
);

  // Ports and SRAM pins of each copy
  wire         beat_valid    [2];
  wire         beat_reader   [2];
  wire [255:0] beat_data     [2];
  wire         wbuf_full     [2];
  wire [3:0]   sram_ce       [2];
  wire [3:0]   sram_we       [2];
  wire [31:0]  sram_addr     [2];
  wire [511:0] sram_wdata    [2];
  wire [2:0]   buffer_valid  [2];
  wire [26:0]  slot_row      [2];
  wire [767:0] slot_data     [2];
  wire [11:0]  drain_choose0 [2];
  wire [11:0]  drain_choose1 [2];
  wire [15:0]  hit_quarter   [2];
  wire         read_valid    [2];
  wire         read_reader   [2];
  wire [3:0]   read_select   [2];

  `define RING_COPY(MODULE, N) \
  MODULE copy_``N ( \
    .clk                  (clk), \
    .rst_n                (rst_n), \
    .req_wr_valid         (req_wr_valid), \
    .req_wr_row           (req_wr_row), \
    .req_wr_data          (req_wr_data), \
    .req_rd_valid         (req_rd_valid), \
    .req_rd_reader        (req_rd_reader), \
    .req_rd_row           (req_rd_row), \
    .beat_valid           (beat_valid[N]), \
    .beat_reader          (beat_reader[N]), \
    .beat_data            (beat_data[N]), \
    .ret_wbuf_full        (wbuf_full[N]), \
    .\u_pair0_low.clk     (), \
    .\u_pair0_low.ce      (sram_ce[N][0]), \
    .\u_pair0_low.we      (sram_we[N][0]), \
    .\u_pair0_low.addr    (sram_addr[N][7:0]), \
    .\u_pair0_low.wdata   (sram_wdata[N][127:0]), \
    .\u_pair0_low.rdata   (read_data[127:0]), \
    .\u_pair0_high.clk    (), \
    .\u_pair0_high.ce     (sram_ce[N][1]), \
    .\u_pair0_high.we     (sram_we[N][1]), \
    .\u_pair0_high.addr   (sram_addr[N][15:8]), \
    .\u_pair0_high.wdata  (sram_wdata[N][255:128]), \
    .\u_pair0_high.rdata  (read_data[255:128]), \
    .\u_pair1_low.clk     (), \
    .\u_pair1_low.ce      (sram_ce[N][2]), \
    .\u_pair1_low.we      (sram_we[N][2]), \
    .\u_pair1_low.addr    (sram_addr[N][23:16]), \
    .\u_pair1_low.wdata   (sram_wdata[N][383:256]), \
    .\u_pair1_low.rdata   (read_data[383:256]), \
    .\u_pair1_high.clk    (), \
    .\u_pair1_high.ce     (sram_ce[N][3]), \
    .\u_pair1_high.we     (sram_we[N][3]), \
    .\u_pair1_high.addr   (sram_addr[N][31:24]), \
    .\u_pair1_high.wdata  (sram_wdata[N][511:384]), \
    .\u_pair1_high.rdata  (read_data[511:384]), \
    .buffer_valid         (buffer_valid[N]), \
    .\slot[0].row         (slot_row[N][8:0]), \
    .\slot[1].row         (slot_row[N][17:9]), \
    .\slot[2].row         (slot_row[N][26:18]), \
    .\slot[0].data        (slot_data[N][255:0]), \
    .\slot[1].data        (slot_data[N][511:256]), \
    .\slot[2].data        (slot_data[N][767:512]), \
    .drain_choose0        (drain_choose0[N]), \
    .drain_choose1        (drain_choose1[N]), \
    .hit_quarter          (hit_quarter[N]), \
    .read_valid           (read_valid[N]), \
    .read_reader          (read_reader[N]), \
    .read_select          (read_select[N]) \
  );

  `RING_COPY(pcr_bank_ring, 0)
  `RING_COPY(pcr_bank_ring_other, 1)

  // Drain choice of the first copy from its valid bits and pair bits
  wire [2:0] waiting_0 = buffer_valid[0] & ~{slot_row[0][18], slot_row[0][9], slot_row[0][0]};
  wire [2:0] waiting_1 = buffer_valid[0] & {slot_row[0][18], slot_row[0][9], slot_row[0][0]};
  wire [2:0] choice_0  = {waiting_0[2] & ~waiting_0[1] & ~waiting_0[0], waiting_0[1] & ~waiting_0[0], waiting_0[0]};
  wire [2:0] choice_1  = {waiting_1[2] & ~waiting_1[1] & ~waiting_1[0], waiting_1[1] & ~waiting_1[0], waiting_1[0]};

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (started) begin
      // Ports
      assert (beat_valid[0] == beat_valid[1]);
      assert (beat_reader[0] == beat_reader[1]);
      assert (beat_data[0] == beat_data[1]);
      assert (wbuf_full[0] == wbuf_full[1]);

      // Buffer state
      assert (buffer_valid[0] == buffer_valid[1]);
      assert (drain_choose0[0] == drain_choose0[1]);
      assert (drain_choose1[0] == drain_choose1[1]);
      assert (drain_choose0[0] == {4{choice_0}});
      assert (drain_choose1[0] == {4{choice_1}});
      assert (hit_quarter[0] == hit_quarter[1]);
      assert (read_valid[0] == read_valid[1]);
      assert (read_reader[0] == read_reader[1]);
      assert (read_select[0] == read_select[1]);
      assert (sram_ce[0] == sram_ce[1]);
    end
  end

  // SRAM pins, as far as an SRAM reads them
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_sram
      always @(*) begin
        if (started && sram_ce[0][s]) begin
          assert (sram_we[0][s] == sram_we[1][s]);
          assert (sram_addr[0][8*s +: 8] == sram_addr[1][8*s +: 8]);
          if (sram_we[0][s]) begin
            assert (sram_wdata[0][128*s +: 128] == sram_wdata[1][128*s +: 128]);
          end
        end
      end
    end
  endgenerate

  // Valid slots match, free ones may differ
  generate
    for (s = 0; s < 3; s = s + 1) begin : g_slot
      always @(*) begin
        if (started && buffer_valid[0][s]) begin
          assert (slot_row[0][9*s +: 9] == slot_row[1][9*s +: 9]);
          assert (slot_data[0][256*s +: 256] == slot_data[1][256*s +: 256]);
        end
      end
    end
  endgenerate

endmodule
