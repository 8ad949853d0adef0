// ============================================================================
// pcr_allocator.v : ring tail, head and segment counters
// ============================================================================

module pcr_allocator (
  input         clk,
  input         rst_n,

  // Working geometry and its reload
  input  [10:0] ring_base,
  input         load,
  input  [2:0]  load_seg_shift,
  input  [10:0] load_ring_base,

  // Writer decisions, hull0 first
  input         request0,
  input  [1:0]  beats0,
  output        fits0,
  output [10:0] line0,
  output [5:0]  segment0,
  input         request1,
  input  [1:0]  beats1,
  output        fits1,
  output        fits1_alone,
  output [10:0] line1,
  output [5:0]  segment1,

  // Segment counter decrements
  input         release0_valid,
  input  [5:0]  release0_segment,
  input         release1_valid,
  input  [5:0]  release1_segment,
  input         free0_valid,
  input  [5:0]  free0_segment,
  input         free1_valid,
  input  [5:0]  free1_segment,

  // Status
  output [11:0] free_lines,
  output        counters_zero
);

  // ==========================================================================
  // Geometry
  // ==========================================================================

  // SEG_SHIFT is kept here one-hot and loaded with the working copy in the
  // configuration unit. Positions are logical lines counted modulo twice
  // the ring, so the bit above the line number is the lap.
  reg  [5:1]  shift;

  wire [11:0] lap_mask      = {shift[5], |shift[5:4], |shift[5:3], |shift[5:2], 8'hff};
  wire [10:3] line_mask     = {shift[5], |shift[5:4], |shift[5:3], |shift[5:2], 4'hf};
  wire [5:0]  segment_lines = {shift, 1'b0};
  wire [11:0] load_lines    = 12'd64 << load_seg_shift;

  always @(posedge clk) begin
    if (!rst_n) begin
      shift <= 5'b10000;
    end else if (load) begin
      case (load_seg_shift)
        3'd1:    shift <= 5'b00001;
        3'd2:    shift <= 5'b00010;
        3'd3:    shift <= 5'b00100;
        3'd4:    shift <= 5'b01000;
        default: shift <= 5'b10000;
      endcase
    end
  end

  // Segment and lap of a lap-counted position, taken without its bit 0,
  // which no segment uses
  function [6:0] lap_segment_of;
    input [10:0] position;
    input [5:1]  select;
    begin
      lap_segment_of = ({7{select[1]}} & position[6:0]) | ({7{select[2]}} & position[7:1]) |
                       ({7{select[3]}} & position[8:2]) | ({7{select[4]}} & position[9:3]) |
                       ({7{select[5]}} & position[10:4]);
    end
  endfunction

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // Next values are chosen by AND-OR selects on one-hot takes. A plain
  // multiplexer would let synthesis move it in front of one shared adder,
  // which puts the late take signals ahead of a carry chain.
  function [11:0] pick;
    input [3:0]  select;
    input [11:0] value0;
    input [11:0] value1;
    input [11:0] value2;
    input [11:0] value3;
    begin
      pick = ({12{select[0]}} & value0) | ({12{select[1]}} & value1) |
             ({12{select[2]}} & value2) | ({12{select[3]}} & value3);
    end
  endfunction

  function [10:0] pick_line;
    input [3:0]  select;
    input [10:0] value0;
    input [10:0] value1;
    input [10:0] value2;
    input [10:0] value3;
    begin
      pick_line = ({11{select[0]}} & value0) | ({11{select[1]}} & value1) |
                  ({11{select[2]}} & value2) | ({11{select[3]}} & value3);
    end
  endfunction

  function [7:0] pick_room;
    input [3:0] select;
    input [7:0] value0;
    input [7:0] value1;
    input [7:0] value2;
    input [7:0] value3;
    begin
      pick_room = ({8{select[0]}} & value0) | ({8{select[1]}} & value1) |
                  ({8{select[2]}} & value2) | ({8{select[3]}} & value3);
    end
  endfunction

  function [6:0] pick_segment;
    input [3:0] select;
    input [6:0] value0;
    input [6:0] value1;
    input [6:0] value2;
    input [6:0] value3;
    begin
      pick_segment = ({7{select[0]}} & value0) | ({7{select[1]}} & value1) |
                     ({7{select[2]}} & value2) | ({7{select[3]}} & value3);
    end
  endfunction

  reg  [11:0] tail;
  reg  [10:0] tail_line;
  reg  [6:0]  tail_segment;
  reg  [6:0]  head;
  reg  [7:0]  room;
  reg  [63:0] zero;

  // Fits read the registered room flags (room[i] is set while at least i+1
  // lines are free), so both decisions settle early in the cycle
  wire [2:0]  need0       = {1'b0, beats0} + 3'd1;
  wire [2:0]  need1       = {1'b0, beats1} + 3'd1;
  wire [3:0]  need_both   = {1'b0, need0} + {1'b0, need1};
  wire [2:0]  both_index  = {1'b0, beats0} + {1'b0, beats1} + 3'd1;
  wire        fits1_after = room[both_index];
  wire        take0       = request0 & fits0;
  wire        take1       = request1 & fits1;

  assign fits0       = room[{1'b0, beats0}];
  assign fits1_alone = room[{1'b0, beats1}];
  assign fits1       = take0 ? fits1_after : fits1_alone;

  wire        take_none   = ~take0 & ~take1;
  wire        take_first  = take0 & ~take1;
  wire        take_second = ~take0 & take1;
  wire        take_both   = take0 & take1;
  wire [3:0]  take_select = {take_both, take_second, take_first, take_none};

  // Logical tail and its segment
  wire [11:0] tail_plus0     = (tail + {9'd0, need0}) & lap_mask;
  wire [11:0] tail_plus1     = (tail + {9'd0, need1}) & lap_mask;
  wire [11:0] tail_plus_both = (tail + {8'd0, need_both}) & lap_mask;
  wire [6:0]  plus0_segment  = lap_segment_of(tail_plus0[11:1], shift);
  wire [6:0]  plus1_segment  = lap_segment_of(tail_plus1[11:1], shift);
  wire [6:0]  both_segment   = lap_segment_of(tail_plus_both[11:1], shift);

  wire [11:0] tail_next         = pick(take_select, tail, tail_plus0, tail_plus1, tail_plus_both);
  wire [6:0]  tail_segment_next = pick_segment(take_select, tail_segment, plus0_segment, plus1_segment,
                                               both_segment);

  // Physical tail line, kept beside the logical tail so no writer waits for
  // a base addition. A take that passes the ring end restarts from the base
  // with the lines left over, which near the end are tail bits 2:0 plus the
  // take, less 8.
  wire        near_end        = &(tail[10:3] | ~line_mask[10:3]);
  wire [3:0]  end_sum0        = {1'b0, tail[2:0]} + {1'b0, need0};
  wire [3:0]  end_sum1        = {1'b0, tail[2:0]} + {1'b0, need1};
  wire [3:0]  end_sum_both    = {1'b0, tail[2:0]} + need_both;
  wire        wraps0          = near_end & end_sum0[3];
  wire        wraps1          = near_end & end_sum1[3];
  wire        wraps_both      = near_end & end_sum_both[3];
  wire [7:0]  line_up         = tail_line[10:3] + 8'd1;
  wire [3:0]  line_sum0       = {1'b0, tail_line[2:0]} + {1'b0, need0};
  wire [3:0]  line_sum1       = {1'b0, tail_line[2:0]} + {1'b0, need1};
  wire [3:0]  line_sum_both   = {1'b0, tail_line[2:0]} + need_both;
  wire [10:0] line_plus0      = {line_sum0[3] ? line_up : tail_line[10:3], line_sum0[2:0]};
  wire [10:0] line_plus1      = {line_sum1[3] ? line_up : tail_line[10:3], line_sum1[2:0]};
  wire [10:0] line_plus_both  = {line_sum_both[3] ? line_up : tail_line[10:3], line_sum_both[2:0]};
  wire [10:0] line_after0     = wraps0 ? ring_base + {8'd0, end_sum0[2:0]} : line_plus0;
  wire [10:0] line_after1     = wraps1 ? ring_base + {8'd0, end_sum1[2:0]} : line_plus1;
  wire [10:0] line_after_both = wraps_both ? ring_base + {8'd0, end_sum_both[2:0]} : line_plus_both;
  wire [10:0] tail_line_next  = pick_line(take_select, tail_line, line_after0, line_after1, line_after_both);

  assign line0    = tail_line;
  assign line1    = take0 ? line_after0 : tail_line;
  assign segment0 = tail_segment[5:0];
  assign segment1 = take0 ? plus0_segment[5:0] : tail_segment[5:0];

  // Thermometer after one more segment is passed
  function [16:1] gained;
    input [14:1] at_least;
    input [5:1]  select;
    begin
      gained = ({16{select[1]}} & {at_least[14:1], 2'b11}) | ({16{select[2]}} & {at_least[12:1], 4'hf}) |
               ({16{select[3]}} & {at_least[8:1], 8'hff}) | {16{select[4] | select[5]}};
    end
  endfunction

  // Free count. The register holds the count of the previous cycle, and the
  // lines passed and taken then are added here from registers, so the late
  // take signals only load small registers.
  wire        pass;
  reg  [11:0] free_base;
  reg  [3:0]  taken_last;
  reg  [8:0]  taken_hot;
  reg         passed_last;

  wire [3:0]  taken       = ({4{take_first}} & {1'b0, need0}) | ({4{take_second}} & {1'b0, need1}) |
                            ({4{take_both}} & need_both);
  wire [6:0]  gain_last   = passed_last ? {1'b0, segment_lines} : 7'd0;
  wire [11:0] free        = free_base + {5'd0, gain_last} - {8'd0, taken_last};

  // Room flags of the next cycle come from a thermometer of the free count
  // (at_least[j] is free >= j). The thermometer of the register is itself a
  // register, and it is shifted by the lines passed and taken, so no carry
  // chain lies on the take path.
  reg  [24:1] base_at_least;
  wire [24:1] free_at_least_next;
  wire [16:1] taken_window [0:8];
  wire [16:1] taken_at_least;

  // A one-hot copy of the lines taken selects the window with one AND-OR
  // level, where a binary select would need a decoder first
  wire [8:0]  taken_hot_next = {8'd0, take_none} | ({9{take_first}} & (9'd1 << need0)) |
                               ({9{take_second}} & (9'd1 << need1)) | ({9{take_both}} & (9'd1 << need_both));

  genvar j;

  generate
    for (j = 1; j <= 24; j = j + 1) begin : g_at_least
      assign free_at_least_next[j] = free >= j;
    end

    assign taken_window[0] = {16{taken_hot[0]}} & base_at_least[16:1];
    for (j = 1; j <= 8; j = j + 1) begin : g_taken
      assign taken_window[j] = taken_window[j - 1] | ({16{taken_hot[j]}} & base_at_least[j + 16:j + 1]);
    end
  endgenerate

  assign taken_at_least = taken_window[8];

  wire [16:1] free_at_least  = passed_last ? gained(taken_at_least[14:1], shift) : taken_at_least;
  wire [16:1] pass_at_least  = gained(free_at_least[14:1], shift);

  // Both outcomes of the head are shifted by the takes, and the head's pass,
  // which comes from the 64-way zero select, only picks one at the end
  wire [8:1]  stay0          = free_at_least[{2'd0, need0} + 5'd1 +: 8];
  wire [8:1]  stay1          = free_at_least[{2'd0, need1} + 5'd1 +: 8];
  wire [8:1]  stay_both      = free_at_least[{1'd0, need_both} + 5'd1 +: 8];
  wire [8:1]  passed0        = pass_at_least[{2'd0, need0} + 5'd1 +: 8];
  wire [8:1]  passed1        = pass_at_least[{2'd0, need1} + 5'd1 +: 8];
  wire [8:1]  passed_both    = pass_at_least[{1'd0, need_both} + 5'd1 +: 8];
  wire [7:0]  room_stay      = pick_room(take_select, free_at_least[8:1], stay0, stay1, stay_both);
  wire [7:0]  room_pass      = pick_room(take_select, pass_at_least[8:1], passed0, passed1, passed_both);
  wire [7:0]  room_next      = pass ? room_pass : room_stay;

  // ==========================================================================
  // Head
  // ==========================================================================

  reg  [1:0]  up_valid;
  reg  [5:0]  up_segment0;
  reg  [5:0]  up_segment1;

  // The head stops in the segment that holds the tail in its own lap, even
  // when that segment's counter is zero, so an exactly full ring (same
  // segment, other lap) still drains.
  wire        up_head0 = up_valid[0] & (up_segment0 == head[5:0]);
  wire        up_head1 = up_valid[1] & (up_segment1 == head[5:0]);

  assign pass = zero[head[5:0]] & ~up_head0 & ~up_head1 & (tail_segment != head);

  always @(posedge clk) begin
    if (!rst_n) begin
      tail          <= 12'd0;
      tail_line     <= 11'd0;
      tail_segment  <= 7'd0;
      head          <= 7'd0;
      free_base     <= 12'd2048;
      base_at_least <= 24'hffffff;
      taken_last    <= 4'd0;
      taken_hot     <= 9'd1;
      passed_last   <= 1'b0;
      room          <= 8'hff;
    end else if (load) begin
      tail          <= 12'd0;
      tail_line     <= load_ring_base;
      tail_segment  <= 7'd0;
      head          <= 7'd0;
      free_base     <= load_lines;
      base_at_least <= 24'hffffff;
      taken_last    <= 4'd0;
      taken_hot     <= 9'd1;
      passed_last   <= 1'b0;
      room          <= 8'hff;
    end else begin
      tail          <= tail_next;
      tail_line     <= tail_line_next;
      tail_segment  <= tail_segment_next;
      head          <= head + {6'd0, pass};
      free_base     <= free;
      base_at_least <= free_at_least_next;
      taken_last    <= taken;
      taken_hot     <= taken_hot_next;
      passed_last   <= pass;
      room          <= room_next;
    end
  end

  // Status reads the count of the previous cycle
  assign free_lines    = free_base;
  assign counters_zero = (&zero) & ~(|up_valid);

  // ==========================================================================
  // Segment counters
  // ==========================================================================

  // Increments and decrements are registered first. A late decrement only
  // holds the head back a cycle. An increment still in its register is
  // compared with the head instead, so the head never passes a segment that
  // has just been given a record. A live-ID release of writer w waits a
  // cycle in its hold register and then takes the decrement port of reader
  // w, whose fr_ready the freed-patch report holds low for that cycle.
  reg  [1:0]  hold_valid;
  reg  [5:0]  hold_segment0;
  reg  [5:0]  hold_segment1;
  reg  [1:0]  down_valid;
  reg  [5:0]  down_segment0;
  reg  [5:0]  down_segment1;

  always @(posedge clk) begin
    if (!rst_n) begin
      up_valid   <= 2'd0;
      hold_valid <= 2'd0;
      down_valid <= 2'd0;
    end else begin
      up_valid   <= {take1, take0};
      hold_valid <= {release1_valid, release0_valid};
      down_valid <= hold_valid | {free1_valid, free0_valid};
    end
  end

  always @(posedge clk) begin
    up_segment0   <= segment0;
    up_segment1   <= segment1;
    hold_segment0 <= release0_segment;
    hold_segment1 <= release1_segment;
    down_segment0 <= hold_valid[0] ? hold_segment0 : free0_segment;
    down_segment1 <= hold_valid[1] ? hold_segment1 : free1_segment;
  end

  // Segment decoders, split in two halves so each counter needs one gate
  // per port
  wire [7:0]  up0_high   = {7'd0, up_valid[0]} << up_segment0[5:3];
  wire [7:0]  up0_low    = 8'd1 << up_segment0[2:0];
  wire [7:0]  up1_high   = {7'd0, up_valid[1]} << up_segment1[5:3];
  wire [7:0]  up1_low    = 8'd1 << up_segment1[2:0];
  wire [7:0]  down0_high = {7'd0, down_valid[0]} << down_segment0[5:3];
  wire [7:0]  down0_low  = 8'd1 << down_segment0[2:0];
  wire [7:0]  down1_high = {7'd0, down_valid[1]} << down_segment1[5:3];
  wire [7:0]  down1_low  = 8'd1 << down_segment1[2:0];

  genvar s;

  generate
    for (s = 0; s < 64; s = s + 1) begin : g_segment
      reg  [5:0] count;

      wire       up0        = up0_high[s / 8] & up0_low[s % 8];
      wire       up1        = up1_high[s / 8] & up1_low[s % 8];
      wire       down0      = down0_high[s / 8] & down0_low[s % 8];
      wire       down1      = down1_high[s / 8] & down1_low[s % 8];
      wire [1:0] up         = {1'b0, up0} + {1'b0, up1};
      wire [1:0] down       = {1'b0, down0} + {1'b0, down1};
      wire [5:0] count_next = count + {4'd0, up} - {4'd0, down};

      always @(posedge clk) begin
        if (!rst_n) begin
          count   <= 6'd0;
          zero[s] <= 1'b1;
        end else begin
          count   <= count_next;
          zero[s] <= count_next == 6'd0;
        end
      end
    end
  endgenerate

endmodule
