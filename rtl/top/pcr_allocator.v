// ============================================================================
// pcr_allocator.v : ring tail, head and segment counters
// ============================================================================

module pcr_allocator (
  input         clk,
  input         rst_n,

  // Working geometry and its reload
  input  [2:0]  seg_shift,
  input  [10:0] ring_base,
  input         load,
  input  [2:0]  load_seg_shift,

  // Writer decisions, hull0 first
  input         request0,
  input  [1:0]  beats0,
  output        fits0,
  output [10:0] line0,
  output [5:0]  segment0,
  input         request1,
  input  [1:0]  beats1,
  output        fits1,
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

  // Positions are logical lines counted modulo twice the ring, so the bit
  // above the line number is the lap.
  reg  [11:0] lap_mask;
  reg  [10:0] line_mask;
  reg  [5:0]  segment_lines;

  always @(*) begin
    case (seg_shift)
      3'd1: begin
        lap_mask      = 12'h0ff;
        line_mask     = 11'h07f;
        segment_lines = 6'd2;
      end
      3'd2: begin
        lap_mask      = 12'h1ff;
        line_mask     = 11'h0ff;
        segment_lines = 6'd4;
      end
      3'd3: begin
        lap_mask      = 12'h3ff;
        line_mask     = 11'h1ff;
        segment_lines = 6'd8;
      end
      3'd4: begin
        lap_mask      = 12'h7ff;
        line_mask     = 11'h3ff;
        segment_lines = 6'd16;
      end
      default: begin
        lap_mask      = 12'hfff;
        line_mask     = 11'h7ff;
        segment_lines = 6'd32;
      end
    endcase
  end

  // Both take the position without its bit 0, which no segment uses
  function [5:0] segment_of;
    input [9:0] position;
    input [2:0] shift;
    begin
      case (shift)
        3'd1:    segment_of = position[5:0];
        3'd2:    segment_of = position[6:1];
        3'd3:    segment_of = position[7:2];
        3'd4:    segment_of = position[8:3];
        default: segment_of = position[9:4];
      endcase
    end
  endfunction

  // Segment and lap of a lap-counted position
  function [6:0] lap_segment_of;
    input [10:0] position;
    input [2:0]  shift;
    begin
      case (shift)
        3'd1:    lap_segment_of = position[6:0];
        3'd2:    lap_segment_of = position[7:1];
        3'd3:    lap_segment_of = position[8:2];
        3'd4:    lap_segment_of = position[9:3];
        default: lap_segment_of = position[10:4];
      endcase
    end
  endfunction

  // ==========================================================================
  // Allocation
  // ==========================================================================

  reg  [11:0] tail;
  reg  [6:0]  head;
  reg  [11:0] free_base;
  reg  [3:0]  taken_last;
  reg  [63:0] zero;

  // The free count is kept as a base and the lines taken in the previous
  // cycle, so the late take signals only load registers and every fit is a
  // compare against registered values. Candidate tails for both writers are
  // formed before the decisions select one.
  wire [2:0]  need0       = {1'b0, beats0} + 3'd1;
  wire [2:0]  need1       = {1'b0, beats1} + 3'd1;
  wire [3:0]  need_both   = {1'b0, need0} + {1'b0, need1};
  wire [4:0]  want0       = {1'b0, taken_last} + {2'd0, need0};
  wire [4:0]  want1       = {1'b0, taken_last} + {2'd0, need1};
  wire [4:0]  want_both   = {1'b0, taken_last} + {1'b0, need_both};
  wire        fits1_alone = free_base >= {7'd0, want1};
  wire        fits1_after = free_base >= {7'd0, want_both};
  wire        take0       = request0 & fits0;
  wire        take1       = request1 & fits1;

  assign fits0 = free_base >= {7'd0, want0};
  assign fits1 = take0 ? fits1_after : fits1_alone;

  reg  [3:0]  taken;
  reg  [11:0] tail_next;

  wire [11:0] tail_plus0    = (tail + {9'd0, need0}) & lap_mask;
  wire [11:0] tail_plus1    = (tail + {9'd0, need1}) & lap_mask;
  wire [11:0] tail_plus_both = (tail + {8'd0, need_both}) & lap_mask;

  always @(*) begin
    case ({take1, take0})
      2'b01: begin
        taken     = {1'b0, need0};
        tail_next = tail_plus0;
      end
      2'b10: begin
        taken     = {1'b0, need1};
        tail_next = tail_plus1;
      end
      2'b11: begin
        taken     = need_both;
        tail_next = tail_plus_both;
      end
      default: begin
        taken     = 4'd0;
        tail_next = tail;
      end
    endcase
  end

  wire [10:0] tail_line0  = tail[10:0] & line_mask;
  wire [10:0] tail_after0 = tail_plus0[10:0] & line_mask;

  assign line0    = ring_base + tail_line0;
  assign line1    = take0 ? ring_base + tail_after0 : line0;
  assign segment0 = segment_of(tail_line0[10:1], seg_shift);
  assign segment1 = take0 ? segment_of(tail_after0[10:1], seg_shift) : segment0;

  // ==========================================================================
  // Head
  // ==========================================================================

  reg  [1:0]  up_valid;
  reg  [5:0]  up_segment0;
  reg  [5:0]  up_segment1;

  // The head stops in the segment that holds the tail in its own lap, even
  // when that segment's counter is zero, so an exactly full ring (same
  // segment, other lap) still drains.
  wire [6:0]  tail_segment   = lap_segment_of(tail[11:1], seg_shift);
  wire        up_head0       = up_valid[0] & (up_segment0 == head[5:0]);
  wire        up_head1       = up_valid[1] & (up_segment1 == head[5:0]);
  wire        pass           = zero[head[5:0]] & ~up_head0 & ~up_head1 & (tail_segment != head);
  wire [11:0] free           = free_base - {8'd0, taken_last};
  wire [11:0] passed_lines   = pass ? {6'd0, segment_lines} : 12'd0;
  wire [11:0] load_lines     = 12'd64 << load_seg_shift;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail       <= 12'd0;
      head       <= 7'd0;
      free_base  <= 12'd2048;
      taken_last <= 4'd0;
    end else if (load) begin
      tail       <= 12'd0;
      head       <= 7'd0;
      free_base  <= load_lines;
      taken_last <= 4'd0;
    end else begin
      tail       <= tail_next;
      head       <= head + {6'd0, pass};
      free_base  <= free + passed_lines;
      taken_last <= taken;
    end
  end

  assign free_lines    = free;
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
