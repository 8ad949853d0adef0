// ============================================================================
// pcr_axi_memory.sv : AXI4 slave memory with delays and error injection
// ============================================================================

module pcr_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic         bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic         arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic         rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // --------------------------------------------------------------------------
  // Knobs, set by the bench
  // --------------------------------------------------------------------------
  int aw_ready_pct  = 100;
  int w_ready_pct   = 100;
  int ar_ready_pct  = 100;
  int r_beat_pct    = 100;
  int b_latency_max = 0;
  int r_latency_max = 0;
  int b_error_pct   = 0;
  int r_error_pct   = 0;
  int b_delay_once  = 0;
  bit b_error_once  = 1'b0;
  bit r_error_once  = 1'b0;
  bit interleave    = 1'b0;
  bit rlast_flip_once = 1'b0;
  bit stray_once    = 1'b0;
  bit stray_id      = 1'b0;
  bit stray_last    = 1'b1;
  bit [1:0] r_hold  = 2'b00;
  int r_pass [2]    = '{0, 0};

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [34:0] line;
    logic [7:0]  len;
    logic [7:0]  beat;
    logic [31:0] due;
    logic [31:0] order;
  } transfer_t;

  typedef struct packed {
    logic [31:0] due;
    logic [1:0]  resp;
  } response_t;

  logic [255:0] memory [logic [34:0]];
  transfer_t    write_q [$];
  logic [255:0] wdata_q [$];
  response_t    b_q [$];
  transfer_t    read_q [2][$];
  int unsigned  cycle = 0;
  int unsigned  order = 0;
  bit           r_busy = 1'b0;
  bit           r_owner = 1'b0;
  bit           r_stray = 1'b0;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bid     = 1'b0;
    bresp   = 2'b00;
    arready = 1'b0;
    rvalid  = 1'b0;
    rid     = 1'b0;
    rdata   = '0;
    rresp   = 2'b00;
    rlast   = 1'b0;
  end

  function automatic bit chance(int percent);
    return percent >= 100 || ($urandom_range(0, 99) < percent);
  endfunction

  function automatic logic [255:0] read_line(logic [34:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return {8{32'hDEAD_BEEF}};
  endfunction

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      // Open transactions are discarded with the core reset, as the port reset must
      write_q.delete();
      wdata_q.delete();
      b_q.delete();
      read_q[0].delete();
      read_q[1].delete();
      r_busy  = 1'b0;
      r_stray = 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
    end else begin
      transfer_t transfer;

      // write address and data
      if (awvalid && awready) begin
        transfer.line  = awaddr[39:5];
        transfer.len   = awlen;
        transfer.beat  = 8'd0;
        transfer.due   = 32'd0;
        transfer.order = 32'd0;
        write_q.push_back(transfer);
      end
      if (wvalid && wready) begin
        wdata_q.push_back(wdata);
      end
      while (write_q.size() != 0 && wdata_q.size() != 0) begin
        response_t response;
        transfer = write_q[0];
        memory[transfer.line + 35'(transfer.beat)] = wdata_q.pop_front();
        if (transfer.beat == transfer.len) begin
          void'(write_q.pop_front());
          response.due = cycle + 32'($urandom_range(0, b_latency_max));
          if (b_delay_once != 0) begin
            response.due = cycle + 32'(b_delay_once);
            b_delay_once = 0;
          end
          response.resp = 2'b00;
          if (b_error_once || (b_error_pct != 0 && chance(b_error_pct))) begin
            response.resp = 2'b10;
            b_error_once = 1'b0;
          end
          b_q.push_back(response);
        end else begin
          write_q[0].beat = transfer.beat + 8'd1;
        end
      end

      // write response
      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end
      if ((!bvalid || bready) && b_q.size() != 0 && b_q[0].due <= cycle) begin
        response_t response;
        response = b_q.pop_front();
        bvalid <= 1'b1;
        bid    <= 1'b0;
        bresp  <= response.resp;
      end

      // read address
      if (arvalid && arready) begin
        transfer.line  = araddr[39:5];
        transfer.len   = arlen;
        transfer.beat  = 8'd0;
        transfer.due   = cycle + 32'($urandom_range(0, r_latency_max));
        transfer.order = order;
        order = order + 1;
        read_q[arid].push_back(transfer);
      end

      // read data, one burst at a time unless interleaving is on
      if (rvalid && rready && r_stray) begin
        rvalid <= 1'b0;
        r_stray = 1'b0;
      end else if (rvalid && rready) begin
        rvalid <= 1'b0;
        if (read_q[r_owner][0].beat == read_q[r_owner][0].len) begin
          void'(read_q[r_owner].pop_front());
          r_busy = 1'b0;
        end else begin
          read_q[r_owner][0].beat = read_q[r_owner][0].beat + 8'd1;
        end
      end
      if (!rvalid || rready) begin
        bit ready0;
        bit ready1;
        bit pick;
        ready0 = read_q[0].size() != 0 && read_q[0][0].due <= cycle && (!r_hold[0] || r_pass[0] != 0);
        ready1 = read_q[1].size() != 0 && read_q[1][0].due <= cycle && (!r_hold[1] || r_pass[1] != 0);
        pick = r_owner;
        if (r_busy && !interleave) begin
          ready0 = ready0 && r_owner == 1'b0;
          ready1 = ready1 && r_owner == 1'b1;
        end
        if (ready0 && ready1) begin
          if (interleave) begin
            pick = 1'($urandom_range(0, 1));
          end else begin
            pick = read_q[1][0].order < read_q[0][0].order;
          end
        end else if (ready0) begin
          pick = 1'b0;
        end else if (ready1) begin
          pick = 1'b1;
        end
        // A beat for an ID with no open burst
        if (stray_once && !r_busy && read_q[stray_id].size() == 0) begin
          stray_once = 1'b0;
          r_stray    = 1'b1;
          rvalid <= 1'b1;
          rid    <= stray_id;
          rdata  <= {8{32'h5712_A7BE}};
          rlast  <= stray_last;
          rresp  <= 2'b00;
        end else if ((ready0 || ready1) && chance(r_beat_pct)) begin
          transfer = read_q[pick][0];
          // a held reader gets only the beats passed to it
          if (r_hold[pick] && r_pass[pick] != 0) begin
            r_pass[pick]--;
          end
          r_owner = pick;
          r_busy  = 1'b1;
          rvalid <= 1'b1;
          rid    <= pick;
          rdata  <= read_line(transfer.line + 35'(transfer.beat));
          rlast  <= (transfer.beat == transfer.len) != rlast_flip_once;
          rlast_flip_once = 1'b0;
          rresp  <= 2'b00;
          if (r_error_once || (r_error_pct != 0 && chance(r_error_pct))) begin
            rresp <= 2'b10;
            r_error_once = 1'b0;
          end
        end
      end

      awready <= chance(aw_ready_pct);
      wready  <= chance(w_ready_pct);
      arready <= chance(ar_ready_pct);
    end
  end

endmodule
