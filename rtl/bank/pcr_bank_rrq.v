// ============================================================================
// pcr_bank_rrq.v : read-return queue of one reader
// ============================================================================

`include "pcr_params.vh"

module pcr_bank_rrq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         push,
  input  wire         fill,
  input  wire [255:0] push_data,
  input  wire         pop,
  output wire [255:0] head_data,
  output wire         empty
);

  parameter RRQ_DEPTH = `PCR_RRQ_DEPTH;

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  // One-hot pointers keep the head select a plain AND-OR
  reg [RRQ_DEPTH-1:0] write_select;
  reg [RRQ_DEPTH-1:0] read_select;
  reg [2:0]           occupancy;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= {{(RRQ_DEPTH-1){1'b0}}, 1'b1};
      read_select  <= {{(RRQ_DEPTH-1){1'b0}}, 1'b1};
      occupancy    <= 3'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[RRQ_DEPTH-2:0], write_select[RRQ_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[RRQ_DEPTH-2:0], read_select[RRQ_DEPTH-1]};
      end
      if (push & ~pop) begin
        occupancy <= occupancy + 3'd1;
      end
      if (pop & ~push) begin
        occupancy <= occupancy - 3'd1;
      end
    end
  end

  assign empty = occupancy == 3'd0;

  // ==========================================================================
  // Entries
  // ==========================================================================

  wire [256*(RRQ_DEPTH+1)-1:0] head_chain;

  assign head_chain[255:0] = 256'd0;

  genvar i;
  generate
    for (i = 0; i < RRQ_DEPTH; i = i + 1) begin : entry
      reg [255:0] data;

      // Every arriving beat (fill) is written at write_select, and only push
      // advances write_select and counts the entry. An arriving beat that is
      // not pushed goes straight out of an empty queue, whose entries are all
      // free, so the write stores nothing that is read. The entry's clock
      // gate then needs no req_take, which arrives late from the top (it
      // missed the gate's setup by 5.5 ps in run pcr_bank_sram_late).
      always @(posedge clk) begin
        if (fill & write_select[i]) begin
          data <= push_data;
        end
      end

      assign head_chain[256*(i+1) +: 256] = head_chain[256*i +: 256] | ({256{read_select[i]}} & data);
    end
  endgenerate

  assign head_data = head_chain[256*RRQ_DEPTH +: 256];

endmodule
