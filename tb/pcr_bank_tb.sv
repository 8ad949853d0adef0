// ============================================================================
// pcr_bank_tb.sv : bank partition testbench, patch-table port
// ============================================================================

`timescale 1ns/1ps

module pcr_bank_tb;

  localparam int CLEAR_CYCLES = 256;
  localparam int CYCLES       = 6000;
  localparam int RESET_AT     = 3000;
  localparam int HOT_INDICES  = 12;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  real  period_ns = 0.8888;
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        req_tab_valid   = 1'b0;
  logic        req_tab_create  = 1'b0;
  logic [1:0]  req_tab_tag     = 2'd0;
  logic [8:0]  req_tab_index   = 9'd0;
  logic [7:0]  req_tab_count   = 8'd0;
  logic [1:0]  req_tab_beats   = 2'd0;
  logic [10:0] req_tab_line    = 11'd0;
  logic [5:0]  req_tab_segment = 6'd0;
  logic        req_tab_spilled = 1'b0;
  logic        req_tab_pending = 1'b0;

  wire         ret_beat_valid;
  wire         ret_beat_reader;
  wire [255:0] ret_beat_data;
  wire         ret_tab_valid;
  wire         ret_tab_create;
  wire [1:0]   ret_tab_tag;
  wire [8:0]   ret_tab_index;
  wire         ret_tab_error;
  wire         ret_tab_freed;
  wire         ret_tab_spilled;
  wire         ret_tab_pending;
  wire [1:0]   ret_tab_beats;
  wire [10:0]  ret_tab_line;
  wire [5:0]   ret_tab_segment;
  wire         ret_clear_done;
  wire         ret_wbuf_full;
  wire [3:0]   scan_out;

  pcr_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .req_wr_valid    (1'b0),
    .req_wr_row      (9'd0),
    .req_wr_data     (256'd0),
    .req_rd_valid    (1'b0),
    .req_rd_reader   (1'b0),
    .req_rd_row      (9'd0),
    .req_take        (2'b00),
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
    .ret_beat_valid  (ret_beat_valid),
    .ret_beat_reader (ret_beat_reader),
    .ret_beat_data   (ret_beat_data),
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
    .ret_clear_done  (ret_clear_done),
    .ret_wbuf_full   (ret_wbuf_full)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  int          seed   = 1;
  int unsigned cycle  = 0;
  int          errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // ==========================================================================
  // Reference table
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic        pending;
    logic        spilled;
    logic [7:0]  count;
    logic [1:0]  beats;
    logic [10:0] line;
    logic [5:0]  segment;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic       create;
    logic [1:0] tag;
    logic [8:0] index;
    logic       error;
    logic       freed;
    logic       fields;
    entry_t     entry;
  } result_t;

  entry_t  table_model [512];
  result_t latched;
  result_t showing;
  result_t written;
  int      hot [HOT_INDICES];

  int creates   = 0;
  int fetches   = 0;
  int refused   = 0;
  int freed     = 0;
  int follow_on = 0;

  // A create writes a free entry with a count, a fetch decrements a live one
  function automatic result_t apply(input logic create, input logic [1:0] tag, input logic [8:0] index,
                                    input entry_t fields);
    result_t result;
    entry_t  entry;
    result        = '0;
    result.valid  = 1'b1;
    result.create = create;
    result.tag    = tag;
    result.index  = index;
    entry         = table_model[index];
    if (create) begin
      result.error = entry.valid;
      if (!entry.valid && fields.count != 8'd0) begin
        table_model[index] = fields;
        table_model[index].valid = 1'b1;
      end
    end else begin
      result.error = !entry.valid;
      if (entry.valid) begin
        result.fields = 1'b1;
        result.entry  = entry;
        result.freed  = entry.count == 8'd1;
        table_model[index].count = entry.count - 8'd1;
        table_model[index].valid = entry.count != 8'd1;
      end
    end
    return result;
  endfunction

  task automatic clear_model();
    for (int i = 0; i < 512; i++) table_model[i] = '0;
  endtask

  // ==========================================================================
  // Result check
  // ==========================================================================
  task automatic check_result(input result_t expected);
    if (ret_tab_valid !== expected.valid) begin
      fail($sformatf("ret_tab_valid %b, expected %b", ret_tab_valid, expected.valid));
      return;
    end
    if (!expected.valid) begin
      return;
    end
    if (ret_tab_create !== expected.create || ret_tab_tag !== expected.tag || ret_tab_index !== expected.index) begin
      fail($sformatf("result echo create %b tag %0d index %0d, expected create %b tag %0d index %0d", ret_tab_create,
                     ret_tab_tag, ret_tab_index, expected.create, expected.tag, expected.index));
    end
    if (ret_tab_error !== expected.error) begin
      fail($sformatf("index %0d: ret_tab_error %b, expected %b", expected.index, ret_tab_error, expected.error));
    end
    if (!expected.create && ret_tab_freed !== expected.freed) begin
      fail($sformatf("index %0d: ret_tab_freed %b, expected %b", expected.index, ret_tab_freed, expected.freed));
    end
    if (expected.fields && {ret_tab_pending, ret_tab_spilled, ret_tab_beats, ret_tab_line, ret_tab_segment} !==
        {expected.entry.pending, expected.entry.spilled, expected.entry.beats, expected.entry.line, expected.entry.segment}) begin
      fail($sformatf("index %0d: fields pending %b spilled %b beats %0d line %0d segment %0d, expected %b %b %0d %0d %0d",
                     expected.index, ret_tab_pending, ret_tab_spilled, ret_tab_beats, ret_tab_line, ret_tab_segment,
                     expected.entry.pending, expected.entry.spilled, expected.entry.beats, expected.entry.line,
                     expected.entry.segment));
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // A few hot indices on both SRAMs make operations meet on one entry in
  // consecutive cycles. An operation goes to the other SRAM when its own
  // writes back at the edge that would latch it, as the crossbar would hold
  // it there. The payload is random while req_tab_valid is 0.
  task automatic drive_operation(input bit allowed);
    logic [8:0] index;
    entry_t     fields;
    logic       create;
    logic [1:0] tag;
    fields  = entry_t'(30'($urandom));
    index   = 9'($urandom);
    create  = $urandom_range(0, 1);
    tag     = 2'($urandom);
    if (allowed && $urandom_range(0, 99) < 70) begin
      if ($urandom_range(0, 99) < 40) begin
        index = req_tab_index;
      end else begin
        index = 9'(hot[$urandom_range(0, HOT_INDICES - 1)]);
      end
      if (written.valid && written.index[0] == index[0]) begin
        index[0] = ~index[0];
      end
      if (latched.valid && latched.index == index) begin
        follow_on++;
      end
      create        = $urandom_range(0, 99) < 35;
      tag           = {create, 1'($urandom)};
      fields.count  = create ? 8'($urandom_range(0, 3)) : 8'd0;
      fields.valid  = 1'b0;
      if (create) begin
        creates++;
      end else begin
        fetches++;
      end
      showing = apply(create, tag, index, fields);
      refused += showing.error;
      freed   += showing.freed;
    end else begin
      showing = '0;
    end
    req_tab_valid   = showing.valid;
    req_tab_create  = create;
    req_tab_tag     = tag;
    req_tab_index   = index;
    req_tab_count   = fields.count;
    req_tab_beats   = fields.beats;
    req_tab_line    = fields.line;
    req_tab_segment = fields.segment;
    req_tab_spilled = fields.spilled;
    req_tab_pending = fields.pending;
  endtask

  // ==========================================================================
  // Reset and table clear
  // ==========================================================================
  // Every entry must read as not valid afterwards, so the model starts clear
  task automatic reset_bank(input int cycles);
    int waited;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    clear_model();
    latched = '0;
    showing = '0;
    written = '0;
    waited  = 0;
    while (!ret_clear_done) begin
      @(negedge clk);
      cycle++;
      waited++;
      if (ret_tab_valid) begin
        fail("ret_tab_valid during the table clear");
      end
      if (waited > CLEAR_CYCLES + 4) begin
        fail($sformatf("ret_clear_done not set %0d cycles after reset", waited));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < HOT_INDICES; i++) hot[i] = $urandom_range(0, 511);
    latched = '0;
    showing = '0;
    written = '0;

    @(negedge clk);
    reset_bank(8);

    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      cycle++;
      check_result(latched);
      if (!ret_clear_done || ret_beat_valid || ret_wbuf_full) begin
        fail($sformatf("ret_clear_done %b ret_beat_valid %b ret_wbuf_full %b with the ring idle", ret_clear_done,
                       ret_beat_valid, ret_wbuf_full));
      end
      written = latched;
      latched = showing;

      // The mid-run reset comes with no operation in flight
      if (k == RESET_AT) begin
        req_tab_valid = 1'b0;
        repeat (2) @(negedge clk);
        reset_bank(3);
        latched = '0;
      end
      drive_operation(k < CYCLES - 2);
    end

    $display("bank table: %0d creates, %0d fetches, %0d refused, %0d freed, %0d on the entry of the cycle before",
             creates, fetches, refused, freed, follow_on);
    if (creates < 1000 || fetches < 1000 || freed < 200 || follow_on < 200) begin
      fail("too few operations of some kind");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
