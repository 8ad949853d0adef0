// ============================================================================
// pcr_hull_port.v : hull writer skid, record framing and creates
// ============================================================================

module pcr_hull_port (
  input          clk,
  input          rst_n,
  input          accept_enable,
  input          beat_enable,
  input  [10:0]  ring_base,
  input  [10:0]  ring_end,

  // Hull writer
  input          hull_valid,
  output         hull_ready,
  input  [255:0] hull_data,
  input          hull_last,

  // Allocator
  output         alloc_request,
  output [1:0]   alloc_beats,
  input          alloc_fits,
  input          alloc_fits_alone,
  input  [10:0]  alloc_line_alone,
  input          decide_defer,
  input  [10:0]  alloc_line,
  input  [5:0]   alloc_segment,
  output         release_valid,
  output [5:0]   release_segment,

  // Ring beats
  output         wr_valid,
  output [10:0]  wr_line,
  output [255:0] wr_data,
  input          wr_grant,

  // Create operations and results
  output         cr_valid,
  output [10:0]  cr_patch,
  output [7:0]   cr_count,
  output [1:0]   cr_beats,
  output [10:0]  cr_line,
  output [5:0]   cr_segment,
  output         cr_spilled,
  output         cr_pending,
  output         cr_behind,
  input          cr_grant,
  input          cres_valid,
  input          cres_error,

  // Spill engine
  output         spill_request,
  output [10:0]  spill_patch,
  output [1:0]   spill_beats,
  output         spill_known,
  output         spill_drop,
  input          spill_start,
  output         spill_beat_valid,
  output         spill_beat_last,
  output [255:0] spill_beat_data,
  input          spill_load,
  output         spill_done,
  output         spill_done_error,

  // Dropped count-0 record report
  output         drop_valid,
  output [10:0]  drop_patch,
  input          drop_accept,

  // In-progress queries: each reader's candidate (0, 1) and ask (2, 3)
  input  [10:0]  busy_patch0,
  input  [10:0]  busy_patch1,
  input  [10:0]  busy_patch2,
  input  [10:0]  busy_patch3,
  output [3:0]   busy,
  output         idle,

  // Status events
  output         ring_stored,
  output         spill_stored,
  output         zero_stored,
  output         live_error,
  output         last_error
);

  localparam [1:0] KIND_RING  = 2'd0;
  localparam [1:0] KIND_SPILL = 2'd1;
  localparam [1:0] KIND_ZERO  = 2'd2;

  // ==========================================================================
  // Input skid
  // ==========================================================================

  // The head entry is the beat being framed. Ready is registered on the
  // assumption that nothing pops, so the spare always has room for the beat
  // accepted in the cycle ready falls.
  //
  // The head and the spare keep the header fields (bits 13:0), the last and
  // header flags. The rest of each beat, bits 255:14, sits in one of two
  // entries, written at every push and never moved: entry_head marks the
  // head's entry and the spare's is the other. Only these pointers follow
  // pop, so the entries' clock gates need no pop, which came from the
  // allocator's decision too late for a gate's setup (the head's data gate
  // missed it by 58.3 ps in run mouflon_pcr_route_third).
  reg          head_valid;
  reg  [13:0]  head_info;
  reg          head_last;
  reg          head_header;
  reg          spare_valid;
  reg  [13:0]  spare_info;
  reg          spare_last;
  reg          spare_header;
  reg          ready;
  reg  [255:14] entry0;
  reg  [255:14] entry1;
  reg          entry_write;
  reg          entry_head;
  wire [255:0] head_data;

  wire         pop;
  wire         push             = hull_valid & ready;
  wire         head_load        = ~head_valid | pop;
  wire         head_valid_next  = head_load ? (spare_valid | push) : 1'b1;
  wire         spare_load       = push & head_valid & ~pop;
  wire         spare_valid_next = spare_valid ? ~pop : spare_load;

  assign hull_ready = ready;

