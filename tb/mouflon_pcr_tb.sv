// ============================================================================
// mouflon_pcr_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module mouflon_pcr_tb;

  import pcr_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_RING_BASE     = 12'h008;
  localparam logic [11:0] REG_SEG_SHIFT     = 12'h00C;
  localparam logic [11:0] REG_SPILL_BASE_LO = 12'h010;
  localparam logic [11:0] REG_SPILL_BASE_HI = 12'h014;
  localparam logic [11:0] REG_RING_RECORDS  = 12'h020;
  localparam logic [11:0] REG_SPILL_RECORDS = 12'h024;
  localparam logic [11:0] REG_ZERO_DROPS    = 12'h028;
  localparam logic [11:0] REG_WRITER_ERRORS = 12'h02C;
  localparam logic [11:0] REG_FETCHES       = 12'h030;
  localparam logic [11:0] REG_FETCH_ERRORS  = 12'h034;
  localparam logic [11:0] REG_AXI_ERRORS    = 12'h038;
  localparam logic [11:0] REG_FREES         = 12'h03C;

  localparam int SEQS        = 1 << 16;
  localparam int PATCHES     = 2048;
  localparam int CLEAR_CYCLES = 256;
  localparam int LATENCY     = 7;
  localparam int R_REFUSE_LIMIT = 40;
  localparam int R_REFUSE_HELD  = 24;
  localparam real SPILL_FLOOR   = 0.99;
  localparam real SHARE_FLOOR   = 0.4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  period_ns = 0.8888;
  logic clk       = 1'b0;
  logic hclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic hresetn   = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;
  always #0.938 hclk = ~hclk;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic [1:0]   hull_valid = 2'b00;
  wire  [1:0]   hull_ready;
  logic [255:0] hull_data [2];
  logic [1:0]   hull_last = 2'b00;
  wire          hull_free_valid;
  logic         hull_free_ready = 1'b0;
  wire  [10:0]  hull_free_patch;

  logic [1:0]   req_valid = 2'b00;
  wire  [1:0]   req_ready;
  logic [10:0]  req_patch [2];
  wire  [1:0]   rsp_valid;
  logic [1:0]   rsp_ready = 2'b00;
  wire  [255:0] rsp_data [2];
  wire  [1:0]   rsp_last;
  wire  [1:0]   rsp_error;

  wire          axi_awvalid;
  wire          axi_awready;
  wire          axi_awid;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_wvalid;
  wire          axi_wready;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_bvalid;
  wire          axi_bready;
  wire          axi_bid;
  wire  [1:0]   axi_bresp;
  wire          axi_arvalid;
  wire          axi_arready;
  wire          axi_arid;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_rvalid;
  wire          axi_rready;
  wire          axi_rid;
  wire  [255:0] axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rlast;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = 12'h000;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'b010;
  logic [31:0]  ahb_hwdata = 32'h0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire  [19:0]  scan_out;

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  initial begin
    hull_data[0] = '0;
    hull_data[1] = '0;
    req_patch[0] = '0;
    req_patch[1] = '0;
  end

  mouflon_pcr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out),
    .hull0_valid     (hull_valid[0]),
    .hull0_ready     (hull_ready[0]),
    .hull0_data      (hull_data[0]),
    .hull0_last      (hull_last[0]),
    .hull1_valid     (hull_valid[1]),
    .hull1_ready     (hull_ready[1]),
    .hull1_data      (hull_data[1]),
    .hull1_last      (hull_last[1]),
    .hull_free_valid (hull_free_valid),
    .hull_free_ready (hull_free_ready),
    .hull_free_patch (hull_free_patch),
    .tile0_req_valid (req_valid[0]),
    .tile0_req_ready (req_ready[0]),
    .tile0_req_patch (req_patch[0]),
    .tile0_rsp_valid (rsp_valid[0]),
    .tile0_rsp_ready (rsp_ready[0]),
    .tile0_rsp_data  (rsp_data[0]),
    .tile0_rsp_last  (rsp_last[0]),
    .tile0_rsp_error (rsp_error[0]),
    .tile1_req_valid (req_valid[1]),
    .tile1_req_ready (req_ready[1]),
    .tile1_req_patch (req_patch[1]),
    .tile1_rsp_valid (rsp_valid[1]),
    .tile1_rsp_ready (rsp_ready[1]),
    .tile1_rsp_data  (rsp_data[1]),
    .tile1_rsp_last  (rsp_last[1]),
    .tile1_rsp_error (rsp_error[1]),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  pcr_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  string       test_name = "sustained";
  int          seed = 1;
  int unsigned cycle = 0;
  int unsigned watchdog_limit = 200000;
  int          errors = 0;
  bit          flush = 1'b1;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  bit abort = 1'b0;

  // The run ends at the next clock edge once enough has gone wrong
  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors >= 100) begin
      abort = 1'b1;
    end
  endtask

  // ==========================================================================
  // Knobs
  // ==========================================================================
  bit          gen_writes      = 1'b0;
  bit [1:0]    gen_writers     = 2'b11;
  bit          gen_reads       = 1'b0;
  int          gen_beats_min   = 1;
  int          gen_beats_max   = 4;
  int          gen_count_min   = 1;
  int          gen_count_max   = 1;
  int          gen_assign      = ASSIGN_SHARED;
  int          count0_pct      = 0;
  int          live_error_pct  = 0;
  int          live_zero_pct   = 0;
  int          last_error_pct  = 0;
  int          error_fetch_pct = 0;
  int          wr_idle_pct     = 0;
  int          req_idle_pct    = 0;
  int          rsp_ready_pct [2] = '{100, 100};
  int unsigned rsp_stall_until [2] = '{0, 0};
  int unsigned rsp_stall_at [2] = '{0, 0};
  int unsigned req_after [2] = '{0, 0};
  int          rsp_stall_every = 0;
  int          rsp_gap [2]     = '{0, 0};
  int          free_ready_pct  = 100;
  int          max_live        = 64;
  int          throttle_lines  = 0;
  bit          pool_lifo       = 1'b0;
  bit          track           = 1'b0;
  bit          free_deadline_on = 1'b0;
  int          free_deadline_cycles = 64;
  int          watch_cycles    = 30;
  bit          w_stream_check  = 1'b0;
  bit          first_log_on    = 1'b0;
  int          header_pause [2] = '{0, 0};
  int          pause_left [2]   = '{0, 0};
  bit          closed_to_new   = 1'b0;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  // per record, by sequence number
  logic [10:0] seq_patch   [SEQS];
  logic [1:0]  seq_beats   [SEQS];
  logic [7:0]  seq_count   [SEQS];
  bit          seq_spilled [SEQS];
  bit          seq_wdone   [SEQS];
  int unsigned seq_done    [SEQS];
  int unsigned seq_bdone   [SEQS];
  int          seq_rdone   [SEQS];
  int          seq_place   [SEQS];
  int          seq_segment [SEQS];
  int          seq_line    [SEQS];
  int unsigned seq_header  [SEQS];
  bit          seq_freed   [SEQS];
  bit          seq_onchip_inflight [SEQS];

  // per patch
  int          pstate     [PATCHES];
  logic [19:0] cur_seq    [PATCHES];
  int          fetch_acc  [PATCHES];
  int          budget     [PATCHES];
  int unsigned last_fetch [PATCHES];
  int          probes     [PATCHES];
  int          lock_count [PATCHES];
  bit          reserved   [PATCHES];
  bit          in_pool    [PATCHES];
  int          free_reports [PATCHES];
  int          hold_reader  [PATCHES];
  int unsigned hold_beats   [PATCHES];

  int          pool [$];
  int          fl_shared [$];
  int          fl_reader [2][$];
  int          alternate_next = 0;
  int unsigned next_seq = 1;

  record_t     wr_q  [2][$];
  int          wr_beat [2] = '{0, 0};
  int          hold_left [2] = '{0, 0};
  fetch_t      req_q [2][$];
  fetch_t      exp_q [2][$];
  int          rsp_beat [2] = '{0, 0};
  int unsigned rsp_first [2] = '{0, 0};
  int          unlock_patch [$];
  int unsigned unlock_cycle [$];
  int          watch_patch [$];
  logic [19:0] watch_seq [$];
  int unsigned watch_cycle [$];
  int unsigned accepted_requests [2] = '{0, 0};
  int          deadline_patch [$];
  logic [19:0] deadline_seq [$];
  int unsigned deadline_cycle [$];

  // AXI tracking
  burst_t      aw_wq [$];
  int          w_beat = 0;
  logic [255:0] w_early [$];
  logic [31:0] w_early_strb [$];
  bit          w_early_last [$];
  logic [19:0] b_q [$];
  burst_t      ar_q [2][$];
  int          ar_beat [2] = '{0, 0};
  rbeat_t      rbeat_q [2][$];
  int unsigned w_last_cycle = 0;
  int          w_burst_beat = 0;
  int          aw_shakes    = 0;
  int          w_bursts     = 0;
  int          r_refused    = 0;

  // first and last beat of each fetch, while logging is on
  typedef struct {
    int          patch;
    int unsigned accepted;
    int unsigned first;
    int unsigned final_beat;
  } first_t;
  first_t      first_log [2][$];

  // expected status counters
  int unsigned exp_fetches       = 0;
  int unsigned exp_fetch_errors  = 0;
  int unsigned exp_zero_drops    = 0;
  int unsigned exp_writer_errors = 0;
  int unsigned exp_axi_errors    = 0;
  int unsigned exp_frees         = 0;
  int unsigned nonzero_records   = 0;
  int unsigned live_errors       = 0;
  int unsigned spill_bursts      = 0;
  int          strays_due        = 0;

  // bookkeeping for generation and draining
  int          live_records    = 0;
  int          queued_records  = 0;
  int          queued_lines    = 0;
  int          pending_reports = 0;
  int          onchip_inflight = 0;
  int          probes_out      = 0;

  // throughput and latency
  int unsigned hull_beats [2] = '{0, 0};
  int unsigned hull_waits [2] = '{0, 0};
  int unsigned rsp_beats [2]  = '{0, 0};
  int unsigned r_beats        = 0;
  int unsigned w_beats        = 0;
  int unsigned free_count     = 0;
  int          latency_max    = -1;
  int          latency_min    = 1000000;
  int          latency_count  = 0;

  // latency range by role (0 line bank, 1 table bank), bank and reader
  int          bank_latency_min [2][4][2];
  int          bank_latency_max [2][4][2];

  // reset observation
  int          quiet_mode      = 0;
  int unsigned release_cycle   = 0;
  int unsigned first_ready [4] = '{0, 0, 0, 0};
  int unsigned first_take [4] = '{0, 0, 0, 0};
  bit          expect_closed   = 1'b0;
  bit          core_up         = 1'b0;

  // working configuration as the bench expects it
  int          cfg_seg_shift  = 5;
  int          cfg_ring_base  = 0;
  logic [21:0] cfg_spill_base = 22'd0;

  // allocator model
  int          am_lines     = 2048;
  int          am_seg_lines = 32;
  int          am_shift     = 5;
  int          am_tail      = 0;
  int          am_head      = 0;
  int          am_head_lap  = 0;
  int          am_count [64];

  // ==========================================================================
  // Allocator model
  // ==========================================================================
  function automatic int am_used();
    int head_line;
    head_line = am_head_lap * am_lines + am_head * am_seg_lines;
    return (am_tail - head_line + 2 * am_lines) % (2 * am_lines);
  endfunction

  task automatic am_reset(input int shift);
    am_shift     = shift;
    am_lines     = 64 << shift;
    am_seg_lines = 1 << shift;
    am_tail      = 0;
    am_head      = 0;
    am_head_lap  = 0;
    for (int i = 0; i < 64; i++) begin
      am_count[i] = 0;
    end
  endtask

  task automatic am_settle();
    while (am_count[am_head] == 0 && am_used() >= am_seg_lines) begin
      am_head++;
      if (am_head == 64) begin
        am_head     = 0;
        am_head_lap = 1 - am_head_lap;
      end
    end
  endtask

  function automatic bit am_fits(input int beats);
    return beats <= am_lines - am_used();
  endfunction

  task automatic am_take(input int beats, output int segment, output int line);
    line    = (cfg_ring_base + am_tail % am_lines) % 2048;
    segment = (am_tail % am_lines) >> am_shift;
    am_count[segment]++;
    am_tail = (am_tail + beats) % (2 * am_lines);
    am_settle();
  endtask

  task automatic am_release(input int segment);
    am_count[segment]--;
    if (am_count[segment] < 0) begin
      fail($sformatf("bench allocator model: segment %0d below zero", segment));
    end
    am_settle();
  endtask

  // ==========================================================================
  // Scoreboard reset
  // ==========================================================================
  task automatic clear_scoreboard();
    for (int s = 0; s < SEQS; s++) begin
      seq_patch[s]   = '0;
      seq_beats[s]   = '0;
      seq_count[s]   = '0;
      seq_spilled[s] = 1'b0;
      seq_wdone[s]   = 1'b0;
      seq_done[s]    = 0;
      seq_bdone[s]   = 0;
      seq_rdone[s]   = 0;
      seq_place[s]   = PLACE_UNKNOWN;
      seq_segment[s] = 0;
      seq_line[s]    = 0;
      seq_header[s]  = 0;
      seq_freed[s]   = 1'b0;
      seq_onchip_inflight[s] = 1'b0;
    end
    pool.delete();
    for (int p = 0; p < PATCHES; p++) begin
      pstate[p]     = PATCH_FREE;
      cur_seq[p]    = '0;
      fetch_acc[p]  = 0;
      budget[p]     = 0;
      last_fetch[p] = 0;
      probes[p]     = 0;
      lock_count[p] = 0;
      reserved[p]   = 1'b0;
      free_reports[p] = 0;
      hold_reader[p]  = -1;
      hold_beats[p]   = 0;
      in_pool[p]    = 1'b1;
      pool.push_back(p);
    end
    command_q.delete();
    fl_shared.delete();
    fl_reader[0].delete();
    fl_reader[1].delete();
    for (int i = 0; i < 2; i++) begin
      wr_q[i].delete();
      req_q[i].delete();
      exp_q[i].delete();
      ar_q[i].delete();
      rbeat_q[i].delete();
      wr_beat[i]   = 0;
      hold_left[i] = 0;
      pause_left[i] = 0;
      header_pause[i] = 0;
      rsp_beat[i]  = 0;
      ar_beat[i]   = 0;
    end
    unlock_patch.delete();
    unlock_cycle.delete();
    watch_patch.delete();
    watch_seq.delete();
    watch_cycle.delete();
    accepted_requests[0] = 0;
    accepted_requests[1] = 0;
    deadline_patch.delete();
    deadline_seq.delete();
    deadline_cycle.delete();
    aw_wq.delete();
    w_early.delete();
    w_early_strb.delete();
    w_early_last.delete();
    b_q.delete();
    w_beat            = 0;
    w_burst_beat      = 0;
    aw_shakes         = 0;
    w_bursts          = 0;
    r_refused         = 0;
    first_log[0].delete();
    first_log[1].delete();
    exp_fetches       = 0;
    exp_fetch_errors  = 0;
    exp_zero_drops    = 0;
    exp_writer_errors = 0;
    exp_axi_errors    = 0;
    exp_frees         = 0;
    nonzero_records   = 0;
    live_errors       = 0;
    spill_bursts      = 0;
    strays_due        = 0;
    live_records      = 0;
    queued_records    = 0;
    queued_lines      = 0;
    pending_reports   = 0;
    onchip_inflight   = 0;
    probes_out        = 0;
    alternate_next    = 0;
    for (int i = 0; i < 4; i++) first_take[i] = 0;
    cfg_seg_shift     = 5;
    cfg_ring_base     = 0;
    cfg_spill_base    = 22'd0;
    am_reset(5);
  endtask

  // ==========================================================================
  // Records and fetches
  // ==========================================================================
  function automatic record_t make_record(input int patch, input int beats, input int count);
    record_t record;
    record            = '0;
    record.patch      = 11'(patch);
    record.beats      = 2'(beats - 1);
    record.count      = 8'(count);
    record.assign_to  = 3'(ASSIGN_NONE);
    record.last_mode  = 2'(LAST_RIGHT);
    return record;
  endfunction

  task automatic pool_remove(input int patch);
    if (!in_pool[patch]) begin
      return;
    end
    foreach (pool[i]) begin
      if (pool[i] == patch) begin
        pool.delete(i);
        break;
      end
    end
    in_pool[patch] = 1'b0;
  endtask

  task automatic pool_return(input int patch);
    if (!in_pool[patch]) begin
      pool.push_back(patch);
      in_pool[patch] = 1'b1;
    end
  endtask

  function automatic int pool_take();
    int index;
    if (pool.size() == 0) begin
      return -1;
    end
    index = 0;
    if (pool_lifo) begin
      index = ($urandom_range(0, 1) == 0) ? pool.size() - 1 : $urandom_range(0, pool.size() - 1);
    end
    begin
      int patch;
      patch = pool[index];
      pool.delete(index);
      in_pool[patch] = 1'b0;
      return patch;
    end
  endfunction

  // Give a record its sequence number and put it behind writer w
  task automatic do_queue_record(input int w, input record_t record);
    logic [19:0] seq;
    int          patch;
    seq = 20'(next_seq);
    next_seq++;
    if (next_seq >= SEQS) begin
      fail("bench: sequence numbers exhausted");
    end
    record.seq = seq;
    patch = int'(record.patch);
    seq_patch[seq] = record.patch;
    seq_beats[seq] = record.beats;
    seq_count[seq] = record.count;
    if (record.live_error) begin
      lock_count[patch]++;
    end else if (record.after_free) begin
      reserved[patch] = 1'b1;
    end else begin
      if (pstate[patch] != PATCH_FREE) begin
        fail($sformatf("bench: patch %0d queued while not free (state %0d)", patch, pstate[patch]));
      end
      pool_remove(patch);
      pstate[patch] = PATCH_QUEUED;
    end
    queued_records++;
    queued_lines += int'(record.beats) + 1;
    wr_q[w].push_back(record);
  endtask


  // The expected answer follows from the patch's state at this point
  task automatic do_fetch(input int r, input int patch, input bit measure = 1'b0);
    fetch_t request;
    request         = '0;
    request.patch   = 11'(patch);
    request.measure = measure;
    if (pstate[patch] == PATCH_LIVE && budget[patch] > 0) begin
      budget[patch]--;
      request.seq   = cur_seq[patch];
      request.beats = seq_beats[cur_seq[patch]];
    end else if (pstate[patch] == PATCH_FREE || pstate[patch] == PATCH_PROBED) begin
      pool_remove(patch);
      pstate[patch] = PATCH_PROBED;
      probes[patch]++;
      probes_out++;
      request.error = 1'b1;
    end else begin
      fail($sformatf("bench: fetch of patch %0d in state %0d has no defined answer", patch, pstate[patch]));
      return;
    end
    req_q[r].push_back(request);
  endtask

  // ==========================================================================
  // Test commands
  // ==========================================================================
  // Sequences queue their records and fetches here. The clock-edge process
  // carries them out ahead of the drivers.
  command_t command_q [$];

  task automatic queue_record(input int w, input record_t record);
    command_t command;
    command        = '0;
    command.fetch  = 1'b0;
    command.port   = 1'(w);
    command.record = record;
    command_q.push_back(command);
  endtask

  task automatic write_record(input int w, input int patch, input int beats, input int count);
    queue_record(w, make_record(patch, beats, count));
  endtask

  task automatic fetch(input int r, input int patch, input bit measure = 1'b0);
    command_t command;
    command              = '0;
    command.fetch        = 1'b1;
    command.port         = 1'(r);
    command.measure      = measure;
    command.record.patch = 11'(patch);
    command_q.push_back(command);
  endtask

  task automatic run_commands();
    while (command_q.size() != 0) begin
      command_t command;
      command = command_q.pop_front();
      if (command.fetch) begin
        do_fetch(int'(command.port), int'(command.record.patch), command.measure);
      end else begin
        do_queue_record(int'(command.port), command.record);
      end
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  task automatic on_free(input int patch);
    logic [19:0] seq;
    free_count++;
    exp_frees++;
    free_reports[patch]++;
    seq = cur_seq[patch];
    case (pstate[patch])
      PATCH_ZERO_DONE: begin
        pending_reports--;
      end
      PATCH_LIVE: begin
        if (fetch_acc[patch] != int'(seq_count[seq])) begin
          fail($sformatf("hull_free reports patch %0d after %0d of its %0d fetches", patch, fetch_acc[patch],
                         seq_count[seq]));
        end else if (cycle - last_fetch[patch] < 3) begin
          fail($sformatf("hull_free reports patch %0d %0d cycles after its last fetch was accepted", patch,
                         cycle - last_fetch[patch]));
        end
        if (seq_spilled[seq] && seq_rdone[seq] != int'(seq_count[seq])) begin
          fail($sformatf("hull_free reports spilled patch %0d after %0d of its %0d refill bursts ended", patch,
                         seq_rdone[seq], seq_count[seq]));
        end
        if (hold_reader[patch] >= 0 && rsp_beats[hold_reader[patch]] < hold_beats[patch]) begin
          fail($sformatf("hull_free reports patch %0d at tile%0d beat %0d, before beat %0d that its ring read needs",
                         patch, hold_reader[patch], rsp_beats[hold_reader[patch]], hold_beats[patch]));
        end
        hold_reader[patch] = -1;
        if (seq_onchip_inflight[seq]) begin
          seq_onchip_inflight[seq] = 1'b0;
          onchip_inflight--;
        end
        if (track && seq_place[seq] == PLACE_RING) begin
          am_release(seq_segment[seq]);
        end
        pending_reports--;
        live_records--;
      end
      PATCH_ZERO: begin
        fail($sformatf("hull_free reports count-0 patch %0d before its last beat", patch));
      end
      default: begin
        fail($sformatf("hull_free reports patch %0d, which is not awaiting a report (state %0d)", patch,
                       pstate[patch]));
        return;
      end
    endcase
    seq_freed[seq] = 1'b1;
    pstate[patch]  = PATCH_FREE;
    if (!reserved[patch]) begin
      pool_return(patch);
    end
  endtask

  task automatic assign_fetches(input record_t record);
    int patch;
    patch = int'(record.patch);
    for (int i = 0; i < int'(record.count); i++) begin
      case (int'(record.assign_to))
        ASSIGN_SHARED:    fl_shared.push_back(patch);
        ASSIGN_ALTERNATE: fl_reader[alternate_next].push_back(patch);
        ASSIGN_SPLIT:     fl_reader[i % 2].push_back(patch);
        ASSIGN_READER0:   fl_reader[0].push_back(patch);
        ASSIGN_READER1:   fl_reader[1].push_back(patch);
        default: ;
      endcase
    end
    if (int'(record.assign_to) == ASSIGN_ALTERNATE) begin
      alternate_next = 1 - alternate_next;
    end
  endtask

  task automatic on_header(input int w, input record_t record);
    int patch;
    int beats;
    int segment;
    int line;
    patch = int'(record.patch);
    beats = int'(record.beats) + 1;
    seq_header[record.seq] = cycle;
    if (first_take[w] == 0) first_take[w] = cycle;
    queued_records--;
    queued_lines -= beats;
    if (record.live_error) begin
      if (pstate[patch] != PATCH_LIVE || budget[patch] == 0) begin
        fail($sformatf("bench: live-ID record for patch %0d, which is not surely live", patch));
      end
      exp_writer_errors++;
      live_errors++;
      if (track) begin
        if (am_fits(beats)) begin
          am_take(beats, segment, line);
          am_count[segment]--;
          am_settle();
        end else if (onchip_inflight != 0) begin
          fail("bench: placement of a live-ID record cannot be predicted");
        end
      end
      return;
    end
    if (!(pstate[patch] == PATCH_QUEUED || (record.after_free && pstate[patch] == PATCH_FREE))) begin
      fail($sformatf("bench: header of patch %0d in state %0d", patch, pstate[patch]));
    end
    reserved[patch]  = 1'b0;
    cur_seq[patch]   = record.seq;
    fetch_acc[patch] = 0;
    if (record.count == 8'd0) begin
      pstate[patch] = PATCH_ZERO;
      exp_zero_drops++;
      return;
    end
    pstate[patch] = PATCH_LIVE;
    budget[patch] = int'(record.count);
    nonzero_records++;
    live_records++;
    assign_fetches(record);
    if (track) begin
      if (am_fits(beats)) begin
        am_take(beats, segment, line);
        seq_place[record.seq]   = PLACE_RING;
        seq_segment[record.seq] = segment;
        seq_line[record.seq]    = line;
      end else if (onchip_inflight == 0) begin
        seq_place[record.seq] = PLACE_SPILL;
      end else begin
        fail($sformatf("bench: placement of patch %0d cannot be predicted (%0d frees in flight)", patch,
                       onchip_inflight));
      end
    end
  endtask

  task automatic on_record_done(input int w, input record_t record);
    int patch;
    patch = int'(record.patch);
    seq_wdone[record.seq] = 1'b1;
    seq_done[record.seq]  = cycle;
    if (record.last_mode != 2'(LAST_RIGHT)) begin
      exp_writer_errors++;
    end
    if (record.live_error) begin
      unlock_patch.push_back(patch);
      unlock_cycle.push_back(cycle + 16);
      return;
    end
    if (pstate[patch] == PATCH_ZERO) begin
      pstate[patch] = PATCH_ZERO_DONE;
      pending_reports++;
    end
  endtask

  task automatic monitor_hull(input int w);
    record_t record;
    int      beat;
    if (hull_valid[w] && !hull_ready[w]) begin
      hull_waits[w]++;
    end
    if (!(hull_valid[w] && hull_ready[w])) begin
      return;
    end
    hull_beats[w]++;
    if (wr_q[w].size() == 0) begin
      fail($sformatf("bench: hull%0d beat accepted with no record", w));
      return;
    end
    record = wr_q[w][0];
    beat   = wr_beat[w];
    if (beat == 0) begin
      if (closed_to_new) begin
        fail($sformatf("hull%0d header of patch %0d accepted while ENABLE is 0", w, record.patch));
      end
      on_header(w, record);
      pause_left[w]   = header_pause[w];
      header_pause[w] = 0;
    end
    if (beat + 1 == int'(record.beats)) begin
      hold_left[w] = int'(record.hold);
    end
    if (beat == int'(record.beats)) begin
      on_record_done(w, record);
      void'(wr_q[w].pop_front());
      wr_beat[w] = 0;
    end else begin
      wr_beat[w] = beat + 1;
    end
  endtask

  task automatic monitor_request(input int r);
    fetch_t request;
    int     patch;
    if (!(req_valid[r] && req_ready[r])) begin
      return;
    end
    if (req_q[r].size() == 0) begin
      fail($sformatf("bench: tile%0d request accepted with none queued", r));
      return;
    end
    request = req_q[r].pop_front();
    request.accepted = cycle;
    if (closed_to_new) begin
      fail($sformatf("tile%0d request for patch %0d accepted while ENABLE is 0", r, request.patch));
    end
    accepted_requests[r]++;
    patch = int'(request.patch);
    exp_fetches++;
    if (first_take[2 + r] == 0) first_take[2 + r] = cycle;
    if (request.error) begin
      exp_fetch_errors++;
    end else begin
      if (pstate[patch] != PATCH_LIVE || cur_seq[patch] != request.seq) begin
        fail($sformatf("bench: tile%0d fetch of patch %0d no longer matches its record", r, patch));
      end
      fetch_acc[patch]++;
      last_fetch[patch] = cycle;
      if (fetch_acc[patch] == int'(seq_count[request.seq])) begin
        pending_reports++;
        if (seq_place[request.seq] != PLACE_SPILL && !seq_spilled[request.seq]) begin
          seq_onchip_inflight[request.seq] = 1'b1;
          onchip_inflight++;
        end
      end
    end
    exp_q[r].push_back(request);
  endtask

  // ==========================================================================
  // Ring read latency of each bank
  // ==========================================================================
  task automatic clear_bank_latency();
    for (int role = 0; role < 2; role++) begin
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 2; r++) begin
          bank_latency_min[role][b][r] = 1000000;
          bank_latency_max[role][b][r] = -1;
        end
      end
    end
  endtask

  task automatic note_bank_latency(input int role, input int b, input int r, input int latency);
    if (latency < bank_latency_min[role][b][r]) bank_latency_min[role][b][r] = latency;
    if (latency > bank_latency_max[role][b][r]) bank_latency_max[role][b][r] = latency;
  endtask

  function automatic string bank_latency_text(input int role, input int b, input int r);
    if (bank_latency_max[role][b][r] < 0) begin
      return "none";
    end else if (bank_latency_min[role][b][r] != bank_latency_max[role][b][r]) begin
      return $sformatf("%0d-%0d", bank_latency_min[role][b][r], bank_latency_max[role][b][r]);
    end
    return $sformatf("%0d", bank_latency_max[role][b][r]);
  endfunction

  // One line per bank, for each reader with the bank holding the line and
  // with the bank holding the table entry. Every figure must be the same.
  task automatic report_bank_latency();
    string instance_name [4] = '{"u_bank_nw", "u_bank_ne", "u_bank_sw", "u_bank_se"};
    int    reference;
    reference = bank_latency_max[0][0][0];
    for (int b = 0; b < 4; b++) begin
      $display("LATENCY bank %0d (%s) tile0 %s tile1 %s as line bank, tile0 %s tile1 %s as table bank", b,
               instance_name[b], bank_latency_text(0, b, 0), bank_latency_text(0, b, 1), bank_latency_text(1, b, 0),
               bank_latency_text(1, b, 1));
      for (int role = 0; role < 2; role++) begin
        for (int r = 0; r < 2; r++) begin
          if (bank_latency_max[role][b][r] < 0) begin
            fail($sformatf("bench: no latency sample of tile%0d with bank %0d as %s bank", r, b,
                           role == 0 ? "line" : "table"));
          end else if (bank_latency_min[role][b][r] != reference || bank_latency_max[role][b][r] != reference) begin
            fail($sformatf("ring read latency of tile%0d with bank %0d as %s bank is %s cycles, bank 0 gives tile0 %0d",
                           r, b, role == 0 ? "line" : "table", bank_latency_text(role, b, r), reference));
          end
        end
      end
    end
  endtask

  task automatic monitor_response(input int r);
    fetch_t       request;
    logic [255:0] expected;
    logic [19:0]  seq;
    bit           expect_error;
    int           beat;
    if (!(rsp_valid[r] && rsp_ready[r])) begin
      return;
    end
    rsp_beats[r]++;
    if (exp_q[r].size() == 0) begin
      fail($sformatf("tile%0d response beat with no fetch outstanding", r));
      return;
    end
    request = exp_q[r][0];
    beat    = rsp_beat[r];
    seq     = request.seq;
    if (beat == 0) begin
      rsp_first[r] = cycle;
      if (first_log_on) begin
        first_t entry;
        entry.patch      = int'(request.patch);
        entry.accepted   = request.accepted;
        entry.first      = cycle;
        entry.final_beat = cycle;
        first_log[r].push_back(entry);
      end
      if (request.measure) begin
        int latency;
        latency = int'(cycle - request.accepted);
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        note_bank_latency(0, seq_line[seq] % 4, r, latency);
        note_bank_latency(1, int'(request.patch) % 4, r, latency);
        $display("NOTE tile%0d patch %0d line bank %0d table bank %0d latency %0d", r, request.patch,
                 seq_line[seq] % 4, request.patch % 4, latency);
        if (latency != LATENCY) begin
          fail($sformatf("tile%0d patch %0d: ring read latency %0d cycles, expected %0d", r, request.patch,
                         latency, LATENCY));
        end
      end
    end else if (first_log_on && first_log[r].size() != 0) begin
      first_log[r][$].final_beat = cycle;
    end
    if (beat != 0 && request.measure && cycle != rsp_first[r] + beat) begin
      fail($sformatf("tile%0d patch %0d: beat %0d not in the cycle after beat %0d", r, request.patch, beat, beat - 1));
    end
    if (request.error) begin
      if (!rsp_error[r] || !rsp_last[r] || rsp_data[r] != '0) begin
        fail($sformatf("tile%0d fetch of invalid patch %0d: error %0d last %0d data %h, expected one zero error beat",
                       r, request.patch, rsp_error[r], rsp_last[r], rsp_data[r][63:0]));
      end
      void'(exp_q[r].pop_front());
      rsp_beat[r] = 0;
      probes[request.patch]--;
      probes_out--;
      if (probes[request.patch] == 0 && pstate[request.patch] == PATCH_PROBED) begin
        pstate[request.patch] = PATCH_FREE;
        pool_return(int'(request.patch));
      end
      return;
    end
    if (beat == 0) begin
      if (!seq_wdone[seq] || seq_done[seq] >= cycle) begin
        fail($sformatf("tile%0d patch %0d delivered before its last beat was written", r, request.patch));
      end
      if (seq_spilled[seq] && (seq_bdone[seq] == 0 || seq_bdone[seq] >= cycle)) begin
        fail($sformatf("tile%0d spilled patch %0d delivered before its write response", r, request.patch));
      end
    end
    expected     = beat_data(request.patch, seq, request.beats, seq_count[seq], 2'(beat));
    expect_error = 1'b0;
    if (beat > int'(request.beats)) begin
      fail($sformatf("tile%0d patch %0d: beat %0d beyond its %0d-beat record", r, request.patch, beat,
                     int'(request.beats) + 1));
    end else begin
      if (seq_spilled[seq]) begin
        if (rbeat_q[r].size() == 0) begin
          fail($sformatf("tile%0d spilled patch %0d beat %0d delivered with no R beat received", r, request.patch,
                         beat));
        end else if (rbeat_q[r][0].seq != seq || int'(rbeat_q[r][0].beat) != beat) begin
          fail($sformatf("tile%0d patch %0d beat %0d: next R beat received is record %0d beat %0d", r,
                         request.patch, beat, rbeat_q[r][0].seq, rbeat_q[r][0].beat));
        end else begin
          rbeat_t rbeat;
          rbeat = rbeat_q[r].pop_front();
          expect_error = rbeat.error;
        end
      end
      if (rsp_error[r] != expect_error) begin
        fail($sformatf("tile%0d patch %0d beat %0d: rsp_error %0d, expected %0d (header accepted at %0d, fetch at %0d)",
                       r, request.patch, beat, rsp_error[r], expect_error, seq_header[seq], request.accepted));
      end
      if (rsp_last[r] != (beat == int'(request.beats))) begin
        fail($sformatf("tile%0d patch %0d beat %0d of %0d: rsp_last %0d", r, request.patch, beat,
                       int'(request.beats) + 1, rsp_last[r]));
      end
      if (!expect_error && !rsp_error[r] && rsp_data[r] != expected) begin
        fail($sformatf("tile%0d patch %0d beat %0d: data mismatch, word0 %h word1 %h, expected %h %h (record %0d%s)",
                       r, request.patch, beat, rsp_data[r][31:0], rsp_data[r][63:32], expected[31:0],
                       expected[63:32], seq, seq_place[seq] == PLACE_RING ?
                       $sformatf(", first line %0d in bank %0d row %0d", seq_line[seq], seq_line[seq] % 4, seq_line[seq] / 4) :
                       ""));
      end
    end

    // The response ends where the design marks it, so one fault does not shift the rest
    if (rsp_last[r] || beat == 3) begin
      void'(exp_q[r].pop_front());
      rsp_beat[r] = 0;
      if (hold_reader[request.patch] == r && !seq_freed[seq] && !seq_spilled[seq]) begin
        watch_free(int'(request.patch), seq);
      end
      if (free_deadline_on && seq_count[seq] == 8'd1 && !seq_freed[seq]) begin
        deadline_patch.push_back(int'(request.patch));
        deadline_seq.push_back(seq);
        deadline_cycle.push_back(cycle + free_deadline_cycles);
      end
    end else begin
      rsp_beat[r] = beat + 1;
    end
  endtask

  task automatic check_axi_address(input string channel, input logic [39:0] address, input logic [7:0] len,
                                   input logic [2:0] size, input logic [1:0] burst, output int patch);
    patch = int'(address[17:7]);
    if (address[6:0] != 7'd0 || address[39:18] != cfg_spill_base) begin
      fail($sformatf("%s address %h is not the slot of a patch in spill region %h", channel, address,
                     {cfg_spill_base, 18'd0}));
    end
    if (size != 3'd5 || burst != 2'd1 || len > 8'd3) begin
      fail($sformatf("%s size %0d burst %0d len %0d", channel, size, burst, len));
    end
  endtask

  task automatic match_write_data();
    while (aw_wq.size() != 0 && w_early.size() != 0) begin
      burst_t       burst;
      logic [255:0] data;
      logic [31:0]  strb;
      bit           last;
      burst = aw_wq[0];
      data  = w_early.pop_front();
      strb  = w_early_strb.pop_front();
      last  = w_early_last.pop_front();
      if (data != beat_data(seq_patch[burst.seq], burst.seq, seq_beats[burst.seq], seq_count[burst.seq], 2'(w_beat))) begin
        fail($sformatf("W beat %0d of spilled patch %0d: data word0 %h word1 %h, expected record %0d", w_beat,
                       seq_patch[burst.seq], data[31:0], data[63:32], burst.seq));
      end
      if (strb != 32'hFFFF_FFFF) begin
        fail($sformatf("WSTRB %h", strb));
      end
      if (last != (w_beat == int'(burst.len))) begin
        fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", last, w_beat, int'(burst.len) + 1));
      end
      if (w_beat == int'(burst.len)) begin
        void'(aw_wq.pop_front());
        w_beat = 0;
        b_q.push_back(burst.seq);
      end else begin
        w_beat++;
      end
    end
  endtask

  task automatic monitor_axi();
    int patch;

    // A burst's first W beat is shown from the cycle after its AW handshake
    if (axi_wvalid && w_burst_beat == 0 && aw_shakes <= w_bursts) begin
      fail($sformatf("first W beat of burst %0d shown before its AW handshake", w_bursts));
    end

    if (axi_awvalid && axi_awready) begin
      logic [19:0] seq;
      burst_t      burst;
      check_axi_address("AW", axi_awaddr, axi_awlen, axi_awsize, axi_awburst, patch);
      if (axi_awid != 1'b0) begin
        fail("AWID is not 0");
      end
      seq = cur_seq[patch];
      if (pstate[patch] != PATCH_LIVE || seq_spilled[seq]) begin
        fail($sformatf("AW for patch %0d, which has no record waiting to spill (state %0d)", patch, pstate[patch]));
      end else if (track && seq_place[seq] == PLACE_RING) begin
        fail($sformatf("patch %0d spilled although the ring had room for it", patch));
      end
      if (axi_awlen != 8'(seq_beats[seq])) begin
        fail($sformatf("AWLEN %0d for a %0d-beat record", axi_awlen, int'(seq_beats[seq]) + 1));
      end
      seq_spilled[seq] = 1'b1;
      if (seq_onchip_inflight[seq]) begin
        seq_onchip_inflight[seq] = 1'b0;
        onchip_inflight--;
      end
      spill_bursts++;
      aw_shakes++;
      burst.seq = seq;
      burst.len = axi_awlen[1:0];
      aw_wq.push_back(burst);
    end
    if (axi_wvalid && axi_wready) begin
      // With WREADY always high and one writer spilling, a burst moves a beat a cycle
      if (w_stream_check && w_burst_beat != 0 && cycle != w_last_cycle + 1) begin
        fail($sformatf("W beat %0d of a burst came %0d cycles after the one before, with nothing contending",
                       w_burst_beat, cycle - w_last_cycle));
      end
      w_last_cycle = cycle;
      w_burst_beat = axi_wlast ? 0 : w_burst_beat + 1;
      w_bursts += int'(axi_wlast);
      w_beats++;
      w_early.push_back(axi_wdata);
      w_early_strb.push_back(axi_wstrb);
      w_early_last.push_back(axi_wlast);
    end
    match_write_data();
    if (axi_bvalid && axi_bready) begin
      if (b_q.size() == 0) begin
        fail("bench: B response with no complete write burst");
      end else begin
        logic [19:0] seq;
        seq = b_q.pop_front();
        seq_bdone[seq] = cycle;
        if (axi_bresp != 2'b00) begin
          exp_axi_errors++;
        end
      end
    end
    if (axi_arvalid && axi_arready) begin
      logic [19:0] seq;
      burst_t      burst;
      check_axi_address("AR", axi_araddr, axi_arlen, axi_arsize, axi_arburst, patch);
      seq = cur_seq[patch];
      if (pstate[patch] != PATCH_LIVE || !seq_spilled[seq]) begin
        fail($sformatf("AR for patch %0d, which is not a live spilled record", patch));
      end else if (seq_bdone[seq] == 0) begin
        fail($sformatf("AR for spilled patch %0d before its write response", patch));
      end
      if (axi_arlen != 8'(seq_beats[seq])) begin
        fail($sformatf("ARLEN %0d for a %0d-beat record", axi_arlen, int'(seq_beats[seq]) + 1));
      end
      burst.seq = seq;
      burst.len = axi_arlen[1:0];
      ar_q[axi_arid].push_back(burst);
    end
    if (axi_rvalid && axi_rready) begin
      rbeat_t rbeat;
      r_beats++;
      if (ar_q[axi_rid].size() == 0) begin
        if (strays_due == 0) begin
          fail("bench: R beat with no read burst");
        end else begin
          strays_due--;
          exp_axi_errors++;
        end
      end else begin
        rbeat.seq   = ar_q[axi_rid][0].seq;
        rbeat.beat  = 2'(ar_beat[axi_rid]);
        rbeat.error = axi_rresp != 2'b00 || axi_rlast != (ar_beat[axi_rid] == int'(ar_q[axi_rid][0].len));
        rbeat_q[axi_rid].push_back(rbeat);
        if (rbeat.error) begin
          exp_axi_errors++;
        end
        if (ar_beat[axi_rid] == int'(ar_q[axi_rid][0].len)) begin
          seq_rdone[rbeat.seq]++;
          if (hold_reader[seq_patch[rbeat.seq]] == int'(axi_rid) && !seq_freed[rbeat.seq]) begin
            watch_free(int'(seq_patch[rbeat.seq]), rbeat.seq);
          end
          void'(ar_q[axi_rid].pop_front());
          ar_beat[axi_rid] = 0;
        end else begin
          ar_beat[axi_rid]++;
        end
      end
    end

    // An R beat waits only behind reads of a backlog or a full half, so a
    // long refusal needs many beats held
    if (axi_rvalid && !axi_rready && core_up) begin
      r_refused++;
    end else begin
      r_refused = 0;
    end
    if (r_refused > R_REFUSE_LIMIT && rbeat_q[0].size() + rbeat_q[1].size() < R_REFUSE_HELD) begin
      fail($sformatf("RREADY low for %0d cycles with an R beat waiting and only %0d beats held for the readers",
                     r_refused, rbeat_q[0].size() + rbeat_q[1].size()));
      r_refused = 0;
    end
  endtask

  // ==========================================================================
  // Port rule checks
  // ==========================================================================
  bit           hold_rsp [2] = '{1'b0, 1'b0};
  logic [257:0] held_rsp [2];
  bit           hold_free = 1'b0;
  logic [10:0]  held_free;
  bit           hold_aw = 1'b0;
  logic [50:0]  held_aw;
  bit           keep_aw = 1'b0;
  logic [47:0]  kept_aw;
  bit           hold_w = 1'b0;
  logic [288:0] held_w;
  bit           hold_ar = 1'b0;
  logic [50:0]  held_ar;

  task automatic check_holds();
    for (int r = 0; r < 2; r++) begin
      if (hold_rsp[r] && (!rsp_valid[r] || held_rsp[r] != {rsp_last[r], rsp_error[r], rsp_data[r]})) begin
        fail($sformatf("tile%0d response changed or dropped before it was accepted", r));
      end
      hold_rsp[r] = rsp_valid[r] && !rsp_ready[r];
      held_rsp[r] = {rsp_last[r], rsp_error[r], rsp_data[r]};
    end
    if (hold_free && (!hull_free_valid || held_free != hull_free_patch)) begin
      fail("hull_free report changed or dropped before it was accepted");
    end
    hold_free = hull_free_valid && !hull_free_ready;
    held_free = hull_free_patch;
    if (hold_aw && (!axi_awvalid || held_aw != {axi_awid, axi_awaddr, axi_awlen, axi_awburst})) begin
      fail("AW changed or dropped before AWREADY");
    end
    hold_aw = axi_awvalid && !axi_awready;
    held_aw = {axi_awid, axi_awaddr, axi_awlen, axi_awburst};

    // The AW register loads only with a new burst, so between bursts it
    // keeps showing the last one
    if (keep_aw && !axi_awvalid && kept_aw != {axi_awaddr, axi_awlen}) begin
      fail($sformatf("AW address or length changed with AWVALID low: addr %h len %0d, was addr %h len %0d",
                     axi_awaddr, axi_awlen, kept_aw[47:8], kept_aw[7:0]));
    end
    keep_aw = rst_n;
    kept_aw = {axi_awaddr, axi_awlen};
    if (hold_w && (!axi_wvalid || held_w != {axi_wlast, axi_wstrb, axi_wdata})) begin
      fail("W changed or dropped before WREADY");
    end
    hold_w = axi_wvalid && !axi_wready;
    held_w = {axi_wlast, axi_wstrb, axi_wdata};
    if (hold_ar && (!axi_arvalid || held_ar != {axi_arid, axi_araddr, axi_arlen, axi_arburst})) begin
      fail($sformatf("AR changed or dropped before ARREADY: id %0d addr %h len %0d, now valid %0d id %0d addr %h len %0d",
                     held_ar[50], held_ar[49:10], held_ar[9:2], axi_arvalid, axi_arid, axi_araddr, axi_arlen));
    end
    hold_ar = axi_arvalid && !axi_arready;
    held_ar = {axi_arid, axi_araddr, axi_arlen, axi_arburst};
    if (core_up && !axi_bready) begin
      fail("BREADY low outside reset");
    end
  endtask

  task automatic clear_holds();
    hold_rsp[0] = 1'b0;
    hold_rsp[1] = 1'b0;
    hold_free   = 1'b0;
    hold_aw     = 1'b0;
    keep_aw     = 1'b0;
    hold_w      = 1'b0;
    hold_ar     = 1'b0;
  endtask

  // In reset and while the tables clear, no port may move anything
  task automatic check_quiet();
    wire_check: begin
      logic [3:0] ready;
      ready = {req_ready, hull_ready};
      if ((quiet_mode == 1 || first_ready[0] == 0 && first_ready[1] == 0 && first_ready[2] == 0 &&
           first_ready[3] == 0) && (rsp_valid != 2'b00 || hull_free_valid || axi_awvalid || axi_wvalid ||
           axi_arvalid)) begin
        fail($sformatf("output valid during reset or table clear: rsp %b free %b aw %b w %b ar %b", rsp_valid,
                       hull_free_valid, axi_awvalid, axi_wvalid, axi_arvalid));
      end
      if (quiet_mode == 1 && ready != 4'd0) begin
        fail($sformatf("ready %b while rst_n is asserted", ready));
      end
      if (quiet_mode == 2) begin
        for (int i = 0; i < 4; i++) begin
          if (ready[i] && first_ready[i] == 0) begin
            first_ready[i] = cycle;
            if (cycle - release_cycle < CLEAR_CYCLES) begin
              fail($sformatf("port %0d ready %0d cycles after rst_n release, before the table clear ends", i,
                             cycle - release_cycle));
            end
          end
        end
        if (first_ready[0] != 0 && first_ready[1] != 0 && first_ready[2] != 0 && first_ready[3] != 0) begin
          quiet_mode = 0;
          core_up    = 1'b1;
        end
      end
    end
  endtask

  // A free that waited for the holder is due soon after the holder's fetch has finished
  task automatic watch_free(input int patch, input logic [19:0] seq);
    watch_patch.push_back(patch);
    watch_seq.push_back(seq);
    watch_cycle.push_back(cycle + watch_cycles);
  endtask

  task automatic check_watches();
    while (watch_cycle.size() != 0) begin
      if (seq_freed[watch_seq[0]]) begin
        void'(watch_patch.pop_front());
        void'(watch_seq.pop_front());
        void'(watch_cycle.pop_front());
      end else if (watch_cycle[0] < cycle) begin
        fail($sformatf("patch %0d not reported on hull_free %0d cycles after the holding reader's fetch finished",
                       watch_patch[0], watch_cycles));
        void'(watch_patch.pop_front());
        void'(watch_seq.pop_front());
        void'(watch_cycle.pop_front());
      end else begin
        break;
      end
    end
  endtask

  task automatic check_deadlines();
    while (unlock_cycle.size() != 0 && unlock_cycle[0] <= cycle) begin
      lock_count[unlock_patch.pop_front()]--;
      void'(unlock_cycle.pop_front());
    end
    while (deadline_cycle.size() != 0) begin
      int          patch;
      logic [19:0] seq;
      patch = deadline_patch[0];
      seq   = deadline_seq[0];
      if (seq_freed[seq]) begin
        void'(deadline_patch.pop_front());
        void'(deadline_seq.pop_front());
        void'(deadline_cycle.pop_front());
      end else if (deadline_cycle[0] < cycle) begin
        fail($sformatf("patch %0d not reported on hull_free %0d cycles after its only fetch was delivered", patch,
                       free_deadline_cycles));
        void'(deadline_patch.pop_front());
        void'(deadline_seq.pop_front());
        void'(deadline_cycle.pop_front());
      end else begin
        break;
      end
    end
  endtask

  // ==========================================================================
  // Generators
  // ==========================================================================
  function automatic int random_count();
    if (count0_pct != 0 && $urandom_range(0, 99) < count0_pct) begin
      return 0;
    end
    return $urandom_range(gen_count_min, gen_count_max);
  endfunction

  task automatic generate_writes();
    for (int w = 0; w < 2; w++) begin
      record_t record;
      int      patch;
      int      beats;
      if (!gen_writes || !gen_writers[w] || wr_q[w].size() >= 2) continue;
      if (live_records + queued_records >= max_live) continue;
      if (throttle_lines != 0 && am_used() + queued_lines + 4 > throttle_lines) continue;
      beats = $urandom_range(gen_beats_min, gen_beats_max);
      if (live_error_pct != 0 && $urandom_range(0, 99) < live_error_pct && fl_shared.size() != 0) begin
        patch = fl_shared[$urandom_range(0, fl_shared.size() - 1)];
        if (pstate[patch] == PATCH_LIVE && budget[patch] > 0 && lock_count[patch] == 0) begin
          record = make_record(patch, beats,
                               (live_zero_pct != 0 && $urandom_range(0, 99) < live_zero_pct) ? 0 : $urandom_range(1, 3));
          record.live_error = 1'b1;
          do_queue_record(w, record);
          continue;
        end
      end
      patch = pool_take();
      if (patch < 0) continue;
      record = make_record(patch, beats, random_count());
      record.assign_to = 3'(gen_assign);
      if (last_error_pct != 0 && $urandom_range(0, 99) < last_error_pct) begin
        record.last_mode = (beats > 1 && $urandom_range(0, 1) == 0) ? 2'(LAST_EARLY) : 2'(LAST_MISSING);
      end
      do_queue_record(w, record);
    end
  endtask

  task automatic generate_reads();
    int first;
    first = int'(cycle % 2);
    for (int k = 0; k < 2; k++) begin
      int r;
      int patch;
      r = (first + k) % 2;
      if (!gen_reads || req_q[r].size() >= 2) continue;
      if (error_fetch_pct != 0 && $urandom_range(0, 99) < error_fetch_pct && pool.size() != 0) begin
        patch = pool[$urandom_range(0, pool.size() - 1)];
        do_fetch(r, patch);
        continue;
      end
      patch = -1;
      if (fl_reader[r].size() != 0) begin
        if (lock_count[fl_reader[r][0]] == 0 || budget[fl_reader[r][0]] > 1) begin
          patch = fl_reader[r].pop_front();
        end
      end else if (fl_shared.size() != 0) begin
        int index;
        index = $urandom_range(0, (fl_shared.size() < 8 ? fl_shared.size() : 8) - 1);
        if (lock_count[fl_shared[index]] == 0 || budget[fl_shared[index]] > 1) begin
          patch = fl_shared[index];
          fl_shared.delete(index);
        end
      end
      if (patch >= 0) begin
        do_fetch(r, patch);
      end
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================
  task automatic drive_hull(input int w);
    record_t record;
    int      beat;
    bit      last;
    if (hull_valid[w] && !hull_ready[w]) begin
      return;
    end
    hull_valid[w] <= 1'b0;
    if (wr_q[w].size() == 0) begin
      return;
    end
    record = wr_q[w][0];
    beat   = wr_beat[w];
    if (beat == 0 && record.after_free && pstate[record.patch] != PATCH_FREE) begin
      return;
    end
    if (beat != 0 && beat == int'(record.beats) && hold_left[w] > 0) begin
      hold_left[w]--;
      return;
    end
    if (beat == 1 && pause_left[w] > 0) begin
      pause_left[w]--;
      return;
    end
    if (wr_idle_pct != 0 && $urandom_range(0, 99) < wr_idle_pct) begin
      return;
    end
    case (int'(record.last_mode))
      LAST_EARLY:   last = beat == 0 || beat == int'(record.beats);
      LAST_MISSING: last = 1'b0;
      default:      last = beat == int'(record.beats);
    endcase
    hull_valid[w] <= 1'b1;
    hull_last[w]  <= last;
    hull_data[w]  <= beat_data(record.patch, record.seq, record.beats, record.count, 2'(beat));
  endtask

  task automatic drive_request(input int r);
    if (req_valid[r] && !req_ready[r]) begin
      return;
    end
    req_valid[r] <= 1'b0;
    if (req_q[r].size() == 0 || cycle < req_after[r]) begin
      return;
    end
    if (req_idle_pct != 0 && $urandom_range(0, 99) < req_idle_pct) begin
      return;
    end
    req_valid[r] <= 1'b1;
    req_patch[r] <= req_q[r][0].patch;
  endtask

  task automatic drive_ready();
    for (int r = 0; r < 2; r++) begin
      bit ready;
      ready = rsp_ready_pct[r] >= 100 || $urandom_range(0, 99) < rsp_ready_pct[r];
      if (cycle < rsp_stall_until[r]) begin
        ready = 1'b0;
      end
      if (rsp_stall_every != 0 && cycle % rsp_stall_every == 0) begin
        ready = 1'b0;
      end
      // gaps alternate in length, so beats k and k + 2 are an odd number of cycles apart
      if (rsp_gap[r] != 0 && rsp_valid[r] && rsp_ready[r]) begin
        rsp_stall_until[r] = cycle + rsp_gap[r] + rsp_beats[r] % 2;
      end
      if (cycle < rsp_stall_until[r]) begin
        ready = 1'b0;
      end
      rsp_ready[r] <= ready;
    end
    hull_free_ready <= free_ready_pct >= 100 || $urandom_range(0, 99) < free_ready_pct;
  endtask

  // ==========================================================================
  // Clock-edge process
  // ==========================================================================
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (abort) begin
      finish_run();
    end
    if (cycle > watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog, the run did not finish", cycle);
      errors++;
      finish_run();
    end
    if (quiet_mode != 0 && cycle > 3) begin
      check_quiet();
    end
    if (expect_closed && (hull_ready != 2'b00 || req_ready != 2'b00)) begin
      fail($sformatf("hull ready %b tile ready %b while ENABLE is 0", hull_ready, req_ready));
    end
    if (flush) begin
      hull_valid <= 2'b00;
      req_valid  <= 2'b00;
      rsp_ready  <= 2'b00;
      hull_free_ready <= 1'b0;
      clear_holds();
    end else begin
      if (hull_free_valid && hull_free_ready) begin
        on_free(int'(hull_free_patch));
      end
      monitor_hull(0);
      monitor_hull(1);
      monitor_request(0);
      monitor_request(1);
      monitor_axi();
      monitor_response(0);
      monitor_response(1);
      check_holds();
      check_deadlines();
      check_watches();
      run_commands();
      generate_writes();
      generate_reads();
      drive_hull(0);
      drive_hull(1);
      drive_request(0);
      drive_request(1);
      drive_ready();
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // Called between hclk edges, so the address phase is driven at once
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    do @(posedge hclk); while (!ahb_hreadyout);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    do @(posedge hclk); while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    @(negedge hclk);
  endtask

  task automatic do_ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          error;
    @(negedge hclk);
    ahb_access(1'b1, address, data, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("AHB write of %h to %h ended with %s", data, address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic do_ahb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    @(negedge hclk);
    ahb_access(1'b0, address, 32'h0, data, error);
    if (error != expect_error) begin
      fail($sformatf("AHB read of %h ended with %s", address, error ? "ERROR" : "OKAY"));
    end
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      REG_CTRL:          return "CTRL";
      REG_STATUS:        return "STATUS";
      REG_RING_BASE:     return "RING_BASE";
      REG_SEG_SHIFT:     return "SEG_SHIFT";
      REG_SPILL_BASE_LO: return "SPILL_BASE_LO";
      REG_SPILL_BASE_HI: return "SPILL_BASE_HI";
      REG_RING_RECORDS:  return "RING_RECORDS";
      REG_SPILL_RECORDS: return "SPILL_RECORDS";
      REG_ZERO_DROPS:    return "ZERO_DROPS";
      REG_WRITER_ERRORS: return "WRITER_ERRORS";
      REG_FETCHES:       return "FETCHES";
      REG_FETCH_ERRORS:  return "FETCH_ERRORS";
      REG_AXI_ERRORS:    return "AXI_ERRORS";
      REG_FREES:         return "FREES";
      default:           return $sformatf("register %h", address);
    endcase
  endfunction

  task automatic do_ahb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    do_ahb_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s reads %0d (%h), expected %0d (%h)", register_name(address), data, data, expected,
                     expected));
    end
  endtask

  // Transfers of one back-to-back sequence. A read carries its expected value.
  logic [11:0] pipe_address [$];
  bit          pipe_write [$];
  logic [31:0] pipe_data [$];

  task automatic pipe_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    pipe_address.push_back(address);
    pipe_write.push_back(write);
    pipe_data.push_back(data);
  endtask

  // The next address phase is driven in the data phase of the one before, so
  // a transfer starts in the cycle that ends the previous one. Bus values are
  // sampled at the falling edge, where they hold for the coming rising edge.
  task automatic do_ahb_pipeline();
    int          next;
    int          in_address;
    int          in_data;
    bit          ready;
    bit          response;
    logic [31:0] rdata;
    next       = 0;
    in_address = -1;
    in_data    = -1;
    @(negedge hclk);
    while (1) begin
      if (in_address < 0 && next < pipe_address.size()) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = pipe_address[next];
        ahb_hwrite = pipe_write[next];
        ahb_hsize  = 3'b010;
        in_address = next;
        next++;
      end
      if (in_address < 0 && in_data < 0) break;
      ready    = ahb_hreadyout;
      response = ahb_hresp;
      rdata    = ahb_hrdata;
      @(negedge hclk);
      if (!ready) continue;
      if (in_data >= 0) begin
        if (response) begin
          fail($sformatf("back-to-back AHB %s of %s ended with ERROR", pipe_write[in_data] ? "write" : "read",
                         register_name(pipe_address[in_data])));
        end else if (!pipe_write[in_data] && rdata != pipe_data[in_data]) begin
          fail($sformatf("back-to-back AHB read of %s gave %h, expected %h", register_name(pipe_address[in_data]),
                         rdata, pipe_data[in_data]));
        end
      end
      in_data    = in_address;
      in_address = -1;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      if (in_data >= 0 && pipe_write[in_data]) begin
        ahb_hwdata = pipe_data[in_data];
      end
    end
    pipe_address.delete();
    pipe_write.delete();
    pipe_data.delete();
  endtask

  // An ERROR response takes two cycles, HREADYOUT low and then high
  bit ahb_last_ready    = 1'b0;
  bit ahb_last_response = 1'b0;
  bit ahb_last_reset    = 1'b1;

  always @(negedge hclk) begin
    if (hresetn && !ahb_last_reset) begin
      if (ahb_hresp && ahb_hreadyout && !(ahb_last_response && !ahb_last_ready)) begin
        fail("AHB ERROR response ended without its first cycle");
      end
      if (ahb_last_response && !ahb_last_ready && !(ahb_hresp && ahb_hreadyout)) begin
        fail("AHB ERROR response first cycle not followed by its second");
      end
    end
    ahb_last_ready    = ahb_hreadyout;
    ahb_last_response = ahb_hresp;
    ahb_last_reset    = !hresetn;
  end

  // HREADYOUT may be low only in a wait state of a transfer to this slave.
  // It is sampled at the rising edge, because a first access after a reset
  // drives its address phase between a falling and a rising edge.
  // A stretch of such cycles fails once, when it ends.
  bit ahb_ready_check = 1'b0;
  bit ahb_in_data     = 1'b0;
  int ahb_low_reset   = 0;
  int ahb_low_idle    = 0;

  always @(posedge hclk) begin
    if (ahb_ready_check && !ahb_hreadyout && !hresetn) begin
      ahb_low_reset++;
    end else if (ahb_ready_check && !ahb_hreadyout && !ahb_in_data) begin
      ahb_low_idle++;
    end else if (ahb_low_reset + ahb_low_idle != 0) begin
      fail($sformatf("HREADYOUT low in %0d hclk cycles of hresetn and in %0d cycles after it with no transfer to the slave in its data phase",
                     ahb_low_reset, ahb_low_idle));
      ahb_low_reset = 0;
      ahb_low_idle  = 0;
    end
    if (!hresetn) begin
      ahb_in_data = 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_in_data = ahb_hsel && ahb_htrans[1];
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit idle();
    return command_q.size() == 0 && wr_q[0].size() == 0 && wr_q[1].size() == 0 && hull_valid == 2'b00 &&
           req_q[0].size() == 0 && req_q[1].size() == 0 && req_valid == 2'b00 &&
           exp_q[0].size() == 0 && exp_q[1].size() == 0 && pending_reports == 0 &&
           aw_wq.size() == 0 && w_early.size() == 0 && b_q.size() == 0 &&
           ar_q[0].size() == 0 && ar_q[1].size() == 0 && !hull_free_valid;
  endfunction

  task automatic do_wait_idle(input int settle = 16, input int timeout = 20000);
    int calm;
    int waited;
    calm   = 0;
    waited = 0;
    while (calm < settle) begin
      @(negedge clk);
      waited++;
      calm = idle() ? calm + 1 : 0;
      if (waited > timeout) begin
        fail($sformatf("drain timed out: queues wr %0d/%0d req %0d/%0d rsp %0d/%0d, %0d reports due, axi aw %0d b %0d ar %0d/%0d",
                       wr_q[0].size(), wr_q[1].size(), req_q[0].size(), req_q[1].size(), exp_q[0].size(),
                       exp_q[1].size(), pending_reports, aw_wq.size(), b_q.size(), ar_q[0].size(), ar_q[1].size()));
        finish_run();
      end
    end
  endtask

  // Stop generating, fetch every remaining reference, and wait for all frees
  task automatic do_drain();
    gen_writes = 1'b0;
    wait_cycles(2);
    while (wr_q[0].size() != 0 || wr_q[1].size() != 0) begin
      wait_cycles(1);
    end
    wait_cycles(8);
    for (int r = 0; r < 2; r++) begin
      rsp_ready_pct[r]   = 100;
      rsp_stall_until[r] = 0;
    end
    rsp_stall_every = 0;
    rsp_gap[0]      = 0;
    rsp_gap[1]      = 0;
    error_fetch_pct = 0;
    free_ready_pct  = 100;
    // every reference not yet listed for a reader goes to the shared list
    begin
      int listed [PATCHES];
      for (int p = 0; p < PATCHES; p++) listed[p] = 0;
      for (int r = 0; r < 2; r++) begin
        foreach (fl_reader[r][i]) listed[fl_reader[r][i]]++;
      end
      foreach (fl_shared[i]) listed[fl_shared[i]]++;
      for (int p = 0; p < PATCHES; p++) begin
        if (pstate[p] == PATCH_LIVE) begin
          for (int i = listed[p]; i < budget[p]; i++) fl_shared.push_back(p);
        end
      end
    end
    gen_reads = 1'b1;
    do_wait_idle(80, 12000);
    if (fl_shared.size() != 0 || fl_reader[0].size() != 0 || fl_reader[1].size() != 0) begin
      fail("bench: references left after the drain");
    end
  endtask

  task automatic do_check_counters();
    logic [31:0] data;
    int unsigned ring_records;
    int unsigned spill_records;
    logic [11:0] address [8];
    logic [31:0] expected [8];
    logic [31:0] value [8];
    address  = '{REG_FETCHES, REG_FETCH_ERRORS, REG_ZERO_DROPS, REG_WRITER_ERRORS, REG_AXI_ERRORS, REG_FREES,
                 REG_RING_RECORDS, REG_SPILL_RECORDS};
    expected = '{exp_fetches, exp_fetch_errors, exp_zero_drops, exp_writer_errors, exp_axi_errors, exp_frees, 0, 0};
    for (int i = 0; i < 8; i++) begin
      do_ahb_read(address[i], value[i]);
      if (i < 6 && value[i] != expected[i]) begin
        fail($sformatf("%s reads %0d, expected %0d", register_name(address[i]), value[i], expected[i]));
      end
    end
    ring_records  = value[6];
    spill_records = value[7];
    // A live-ID record is dropped after the allocator has placed it, so it may count either way
    if (spill_records < spill_bursts || spill_records > spill_bursts + live_errors) begin
      fail($sformatf("SPILL_RECORDS reads %0d, expected %0d (plus up to %0d live-ID records)", spill_records,
                     spill_bursts, live_errors));
    end
    if (ring_records + spill_records < nonzero_records ||
        ring_records + spill_records > nonzero_records + live_errors) begin
      fail($sformatf("RING_RECORDS %0d + SPILL_RECORDS %0d, expected %0d records (plus up to %0d live-ID records)",
                     ring_records, spill_records, nonzero_records, live_errors));
    end
    $display("NOTE counters: fetches %0d errors %0d zero %0d writer %0d axi %0d frees %0d ring %0d spill %0d",
             exp_fetches, exp_fetch_errors, exp_zero_drops, exp_writer_errors, exp_axi_errors, exp_frees,
             ring_records, spill_records);
  endtask

  // The ring is empty when every segment counter is zero and no record is in
  // progress, which leaves the lines from the head's segment to the tail in use.
  // A negative expected count checks only an idle ring with no live record.
  task automatic do_check_status(input int expected);
    logic [31:0] data;
    int          used;
    bit          empty;
    bit          expect_empty;
    do_ahb_read(REG_STATUS, data);
    used  = int'(data[11:0]);
    empty = data[16];
    expect_empty = 1'b1;
    for (int i = 0; i < 64; i++) begin
      if (am_count[i] != 0) expect_empty = 1'b0;
    end
    if (expected >= 0) begin
      if (used != expected || empty != expect_empty) begin
        fail($sformatf("STATUS used %0d empty %0d, expected used %0d empty %0d", used, empty, expected, expect_empty));
      end
    end else begin
      if (used >= (1 << cfg_seg_shift) || !empty) begin
        fail($sformatf("STATUS used %0d empty %0d with every record freed (segment %0d lines)", used, empty,
                       1 << cfg_seg_shift));
      end
    end
  endtask

  task automatic check_all_reported();
    for (int p = 0; p < PATCHES; p++) begin
      if (pstate[p] == PATCH_ZERO_DONE || (pstate[p] == PATCH_LIVE && fetch_acc[p] == int'(seq_count[cur_seq[p]]))) begin
        fail($sformatf("patch %0d freed but never reported on hull_free", p));
      end
    end
  endtask

  // Geometry and spill base are loaded while ENABLE is 0 and the ring is empty
  task automatic do_configure(input int shift, input int ring_base, input logic [31:0] spill_low,
                           input logic [7:0] spill_high);
    logic [11:0] address [4];
    logic [31:0] written [4];
    do_ahb_write(REG_CTRL, 32'h0);
    wait_cycles(4);
    expect_closed = 1'b1;
    address = '{REG_SEG_SHIFT, REG_RING_BASE, REG_SPILL_BASE_LO, REG_SPILL_BASE_HI};
    written = '{shift, ring_base, spill_low, {24'h0, spill_high}};
    for (int i = 0; i < 4; i++) begin
      do_ahb_write(address[i], written[i]);
    end
    cfg_seg_shift  = shift < 1 ? 1 : (shift > 5 ? 5 : shift);
    cfg_ring_base  = ring_base;
    cfg_spill_base = {spill_high, spill_low[31:18]};
    am_reset(cfg_seg_shift);
    written = '{cfg_seg_shift, ring_base, {spill_low[31:18], 18'h0}, {24'h0, spill_high}};
    for (int i = 0; i < 4; i++) begin
      do_ahb_expect(address[i], written[i]);
    end
    expect_closed = 1'b0;
    do_ahb_write(REG_CTRL, 32'h1);
    wait_cycles(4);
  endtask

  task automatic do_start();
    clear_scoreboard();
    flush      = 1'b1;
    quiet_mode = 1;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    wait_cycles(10);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    release_cycle = cycle;
    rst_n      = 1'b1;
    quiet_mode = 2;
    for (int i = 0; i < 4; i++) first_ready[i] = 0;
    flush = 1'b0;
    while (quiet_mode != 0) begin
      @(negedge clk);
      if (cycle > release_cycle + 2000) begin
        fail("ports never became ready after reset");
        finish_run();
      end
    end
  endtask

  // Fill the free lines of an idle ring exactly, from patch first upwards
  task automatic fill_ring(input int first, output int records);
    int free_lines;
    free_lines = am_lines - am_used();
    records = 0;
    while (free_lines > 0) begin
      int beats;
      beats = free_lines >= 4 ? 4 : free_lines;
      write_record(records % 2, first + records, beats, 1);
      free_lines -= beats;
      records++;
    end
  endtask

  // ==========================================================================
  // Step server
  // ==========================================================================
  // Timed helpers run in this one process, so the test sequences stay small.
  localparam int STEP_WAIT_IDLE = 1;
  localparam int STEP_DRAIN     = 2;
  localparam int STEP_START     = 3;
  localparam int STEP_CONFIGURE = 4;
  localparam int STEP_COUNTERS  = 5;
  localparam int STEP_STATUS    = 6;
  localparam int STEP_WRITE     = 7;
  localparam int STEP_READ      = 8;
  localparam int STEP_EXPECT    = 9;
  localparam int STEP_ACCESS    = 10;
  localparam int STEP_PIPELINE  = 11;

  int          step_kind = 0;
  int          step_arg [4] = '{0, 0, 0, 0};
  bit          step_pending = 1'b0;
  logic [31:0] step_data = 32'h0;
  bit          step_error = 1'b0;

  task automatic step(input int kind, input int a0 = 0, input int a1 = 0, input int a2 = 0, input int a3 = 0);
    step_kind    = kind;
    step_arg[0]  = a0;
    step_arg[1]  = a1;
    step_arg[2]  = a2;
    step_arg[3]  = a3;
    step_pending = 1'b1;
    wait (!step_pending);
  endtask

  initial begin : step_server
    forever begin
      wait (step_pending);
      case (step_kind)
        STEP_WAIT_IDLE: do_wait_idle(step_arg[0], step_arg[1]);
        STEP_DRAIN:     do_drain();
        STEP_START:     do_start();
        STEP_CONFIGURE: do_configure(step_arg[0], step_arg[1], step_arg[2], 8'(step_arg[3]));
        STEP_COUNTERS:  do_check_counters();
        STEP_STATUS:    do_check_status(step_arg[0]);
        STEP_WRITE:     do_ahb_write(12'(step_arg[0]), step_arg[1], step_arg[2] != 0);
        STEP_READ:      do_ahb_read(12'(step_arg[0]), step_data, step_arg[1] != 0);
        STEP_EXPECT:    do_ahb_expect(12'(step_arg[0]), step_arg[1]);
        STEP_ACCESS:    ahb_access(step_arg[0] != 0, 12'(step_arg[1]), step_arg[2], step_data, step_error);
        STEP_PIPELINE:  do_ahb_pipeline();
        default:        fail("bench: unknown step");
      endcase
      step_pending = 1'b0;
    end
  end

  task automatic wait_idle(input int settle = 16, input int timeout = 20000);
    step(STEP_WAIT_IDLE, settle, timeout);
  endtask

  task automatic drain();
    step(STEP_DRAIN);
  endtask

  task automatic start();
    step(STEP_START);
  endtask

  task automatic configure(input int shift, input int ring_base, input logic [31:0] spill_low,
                           input logic [7:0] spill_high);
    step(STEP_CONFIGURE, shift, ring_base, spill_low, spill_high);
  endtask

  task automatic check_counters();
    step(STEP_COUNTERS);
  endtask

  task automatic check_status(input int expected);
    step(STEP_STATUS, expected);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    step(STEP_WRITE, address, data, expect_error);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    step(STEP_READ, address, expect_error);
    data = step_data;
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected);
    step(STEP_EXPECT, address, expected);
  endtask

  // Starts the address phase at once, for the first access after a reset
  task automatic ahb_first_access(input logic [11:0] address, output logic [31:0] data, output bit error);
    step(STEP_ACCESS, 0, address, 0);
    data  = step_data;
    error = step_error;
  endtask

  task automatic ahb_first_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    step(STEP_ACCESS, 1, address, data);
    error = step_error;
  endtask

  task automatic ahb_pipeline();
    step(STEP_PIPELINE);
  endtask

  task automatic print_figure(input string name, input real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  task automatic set_memory_delays(input int ready_pct, input int b_max, input int r_max, input int beat_pct,
                                   input bit interleave);
    u_memory.aw_ready_pct  = ready_pct;
    u_memory.w_ready_pct   = ready_pct;
    u_memory.ar_ready_pct  = ready_pct;
    u_memory.b_latency_max = b_max;
    u_memory.r_latency_max = r_max;
    u_memory.r_beat_pct    = beat_pct;
    u_memory.interleave    = interleave;
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  task automatic test_sustained();
    int unsigned beats_before;
    int unsigned beats_after;
    int unsigned window_start;
    int unsigned window_cycles;
    int unsigned spills_before;
    watchdog_limit = 16000;
    start();
    track          = 1'b1;
    throttle_lines = 2048 - 256;
    max_live       = 2048;
    gen_beats_min  = 1;
    gen_beats_max  = 4;
    gen_count_min  = 1;
    gen_count_max  = 1;
    gen_assign     = ASSIGN_ALTERNATE;
    gen_writes     = 1'b1;
    gen_reads      = 1'b1;
    wait_cycles(500);
    window_cycles = 12000;
    window_start  = cycle;
    beats_before  = hull_beats[0] + hull_beats[1] + rsp_beats[0] + rsp_beats[1];
    spills_before = spill_bursts;
    wait_cycles(window_cycles);
    beats_after = hull_beats[0] + hull_beats[1] + rsp_beats[0] + rsp_beats[1];
    print_figure("sustained_beats_per_cycle", real'(beats_after - beats_before) / real'(cycle - window_start));
    $display("NOTE sustained window %0d cycles, %0d beats, %0d spills", cycle - window_start, beats_after - beats_before,
             spill_bursts - spills_before);
    drain();
    check_all_reported();
    check_counters();
    check_status(am_used());
  endtask

  // ==========================================================================
  // Directed placement
  // ==========================================================================
  // Writer 0 alone places records from the tail of an idle ring, so one-beat
  // fillers can put a record's first line where a test needs it.
  int place_tail     = 0;
  int filler_next    = 1200;
  int fillers [$];

  task automatic place_start();
    wait_idle();
    place_tail = am_tail % am_lines;
  endtask

  task automatic place_pad(input int modulus, input int residue);
    while ((cfg_ring_base + place_tail) % 2048 % modulus != residue) begin
      write_record(0, filler_next, 1, 1);
      fillers.push_back(filler_next);
      filler_next++;
      place_tail = (place_tail + 1) % am_lines;
    end
  endtask

  task automatic place_record(input int patch, input int beats, input int count, input int modulus,
                              input int residue);
    place_pad(modulus, residue);
    write_record(0, patch, beats, count);
    place_tail = (place_tail + beats) % am_lines;
  endtask

  task automatic check_placed(input int patch, input int modulus, input int residue);
    if (seq_place[cur_seq[patch]] != PLACE_RING || seq_line[cur_seq[patch]] % modulus != residue) begin
      fail($sformatf("bench: patch %0d not placed at a line %0d modulo %0d", patch, residue, modulus));
    end
  endtask

  task automatic fetch_fillers();
    foreach (fillers[i]) fetch(i % 2, fillers[i]);
    fillers.delete();
    wait_idle(80);
  endtask

  task automatic wait_accepted(input int r);
    while (req_q[r].size() != 0 || req_valid[r]) wait_cycles(1);
  endtask

  // ==========================================================================
  // Read-port clashes
  // ==========================================================================
  // Reader x fetches A, two beats in banks b-1 and b. Reader y fetches D and
  // then E, one beat in bank b, so that E's read meets the read of A's second
  // beat at bank b four edges after A is accepted (edge T+4). A, D and E lie
  // in table banks 0, 1 and 2, so only the read port of bank b is shared.
  //
  // A read issued at edge 3 after its request gives the first beat at edge 7,
  // and every cycle that the read waits adds one. The second beat of A is
  // read from the queue at T+4 and reaches x at T+8 unless it waits.
  //
  // Fast clash: D is one beat in bank b+1, accepted with A at T, and E is
  // accepted at T+1, so E's read would issue straight from its result at T+4.
  // Queued clash: D is two beats in banks b and b+1, accepted at T-1, and E is
  // accepted with A at T. D reads at T+2 and T+3, and E's read waits behind
  // it until T+4, because a reader issues one ring read a cycle in request
  // order.
  // Arriving clash: tile0 and tile1 each fetch one beat in bank b, accepted
  // together at T from table banks 0 and 1, so both reads would issue
  // straight from their results at T+3.
  localparam int CLASH_FAST     = 0;
  localparam int CLASH_QUEUED   = 1;
  localparam int CLASH_ARRIVING = 2;

  // reader that lost the last clash at each bank, -1 before the first
  int clash_owed [4] = '{-1, -1, -1, -1};

  function automatic int clash_patch(input int trial, input int role);
    return 400 + 8 * trial + role;
  endfunction

  task automatic read_clash(input int b, input int kind, input int x, input int trial);
    int     y;
    int     t;
    int     winner;
    first_t a;
    first_t d;
    first_t e;
    y = 1 - x;
    first_log[0].delete();
    first_log[1].delete();
    first_log_on = 1'b1;
    if (kind == CLASH_ARRIVING) begin
      fetch(0, clash_patch(trial, 0));
      fetch(1, clash_patch(trial, 1));
      wait_idle(8);
      first_log_on = 1'b0;
      if (first_log[0].size() != 1 || first_log[1].size() != 1) begin
        fail($sformatf("bench: arriving clash at bank %0d logged %0d and %0d responses", b, first_log[0].size(),
                       first_log[1].size()));
        return;
      end
      a = first_log[0][0];
      d = first_log[1][0];
      t = int'(a.accepted);
      if (int'(d.accepted) != t) begin
        fail($sformatf("bench: arriving clash at bank %0d accepted at %0d and %0d", b, t, d.accepted));
        return;
      end
      if (int'(a.first) == t + LATENCY && int'(d.first) == t + LATENCY + 1) begin
        winner = 0;
      end else if (int'(a.first) == t + LATENCY + 1 && int'(d.first) == t + LATENCY) begin
        winner = 1;
      end else begin
        fail($sformatf("bank %0d arriving clash: beats at +%0d and +%0d, expected +7 and +8", b,
                       int'(a.first) - t, int'(d.first) - t));
        return;
      end
      if (clash_owed[b] >= 0 && winner != clash_owed[b]) begin
        fail($sformatf("bank %0d read port: tile%0d went first between reads from arriving results, but tile%0d lost there last time",
                       b, winner, clash_owed[b]));
      end
      clash_owed[b] = 1 - winner;
      return;
    end
    if (kind == CLASH_QUEUED) begin
      req_after[x] = cycle + 2;
    end
    fetch(y, clash_patch(trial, 1));
    fetch(y, clash_patch(trial, 2));
    fetch(x, clash_patch(trial, 0));
    wait_idle(8);
    first_log_on = 1'b0;
    req_after[x] = 0;
    if (first_log[x].size() != 1 || first_log[y].size() != 2) begin
      fail($sformatf("bench: clash at bank %0d logged %0d and %0d responses", b, first_log[x].size(),
                     first_log[y].size()));
      return;
    end
    a = first_log[x][0];
    d = first_log[y][0];
    e = first_log[y][1];
    t = int'(a.accepted);

    // Fast: A reads b-1 at T+3 and b at T+4, D reads b+1 at T+3. E would read
    // b at T+4 and waits a cycle, so its latency is 8 and A's beats come at
    // T+7 and T+8.
    if (kind == CLASH_FAST) begin
      if (int'(d.accepted) != t || int'(e.accepted) != t + 1) begin
        fail($sformatf("bench: fast clash at bank %0d accepted at %0d, %0d and %0d", b, t, d.accepted,
                       e.accepted));
        return;
      end
      if (int'(a.first) != t + LATENCY || int'(a.final_beat) != t + LATENCY + 1 ||
          int'(d.first) != t + LATENCY || int'(e.first) != t + 1 + LATENCY + 1) begin
        fail($sformatf("bank %0d read port: tile%0d queued read against tile%0d read from its result gave beats at +%0d +%0d and +%0d, +%0d, expected +7 +8 and +7, +9",
                       b, x, y, int'(a.first) - t, int'(a.final_beat) - t, int'(d.first) - t, int'(e.first) - t));
      end
      return;
    end

    // Queued: D reads b at T+2 and b+1 at T+3, A reads b-1 at T+3. A's second
    // read and E's read meet at T+4, and the loser reads at T+5, so the
    // winner's beat comes at T+8 and the loser's at T+9.
    if (int'(d.accepted) != t - 1 || int'(e.accepted) != t) begin
      fail($sformatf("bench: queued clash at bank %0d accepted at %0d, %0d and %0d", b, d.accepted, t,
                     e.accepted));
      return;
    end
    if (int'(d.first) != t + LATENCY - 1 || int'(d.final_beat) != t + LATENCY || int'(a.first) != t + LATENCY) begin
      fail($sformatf("bank %0d queued clash: unclashed beats at +%0d, +%0d and +%0d, expected +6, +7 and +7", b,
                     int'(d.first) - t, int'(d.final_beat) - t, int'(a.first) - t));
    end
    if (int'(a.final_beat) == t + LATENCY + 1 && int'(e.first) == t + LATENCY + 2) begin
      winner = x;
    end else if (int'(a.final_beat) == t + LATENCY + 2 && int'(e.first) == t + LATENCY + 1) begin
      winner = y;
    end else begin
      fail($sformatf("bank %0d queued clash: tile%0d beat at +%0d and tile%0d beat at +%0d, expected +8 and +9", b,
                     x, int'(a.final_beat) - t, y, int'(e.first) - t));
      return;
    end
    if (clash_owed[b] >= 0 && winner != clash_owed[b]) begin
      fail($sformatf("bank %0d read port: tile%0d went first between queued reads, but tile%0d lost there last time",
                     b, winner, clash_owed[b]));
    end
    clash_owed[b] = 1 - winner;
  endtask

  // A queued read goes first whichever reader is owed, and the turn stays
  // where it was, so the next clash between queued or between arriving reads
  // is won by the same reader. Fast clashes alternate between an owed fast
  // reader (a turn handed to the winner is seen) and an owed queued reader (a
  // turn handed to the loser is seen). Arriving clashes go by the turn and
  // move it like queued ones.
  localparam int CLASH_KINDS = 13;

  task automatic test_read_clash();
    int kinds [CLASH_KINDS] = '{CLASH_QUEUED, CLASH_FAST, CLASH_QUEUED, CLASH_FAST, CLASH_QUEUED, CLASH_ARRIVING,
                                CLASH_QUEUED, CLASH_ARRIVING, CLASH_ARRIVING, CLASH_FAST, CLASH_ARRIVING,
                                CLASH_FAST, CLASH_QUEUED};
    int fast_count;
    place_start();
    for (int k = 0; k < CLASH_KINDS; k++) begin
      for (int b = 0; b < 4; b++) begin
        if (kinds[k] == CLASH_ARRIVING) begin
          place_record(clash_patch(4 * k + b, 0), 1, 1, 4, b);
          place_record(clash_patch(4 * k + b, 1), 1, 1, 4, b);
          continue;
        end
        place_record(clash_patch(4 * k + b, 0), 2, 1, 4, (b + 3) % 4);
        if (kinds[k] == CLASH_FAST) begin
          place_record(clash_patch(4 * k + b, 1), 1, 1, 4, (b + 1) % 4);
        end else begin
          place_record(clash_patch(4 * k + b, 1), 2, 1, 4, b);
        end
        place_record(clash_patch(4 * k + b, 2), 1, 1, 4, b);
      end
    end
    wait_idle();
    fast_count = 0;
    for (int k = 0; k < CLASH_KINDS; k++) begin
      if (kinds[k] == CLASH_FAST) fast_count++;
      for (int b = 0; b < 4; b++) begin
        int trial;
        int x;
        trial = 4 * k + b;
        if (kinds[k] == CLASH_ARRIVING) begin
          check_placed(clash_patch(trial, 0), 4, b);
          check_placed(clash_patch(trial, 1), 4, b);
          read_clash(b, kinds[k], 0, trial);
          continue;
        end
        check_placed(clash_patch(trial, 0), 4, (b + 3) % 4);
        check_placed(clash_patch(trial, 1), 4, kinds[k] == CLASH_FAST ? (b + 1) % 4 : b);
        check_placed(clash_patch(trial, 2), 4, b);
        if (kinds[k] == CLASH_FAST) begin
          x = fast_count % 2 == 1 ? 1 - clash_owed[b] : clash_owed[b];
        end else begin
          x = (k / 2 + b) % 2;
        end
        read_clash(b, kinds[k], x, trial);
      end
    end
    fetch_fillers();
  endtask

  // ==========================================================================
  // Table port: a fetch that waited goes before a newer one of the other reader
  // ==========================================================================
  task automatic test_table_age();
    first_t older;
    first_t first0;
    first_t newer;
    // 480 is in SRAM 0 of table bank 0, 484 and 492 in its SRAM 1
    write_record(0, 480, 1, 1);
    write_record(0, 484, 1, 1);
    write_record(0, 492, 1, 1);
    wait_idle();
    first_log_on = 1'b1;
    fetch(0, 480);
    fetch(0, 484);
    fetch(1, 492);
    wait_idle(8);
    first_log_on = 1'b0;
    newer  = first_log[0].pop_back();
    first0 = first_log[0].pop_back();
    older  = first_log[1].pop_back();
    if (first0.accepted != older.accepted || newer.accepted != first0.accepted + 1) begin
      fail($sformatf("bench: table-age requests accepted at cycles %0d, %0d and %0d", first0.accepted,
                     newer.accepted, older.accepted));
    end else if (int'(first0.first - first0.accepted) != LATENCY || int'(older.first - older.accepted) != LATENCY + 1) begin
      fail($sformatf("tile1 fetch behind tile0 at table bank 0: latencies %0d then %0d, expected %0d then %0d",
                     first0.first - first0.accepted, older.first - older.accepted, LATENCY, LATENCY + 1));
    end
  endtask

  // Random writers back on until every fetch is served
  task stream_to_drain();
    gen_beats_min  = 1;
    gen_beats_max  = 4;
    gen_count_min  = 1;
    gen_count_max  = 1;
    gen_assign     = ASSIGN_NONE;
    max_live       = 800;
    throttle_lines = 1700;
    gen_writes     = 1'b1;
    wait_cycles(2);
    while (req_q[0].size() != 0 || req_q[1].size() != 0) wait_cycles(1);
    drain();
    gen_reads = 1'b0;
  endtask

  // ==========================================================================
  // Ring writes against a read stream on one SRAM pair
  // ==========================================================================
  // Both readers keep bank 2 busy, three reads in four on pair 0, while both
  // writers stream. Writes to the pair being read wait in the write buffer,
  // and the pair-1 reads let it drain a line now and then.
  task automatic test_write_buffer();
    place_start();
    for (int i = 0; i < 16; i++) begin
      place_record(600 + i, 1, 40, 8, i % 4 == 3 ? 6 : 2);
    end
    wait_idle();
    for (int i = 0; i < 16; i++) check_placed(600 + i, 8, i % 4 == 3 ? 6 : 2);
    for (int k = 0; k < 40; k++) begin
      for (int i = 0; i < 16; i++) fetch((i + k) % 2, 600 + i);
    end
    stream_to_drain();
    fetch_fillers();
  endtask

  // ==========================================================================
  // Write buffer of bank 0
  // ==========================================================================
  // Line L is in SRAM pair L[2] of bank L[1:0], so residue 4p modulo 8 puts a
  // line in pair p of bank 0.

  // Reader 0 waits on a record in progress whose first line is in pair p, so
  // no ring read is issued. Hull1 then writes 48 lines over every bank, and
  // with no read to meet, none of them may wait.
  task automatic wbuf_waiting_reader(input int pair, input int patch);
    record_t     held;
    int unsigned waits;
    place_start();
    place_pad(8, 4 * pair);
    held      = make_record(patch, 2, 1);
    held.hold = 12'd300;
    queue_record(0, held);
    place_tail = (place_tail + 2) % am_lines;
    while (pstate[patch] != PATCH_LIVE) wait_cycles(1);
    check_placed(patch, 8, 4 * pair);
    wait_cycles(2);
    fetch(0, patch);
    wait_cycles(16);

    waits = hull_waits[1];
    for (int i = 1; i <= 12; i++) write_record(1, patch + i, 4, 1);
    while (command_q.size() != 0 || wr_q[1].size() != 0) wait_cycles(1);
    if (hull_waits[1] != waits) begin
      fail($sformatf("hull1 waited %0d cycles for 48 ring lines with no ring read issued (tile0 waits on a line in pair %0d)",
                     hull_waits[1] - waits, pair));
    end
    wait_idle();
  endtask

  // Both readers read 32 one-beat records in pair p of bank 0 back to back.
  // Meanwhile hull0 writes three records whose bank-0 lines lie in the other
  // pair, pair p and the other pair again. Only the middle line meets a read,
  // so the buffer never holds two lines and hull0 never waits.
  task automatic wbuf_other_pair(input int pair, input int first);
    int unsigned waits;
    place_start();
    for (int i = 0; i < 32; i++) place_record(first + i, 1, 1, 8, 4 * pair);
    place_pad(8, 4 * (1 - pair));
    wait_idle();
    for (int i = 0; i < 32; i++) check_placed(first + i, 8, 4 * pair);

    for (int i = 0; i < 32; i++) fetch(i % 2, first + i);
    wait_cycles(12);
    waits = hull_waits[0];
    for (int i = 0; i < 3; i++) write_record(0, first + 40 + i, 4, 1);
    while (command_q.size() != 0 || wr_q[0].size() != 0) wait_cycles(1);
    if (hull_waits[0] != waits) begin
      fail($sformatf("hull0 waited %0d cycles with one line in the pair read at bank 0 and two in pair %0d",
                     hull_waits[0] - waits, 1 - pair));
    end
    wait_idle();
  endtask

  // Reader 1 reads pair p of bank 0 in every cycle while hull0 writes one
  // line there, so the line is held in the write buffer. Reader 0 fetches
  // that record as soon as its header is in, and its read must be served
  // from the buffer before the line can drain.
  task automatic wbuf_read_hit(input int pair, input int first);
    int target;
    target = first + 24;
    place_start();
    for (int i = 0; i < 24; i++) place_record(first + i, 1, 2, 8, 4 * pair);
    place_pad(8, 4 * pair);
    wait_idle();
    for (int i = 0; i < 24; i++) check_placed(first + i, 8, 4 * pair);

    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 24; i++) fetch(1, first + i);
    end
    wait_cycles(16);
    write_record(0, target, 1, 1);
    while (pstate[target] != PATCH_LIVE) wait_cycles(1);
    check_placed(target, 8, 4 * pair);
    fetch(0, target);
    wait_idle();
  endtask

  // Both writers stream while both readers keep bank 0 busy, mostly on one
  // pair. A read of the other pair lets one line drain, and the writers held
  // by ret_wbuf_full then meet the buffer in consecutive cycles, which is
  // where its third line and its occupancy flag are exercised. Lines that
  // waited in the buffer are checked when the drain fetches every record.
  task automatic wbuf_stress(input int first, input int reads, input int pair0_pct);
    int member [$];
    int count [32];
    int next [2];
    place_start();
    for (int i = 0; i < 32; i++) count[i] = 0;
    next = '{0, 0};
    for (int k = 0; k < reads; k++) begin
      int pair;
      pair = $urandom_range(0, 99) < pair0_pct ? 0 : 1;
      member.push_back(16 * pair + next[pair]);
      count[16 * pair + next[pair]]++;
      next[pair] = (next[pair] + 1) % 16;
    end
    for (int j = 0; j < 16; j++) begin
      if (count[j] != 0) place_record(first + j, 1, count[j], 8, 0);
      if (count[16 + j] != 0) place_record(first + 16 + j, 1, count[16 + j], 8, 4);
    end
    wait_idle();
    foreach (member[k]) fetch(k % 2, first + member[k]);
    stream_to_drain();
    fillers.delete();
    filler_next = 1200;
  endtask

  task automatic test_bank0_buffer();
    int pair0_pct [8] = '{95, 5, 90, 10, 95, 5, 90, 10};
    watchdog_limit = 30000;
    start();
    track = 1'b1;
    wbuf_waiting_reader(0, 900);
    wbuf_waiting_reader(1, 920);
    wbuf_other_pair(0, 1000);
    wbuf_other_pair(1, 1050);
    wbuf_read_hit(0, 1100);
    wbuf_read_hit(1, 1130);
    fetch_fillers();
    drain();
    filler_next = 1200;
    for (int trial = 0; trial < 8; trial++) begin
      wbuf_stress(600 + 32 * trial, 1000, pair0_pct[trial]);
    end
    check_all_reported();
    check_counters();
    check_status(am_used());
  endtask

  // ==========================================================================
  // Ring row written again while its older line waits in the write buffer
  // ==========================================================================
  // Writer 0 alone streams one-beat records into the 128-line ring, so the
  // line of each record is known when it is queued. Every line of pair 0 in
  // bank 0 (line 0 modulo 8) takes a hot record of REWRITE_HOT references.
  // Tile1 reads the live hot records in turn. Tile0 reads every other record
  // once, oldest first, and a hot record in about half its requests. Pair 0
  // is then read in most cycles, so its writes wait in the buffer and drain
  // one at a time from the lowest-numbered slot. The next pair-0 line written
  // refills that slot, so a line in slot 1 can wait until the ring wraps and
  // its row is written again. A stale line that drains after the newer write
  // is caught by the data check of a later fetch.
  //
  // The buffer is not visible at the ports, so the run requires hull0 to wait
  // in at least REWRITE_WAIT_FLOOR cycles of each stream instead. Records are
  // queued only while the ring has room, so hull0 then waits mostly for the
  // full buffer of bank 0, which stays full only while pair 0 is read nearly
  // every cycle.
  localparam int REWRITE_ROUNDS     = 4;
  localparam int REWRITE_CYCLES     = 2500;
  localparam int REWRITE_HOT        = 32;
  localparam int REWRITE_WAIT_FLOOR = 500;

  int rewrite_turn [2];

  // Hot records cycle through the four table banks and their two SRAMs
  function automatic int rewrite_patch(input int residue);
    foreach (pool[i]) begin
      if (pstate[pool[i]] == PATCH_FREE && (residue < 0 || pool[i] % 8 == residue)) return pool[i];
    end
    return -1;
  endfunction

  // Next live hot record in reader r's turn that still has a fetch left
  // after the one already claimed in this cycle
  task automatic rewrite_pick(input int r, input int hot [$], input int claimed, output int patch);
    int live;
    patch = -1;
    live  = 0;
    foreach (hot[i]) begin
      if (pstate[hot[i]] == PATCH_LIVE && budget[hot[i]] > (hot[i] == claimed ? 1 : 0)) live++;
    end
    if (live == 0) return;
    rewrite_turn[r] = (rewrite_turn[r] + 1) % live;
    live = 0;
    foreach (hot[i]) begin
      if (pstate[hot[i]] == PATCH_LIVE && budget[hot[i]] > (hot[i] == claimed ? 1 : 0)) begin
        if (live == rewrite_turn[r]) patch = hot[i];
        live++;
      end
    end
  endtask

  // One stream from an empty ring at line base
  task automatic rewrite_round(input int base, output int unsigned waits);
    int hot [$];
    int other [$];
    int hot_written;
    configure(1, base, 32'h1357_0000, 8'h02);
    hot_written = 0;
    waits       = hull_waits[0];

    for (int k = 0; k < REWRITE_CYCLES; k++) begin
      int claimed;
      wait_cycles(1);

      // next record of writer 0
      if (wr_q[0].size() < 2 && am_used() + queued_lines + 1 <= am_lines) begin
        int patch;
        bit is_hot;
        is_hot = (am_tail + queued_lines) % am_lines % 8 == 0;
        patch  = rewrite_patch(is_hot ? hot_written % 8 : -1);
        if (patch >= 0) begin
          write_record(0, patch, 1, is_hot ? REWRITE_HOT : 1);
          if (is_hot) begin
            hot.push_back(patch);
            hot_written++;
          end else begin
            other.push_back(patch);
          end
        end
      end

      // readers
      foreach (hot[i]) begin
        if (pstate[hot[i]] == PATCH_LIVE && budget[hot[i]] == 0) begin
          hot.delete(i);
          break;
        end
      end
      claimed = -1;
      for (int r = 1; r >= 0; r--) begin
        int patch;
        if (req_q[r].size() >= 2) continue;
        if (r == 0 && other.size() != 0 && pstate[other[0]] == PATCH_LIVE && $urandom_range(0, 1) == 0) begin
          fetch(0, other.pop_front());
          continue;
        end
        rewrite_pick(r, hot, claimed, patch);
        if (patch >= 0) begin
          fetch(r, patch);
          claimed = patch;
        end
      end
    end

    waits = hull_waits[0] - waits;
    drain();
    gen_reads = 1'b0;
  endtask

  task automatic test_rewrite();
    int unsigned waits;
    int unsigned least;
    watchdog_limit = cycle + REWRITE_ROUNDS * (REWRITE_CYCLES + 3000);
    if (!core_up) start();
    track        = 1'b1;
    rewrite_turn = '{0, 1};
    least        = REWRITE_CYCLES;
    for (int round = 0; round < REWRITE_ROUNDS; round++) begin
      rewrite_round(128 * round, waits);
      if (waits < least) least = waits;
    end
    print_figure("rewrite_hull0_wait_cycles_least", real'(least));
    if (least < REWRITE_WAIT_FLOOR) begin
      fail($sformatf("hull0 waited only %0d cycles for the write buffer in one stream, below %0d, so pair 0 of bank 0 was not read often enough",
                     least, REWRITE_WAIT_FLOOR));
    end
    check_all_reported();
    check_counters();
    check_status(am_used());
  endtask

  // ==========================================================================
  // Latency of every bank pair, and back-to-back fetches on one table SRAM
  // ==========================================================================
  task automatic test_latency();
    int reports_before [4];
    watchdog_limit = 20000;
    start();
    track = 1'b1;
    clear_bank_latency();

    // first lines in banks 0..3 against table banks 0..3
    for (int i = 0; i < 16; i++) begin
      write_record(0, 4 * i + i / 4, 1, 2);
    end
    for (int i = 0; i < 4; i++) begin
      write_record(0, 100 + i, 4, 1);
    end
    wait_idle();
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 16; i++) begin
        fetch(r, 4 * i + i / 4, 1'b1);
        wait_idle(4);
      end
    end
    for (int i = 0; i < 4; i++) begin
      fetch(i % 2, 100 + i, 1'b1);
      wait_idle(4);
    end
    report_bank_latency();
    print_figure("ring_read_latency_cycles", real'(latency_max));
    print_figure("ring_read_latency_spread_cycles", real'(latency_max - latency_min));
    if (latency_count != 36) begin
      fail($sformatf("bench: %0d latency samples, expected 36", latency_count));
    end

    // fetches 0, 8, 0 back to back on one table SRAM
    for (int i = 0; i < 4; i++) reports_before[i] = free_reports[8 * i];
    write_record(0, 0, 1, 2);
    write_record(0, 8, 2, 2);
    write_record(1, 16, 3, 2);
    write_record(1, 24, 4, 2);
    wait_idle();
    fetch(0, 0);
    fetch(0, 8);
    fetch(0, 0);
    wait_idle();
    if (free_reports[0] != reports_before[0] + 1 || free_reports[8] != reports_before[1]) begin
      fail($sformatf("after fetches 0, 8, 0: patch 0 reported %0d times, patch 8 %0d times",
                     free_reports[0] - reports_before[0], free_reports[8] - reports_before[1]));
    end
    fetch(1, 8);
    fetch(1, 16);
    fetch(1, 24);
    fetch(0, 16);
    fetch(0, 24);
    wait_idle();
    fetch(0, 0);
    fetch(0, 8);
    fetch(1, 16);
    fetch(1, 24);
    wait_idle();

    // 0, 8, 16, 24 from both readers in the same cycles
    write_record(0, 0, 2, 2);
    write_record(0, 8, 1, 2);
    write_record(1, 16, 4, 2);
    write_record(1, 24, 1, 2);
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      fetch(0, 8 * i);
      fetch(1, 8 * i);
    end
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      if (free_reports[8 * i] != reports_before[i] + 2) begin
        fail($sformatf("patch %0d reported %0d times over two lives", 8 * i, free_reports[8 * i] - reports_before[i]));
      end
      fetch(0, 8 * i);
    end
    wait_idle(80);

    test_read_clash();
    test_table_age();
    test_write_buffer();
    check_all_reported();
    check_counters();
    check_status(am_used());
  endtask

  // ==========================================================================
  // Random traffic with spills, delays and protocol errors
  // ==========================================================================
  task automatic random_traffic_knobs();
    gen_beats_min   = 1;
    gen_beats_max   = 4;
    gen_count_min   = 1;
    gen_count_max   = 3;
    gen_assign      = ASSIGN_SHARED;
    count0_pct      = 5;
    wr_idle_pct     = $urandom_range(5, 30);
    req_idle_pct    = $urandom_range(0, 20);
    rsp_ready_pct[0] = $urandom_range(60, 95);
    rsp_ready_pct[1] = $urandom_range(60, 95);
    free_ready_pct  = $urandom_range(50, 90);
    max_live        = $urandom_range(80, 160);
    pool_lifo       = 1'b1;
    set_memory_delays($urandom_range(50, 90), 20, 30, 80, 1'b1);
  endtask

  task automatic test_random();
    watchdog_limit = 40000;
    start();
    if (seed % 2 == 1) begin
      configure(1, 2000, 32'hABCC_0000, 8'h5A);
    end else begin
      configure(2, 1, 32'h1234_0000, 8'hC3);
    end
    random_traffic_knobs();
    live_error_pct  = 2;
    last_error_pct  = 2;
    error_fetch_pct = 3;
    u_memory.r_error_pct = 2;
    u_memory.b_error_pct = 5;
    gen_writes = 1'b1;
    gen_reads  = 1'b1;
    for (int phase = 0; phase < 10; phase++) begin
      wait_cycles(1000);
      // a long stall of one reader now and then
      rsp_stall_until[phase % 2] = cycle + $urandom_range(50, 300);
    end
    live_error_pct = 0;
    drain();
    check_all_reported();
    check_counters();
    check_status(-1);
  endtask

  // ==========================================================================
  // Core reset alone, in mid-traffic
  // ==========================================================================
  task automatic test_core_reset();
    int old_live [$];
    logic [31:0] data;
    bit          error;
    watchdog_limit = 25000;
    start();
    configure(1, 100, 32'h00FC_0000, 8'h01);
    random_traffic_knobs();
    error_fetch_pct = 2;
    gen_writes = 1'b1;
    gen_reads  = 1'b1;
    wait_cycles(1500);

    // patches live now must be invalid after the reset
    for (int p = 0; p < PATCHES && old_live.size() < 2; p++) begin
      if (pstate[p] == PATCH_LIVE) old_live.push_back(p);
    end
    if (old_live.size() < 2) begin
      fail("bench: fewer than two live patches before the reset");
      old_live.push_back(1);
      old_live.push_back(2);
    end
    // an AHB access in flight when rst_n is asserted may end either way, but must end
    fork
      begin
        @(negedge hclk);
        ahb_first_access(REG_STATUS, data, error);
      end
      begin
        wait_cycles(3);
        flush = 1'b1;
        gen_writes = 1'b0;
        gen_reads  = 1'b0;
        @(posedge clk);
        #0.05;
        rst_n   = 1'b0;
        core_up = 1'b0;
      end
    join
    @(negedge clk);
    clear_scoreboard();
    random_traffic_knobs();
    set_memory_delays(100, 2, 4, 100, 1'b0);
    wait_cycles(2);
    quiet_mode = 1;
    wait_cycles(3);
    ahb_read(REG_CTRL, data, 1'b1);
    wait_cycles(10);

    // transfers waiting at the ports
    for (int i = 0; i < 4; i++) first_ready[i] = 0;
    flush = 1'b0;
    free_ready_pct   = 100;
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    wr_idle_pct  = 0;
    req_idle_pct = 0;
    write_record(0, old_live[0], 2, 1);
    fetch(0, old_live[1]);
    fetch(1, 2047);
    @(negedge clk);
    release_cycle = cycle;
    rst_n      = 1'b1;
    quiet_mode = 2;
    wait_cycles(20);
    ahb_write(REG_SEG_SHIFT, 32'd2, 1'b1);
    while (quiet_mode != 0) begin
      @(negedge clk);
      if (cycle > release_cycle + 2000) begin
        fail("ports never became ready after rst_n");
        finish_run();
      end
    end
    wait_cycles(2);
    if (first_take[0] != first_ready[0] || first_take[2] != first_ready[2] || first_take[3] != first_ready[3]) begin
      fail($sformatf("transfers waiting at the ports taken at cycles %0d %0d %0d, ready rose at %0d %0d %0d",
                     first_take[0], first_take[2], first_take[3], first_ready[0], first_ready[2], first_ready[3]));
    end
    wait_idle();
    fetch(1, old_live[0]);
    wait_idle();

    // working configuration is back at its reset values
    ahb_expect(REG_CTRL, 32'h1);
    ahb_expect(REG_SEG_SHIFT, 32'd5);
    ahb_expect(REG_RING_BASE, 32'd0);
    ahb_expect(REG_SPILL_BASE_LO, 32'd0);
    check_counters();

    // segment sizes out of range, and unmapped addresses
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_SEG_SHIFT, 32'd0);
    ahb_expect(REG_SEG_SHIFT, 32'd1);
    ahb_write(REG_SEG_SHIFT, 32'd7);
    ahb_expect(REG_SEG_SHIFT, 32'd5);
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_expect(12'h018, 32'd0);
    ahb_expect(12'hFFC, 32'd0);

    // back-to-back transfers, each starting in the cycle that ends the one before
    pipe_transfer(1'b1, REG_SEG_SHIFT, 32'd3);
    pipe_transfer(1'b0, REG_SEG_SHIFT, 32'd3);
    pipe_transfer(1'b1, REG_RING_BASE, 32'd12);
    pipe_transfer(1'b1, REG_SPILL_BASE_HI, 32'h5A);
    pipe_transfer(1'b0, REG_RING_BASE, 32'd12);
    pipe_transfer(1'b0, REG_SPILL_BASE_HI, 32'h5A);
    pipe_transfer(1'b1, 12'h040, 32'hFFFF_FFFF);
    pipe_transfer(1'b0, 12'h040, 32'd0);
    pipe_transfer(1'b0, REG_CTRL, 32'd0);
    pipe_transfer(1'b0, REG_FETCHES, exp_fetches);
    ahb_pipeline();
    ahb_write(REG_CTRL, 32'h1);

    configure(4, 7, 32'h0F00_0000, 8'h02);
    gen_writes = 1'b1;
    gen_reads  = 1'b1;
    wait_cycles(1500);
    drain();
    check_all_reported();
    check_counters();
    check_status(-1);
    reset_sweep();
    reset_in_traffic(0.0);
    reset_in_traffic(0.3);
    reset_held_results();
  endtask

  // ==========================================================================
  // Core reset between clock edges, with every input port moving
  // ==========================================================================
  // Releases rst_n at a falling edge unless it is already high, and waits
  // for the table clear
  task automatic release_core();
    for (int i = 0; i < 4; i++) first_ready[i] = 0;
    flush = 1'b0;
    if (!rst_n) begin
      @(negedge clk);
      release_cycle = cycle;
      rst_n = 1'b1;
    end
    quiet_mode = 2;
    while (quiet_mode != 0) begin
      @(negedge clk);
      if (cycle > release_cycle + 2000) begin
        fail("ports never became ready after rst_n");
        finish_run();
      end
    end
  endtask

  // rst_n falls 200 ps after an edge at which both writers and both readers
  // moved, and is held for four cycles or released after low_ns. Every ready
  // output must be 0 from the assertion, so no handshake completes at the next
  // edge. Samples are taken right after the assertion and 50 ps before each
  // edge while the synchronized reset must hold.
  task automatic closed_sample(input string place, input int edge_number);
    logic [5:0] ready;
    logic [5:0] valid;
    ready = {axi_rready, axi_bready, req_ready, hull_ready};
    valid = {axi_rvalid, axi_bvalid, req_valid, hull_valid};
    if (ready != 6'd0) begin
      fail($sformatf("ready open %s edge %0d after rst_n was asserted between edges: hull %b tile %b bready %0d rready %0d%s",
                     place, edge_number, hull_ready, req_ready, axi_bready, axi_rready,
                     (ready & valid) != 6'd0 ? $sformatf(", handshake of valid %b at that edge", ready & valid) : ""));
    end
  endtask

  task automatic reset_in_traffic(input real low_ns);
    bit moving;
    int held_edges;
    wait_idle();
    gen_beats_min   = 4;
    gen_beats_max   = 4;
    gen_count_min   = 2;
    gen_count_max   = 2;
    gen_assign      = ASSIGN_SPLIT;
    count0_pct      = 0;
    live_error_pct  = 0;
    last_error_pct  = 0;
    error_fetch_pct = 0;
    wr_idle_pct     = 0;
    req_idle_pct    = 0;
    rsp_ready_pct   = '{100, 100};
    free_ready_pct  = 100;
    max_live        = 48;
    gen_writes      = 1'b1;
    gen_reads       = 1'b1;

    // wait for an edge at which all four input ports move
    moving = 1'b0;
    for (int i = 0; i < 2000 && !moving; i++) begin
      @(negedge clk);
      moving = hull_valid == 2'b11 && hull_ready == 2'b11 && req_valid == 2'b11 && req_ready == 2'b11;
    end
    if (!moving) begin
      fail("bench: both hull and both tile ports never moved in one cycle");
    end
    if (spill_bursts != 0) begin
      fail("bench: a record spilled before the core reset in traffic");
    end
    @(posedge clk);
    #0.2;
    flush      = 1'b1;
    gen_writes = 1'b0;
    gen_reads  = 1'b0;
    rst_n      = 1'b0;
    core_up    = 1'b0;
    held_edges = low_ns > 0.0 ? 2 : 4;
    fork
      if (low_ns > 0.0) begin
        #(low_ns);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        #0.02;
        closed_sample("right after the assertion, before", 1);
        for (int k = 1; k <= held_edges; k++) begin
          @(negedge clk);
          #(period_ns / 2.0 - 0.05);
          closed_sample(low_ns > 0.0 ? "after a short rst_n pulse, before" : "while rst_n is low, before", k);
        end
      end
    join
    @(negedge clk);
    clear_scoreboard();
    if (!rst_n) begin
      quiet_mode = 1;
      wait_cycles(2);
    end
    release_core();

    // the ports work again
    write_record(0, 5, 4, 1);
    write_record(1, 6, 1, 2);
    wait_idle();
    fetch(0, 6);
    fetch(1, 6);
    fetch(1, 5);
    wait_idle();
    check_counters();
  endtask

  // ==========================================================================
  // Core reset with create results queued in the hull ports
  // ==========================================================================
  // A count-0 record's create result can return before the record reaches the
  // head of its hull port, and waits there for it. The traffic here is half
  // count-0 records, and a live-ID record (a writer error, dropped without a
  // report) is one of count 0 too, so both outcomes queue. rst_n falls at a
  // point that moves from round to round, and after its release the same
  // traffic runs again: every record must get its own create's outcome,
  // which the bench sees as a hull_free report of each count-0 record of a
  // free ID and of no other, and as the ZERO_DROPS and writer error counts.
  localparam int HELD_ROUNDS = 8;

  task automatic held_results_traffic();
    random_traffic_knobs();
    gen_beats_min  = 1;
    gen_beats_max  = 4;
    gen_count_min  = 1;
    gen_count_max  = 2;
    count0_pct     = 50;
    live_error_pct = 40;
    live_zero_pct  = 100;
    max_live       = 48;
    gen_writes     = 1'b1;
    gen_reads      = 1'b1;
  endtask

  task automatic reset_held_results();
    watchdog_limit = cycle + HELD_ROUNDS * 3000 + 2000;
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      wait_idle();
      held_results_traffic();
      wait_cycles(150 + 41 * round);
      if (spill_bursts != 0) begin
        fail("bench: a record spilled before the core reset with queued create results");
      end
      @(posedge clk);
      #0.2;
      flush      = 1'b1;
      gen_writes = 1'b0;
      gen_reads  = 1'b0;
      rst_n      = 1'b0;
      core_up    = 1'b0;
      wait_cycles(4);
      @(negedge clk);
      clear_scoreboard();
      quiet_mode = 1;
      wait_cycles(2);
      release_core();

      held_results_traffic();
      wait_cycles(600);
      gen_writes     = 1'b0;
      gen_reads      = 1'b0;
      drain();
      check_all_reported();
      check_counters();
    end
    count0_pct     = 0;
    live_error_pct = 0;
    live_zero_pct  = 0;
  endtask

  // ==========================================================================
  // Core reset against an AHB-Lite read in flight
  // ==========================================================================
  // rst_n falls at a point swept across the read, so the fabric side learns
  // of the core reset in each phase of the transfer. The read must end, with
  // ERROR or with the working value from before or after the reset.
  localparam int SWEEP_STEPS = 16;

  task automatic reset_sweep();
    logic [31:0] previous;
    int          errors_seen;
    previous    = 32'(cfg_seg_shift);
    errors_seen = 0;
    for (int k = 0; k < SWEEP_STEPS; k++) begin
      logic [31:0] data;
      bit          error;
      wait_idle();
      fork
        begin
          repeat (2) @(negedge hclk);
          ahb_first_access(REG_SEG_SHIFT, data, error);
        end
        begin
          #(0.6 * k);
          flush   = 1'b1;
          rst_n   = 1'b0;
          core_up = 1'b0;
        end
      join
      errors_seen += int'(error);
      if (!error && data != previous && data != 32'd5) begin
        fail($sformatf("SEG_SHIFT read across a core reset gave %0d, expected %0d, 5 or ERROR", data, previous));
      end
      wait_cycles(2);
      clear_scoreboard();
      quiet_mode = 1;
      wait_cycles(4);
      for (int i = 0; i < 4; i++) first_ready[i] = 0;
      flush = 1'b0;
      @(negedge clk);
      release_cycle = cycle;
      rst_n      = 1'b1;
      quiet_mode = 2;
      while (quiet_mode != 0) begin
        @(negedge clk);
        if (cycle > release_cycle + 2000) begin
          fail("ports never became ready after rst_n");
          finish_run();
        end
      end
      // an access in the first three hclk cycles after the clear may still see ERROR
      wait_cycles(8);
      ahb_expect(REG_SEG_SHIFT, 32'd5);
      previous = 32'd5;
    end
    $display("NOTE reset sweep: %0d of %0d reads ended with ERROR", errors_seen, SWEEP_STEPS);
  endtask

  // ==========================================================================
  // Fabric reset alone, during spill and refill traffic
  // ==========================================================================
  task automatic test_fabric_reset();
    int unsigned moved_before;
    int unsigned moved_after;
    logic [31:0] data;
    bit          error;
    watchdog_limit = 20000;
    start();
    ahb_ready_check = 1'b1;
    configure(1, 33, 32'h7654_0000, 8'h9E);
    random_traffic_knobs();
    gen_writes = 1'b1;
    gen_reads  = 1'b1;
    wait_cycles(1200);
    moved_before = hull_beats[0] + hull_beats[1] + rsp_beats[0] + rsp_beats[1];
    @(negedge hclk);
    #0.3;
    hresetn = 1'b0;
    repeat (12) @(negedge hclk);
    #0.3;
    hresetn = 1'b1;
    moved_after = hull_beats[0] + hull_beats[1] + rsp_beats[0] + rsp_beats[1];
    if (moved_after == moved_before) begin
      fail("no beat moved on the hull or tile ports while hresetn was asserted");
    end
    // first access right after the release, in the same hclk cycle
    ahb_first_access(REG_SPILL_BASE_LO, data, error);
    if (error || data != 32'h7654_0000) begin
      fail($sformatf("first AHB read after hresetn: %s, SPILL_BASE_LO %h", error ? "ERROR" : "OKAY", data));
    end
    ahb_expect(REG_SEG_SHIFT, 32'd1);
    ahb_expect(REG_RING_BASE, 32'd33);
    ahb_expect(REG_SPILL_BASE_HI, 32'h9E);
    ahb_expect(REG_CTRL, 32'h1);

    // six cycles with the master idle, then a read in the first cycle
    wait_cycles(200);
    fabric_pulse();
    ahb_first_access(REG_RING_BASE, data, error);
    if (error || data != 32'd33) begin
      fail($sformatf("AHB read of RING_BASE in the first hclk cycle after a six-cycle hresetn: %s, %0d, expected OKAY, 33",
                     error ? "ERROR" : "OKAY", data));
    end
    wait_cycles(1300);
    drain();
    check_all_reported();
    check_counters();
    check_status(-1);

    // a write in the first cycle after hresetn, read back once it has loaded
    ahb_write(REG_CTRL, 32'h0);
    wait_cycles(8);
    fabric_pulse();
    ahb_first_write(REG_RING_BASE, 32'd77, error);
    if (error) begin
      fail("AHB write of RING_BASE in the first hclk cycle after a six-cycle hresetn ended with ERROR");
    end
    wait_cycles(8);
    ahb_read(REG_RING_BASE, data);
    if (data != 32'd77) begin
      fail($sformatf("RING_BASE written in the first hclk cycle after a six-cycle hresetn reads %0d, expected 77", data));
    end
    ahb_write(REG_RING_BASE, 32'd33);
    wait_cycles(8);
    ahb_expect(REG_RING_BASE, 32'd33);
    ahb_write(REG_CTRL, 32'h1);

    // 75 ps hresetn pulses inside a read that waits for the core. The read
    // of SEG_SHIFT leaves other data on HRDATA than the read after the pulse.
    short_pulse("a read waiting for the core, then IDLE", 1'b0, 1'b0, 32'd33);
    ahb_expect(REG_SEG_SHIFT, 32'd1);
    short_pulse("a read waiting for the core, then a read in the first cycle", 1'b0, 1'b1, 32'd33);
    ahb_expect(REG_RING_BASE, 32'd33);
    ahb_expect(REG_CTRL, 32'h1);

    // a read in the first cycle after hresetn while rst_n is asserted
    flush = 1'b1;
    @(negedge clk);
    rst_n   = 1'b0;
    core_up = 1'b0;
    wait_cycles(2);
    clear_scoreboard();
    quiet_mode = 1;
    wait_cycles(4);
    fabric_pulse();
    ahb_first_access(REG_CTRL, data, error);
    if (!error) begin
      fail($sformatf("AHB read of CTRL in the first hclk cycle after hresetn, with rst_n asserted, ended OKAY with %h, expected ERROR",
                     data));
    end
    ahb_read(REG_RING_BASE, data, 1'b1);
    short_pulse("the first cycle of an ERROR response, then IDLE", 1'b1, 1'b0, 32'd0);
    release_core();
    wait_cycles(8);
    ahb_expect(REG_RING_BASE, 32'd0);
    ahb_expect(REG_CTRL, 32'h1);
  endtask

  // hresetn for six hclk cycles with the master idle, asserted and released
  // between edges
  task automatic fabric_pulse();
    @(negedge hclk);
    #0.3;
    hresetn = 1'b0;
    #0.05;
    if (!ahb_hreadyout) begin
      fail("HREADYOUT low right after hresetn was asserted");
    end
    repeat (6) @(negedge hclk);
    #0.3;
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // hresetn pulse with no hclk edge inside
  // ==========================================================================
  // From the assertion until the slave takes the next address phase,
  // HREADYOUT must be 1 and HRESP 0. Every change of either output and every
  // rising edge is sampled, so a value that returns between the release and
  // the next edge is seen.
  bit          pulse_watch     = 1'b0;
  real         pulse_low_from  = -1.0;
  real         pulse_low_ns    = 0.0;
  int          pulse_low_edges = 0;
  real         pulse_err_from  = -1.0;
  real         pulse_err_ns    = 0.0;
  int          pulse_err_edges = 0;

  task automatic pulse_sample();
    if (!ahb_hreadyout && pulse_low_from < 0.0) begin
      pulse_low_from = $realtime;
    end else if (ahb_hreadyout && pulse_low_from >= 0.0) begin
      pulse_low_ns  += $realtime - pulse_low_from;
      pulse_low_from = -1.0;
    end
    if (ahb_hresp && pulse_err_from < 0.0) begin
      pulse_err_from = $realtime;
    end else if (!ahb_hresp && pulse_err_from >= 0.0) begin
      pulse_err_ns  += $realtime - pulse_err_from;
      pulse_err_from = -1.0;
    end
  endtask

  task automatic pulse_watch_stop();
    if (!pulse_watch) return;
    if (pulse_low_from >= 0.0) pulse_low_ns += $realtime - pulse_low_from;
    if (pulse_err_from >= 0.0) pulse_err_ns += $realtime - pulse_err_from;
    pulse_low_from = -1.0;
    pulse_err_from = -1.0;
    pulse_watch    = 1'b0;
  endtask

  always @(ahb_hreadyout or ahb_hresp) begin
    if (pulse_watch) pulse_sample();
  end

  // The edge that takes an address phase still counts, and ends the watch
  always @(posedge hclk) begin
    if (pulse_watch) begin
      pulse_sample();
      if (!ahb_hreadyout) pulse_low_edges++;
      if (ahb_hresp) pulse_err_edges++;
      if (hresetn && ahb_hsel && ahb_htrans[1] && ahb_hreadyout) pulse_watch_stop();
    end
  end

  // A read of SPILL_BASE_HI is cut by hresetn, which falls 280 ps after the
  // rising edge that starts the first cycle of an ERROR response, or after
  // the first wait-state edge of the read's data phase, and rises 75 ps
  // later. The master drives IDLE from the assertion and, with follow set, a
  // read of RING_BASE right after the release, which must then be served.
  task automatic short_pulse(input string place, input bit in_error, input bit follow, input logic [31:0] expected);
    logic [31:0] data;
    bit          error;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = REG_SPILL_BASE_HI;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    do @(posedge hclk); while (!ahb_hreadyout);
    if (!in_error) begin
      @(negedge hclk);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      @(posedge hclk);
    end
    #0.28;
    if (ahb_hreadyout || ahb_hresp != in_error) begin
      fail($sformatf("bench: before the short hresetn pulse in %s, HREADYOUT %0d HRESP %0d", place, ahb_hreadyout,
                     ahb_hresp));
    end

    // assertion, release 75 ps later
    hresetn    = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    pulse_low_ns    = 0.0;
    pulse_low_edges = 0;
    pulse_err_ns    = 0.0;
    pulse_err_edges = 0;
    #0.005;
    pulse_watch = 1'b1;
    pulse_sample();
    #0.07;
    hresetn = 1'b1;

    if (follow) begin
      ahb_first_access(REG_RING_BASE, data, error);
      if (error || data != expected) begin
        fail($sformatf("AHB read of RING_BASE in the first hclk cycle after a 75 ps hresetn pulse in %s: %s, %0d, expected OKAY, %0d",
                       place, error ? "ERROR" : "OKAY", data, expected));
      end
    end else begin
      repeat (3) @(posedge hclk);
      #0.1;
    end
    if (pulse_watch) pulse_watch_stop();
    if (pulse_low_ns > 0.0 || pulse_low_edges != 0 || pulse_err_ns > 0.0 || pulse_err_edges != 0) begin
      fail($sformatf("75 ps hresetn pulse with no hclk edge, in %s: HREADYOUT 0 for %0.3f ns and at %0d rising edges, HRESP 1 for %0.3f ns and at %0d rising edges before the next address phase, where HREADYOUT 1 and HRESP 0 are expected throughout",
                     place, pulse_low_ns, pulse_low_edges, pulse_err_ns, pulse_err_edges));
    end
  endtask

  // ==========================================================================
  // Frees that wait for the other reader, up to a full free store
  // ==========================================================================
  // The holder fetches first and is kept from finishing, by a response stall
  // (on-chip) or by holding its R beats (spilled). The other reader's fetches
  // then free every record, and each free waits for the holder.
  task automatic hold_and_free(input int holder, input int first, input int records, input bit spilled,
                               input int settle = 40);
    int freer;
    freer = 1 - holder;
    if (spilled) begin
      u_memory.r_hold[holder] = 1'b1;
    end else begin
      rsp_stall_until[holder] = cycle + 100000;
    end
    for (int i = 0; i < records; i++) fetch(holder, first + i);
    wait_cycles(2);
    wait_accepted(holder);
    wait_cycles(20);
    for (int i = 0; i < records; i++) fetch(freer, first + i);
    wait_cycles(2);
    while (req_q[freer].size() != 0 || exp_q[freer].size() != 0) wait_cycles(1);
    wait_cycles(settle);
    u_memory.r_hold[holder] = 1'b0;
    rsp_stall_until[holder] = 0;
    wait_idle(16, 1500);
  endtask

  task automatic free_store_phase();
    int filled;
    configure(1, 1900, 32'h3A5C_0000, 8'h21);

    // on-chip: 16 records fill lines 0 to 63, the 16 held ones lie in segments 32 to 63
    for (int i = 0; i < 16; i++) begin
      write_record(i % 2, 1000 + i, 4, 1);
    end
    wait_idle(80);
    for (int i = 0; i < 16; i++) begin
      write_record(i % 2, 1020 + i, 4, 2);
    end
    wait_idle(80);
    check_status(128);
    for (int i = 0; i < 16; i++) begin
      if (seq_segment[cur_seq[1020 + i]] < 32) begin
        fail($sformatf("bench: patch %0d lies in segment %0d", 1020 + i, seq_segment[cur_seq[1020 + i]]));
      end
    end
    hold_and_free(1, 1020, 16, 1'b0);
    for (int i = 0; i < 16; i++) fetch(i % 2, 1000 + i);
    wait_idle(80);
    check_status(am_used());
    for (int i = 0; i < 8; i++) begin
      write_record(i % 2, 1040 + i, 4, 1);
    end
    wait_idle(80);
    for (int i = 0; i < 8; i++) fetch(i % 2, 1040 + i);
    wait_idle(80);
    check_status(am_used());

    // spilled: tile1 holds 15, tile0 frees them and then retires one more
    fill_ring(1100, filled);
    wait_idle(80);
    check_status(128);
    for (int i = 0; i < 16; i++) begin
      write_record(i % 2, 1300 + i, 4, 2);
    end
    wait_idle(80);
    u_memory.r_hold[1] = 1'b1;
    for (int i = 0; i < 15; i++) fetch(1, 1300 + i);
    wait_cycles(2);
    wait_accepted(1);
    wait_cycles(20);
    for (int i = 0; i < 16; i++) fetch(0, 1300 + i);
    wait_cycles(2);
    while (req_q[0].size() != 0 || exp_q[0].size() != 0) wait_cycles(1);
    wait_cycles(40);
    u_memory.r_hold[1] = 1'b0;
    wait_idle(16, 1500);
    fetch(1, 1315);
    wait_idle();

    // spilled: tile0 holds 9 and tile1 frees them, four times over with the
    // fetch queue slots shifted by one error fetch and the hold one cycle longer
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 9; i++) begin
        write_record(i % 2, 1400 + 16 * t + i, 4, 2);
      end
      wait_idle(80);
      hold_and_free(0, 1400 + 16 * t, 9, 1'b1, 40 + t);
      fetch(0, 1990 + t);
      wait_idle();
    end

    for (int i = 0; i < filled; i++) fetch(i % 2, 1100 + i);
    wait_idle(80);
    check_status(am_used());
  endtask

  // ==========================================================================
  // Sixteen waiting frees released one fetch at a time
  // ==========================================================================
  // Error fetches move a reader's next fetch queue slot to the one given, so
  // the next fetch lands in a known slot.
  task automatic align_slot(input int r, input int slot);
    wait_idle();
    while (accepted_requests[r] % 16 != slot) begin
      fetch(r, 2047);
      wait_cycles(2);
      wait_accepted(r);
    end
    wait_idle();
  endtask

  // On-chip: ten one-beat fillers in one bank fill tile0's response queue and
  // its read-return queue there, so none of the sixteen fetches behind them
  // can issue a ring read. tile1 then frees all sixteen, and every free waits
  // in the free store. Each beat that tile0 accepts, one every 40 or 41
  // cycles, returns a credit and lets one more ring read issue. At most
  // RRQ_DEPTH (6 at most) plus four beats of tile0 lie between a read and its
  // acceptance, so the free of held patch k may be reported only after tile0
  // has accepted k + 1 beats. The first held fetch lies in slot 7, so the
  // ninth free waits on slot 15.
  localparam int PACE_FILLERS = 10;
  localparam int PACE_HELD    = 16;

  task automatic paced_onchip(input int first, input int bank);
    int unsigned beats_before;
    int          held;
    held = first + PACE_FILLERS;
    place_start();
    for (int i = 0; i < PACE_FILLERS + PACE_HELD; i++) begin
      place_record(first + i, 1, i < PACE_FILLERS ? 1 : 2, 4, bank);
    end
    wait_idle();
    for (int i = 0; i < PACE_FILLERS + PACE_HELD; i++) check_placed(first + i, 4, bank);
    align_slot(0, (7 - PACE_FILLERS + 16) % 16);

    beats_before = rsp_beats[0];
    rsp_stall_until[0] = cycle + 100000;
    for (int i = 0; i < PACE_FILLERS + PACE_HELD; i++) fetch(0, first + i);
    for (int k = 0; k < PACE_HELD; k++) begin
      hold_reader[held + k] = 0;
      hold_beats[held + k]  = beats_before + k + 1;
    end
    wait_cycles(2);
    wait_accepted(0);
    wait_cycles(20);
    for (int k = 0; k < PACE_HELD; k++) fetch(1, held + k);
    wait_cycles(2);
    while (req_q[1].size() != 0 || exp_q[1].size() != 0) wait_cycles(1);
    wait_cycles(40);
    if (rsp_beats[0] != beats_before) begin
      fail("bench: tile0 accepted beats during its stall");
    end
    rsp_gap[0] = 40;
    rsp_stall_until[0] = 0;
    wait_idle(16, 2500);
    rsp_gap[0] = 0;
    fetch_fillers();
  endtask

  // Spilled: tile0's fetches finish at their R beats, which the memory
  // passes one every 60 or 61 cycles, so a free released at the wrong one is
  // seen early or late. The first held fetch lies in slot 0, so the ninth free
  // waits on slot 8.
  task automatic paced_spilled(input int first, input int records);
    int filled;
    fill_ring(first + 64, filled);
    wait_idle(80);
    for (int i = 0; i < records; i++) begin
      write_record(i % 2, first + i, 1, 2);
    end
    wait_idle(80);
    for (int i = 0; i < records; i++) begin
      if (!seq_spilled[cur_seq[first + i]]) begin
        fail($sformatf("bench: patch %0d was not spilled into a full ring", first + i));
      end
    end
    align_slot(0, 0);

    u_memory.r_hold[0] = 1'b1;
    for (int i = 0; i < records; i++) begin
      fetch(0, first + i);
      hold_reader[first + i] = 0;
    end
    wait_cycles(2);
    wait_accepted(0);
    wait_cycles(20);
    for (int i = 0; i < records; i++) fetch(1, first + i);
    wait_cycles(2);
    while (req_q[1].size() != 0 || exp_q[1].size() != 0) wait_cycles(1);
    wait_cycles(40);
    for (int i = 0; i < records; i++) begin
      u_memory.r_pass[0] = 1;
      wait_cycles(60 + i % 2);
    end
    u_memory.r_hold[0] = 1'b0;
    wait_idle(16, 1500);
    for (int i = 0; i < filled; i++) fetch(i % 2, first + 64 + i);
    wait_idle(80);
  endtask

  task automatic paced_phase();
    configure(3, 0, 32'h6D00_0000, 8'h12);
    filler_next = 1500;
    paced_onchip(1700, 2);
    check_status(am_used());
    configure(1, 5, 32'h6D00_0000, 8'h12);
    paced_spilled(1800, PACE_HELD);
    check_status(am_used());
  endtask

  // ==========================================================================
  // Exactly full ring, head advance, and frees of spilled records
  // ==========================================================================
  task automatic test_full_ring();
    int filled;
    watchdog_limit = 20000;
    start();
    track = 1'b1;

    // 512 four-beat records fill all 2,048 lines
    for (int i = 0; i < 512; i++) begin
      write_record(i % 2, i, 4, 1);
    end
    wait_idle(80);
    check_status(2048);
    write_record(0, 512, 4, 1);
    wait_idle(80);
    if (!seq_spilled[cur_seq[512]]) begin
      fail("record 513 was not spilled into an exactly full ring");
    end

    // free segment 0, then the next record must take line 0
    for (int i = 0; i < 512; i++) begin
      if (seq_segment[cur_seq[i]] == 0) fetch(i % 2, i);
    end
    wait_idle(80);
    check_status(2016);
    write_record(1, 513, 4, 1);
    wait_idle(80);
    if (seq_spilled[cur_seq[513]] || seq_line[cur_seq[513]] != 0) begin
      fail("record 514 did not take line 0 after segment 0 had been freed");
    end
    check_status(2020);
    for (int i = 0; i < 512; i++) begin
      if (seq_segment[cur_seq[i]] == 1) fetch(i % 2, i);
    end
    fetch(0, 513);
    fetch(1, 512);
    wait_idle(80);
    for (int i = 0; i < 512; i++) begin
      if (pstate[i] == PATCH_LIVE) fetch(i % 2, i);
      if (i % 16 == 0) wait_cycles(20);
    end
    wait_idle(80);
    check_status(am_used());

    // spilled frees must leave segment 0 alone while B is live in it
    configure(1, 2040, 32'h0004_0000, 8'h11);
    write_record(0, 30, 1, 1);
    write_record(0, 31, 1, 1);
    wait_idle();
    fill_ring(40, filled);
    wait_idle(80);
    if (seq_segment[cur_seq[30]] != 0 || seq_segment[cur_seq[31]] != 0) begin
      fail("bench: records A and B are not in segment 0");
    end
    check_status(128);
    write_record(0, 20, 1, 1);
    wait_idle(80);
    fetch(0, 20);
    wait_idle(80);
    fetch(1, 30);
    wait_idle(80);
    check_status(128);
    write_record(0, 21, 1, 1);
    write_record(1, 22, 1, 1);
    wait_idle(80);
    if (!seq_spilled[cur_seq[21]] || !seq_spilled[cur_seq[22]]) begin
      fail("records written while segment 0 still holds B were not spilled");
    end
    fetch(0, 31);
    wait_idle(80);
    check_status(am_used());
    if (am_used() != 126) begin
      fail($sformatf("bench: %0d lines in use after B, expected 126", am_used()));
    end
    write_record(0, 23, 2, 1);
    wait_idle(80);
    check_status(128);
    fetch(1, 21);
    fetch(0, 22);
    fetch(1, 23);
    for (int i = 0; i < filled; i++) begin
      fetch(i % 2, 40 + i);
    end
    wait_idle(80);
    check_status(am_used());

    free_store_phase();
    paced_phase();
    check_all_reported();
    check_counters();
    check_status(am_used());
  endtask

  // ==========================================================================
  // Read credits: stalled readers fill read-return queues
  // ==========================================================================
  // Both readers stall while they fetch one-beat records, reader 0 of bank b
  // and reader 1 of bank b+2. A burst of five or six fetches fills the tile
  // response queue (four beats) and leaves one or two beats in the bank.
  // Pairs of back-to-back fetches follow on an idle reader, so the first read
  // of a pair issues straight from its result and is charged a cycle late,
  // while the second asks for a credit. With one of the two burst lengths a
  // pair finds one credit left, and the last pair asks beyond RRQ_DEPTH. A
  // read that the credits should have held overwrites or loses a beat in the
  // bank, which the data and order checks see once the stall ends.
  task automatic credit_drain();
    configure(3, 1000, 32'h5550_0000, 8'h3C);
    track = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int extra = 0; extra < 2; extra++) begin
        int first;
        int burst;
        int fetches;
        int count [8];

        // Reader 1 runs one table bank ahead of reader 0, so no table SRAM
        // gets a fetch two cycles after another and no result comes late.
        first   = 1000 + 16 * b + 8 * extra;
        burst   = 5 + extra;
        fetches = burst + 6;
        for (int i = 0; i < 8; i++) count[i] = 0;
        for (int k = 0; k < fetches; k++) begin
          count[k % 4]++;
          count[4 + (k + 1) % 4]++;
        end
        place_start();
        for (int i = 0; i < 8; i++) begin
          place_record(first + i, 1, count[i], 4, i < 4 ? b : (b + 2) % 4);
        end
        wait_idle();
        for (int i = 0; i < 8; i++) begin
          check_placed(first + i, 4, i < 4 ? b : (b + 2) % 4);
        end

        rsp_stall_until[0] = cycle + 200;
        rsp_stall_until[1] = cycle + 200;
        for (int k = 0; k < fetches; k++) begin
          if (k >= burst && (k - burst) % 2 == 0) begin
            wait_cycles(24);
          end
          fetch(0, first + k % 4);
          fetch(1, first + 4 + (k + 1) % 4);
        end
        while (cycle < rsp_stall_until[0]) begin
          wait_cycles(1);
        end
        if (req_q[0].size() != 0 || req_q[1].size() != 0 || req_valid != 2'b00) begin
          fail($sformatf("bench: bank %0d credit stall ended with %0d and %0d requests not accepted", b,
                         req_q[0].size(), req_q[1].size()));
        end
        wait_idle();
      end
    end
    fetch_fillers();
  endtask

  // ==========================================================================
  // Stalled readers: frees that wait and frees that must not
  // ==========================================================================
  task automatic test_stall();
    int          spilled_ahead = 0;
    int          reports_before;
    watchdog_limit = 30000;
    start();
    configure(2, 500, 32'h5550_0000, 8'h3C);
    set_memory_delays(90, 4, 8, 90, 1'b1);
    pool_lifo = 1'b1;

    // tile0 holds first references for 2,000 cycles, tile1 takes the last ones
    gen_assign     = ASSIGN_SPLIT;
    gen_count_min  = 2;
    gen_count_max  = 2;
    max_live       = 140;
    free_ready_pct = 80;
    gen_writes     = 1'b1;
    gen_reads      = 1'b1;
    rsp_stall_until[0] = cycle + 2000;
    wait_cycles(2600);
    drain();

    // tile1 stalled with its own fetches
    gen_count_min  = 1;
    gen_count_max  = 1;
    gen_assign     = ASSIGN_READER1;
    free_ready_pct = 100;
    max_live       = 60;
    gen_writes     = 1'b1;
    wait_cycles(40);
    rsp_stall_until[1] = cycle + 2000;
    gen_assign = ASSIGN_READER0;
    wait_cycles(30);
    free_deadline_on = 1'b1;
    wait_cycles(1900);
    free_deadline_on = 1'b0;
    drain();

    // reuse after the report, on-chip
    gen_writes = 1'b0;
    gen_reads  = 1'b0;
    write_record(0, 700, 1, 2);
    for (int i = 0; i < 16; i++) begin
      write_record(1, 710 + i, 4, 1);
    end
    wait_idle();
    rsp_stall_until[0] = cycle + 600;
    for (int i = 0; i < 16; i++) begin
      fetch(0, 710 + i);
    end
    fetch(0, 700);
    reports_before = free_reports[700];
    wait_cycles(30);
    fetch(1, 700);
    begin
      record_t record;
      record = make_record(700, 3, 1);
      record.after_free = 1'b1;
      queue_record(0, record);
    end
    while (cycle < rsp_stall_until[0]) begin
      wait_cycles(1);
    end
    if (free_reports[700] != reports_before) begin
      fail("patch 700 reported on hull_free while tile0 still held an unissued fetch of it");
    end
    wait_idle();
    fetch(1, 700);
    wait_idle();

    // reuse after the report, spilled
    for (int i = 0; i < 64; i++) begin
      write_record(i % 2, 800 + i, 4, 1);
    end
    wait_idle();
    write_record(0, 900, 1, 2);
    for (int i = 0; i < 20; i++) begin
      write_record(1, 910 + i, 4, 1);
    end
    wait_idle();
    for (int i = 0; i < 20; i++) begin
      if (!seq_spilled[cur_seq[910 + i]]) spilled_ahead++;
    end
    if (!seq_spilled[cur_seq[900]] || spilled_ahead != 0) begin
      fail($sformatf("patch 900 and its 20 predecessors did not all spill into a full ring (%0d on-chip)",
                     spilled_ahead));
    end
    rsp_stall_until[0] = cycle + 800;
    for (int i = 0; i < 20; i++) begin
      fetch(0, 910 + i);
    end
    fetch(0, 900);
    reports_before = free_reports[900];
    wait_cycles(30);
    fetch(1, 900);
    begin
      record_t record;
      record = make_record(900, 4, 1);
      record.after_free = 1'b1;
      queue_record(1, record);
    end
    while (cycle < rsp_stall_until[0]) begin
      wait_cycles(1);
    end
    if (free_reports[900] != reports_before) begin
      fail("spilled patch 900 reported on hull_free while tile0 still held an unread fetch of it");
    end
    wait_idle();
    fetch(0, 900);
    for (int i = 0; i < 64; i++) begin
      fetch(i % 2, 800 + i);
    end
    wait_idle(80);
    check_all_reported();
    check_counters();
    check_status(-1);

    credit_drain();
    check_all_reported();
    check_counters();
    check_status(am_used());
  endtask

  // ==========================================================================
  // Report queue near full, with frees of both readers and drops together
  // ==========================================================================
  // With hull_free_ready low, four frees leave one report on the port and
  // three in the queue. Three frees of tile1 in consecutive cycles, one of
  // tile0 and two count-0 drops then arrive at offsets swept against each
  // other, so that the queue sees every mix of one, two and three arrivals
  // while it fills from three entries. A queue that takes more than it holds
  // loses or repeats a report.
  localparam int BURST_FIRST = 1500;

  task automatic report_trial(input int tile0_at, input int drop_at);
    int reports_before [10];
    for (int i = 0; i < 8; i++) write_record(i % 2, BURST_FIRST + i, 1, 1);
    wait_idle();
    for (int i = 0; i < 10; i++) reports_before[i] = free_reports[BURST_FIRST + i];
    free_ready_pct = 0;
    for (int i = 0; i < 4; i++) fetch(i % 2, BURST_FIRST + i);
    wait_cycles(40);
    for (int k = 0; k < 12; k++) begin
      if (k == 6) begin
        for (int i = 4; i < 7; i++) fetch(1, BURST_FIRST + i);
      end
      if (k == tile0_at) fetch(0, BURST_FIRST + 7);
      if (k == drop_at) begin
        write_record(0, BURST_FIRST + 8, 1, 0);
        write_record(1, BURST_FIRST + 9, 1, 0);
      end
      wait_cycles(1);
    end
    wait_cycles(30);
    free_ready_pct = 100;
    wait_idle(16, 400);
    for (int i = 0; i < 10; i++) begin
      if (free_reports[BURST_FIRST + i] != reports_before[i] + 1) begin
        fail($sformatf("report queue trial %0d/%0d: patch %0d reported %0d times", tile0_at, drop_at,
                       BURST_FIRST + i, free_reports[BURST_FIRST + i] - reports_before[i]));
      end
    end
  endtask

  task automatic report_burst();
    for (int tile0_at = 0; tile0_at < 12; tile0_at++) begin
      for (int drop_at = 0; drop_at < 12; drop_at++) begin
        report_trial(tile0_at, drop_at);
      end
    end
  endtask

  // ==========================================================================
  // Live-ID record second behind a stuck count-0 probe
  // ==========================================================================
  // With the report queue full, a count-0 probe on writer w waits for its
  // report while two live-ID records of a spilled patch queue behind it, so
  // the second one's result arrives while it is second in the hull port's
  // wait list. The other writer then fills the whole ring, which reuses the
  // lines the two dropped records were given. A beat of theirs written after
  // release would overwrite a filler, and the filler fetches would catch it.
  task automatic live_behind_probe(input int w, input int first);
    int      other;
    int      filled;
    int      fillers;
    int      free_lines;
    int      live_patch;
    record_t record;
    other      = 1 - w;
    live_patch = first + 40;

    // spilled live patch over a full ring, then an empty ring
    fill_ring(first, filled);
    write_record(other, live_patch, 1, 1);
    wait_idle();
    if (seq_place[cur_seq[live_patch]] != PLACE_SPILL) begin
      fail($sformatf("bench: patch %0d was expected to spill", live_patch));
    end
    for (int i = 0; i < filled; i++) fetch(i % 2, first + i);
    wait_idle(80);

    // seven reports fill the port and the queue
    free_ready_pct = 0;
    for (int i = 0; i < 7; i++) write_record(other, first + 50 + i, 1, 0);
    wait_cycles(80);
    if (wr_q[other].size() != 0) begin
      fail($sformatf("bench: hull%0d count-0 records stuck before the report queue was full", other));
    end

    // stuck probe, then two live-ID records
    write_record(w, first + 57, 1, 0);
    record = make_record(live_patch, 1, 1);
    record.live_error = 1'b1;
    queue_record(w, record);
    record = make_record(live_patch, 4, 2);
    record.live_error = 1'b1;
    queue_record(w, record);
    wait_cycles(60);
    if (wr_q[w].size() != 1 || wr_beat[w] != 1) begin
      fail($sformatf("bench: hull%0d holds %0d records at beat %0d, not the second live-ID header", w,
                     wr_q[w].size(), wr_beat[w]));
    end

    // other writer refills every free line
    free_lines = am_lines - am_used();
    fillers    = 0;
    while (free_lines > 0) begin
      int beats;
      beats = free_lines >= 4 ? 4 : free_lines;
      write_record(other, first + 60 + fillers, beats, 1);
      free_lines -= beats;
      fillers++;
    end
    wait_cycles(2);
    for (int i = 0; i < 400 && wr_q[other].size() != 0; i++) wait_cycles(1);
    wait_cycles(30);
    if (wr_q[other].size() != 0 || am_used() != am_lines) begin
      fail($sformatf("bench: hull%0d refill left %0d records queued, %0d lines used", other, wr_q[other].size(),
                     am_used()));
    end

    // release, then read every filler back
    free_ready_pct = 100;
    wait_idle(16, 2000);
    fetch(w, live_patch);
    for (int i = 0; i < fillers; i++) fetch(i % 2, first + 60 + i);
    wait_idle(80);
    check_status(am_used());
  endtask

  // ==========================================================================
  // Count-0 records, pending records, and directed protocol errors
  // ==========================================================================
  task automatic test_pending();
    int unsigned lines_before;
    int unsigned spills_before;
    int          filled;
    int          reports_before;
    watchdog_limit = 40000;
    start();
    configure(1, 64, 32'h2468_0000, 8'h07);
    track = 1'b1;

    // count-0 record, held before its last beat
    reports_before = free_reports[100];
    begin
      record_t record;
      record = make_record(100, 3, 0);
      record.hold = 12'd40;
      queue_record(0, record);
    end
    wait_idle();
    if (free_reports[100] != reports_before + 1) begin
      fail($sformatf("count-0 patch 100 reported %0d times", free_reports[100] - reports_before));
    end

    // live-ID result for the second waiting record, on each writer
    live_behind_probe(0, 600);
    live_behind_probe(1, 700);

    // three laps of a 128-line ring with no spill
    gen_beats_min  = 1;
    gen_beats_max  = 4;
    gen_count_min  = 1;
    gen_count_max  = 2;
    count0_pct     = 10;
    gen_assign     = ASSIGN_SHARED;
    throttle_lines = 48;
    max_live       = 64;
    gen_writes     = 1'b1;
    gen_reads      = 1'b1;
    lines_before   = hull_beats[0] + hull_beats[1];
    spills_before  = spill_bursts;
    while (hull_beats[0] + hull_beats[1] - lines_before < 400) begin
      wait_cycles(10);
    end
    gen_writes = 1'b0;
    wait_idle(80);
    gen_reads  = 1'b0;
    count0_pct = 0;
    if (spill_bursts != spills_before) begin
      fail($sformatf("%0d spills while the ring never held more than 48 lines", spill_bursts - spills_before));
    end
    check_status(am_used());

    // fetch while the writer holds the last beat
    begin
      record_t record;
      record = make_record(200, 3, 1);
      record.hold = 12'd100;
      queue_record(1, record);
    end
    while (pstate[200] != PATCH_LIVE) wait_cycles(1);
    wait_cycles(2);
    fetch(0, 200);
    wait_idle();

    // fetch while the write response is held for 1,000 cycles
    fill_ring(300, filled);
    wait_idle(80);
    check_status(128);
    u_memory.b_delay_once = 1000;
    write_record(0, 400, 2, 1);
    while (pstate[400] != PATCH_LIVE) wait_cycles(1);
    wait_cycles(1);
    fetch(1, 400);
    for (int i = 2; i < 10; i++) begin
      fetch(0, 300 + i);
    end
    wait_cycles(200);
    if (exp_q[0].size() != 0) begin
      fail("tile0 held back behind tile1's fetch of a record whose write response is pending");
    end
    if (exp_q[1].size() == 0) begin
      fail("tile1's fetch of patch 400 finished before its write response could return");
    end
    wait_idle();
    if (seq_bdone[cur_seq[400]] < seq_done[cur_seq[400]] + 1000) begin
      fail("bench: the write response of patch 400 was not held");
    end

    // tile0 against a held write response, four times, so that every entry
    // of the pending-spill list holds one
    for (int i = 0; i < 4; i++) begin
      u_memory.b_delay_once = 200;
      write_record(i % 2, 410 + i, 2, 1);
      while (pstate[410 + i] != PATCH_LIVE) wait_cycles(1);
      wait_cycles(1);
      fetch(0, 410 + i);
      wait_cycles(150);
      if (exp_q[0].size() == 0) begin
        fail($sformatf("tile0's fetch of patch %0d finished before its write response could return", 410 + i));
      end
      wait_idle();
      if (seq_bdone[cur_seq[410 + i]] < seq_done[cur_seq[410 + i]] + 200) begin
        fail($sformatf("bench: the write response of patch %0d was not held", 410 + i));
      end
    end

    // protocol errors
    begin
      record_t record;
      record = make_record(301, 2, 1);
      record.live_error = 1'b1;
      queue_record(0, record);
      write_record(1, 401, 3, 2);
      wait_idle();
      record = make_record(401, 1, 1);
      record.live_error = 1'b1;
      queue_record(1, record);
      record = make_record(402, 3, 1);
      record.last_mode = 2'(LAST_EARLY);
      queue_record(0, record);
      record = make_record(403, 1, 1);
      record.last_mode = 2'(LAST_MISSING);
      queue_record(0, record);
      record = make_record(404, 2, 1);
      record.last_mode = 2'(LAST_MISSING);
      queue_record(1, record);
      wait_idle();
    end
    fetch(0, 301);
    fetch(1, 402);
    fetch(0, 403);
    fetch(1, 404);
    fetch(0, 2000);
    fetch(1, 400);
    wait_idle();
    u_memory.r_error_once = 1'b1;
    fetch(0, 401);
    wait_idle();
    u_memory.b_error_once = 1'b1;
    write_record(0, 405, 2, 1);
    write_record(1, 406, 3, 1);
    wait_idle();
    fetch(1, 405);
    fetch(1, 401);
    wait_idle();
    u_memory.rlast_flip_once = 1'b1;
    fetch(0, 406);
    wait_idle();
    strays_due = 1;
    u_memory.stray_id   = 1'b1;
    u_memory.stray_once = 1'b1;
    wait_idle();
    if (strays_due != 0) begin
      fail("bench: the stray R beat was not sent");
    end

    // geometry written while enabled
    ahb_write(REG_SEG_SHIFT, 32'd3);
    ahb_expect(REG_SEG_SHIFT, 32'd1);
    for (int i = 0; i < filled; i++) begin
      if (pstate[300 + i] == PATCH_LIVE) fetch(i % 2, 300 + i);
    end
    wait_idle(80);
    check_all_reported();
    ahb_expect(REG_SEG_SHIFT, 32'd1);
    ahb_write(REG_CTRL, 32'h0);
    wait_cycles(8);
    ahb_expect(REG_SEG_SHIFT, 32'd3);
    check_status(0);
    ahb_write(REG_CTRL, 32'h1);
    cfg_seg_shift = 3;
    am_reset(3);
    for (int i = 0; i < 6; i++) begin
      write_record(i % 2, 500 + i, 4, 1);
    end
    wait_idle(80);
    check_status(24);
    for (int i = 0; i < 6; i++) begin
      fetch(i % 2, 500 + i);
    end
    wait_idle(80);
    report_burst();
    check_all_reported();
    check_counters();
    check_status(am_used());

    // A spilled record waiting for its write response keeps the ring from
    // being empty after every counter has reached zero, so held geometry
    // waits for the response
    fill_ring(600, filled);
    wait_idle(80);
    u_memory.b_delay_once = 1000;
    write_record(0, 1600, 2, 1);
    while (pstate[1600] != PATCH_LIVE) wait_cycles(1);
    for (int i = 0; i < filled; i++) begin
      fetch(i % 2, 600 + i);
    end
    begin
      bit          counted;
      logic [31:0] data;
      counted = 1'b1;
      for (int wait_count = 0; wait_count < 700 && counted; wait_count++) begin
        wait_cycles(1);
        counted = 1'b0;
        for (int i = 0; i < 64; i++) begin
          if (am_count[i] != 0) counted = 1'b1;
        end
      end
      wait_cycles(40);
      ahb_write(REG_CTRL, 32'h0);
      ahb_write(REG_SEG_SHIFT, 32'd1);
      wait_cycles(8);
      ahb_read(REG_STATUS, data);
      if (counted || seq_bdone[cur_seq[1600]] != 0) begin
        fail("bench: the ring did not drain while the write response of patch 1600 was held");
      end else if (data[16]) begin
        fail("STATUS shows the ring empty while a spilled record waits for its write response");
      end
    end
    ahb_expect(REG_SEG_SHIFT, 32'd3);
    wait_idle(80);
    ahb_expect(REG_SEG_SHIFT, 32'd1);
    ahb_write(REG_CTRL, 32'h1);
    cfg_seg_shift = 1;
    am_reset(1);
    fetch(0, 1600);
    wait_idle(80);
    check_all_reported();
    check_counters();
    check_status(am_used());
    disable_mid_record();
    check_all_reported();
    check_counters();
    check_status(am_used());
  endtask

  // ==========================================================================
  // ENABLE written 0 inside a record whose header was taken
  // ==========================================================================
  // hull0 pauses 40 cycles after the header of a four-beat record, and
  // ENABLE is written 0 in the pause, after tile0's fetch of the record was
  // accepted. The record must be taken to its last beat, the fetch answered,
  // the ring reported empty and a held SEG_SHIFT loaded, all with ENABLE at
  // 0, while a new header on hull1 and a new request on tile1 wait.
  localparam int DISABLE_WAIT = 400;

  task automatic disable_mid_record();
    logic [31:0] data;
    int          waited;
    bit          done;
    wait_idle();
    header_pause[0] = 40;
    write_record(0, 100, 4, 1);
    while (pstate[100] != PATCH_LIVE) wait_cycles(1);
    fetch(0, 100);
    wait_cycles(1);
    wait_accepted(0);
    ahb_write(REG_CTRL, 32'h0);
    wait_cycles(4);
    closed_to_new = 1'b1;
    if (wr_beat[0] != 1 || hull_valid[0]) begin
      fail("bench: ENABLE was written 0 after the pause of hull0 had ended");
    end
    ahb_write(REG_SEG_SHIFT, 32'd3);
    write_record(1, 101, 2, 1);
    fetch(1, 2000);

    waited = 0;
    done   = 1'b0;
    while (!done && waited < DISABLE_WAIT) begin
      wait_cycles(1);
      waited++;
      done = wr_q[0].size() == 0 && exp_q[0].size() == 0 && pstate[100] == PATCH_FREE;
    end
    if (!done) begin
      fail($sformatf("ENABLE written 0 inside hull0's record of patch %0d, whose header was taken: after %0d cycles %0d of its 4 beats accepted, tile0's fetch %s, patch %s",
                     100, DISABLE_WAIT, wr_q[0].size() == 0 ? 4 : wr_beat[0],
                     exp_q[0].size() == 0 ? "answered" : "not answered",
                     pstate[100] == PATCH_FREE ? "reported" : "not reported"));
    end else begin
      wait_cycles(8);
      ahb_read(REG_STATUS, data);
      if (!data[16]) begin
        fail($sformatf("STATUS not empty (used %0d) with ENABLE 0 after the record cut by the disable completed",
                       data[11:0]));
      end
      ahb_read(REG_SEG_SHIFT, data);
      if (data != 32'd3) begin
        fail($sformatf("SEG_SHIFT reads %0d with ENABLE 0 and the ring empty after the record cut by the disable, expected 3 loaded",
                       data));
      end
    end
    if (wr_q[1].size() == 0 || req_q[1].size() == 0) begin
      fail("bench: hull1's header or tile1's request was taken while ENABLE was 0");
    end

    // reopen the ports, and load the geometry if it has not loaded yet
    closed_to_new = 1'b0;
    if (!done) begin
      ahb_write(REG_CTRL, 32'h1);
      wait_idle();
      fetch(0, 101);
      wait_idle(80);
      ahb_write(REG_CTRL, 32'h0);
      wait_cycles(8);
      ahb_expect(REG_SEG_SHIFT, 32'd3);
      cfg_seg_shift = 3;
      am_reset(3);
      ahb_write(REG_CTRL, 32'h1);
    end else begin
      cfg_seg_shift = 3;
      am_reset(3);
      ahb_write(REG_CTRL, 32'h1);
      wait_idle();
      fetch(0, 101);
      wait_idle(80);
    end
  endtask

  // ==========================================================================
  // One reader of spilled records
  // ==========================================================================
  task automatic test_refill();
    int unsigned r_before;
    int unsigned rsp_before;
    int unsigned hull_before;
    int unsigned share_before;
    int unsigned window_start;
    real         spill_rate;
    watchdog_limit = 25000;
    start();
    configure(1, 0, 32'hFFFC_0000, 8'hFF);
    track = 1'b1;
    for (int i = 0; i < 32; i++) begin
      write_record(i % 2, i, 4, 1);
    end
    wait_idle(80);
    check_status(128);

    // one writer spilling into a zero-wait memory
    set_memory_delays(100, 0, 0, 100, 1'b0);
    gen_beats_min = 1;
    gen_beats_max = 4;
    gen_count_min = 1;
    gen_count_max = 1;
    gen_assign    = ASSIGN_READER0;
    max_live      = 800;
    gen_writers   = 2'b01;
    gen_writes    = 1'b1;
    w_stream_check = 1'b1;
    wait_cycles(40);
    window_start = cycle;
    hull_before  = hull_beats[0];
    wait_cycles(600);
    spill_rate = real'(hull_beats[0] - hull_before) / real'(cycle - window_start);
    print_figure("spill_beats_per_cycle", spill_rate);

    // an uncontended hull port moves one beat a cycle, spilled records too
    if (spill_rate < SPILL_FLOOR) begin
      fail($sformatf("a lone spilling writer moved %0.3f beats a cycle, below %0.2f", spill_rate, SPILL_FLOOR));
    end
    w_stream_check = 1'b0;

    // both writers spilling take turns on the write channels
    gen_writers = 2'b11;
    window_start = cycle;
    hull_before  = hull_beats[0];
    share_before = hull_beats[1];
    wait_cycles(1400);
    for (int w = 0; w < 2; w++) begin
      real share;
      share = real'(hull_beats[w] - (w == 0 ? hull_before : share_before)) / real'(cycle - window_start);
      if (share < SHARE_FLOOR) begin
        fail($sformatf("hull%0d moved %0.3f beats a cycle with both writers spilling, below %0.2f", w, share,
                       SHARE_FLOOR));
      end
    end
    gen_writes = 1'b0;
    wait_idle();
    if (spill_bursts == 0) begin
      fail("no record spilled in the refill run");
    end

    // tile0 reads the spilled backlog back, with a one-cycle stall now and then
    gen_reads       = 1'b1;
    rsp_stall_every = 500;
    wait_cycles(60);
    window_start = cycle;
    r_before     = r_beats;
    rsp_before   = rsp_beats[0];
    wait_cycles(600);
    print_figure("refill_beats_per_cycle", real'(rsp_beats[0] - rsp_before) / real'(cycle - window_start));
    print_figure("refill_r_beats_per_cycle", real'(r_beats - r_before) / real'(cycle - window_start));
    if (fl_reader[0].size() == 0) begin
      fail("bench: the spilled backlog ran out inside the refill window");
    end
    rsp_stall_every = 0;
    drain();
    check_all_reported();
    check_counters();
    check_status(am_used());

    gen_reads = 1'b0;
    stray_before_ar();
    mixed_reader();
    switch_cases();
    check_all_reported();
    check_counters();
    check_status(am_used());
  endtask

  // ==========================================================================
  // R beats with no open burst while a fetch's AR waits
  // ==========================================================================
  // A burst is open from its AR handshake to its last beat. The memory holds
  // ARREADY low while a fetch's AR is shown and sends one R beat of that ID,
  // or of the other reader whose fetch is queued behind the AR. The beat must
  // be dropped and counted, and each fetch answered from its own burst.
  task automatic send_stray(input bit id, input bit last);
    strays_due = 1;
    u_memory.stray_id   = id;
    u_memory.stray_last = last;
    u_memory.stray_once = 1'b1;
    for (int i = 0; i < 100 && strays_due != 0; i++) wait_cycles(1);
    if (strays_due != 0) begin
      fail($sformatf("stray R beat with RID %0d not taken within 100 cycles", id));
      u_memory.stray_once = 1'b0;
      strays_due = 0;
    end
    u_memory.stray_last = 1'b1;
  endtask

  task automatic wait_ar_shown();
    for (int i = 0; i < 100 && !axi_arvalid; i++) wait_cycles(1);
    if (!axi_arvalid) begin
      fail("bench: no AR shown for the fetch of a spilled record");
    end
  endtask

  task automatic stray_case(input string text, input int errors_before, input logic [31:0] axi_before);
    logic [31:0] data;
    int          left;
    ahb_read(REG_AXI_ERRORS, data);
    left = rbeat_q[0].size() + rbeat_q[1].size();
    if (errors != errors_before || data != axi_before + 1 || left != 0) begin
      fail($sformatf("R beat with no open burst, %s: %0d checks of the fetches failed, %0d R beats not delivered, AXI_ERRORS rose by %0d, expected the beat dropped and counted once",
                     text, errors - errors_before, left, data - axi_before));
    end

    // beats left behind by a misframed response would shift every later check
    rbeat_q[0].delete();
    rbeat_q[1].delete();
  endtask

  task automatic stray_before_ar();
    int          filled;
    int          errors_before;
    logic [31:0] axi_before;
    configure(1, 0, 32'hFFFC_0000, 8'hFF);
    track = 1'b1;
    set_memory_delays(100, 0, 0, 100, 1'b0);
    fill_ring(40, filled);
    wait_idle(80);
    write_record(0, 30, 2, 1);
    write_record(1, 20, 2, 1);
    write_record(0, 21, 2, 1);
    wait_idle(80);
    if (!seq_spilled[cur_seq[30]] || !seq_spilled[cur_seq[20]] || !seq_spilled[cur_seq[21]]) begin
      fail("bench: patches 30, 20 and 21 did not spill into a full ring");
    end

    // RID 0 and RLAST 0 before the AR handshake of tile0's own fetch
    ahb_read(REG_AXI_ERRORS, axi_before);
    errors_before = errors;
    u_memory.ar_ready_pct = 0;
    fetch(0, 30);
    wait_ar_shown();
    wait_cycles(4);
    send_stray(1'b0, 1'b0);
    wait_cycles(10);
    u_memory.ar_ready_pct = 100;
    wait_idle();
    stray_case("RID 0 before the AR handshake of tile0's fetch of patch 30", errors_before, axi_before);

    // RID 1 while tile1's fetch waits behind tile0's AR
    ahb_read(REG_AXI_ERRORS, axi_before);
    errors_before = errors;
    u_memory.ar_ready_pct = 0;
    fetch(0, 20);
    wait_ar_shown();
    fetch(1, 21);
    wait_cycles(1);
    wait_accepted(1);
    wait_cycles(8);
    send_stray(1'b1, 1'b1);
    wait_cycles(10);
    u_memory.ar_ready_pct = 100;
    wait_idle();
    stray_case("RID 1 while tile1's fetch of patch 21 waited behind tile0's AR", errors_before, axi_before);

    for (int i = 0; i < filled; i++) fetch(i % 2, 40 + i);
    wait_idle(80);
  endtask

  // ==========================================================================
  // One reader alternating on-chip and spilled records
  // ==========================================================================
  // 64 four-beat records fill the 256-line ring and 120 records of one to
  // four beats spill. tile0 alone fetches 32 pairs of an on-chip record and a
  // spilled one, 208 beats, with R beats from the cycle after each AR
  // handshake. A switch from bank beats to spilled beats may lose two cycles
  // and a switch back none, so the span from the first beat to the last may
  // reach 208 + 32 x 2 = 272 cycles. The start latency lies ahead of the
  // first beat and is not part of the span.
  localparam int MIXED_PAIRS       = 32;
  localparam int MIXED_SPILLED     = 120;
  localparam int MIXED_CYCLES_MAX  = 272;
  localparam int SWITCH_TO_SPILLED = 2;
  localparam int SWITCH_TO_BANK    = 0;

  task automatic mixed_reader();
    int          filled;
    int          beats;
    int unsigned span;
    configure(2, 0, 32'hFFFC_0000, 8'hFF);
    track = 1'b1;
    set_memory_delays(100, 0, 0, 100, 1'b0);
    fill_ring(1000, filled);
    wait_idle(80);
    for (int i = 0; i < MIXED_SPILLED; i++) write_record(i % 2, 1100 + i, i % 4 + 1, 1);
    wait_idle(80);
    if (filled != 64) begin
      fail($sformatf("bench: %0d records filled the 256-line ring, expected 64", filled));
    end
    for (int i = 0; i < MIXED_SPILLED; i++) begin
      if (!seq_spilled[cur_seq[1100 + i]]) begin
        fail($sformatf("bench: patch %0d was not spilled into a full ring", 1100 + i));
      end
    end

    first_log[0].delete();
    first_log_on = 1'b1;
    beats = 0;
    for (int k = 0; k < MIXED_PAIRS; k++) begin
      fetch(0, 1000 + k);
      fetch(0, 1100 + k);
      beats += 4 + k % 4 + 1;
    end
    wait_idle();
    first_log_on = 1'b0;
    if (first_log[0].size() != 2 * MIXED_PAIRS) begin
      fail($sformatf("bench: %0d responses logged for %0d mixed fetches", first_log[0].size(), 2 * MIXED_PAIRS));
    end else begin
      span = first_log[0][2 * MIXED_PAIRS - 1].final_beat - first_log[0][0].first + 1;
      print_figure("mixed_reader_cycles", real'(span));
      if (span > MIXED_CYCLES_MAX) begin
        fail($sformatf("tile0 alternating %0d on-chip and %0d spilled records moved %0d beats in %0d cycles, more than %0d",
                       MIXED_PAIRS, MIXED_PAIRS, beats, span, MIXED_CYCLES_MAX));
      end
      mixed_switches();
    end

    for (int i = MIXED_PAIRS; i < filled; i++) fetch(i % 2, 1000 + i);
    for (int i = MIXED_PAIRS; i < MIXED_SPILLED; i++) fetch(i % 2, 1100 + i);
    wait_idle(80);
  endtask

  // Lost cycles at each switch of the 32 pairs, which hold spilled records
  // of one to four beats. Record k of the log is on-chip for even k.
  task automatic mixed_switches();
    int to_spilled_over;
    int to_spilled_most;
    int to_bank_over;
    int to_bank_lost;
    int to_bank_most;
    to_spilled_over = 0;
    to_spilled_most = 0;
    to_bank_over    = 0;
    to_bank_lost    = 0;
    to_bank_most    = 0;
    for (int k = 1; k < 2 * MIXED_PAIRS; k++) begin
      int lost;
      lost = int'(first_log[0][k].first) - int'(first_log[0][k - 1].final_beat) - 1;
      if (k % 2 == 1) begin
        if (lost > SWITCH_TO_SPILLED) to_spilled_over++;
        if (lost > to_spilled_most) to_spilled_most = lost;
      end else begin
        if (lost > SWITCH_TO_BANK) to_bank_over++;
        if (lost > 0) to_bank_lost += lost;
        if (lost > to_bank_most) to_bank_most = lost;
      end
    end
    if (to_spilled_over != 0) begin
      fail($sformatf("tile0 alternating %0d on-chip and %0d spilled records: %0d of %0d switches from bank beats to spilled beats lost more than %0d cycles, %0d at most",
                     MIXED_PAIRS, MIXED_PAIRS, to_spilled_over, MIXED_PAIRS, SWITCH_TO_SPILLED, to_spilled_most));
    end
    if (to_bank_over != 0) begin
      fail($sformatf("tile0 alternating %0d on-chip and %0d spilled records: %0d of %0d switches from spilled beats back to bank beats lost %s (%0d at most at one), %0d allowed",
                     MIXED_PAIRS, MIXED_PAIRS, to_bank_over, MIXED_PAIRS - 1, cycles_text(to_bank_lost), to_bank_most,
                     SWITCH_TO_BANK));
    end
  endtask

  // ==========================================================================
  // Lost cycles of a lone reader at its switches
  // ==========================================================================
  // Each case is one stream of a reader that starts idle, with requests one a
  // cycle and the other reader idle. A shape lists the stream's records in
  // order, on-chip ones by their beats and spilled ones by their beats
  // negated. Record k of a case is patch first + k, so no table SRAM sees two
  // fetches two cycles apart. Switches between bank beats and spilled beats
  // are judged, and so are switches from one spilled record to the next.
  localparam int SWITCH_CASES       = 12;
  localparam int SWITCH_FIRST       = 1300;
  localparam int SWITCH_FILL        = 1500;
  localparam int SPILLED_TO_SPILLED = 0;

  function automatic int switch_reader(input int index);
    case (index)
      4, 5, 6, 7, 11: return 1;
      default:        return 0;
    endcase
  endfunction

  function automatic string switch_name(input int index);
    case (index)
      0:       return "a, first switch of a stream";
      1:       return "a', first switch behind a one-beat on-chip record";
      2:       return "b, on-chip and spilled records alternating";
      3:       return "c, spilled records in a row in a running stream";
      4:       return "c, start of a stream with two spilled records";
      5:       return "c, start of a stream with one spilled record of 1 beat";
      6:       return "c, start of a stream with one spilled record of 2 beats";
      7:       return "c, start of a stream with one spilled record of 3 beats";
      8:       return "d, start of a stream of spilled records, the first of 1 beat";
      9:       return "d', two spilled records behind a one-beat on-chip record";
      10:      return "d, start of a stream of one-beat spilled records";
      default: return "d, spilled records of 1 and 2 beats around a one-beat on-chip record";
    endcase
  endfunction

  task automatic switch_shape(input int index, output int shape [$]);
    case (index)
      0:       shape = '{4, -1};
      1:       shape = '{1, -1};
      2:       shape = '{4, -2, 4, -2, 4, -2, 4, -2, 4};
      3:       shape = '{4, -2, 4, -1, -2, 3};
      4:       shape = '{-3, -1, 4};
      5:       shape = '{-1, 4};
      6:       shape = '{-2, 4};
      7:       shape = '{-3, 4};
      8:       shape = '{-1, -2, -3, -4, -1, -2};
      9:       shape = '{1, -1, -2};
      10:      shape = '{-1, -1, -1, -1};
      default: shape = '{-1, -2, -1, 1, -1, -2};
    endcase
  endtask

  // In Verilator a ?: between two string literals pads the shorter one with
  // spaces, so the unit is picked with an if.
  function automatic string cycles_text(input int count);
    if (count == 1) return "1 cycle";
    return $sformatf("%0d cycles", count);
  endfunction

  function automatic string shape_text(input int shape [$]);
    string text;
    text = "";
    foreach (shape[k]) begin
      text = {text, k == 0 ? "" : ", ", shape[k] > 0 ? "on-chip " : "spilled ",
              $sformatf("%0d", shape[k] > 0 ? shape[k] : -shape[k])};
    end
    return text;
  endfunction

  task automatic switch_case(input int index);
    int     shape [$];
    int     r;
    int     first;
    first_t entry [$];
    r     = switch_reader(index);
    first = SWITCH_FIRST + 16 * index;
    switch_shape(index, shape);
    first_log[r].delete();
    first_log_on = 1'b1;
    foreach (shape[k]) fetch(r, first + k);
    wait_idle();
    first_log_on = 1'b0;
    entry = first_log[r];
    if (entry.size() != shape.size()) begin
      fail($sformatf("bench: case %s logged %0d responses for %0d fetches", switch_name(index), entry.size(),
                     shape.size()));
      return;
    end
    foreach (entry[k]) begin
      if (entry[k].accepted != entry[0].accepted + k) begin
        fail($sformatf("bench: case %s, request %0d accepted %0d cycles after the first", switch_name(index), k,
                       entry[k].accepted - entry[0].accepted));
        return;
      end
    end

    $display("NOTE switch case %s: tile%0d %s, first beat %0d cycles after the first request", switch_name(index), r,
             shape_text(shape), entry[0].first - entry[0].accepted);
    for (int k = 1; k < shape.size(); k++) begin
      int lost;
      lost = int'(entry[k].first) - int'(entry[k - 1].final_beat) - 1;
      $display("NOTE   record %0d (%s %0d) to record %0d (%s %0d): %s lost", k - 1,
               shape[k - 1] > 0 ? "on-chip" : "spilled", shape[k - 1] > 0 ? shape[k - 1] : -shape[k - 1], k,
               shape[k] > 0 ? "on-chip" : "spilled", shape[k] > 0 ? shape[k] : -shape[k], cycles_text(lost));
      if (shape[k - 1] > 0 && shape[k] < 0 && lost > SWITCH_TO_SPILLED) begin
        fail($sformatf("mixed reader case %s (tile%0d: %s): %s lost at the switch from bank beats of record %0d to spilled beats of record %0d, at most %0d allowed",
                       switch_name(index), r, shape_text(shape), cycles_text(lost), k - 1, k, SWITCH_TO_SPILLED));
      end
      if (shape[k - 1] < 0 && shape[k] > 0 && lost > SWITCH_TO_BANK) begin
        fail($sformatf("mixed reader case %s (tile%0d: %s): %s lost at the switch from spilled beats of record %0d back to bank beats of record %0d, %0d allowed",
                       switch_name(index), r, shape_text(shape), cycles_text(lost), k - 1, k, SWITCH_TO_BANK));
      end
      if (shape[k - 1] < 0 && shape[k] < 0 && lost > SPILLED_TO_SPILLED) begin
        fail($sformatf("mixed reader case %s (tile%0d: %s): %s lost between spilled record %0d and spilled record %0d, %0d allowed",
                       switch_name(index), r, shape_text(shape), cycles_text(lost), k - 1, k, SPILLED_TO_SPILLED));
      end
    end
  endtask

  // On-chip records of every case go in first and fillers take the rest of
  // the 256-line ring, so every spilled record of a case spills. The write
  // responses have all returned before the first fetch.
  task automatic switch_cases();
    int filled;
    int shape [$];
    configure(2, 0, 32'hFFFC_0000, 8'hFF);
    track = 1'b1;
    set_memory_delays(100, 0, 0, 100, 1'b0);
    for (int index = 0; index < SWITCH_CASES; index++) begin
      switch_shape(index, shape);
      foreach (shape[k]) begin
        if (shape[k] > 0) write_record(k % 2, SWITCH_FIRST + 16 * index + k, shape[k], 1);
      end
    end
    wait_idle(80);
    fill_ring(SWITCH_FILL, filled);
    wait_idle(80);
    for (int index = 0; index < SWITCH_CASES; index++) begin
      switch_shape(index, shape);
      foreach (shape[k]) begin
        if (shape[k] < 0) write_record(k % 2, SWITCH_FIRST + 16 * index + k, -shape[k], 1);
      end
    end
    wait_idle(80);
    for (int index = 0; index < SWITCH_CASES; index++) begin
      switch_shape(index, shape);
      foreach (shape[k]) begin
        if (seq_spilled[cur_seq[SWITCH_FIRST + 16 * index + k]] != (shape[k] < 0)) begin
          fail($sformatf("bench: patch %0d of case %s is %s", SWITCH_FIRST + 16 * index + k, switch_name(index),
                         shape[k] < 0 ? "on-chip, not spilled" : "spilled, not on-chip"));
        end
      end
    end

    for (int index = 0; index < SWITCH_CASES; index++) switch_case(index);
    for (int i = 0; i < filled; i++) fetch(i % 2, SWITCH_FILL + i);
    wait_idle(80);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_scoreboard();
    $display("NOTE test %s seed %0d clk %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "sustained":    test_sustained();
      "latency":      test_latency();
      "random":       test_random();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "full_ring":    test_full_ring();
      "stall":        test_stall();
      "pending":      test_pending();
      "refill":       test_refill();
      "write_buffer": begin
        test_bank0_buffer();
        test_rewrite();
      end
      "rewrite":      test_rewrite();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
