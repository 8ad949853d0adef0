// ============================================================================
// pcr_tb_pkg.sv : testbench record, fetch and beat types
// ============================================================================

package pcr_tb_pkg;

  // Patch states seen from the front end
  localparam int PATCH_FREE      = 0;
  localparam int PATCH_QUEUED    = 1;
  localparam int PATCH_LIVE      = 2;
  localparam int PATCH_ZERO      = 3;
  localparam int PATCH_ZERO_DONE = 4;
  localparam int PATCH_PROBED    = 5;

  // Fetch assignment of a record's references
  localparam int ASSIGN_NONE      = 0;
  localparam int ASSIGN_SHARED    = 1;
  localparam int ASSIGN_ALTERNATE = 2;
  localparam int ASSIGN_SPLIT     = 3;
  localparam int ASSIGN_READER0   = 4;
  localparam int ASSIGN_READER1   = 5;

  // Placement predicted by the allocator model
  localparam int PLACE_UNKNOWN = 0;
  localparam int PLACE_RING    = 1;
  localparam int PLACE_SPILL   = 2;

  // Last-beat marking of a record
  localparam int LAST_RIGHT   = 0;
  localparam int LAST_EARLY   = 1;
  localparam int LAST_MISSING = 2;

  typedef struct packed {
    logic [10:0] patch;
    logic [19:0] seq;
    logic [1:0]  beats;
    logic [7:0]  count;
    logic        live_error;
    logic [1:0]  last_mode;
    logic [11:0] hold;
    logic        after_free;
    logic [2:0]  assign_to;
  } record_t;

  typedef struct packed {
    logic        fetch;
    logic        port;
    logic        measure;
    record_t     record;
  } command_t;

  typedef struct packed {
    logic [10:0] patch;
    logic [19:0] seq;
    logic        error;
    logic [1:0]  beats;
    logic        measure;
    logic [31:0] accepted;
  } fetch_t;

  typedef struct packed {
    logic [19:0] seq;
    logic [1:0]  beat;
    logic        error;
  } rbeat_t;

  typedef struct packed {
    logic [19:0] seq;
    logic [1:0]  len;
  } burst_t;

  // Every word of a beat holds the record's sequence number, the beat, the
  // word and the low patch bits. Word 0 of beat 0 is the header.
  function automatic logic [255:0] beat_data(logic [10:0] patch, logic [19:0] seq, logic [1:0] beats,
                                              logic [7:0] count, logic [1:0] beat);
    logic [255:0] data;
    for (int j = 0; j < 8; j++) begin
      logic [2:0] word;
      word = 3'(j);
      data[32*j +: 32] = {seq, beat, word, patch[6:0]};
    end
    if (beat == 2'd0) begin
      data[31:0] = {8'h00, count, 2'b00, beats, 1'b0, patch};
    end
    return data;
  endfunction

  function automatic logic [255:0] header_beat(logic [10:0] patch, logic [19:0] seq, logic [1:0] beats,
                                                logic [7:0] count);
    return beat_data(patch, seq, beats, count, 2'd0);
  endfunction

endpackage
