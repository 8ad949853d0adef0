// ============================================================================
// pcr_refill_half.v : reorder-buffer half pointers and beat flags
// ============================================================================

module pcr_refill_half (
  input        clk,
  input        rst_n,

  input        write,
  input        write_error,
  input        write_last,
  input        move,
  input        landed,

  output       empty,
  output       unread,
  output [4:0] write_entry,
  output [4:0] read_entry,
  output       head_error,
  output       head_last
);

  reg  [5:0]  count;
  reg  [4:0]  write_pointer;
  reg  [4:0]  read_pointer;
  reg  [31:0] entry_error;
  reg  [31:0] entry_last;

  assign empty       = count == 6'd0;
  assign unread      = count > {5'd0, landed};
  assign write_entry = write_pointer;
  assign head_error  = entry_error[read_pointer];
  assign head_last   = entry_last[read_pointer];

  // A landed beat is the head entry, so the next read takes the one after it
  assign read_entry  = read_pointer + {4'd0, landed};

  always @(posedge clk) begin
    if (write) begin
      entry_error[write_pointer] <= write_error;
      entry_last[write_pointer]  <= write_last;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count         <= 6'd0;
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
    end
    else begin
      case ({write, move})
        2'b10:   count <= count + 6'd1;
        2'b01:   count <= count - 6'd1;
        default: count <= count;
      endcase
      write_pointer <= write_pointer + {4'd0, write};
      read_pointer  <= read_pointer + {4'd0, move};
    end
  end

endmodule
