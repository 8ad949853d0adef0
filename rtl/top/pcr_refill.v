// ============================================================================
// pcr_refill.v : AXI4 refill reads and reorder-buffer merge
// ============================================================================

module pcr_refill (
  input          clk,
  input          rst_n,
  input  [21:0]  cfg_spill_base,

  input  [1:0]   fq_valid,
  input  [10:0]  fq_patch0,
  input  [10:0]  fq_patch1,
  input  [1:0]   fq_beats0,
  input  [1:0]   fq_beats1,
  output [1:0]   fq_ready,

  output         axi_arvalid,
  input          axi_arready,
  output         axi_arid,
  output [39:0]  axi_araddr,
  output [7:0]   axi_arlen,
  output [2:0]   axi_arsize,
  output [1:0]   axi_arburst,
  input          axi_rvalid,
  output         axi_rready,
  input          axi_rid,
  input  [255:0] axi_rdata,
  input  [1:0]   axi_rresp,
  input          axi_rlast,

  output [1:0]   sp_valid,
  output [255:0] sp_data0,
  output [255:0] sp_data1,
  output [1:0]   sp_error,
  output [1:0]   sp_last,
  output [1:0]   sp_next,
  input  [1:0]   sp_ready,

  output [1:0]   rdone,
  output         ev_read_error
);

  // ==========================================================================
  // Fetch queues
  // ==========================================================================

  wire [1:0]  pend_valid;
  wire [10:0] pend_patch0;
  wire [10:0] pend_patch1;
  wire [1:0]  pend_beats0;
  wire [1:0]  pend_beats1;
  wire [1:0]  pend_take;
  wire [1:0]  burst_open;
  wire [1:0]  frame_last;
  wire [1:0]  frame;
  wire [1:0]  deliver = sp_valid & sp_ready;
  wire [1:0]  ar_done;

  pcr_refill_fetch u_fetch0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .fq_valid   (fq_valid[0]),
    .fq_patch   (fq_patch0),
    .fq_beats   (fq_beats0),
    .fq_ready   (fq_ready[0]),
    .pend_valid (pend_valid[0]),
    .pend_patch (pend_patch0),
    .pend_beats (pend_beats0),
    .pend_take  (pend_take[0]),
    .ar_done    (ar_done[0]),
    .burst_open (burst_open[0]),
    .frame_last (frame_last[0]),
    .frame      (frame[0]),
    .deliver    (deliver[0])
  );

  pcr_refill_fetch u_fetch1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .fq_valid   (fq_valid[1]),
    .fq_patch   (fq_patch1),
    .fq_beats   (fq_beats1),
    .fq_ready   (fq_ready[1]),
    .pend_valid (pend_valid[1]),
    .pend_patch (pend_patch1),
    .pend_beats (pend_beats1),
    .pend_take  (pend_take[1]),
    .ar_done    (ar_done[1]),
    .burst_open (burst_open[1]),
    .frame_last (frame_last[1]),
    .frame      (frame[1]),
    .deliver    (deliver[1])
  );

  // ==========================================================================
  // Read address channel
  // ==========================================================================

  reg         ar_valid;
  reg         ar_id;
  reg  [32:0] ar_line;
  reg  [1:0]  ar_len;

  // Readers alternate when both have an address waiting
  wire        ar_load  = !ar_valid | axi_arready;
  wire        ar_pick1 = pend_valid[1] & (!pend_valid[0] | !ar_id);
  wire        ar_issue = ar_load & (pend_valid[0] | pend_valid[1]);

  assign pend_take[0] = ar_issue & !ar_pick1;
  assign pend_take[1] = ar_issue & ar_pick1;

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_id    <= 1'b0;
      ar_line  <= 33'd0;
      ar_len   <= 2'd0;
    end
    else begin
      if (ar_load) begin
        ar_valid <= ar_issue;
      end
      if (ar_issue) begin
        ar_id   <= ar_pick1;
        ar_line <= {cfg_spill_base, ar_pick1 ? pend_patch1 : pend_patch0};
        ar_len  <= ar_pick1 ? pend_beats1 : pend_beats0;
      end
    end
  end

  assign ar_done     = {2{ar_valid & axi_arready}} & {ar_id, ~ar_id};
  assign axi_arvalid = ar_valid;
  assign axi_arid    = ar_id;
  assign axi_araddr  = {ar_line, 7'd0};
  assign axi_arlen   = {6'd0, ar_len};
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  // ==========================================================================
  // R input skid, two entries
  // ==========================================================================

  // Every R input lands in a register first, because it arrives 355 ps after
  // the edge. Two entries keep RREADY a register at full rate.
  reg  [255:0] skid_data0;
  reg  [255:0] skid_data1;
  reg  [1:0]   skid_id;
  reg  [1:0]   skid_resp_error;
  reg  [1:0]   skid_rlast;
  reg  [1:0]   skid_error;
  reg  [1:0]   skid_last;
  reg  [1:0]   skid_drop;
  reg          skid_head;
  reg  [1:0]   skid_count;
  reg          r_ready;
  reg          arrived;
  reg          arrived_slot;

  wire         r_accept  = axi_rvalid & r_ready;
  wire         skid_tail = skid_head ^ (skid_count == 2'd1);
  wire         skid_load = r_ready;
  wire         skid_hold = (skid_count == 2'd2) | ((skid_count == 2'd1) & r_accept);
  wire         head_move;

  // The free tail entry loads whenever RREADY is high, to keep RVALID off
  // the data enables. Only the count says whether a beat arrived.
  always @(posedge clk) begin
    if (skid_load && !skid_tail) begin
      skid_data0 <= axi_rdata;
    end
    if (skid_load && skid_tail) begin
      skid_data1 <= axi_rdata;
    end
  end

  always @(posedge clk) begin
    if (skid_load) begin
      skid_id[skid_tail]         <= axi_rid;
      skid_resp_error[skid_tail] <= axi_rresp != 2'b00;
      skid_rlast[skid_tail]      <= axi_rlast;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_head    <= 1'b0;
      skid_count   <= 2'd0;
      r_ready      <= 1'b0;
      arrived      <= 1'b0;
      arrived_slot <= 1'b0;
    end
    else begin
      skid_head    <= skid_head ^ head_move;
      skid_count   <= head_move ? skid_count + {1'b0, r_accept} - 2'd1 : skid_count + {1'b0, r_accept};
      r_ready      <= !skid_hold | head_move;
      arrived      <= r_accept;
      arrived_slot <= skid_tail;
    end
  end

  assign axi_rready = r_ready;

  // ==========================================================================
  // Framing in the cycle after arrival
  // ==========================================================================

  // The expected beat count frames the burst. A beat whose RLAST disagrees is
  // delivered with its error flag, and a beat for a reader with no open burst
  // is dropped. Both are counted as read errors.
  wire         frame_id       = skid_id[arrived_slot];
  wire         frame_open     = burst_open[frame_id];
  wire         frame_end      = frame_last[frame_id];
  wire         frame_mismatch = skid_rlast[arrived_slot] != frame_end;
  wire         frame_error    = skid_resp_error[arrived_slot] | frame_mismatch;

  assign frame[0] = arrived & frame_open & !frame_id;
  assign frame[1] = arrived & frame_open & frame_id;

  always @(posedge clk) begin
    if (arrived) begin
      skid_error[arrived_slot] <= frame_error;
      skid_last[arrived_slot]  <= frame_end;
      skid_drop[arrived_slot]  <= !frame_open;
    end
  end

  reg  [1:0]   done;
  reg          read_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      done       <= 2'b00;
      read_error <= 1'b0;
    end
    else begin
      done       <= frame & {2{frame_end}};
      read_error <= arrived & (frame_error | !frame_open);
    end
  end

  assign rdone         = done;
  assign ev_read_error = read_error;

  // ==========================================================================
  // Skid head
  // ==========================================================================

  // The only entry of the skid may have arrived at the last edge, and its
  // flags are then taken from the framing logic.
  wire         head_fresh = arrived & (skid_count == 2'd1);
  wire         head_valid = skid_count != 2'd0;
  wire         head_id    = skid_id[skid_head];
  wire [255:0] head_data  = skid_head ? skid_data1 : skid_data0;
  wire         head_error = head_fresh ? frame_error : skid_error[skid_head];
  wire         head_last  = head_fresh ? frame_end : skid_last[skid_head];
  wire         head_drop  = head_fresh ? !frame_open : skid_drop[skid_head];

  // ==========================================================================
  // Reorder-buffer halves
  // ==========================================================================

  reg          land_valid;
  reg          land_reader;

  wire [1:0]   half_empty;
  wire [1:0]   half_unread;
  wire [4:0]   write_entry0;
  wire [4:0]   write_entry1;
  wire [4:0]   read_entry0;
  wire [4:0]   read_entry1;
  wire [1:0]   half_error;
  wire [1:0]   half_last;
  wire [1:0]   half_write;
  wire [1:0]   half_move;
  wire [1:0]   landed;

  assign landed[0] = land_valid & !land_reader;
  assign landed[1] = land_valid & land_reader;

  pcr_refill_half u_half0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (half_write[0]),
    .write_error (head_error),
    .write_last  (head_last),
    .move        (half_move[0]),
    .landed      (landed[0]),
    .empty       (half_empty[0]),
    .unread      (half_unread[0]),
    .write_entry (write_entry0),
    .read_entry  (read_entry0),
    .head_error  (half_error[0]),
    .head_last   (half_last[0])
  );

  pcr_refill_half u_half1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (half_write[1]),
    .write_error (head_error),
    .write_last  (head_last),
    .move        (half_move[1]),
    .landed      (landed[1]),
    .empty       (half_empty[1]),
    .unread      (half_unread[1]),
    .write_entry (write_entry1),
    .read_entry  (read_entry1),
    .head_error  (half_error[1]),
    .head_last   (half_last[1])
  );

  // ==========================================================================
  // Buffer port schedule
  // ==========================================================================

  // The port is scheduled from registers alone, so that sp_ready stays off
  // the SRAM pins. A read waits on the SRAM output until its stream is free.
  // A reader that was not stalled at the last edge is assumed to move on, so
  // its next entry is read ahead and dropped if it did not. A stalled reader
  // has its next entry read only while no word waits on the SRAM output, so
  // that word is on hand when it moves on and no landed word is overwritten.
  wire [1:0]   stream_free;
  wire [1:0]   stream_stalled;
  reg          read_last;

  wire [1:0]   read_want = half_unread & ~(stream_stalled & {2{land_valid}});
  wire         read_go   = read_want[0] | read_want[1];
  wire         read_pick = read_want[1] & (!read_want[0] | !read_last);

  // A beat waits in the skid rather than entering a half that is about to
  // empty, so that the direct path resumes after a backlog. It is written
  // when unread beats are ahead of it, or when the skid is full behind a
  // stalled reader.
  wire         write_want = head_valid & !head_drop & (half_unread[head_id] | (stream_stalled[head_id] & skid_count == 2'd2));
  wire         write_go   = write_want & !read_go;

  wire         ram_ce    = read_go | write_go;
  wire [5:0]   ram_addr  = read_go ? {read_pick, read_pick ? read_entry1 : read_entry0} : {head_id, head_id ? write_entry1 : write_entry0};
  wire [255:0] ram_rdata;

  pcr_rob_sram u_rob (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_go),
    .addr  (ram_addr),
    .wdata (head_data),
    .rdata (ram_rdata)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end
    else if (read_go) begin
      read_last <= read_pick;
    end
  end

  // ==========================================================================
  // Beat movement
  // ==========================================================================

  // A direct beat may still go when a write was scheduled for it, because
  // the entry written stays free.
  wire         land_move    = land_valid & stream_free[land_reader];
  wire [1:0]   direct_ready;

  assign direct_ready[0] = head_valid & !head_drop & half_empty[0] & !head_id;
  assign direct_ready[1] = head_valid & !head_drop & half_empty[1] & head_id;

  wire         direct       = |(direct_ready & stream_free);
  wire         write_commit = write_go & !direct;
  wire         read_ahead   = landed[read_pick];

  assign head_move     = head_valid & (head_drop | direct | write_commit);
  assign half_write[0] = write_commit & !head_id;
  assign half_write[1] = write_commit & head_id;
  assign half_move[0]  = land_move & !land_reader;
  assign half_move[1]  = land_move & land_reader;

  // A read-ahead lands the entry after the landed one, so it is kept only
  // when the landed entry moves at the same edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      land_valid  <= 1'b0;
      land_reader <= 1'b0;
    end
    else begin
      if (read_go) begin
        land_valid  <= !read_ahead | land_move;
        land_reader <= read_pick;
      end
      else if (write_go || land_move) begin
        land_valid  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  wire [1:0]   stream_in;
  wire [1:0]   stream_spare;

  assign stream_in[0] = half_move[0] | (direct & !head_id);
  assign stream_in[1] = half_move[1] | (direct & head_id);

  pcr_refill_stream u_stream0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stream_in[0]),
    .in_data   (half_move[0] ? ram_rdata : head_data),
    .in_error  (half_move[0] ? half_error[0] : head_error),
    .in_last   (half_move[0] ? half_last[0] : head_last),
    .free      (stream_free[0]),
    .stalled   (stream_stalled[0]),
    .spare     (stream_spare[0]),
    .out_valid (sp_valid[0]),
    .out_data  (sp_data0),
    .out_error (sp_error[0]),
    .out_last  (sp_last[0]),
    .out_ready (sp_ready[0])
  );

  pcr_refill_stream u_stream1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stream_in[1]),
    .in_data   (half_move[1] ? ram_rdata : head_data),
    .in_error  (half_move[1] ? half_error[1] : head_error),
    .in_last   (half_move[1] ? half_last[1] : head_last),
    .free      (stream_free[1]),
    .stalled   (stream_stalled[1]),
    .spare     (stream_spare[1]),
    .out_valid (sp_valid[1]),
    .out_data  (sp_data1),
    .out_error (sp_error[1]),
    .out_last  (sp_last[1]),
    .out_ready (sp_ready[1])
  );

  // The beat behind the output beat is on hand when it waits in the spare,
  // on the buffer's output or in the skid head for the direct path, because
  // each of these enters the stream at the edge that takes the output beat.
  // None of the terms depends on sp_ready, so the fetch queue's take does
  // not wait on its own spilled take.
  assign sp_next = stream_spare | landed | direct_ready;

endmodule
