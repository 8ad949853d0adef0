// ============================================================================
// pcr_free_report.v : freed-patch report queue
// ============================================================================

module pcr_free_report (
  input          clk,
  input          rst_n,

  // Released frees from the fetch scheduler
  input  [1:0]   fr_valid,
  input  [10:0]  fr_patch0,
  input  [10:0]  fr_patch1,
  output [1:0]   fr_ready,
  input  [1:0]   fr_hold,

  // Dropped count-0 records, hull0 first
  input          drop0_valid,
  input  [10:0]  drop0_patch,
  output         drop0_accept,
  input          drop1_valid,
  input  [10:0]  drop1_patch,
  output         drop1_accept,

  // Report to the front end
  output         hull_free_valid,
  input          hull_free_ready,
  output [10:0]  hull_free_patch
);

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Up to three entries arrive in a cycle (both readers and one drop), so
  // every source is accepted only while three entries are free. Reader r is
  // also refused for the cycle after a live-ID release of writer r, which
  // then uses that reader's segment decrement port.
  reg  [10:0]  entry [0:7];
  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;
  reg  [3:0]   count;
  reg          room;
  reg  [1:0]   free_ready;
  reg          out_valid;
  reg  [10:0]  out_patch;

  wire         push0 = fr_valid[0] & free_ready[0];
  wire         push1 = fr_valid[1] & free_ready[1];
  wire         push2 = (drop0_valid | drop1_valid) & room;
  wire [10:0]  drop_patch = drop0_valid ? drop0_patch : drop1_patch;

  assign fr_ready     = free_ready;
  assign drop0_accept = drop0_valid & room;
  assign drop1_accept = drop1_valid & ~drop0_valid & room;

  wire [2:0]   slot1 = write_pointer + {2'd0, push0};
  wire [2:0]   slot2 = slot1 + {2'd0, push1};
  wire [1:0]   pushes = {1'b0, push0} + {1'b0, push1} + {1'b0, push2};

  wire         out_load   = (~out_valid | hull_free_ready) & (count != 4'd0);
  wire [3:0]   count_next = count + {2'd0, pushes} - {3'd0, out_load};

  // Room for three after this cycle (count_next at most 5), decided from the
  // registered count and the number of pushes without waiting for the adder
  wire         any_push    = push0 | push1 | push2;
  wire         two_pushes  = (push0 & push1) | (push0 & push2) | (push1 & push2);
  wire         all_pushes  = push0 & push1 & push2;
  wire         room_next   = (count <= 4'd2) |
                             ((count == 4'd3) & (~all_pushes | out_load)) |
                             ((count == 4'd4) & (~two_pushes | (out_load & ~all_pushes))) |
                             ((count == 4'd5) & (~any_push | (out_load & ~two_pushes))) |
                             ((count == 4'd6) & out_load & ~any_push);

  always @(posedge clk) begin
    if (push0) begin
      entry[write_pointer] <= fr_patch0;
    end
    if (push1) begin
      entry[slot1] <= fr_patch1;
    end
    if (push2) begin
      entry[slot2] <= drop_patch;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      room          <= 1'b0;
      free_ready    <= 2'd0;
      out_valid     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, pushes};
      read_pointer  <= read_pointer + {2'd0, out_load};
      count         <= count_next;
      room          <= room_next;
      free_ready    <= {2{room_next}} & ~fr_hold;
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (hull_free_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (out_load) begin
      out_patch <= entry[read_pointer];
    end
  end

  assign hull_free_valid = out_valid;
  assign hull_free_patch = out_patch;

endmodule
