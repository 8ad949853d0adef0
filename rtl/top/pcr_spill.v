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
  input          known0,
  input          drop0,
  output         start0,
  input          beat_valid0,
  input          beat_last0,
  input  [255:0] beat_data0,
  output         load0,
  input          result_valid0,
  input          result_error0,

  // Writer 1
  input          request1,
  input  [10:0]  patch1,
  input  [1:0]   beats1,
  input          known1,
  input          drop1,
  output         start1,
  input          beat_valid1,
  input          beat_last1,
  input  [255:0] beat_data1,
  output         load1,
  input          result_valid1,
  input          result_error1,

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

  // In-progress queries (each reader's candidate, then each reader's ask)
  // and status
  input  [10:0]  busy_patch0,
  input  [10:0]  busy_patch1,
  input  [10:0]  busy_patch2,
  input  [10:0]  busy_patch3,
  output [3:0]   busy,
  output         idle,
  output         response_error
);

  localparam SLOTS   = 6;
  localparam RECORDS = 5;

  // ==========================================================================
  // Records waiting for their create result
  // ==========================================================================

  // A record is started at its header, before its create result, and its
  // beats are buffered here meanwhile. Entry 0 is the oldest. A result
  // belongs to the oldest record of its writer that has none yet, because
  // each writer's results return in its record order.
  reg  [RECORDS-1:0] record_valid;
  reg  [RECORDS-1:0] record_writer;
  reg  [RECORDS-1:0] record_known;
  reg  [RECORDS-1:0] record_error;
  reg  [10:0]        record_patch [0:RECORDS-1];
  reg  [1:0]         record_beats [0:RECORDS-1];

  reg          loading;
  reg          owner;
  reg          aw_valid;
  reg  [39:0]  aw_address;
  reg  [1:0]   aw_length;
  reg          b_ready;

  reg  [3:0]   list_valid;
  reg  [10:0]  list_patch [0:3];
  reg  [1:0]   list_write;
  reg  [1:0]   list_read;

  reg  [3:0]   order_send;
  reg  [2:0]   order_count;

  wire         list_full  = &list_valid;
  wire         order_full = order_count == 3'd4;
  wire         can_start  = ~loading & ~record_valid[RECORDS-1];

  // When both writers ask, the one that did not start last goes first, so
  // a writer with spilled records back to back can't hold out the other
  assign start0 = can_start & request0 & (~request1 | owner);
  assign start1 = can_start & request1 & (~request0 | ~owner);

  wire         start       = start0 | start1;
  wire [10:0]  start_patch = start0 ? patch0 : patch1;
  wire [1:0]   start_beats = start0 ? beats0 : beats1;
  wire         start_known = start0 ? known0 : known1;
  wire         start_drop  = start0 ? drop0 : drop1;

  wire [RECORDS-1:0] wait0     = record_valid & ~record_known & ~record_writer;
  wire [RECORDS-1:0] wait1     = record_valid & ~record_known & record_writer;
  wire [RECORDS-1:0] hit0      = {RECORDS{result_valid0}} & wait0 & (~wait0 + 1'b1);
  wire [RECORDS-1:0] hit1      = {RECORDS{result_valid1}} & wait1 & (~wait1 + 1'b1);
  wire [RECORDS-1:0] known_now = record_known | hit0 | hit1;
  wire [RECORDS-1:0] error_now = record_error | (hit0 & {RECORDS{result_error0}}) | (hit1 & {RECORDS{result_error1}});

  // ==========================================================================
  // Address issue
  // ==========================================================================

  // The oldest record issues its AW once its result is clear, or is dropped
  // once its result has an error. An AW goes to the output register, or to
  // its spare while the register waits, so AWREADY never reaches the record
  // queue.
  reg          aw_spare;
  reg  [10:0]  aw_spare_patch;
  reg  [1:0]   aw_spare_length;

  wire         aw_fire   = aw_valid & axi_awready;
  wire         aw_open   = ~aw_valid | axi_awready;
  wire         head_done = record_valid[0] & known_now[0];
  wire         head_send = head_done & ~error_now[0] & ~aw_spare & ~list_full & ~order_full;
  wire         head_drop = head_done & error_now[0] & ~order_full;
  wire         head_pop  = head_send | head_drop;

  wire [RECORDS-1:0] shift_valid  = head_pop ? {1'b0, record_valid[RECORDS-1:1]} : record_valid;
  wire [RECORDS-1:0] shift_known  = head_pop ? {1'b0, known_now[RECORDS-1:1]} : known_now;
  wire [RECORDS-1:0] shift_error  = head_pop ? {1'b0, error_now[RECORDS-1:1]} : error_now;
  wire [RECORDS-1:0] shift_writer = head_pop ? {1'b0, record_writer[RECORDS-1:1]} : record_writer;
  wire [RECORDS-1:0] push_slot    = {RECORDS{start}} & ~shift_valid & {shift_valid[RECORDS-2:0], 1'b1};

  always @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= {RECORDS{1'b0}};
      record_known <= {RECORDS{1'b0}};
      record_error <= {RECORDS{1'b0}};
    end else begin
      record_valid <= shift_valid | push_slot;
      record_known <= (shift_known & ~push_slot) | (push_slot & {RECORDS{start_known}});
      record_error <= (shift_error & ~push_slot) | (push_slot & {RECORDS{start_known & start_drop}});
    end
  end

  always @(posedge clk) begin
    record_writer <= (shift_writer & ~push_slot) | (push_slot & {RECORDS{start1}});
  end

  genvar e;

  generate
    for (e = 0; e < RECORDS; e = e + 1) begin : g_record
      if (e < RECORDS - 1) begin : g_shift
        always @(posedge clk) begin
          if (push_slot[e]) begin
            record_patch[e] <= start_patch;
            record_beats[e] <= start_beats;
          end else if (head_pop) begin
            record_patch[e] <= record_patch[e+1];
            record_beats[e] <= record_beats[e+1];
          end
        end
      end else begin : g_last
        always @(posedge clk) begin
          if (push_slot[e]) begin
            record_patch[e] <= start_patch;
            record_beats[e] <= start_beats;
          end
        end
      end
    end
  endgenerate

  // AW output register and spare
  always @(posedge clk) begin
    if (!rst_n) begin
      aw_valid  <= 1'b0;
      aw_spare  <= 1'b0;
      aw_length <= 2'd0;
      b_ready   <= 1'b0;
    end else begin
      b_ready  <= 1'b1;
      aw_valid <= ~aw_open | aw_spare | head_send;
      aw_spare <= ~aw_open & (aw_spare | head_send);
      if (aw_open & (aw_spare | head_send)) begin
        aw_length <= aw_spare ? aw_spare_length : record_beats[0];
      end
    end
  end

  always @(posedge clk) begin
    if (aw_open & (aw_spare | head_send)) begin
      aw_address <= {spill_base, aw_spare ? aw_spare_patch : record_patch[0], 7'd0};
    end
  end

  always @(posedge clk) begin
    if (!aw_spare) begin
      aw_spare_patch  <= record_patch[0];
      aw_spare_length <= record_beats[0];
    end
  end

  assign axi_awvalid = aw_valid;
  assign axi_awaddr  = aw_address;
  assign axi_awlen   = {6'd0, aw_length};

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  // One writer loads from its start until its last beat, whatever the
  // create result, so a record's beats stay together in the buffer
  reg  [255:0] slot_data [0:SLOTS-1];
  reg          slot_last [0:SLOTS-1];
  reg  [2:0]   slot_write;
  reg  [2:0]   slot_read;
  reg  [2:0]   slot_count;

  wire         owner_now = start ? start1 : owner;
  wire         load_open = (loading | start) & (slot_count != SLOTS);

  assign load0 = load_open & ~owner_now & beat_valid0;
  assign load1 = load_open & owner_now & beat_valid1;

  wire         load      = load0 | load1;
  wire         load_last = owner_now ? beat_last1 : beat_last0;
  wire [255:0] load_data = owner_now ? beat_data1 : beat_data0;

  always @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      owner   <= 1'b1;
    end else begin
      loading <= (loading | start) & ~(load & load_last);
      if (start) begin
        owner <= start1;
      end
    end
  end

  // The slot at slot_write is free whenever the buffer is not full, so it
  // takes the selected beat in every such cycle, and only load advances
  // slot_write and counts the slot. Its clock gate then needs no part of
  // load, which came from the allocator's decision too late for the gate's
  // setup (-97.3 ps in run mouflon_pcr_route_third). What a free slot holds
  // is used nowhere: a value read at slot_read reaches the W register, the
  // spare or move_first only with beat_move, which needs a stored beat, and
  // slot_read equals slot_write only while the buffer is empty or full.
  wire         slot_open = slot_count != SLOTS;

  always @(posedge clk) begin
    if (slot_open) begin
      slot_data[slot_write] <= load_data;
      slot_last[slot_write] <= load_last;
    end
  end

  // ==========================================================================
  // W stage
  // ==========================================================================

  // Outcomes queue in record order. A beat of a sent record moves to the
  // output stage, one of a dropped record is discarded. The stage is the W
  // register and a spare, and a beat moves only while the spare is empty, so
  // WREADY never reaches the buffer pointers.
  //
  // Every AW handshake adds a credit and every first beat that leaves the
  // buffer spends one, so the balance is negative while first beats wait in
  // the stage. Such a beat waits in the W register with WVALID low.
  // AWREADY and WREADY meet only flops and shallow terms of flops before the
  // stage registers, which keeps the AXI4 input paths short.
  reg          w_valid;
  reg          w_held;
  reg  [255:0] w_data;
  reg          w_last;
  reg          spare_valid;
  reg          spare_first;
  reg  [255:0] spare_data;
  reg          spare_last;
  reg          move_first;
  reg  [3:0]   credit;
  reg          aw_counted;
  reg          slot_any;
  reg          order_any;

  wire         send       = order_send[0];
  wire         beat_ready = slot_any & order_any;
  wire         beat_move  = beat_ready & (~send | ~spare_valid);
  wire         out_load   = beat_move & send;
  wire         order_pop  = beat_move & slot_last[slot_read];
  wire         order_push = head_pop;

  wire [2:0]   slot_write_step = (slot_write == SLOTS - 1) ? 3'd0 : slot_write + 3'd1;
  wire [2:0]   slot_read_step  = (slot_read == SLOTS - 1) ? 3'd0 : slot_read + 3'd1;
  wire [2:0]   order_left      = order_count - {2'd0, order_pop};
  wire [3:0]   order_shift     = order_pop ? {1'b0, order_send[3:1]} : order_send;
  wire [2:0]   slot_next       = slot_count + {2'd0, load} - {2'd0, beat_move};
  wire [2:0]   order_next      = order_left + {2'd0, order_push};

  // slot_any and order_any copy slot_count != 0 and order_count != 0 as
  // flops, so a waiting beat reaches the output stage one gate after a register
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_write  <= 3'd0;
      slot_read   <= 3'd0;
      slot_count  <= 3'd0;
      order_count <= 3'd0;
      order_send  <= 4'd0;
      move_first  <= 1'b1;
      slot_any    <= 1'b0;
      order_any   <= 1'b0;
    end else begin
      if (load) begin
        slot_write <= slot_write_step;
      end
      if (beat_move) begin
        slot_read  <= slot_read_step;
        move_first <= slot_last[slot_read];
      end
      slot_count  <= slot_next;
      order_count <= order_next;
      slot_any    <= slot_next != 3'd0;
      order_any   <= order_next != 3'd0;
      order_send  <= order_shift | ({3'd0, order_push & head_send} << order_left);
    end
  end

  // Credit balance, with each AW handshake counted one cycle late. The
  // balance that a beat sees is credit plus aw_counted.
  wire         credit_spent = out_load & move_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit     <= 4'd0;
      aw_counted <= 1'b0;
    end else begin
      credit     <= credit + {3'd0, aw_counted} - {3'd0, credit_spent};
      aw_counted <= aw_fire;
    end
  end

  wire         balance_sign  = credit[3] & ~(aw_counted & (credit == 4'hf));
  wire         balance_above = (~credit[3] & (credit != 4'd0)) | (aw_counted & (credit == 4'd0));

  // A beat from the spare is covered once the balance is not negative, and
  // one from the buffer once it is positive, counting its own first beat
  wire         next_present = spare_valid | out_load;
  wire         next_first   = spare_valid ? spare_first : move_first;
  wire         next_covered = spare_valid ? ~balance_sign : balance_above;
  wire         next_waits   = next_first & ~next_covered;

  // Output register and spare
  wire         w_open = (~w_valid & ~w_held) | (w_valid & axi_wready);

  always @(posedge clk) begin
    if (!rst_n) begin
      w_valid     <= 1'b0;
      w_held      <= 1'b0;
      w_last      <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      w_valid     <= w_open ? next_present & ~(next_waits & ~aw_fire) : w_valid | (w_held & aw_fire);
      w_held      <= w_open ? next_present & next_waits & ~aw_fire : w_held & ~aw_fire;
      spare_valid <= ~w_open & next_present;
      if (w_open & next_present) begin
        w_last <= spare_valid ? spare_last : slot_last[slot_read];
      end
    end
  end

  // The W data loads whenever the register opens: with no beat to move,
  // WVALID and the held flag both fall, and the data of an invalid beat is
  // free. Its clock gate then needs no next_present, which stood behind
  // WREADY in the gate's enable (axi_wready missed the gate's setup by
  // 27.5 ps in run mouflon_pcr_route_third).
  always @(posedge clk) begin
    if (w_open) begin
      w_data <= spare_valid ? spare_data : slot_data[slot_read];
    end
  end

  // Spare loaded whenever empty
  always @(posedge clk) begin
    if (!spare_valid) begin
      spare_first <= move_first;
      spare_data  <= slot_data[slot_read];
      spare_last  <= slot_last[slot_read];
    end
  end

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
      list_valid <= (list_valid | ({3'd0, head_send} << list_write)) & ~({3'd0, b_fire} << list_read);
      list_write <= list_write + {1'b0, head_send};
      list_read  <= list_read + {1'b0, b_fire};
    end
  end

  always @(posedge clk) begin
    if (head_send) begin
      list_patch[list_write] <= record_patch[0];
    end
  end

  // The error event is registered here, beside the AXI4 pins, because the
  // status counter that takes it is placed far from them
  reg          b_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      b_error <= 1'b0;
    end else begin
      b_error <= b_fire & (axi_bresp != 2'b00);
    end
  end

  assign response_error = b_error;

  // A record dropped by its create result stops being in progress at once
  wire [RECORDS-1:0] record_live = record_valid & ~(record_known & record_error);
  wire [43:0] queries = {busy_patch3, busy_patch2, busy_patch1, busy_patch0};

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_query
      wire [RECORDS-1:0] record_match;
      wire [3:0]         list_match;

      for (e = 0; e < RECORDS; e = e + 1) begin : g_record_match
        assign record_match[e] = record_live[e] & (record_patch[e] == queries[q*11 +: 11]);
      end
      for (e = 0; e < 4; e = e + 1) begin : g_list_match
        assign list_match[e] = list_valid[e] & (list_patch[e] == queries[q*11 +: 11]);
      end

      assign busy[q] = (|record_match) | (|list_match);
    end
  endgenerate

  assign idle = ~loading & ~(|record_valid) & ~aw_valid & ~aw_spare & (order_count == 3'd0) & (slot_count == 3'd0) &
                ~w_valid & ~w_held & ~spare_valid & ~(|list_valid);

endmodule
