// ===========================================================================
// flush_handshake.sv   One side of a FIFO flush request/acknowledge
// ===========================================================================

module flush_handshake (
  input  wire  clk,
  input  wire  rst_n,
  input  wire  peer_request,
  input  wire  peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic open,
  output wire  hold_pointers
);

  logic peer_request_sync;
  logic peer_acknowledge_sync;
  logic armed;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_request),
    .q     (peer_request_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_acknowledge),
    .q     (peer_acknowledge_sync)
  );

  // Own request, raised by reset
  // The request only drops on an acknowledge seen after a low one, so an
  // acknowledge still standing from an earlier round is never taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
      armed   <= 1'b0;
    end else if (request) begin
      if (!peer_acknowledge_sync) begin
        armed <= 1'b1;
      end else if (armed) begin
        request <= 1'b0;
      end
    end
  end

  // The pointers that the peer synchronizes must not move while the peer
  // may still be open, so they are cleared only at the edge that drops the
  // request, when the peer has acknowledged it.
  assign hold_pointers = request & ~(armed & peer_acknowledge_sync);

  // Answer to the peer, once the pointers here are cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= peer_request_sync & ~open;
    end
  end

  // Port state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= ~request & ~acknowledge & ~peer_request_sync & ~peer_acknowledge_sync;
    end
  end

endmodule
