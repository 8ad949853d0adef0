// ============================================================================
// pcr_tile_port.v : tile reader request skid and response queue
// ============================================================================

module pcr_tile_port (
  input              clk,
  input              rst_n,
  input              core_ready,

  // Tile reader
  input              req_valid,
  output reg         req_ready,
  input      [10:0]  req_patch,
  output reg         rsp_valid,
  input              rsp_ready,
  output     [255:0] rsp_data,
  output             rsp_last,
  output             rsp_error,

  // Request register to the table arbiter
  output reg         treq_valid,
  output reg [8:0]   treq_index,
  output reg [3:0]   treq_bank,
  input              treq_grant,

  // Fetch queue reservation
  input              slot_ok,
  output             req_accept,

  // Beats from the scheduler
  input              took,
  output reg         rsp_room,
  input              in_valid,
  input      [255:0] in_data,
  input              in_last,
  input              in_error
);

  // ==========================================================================
  // Request skid
  // ==========================================================================

  // The request register is the first entry, the spare catches the request
  // accepted while the first one waits for the table port.
  reg          spare_valid;
  reg  [10:0]  spare_patch;

  wire         front_free = ~treq_valid | treq_grant;
  wire [1:0]   held       = {1'b0, treq_valid & ~treq_grant} + {1'b0, spare_valid};
  wire [1:0]   held_worst = held + {1'b0, req_ready};

  assign req_accept = req_valid & req_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      treq_valid  <= 1'b0;
      treq_bank   <= 4'b0000;
      spare_valid <= 1'b0;
    end else if (front_free) begin
      treq_valid  <= spare_valid | req_accept;
      if (spare_valid) begin
        treq_bank <= 4'b0001 << spare_patch[1:0];
      end else begin
        treq_bank <= {4{req_accept}} & (4'b0001 << req_patch[1:0]);
      end
      spare_valid <= spare_valid & req_accept;
    end else begin
      spare_valid <= spare_valid | req_accept;
    end
  end

  always @(posedge clk) begin
    if (front_free & spare_valid) begin
      treq_index <= spare_patch[10:2];
    end else if (front_free) begin
      treq_index <= req_patch[10:2];
    end
    if (req_accept & (spare_valid | ~front_free)) begin
      spare_patch <= req_patch;
    end
  end

  // Ready assumes the present cycle accepts, so it never depends on req_valid
  always @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= core_ready & slot_ok & (held_worst <= 2'd1);
    end
  end

  // ==========================================================================
  // Response queue
  // ==========================================================================

  // The tile response register is the head, with three entries behind it in
  // a ring. A beat is written to the ring at every landing, and the head takes
  // the ring's oldest entry, or the landing beat when the ring is empty, so
  // rsp_ready drives only the head enable, the read pointer and the counts.
  reg  [255:0] ring_data  [0:2];
  reg  [2:0]   ring_last;
  reg  [2:0]   ring_error;
  reg  [2:0]   write_hot;
  reg  [2:0]   read_hot;
  reg  [1:0]   waiting;
  reg  [2:0]   room;
  reg  [255:0] head_data;
  reg          head_last;
  reg          head_error;

  wire         pop         = rsp_valid & rsp_ready;
  wire         ring_empty  = waiting == 2'd0;
  wire         head_free   = ~rsp_valid | pop;
  wire         head_load   = head_free & (~ring_empty | in_valid);
  wire [1:0]   waiting_next = waiting + {1'b0, in_valid} - {1'b0, head_load};
  wire [2:0]   room_next   = room - {2'b00, took} + {2'b00, pop};

  wire [255:0] oldest_data  = ({256{read_hot[0]}} & ring_data[0]) |
                              ({256{read_hot[1]}} & ring_data[1]) |
                              ({256{read_hot[2]}} & ring_data[2]);
  wire         oldest_last  = |(read_hot & ring_last);
  wire         oldest_error = |(read_hot & ring_error);

  assign rsp_data  = head_data;
  assign rsp_last  = head_last;
  assign rsp_error = head_error;

  // Ring entries
  genvar j;

  generate
    for (j = 0; j < 3; j = j + 1) begin : g_entry
      always @(posedge clk) begin
        if (in_valid & write_hot[j]) begin
          ring_data[j]  <= in_data;
          ring_last[j]  <= in_last;
          ring_error[j] <= in_error;
        end
      end
    end
  endgenerate

  // Head
  // The head's data loads whenever the head is free: with nothing to load,
  // rsp_valid falls, and the data of an invalid response is free. Its clock
  // gate then needs only rsp_valid and rsp_ready, which arrives late
  // (tile1_rsp_ready missed the gate's setup by 28.1 ps in run
  // mouflon_pcr_route_third, through head_load).
  always @(posedge clk) begin
    if (head_free) begin
      head_data <= ring_empty ? in_data : oldest_data;
    end
  end

  // Last and error are control outputs, so they leave reset known.
  always @(posedge clk) begin
    if (!rst_n) begin
      head_last  <= 1'b0;
      head_error <= 1'b0;
    end else if (head_load) begin
      head_last  <= ring_empty ? in_last : oldest_last;
      head_error <= ring_empty ? in_error : oldest_error;
    end
  end

  // Pointers and counts; room counts beats already taken from a bank but not
  // yet landed
  always @(posedge clk) begin
    if (!rst_n) begin
      write_hot <= 3'b001;
      read_hot  <= 3'b001;
      waiting   <= 2'd0;
      rsp_valid <= 1'b0;
      room      <= 3'd4;
      rsp_room  <= 1'b0;
    end else begin
      if (in_valid) begin
        write_hot <= {write_hot[1:0], write_hot[2]};
      end
      if (head_load) begin
        read_hot <= {read_hot[1:0], read_hot[2]};
      end
      waiting   <= waiting_next;
      rsp_valid <= head_load | (rsp_valid & ~pop);
      room      <= room_next;
      rsp_room  <= room_next != 3'd0;
    end
  end

endmodule