`ifdef FORMAL
  // Properties of the formal check (formal folder, make skid): the spare is
  // empty whenever a beat is pushed, and the head and spare data are those
  // of registers loaded as before the entries (the head at head_load from
  // the spare or the input, the spare at spare_load from the input).
  reg           formal_started = 1'b0;
  reg  [255:0]  formal_head;
  reg  [255:0]  formal_spare;

  always @(posedge clk) begin
    formal_started <= 1'b1;
    if (head_load) begin
      formal_head <= spare_valid ? formal_spare : hull_data;
    end
    if (spare_load) begin
      formal_spare <= hull_data;
    end
  end

  initial assume (!rst_n);

  always @(*) begin
    if (formal_started) begin
      assert (!(push && spare_valid));
      assert (!spare_valid || head_valid);
      assert (entry_write == (entry_head ^ head_valid ^ spare_valid));
      assert (!head_valid || head_data == formal_head);
      assert (!spare_valid || {entry_head ? entry0 : entry1, spare_info} == formal_spare);
    end
  end
`endif

  // Input framing by the header's beat count marks every header as it is
  // accepted, so it is decided in the next cycle wherever it sits in the skid
  reg  [1:0]   in_index;
  reg  [1:0]   in_beats;

  wire         in_header      = in_index == 2'd0;
  wire [1:0]   in_beats_now   = in_header ? hull_data[13:12] : in_beats;
  wire         in_end         = in_index == in_beats_now;
  wire [1:0]   in_index_step  = in_end ? 2'd0 : in_index + 2'd1;
  wire [1:0]   in_index_next  = push ? in_index_step : in_index;
  wire         fresh_next     = push & in_header;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_index <= 2'd0;
      in_beats <= 2'd0;
    end else if (push) begin
      in_index <= in_index_next;
      in_beats <= in_beats_now;
    end
  end

  // A header is taken only if its decision will find room in the create
  // queue and the result tracker, counting the decision still to come.
  // Ready is worked out for both outcomes of the late push and picked last.
  wire         room_push;
  wire         room_idle;
  // Beats after a taken header wait for neither ENABLE nor room, so a
  // record whose header was taken always completes.
  wire         ready_push = ~(spare_valid ? ~pop : head_valid & ~pop) &
                            ((in_index_step != 2'd0) ? beat_enable : accept_enable & room_push);
  wire         ready_idle = ~(spare_valid & ~pop) &
                            ((in_index != 2'd0) ? beat_enable : accept_enable & room_idle);

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready       <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready       <= push ? ready_push : ready_idle;
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_info   <= spare_valid ? spare_info : hull_data[13:0];
      head_last   <= spare_valid ? spare_last : hull_last;
      head_header <= spare_valid ? spare_header : in_header;
    end
    // Ready is registered so that the spare is empty whenever a beat is
    // pushed, so the spare takes every pushed beat and only spare_load marks
    // it valid. Its clock gate then needs no pop, which came from the
    // allocator's decision too late for the gate's setup (-84.6 ps in run
    // mouflon_pcr_route_third); the spare's contents are used only while
    // spare_valid is set.
    if (push) begin
      spare_info   <= hull_data[13:0];
      spare_last   <= hull_last;
      spare_header <= in_header;
    end
  end

  // Entries: a push writes entry_write, which then steps; a pop of a valid
  // head steps entry_head. With both pointers equal after reset,
  // entry_write is entry_head plus the number of beats held, so a push
  // writes the head's entry when nothing is held and the spare's when the
  // head alone is held.
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      entry_head  <= 1'b0;
    end else begin
      entry_write <= entry_write ^ push;
      entry_head  <= entry_head ^ (pop & head_valid);
    end
  end

  always @(posedge clk) begin
    if (push & ~entry_write) begin
      entry0 <= hull_data[255:14];
    end
    if (push & entry_write) begin
      entry1 <= hull_data[255:14];
    end
  end

  assign head_data = {entry_head ? entry1 : entry0, head_info};

  // Copy of the header accepted at the last edge. A count of 0 is flagged on
  // entry, which keeps the count compare out of the allocator's decision path.
  reg          fresh;
  reg  [10:0]  fresh_patch;
  reg  [1:0]   fresh_beats;
  reg  [7:0]   fresh_count;
  reg          fresh_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= fresh_next;
    end
  end

  always @(posedge clk) begin
    if (fresh_next) begin
      fresh_patch <= hull_data[10:0];
      fresh_beats <= hull_data[13:12];
      fresh_count <= hull_data[23:16];
      fresh_zero  <= hull_data[23:16] == 8'd0;
    end
  end

  // ==========================================================================
  // Header decision
  // ==========================================================================

  // Every header is decided in the cycle after its acceptance, whatever the
  // record ahead of it is doing, so its create reaches the crossbar before
  // any fetch accepted after it.
  wire         decide       = fresh;
  wire         decide_ring  = alloc_request & alloc_fits;
  wire         decide_spill = alloc_request & ~alloc_fits;
  wire         decide_zero  = decide & fresh_zero;
  wire [1:0]   decide_kind  = decide_zero ? KIND_ZERO : (decide_spill ? KIND_SPILL : KIND_RING);

  assign alloc_request = decide & ~fresh_zero;
  assign alloc_beats   = fresh_beats;

  // ==========================================================================
  // Decided records waiting for the head
  // ==========================================================================

  // At most two headers are in the skid, so two entries always suffice
  reg          wait_valid0;
  reg  [1:0]   wait_kind0;
  reg  [10:0]  wait_line0;
  reg  [10:0]  wait_patch0;
  reg          wait_valid1;
  reg  [1:0]   wait_kind1;
  reg  [10:0]  wait_line1;
  reg  [10:0]  wait_patch1;

  reg          active;
  reg  [1:0]   kind;
  reg          started;
  reg          result_seen;
  reg          result_error;
  reg          beats_done;
  reg  [1:0]   index;
  reg  [1:0]   beats;
  reg  [10:0]  line;
  reg          line_advance;
  reg  [10:0]  patch;

  reg          beat_valid;
  reg  [255:0] beat_data;
  reg  [10:0]  beat_line;
  reg  [10:0]  beat_patch;

  // A header at the head starts its record from the oldest waiting decision,
  // or from the decision of this cycle when none waits. A decision that
  // depends on the other writer's take of the same cycle (decide_defer) is
  // only queued and starts a cycle later, so a same-cycle start sees this
  // writer's own fit and line alone.
  wire         decide_now   = decide & ~decide_defer;
  wire [1:0]   now_kind     = decide_zero ? KIND_ZERO : (alloc_fits_alone ? KIND_RING : KIND_SPILL);
  wire         begin_record = head_valid & head_header & ~active & (wait_valid0 | decide_now);
  wire [1:0]   begin_kind   = wait_valid0 ? wait_kind0 : now_kind;
  wire [10:0]  begin_line   = wait_valid0 ? wait_line0 : alloc_line_alone;
  wire         begin_ring   = begin_record & (begin_kind == KIND_RING);
  wire         begin_zero   = begin_record & (begin_kind == KIND_ZERO);
  wire         begin_other  = begin_record & (begin_kind != KIND_RING);

  wire         wait_pop  = begin_record & wait_valid0;
  wire         wait_push = decide & ~(begin_record & ~wait_valid0);
  wire         wait_next0_valid = wait_pop ? wait_valid1 : wait_valid0;
  wire         wait_write0 = wait_push & ~wait_next0_valid;
  wire         wait_write1 = wait_push & wait_next0_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      wait_valid0 <= 1'b0;
      wait_valid1 <= 1'b0;
    end else begin
      wait_valid0 <= wait_next0_valid | wait_write0;
      wait_valid1 <= (wait_valid1 & ~wait_pop) | wait_write1;
    end
  end

  always @(posedge clk) begin
    if (wait_write0) begin
      wait_kind0  <= decide_kind;
      wait_line0  <= alloc_line;
      wait_patch0 <= fresh_patch;
    end else if (wait_pop) begin
      wait_kind0  <= wait_kind1;
      wait_line0  <= wait_line1;
      wait_patch0 <= wait_patch1;
    end
    if (wait_write1) begin
      wait_kind1  <= decide_kind;
      wait_line1  <= alloc_line;
      wait_patch1 <= fresh_patch;
    end
  end

  // ==========================================================================
  // Beat framing
  // ==========================================================================

  wire [10:0]  header_patch = head_data[10:0];
  wire [1:0]   header_beats = head_data[13:12];

  wire         ring_active    = active & (kind == KIND_RING);
  wire         spill_active   = active & (kind == KIND_SPILL);
  wire         zero_active    = active & (kind == KIND_ZERO);
  wire         spill_dropping = spill_active & ~started & result_seen & result_error;
  wire         zero_dropping  = zero_active & ~beats_done;

  wire         beat_free = ~beat_valid | wr_grant;
  wire         pop_ring  = head_valid & (ring_active | begin_ring) & beat_free;
  wire         pop_drop  = head_valid & (spill_dropping | zero_dropping | begin_zero);

  assign pop = pop_ring | pop_drop | spill_load;

  wire [1:0]   frame_index  = active ? index : 2'd0;
  wire [1:0]   frame_beats  = active ? beats : header_beats;
  wire         frame_last   = frame_index == frame_beats;
  // The line register holds the line of the last beat sent, or the first
  // line until a beat goes, so the step to the next line starts from
  // registers rather than from the allocator's answer
  wire [10:0]  line_step    = line + 11'd1;
  wire [10:0]  line_next    = (line_step == ring_end) ? ring_base : line_step;
  wire [10:0]  active_line  = line_advance ? line_next : line;
  wire [10:0]  frame_line   = active ? active_line : begin_line;
  wire [10:0]  frame_patch  = active ? patch : header_patch;

  wire         record_end   = (pop_ring | spill_load | (pop_drop & spill_active)) & frame_last;

  assign last_error = pop & (head_last ^ frame_last);

  // ==========================================================================
  // Create results
  // ==========================================================================

  // Results return in create order. A ring result is settled at once; the
  // results of spilled and count-0 records queue until their record takes
  // them, in record order.
  reg  [1:0]   track_kind    [0:7];
  reg  [5:0]   track_segment [0:7];
  reg  [2:0]   track_write;
  reg  [2:0]   track_read;
  reg  [3:0]   track_count;

  wire [1:0]   result_kind   = track_kind[track_read];
  wire         result_ring   = cres_valid & (result_kind == KIND_RING);
  wire         result_record = cres_valid & (result_kind != KIND_RING);
  wire [3:0]   track_count_next = track_count + {3'd0, decide} - {3'd0, cres_valid};

  assign release_valid   = result_ring & cres_error;
  assign release_segment = track_segment[track_read];
  assign ring_stored     = result_ring & ~cres_error;
  assign spill_stored    = cres_valid & (result_kind == KIND_SPILL) & ~cres_error;
  assign zero_stored     = cres_valid & (result_kind == KIND_ZERO) & ~cres_error;
  assign live_error      = cres_valid & cres_error;

  always @(posedge clk) begin
    if (decide) begin
      track_kind[track_write]    <= decide_kind;
      track_segment[track_write] <= alloc_segment;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      track_write <= 3'd0;
      track_read  <= 3'd0;
      track_count <= 4'd0;
    end else begin
      track_write <= track_write + {2'd0, decide};
      track_read  <= track_read + {2'd0, cres_valid};
      track_count <= track_count_next;
    end
  end

  reg  [3:0]   held_error;
  reg  [1:0]   held_write;
  reg  [1:0]   held_read;
  reg  [2:0]   held_count;

  // A spilled record handed to the spill engine before its result is older
  // than every record still here, so the next result is its own and goes on
  // to the engine
  reg  [2:0]   handed;

  wire         handed_any   = handed != 3'd0;
  wire         handed_fresh = spill_start & ~spill_known;
  wire         forward      = result_record & handed_any;
  wire         held_any     = held_count != 3'd0;
  wire         result_ready = held_any | result_record;
  wire         result_value = held_any ? held_error[held_read] : cres_error;
  wire         result_need  = begin_other | (((spill_active & ~started) | zero_active) & ~result_seen);
  wire         result_take  = result_need & result_ready & ~handed_any;
  wire         held_push    = result_record & ~handed_any & ~(result_take & ~held_any);
  wire         held_pop     = result_take & held_any;

  assign spill_done       = forward;
  assign spill_done_error = cres_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      handed <= 3'd0;
    end else begin
      handed <= handed + {2'd0, handed_fresh} - {2'd0, forward};
    end
  end

  always @(posedge clk) begin
    if (held_push) begin
      held_error[held_write] <= cres_error;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held_write <= 2'd0;
      held_read  <= 2'd0;
      held_count <= 3'd0;
    end else begin
      held_write <= held_write + {1'b0, held_push};
      held_read  <= held_read + {1'b0, held_pop};
      held_count <= held_count + {2'd0, held_push} - {2'd0, held_pop};
    end
  end

  // ==========================================================================
  // Live-patch drops
  // ==========================================================================

  // Every record keeps its tracker slot, so a ring result with error finds
  // its record while it waits, while it runs, or as the beat still waiting
  // for its bank. Done flags stop a slot from matching a later lap.
  wire         ring_error = result_ring & cres_error;

  reg  [2:0]   wait_slot0;
  reg          wait_done0;
  reg          wait_drop0;
  reg  [2:0]   wait_slot1;
  reg          wait_done1;
  reg          wait_drop1;
  reg  [2:0]   slot;
  reg          done;
  reg          dropped;

  wire         hit_wait0   = cres_valid & ~wait_done0 & (track_read == wait_slot0);
  wire         hit_wait1   = cres_valid & ~wait_done1 & (track_read == wait_slot1);
  wire         hit_active  = cres_valid & ~done & (track_read == slot);
  wire [2:0]   begin_slot  = wait_valid0 ? wait_slot0 : track_write;
  wire         begin_done  = wait_valid0 & (wait_done0 | hit_wait0);
  wire         begin_drop  = wait_valid0 & (wait_drop0 | (hit_wait0 & ring_error));
  wire [2:0]   frame_slot  = active ? slot : begin_slot;
  wire         frame_done  = active ? (done | hit_active) : begin_done;
  wire         frame_drop  = active ? (dropped | (hit_active & ring_error)) : begin_drop;

  always @(posedge clk) begin
    if (wait_write0) begin
      wait_slot0 <= track_write;
      wait_done0 <= 1'b0;
      wait_drop0 <= 1'b0;
    end else if (wait_pop) begin
      wait_slot0 <= wait_slot1;
      wait_done0 <= wait_done1 | hit_wait1;
      wait_drop0 <= wait_drop1 | (hit_wait1 & ring_error);
    end else begin
      wait_done0 <= wait_done0 | hit_wait0;
      wait_drop0 <= wait_drop0 | (hit_wait0 & ring_error);
    end
    if (wait_write1) begin
      wait_slot1 <= track_write;
      wait_done1 <= 1'b0;
      wait_drop1 <= 1'b0;
    end else begin
      wait_done1 <= wait_done1 | hit_wait1;
      wait_drop1 <= wait_drop1 | (hit_wait1 & ring_error);
    end
  end

  // ==========================================================================
  // Record state
  // ==========================================================================

  wire         zero_finish = zero_active & beats_done & result_seen & (result_error | drop_accept);

  always @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      started      <= 1'b0;
      result_seen  <= 1'b0;
      result_error <= 1'b0;
      beats_done   <= 1'b0;
      done         <= 1'b0;
      dropped      <= 1'b0;
    end else if (begin_record) begin
      active       <= ~((pop_ring | spill_load) & frame_last);
      started      <= spill_start;
      result_seen  <= result_take;
      result_error <= result_value;
      beats_done   <= begin_zero & frame_last;
      done         <= begin_done;
      dropped      <= begin_drop;
    end else begin
      if (hit_active) begin
        done    <= 1'b1;
        dropped <= ring_error;
      end
      if (record_end | zero_finish) begin
        active <= 1'b0;
      end
      if (spill_start) begin
        started <= 1'b1;
      end
      if (result_take) begin
        result_seen  <= 1'b1;
        result_error <= result_value;
      end
      if (forward & spill_active & started & (handed == 3'd1)) begin
        result_seen  <= 1'b1;
        result_error <= cres_error;
      end
      if (pop_drop & zero_active & frame_last) begin
        beats_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (begin_record) begin
      kind  <= begin_kind;
      slot  <= begin_slot;
      index <= {1'b0, pop};
      beats <= header_beats;
      patch <= header_patch;
    end else if (pop) begin
      index <= index + 2'd1;
    end
    if (pop_ring) begin
      line         <= frame_line;
      line_advance <= 1'b1;
    end else if (begin_record) begin
      line         <= begin_line;
      line_advance <= 1'b0;
    end
  end

  // ==========================================================================
  // Ring beat register
  // ==========================================================================

  // Beats of a dropped record are popped but never offered, and a beat still
  // waiting when its record is dropped is withdrawn, so none is written after
  // the segment release
  reg  [2:0]   beat_slot;
  reg          beat_open;

  wire         beat_hit  = cres_valid & beat_open & (track_read == beat_slot);
  wire         beat_kill = beat_hit & ring_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= (pop_ring & ~frame_drop) | (beat_valid & ~wr_grant & ~beat_kill);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_open <= 1'b0;
    end else if (pop_ring) begin
      beat_open <= ~frame_done;
    end else if (beat_hit) begin
      beat_open <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop_ring) begin
      beat_data  <= head_data;
      beat_line  <= frame_line;
      beat_patch <= frame_patch;
      beat_slot  <= frame_slot;
    end
  end

  assign wr_valid = beat_valid;
  assign wr_line  = beat_line;
  assign wr_data  = beat_data;

  // ==========================================================================
  // Create queue
  // ==========================================================================

  // Three entries, so a create waiting for its table port never stops the
  // next decision. Entry 0 drives the crossbar. While entry 1 is valid the
  // crossbar holds every fetch, because a fetch of a queued patch could
  // otherwise overtake its create. Every ring record is created pending,
  // one-beat records included, because the create can reach its table
  // before the beat is granted to its bank.
  localparam   CREATE_BITS = 40;

  reg          queue_valid0;
  reg          queue_valid1;
  reg          queue_valid2;
  reg  [CREATE_BITS-1:0] queue_entry0;
  reg  [CREATE_BITS-1:0] queue_entry1;
  reg  [CREATE_BITS-1:0] queue_entry2;

  wire [10:0]  new_line    = decide_ring ? alloc_line : 11'd0;
  wire [5:0]   new_segment = decide_ring ? alloc_segment : 6'd0;
  wire [CREATE_BITS-1:0] new_entry = {fresh_patch, fresh_count, fresh_beats, new_line, new_segment,
                                      decide_spill, ~decide_zero};

  wire         queue_pop     = queue_valid0 & cr_grant;
  wire         shift_valid0  = queue_pop ? queue_valid1 : queue_valid0;
  wire         shift_valid1  = queue_pop ? queue_valid2 : queue_valid1;
  wire         shift_valid2  = queue_valid2 & ~queue_pop;
  wire         queue_write0  = decide & ~shift_valid0;
  wire         queue_write1  = decide & shift_valid0 & ~shift_valid1;
  wire         queue_write2  = decide & shift_valid1 & ~shift_valid2;
  wire         queue_next1   = shift_valid1 | queue_write1;
  wire         queue_next2   = shift_valid2 | queue_write2;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_valid0 <= 1'b0;
      queue_valid1 <= 1'b0;
      queue_valid2 <= 1'b0;
    end else begin
      queue_valid0 <= shift_valid0 | queue_write0;
      queue_valid1 <= queue_next1;
      queue_valid2 <= queue_next2;
    end
  end

  always @(posedge clk) begin
    if (queue_write0) begin
      queue_entry0 <= new_entry;
    end else if (queue_pop) begin
      queue_entry0 <= queue_entry1;
    end
    if (queue_write1) begin
      queue_entry1 <= new_entry;
    end else if (queue_pop) begin
      queue_entry1 <= queue_entry2;
    end
    if (queue_write2) begin
      queue_entry2 <= new_entry;
    end
  end

  assign cr_valid   = queue_valid0;
  assign cr_patch   = queue_entry0[39:29];
  assign cr_count   = queue_entry0[28:21];
  assign cr_beats   = queue_entry0[20:19];
  assign cr_line    = queue_entry0[18:8];
  assign cr_segment = queue_entry0[7:2];
  assign cr_spilled = queue_entry0[1];
  assign cr_pending = queue_entry0[0];
  assign cr_behind  = queue_valid1;

  // Room for the header accepted at the next edge, after the decision of
  // the next cycle and with no create leaving
  assign room_push = ~queue_next2 & ~(queue_next1 & in_header) &
                     ({1'b0, track_count_next} + {4'd0, in_header} <= 5'd7);
  assign room_idle = ~queue_next2 & (track_count_next <= 4'd7);

  // ==========================================================================
  // Spill, drop and in-progress outputs
  // ==========================================================================

  // A spilled record asks for its burst from the cycle it begins, so its
  // beats move on while its create is out. The spill engine holds the burst
  // until the result and drops the record on an error. A record whose
  // result came first with an error is dropped here instead.
  wire         begin_spill  = begin_record & (begin_kind == KIND_SPILL);

  assign spill_request    = (spill_active & ~started & ~(result_seen & result_error)) | begin_spill;
  assign spill_patch      = active ? patch : header_patch;
  assign spill_beats      = active ? beats : header_beats;
  assign spill_known      = (active & result_seen) | result_take;
  assign spill_drop       = (active & result_seen) ? result_error : result_value;
  assign spill_beat_valid = head_valid & ((spill_active & ~spill_dropping) | begin_spill);
  assign spill_beat_last  = frame_last;
  assign spill_beat_data  = head_data;

  assign drop_valid = zero_active & beats_done & result_seen & ~result_error;
  assign drop_patch = patch;

  // A decided record is in progress from its decision, so a fetch that finds
  // it pending waits even before its header reaches the head
  wire         record_busy = ring_active | (spill_active & ~(result_seen & result_error));
  wire         wait_busy0  = wait_valid0 & (wait_kind0 != KIND_ZERO);
  wire         wait_busy1  = wait_valid1 & (wait_kind1 != KIND_ZERO);

  function busy_for;
    input [10:0] query;
    begin
      busy_for = (record_busy & (patch == query)) | (beat_valid & (beat_patch == query)) |
                 (wait_busy0 & (wait_patch0 == query)) | (wait_busy1 & (wait_patch1 == query));
    end
  endfunction

  assign busy = {busy_for(busy_patch3), busy_for(busy_patch2), busy_for(busy_patch1), busy_for(busy_patch0)};

  assign idle = ~head_valid & ~active & ~beat_valid & ~queue_valid0 & ~fresh & ~wait_valid0 &
                (track_count == 4'd0);

endmodule
