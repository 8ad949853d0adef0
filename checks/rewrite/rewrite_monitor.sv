// ============================================================================
// rewrite_monitor.sv : ring rows written again while buffered
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// One bank's write buffer
// ============================================================================
module pcr_rewrite_count #(
  parameter int    BANK     = 0,
  parameter string INSTANCE = "u_bank_nw"
) (
  input wire       clk,
  input wire       rst_n,
  input wire [2:0] buffer_valid,
  input wire [5:0] slot_drain,
  input wire [8:0] slot_row0,
  input wire [8:0] slot_row1,
  input wire [8:0] slot_row2,
  input wire       write_valid,
  input wire [8:0] write_row,
  input int        cycle
);

  localparam int SHOWN = 10;

  int unsigned rewrites = 0;
  int unsigned edges    = 0;
  int unsigned loaded [3];
  int unsigned held_max = 0;

  wire [8:0] slot_row [3];

  assign slot_row[0] = slot_row0;
  assign slot_row[1] = slot_row1;
  assign slot_row[2] = slot_row2;

  // A write counts once, whichever slots hold its row
  always @(posedge clk) begin
    int held;
    edges++;
    held = -1;
    if (rst_n) begin
      for (int i = 0; i < 3; i++) begin
        if (!buffer_valid[i]) loaded[i] = edges;
        if (held < 0 && write_valid && buffer_valid[i] && !slot_drain[i] && !slot_drain[i + 3] &&
            slot_row[i] == write_row) begin
          held = i;
        end
      end
    end else begin
      for (int i = 0; i < 3; i++) loaded[i] = edges;
    end

    if (held >= 0) begin
      rewrites++;
      if (edges - loaded[held] > held_max) held_max = edges - loaded[held];
      if (rewrites <= SHOWN) begin
        $display("REWRITE-EVENT cycle %0d bank %0d row %0d slot %0d held %0d cycles",
                 cycle, BANK, write_row, held, edges - loaded[held]);
      end
    end
  end

  final begin
    $display("REWRITE bank %0d (%s) %0d writes, longest hold %0d cycles", BANK, INSTANCE, rewrites, held_max);
  end

endmodule

// ============================================================================
// Testbench with the four monitors
// ============================================================================
module pcr_rewrite_tb;

  mouflon_pcr_tb tb ();

  `define PCR_REWRITE_COUNT(index, name) \
    pcr_rewrite_count #(.BANK(index), .INSTANCE(`"name`")) u_count_``name ( \
      .clk          (tb.dut.name.u_ring.clk), \
      .rst_n        (tb.dut.name.u_ring.rst_n), \
      .buffer_valid (tb.dut.name.u_ring.buffer_valid), \
      .slot_drain   (tb.dut.name.u_ring.slot_drain), \
      .slot_row0    (tb.dut.name.u_ring.slot[0].row), \
      .slot_row1    (tb.dut.name.u_ring.slot[1].row), \
      .slot_row2    (tb.dut.name.u_ring.slot[2].row), \
      .write_valid  (tb.dut.name.u_ring.req_wr_valid), \
      .write_row    (tb.dut.name.u_ring.req_wr_row), \
      .cycle        (tb.cycle) \
    );

  `PCR_REWRITE_COUNT(0, u_bank_nw)
  `PCR_REWRITE_COUNT(1, u_bank_ne)
  `PCR_REWRITE_COUNT(2, u_bank_sw)
  `PCR_REWRITE_COUNT(3, u_bank_se)

  `undef PCR_REWRITE_COUNT

endmodule
