// ==========================================================================
// rs_cdc_flush.v -- one side of the crossing flush handshake
// ==========================================================================

module rs_cdc_flush (
  input  wire clk,
  input  wire rst_n,
  input  wire peer_down,
  input  wire peer_request,
  input  wire peer_ack,
  output wire down,
  output reg  request,
  output reg  ack,
  output wire clear,
  output wire link_down
);

  // state[2] is the down flag that the peer samples
  localparam [2:0] RUN   = 3'b000;
  localparam [2:0] WAIT  = 3'b100;
  localparam [2:0] CLEAR = 3'b101;
  localparam [2:0] DONE  = 3'b110;

  reg  [2:0] state;
  reg        peer_down_last;
  wire       peer_down_sync;
  wire       peer_request_sync;
  wire       peer_ack_sync;
  wire       answered;
  wire       flushing;

  // --------------------------------------------------------------------------
  // Peer flags
  // --------------------------------------------------------------------------

  rs_sync #(
    .WIDTH (3)
  ) u_peer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({peer_down, peer_request, peer_ack}),
    .q     ({peer_down_sync, peer_request_sync, peer_ack_sync})
  );

  // --------------------------------------------------------------------------
  // Own flush request
  // --------------------------------------------------------------------------

  // Each reset toggles the request once and the peer echoes it, so an echo
  // of an earlier request is never taken for the answer to a new one. An
  // illegal state, as at power-up, restarts the flush with request 0.
  assign answered = (peer_ack_sync == request);

  always @(posedge clk) begin
    case (state)
      RUN: begin
        if (!rst_n) begin
          state   <= WAIT;
          request <= !request;
        end
      end
      WAIT: begin
        if (answered) begin
          state <= CLEAR;
        end
      end
      CLEAR: begin
        state <= DONE;
      end
      DONE: begin
        if (rst_n) begin
          state <= RUN;
        end else if (!answered) begin
          state <= WAIT;
        end
      end
      default: begin
        state   <= WAIT;
        request <= 1'b0;
      end
    endcase
  end

  assign down = state[2];

  // --------------------------------------------------------------------------
  // Answer to the peer
  // --------------------------------------------------------------------------

  // The echo is given while the peer is seen down, in reset too, so that a
  // reset of both domains together cannot deadlock.
  always @(posedge clk) begin
    if (peer_down_sync) begin
      ack <= peer_request_sync;
    end
  end

  always @(posedge clk) begin
    peer_down_last <= peer_down_sync;
  end

  // --------------------------------------------------------------------------
  // Crossing control
  // --------------------------------------------------------------------------

  assign flushing = !rst_n | (state == WAIT) | (state == CLEAR);

  // Sources are cleared only while the peer ignores them, either because it
  // is down itself or because it has answered this side's request.
  assign clear = peer_down_sync | (answered & flushing & state[2]);

  // Sinks hold and flags are forced while either side flushes, and for one
  // more cycle after the peer comes up so that its cleared sources settle.
  assign link_down = flushing | peer_down_sync | peer_down_last;

endmodule
