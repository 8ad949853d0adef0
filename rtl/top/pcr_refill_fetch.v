// ============================================================================
// pcr_refill_fetch.v : refill fetch queue and burst framing of one reader
// ============================================================================

module pcr_refill_fetch (
  input         clk,
  input         rst_n,

  input         fq_valid,
  input  [10:0] fq_patch,
  input  [1:0]  fq_beats,
  output        fq_ready,

  output        pend_valid,
  output [10:0] pend_patch,
  output [1:0]  pend_beats,
  input         pend_take,

  input         ar_done,
  output        burst_open,
  output        frame_last,
  input         frame,

  input         deliver
);

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  reg  [5:0]  outstanding;
  reg  [1:0]  pend_count;

  // Room for 1 to 4 beats is decoded from the register, ahead of fq_beats
  wire [3:0]  room;

  assign room[0] = outstanding <= 6'd31;
  assign room[1] = outstanding <= 6'd30;
  assign room[2] = outstanding <= 6'd29;
  assign room[3] = outstanding <= 6'd28;

  // Every beat of an accepted fetch has a place in the half until delivered
  wire        accept = rst_n & fq_valid & room[fq_beats] & (pend_count != 2'd2);
  wire [5:0]  outstanding_added = outstanding + (accept ? {4'd0, fq_beats} + 6'd1 : 6'd0);

  assign fq_ready = accept;

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 6'd0;
    end
    else begin
      outstanding <= deliver ? outstanding_added - 6'd1 : outstanding_added;
    end
  end

  // ==========================================================================
  // Pending address queue, two entries
  // ==========================================================================

  reg  [10:0] pend_patch_slot [0:1];
  reg  [1:0]  pend_beats_slot [0:1];
  reg         pend_head;

  wire        pend_tail  = pend_head ^ (pend_count == 2'd1);
  wire        pend_empty = pend_count == 2'd0;

  // An empty queue offers the waiting fetch while there is room for four
  // beats, so the address can load in the cycle it is accepted. The offer
  // then needs no beat count, and a fetch taken so leaves the count at zero.
  wire        pend_offer = pend_empty & fq_valid & room[3];

  assign pend_valid = ~pend_empty | pend_offer;
  assign pend_patch = pend_empty ? fq_patch : pend_patch_slot[pend_head];
  assign pend_beats = pend_empty ? fq_beats : pend_beats_slot[pend_head];

  always @(posedge clk) begin
    if (accept) begin
      pend_patch_slot[pend_tail] <= fq_patch;
      pend_beats_slot[pend_tail] <= fq_beats;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pend_head  <= 1'b0;
      pend_count <= 2'd0;
    end
    else begin
      pend_head  <= pend_head ^ pend_take;
      pend_count <= pend_count + {1'b0, accept} - {1'b0, pend_take};
    end
  end

  // ==========================================================================
  // Burst framing by expected beat count
  // ==========================================================================

  // A burst is open from its AR handshake to its last beat, so an R beat
  // that comes ahead of the handshake finds none and is dropped.

  reg  [1:0]  burst_beats [0:31];
  reg  [4:0]  burst_write;
  reg  [4:0]  burst_read;
  reg  [5:0]  burst_count;
  reg  [1:0]  beat;
  reg         last_flag;

  wire        burst_end = frame & last_flag;

  assign burst_open = burst_count != 6'd0;
  assign frame_last = last_flag;

  always @(posedge clk) begin
    if (accept) begin
      burst_beats[burst_write] <= fq_beats;
    end
  end

  // The last-beat flag is registered, so a frame compares no beat count.
  // It looks ahead to the head burst of the next cycle, whose count may be
  // written at this edge, for each outcome of the late frame.
  wire [4:0]  read_after  = burst_read + 5'd1;
  wire [1:0]  head_beats  = (accept & (burst_write == burst_read)) ? fq_beats : burst_beats[burst_read];
  wire [1:0]  after_beats = (accept & (burst_write == read_after)) ? fq_beats : burst_beats[read_after];
  wire        last_hold   = beat == head_beats;
  wire        last_step   = beat + 2'd1 == head_beats;
  wire        last_after  = after_beats == 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      burst_write <= 5'd0;
      burst_read  <= 5'd0;
      burst_count <= 6'd0;
      beat        <= 2'd0;
      last_flag   <= 1'b0;
    end
    else begin
      burst_write <= burst_write + {4'd0, accept};
      burst_read  <= burst_read + {4'd0, burst_end};
      burst_count <= burst_count + {5'd0, ar_done} - {5'd0, burst_end};
      beat        <= burst_end ? 2'd0 : beat + {1'b0, frame};
      last_flag   <= frame ? (last_flag ? last_after : last_step) : last_hold;
    end
  end

endmodule
