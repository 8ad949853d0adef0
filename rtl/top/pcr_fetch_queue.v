// ============================================================================
// pcr_fetch_queue.v : fetch queue, beat order and frees of one reader
// ============================================================================

module pcr_fetch_queue (
  input               clk,
  input               rst_n,
  input       [10:0]  cfg_ring_base,
  input       [10:0]  ring_last,

  // Table result of this reader
  input               res_valid,
  input               res_error,
  input               res_freed,
  input               res_spilled,
  input               res_pending,
  input       [1:0]   res_beats,
  input       [10:0]  res_line,
  input       [5:0]   res_segment,
  input       [10:0]  res_patch,
  input       [10:0]  ask_patch,

  // Slot reservation for the tile request skid
  input               req_accept,
  input               req_ready,
  output              slot_ok,

  // In-progress queries: the candidate's patch and the ask patch are looked
  // up side by side, and the ask picks one answer
  output      [10:0]  busy_patch,
  input               busy_cand,
  input               busy_ask,

  // Ring read issue
  input       [3:0]   credit_ok,
  output      [3:0]   rd_want,
  output      [3:0]   fast_want,
  output      [8:0]   rd_row,
  input       [3:0]   rd_go,
  input               fast_went,

  // Spilled fetches to the refill unit
  output reg          fq_valid,
  output reg  [10:0]  fq_patch,
  output reg  [1:0]   fq_beats,
  input               fq_ready,
  input               rdone,

  // Take of the next beat
  input               rsp_room,
  output      [3:0]   take_want,
  input               take_grant,
  input               sp_valid,
  input               sp_last,
  input               sp_next,
  output              sp_take,
  output              took,
  output              land_valid,
  output              land_last,
  output              land_error,

  // Slots seen by the other reader's free release
  output reg  [15:0]  slot_valid,
  output reg  [15:0]  slot_error,
  output      [175:0] slot_patches,
  output              retire,
  output      [3:0]   retire_slot,
  input       [15:0]  other_valid,
  input       [15:0]  other_error,
  input       [175:0] other_patches,
  input               other_retire,
  input       [3:0]   other_retire_slot,

  // Released frees
  output reg          fr_valid,
  output reg  [10:0]  fr_patch,
  output reg          fr_onchip,
  output reg  [5:0]   fr_segment,
  input               fr_ready,

  // Status events
  output reg          ev_fetch,
  output reg          ev_fetch_error
);

  // Slot and free-store depths are both 16, so a waiting free always has a
  // place while every slot of the other reader holds a patch that it waits on.
  localparam [4:0] SLOTS = 5'd16;
  localparam [4:0] FREES = 5'd16;

  integer i;
  genvar  j;

  // ==========================================================================
  // Fetch queue slots
  // ==========================================================================

  // Slots run from retire_ptr (oldest unfinished) through issue_ptr (head)
  // to write_ptr. Pointers carry a lap bit.
  reg  [15:0]  slot_done;
  reg  [15:0]  slot_spilled;
  reg  [15:0]  slot_freed;
  reg  [15:0]  slot_pending;
  reg  [10:0]  slot_patch   [0:15];
  reg  [10:0]  slot_line    [0:15];
  reg  [1:0]   slot_beats   [0:15];
  reg  [5:0]   slot_segment [0:15];

  reg  [4:0]   write_ptr;
  reg  [4:0]   issue_ptr;
  reg  [4:0]   retire_ptr;

  generate
    for (j = 0; j < 16; j = j + 1) begin : g_patches
      assign slot_patches[j*11 +: 11] = slot_patch[j];
    end
  endgenerate

  // ==========================================================================
  // Arrival register
  // ==========================================================================

  // A result is filed one cycle after it arrives. In its arrival cycle it can
  // only ask for its first ring read, and only when nothing is ahead of it.
  // The scheduler settles that read at the bank and reports it a cycle later
  // (fast_went), so the bank's result drives only the read request register,
  // the arrival register and a spare order entry.
  reg          arr_valid;
  reg          arr_error;
  reg          arr_freed;
  reg          arr_spilled;
  reg          arr_wait;
  reg          arr_sent;
  reg          arr_onchip;
  reg          arr_single;
  reg  [1:0]   arr_beats;
  reg  [10:0]  arr_line;
  reg  [10:0]  arr_line_next;
  reg  [3:0]   arr_bank;
  reg  [3:0]   arr_step_bank;
  reg  [5:0]   arr_segment;
  reg  [10:0]  arr_patch;

  reg          head_valid;
  reg          head_error;
  reg          head_spilled;
  reg          head_pending;
  reg          head_sent;
  reg  [1:0]   head_left;
  reg  [10:0]  head_line;
  reg  [3:0]   head_bank;
  reg  [10:0]  head_patch;

  reg          order_valid;
  reg          order_room_one;
  reg          order_room_two;

  // The port answers for a pending candidate, else for the fetch whose result
  // arrives next. Once a record is seen complete it stays complete.
  reg          ask_busy;

  // The order queue may also hold the entry of the read that went fast
  wire         arr_went     = fast_went;
  wire         order_room   = arr_went ? order_room_two : order_room_one;

  wire         res_wait     = res_pending & ask_busy;
  wire         arr_finished = arr_went & arr_single;
  wire         arr_live     = arr_valid & ~arr_finished;
  wire         arr_first    = ~head_valid & arr_valid;
  wire         quiet        = ~head_valid & ~arr_live & order_room;

  // A filed arrival that was passed to the refill on arrival leaves in this
  // cycle, so the arriving result is next in line behind it. Its order entry
  // is pushed now, and the arriving result's entry goes one place further.
  wire         arr_leaving  = ~head_valid & arr_valid & arr_sent & order_room_two;
  wire         path_clear   = quiet | arr_leaving;

  // Fast issue, and a fast pass of a spilled fetch to the refill
  wire         fq_free      = ~fq_valid | fq_ready;
  wire         res_go       = path_clear & res_valid & ~res_error & ~res_spilled & ~res_wait;
  wire         res_send     = path_clear & res_valid & ~res_error & res_spilled & ~res_wait & fq_free;
  wire [3:0]   res_bank     = 4'b0001 << res_line[1:0];
  wire [3:0]   base_bank    = 4'b0001 << cfg_ring_base[1:0];
  wire         res_at_end   = res_line == ring_last;
  wire         cand_go      = |rd_go;

  always @(posedge clk) begin
    if (!rst_n) begin
      arr_valid <= 1'b0;
    end else begin
      arr_valid <= res_valid;
    end
  end

  always @(posedge clk) begin
    arr_error     <= res_error;
    arr_freed     <= res_freed;
    arr_spilled   <= res_spilled;
    arr_wait      <= res_wait;
    arr_sent      <= res_send;
    arr_onchip    <= ~res_error & ~res_spilled & ~res_wait;
    arr_single    <= res_beats == 2'd0;
    arr_beats     <= res_beats;
    arr_line      <= res_line;
    arr_line_next <= res_at_end ? cfg_ring_base : res_line + 11'd1;
    arr_bank      <= res_bank;
    arr_step_bank <= res_at_end ? base_bank : {res_bank[2:0], res_bank[3]};
    arr_segment   <= res_segment;
    arr_patch     <= res_patch;
  end

  // ==========================================================================
  // Head and candidate
  // ==========================================================================

  // The head register is a working copy of the slot at issue_ptr. With no
  // head, the filed arrival is the candidate, one beat on if it went fast.
  wire [10:0]  arr_cand_line = arr_went ? arr_line_next : arr_line;
  wire [1:0]   arr_cand_left = arr_beats - {1'b0, arr_went};

  wire         cand_valid   = head_valid | arr_live;
  wire         cand_error   = head_valid ? head_error : arr_error;
  wire         cand_spilled = head_valid ? head_spilled : arr_spilled;
  wire         cand_pending = head_valid ? head_pending : arr_wait;
  wire         cand_sent    = head_valid ? head_sent : arr_sent;
  wire [1:0]   cand_left    = head_valid ? head_left : arr_cand_left;
  wire [10:0]  cand_line    = head_valid ? head_line : arr_cand_line;
  wire [3:0]   arr_cand_bank = arr_went ? arr_step_bank : arr_bank;
  wire [3:0]   cand_bank    = head_valid ? head_bank : arr_cand_bank;
  wire [10:0]  cand_patch   = head_valid ? head_patch : arr_patch;
  wire         cand_last    = cand_left == 2'd0;

  wire [10:0]  line_next    = (cand_line == ring_last) ? cfg_ring_base : cand_line + 11'd1;

  // The candidate asks while it is pending. An arrival that waits never went
  // fast (the fast issue needs ~res_wait, and arr_wait registers res_wait in
  // the cycle that fast_any registers that issue), so its ask needs neither
  // arr_went nor arr_single. The ask then starts from flops only: through
  // arr_went it ran from the fetch scheduler's fast_any register via
  // busy_patch and the hull and spill compares into head_pending, the top's
  // slowest path (-142.9 ps in run mouflon_pcr_route_third).
  wire         ask_cand     = head_valid ? head_pending : (arr_valid & arr_wait);

  // The candidate's patch and the ask patch are both looked up, so the ask
  // only picks between the two answers: as the select of the looked-up patch
  // it stood ahead of the hull and spill compares on the top's slowest path
  // (head_valid to head_pending, -52.5 ps at detailed placement at commit
  // e4fcc35).
  wire         busy         = ask_cand ? busy_cand : busy_ask;

  assign busy_patch = cand_patch;

  always @(posedge clk) begin
    ask_busy <= ask_cand | busy;
  end

`ifdef FORMAL
  // Property of the formal check (formal folder, make ask): the ask equals
  // the candidate's valid and pending bits, as it was formed before, given
  // the scheduler's rule that fast_went follows a cycle with a fast want
  // (fast_any registers grants, and every grant is a want).
  reg formal_started = 1'b0;
  reg formal_fast_wanted;

  always @(posedge clk) begin
    formal_started     <= 1'b1;
    formal_fast_wanted <= |fast_want;
  end

  initial assume (!rst_n);

  always @(*) begin
    if (formal_started) begin
      assume (!fast_went || formal_fast_wanted);
      assert (ask_cand == (cand_valid & cand_pending));
    end
  end
`endif

  // Issue
  wire [3:0]   head_want    = {4{~head_error & ~head_spilled & ~head_pending}} & head_bank;
  wire [3:0]   arr_want     = {4{arr_valid & arr_onchip}} & (arr_went ? {4{~arr_single}} & arr_step_bank : arr_bank);
  wire         error_go     = cand_valid & cand_error & order_room;
  wire         spill_go     = cand_valid & ~cand_error & cand_spilled & ~cand_pending & order_room & (cand_sent | fq_free);
  wire         spill_send   = spill_go & ~cand_sent;
  wire         cand_done    = error_go | (cand_go & cand_last);
  wire         cand_leave   = cand_done | spill_go;
  wire         issue_step   = cand_leave | (arr_first & arr_finished);

  assign rd_want   = {4{order_room}} & credit_ok & (head_valid ? head_want : arr_want);
  assign fast_want = {4{res_go}} & res_bank & credit_ok;
  assign rd_row  = path_clear ? res_line[10:2] : cand_line[10:2];

  // Pointers
  wire [3:0]   write_slot  = write_ptr[3:0];
  wire [3:0]   issue_slot  = issue_ptr[3:0];
  wire [3:0]   retire_slot_now = retire_ptr[3:0];
  wire [4:0]   write_ptr_next = write_ptr + {4'd0, arr_valid};
  wire [4:0]   issue_ptr_inc  = issue_ptr + 5'd1;
  wire [3:0]   follow_slot    = issue_ptr_inc[3:0];
  wire         follow_stored  = issue_ptr_inc != write_ptr;

  // The step arrives late, so both outcomes are compared ahead of it
  wire         head_after_step = issue_ptr_inc != write_ptr_next;
  wire         head_after_stay = issue_ptr != write_ptr_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= 5'd0;
      issue_ptr  <= 5'd0;
      head_valid <= 1'b0;
    end else begin
      write_ptr  <= write_ptr_next;
      issue_ptr  <= ({5{issue_step}} & issue_ptr_inc) | ({5{~issue_step}} & issue_ptr);
      head_valid <= (issue_step & head_after_step) | (~issue_step & head_after_stay);
    end
  end

  // Head update
  // Each field is formed for both outcomes of the bank grant, which comes
  // last. The head loads the next slot, or the arrival, when its fetch leaves
  // and always while it is empty. A fetch passed to the refill on arrival
  // reaches the head only from the arrival, since nothing is ahead of it.
  wire         load_slot    = head_valid & follow_stored;
  wire         load_early   = ~head_valid | error_go | spill_go;
  wire         load_on_go   = head_valid & cand_last;
  wire         load_all     = load_early | (cand_go & load_on_go);

  wire [10:0]  load_line    = load_slot ? slot_line[follow_slot] : arr_cand_line;
  wire [1:0]   load_left    = load_slot ? slot_beats[follow_slot] : arr_cand_left;
  wire [3:0]   load_bank    = load_slot ? 4'b0001 << slot_line[follow_slot][1:0] : arr_cand_bank;
  wire         load_error   = load_slot ? slot_error[follow_slot] : arr_error;
  wire         load_spilled = load_slot ? slot_spilled[follow_slot] : arr_spilled;
  wire         load_pending = load_slot ? slot_pending[follow_slot] : arr_wait & (busy | head_valid);
  wire [10:0]  load_patch   = load_slot ? slot_patch[follow_slot] : arr_patch;
  wire         load_sent    = ~load_slot & arr_sent;

  wire [10:0]  line_go      = load_on_go ? load_line : line_next;
  wire [1:0]   left_go      = load_on_go ? load_left : cand_left - 2'd1;
  wire [3:0]   bank_go      = load_on_go ? load_bank : 4'b0001 << line_next[1:0];
  wire [10:0]  line_stay    = load_early ? load_line : head_line;
  wire [1:0]   left_stay    = load_early ? load_left : head_left;
  wire [3:0]   bank_stay    = load_early ? load_bank : head_bank;

  always @(posedge clk) begin
    head_line    <= cand_go ? line_go : line_stay;
    head_left    <= cand_go ? left_go : left_stay;
    head_bank    <= cand_go ? bank_go : bank_stay;
    head_pending <= load_all ? load_pending : head_pending & busy;
    if (load_all) begin
      head_error   <= load_error;
      head_spilled <= load_spilled;
      head_patch   <= load_patch;
      head_sent    <= load_sent;
    end
  end

  // Slot contents
  always @(posedge clk) begin
    if (arr_valid) begin
      slot_patch[write_slot]   <= arr_patch;
      slot_line[write_slot]    <= arr_line;
      slot_beats[write_slot]   <= arr_beats;
      slot_segment[write_slot] <= arr_segment;
    end
  end

  // ==========================================================================
  // Retire and spill completion
  // ==========================================================================

  // Spilled fetches finish in the order they were passed on, which is also
  // retire order, so a count of finished bursts marks the slot at retire_ptr.
  reg  [4:0]   spill_done_count;
  reg  [4:0]   free_count;
  reg          stage_valid;
  reg          hunt_valid;

  wire         retire_spill   = slot_spilled[retire_slot_now] & (spill_done_count != 5'd0);
  wire         retire_ready   = slot_valid[retire_slot_now] & (slot_done[retire_slot_now] | retire_spill);
  wire         free_room      = ({1'b0, free_count} + {5'd0, stage_valid} + {5'd0, hunt_valid}) < {1'b0, FREES};

  assign retire      = retire_ready & (~slot_freed[retire_slot_now] | free_room);
  assign retire_slot = retire_slot_now;

  wire [15:0]  write_hot  = {15'd0, arr_valid} << write_slot;
  wire [15:0]  retire_hot = {15'd0, retire} << retire_slot_now;
  wire [15:0]  done_hot   = {15'd0, head_valid & cand_done} << issue_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid       <= 16'h0000;
      retire_ptr       <= 5'd0;
      spill_done_count <= 5'd0;
    end else begin
      slot_valid       <= write_hot | (slot_valid & ~retire_hot);
      retire_ptr       <= retire_ptr + {4'd0, retire};
      spill_done_count <= spill_done_count + {4'd0, rdone} - {4'd0, retire & slot_spilled[retire_slot_now]};
    end
  end

  // Flags of an error result are cleared, so only the error bit counts
  always @(posedge clk) begin
    slot_error   <= (write_hot & {16{arr_error}}) | (slot_error & ~write_hot);
    slot_spilled <= (write_hot & {16{arr_spilled & ~arr_error}}) | (slot_spilled & ~write_hot);
    slot_freed   <= (write_hot & {16{arr_freed & ~arr_error}}) | (slot_freed & ~write_hot);
    slot_pending <= (write_hot & {16{arr_wait & ~arr_error}}) | (slot_pending & ~write_hot);
    slot_done    <= (write_hot & {16{arr_finished | (arr_first & cand_done)}}) | (slot_done & ~write_hot) | done_hot;
  end

  // Reservation: a slot is held from request acceptance to retirement
  reg  [4:0]   avail;

  assign slot_ok = ({1'b0, avail} + {5'd0, retire}) > {5'd0, req_ready};

  always @(posedge clk) begin
    if (!rst_n) begin
      avail <= SLOTS;
    end else begin
      avail <= avail - {4'd0, req_accept} + {4'd0, retire};
    end
  end

  // ==========================================================================
  // Spilled fetch register
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      fq_valid <= 1'b0;
    end else begin
      fq_valid <= spill_send | res_send | (fq_valid & ~fq_ready);
    end
  end

  // A quiet reader has no candidate, and a leaving arrival is already in the
  // register, so the register takes the arriving result's fields. The late
  // result then reaches only data inputs, and the load enable comes from the
  // register's own state.
  always @(posedge clk) begin
    if (fq_free) begin
      fq_patch <= path_clear ? res_patch : cand_patch;
      fq_beats <= path_clear ? res_beats : cand_left;
    end
  end

  // ==========================================================================
  // Beat order
  // ==========================================================================

  // One entry per bank beat or error beat, one per spilled burst. Entry 0 is
  // the head. Bits: beat count minus one, last, error, spill, bank one-hot.
  // A quiet reader writes the arriving result's entry past the last one in
  // any case, and counts it a cycle later if its read went, so the late
  // result never reaches the fill level or the shift. Behind a leaving
  // arrival it goes past that arrival's entry.
  reg  [71:0]  order_flat;
  reg  [8:0]   order_fill;

  wire         order_push  = cand_go | error_go | spill_go;
  wire         push_other  = error_go | spill_go;
  wire [8:0]   push_entry  = {cand_left, push_other | cand_last, error_go, spill_go, {4{~push_other}} & cand_bank};
  wire         fast_write  = path_clear & res_valid;
  wire [8:0]   fast_entry  = {res_beats, res_beats == 2'd0, 2'b00, res_bank};

  reg          land1_valid;
  reg          land1_error;
  reg          land1_last;
  reg          land2_valid;
  reg          land2_error;
  reg          land2_last;

  // Spilled burst at the head
  reg  [1:0]   spill_taken;
  reg  [1:0]   owed;
  reg  [1:0]   credit;

  wire [8:0]   order_head  = order_flat[8:0];
  wire         head_spill  = order_valid & order_head[4];
  wire         room_open   = (order_valid | arr_went) & rsp_room;

  wire         owed_any    = owed != 2'd0;
  wire         owed_one    = owed == 2'd1;
  wire         owed_two    = owed == 2'd2;
  wire         credit_any  = credit != 2'd0;
  wire         credit_one  = credit == 2'd1;
  wire         credit_two  = credit == 2'd2;

  // Beats of the burst at the head after the next one (0 to 3)
  wire [1:0]   spill_more  = order_head[8:7] - spill_taken;
  wire         more_none   = spill_more == 2'd0;
  wire         more_one    = spill_more == 2'd1;
  wire [2:0]   spill_ahead = {1'b0, owed} + ({3{head_spill}} & ({1'b0, spill_more} + 3'd1));

  // A spilled burst leaves the head once at most two of its beats and the
  // beats owed ahead of them are still to be taken. Those beats are owed,
  // and a bank or error beat behind them, which lands two edges after its
  // take, is taken only when they will land by then: one owed beat in the
  // stream register, or due there next cycle (sp_next), and two owed beats
  // taken in this cycle and the next. Each such take also needs one credit
  // for each owed beat, since an owed beat then lands in a cycle that counts
  // a take. Behind owed beats the credits never exceed them, so the credit
  // test is a single bit. sp_next comes from the refill's skid and framing,
  // so it enters the bank take through two gates and stays off the error
  // take, which the tile port counts directly.
  wire         fit_now     = ~owed_any | (owed_one & credit_any & sp_valid & (~land2_valid | ~land1_valid));
  wire         fit_next    = ~land1_valid & ((owed_one & credit_any) |
                                           (owed_two & credit_two & ~land2_valid & sp_valid));
  wire         take_open   = room_open & (fit_now | (fit_next & sp_next));
  wire         error_take  = room_open & fit_now & order_head[5];

  assign take_want = {4{take_open}} & order_head[3:0];

  // A spilled beat lands at its own edge, two edges ahead of a bank beat
  // taken in the same cycle, so the burst at the head starts only when no
  // bank beat is on its way. A bank beat ahead of owed beats is at most one
  // edge from landing, so an owed beat waits only for a bank beat landing
  // now. Both terms are formed from registers ahead of room_open, the latest
  // input, which then passes a single gate.
  wire         head_ready  = sp_valid & ~land2_valid & ~owed_any & order_head[4] & ~land1_valid;
  wire         owed_ready  = sp_valid & ~land2_valid & owed_any & (credit_any | rsp_room);

  assign sp_take = (room_open & head_ready) | owed_ready;

  // Pop and owed count for both outcomes of the spilled take. A take lowers
  // the owed and head beats together by one, whichever it serves.
  wire         pop_stay    = head_spill & ((~owed_any & ~spill_more[1]) | (owed_one & more_none));
  wire         pop_take    = head_spill & ((~owed_any & (spill_more != 2'd3)) | (owed_one & ~spill_more[1]) |
                                           (owed_two & more_none));
  wire         spill_pop   = sp_take ? pop_take : pop_stay;

  wire [2:0]   ahead_less  = spill_ahead - 3'd1;
  wire [1:0]   owed_stay   = pop_stay ? spill_ahead[1:0] : owed;
  wire [1:0]   owed_take   = pop_take ? ahead_less[1:0] : owed - {1'b0, owed_any};
  wire [1:0]   taken_stay  = pop_stay ? 2'd0 : spill_taken;
  wire [1:0]   taken_take  = pop_take ? 2'd0 : spill_taken + {1'b0, ~owed_any};

  // The tile port counts one take a cycle. A cycle with no beat counts one
  // ahead (credit) while spilled beats are owed or at the head, up to two
  // and never beyond those beats, so a later cycle can take a bank beat and
  // land an owed beat with a single count. A lone spilled beat spends a
  // credit when every beat left is already counted, or when the port shows
  // no room. With no room nothing is counted, so rsp_room and the bank grant
  // each enter the count through one gate.
  wire         ahead_one   = (owed_one & ~head_spill) | (~owed_any & head_spill & more_none);
  wire         ahead_two   = (owed_two & ~head_spill) | (owed_one & head_spill & more_none) |
                             (~owed_any & head_spill & more_one);
  wire         ahead_many  = owed_two | (owed_one & head_spill) | (head_spill & ~more_none);
  wire         credit_can  = (~credit_any & (owed_any | head_spill)) | (credit_one & ahead_many);
  wire         credit_full = (credit_one & ahead_one) | (credit_two & ahead_two);
  wire         order_any   = order_valid | arr_went;
  wire         room_spill  = (order_any & head_ready) | (sp_valid & ~land2_valid & owed_any);
  wire         room_error  = order_any & fit_now & order_head[5];
  wire         room_count  = room_error | (room_spill & ~credit_full) | (order_any & ~room_spill & credit_can);
  wire         bank_event  = take_grant | error_take;
  wire         credit_get  = room_open & ~sp_take & credit_can;
  wire         credit_lone = ~bank_event & sp_take & (credit_full | (credit_any & ~rsp_room));

  assign took = take_grant | (rsp_room & room_count);

  wire         order_pop   = take_grant | error_take | spill_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      spill_taken <= 2'd0;
      owed        <= 2'd0;
      credit      <= 2'd0;
    end else begin
      spill_taken <= sp_take ? taken_take : taken_stay;
      owed        <= sp_take ? owed_take : owed_stay;
      credit      <= credit + {1'b0, credit_get} - {1'b0, (bank_event & sp_take) | credit_lone};
    end
  end

  // Fill level one-hot, so the write position needs no adder
  wire [8:0]   order_held  = arr_went ? {order_fill[7:0], 1'b0} : order_fill;
  wire [8:0]   order_kept  = order_pop ? {1'b0, order_held[8:1]} : order_held;
  wire [8:0]   order_next  = order_push ? {order_kept[7:0], 1'b0} : order_kept;

  wire [71:0]  order_moved = order_pop ? {9'd0, order_flat[71:9]} : order_flat;
  wire [8:0]   fast_place  = arr_leaving ? {order_kept[7:0], 1'b0} : order_kept;

  generate
    for (j = 0; j < 8; j = j + 1) begin : g_order
      always @(posedge clk) begin
        if (order_push && order_kept[j]) begin
          order_flat[j*9 +: 9] <= push_entry;
        end else if (fast_write && fast_place[j]) begin
          order_flat[j*9 +: 9] <= fast_entry;
        end else begin
          order_flat[j*9 +: 9] <= order_moved[j*9 +: 9];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      order_fill     <= 9'd1;
      order_valid    <= 1'b0;
      order_room_one <= 1'b0;
      order_room_two <= 1'b0;
    end else begin
      order_fill     <= order_next;
      order_valid    <= ~order_next[0];
      order_room_one <= ~order_next[8];
      order_room_two <= ~order_next[8] & ~order_next[7];
    end
  end

  // Bank and error beats land two edges after the take
  always @(posedge clk) begin
    if (!rst_n) begin
      land1_valid <= 1'b0;
      land2_valid <= 1'b0;
    end else begin
      land1_valid <= take_grant | error_take;
      land2_valid <= land1_valid;
    end
  end

  always @(posedge clk) begin
    land1_error <= error_take;
    land1_last  <= order_head[6];
    land2_error <= land1_error;
    land2_last  <= land1_last;
  end

  assign land_valid = land2_valid;
  assign land_last  = land2_last;
  assign land_error = land2_error;

  // ==========================================================================
  // Free release
  // ==========================================================================

  // A freed slot enters the stage as it retires. The next cycle compares its
  // patch with the other reader's slots, and the cycle after picks the
  // youngest match as the stamp, so the free waits until that slot retires.
  // The other reader's retire is in order, so older matches have retired by
  // then. A slot retiring in the compare cycle is not a match, since its
  // event is now.
  reg  [10:0]  stage_patch;
  reg          stage_onchip;
  reg  [5:0]   stage_segment;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= retire & slot_freed[retire_slot_now];
    end
  end

  always @(posedge clk) begin
    if (retire) begin
      stage_patch   <= slot_patch[retire_slot_now];
      stage_onchip  <= ~slot_spilled[retire_slot_now];
      stage_segment <= slot_segment[retire_slot_now];
    end
  end

  // Compare
  wire [15:0]  other_leaving = {15'd0, other_retire} << other_retire_slot;
  wire [15:0]  match;

  generate
    for (j = 0; j < 16; j = j + 1) begin : g_match
      assign match[j] = other_valid[j] & ~other_error[j] & ~other_leaving[j] &
                        (other_patches[j*11 +: 11] == stage_patch);
    end
  endgenerate

  reg  [15:0]  hunt_match;
  reg  [10:0]  hunt_patch;
  reg          hunt_onchip;
  reg  [5:0]   hunt_segment;

  always @(posedge clk) begin
    if (!rst_n) begin
      hunt_valid <= 1'b0;
    end else begin
      hunt_valid <= stage_valid;
    end
  end

  always @(posedge clk) begin
    hunt_match   <= match;
    hunt_patch   <= stage_patch;
    hunt_onchip  <= stage_onchip;
    hunt_segment <= stage_segment;
  end

  // Youngest match: slots below the other reader's oldest slot have wrapped,
  // so they are younger than every slot at or above it. A match retiring now
  // is the oldest slot, so it is the stamp only when it is the sole match,
  // and then the free need not wait.
  wire [15:0]  below     = ~(16'hffff << other_retire_slot);
  wire [15:0]  wrapped   = hunt_match & below;
  wire [15:0]  pick      = (|wrapped) ? wrapped : hunt_match;
  reg  [3:0]   stamp;

  always @(*) begin
    stamp = 4'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (pick[i]) begin
        stamp = i[3:0];
      end
    end
  end

  // Free store
  reg  [15:0]  free_valid;
  reg  [15:0]  free_wait;
  reg  [15:0]  free_onchip;
  reg  [63:0]  free_stamp;
  reg  [175:0] free_patch;
  reg  [95:0]  free_segment;

  reg  [3:0]   insert_slot;
  reg  [3:0]   release_slot;
  wire [15:0]  free_ready = free_valid & ~free_wait;
  wire         release_any = |free_ready;
  wire         release_go  = release_any & (~fr_valid | fr_ready);

  always @(*) begin
    insert_slot  = 4'd0;
    release_slot = 4'd0;
    for (i = 15; i >= 0; i = i - 1) begin
      if (!free_valid[i]) begin
        insert_slot = i[3:0];
      end
      if (free_ready[i]) begin
        release_slot = i[3:0];
      end
    end
  end

  wire [15:0]  insert_hot  = {15'd0, hunt_valid} << insert_slot;
  wire [15:0]  release_hot = {15'd0, release_go} << release_slot;

  // The other reader's retire is applied to waiting frees a cycle late. A
  // stamped slot that retires while its free is in the hunt stage is then
  // seen after the insert, so the insert needs no check of its own.
  reg          other_gone;
  reg  [3:0]   other_gone_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      other_gone <= 1'b0;
    end else begin
      other_gone <= other_retire;
    end
  end

  always @(posedge clk) begin
    other_gone_slot <= other_retire_slot;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 16'h0000;
      free_count <= 5'd0;
    end else begin
      free_valid <= insert_hot | (free_valid & ~release_hot);
      free_count <= free_count + {4'd0, hunt_valid} - {4'd0, release_go};
    end
  end

  generate
    for (j = 0; j < 16; j = j + 1) begin : g_free
      always @(posedge clk) begin
        if (insert_hot[j]) begin
          free_wait[j]            <= |hunt_match;
          free_stamp[j*4 +: 4]    <= stamp;
          free_patch[j*11 +: 11]  <= hunt_patch;
          free_onchip[j]          <= hunt_onchip;
          free_segment[j*6 +: 6]  <= hunt_segment;
        end else if (other_gone && other_gone_slot == free_stamp[j*4 +: 4]) begin
          free_wait[j] <= 1'b0;
        end
      end
    end
  endgenerate

  // Released free register
  always @(posedge clk) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
    end else begin
      fr_valid <= release_go | (fr_valid & ~fr_ready);
    end
  end

  always @(posedge clk) begin
    if (release_go) begin
      fr_patch   <= free_patch[release_slot*11 +: 11];
      fr_onchip  <= free_onchip[release_slot];
      fr_segment <= free_segment[release_slot*6 +: 6];
    end
  end

  // ==========================================================================
  // Status events
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_fetch       <= 1'b0;
      ev_fetch_error <= 1'b0;
    end else begin
      ev_fetch       <= res_valid;
      ev_fetch_error <= res_valid & res_error;
    end
  end

endmodule
