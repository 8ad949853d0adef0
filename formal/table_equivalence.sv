// ============================================================================
// table_equivalence.sv : bank table against a changed copy
// ============================================================================
// The sby script turns each copy's SRAM wrappers into ports. One array per
// SRAM stands for both copies' macros and is written from the first copy's
// pins, which is sound while the copies' writes agree, and that is asserted.
// Each copy keeps its own read register, loaded on its own enable, because
// the copies may read different rows in idle cycles.

module table_equivalence (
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
  input  wire        req_tab_pending
);

  // Ports and SRAM pins of each copy
  wire        ret_valid      [2];
  wire        ret_create     [2];
  wire [1:0]  ret_tag        [2];
  wire [8:0]  ret_index      [2];
  wire        ret_error      [2];
  wire        ret_freed      [2];
  wire        ret_spilled    [2];
  wire        ret_pending    [2];
  wire [1:0]  ret_beats      [2];
  wire [10:0] ret_line       [2];
  wire [5:0]  ret_segment    [2];
  wire        clear_done     [2];
  wire [1:0]  sram_ce        [2];
  wire [1:0]  sram_we        [2];
  wire [15:0] sram_addr      [2];
  wire [67:0] sram_wdata     [2];
  reg  [67:0] read_word      [2];
  wire        op_valid       [2];
  wire        op_create      [2];
  wire [1:0]  op_tag         [2];
  wire [8:0]  op_index       [2];
  wire [7:0]  op_count       [2];
  wire [1:0]  op_beats       [2];
  wire [10:0] op_line        [2];
  wire [5:0]  op_segment     [2];
  wire        op_spilled     [2];
  wire        op_pending     [2];
  wire [1:0]  write_enable   [2];
  wire [7:0]  write_address  [2];
  wire        write_sram     [2];
  wire [29:0] write_entry    [2];
  wire        last_valid     [2];

  `define TABLE_COPY(MODULE, N) \
  MODULE copy_``N ( \
    .clk                (clk), \
    .rst_n              (rst_n), \
    .req_tab_valid      (req_tab_valid), \
    .req_tab_create     (req_tab_create), \
    .req_tab_tag        (req_tab_tag), \
    .req_tab_index      (req_tab_index), \
    .req_tab_count      (req_tab_count), \
    .req_tab_beats      (req_tab_beats), \
    .req_tab_line       (req_tab_line), \
    .req_tab_segment    (req_tab_segment), \
    .req_tab_spilled    (req_tab_spilled), \
    .req_tab_pending    (req_tab_pending), \
    .ret_tab_valid      (ret_valid[N]), \
    .ret_tab_create     (ret_create[N]), \
    .ret_tab_tag        (ret_tag[N]), \
    .ret_tab_index      (ret_index[N]), \
    .ret_tab_error      (ret_error[N]), \
    .ret_tab_freed      (ret_freed[N]), \
    .ret_tab_spilled    (ret_spilled[N]), \
    .ret_tab_pending    (ret_pending[N]), \
    .ret_tab_beats      (ret_beats[N]), \
    .ret_tab_line       (ret_line[N]), \
    .ret_tab_segment    (ret_segment[N]), \
    .ret_clear_done     (clear_done[N]), \
    .\u_table_0.clk     (), \
    .\u_table_0.ce      (sram_ce[N][0]), \
    .\u_table_0.we      (sram_we[N][0]), \
    .\u_table_0.addr    (sram_addr[N][7:0]), \
    .\u_table_0.wdata   (sram_wdata[N][33:0]), \
    .\u_table_0.rdata   (read_word[N][33:0]), \
    .\u_table_1.clk     (), \
    .\u_table_1.ce      (sram_ce[N][1]), \
    .\u_table_1.we      (sram_we[N][1]), \
    .\u_table_1.addr    (sram_addr[N][15:8]), \
    .\u_table_1.wdata   (sram_wdata[N][67:34]), \
    .\u_table_1.rdata   (read_word[N][67:34]), \
    .op_valid           (op_valid[N]), \
    .op_create          (op_create[N]), \
    .op_tag             (op_tag[N]), \
    .op_index           (op_index[N]), \
    .op_count           (op_count[N]), \
    .op_beats           (op_beats[N]), \
    .op_line            (op_line[N]), \
    .op_segment         (op_segment[N]), \
    .op_spilled         (op_spilled[N]), \
    .op_pending         (op_pending[N]), \
    .write_enable       (write_enable[N]), \
    .write_address      (write_address[N]), \
    .write_sram         (write_sram[N]), \
    .write_entry        (write_entry[N]), \
    .last_valid         (last_valid[N]) \
  );

  `TABLE_COPY(pcr_bank_table, 0)
  `TABLE_COPY(pcr_bank_table_other, 1)

  // Both copies start from one free state, with rst_n free after it. A start
  // in reset alone would leave the base case inside the 256-cycle table clear.
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  `define TABLE_STATE(N) \
  {ret_valid[N], ret_create[N], ret_tag[N], ret_index[N], ret_error[N], ret_freed[N], \
   ret_spilled[N], ret_pending[N], ret_beats[N], ret_line[N], ret_segment[N], clear_done[N], \
   read_word[N], op_valid[N], op_create[N], op_tag[N], op_index[N], op_count[N], op_beats[N], \
   op_line[N], op_segment[N], op_spilled[N], op_pending[N], write_enable[N], write_address[N], \
   write_sram[N], write_entry[N], last_valid[N]}

  always @(*) begin
    if (!started) begin
      assume (`TABLE_STATE(0) == `TABLE_STATE(1));
    end
  end

  // ==========================================================================
  // Table SRAMs
  // ==========================================================================

  // Read data is registered on a read and holds otherwise. A read in the
  // cycle of a write returns the old word.
  reg [33:0] memory_0 [0:255];
  reg [33:0] memory_1 [0:255];

  always @(posedge clk) begin
    if (sram_ce[0][0] && sram_we[0][0]) begin
      memory_0[sram_addr[0][7:0]] <= sram_wdata[0][33:0];
    end
    if (sram_ce[0][1] && sram_we[0][1]) begin
      memory_1[sram_addr[0][15:8]] <= sram_wdata[0][67:34];
    end
  end

  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : g_read
      always @(posedge clk) begin
        if (sram_ce[c][0]) begin
          read_word[c][33:0] <= memory_0[sram_addr[c][7:0]];
        end
        if (sram_ce[c][1]) begin
          read_word[c][67:34] <= memory_1[sram_addr[c][15:8]];
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Properties
  // ==========================================================================

  always @(*) begin
    // Ports
    assert (ret_valid[0] == ret_valid[1]);
    assert (clear_done[0] == clear_done[1]);
    assert (ret_create[0] == ret_create[1]);
    assert (ret_tag[0] == ret_tag[1]);
    assert (ret_index[0] == ret_index[1]);
    if (ret_valid[0]) begin
      assert (ret_error[0] == ret_error[1]);
      assert (ret_freed[0] == ret_freed[1]);
      assert (ret_spilled[0] == ret_spilled[1]);
      assert (ret_pending[0] == ret_pending[1]);
      assert (ret_beats[0] == ret_beats[1]);
      assert (ret_line[0] == ret_line[1]);
      assert (ret_segment[0] == ret_segment[1]);
    end

    // Writes, as far as an SRAM takes them
    assert ((sram_ce[0] & sram_we[0]) == (sram_ce[1] & sram_we[1]));
    if (sram_ce[0][0] && sram_we[0][0]) begin
      assert (sram_addr[0][7:0] == sram_addr[1][7:0]);
      assert (sram_wdata[0][33:0] == sram_wdata[1][33:0]);
    end
    if (sram_ce[0][1] && sram_we[0][1]) begin
      assert (sram_addr[0][15:8] == sram_addr[1][15:8]);
      assert (sram_wdata[0][67:34] == sram_wdata[1][67:34]);
    end

    // Pipeline state
    assert (op_valid[0] == op_valid[1]);
    assert (op_create[0] == op_create[1]);
    assert (op_tag[0] == op_tag[1]);
    assert (op_index[0] == op_index[1]);
    assert (op_count[0] == op_count[1]);
    assert (op_beats[0] == op_beats[1]);
    assert (op_line[0] == op_line[1]);
    assert (op_segment[0] == op_segment[1]);
    assert (op_spilled[0] == op_spilled[1]);
    assert (op_pending[0] == op_pending[1]);
    assert (write_enable[0] == write_enable[1]);
    assert (write_address[0] == write_address[1]);
    assert (write_sram[0] == write_sram[1]);
    assert (last_valid[0] == last_valid[1]);
    if (op_valid[0]) begin
      if (op_index[0][0]) begin
        assert (read_word[0][67:34] == read_word[1][67:34]);
      end else begin
        assert (read_word[0][33:0] == read_word[1][33:0]);
      end
    end
    if (last_valid[0] || write_enable[0] != 2'b00) begin
      assert (write_entry[0] == write_entry[1]);
    end
  end

endmodule
