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

  // Entry 0 is the tile response register
  reg  [1023:0] entry_data;
  reg  [3:0]   entry_last;
  reg  [3:0]   entry_error;
  reg  [2:0]   count;
  reg  [2:0]   room;

  wire         pop        = rsp_valid & rsp_ready;
  wire [2:0]   kept       = count - {2'b00, pop};
  wire [2:0]   count_next = kept + {2'b00, in_valid};
  wire [2:0]   room_next  = room - {2'b00, took} + {2'b00, pop};

  wire [1023:0] data_moved  = pop ? {256'd0, entry_data[1023:256]} : entry_data;
  wire [3:0]   last_moved  = pop ? {1'b0, entry_last[3:1]} : entry_last;
  wire [3:0]   error_moved = pop ? {1'b0, entry_error[3:1]} : entry_error;
  wire [3:0]   write_hot   = {3'd0, in_valid} << kept[1:0];

  assign rsp_data  = entry_data[255:0];
  assign rsp_last  = entry_last[0];
  assign rsp_error = entry_error[0];

  genvar j;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_entry
      always @(posedge clk) begin
        if (write_hot[j]) begin
          entry_data[j*256 +: 256] <= in_data;
        end else begin
          entry_data[j*256 +: 256] <= data_moved[j*256 +: 256];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_last  <= 4'b0000;
      entry_error <= 4'b0000;
    end else begin
      entry_last  <= (write_hot & {4{in_last}}) | (last_moved & ~write_hot);
      entry_error <= (write_hot & {4{in_error}}) | (error_moved & ~write_hot);
    end
  end

  // Room counts beats already taken from a bank but not yet landed
  always @(posedge clk) begin
    if (!rst_n) begin
      count     <= 3'd0;
      rsp_valid <= 1'b0;
      room      <= 3'd4;
      rsp_room  <= 1'b0;
    end else begin
      count     <= count_next;
      rsp_valid <= count_next != 3'd0;
      room      <= room_next;
      rsp_room  <= room_next != 3'd0;
    end
  end

endmodule
