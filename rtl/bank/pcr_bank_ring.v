// ============================================================================
// pcr_bank_ring.v : ring line SRAM pairs, write buffer and read path
// ============================================================================

module pcr_bank_ring (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         req_wr_valid,
  input  wire [8:0]   req_wr_row,
  input  wire [255:0] req_wr_data,
  input  wire         req_rd_valid,
  input  wire         req_rd_reader,
  input  wire [8:0]   req_rd_row,

  output wire         beat_valid,
  output wire         beat_reader,
  output wire [255:0] beat_data,
  output reg          ret_wbuf_full
);

  // ==========================================================================
  // Port requests
  // ==========================================================================

  wire [1:0] read_pair;
  wire [1:0] write_pair;
  wire       buffer_load;

  assign read_pair[0] = req_rd_valid & ~req_rd_row[0];
  assign read_pair[1] = req_rd_valid & req_rd_row[0];
  assign write_pair[0] = req_wr_valid & ~req_wr_row[0];
  assign write_pair[1] = req_wr_valid & req_wr_row[0];

  // A read takes its pair, so a write to that pair waits in the buffer
  assign buffer_load = |(read_pair & write_pair);

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  reg  [2:0]   buffer_valid;
  wire [2:0]   slot_pair;
  wire [2:0]   slot_load;
  wire [5:0]   slot_drain;
  wire [26:0]  slot_row;
  wire [767:0] slot_data;

  // First free slot
  assign slot_load[0] = buffer_load & ~buffer_valid[0];
  assign slot_load[1] = buffer_load & buffer_valid[0] & ~buffer_valid[1];
  assign slot_load[2] = buffer_load & buffer_valid[0] & buffer_valid[1] & ~buffer_valid[2];

  // The first free slot takes the write inputs in every cycle, and only
  // slot_load marks it valid. Its clock gate then needs neither the compare of
  // the read and write rows nor req_wr_valid, both of which came from the
  // top's registers too late for the gate's setup (req_wr_valid missed it by
  // 8.5 ps in the bank build with the ring SRAMs clocked 60 ps late). A free
  // slot's contents are read nowhere: every use of slot_row, slot_pair and
  // slot_data is masked by buffer_valid or buffer_next.
  wire [2:0] slot_take;

  assign slot_take[0] = ~buffer_valid[0];
  assign slot_take[1] = buffer_valid[0] & ~buffer_valid[1];
  assign slot_take[2] = buffer_valid[0] & buffer_valid[1] & ~buffer_valid[2];

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : slot
      reg [8:0]   row;
      reg [255:0] data;

      always @(posedge clk) begin
        if (slot_take[i]) begin
          row  <= req_wr_row;
          data <= req_wr_data;
        end
      end

      assign slot_row[9*i +: 9] = row;
      assign slot_data[256*i +: 256] = data;
      assign slot_pair[i] = row[0];
    end
  endgenerate

  // Occupancy
  // ret_wbuf_full is set from two lines, and the top registers it before
  // use. A write entering the buffer at edge k+3 was registered by the top at
  // k+2, on the flag that the top took at k+1 and the bank set at k, so at
  // most one line was held after edge k. The top also sends no third write
  // in three edges to one bank, so at most two of the writes entering at
  // k+1, k+2 and k+3 add to that line, and three slots never overflow. A
  // superseded line is held one edge after the write that drops it, which is
  // no longer than a line that the write would not have dropped.
  wire [2:0] buffer_next;
  wire [2:0] slot_stale;

  // Superseded lines
  // A write of a row drops any line of that row still waiting, so the pair
  // ends up with the newest write and a row can be written again at any
  // time. The compare uses the write as registered here, so no input reaches
  // it. In the cycle after the write a superseded slot is stale: it neither
  // drains nor hits, and it is freed at the next edge. A read at the write's
  // own edge skips it by write_replaces, below.
  reg       last_write;
  reg [8:0] last_row;
  reg [2:0] last_load;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
    end else begin
      last_write <= req_wr_valid;
    end
    last_row  <= req_wr_row;
    last_load <= slot_load;
  end

  assign slot_stale[0] = last_write & ~last_load[0] & (slot_row[8:0] == last_row);
  assign slot_stale[1] = last_write & ~last_load[1] & (slot_row[17:9] == last_row);
  assign slot_stale[2] = last_write & ~last_load[2] & (slot_row[26:18] == last_row);

  assign buffer_next = (buffer_valid & ~(slot_drain[2:0] | slot_drain[5:3]) & ~slot_stale) | slot_load;

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid  <= 3'b000;
      ret_wbuf_full <= 1'b0;
    end else begin
      buffer_valid  <= buffer_next;
      ret_wbuf_full <= (buffer_next[0] & buffer_next[1]) | (buffer_next[0] & buffer_next[2]) | (buffer_next[1] & buffer_next[2]);
    end
  end

  // Drain choice
  // Each pair drains its oldest-numbered waiting slot. The choice is a
  // function of buffer_valid and the slots' pair bits alone, so it is
  // computed from their next values and registered: the 256-bit drain
  // multiplexer then starts from flops. Each pair has one copy of the choice
  // per 64-bit quarter of the word (keep stops synthesis from merging them).
  // drain_choose[p] equals the choice from buffer_valid and slot_pair at every
  // edge: both reset to nothing, and both follow buffer_next and the rows.
  wire [2:0] slot_pair_next;
  wire [5:0] choose_next;

  assign slot_pair_next[0] = slot_take[0] ? req_wr_row[0] : slot_pair[0];
  assign slot_pair_next[1] = slot_take[1] ? req_wr_row[0] : slot_pair[1];
  assign slot_pair_next[2] = slot_take[2] ? req_wr_row[0] : slot_pair[2];

  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : g_choose
      wire [2:0] waiting_next = buffer_next & ((c == 1) ? slot_pair_next : ~slot_pair_next);
      assign choose_next[3*c +: 3] = {waiting_next[2] & ~waiting_next[1] & ~waiting_next[0],
                                      waiting_next[1] & ~waiting_next[0],
                                      waiting_next[0]};
    end
  endgenerate

  (* keep *) reg [11:0] drain_choose0;
  (* keep *) reg [11:0] drain_choose1;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_choose0 <= 12'd0;
      drain_choose1 <= 12'd0;
    end else begin
      drain_choose0 <= {4{choose_next[2:0]}};
      drain_choose1 <= {4{choose_next[5:3]}};
    end
  end

  // ==========================================================================
  // SRAM pairs
  // ==========================================================================

  // Priority on each pair: read, then the incoming write, then a buffered line
  wire [1:0]   pair_enable;
  wire [1:0]   pair_write;
  wire [15:0]  pair_address;
  wire [511:0] pair_write_data;
  wire [511:0] pair_line;

  genvar p;
  genvar q;
  generate
    for (p = 0; p < 2; p = p + 1) begin : pair
      wire [11:0]  choose_copy = (p == 1) ? drain_choose1 : drain_choose0;
      wire [2:0]   choose = choose_copy[2:0];
      wire         drain;
      wire [7:0]   drain_row;
      wire [255:0] drain_data;

      // Buffered line to drain, chosen at the edge before
      wire [2:0] ready = choose & ~slot_stale;

      assign drain = (|ready) & ~read_pair[p] & ~write_pair[p];
      assign drain_row = ({8{choose[0]}} & slot_row[8:1]) | ({8{choose[1]}} & slot_row[17:10]) | ({8{choose[2]}} & slot_row[26:19]);
      for (q = 0; q < 4; q = q + 1) begin : g_drain
        wire [2:0] pick = choose_copy[3*q +: 3];
        assign drain_data[64*q +: 64] = ({64{pick[0]}} & slot_data[64*q +: 64]) |
                                        ({64{pick[1]}} & slot_data[256 + 64*q +: 64]) |
                                        ({64{pick[2]}} & slot_data[512 + 64*q +: 64]);
      end
      assign slot_drain[3*p +: 3] = ready & {3{drain}};

      // Port
      assign pair_enable[p] = read_pair[p] | write_pair[p] | drain;
      assign pair_write[p] = (write_pair[p] & ~read_pair[p]) | drain;
      assign pair_address[8*p +: 8] = read_pair[p] ? req_rd_row[8:1] : write_pair[p] ? req_wr_row[8:1] : drain_row;
      assign pair_write_data[256*p +: 256] = write_pair[p] ? req_wr_data : drain_data;
    end
  endgenerate

  pcr_ring_sram u_pair0_low (
    .clk   (clk),
    .ce    (pair_enable[0]),
    .we    (pair_write[0]),
    .addr  (pair_address[7:0]),
    .wdata (pair_write_data[127:0]),
    .rdata (pair_line[127:0])
  );

  pcr_ring_sram u_pair0_high (
    .clk   (clk),
    .ce    (pair_enable[0]),
    .we    (pair_write[0]),
    .addr  (pair_address[7:0]),
    .wdata (pair_write_data[255:128]),
    .rdata (pair_line[255:128])
  );

  pcr_ring_sram u_pair1_low (
    .clk   (clk),
    .ce    (pair_enable[1]),
    .we    (pair_write[1]),
    .addr  (pair_address[15:8]),
    .wdata (pair_write_data[383:256]),
    .rdata (pair_line[383:256])
  );

  pcr_ring_sram u_pair1_high (
    .clk   (clk),
    .ce    (pair_enable[1]),
    .we    (pair_write[1]),
    .addr  (pair_address[15:8]),
    .wdata (pair_write_data[511:384]),
    .rdata (pair_line[511:384])
  );

  // ==========================================================================
  // Read path
  // ==========================================================================

  reg       read_valid;
  reg       read_reader;

  // The pair select of the read data drives 256 multiplexers across the
  // bank; one copy per 64-bit quarter of the word keeps its fanout local
  // (keep stops synthesis from merging the copies).
  (* keep *) reg [3:0] read_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= req_rd_valid;
    end
  end

  always @(posedge clk) begin
    read_reader <= req_rd_reader;
    read_select <= {4{req_rd_row[0]}};
  end

  // Buffer hit
  // The compare sees the buffer as it stands after the edge at which the SRAM
  // latched the read, so a write that entered the buffer at that edge is
  // seen. A slot of the pair being read cannot drain at that edge.
  // It is made on the values that the slots take at that edge and registered,
  // so the 256-bit hit multiplexer starts from flops: the compare of the
  // registered values was the bank's slowest path into the return register.
  // A slot holds a hit after the edge if it stays valid with a matching row,
  // or if it loads the incoming write and that write's row matches (a slot
  // that loads was empty, and slot_load implies slot_take). Both compares run
  // beside the write's valid, which only selects between them. A line that
  // the write at that edge supersedes stays valid for a cycle but is stale
  // then, and its stay term is cut. hit_quarter therefore equals the compare
  // of the valid slots that are not stale, slot_row and the read row at
  // every edge: both are clear after reset, and both follow buffer_next and
  // the rows. Each 64-bit quarter of the word has its own copy of the
  // three hits and of their OR (keep stops synthesis from merging the copies).
  wire [2:0] slot_drained;
  wire [2:0] hit_next;
  wire       write_matches;
  wire       write_replaces;

  // A write of the row being read supersedes its waiting line at the same
  // edge, so that line's stay term is cut by the one read-against-write
  // compare.
  assign slot_drained = slot_drain[2:0] | slot_drain[5:3];
  assign write_matches = (req_wr_row == req_rd_row);
  assign write_replaces = req_wr_valid & write_matches;

  assign hit_next[0] = (buffer_valid[0] & ~slot_drained[0] & ~slot_stale[0] & ~write_replaces & (slot_row[8:0] == req_rd_row)) |
                       (slot_load[0] & write_matches);
  assign hit_next[1] = (buffer_valid[1] & ~slot_drained[1] & ~slot_stale[1] & ~write_replaces & (slot_row[17:9] == req_rd_row)) |
                       (slot_load[1] & write_matches);
  assign hit_next[2] = (buffer_valid[2] & ~slot_drained[2] & ~slot_stale[2] & ~write_replaces & (slot_row[26:18] == req_rd_row)) |
                       (slot_load[2] & write_matches);

  (* keep *) reg [15:0] hit_quarter;

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_quarter <= 16'd0;
    end else begin
      hit_quarter <= {4{|hit_next, hit_next}};
    end
  end

