// ============================================================================
// ring_newest.sv : bank ring returns the newest write of a row
// ============================================================================
// One row is picked freely and followed. The sby script turns the SRAM
// wrappers into ports, and the SRAM read data is tied to a shadow of the
// followed row only, so the proof holds whatever the other rows hold. The
// top's flow control of ring writes is assumed as the specification states
// it, and the buffer never overflowing under it is asserted.

module ring_newest (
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

  (* anyconst *) wire [8:0] row;

  // Ring under proof
  wire         beat_valid;
  wire [255:0] beat_data;
  wire         wbuf_full;
  wire [3:0]   sram_ce;
  wire [3:0]   sram_we;
  wire [31:0]  sram_addr;
  wire [511:0] sram_wdata;
  wire [2:0]   buffer_valid;
  wire [26:0]  slot_row;
  wire [767:0] slot_data;
  wire [11:0]  drain_choose0;
  wire [11:0]  drain_choose1;
  wire [3:0]   read_select;
  wire [2:0]   slot_stale;

  pcr_bank_ring dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .req_wr_valid         (req_wr_valid),
    .req_wr_row           (req_wr_row),
    .req_wr_data          (req_wr_data),
    .req_rd_valid         (req_rd_valid),
    .req_rd_reader        (req_rd_reader),
    .req_rd_row           (req_rd_row),
    .beat_valid           (beat_valid),
    .beat_reader          (),
    .beat_data            (beat_data),
    .ret_wbuf_full        (wbuf_full),
    .\u_pair0_low.clk     (),
    .\u_pair0_low.ce      (sram_ce[0]),
    .\u_pair0_low.we      (sram_we[0]),
    .\u_pair0_low.addr    (sram_addr[7:0]),
    .\u_pair0_low.wdata   (sram_wdata[127:0]),
    .\u_pair0_low.rdata   (read_data[127:0]),
    .\u_pair0_high.clk    (),
    .\u_pair0_high.ce     (sram_ce[1]),
    .\u_pair0_high.we     (sram_we[1]),
    .\u_pair0_high.addr   (sram_addr[15:8]),
    .\u_pair0_high.wdata  (sram_wdata[255:128]),
    .\u_pair0_high.rdata  (read_data[255:128]),
    .\u_pair1_low.clk     (),
    .\u_pair1_low.ce      (sram_ce[2]),
    .\u_pair1_low.we      (sram_we[2]),
    .\u_pair1_low.addr    (sram_addr[23:16]),
    .\u_pair1_low.wdata   (sram_wdata[383:256]),
    .\u_pair1_low.rdata   (read_data[383:256]),
    .\u_pair1_high.clk    (),
    .\u_pair1_high.ce     (sram_ce[3]),
    .\u_pair1_high.we     (sram_we[3]),
    .\u_pair1_high.addr   (sram_addr[31:24]),
    .\u_pair1_high.wdata  (sram_wdata[511:384]),
    .\u_pair1_high.rdata  (read_data[511:384]),
    .buffer_valid         (buffer_valid),
    .\slot[0].row         (slot_row[8:0]),
    .\slot[1].row         (slot_row[17:9]),
    .\slot[2].row         (slot_row[26:18]),
    .\slot[0].data        (slot_data[255:0]),
    .\slot[1].data        (slot_data[511:256]),
    .\slot[2].data        (slot_data[767:512]),
    .drain_choose0        (drain_choose0),
    .drain_choose1        (drain_choose1),
    .read_select          (read_select),
    .slot_stale           (slot_stale)
  );

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Reset once, at the start
  always @(*) begin
    if (started) begin
      assume (rst_n);
    end
  end

  // Top's flow control
  reg full_copy;
  reg wrote_1;
  reg wrote_2;

  always @(posedge clk) begin
    if (!rst_n) begin
      full_copy <= 1'b0;
      wrote_1   <= 1'b0;
      wrote_2   <= 1'b0;
    end else begin
      full_copy <= wbuf_full;
      wrote_1   <= req_wr_valid;
      wrote_2   <= wrote_1;
    end
  end

  always @(*) begin
    if (started) begin
      assume (!(req_wr_valid && full_copy));
      assume (!(req_wr_valid && wrote_1 && wrote_2));
    end
  end

  // Followed row
  wire       pair = row[0];
  wire       pair_ce = pair ? sram_ce[2] : sram_ce[0];
  wire       pair_we = pair ? sram_we[2] : sram_we[0];
  wire [7:0] pair_addr = pair ? sram_addr[23:16] : sram_addr[7:0];
  wire [255:0] pair_wdata = pair ? sram_wdata[511:256] : sram_wdata[255:0];
  wire [255:0] pair_rdata = pair ? read_data[511:256] : read_data[255:0];
  wire       row_write = req_wr_valid && req_wr_row == row;

  reg         written;
  reg [255:0] newest;
  reg [255:0] stored;
  reg         stored_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (row_write) begin
      written <= 1'b1;
    end
    if (row_write) begin
      newest <= req_wr_data;
    end
    if (pair_ce && pair_we && pair_addr == row[8:1]) begin
      stored <= pair_wdata;
    end
    stored_read <= pair_ce && !pair_we && pair_addr == row[8:1];
  end

  // SRAM read data of the followed row
  always @(*) begin
    if (stored_read) begin
      assume (pair_rdata == stored);
    end
  end

  // Read of the followed row, checked at its beat
  reg         checking;
  reg         check_written;
  reg [255:0] check_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= req_rd_valid && req_rd_row == row;
    end
    check_written <= written || row_write;
    check_data    <= row_write ? req_wr_data : newest;
  end

  always @(*) begin
    if (started && checking && check_written) begin
      assert (beat_valid);
      assert (beat_data == check_data);
      assert (read_select == {4{row[0]}});
    end
  end

  // Buffer invariants, over the slots that are valid and not stale
  wire [2:0] live = buffer_valid & ~slot_stale;
  wire [2:0] holds_row = live & {slot_row[26:18] == row, slot_row[17:9] == row, slot_row[8:0] == row};
  wire [1:0] held = buffer_valid[0] + buffer_valid[1] + buffer_valid[2];
  wire [2:0] waiting_0 = buffer_valid & ~{slot_row[18], slot_row[9], slot_row[0]};
  wire [2:0] waiting_1 = buffer_valid & {slot_row[18], slot_row[9], slot_row[0]};

  integer s;
  always @(*) begin
    if (started) begin
      assert (!(holds_row[0] && holds_row[1]) && !(holds_row[0] && holds_row[2]) && !(holds_row[1] && holds_row[2]));
      for (s = 0; s < 3; s = s + 1) begin
        if (holds_row[s] && written) begin
          assert (slot_data[256*s +: 256] == newest);
        end
      end
      if (holds_row == 3'b000 && written) begin
        assert (stored == newest);
      end
      assert (wbuf_full == (held >= 2));
      assert (full_copy || held <= 2'd1 + wrote_1);
      assert (drain_choose0 == {4{waiting_0[2] & ~waiting_0[1] & ~waiting_0[0], waiting_0[1] & ~waiting_0[0], waiting_0[0]}});
      assert (drain_choose1 == {4{waiting_1[2] & ~waiting_1[1] & ~waiting_1[0], waiting_1[1] & ~waiting_1[0], waiting_1[0]}});
      assert (sram_ce[1] == sram_ce[0] && sram_ce[3] == sram_ce[2]);
    end
  end

endmodule
