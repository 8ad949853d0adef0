// ============================================================================
// pcr_bank_table.v : patch-table read-modify-write pipeline
// ============================================================================

module pcr_bank_table (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        req_tab_valid,
  input  wire        req_tab_create,
  input  wire [1:0]  req_tab_tag,
  input  wire [8:0]  req_tab_index,
  input  wire [7:0]  req_tab_count,
  input  wire [1:0]  req_tab_beats,
  input  wire [10:0] req_tab_line,
  input  wire [5:0]  req_tab_segment,
  input  wire        req_tab_spilled,
  input  wire        req_tab_pending,

  output reg         ret_tab_valid,
  output reg         ret_tab_create,
  output reg  [1:0]  ret_tab_tag,
  output reg  [8:0]  ret_tab_index,
  output reg         ret_tab_error,
  output reg         ret_tab_freed,
  output reg         ret_tab_spilled,
  output reg         ret_tab_pending,
  output reg  [1:0]  ret_tab_beats,
  output reg  [10:0] ret_tab_line,
  output reg  [5:0]  ret_tab_segment,
  output reg         ret_clear_done
);

  // ==========================================================================
  // Write-back and clear registers
  // ==========================================================================

  // These hold the previous operation's resulting entry. The same registers
  // drive the bypass, and during the clear they step through every row.
  reg [1:0]  write_enable;
  reg [7:0]  write_address;
  reg        write_sram;
  reg [29:0] write_entry;
  reg        last_valid;

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  // The request arrives late, so it meets only the address mux here
  wire        select_0;
  wire        select_1;
  wire [7:0]  address_0;
  wire [7:0]  address_1;
  wire [33:0] write_word;

  assign select_0 = req_tab_valid & ~req_tab_index[0];
  assign select_1 = req_tab_valid & req_tab_index[0];
  assign address_0 = write_enable[0] ? write_address : req_tab_index[8:1];
  assign address_1 = write_enable[1] ? write_address : req_tab_index[8:1];
  assign write_word = {4'b0000, write_entry};

  // Bits 33:30 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [33:0] read_word_0;
  wire [33:0] read_word_1;
  /* verilator lint_on UNUSEDSIGNAL */

  pcr_table_sram u_table_0 (
    .clk   (clk),
    .ce    (write_enable[0] | select_0),
    .we    (write_enable[0]),
    .addr  (address_0),
    .wdata (write_word),
    .rdata (read_word_0)
  );

  pcr_table_sram u_table_1 (
    .clk   (clk),
    .ce    (write_enable[1] | select_1),
    .we    (write_enable[1]),
    .addr  (address_1),
    .wdata (write_word),
    .rdata (read_word_1)
  );

  // ==========================================================================
  // Operation register
  // ==========================================================================

  reg        op_valid;
  reg        op_create;
  reg [1:0]  op_tag;
  reg [8:0]  op_index;
  reg [7:0]  op_count;
  reg [1:0]  op_beats;
  reg [10:0] op_line;
  reg [5:0]  op_segment;
  reg        op_spilled;
  reg        op_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= req_tab_valid;
    end
  end

  always @(posedge clk) begin
    op_create  <= req_tab_create;
    op_tag     <= req_tab_tag;
    op_index   <= req_tab_index;
    op_count   <= req_tab_count;
    op_beats   <= req_tab_beats;
    op_line    <= req_tab_line;
    op_segment <= req_tab_segment;
    op_spilled <= req_tab_spilled;
    op_pending <= req_tab_pending;
  end

  // ==========================================================================
  // Compare, bypass and decrement
  // ==========================================================================

  // The SRAM still holds the old word when the previous cycle's operation hit
  // the same row, so that operation's result is taken instead.
  wire        bypass;
  wire [29:0] sram_entry;
  wire [29:0] entry;

  assign bypass = last_valid & (write_sram == op_index[0]) & (write_address == op_index[8:1]);
  assign sram_entry = op_index[0] ? read_word_1[29:0] : read_word_0[29:0];
  assign entry = bypass ? write_entry : sram_entry;

  // Entry fields
  wire        entry_valid;
  wire [7:0]  entry_count;
  wire [20:0] entry_fields;

  assign entry_valid = entry[29];
  assign entry_count = entry[26:19];
  assign entry_fields = {entry[28:27], entry[18:0]};

  // New entry
  wire        last_reference;
  wire        fetch_hit;
  wire        create_hit;
  wire        changed;
  wire [29:0] fetched_entry;
  wire [29:0] created_entry;
  wire [29:0] next_entry;

  assign last_reference = entry_count == 8'd1;
  assign fetch_hit = ~op_create & entry_valid;
  assign create_hit = op_create & ~entry_valid & (op_count != 8'd0);
  assign changed = fetch_hit | create_hit;
  assign fetched_entry = {~last_reference, entry[28:27], entry_count - 8'd1, entry[18:0]};
  assign created_entry = {1'b1, op_pending, op_spilled, op_count, op_beats, op_line, op_segment};
  assign next_entry = create_hit ? created_entry : fetch_hit ? fetched_entry : entry;

  // Result fields, zero for a fetch of an entry that is not valid
  wire        report_fields;
  wire [20:0] result_fields;

  assign report_fields = op_create | entry_valid;
  assign result_fields = report_fields ? entry_fields : 21'd0;

  // ==========================================================================
  // Write-back and clear
  // ==========================================================================

  // After reset both SRAMs are written with zero, one row a cycle in parallel
  always @(posedge clk) begin
    if (!rst_n) begin
      write_enable   <= 2'b11;
      write_address  <= 8'd0;
      write_entry    <= 30'd0;
      last_valid     <= 1'b0;
      ret_clear_done <= 1'b0;
    end else if (!ret_clear_done) begin
      write_address <= write_address + 8'd1;
      if (write_address == 8'hff) begin
        write_enable   <= 2'b00;
        ret_clear_done <= 1'b1;
      end
    end else begin
      write_enable[0] <= op_valid & changed & ~op_index[0];
      write_enable[1] <= op_valid & changed & op_index[0];
      write_address   <= op_index[8:1];
      write_entry     <= next_entry;
      last_valid      <= op_valid;
    end
  end

  always @(posedge clk) begin
    write_sram <= op_index[0];
  end

  // ==========================================================================
  // Result registers
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      ret_tab_valid <= 1'b0;
    end else begin
      ret_tab_valid <= op_valid;
    end
  end

  always @(posedge clk) begin
    ret_tab_create  <= op_create;
    ret_tab_tag     <= op_tag;
    ret_tab_index   <= op_index;
    ret_tab_error   <= op_create ? entry_valid : ~entry_valid;
    ret_tab_freed   <= fetch_hit & last_reference;
    ret_tab_pending <= result_fields[20];
    ret_tab_spilled <= result_fields[19];
    ret_tab_beats   <= result_fields[18:17];
    ret_tab_line    <= result_fields[16:6];
    ret_tab_segment <= result_fields[5:0];
  end

endmodule
