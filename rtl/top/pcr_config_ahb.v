// ============================================================================
// pcr_config_ahb.v : AHB-Lite slave and fabric side of the crossing
// ============================================================================

module pcr_config_ahb (
  input         hclk,
  input         hresetn,
  input         hrst_n,

  // AHB-Lite
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output        ahb_hresp,

  // Crossing to the core, request and acknowledge are synchronized outside
  input         core_up,
  input         ack,
  input  [31:0] core_rdata,
  output        req,
  output        req_write,
  output        req_mapped,
  output [3:0]  req_index,
  output [24:0] req_wdata
);

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_DATA    = 3'd1;
  localparam [2:0] STATE_REQUEST = 3'd2;
  localparam [2:0] STATE_ERROR1  = 3'd3;
  localparam [2:0] STATE_ERROR2  = 3'd4;

  reg  [2:0]  state;
  reg         ready_out;
  reg         response;
  reg  [31:0] read_data;
  reg         request;
  reg         write;
  reg         mapped;
  reg  [3:0]  index;
  reg  [24:0] write_data;

  // Byte lanes, SEQ against NONSEQ and unmapped data bits play no part
  wire        unused_inputs = &{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[17:11], 1'b0};

  wire        start = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // A new address phase is sampled in the last cycle of every transfer,
  // including the second cycle of an ERROR response, and while the
  // synchronized reset is still low after the release of hresetn.
  wire        accept_address = ((state == STATE_IDLE) | (state == STATE_ERROR2) | ~hrst_n) & start;

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  // The synchronized reset stays low for two edges after hresetn is
  // released. An address phase sampled at either edge is taken, and the
  // transfer waits with an OKAY wait state until the reset has gone. Masters
  // drive IDLE in reset, so a true reset never holds a state.
  reg         early_take;

  always @(posedge hclk) begin
    early_take <= ~hrst_n & start;
  end

  always @(posedge hclk) begin
    if (!hrst_n) begin
      request <= 1'b0;
      if (start) begin
        ready_out <= 1'b0;
        response  <= 1'b0;
        state     <= STATE_DATA;
      end else if (!early_take) begin
        ready_out <= 1'b1;
        response  <= 1'b0;
        state     <= STATE_IDLE;
      end
    end else begin
      case (state)
        STATE_IDLE, STATE_ERROR2: begin
          if (accept_address) begin
            ready_out <= 1'b0;
            response  <= ~core_up;
            state     <= core_up ? STATE_DATA : STATE_ERROR1;
          end else begin
            ready_out <= 1'b1;
            response  <= 1'b0;
            state     <= STATE_IDLE;
          end
        end
        STATE_DATA: begin
          if (!core_up) begin
            response <= 1'b1;
            state    <= STATE_ERROR1;
          end else if (!ack) begin
            request  <= 1'b1;
            state    <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (ack) begin
            request   <= 1'b0;
            ready_out <= 1'b1;
            state     <= STATE_IDLE;
          end else if (!core_up) begin
            request   <= 1'b0;
            response  <= 1'b1;
            state     <= STATE_ERROR1;
          end
        end
        default: begin
          ready_out <= 1'b1;
          state     <= STATE_ERROR2;
        end
      endcase
    end
  end

  // ==========================================================================
  // Payload
  // ==========================================================================

  // The payload is held from before the request rises until the
  // acknowledge has been seen, so the core samples it without a
  // synchronizer.
  always @(posedge hclk) begin
    if (accept_address) begin
      write  <= ahb_hwrite;
      mapped <= ahb_haddr[11:6] == 6'd0;
      index  <= ahb_haddr[5:2];
    end
    if (state == STATE_DATA) begin
      write_data <= {ahb_hwdata[31:18], ahb_hwdata[10:0]};
    end
    if ((state == STATE_REQUEST) & ack) begin
      read_data <= core_rdata;
    end
  end

  // HREADYOUT is high and the response OKAY from the assertion of hresetn
  // until an address phase is taken. The registers change only at the next
  // hclk edge, and a pulse can end before it, so while the synchronized
  // reset is low HREADYOUT shows only whether an address phase was taken in
  // reset. The path from hresetn is bounded in the constraints.
  assign ahb_hreadyout = ready_out | ~hresetn | (~hrst_n & ~early_take);
  assign ahb_hrdata    = read_data;
  assign ahb_hresp     = response & hresetn & hrst_n;
  assign req           = request;
  assign req_write     = write;
  assign req_mapped    = mapped;
  assign req_index     = index;
  assign req_wdata     = write_data;

endmodule
