// ============================================================================
// pcr_fetch_sched.v : ring read issue, takes, credits and beat landing
// ============================================================================

`include "pcr_params.vh"

module pcr_fetch_sched (
  input               clk,
  input               rst_n,
  input       [10:0]  cfg_ring_base,
  input       [10:0]  cfg_ring_end,

  // Fetch results of each reader, {reader 1, reader 0}
  input       [1:0]   res_valid,
  input       [1:0]   res_error,
  input       [1:0]   res_freed,
  input       [1:0]   res_spilled,
  input       [1:0]   res_pending,
  input       [3:0]   res_beats,
  input       [21:0]  res_line,
  input       [11:0]  res_segment,
  input       [21:0]  res_patch,
  input       [21:0]  ask_patch,

  // Tile ports
  input       [1:0]   req_accept,
  input       [1:0]   req_ready,
  output      [1:0]   slot_ok,
  input       [1:0]   rsp_room,
  output      [1:0]   took,
  output      [1:0]   land_valid,
  output      [511:0] land_data,
  output      [1:0]   land_last,
  output      [1:0]   land_error,

  // Ring reads and takes, bank b in slice b
  output reg  [3:0]   rd_valid,
  output reg  [3:0]   rd_reader,
  output reg  [35:0]  rd_row,
  output reg  [7:0]   take,
  input       [1023:0] ret_beat_data,

  // Write side
  output      [21:0]  busy_patch,
  input       [1:0]   busy,        // of each reader's candidate patch
  input       [1:0]   busy_ask,    // of each reader's ask patch
  output      [1:0]   fr_valid,
  output      [21:0]  fr_patch,
  output      [1:0]   fr_onchip,
  output      [11:0]  fr_segment,
  input       [1:0]   fr_ready,
  output      [1:0]   ev_fetch,
  output      [1:0]   ev_fetch_error,

  // Refill unit
  output      [1:0]   fq_valid,
  output      [21:0]  fq_patch,
  output      [3:0]   fq_beats,
  input       [1:0]   fq_ready,
  input       [1:0]   sp_valid,
  input       [511:0] sp_data,
  input       [1:0]   sp_error,
  input       [1:0]   sp_last,
  input       [1:0]   sp_next,
  output      [1:0]   sp_ready,
  input       [1:0]   rdone
);

  localparam [2:0] CREDITS = `PCR_RRQ_DEPTH;

  genvar r;
  genvar b;

  // ==========================================================================
  // Ring end
  // ==========================================================================

  // The working geometry changes only while the ring is empty
  reg  [10:0]  ring_last;

  always @(posedge clk) begin
    ring_last <= cfg_ring_end - 11'd1;
  end

  // ==========================================================================
  // Reader queues
  // ==========================================================================

  wire [7:0]   credit_ok;
  wire [7:0]   rd_want;
  wire [7:0]   fast_want;
  wire [17:0]  rd_row_want;
  wire [7:0]   rd_go;
  wire [1:0]   fast_went;
  wire [7:0]   take_want;
  wire [1:0]   take_grant;
  wire [1:0]   sp_take;
  wire [1:0]   queue_land;
  wire [1:0]   queue_last;
  wire [1:0]   queue_error;
  wire [31:0]  slot_valid;
  wire [31:0]  slot_error;
  wire [351:0] slot_patches;
  wire [1:0]   retire;
  wire [7:0]   retire_slot;

  generate
    for (r = 0; r < 2; r = r + 1) begin : g_reader
      pcr_fetch_queue u_queue (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_ring_base     (cfg_ring_base),
        .ring_last         (ring_last),
        .res_valid         (res_valid[r]),
        .res_error         (res_error[r]),
        .res_freed         (res_freed[r]),
        .res_spilled       (res_spilled[r]),
        .res_pending       (res_pending[r]),
        .res_beats         (res_beats[r*2 +: 2]),
        .res_line          (res_line[r*11 +: 11]),
        .res_segment       (res_segment[r*6 +: 6]),
        .res_patch         (res_patch[r*11 +: 11]),
        .ask_patch         (ask_patch[r*11 +: 11]),
        .req_accept        (req_accept[r]),
        .req_ready         (req_ready[r]),
        .slot_ok           (slot_ok[r]),
        .busy_patch        (busy_patch[r*11 +: 11]),
        .busy_cand         (busy[r]),
        .busy_ask          (busy_ask[r]),
        .credit_ok         (credit_ok[r*4 +: 4]),
        .rd_want           (rd_want[r*4 +: 4]),
        .fast_want         (fast_want[r*4 +: 4]),
        .rd_row            (rd_row_want[r*9 +: 9]),
        .rd_go             (rd_go[r*4 +: 4]),
        .fast_went         (fast_went[r]),
        .fq_valid          (fq_valid[r]),
        .fq_patch          (fq_patch[r*11 +: 11]),
        .fq_beats          (fq_beats[r*2 +: 2]),
        .fq_ready          (fq_ready[r]),
        .rdone             (rdone[r]),
        .rsp_room          (rsp_room[r]),
        .take_want         (take_want[r*4 +: 4]),
        .take_grant        (take_grant[r]),
        .sp_valid          (sp_valid[r]),
        .sp_last           (sp_last[r]),
        .sp_next           (sp_next[r]),
        .sp_take           (sp_take[r]),
        .took              (took[r]),
        .land_valid        (queue_land[r]),
        .land_last         (queue_last[r]),
        .land_error        (queue_error[r]),
        .slot_valid        (slot_valid[r*16 +: 16]),
        .slot_error        (slot_error[r*16 +: 16]),
        .slot_patches      (slot_patches[r*176 +: 176]),
        .retire            (retire[r]),
        .retire_slot       (retire_slot[r*4 +: 4]),
        .other_valid       (slot_valid[(1-r)*16 +: 16]),
        .other_error       (slot_error[(1-r)*16 +: 16]),
        .other_patches     (slot_patches[(1-r)*176 +: 176]),
        .other_retire      (retire[1-r]),
        .other_retire_slot (retire_slot[(1-r)*4 +: 4]),
        .fr_valid          (fr_valid[r]),
        .fr_patch          (fr_patch[r*11 +: 11]),
        .fr_onchip         (fr_onchip[r]),
        .fr_segment        (fr_segment[r*6 +: 6]),
        .fr_ready          (fr_ready[r]),
        .ev_fetch          (ev_fetch[r]),
        .ev_fetch_error    (ev_fetch_error[r])
      );
    end
  endgenerate

  assign sp_ready = sp_take;

  // ==========================================================================
  // Ring read and take arbitration
  // ==========================================================================

  // Each bank takes one ring read and returns one beat a cycle. A queued read
  // (rd_want) goes before the other reader's fast read, which comes from a
  // table result that has just left its bank. Between two queued reads, or
  // two fast ones, the reader that lost there last time goes first. A fast
  // grant is kept in fast_grant and acted on a cycle later, so a late result
  // reaches only the read registers and a few flags.
  reg  [3:0]   read_turn1;
  reg  [3:0]   fast_both;
  reg  [7:0]   fast_grant;
  reg  [1:0]   fast_any;
  reg  [3:0]   take_turn1;
  wire [3:0]   turn1;
  wire [3:0]   queued0;
  wire [3:0]   queued1;
  wire [3:0]   fast0;
  wire [3:0]   fast1;
  wire [3:0]   read_go0;
  wire [3:0]   read_go1;
  wire [3:0]   fast_go0;
  wire [3:0]   fast_go1;
  wire [3:0]   take_go0;
  wire [3:0]   take_go1;

  assign turn1    = read_turn1 ^ fast_both;
  assign queued0  = rd_want[3:0];
  assign queued1  = rd_want[7:4];
  assign fast0    = fast_want[3:0];
  assign fast1    = fast_want[7:4];
  assign read_go0 = queued0 & ~(queued1 & turn1);
  assign read_go1 = queued1 & ~(queued0 & ~turn1);
  assign fast_go0 = fast0 & ~queued1 & ~(fast1 & turn1);
  assign fast_go1 = fast1 & ~queued0 & ~(fast0 & ~turn1);
  assign take_go0 = take_want[3:0] & ~(take_want[7:4] & take_turn1);
  assign take_go1 = take_want[7:4] & ~(take_want[3:0] & ~take_turn1);

  assign rd_go      = {read_go1, read_go0};
  assign fast_went  = fast_any;
  assign take_grant = {|take_go1, |take_go0};

  // Read registers
  wire [3:0]   reader1 = read_go1 | fast_go1;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_read
      always @(posedge clk) begin
        if (!rst_n) begin
          rd_valid[b] <= 1'b0;
        end else begin
          rd_valid[b] <= queued0[b] | queued1[b] | fast0[b] | fast1[b];
        end
      end

      always @(posedge clk) begin
        rd_reader[b]     <= reader1[b];
        rd_row[b*9 +: 9] <= reader1[b] ? rd_row_want[17:9] : rd_row_want[8:0];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      read_turn1 <= 4'b0000;
      fast_both  <= 4'b0000;
      fast_grant <= 8'h00;
      fast_any   <= 2'b00;
      take_turn1 <= 4'b0000;
      take       <= 8'h00;
    end else begin
      read_turn1 <= turn1 ^ (queued0 & queued1);
      fast_both  <= fast0 & fast1;
      fast_grant <= {fast_go1, fast_go0};
      fast_any   <= {|fast_go1, |fast_go0};
      take_turn1 <= (take_turn1 & ~(take_want[3:0] & take_want[7:4])) | (take_want[3:0] & take_want[7:4] & take_go0);
      take       <= {take_go1[3], take_go0[3], take_go1[2], take_go0[2],
                     take_go1[1], take_go0[1], take_go1[0], take_go0[0]};
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // One credit per read-return queue entry, spent at the ring read and
  // returned at the take. A fast read is charged a cycle late, so the count
  // keeps both outcomes of that charge ready.
  generate
    for (r = 0; r < 2; r = r + 1) begin : g_credit_reader
      for (b = 0; b < 4; b = b + 1) begin : g_credit_bank
        reg  [2:0] count;
        reg        ok_one;
        reg        ok_two;
        wire       spend      = (r == 0) ? read_go0[b] : read_go1[b];
        wire       back       = (r == 0) ? take_go0[b] : take_go1[b];
        wire       spend_late = fast_grant[r*4 + b];
        wire [2:0] count_next = count + {2'b00, back} - {2'b00, spend} - {2'b00, spend_late};

        always @(posedge clk) begin
          if (!rst_n) begin
            count  <= CREDITS;
            ok_one <= 1'b0;
            ok_two <= 1'b0;
          end else begin
            count  <= count_next;
            ok_one <= count_next != 3'd0;
            ok_two <= count_next > 3'd1;
          end
        end

        assign credit_ok[r*4 + b] = spend_late ? ok_two : ok_one;
      end
    end
  endgenerate

  // ==========================================================================
  // Beat landing
  // ==========================================================================

  // A bank beat is steered by the take registered two edges before, so the
  // bank's return bus feeds only data inputs. With no take the data is zero,
  // so an error beat lands with zero data. A spilled beat never lands in the
  // same cycle as a bank or error beat.
  reg  [7:0]   take_back;

  always @(posedge clk) begin
    if (!rst_n) begin
      take_back <= 8'h00;
    end else begin
      take_back <= take;
    end
  end

  assign land_valid = queue_land | sp_take;
  assign land_last  = (queue_land & queue_last) | (sp_take & sp_last);
  assign land_error = (queue_land & queue_error) | (sp_take & sp_error);

  generate
    for (r = 0; r < 2; r = r + 1) begin : g_land
      wire [3:0]   mine = {take_back[6 + r], take_back[4 + r], take_back[2 + r], take_back[r]};
      wire [255:0] bank_data = ({256{mine[0]}} & ret_beat_data[255:0]) |
                               ({256{mine[1]}} & ret_beat_data[511:256]) |
                               ({256{mine[2]}} & ret_beat_data[767:512]) |
                               ({256{mine[3]}} & ret_beat_data[1023:768]);

      assign land_data[r*256 +: 256] = bank_data | ({256{sp_take[r]}} & sp_data[r*256 +: 256]);
    end
  endgenerate

endmodule
