// -----------------------------------------------------------------------------
// tpg_handshake_rx.sv
// Target side of a four-phase crossing
// -----------------------------------------------------------------------------

module tpg_handshake_rx (
  input  logic clk,
  input  logic rst_n,

  // From the requesting domain
  input  logic request,

  // Access control
  output logic start,
  input  logic done,
  output logic acknowledge
);

  logic request_synced;
  logic request_previous;

  // Request
  // The synchronizer and the edge flop reset to 1, so a request that is still
  // high when this domain leaves reset is never taken. The requesting side
  // refuses that access when it sees the reset.
  tpg_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_synced;
    end
  end

  assign start = request_synced & ~request_previous & ~acknowledge;

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= done | (acknowledge & request_synced);
    end
  end

endmodule