`ifdef FORMAL
  // Property of the formal check (formal folder, make hit): every copy of the
  // registered hits equals the compare of the registered valid bits, slot
  // rows and read row, which the bank made before the hits were registered.
  reg       formal_started = 1'b0;
  reg [8:0] formal_read_row;
  wire [2:0] formal_hit;

  always @(posedge clk) begin
    formal_started  <= 1'b1;
    formal_read_row <= req_rd_row;
  end

  assign formal_hit = buffer_valid & ~slot_stale & {slot_row[26:18] == formal_read_row,
                                      slot_row[17:9] == formal_read_row,
                                      slot_row[8:0] == formal_read_row};

  initial assume (!rst_n);

  always @(*) begin
    if (formal_started) begin
      assert (hit_quarter == {4{|formal_hit, formal_hit}});
    end
  end
`endif

  wire [255:0] hit_data;
  wire [255:0] sram_data;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quarter
      wire [3:0] hit = hit_quarter[4*q +: 4];
      assign hit_data[64*q +: 64] = ({64{hit[0]}} & slot_data[64*q +: 64]) |
                                    ({64{hit[1]}} & slot_data[256 + 64*q +: 64]) |
                                    ({64{hit[2]}} & slot_data[512 + 64*q +: 64]);
      assign sram_data[64*q +: 64] = read_select[q] ? pair_line[256 + 64*q +: 64] : pair_line[64*q +: 64];
      assign beat_data[64*q +: 64] = hit[3] ? hit_data[64*q +: 64] : sram_data[64*q +: 64];
    end
  endgenerate

  assign beat_valid = read_valid;
  assign beat_reader = read_reader;

endmodule
