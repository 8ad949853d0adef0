// ============================================================================
// pcr_bank_tb.sv : bank partition testbench, table and ring ports
// ============================================================================

`timescale 1ns/1ps

`include "pcr_params.vh"

module pcr_bank_tb;

  localparam int CLEAR_CYCLES = 256;
  localparam int CYCLES       = 6000;
  localparam int RESET_AT     = 3000;
  localparam int HOT_INDICES  = 12;
  localparam int HOT_ROWS     = 8;
  localparam int RECENT_ROWS  = 16;
  localparam int RRQ_DEPTH    = `PCR_RRQ_DEPTH;
  localparam int RING_QUIET   = 24;
  localparam int PHASE_CYCLES = 64;
  localparam int REWRITE_MIN  = 100;
  localparam int REWRITE_KIND = 30;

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

  logic         req_wr_valid  = 1'b0;
  logic [8:0]   req_wr_row    = 9'd0;
  logic [255:0] req_wr_data   = 256'd0;
  logic         req_rd_valid  = 1'b0;
  logic         req_rd_reader = 1'b0;
  logic [8:0]   req_rd_row    = 9'd0;
  logic [1:0]   req_take      = 2'b00;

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
    .req_wr_valid    (req_wr_valid),
    .req_wr_row      (req_wr_row),
    .req_wr_data     (req_wr_data),
    .req_rd_valid    (req_rd_valid),
    .req_rd_reader   (req_rd_reader),
    .req_rd_row      (req_rd_row),
    .req_take        (req_take),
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
      $display("ERROR cycle %0d (%.1f ns): %s", cycle, $realtime, text);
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
  // Ring generator
  // ==========================================================================
  // The ring side draws from its own generator, so the table-port stream and
  // its figures are those of the table-only bench.
  logic [31:0] ring_state = 32'h1;

  function automatic logic [31:0] ring_random();
    ring_state ^= ring_state << 13;
    ring_state ^= ring_state >> 17;
    ring_state ^= ring_state << 5;
    return ring_state;
  endfunction

  function automatic int ring_range(input int low, input int high);
    return low + int'(ring_random() % 32'(high - low + 1));
  endfunction

  function automatic bit ring_chance(input int percent);
    return ring_range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] ring_line();
    logic [255:0] line;
    for (int i = 0; i < 8; i++) line[32*i +: 32] = ring_random();
    return line;
  endfunction

  // ==========================================================================
  // Reference ring
  // ==========================================================================
  typedef struct packed {
    logic [8:0]   row;
    logic [255:0] data;
  } beat_t;

  logic [255:0] ring_model [512];
  bit           ring_known [512];
  int           hot_row    [HOT_ROWS];
  int           recent     [RECENT_ROWS];
  int           held_rows  [$];
  bit           slot_valid [3];
  int           slot_row   [3];
  beat_t        waiting    [2][8];
  int           first      [2];
  int           count      [2];

  bit           taking;
  bit           taking_reader;
  beat_t        taking_beat;
  bit           expect_full;
  bit           full_last;
  bit           full_before;
  bit           wrote_last;
  bit           wrote_before;
  bit           stalled [2];
  int           phase;
  int           pressure_pair;

  int ring_writes = 0;
  int ring_reads  = 0;
  int beats       = 0;
  int same_edge   = 0;
  int held_reads  = 0;
  int flag_holds  = 0;
  int full_checks = 0;

  int rewrites_direct   = 0;
  int rewrites_buffered = 0;

  // The specification leaves the ring's contents after a reset open, so no
  // line is known then
  task automatic clear_ring();
    for (int i = 0; i < 512; i++) ring_known[i] = 1'b0;
    for (int i = 0; i < RECENT_ROWS; i++) recent[i] = hot_row[i % HOT_ROWS];
    held_rows.delete();
    slot_valid    = '{1'b0, 1'b0, 1'b0};
    first         = '{0, 0};
    count         = '{0, 0};
    stalled       = '{1'b0, 1'b0};
    taking        = 1'b0;
    expect_full   = 1'b0;
    full_last     = 1'b0;
    full_before   = 1'b0;
    wrote_last    = 1'b0;
    wrote_before  = 1'b0;
    req_wr_valid  = 1'b0;
    req_rd_valid  = 1'b0;
    req_take      = 2'b00;
  endtask

  function automatic bit is_held(input int row);
    foreach (held_rows[i]) begin
      if (held_rows[i] == row) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int waiting_beats(input bit reader);
    return count[reader];
  endfunction

  task automatic push_beat(input bit reader, input int row);
    waiting[reader][(first[reader] + count[reader]) % 8] = '{row: 9'(row), data: ring_model[row]};
    count[reader]++;
  endtask

  task automatic pop_beat(input bit reader);
    taking_beat   = waiting[reader][first[reader]];
    first[reader] = (first[reader] + 1) % 8;
    count[reader]--;
  endtask

  // ==========================================================================
  // Ring checks
  // ==========================================================================
  // Runs at every falling edge while the ring is in use. A beat is due in the
  // cycle after its take, and ret_beat_valid at no other time.
  task automatic check_ring();
    if (ret_beat_valid !== taking) begin
      fail($sformatf("ret_beat_valid %b, expected %b", ret_beat_valid, taking));
    end else if (taking) begin
      beats++;
      if (ret_beat_reader !== taking_reader) begin
        fail($sformatf("ret_beat_reader %b, expected %b", ret_beat_reader, taking_reader));
      end else if (ret_beat_data !== taking_beat.data) begin
        fail($sformatf("reader %0d row %0d: ret_beat_data %h, expected %h", taking_reader, taking_beat.row,
                       ret_beat_data[63:0], taking_beat.data[63:0]));
      end
    end

    // Two lines that cannot have left the buffer must show as full
    if (expect_full) begin
      full_checks++;
      if (ret_wbuf_full !== 1'b1) begin
        fail($sformatf("ret_wbuf_full %b with rows %p held", ret_wbuf_full, held_rows));
      end
    end
  endtask

  // ==========================================================================
  // Ring stimulus
  // ==========================================================================
  // Eight hot rows, half in each SRAM pair, keep writes meeting reads of their
  // own pair, so lines wait in the buffer. A read often names the row written
  // in the same cycle, or a row whose line cannot yet have left the buffer.
  // Phases change the mix, and a pressure phase reads mostly one pair, which
  // fills the buffer and raises ret_wbuf_full. A row can be written again at
  // any time, and a write often names a row whose line cannot yet have left
  // the buffer.
  function automatic int pick_write_row();
    if (held_rows.size() != 0 && ring_chance(30)) begin
      return held_rows[ring_range(0, held_rows.size() - 1)];
    end
    if (ring_chance(75)) begin
      return hot_row[ring_range(0, HOT_ROWS - 1)];
    end
    return ring_range(0, 511);
  endfunction

  function automatic int pick_read_row(input int written_row);
    int row;
    if (written_row >= 0 && ring_chance(40)) begin
      return written_row;
    end
    if (held_rows.size() != 0 && ring_chance(50)) begin
      return held_rows[ring_range(0, held_rows.size() - 1)];
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (ring_chance(70)) begin
        row = hot_row[ring_range(0, HOT_ROWS - 1)];
      end else begin
        row = recent[ring_range(0, RECENT_ROWS - 1)];
      end
      if (phase == 1 && ring_chance(90)) begin
        row[0] = pressure_pair[0];
      end
      if (ring_known[row]) begin
        return row;
      end
    end
    return -1;
  endfunction

  // Write flow control, on the flag copy of two cycles before
  function automatic bit write_blocked();
    return full_before || (wrote_last && wrote_before);
  endfunction

  task automatic note_write(input bit wrote);
    full_before  = full_last;
    full_last    = ret_wbuf_full;
    wrote_before = wrote_last;
    wrote_last   = wrote;
  endtask

  // Take, oldest beat of one reader
  task automatic take_beat(input bit drain);
    bit reader;
    for (int r = 0; r < 2; r++) begin
      if (ring_chance(3)) stalled[r] = !stalled[r];
    end
    taking = 1'b0;
    reader = ring_range(0, 1);
    if (waiting_beats(reader) == 0 || (stalled[reader] && !drain)) begin
      reader = !reader;
    end
    if (waiting_beats(reader) != 0 && (drain || (!stalled[reader] && ring_chance(85)))) begin
      taking        = 1'b1;
      taking_reader = reader;
      pop_beat(reader);
    end
    req_take = {taking && taking_reader, taking && !taking_reader};
  endtask

  // Write registered by the model before a read of the same edge
  task automatic send_write(input int row);
    if (row >= 0) begin
      ring_writes++;
      req_wr_valid    = 1'b1;
      req_wr_row      = 9'(row);
      req_wr_data     = ring_line();
      ring_model[row] = req_wr_data;
      ring_known[row] = 1'b1;
      recent[ring_range(0, RECENT_ROWS - 1)] = row;
    end else begin
      req_wr_valid = 1'b0;
      req_wr_row   = 9'(ring_random());
      req_wr_data  = ring_line();
    end
  endtask

  task automatic send_read(input bit reader, input int row);
    bit same;
    if (row >= 0) begin
      same = req_wr_valid && req_wr_row == 9'(row);
      ring_reads++;
      same_edge  += same;
      held_reads += !same && is_held(row);
      req_rd_valid  = 1'b1;
      req_rd_reader = reader;
      req_rd_row    = 9'(row);
      push_beat(reader, row);
    end else begin
      req_rd_valid  = 1'b0;
      req_rd_reader = 1'(ring_random());
      req_rd_row    = ring_chance(30) ? req_wr_row : 9'(ring_random());
    end
  endtask

  // Lines that cannot leave the buffer at the next edge
  // A write drops the line that its row may have waiting, so that row leaves
  // the list at the write, and only the write's own line can replace it.
  task automatic track_buffer();
    bit used [2];
    int kept [$];
    used[0] = (req_rd_valid && !req_rd_row[0]) || (req_wr_valid && !req_wr_row[0]);
    used[1] = (req_rd_valid && req_rd_row[0]) || (req_wr_valid && req_wr_row[0]);
    foreach (held_rows[i]) begin
      if (used[held_rows[i] % 2] && !(req_wr_valid && req_wr_row == 9'(held_rows[i]))) begin
        kept.push_back(held_rows[i]);
      end
    end
    held_rows = kept;
    if (req_wr_valid && req_rd_valid && req_wr_row[0] == req_rd_row[0]) begin
      held_rows.push_back(int'(req_wr_row));
    end
    expect_full = held_rows.size() >= 2;
  endtask

  // Write buffer as the specification gives it, for the rewrite count. At
  // each edge a write drops the lines of its row, each idle pair drains its
  // lowest-numbered line, and a write that meets a read of its pair takes the
  // first slot that was free before the edge.
  task automatic step_buffer();
    bit used [2];
    bit drained [2];
    bit free [3];
    int row;

    row     = int'(req_wr_row);
    used[0] = (req_rd_valid && !req_rd_row[0]) || (req_wr_valid && !req_wr_row[0]);
    used[1] = (req_rd_valid && req_rd_row[0]) || (req_wr_valid && req_wr_row[0]);

    // Rewrite count
    if (req_wr_valid && (slot_valid[0] && slot_row[0] == row || slot_valid[1] && slot_row[1] == row ||
                         slot_valid[2] && slot_row[2] == row)) begin
      if (req_rd_valid && req_rd_row[0] == req_wr_row[0]) begin
        rewrites_buffered++;
      end else begin
        rewrites_direct++;
      end
    end

    // Drained and dropped lines
    drained = '{1'b0, 1'b0};
    for (int i = 0; i < 3; i++) begin
      free[i] = !slot_valid[i];
      if (slot_valid[i] && !used[slot_row[i] % 2] && !drained[slot_row[i] % 2]) begin
        drained[slot_row[i] % 2] = 1'b1;
        slot_valid[i]            = 1'b0;
      end
      if (req_wr_valid && slot_row[i] == row) begin
        slot_valid[i] = 1'b0;
      end
    end

    // Load
    if (req_wr_valid && req_rd_valid && req_wr_row[0] == req_rd_row[0]) begin
      for (int i = 0; i < 3; i++) begin
        if (free[i]) begin
          slot_valid[i] = 1'b1;
          slot_row[i]   = row;
          break;
        end
      end
    end
  endtask

  task automatic drive_ring(input bit operate, input bit drain);
    int write_row;
    int read_row;
    int read_chance;
    int write_chance;
    bit reader;

    // Phase of the mix
    if (cycle % PHASE_CYCLES == 0) begin
      phase         = ring_range(0, 2);
      pressure_pair = ring_range(0, 1);
    end
    read_chance  = (phase == 0) ? 70 : (phase == 1) ? 95 : 35;
    write_chance = (phase == 0) ? 60 : (phase == 1) ? 80 : 35;

    // Write
    write_row = -1;
    if (operate && ring_chance(write_chance)) begin
      if (write_blocked()) begin
        flag_holds += full_before;
      end else begin
        write_row = pick_write_row();
      end
    end
    note_write(write_row >= 0);
    take_beat(drain);
    send_write(write_row);

    // Read, with a credit for each read-return queue entry
    read_row = -1;
    reader   = ring_range(0, 1);
    if (waiting_beats(reader) >= RRQ_DEPTH) begin
      reader = !reader;
    end
    if (operate && waiting_beats(reader) < RRQ_DEPTH && ring_chance(read_chance)) begin
      read_row = pick_read_row(write_row);
    end
    send_read(reader, read_row);
    track_buffer();
    step_buffer();
  endtask

  // ==========================================================================
  // Rewrites of buffered rows
  // ==========================================================================
  // A round is a script of cycles on one pair, each a write symbol and a read
  // symbol. R is the row under test, A and B fill the lower slots, X keeps
  // the pair busy, Y is a row of the other pair and - is no request. Every
  // round starts and ends with the buffer empty.
  //   1: R waits in slot 1 behind A and is written straight to the pair
  //   2: R waits in slot 1, and its new line enters slot 2 with a read of R
  //   3: A drains, then the new line of R enters slot 0 with a read of R
  //   4: R waits in slot 2, A and B drain, then R is written straight
  // A scripted write in cycle n needs fewer than two lines in the buffer
  // after edge n-3, and fails the run otherwise.
  localparam int ROUNDS = 4;

  string rewrite_script [ROUNDS] = '{
    "AX -X RX -R RY -R -X -- -- -- -- -- -R -- --",
    "AX -X RX -X RR -R -X -- -- -- -- -- -R -- --",
    "AX -X RX -R -Y -X -X RR -R -X -- -- -- -- -- -R -- --",
    "AX BX -X RX -R -Y -Y -X -X RY -R -X -- -- -- -- -- -R -- --"
  };

  function automatic int script_row(input byte symbol, input int rows [5]);
    case (symbol)
      "R":     return rows[0];
      "A":     return rows[1];
      "B":     return rows[2];
      "X":     return rows[3];
      "Y":     return rows[4];
      default: return -1;
    endcase
  endfunction

  task automatic ring_step(input int write_row, input int read_row);
    @(negedge clk);
    cycle++;
    check_result('0);
    check_ring();
    if (write_row >= 0 && write_blocked()) begin
      fail($sformatf("scripted write of row %0d against the flow rules", write_row));
      write_row = -1;
    end
    note_write(write_row >= 0);
    take_beat(1'b1);
    send_write(write_row);
    send_read(waiting_beats(1'b1) < waiting_beats(1'b0), read_row);
    track_buffer();
    step_buffer();
  endtask

  task automatic rewrite_rounds();
    int rows [2][5];
    string script;

    // Rows of each pair, first written straight to their pair
    for (int p = 0; p < 2; p++) begin
      rows[p] = '{hot_row[p], hot_row[p] ^ 2, hot_row[p] ^ 4, hot_row[p] ^ 6, hot_row[p] ^ 1};
      for (int i = 0; i < 5; i++) begin
        ring_step(rows[p][i], -1);
        ring_step(-1, -1);
      end
    end

    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < ROUNDS; r++) begin
        script = rewrite_script[r];
        for (int i = 0; i + 1 < script.len(); i += 3) begin
          ring_step(script_row(script[i], rows[p]), script_row(script[i + 1], rows[p]));
        end
      end
    end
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
      if (ret_tab_valid || ret_beat_valid || ret_wbuf_full) begin
        fail($sformatf("ret_tab_valid %b ret_beat_valid %b ret_wbuf_full %b during the table clear", ret_tab_valid,
                       ret_beat_valid, ret_wbuf_full));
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
    ring_state = 32'h9e37_79b9 ^ 32'(seed);
    for (int i = 0; i < HOT_ROWS; i++) hot_row[i] = 2 * ring_range(0, 255) + i % 2;
    phase         = 0;
    pressure_pair = 0;
    latched = '0;
    showing = '0;
    written = '0;

    @(negedge clk);
    clear_ring();
    reset_bank(8);
    rewrite_rounds();

    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      cycle++;
      check_result(latched);
      check_ring();
      if (!ret_clear_done) begin
        fail("ret_clear_done fell after the table clear");
      end
      written = latched;
      latched = showing;

      // The mid-run reset comes with no operation in flight
      if (k == RESET_AT) begin
        if (count[0] + count[1] != 0) begin
          fail($sformatf("%0d beats not taken before the reset", count[0] + count[1]));
        end
        req_tab_valid = 1'b0;
        clear_ring();
        repeat (2) @(negedge clk);
        reset_bank(3);
        latched = '0;
      end
      drive_operation(k < CYCLES - 2);

      // Ring traffic stops ahead of the reset and the end, and the queues drain
      drive_ring(k < RESET_AT - RING_QUIET || (k >= RESET_AT && k < CYCLES - RING_QUIET),
                 (k >= RESET_AT - RING_QUIET && k < RESET_AT) || k >= CYCLES - RING_QUIET);
    end

    @(negedge clk);
    cycle++;
    check_ring();
    if (count[0] + count[1] != 0) begin
      fail($sformatf("%0d beats not taken at the end", count[0] + count[1]));
    end

    $display("bank table: %0d creates, %0d fetches, %0d refused, %0d freed, %0d on the entry of the cycle before",
             creates, fetches, refused, freed, follow_on);
    $display("bank ring: %0d writes, %0d reads, %0d beats checked", ring_writes, ring_reads, beats);
    $display("bank ring: %0d reads of the row written at the same edge, %0d reads of a line held in the buffer",
             same_edge, held_reads);
    $display("bank ring: %0d writes held by the full flag, %0d full-flag checks", flag_holds, full_checks);
    $display("bank ring: %0d writes of a row with a line in the buffer, %0d straight to the pair, %0d into the buffer",
             rewrites_direct + rewrites_buffered, rewrites_direct, rewrites_buffered);
    if (creates < 1000 || fetches < 1000 || freed < 200 || follow_on < 200) begin
      fail("too few operations of some kind");
    end
    if (ring_writes < 1000 || beats < 1000 || same_edge < 200 || held_reads < 200 || flag_holds < 100 ||
        full_checks < 100 || rewrites_direct + rewrites_buffered < REWRITE_MIN || rewrites_direct < REWRITE_KIND ||
        rewrites_buffered < REWRITE_KIND) begin
      fail("too few ring operations of some kind");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
