// -----------------------------------------------------------------------------
// tpg_handshake_tx.sv
// Request side of a four-phase crossing
// -----------------------------------------------------------------------------

module tpg_handshake_tx (
  input  logic clk,
  input  logic rst_n,

  // Request control
  input  logic launch,
  input  logic withdraw,
  output logic request,

  // From the target domain
  input  logic acknowledge,
  input  logic target_rst_n,
  output logic acknowledged,
  output logic target_in_reset
);

  logic target_running;

  // Request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= launch | (request & ~withdraw);
    end
  end

  // Acknowledge
  tpg_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledged)
  );

  // Target reset state
  // The register port takes no access before this has sampled target_rst_n.
  tpg_sync #(
    .RESET_VALUE (1'b1)
  ) u_target_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (target_rst_n),
    .q     (target_running)
  );

  assign target_in_reset = ~target_running;

endmodule
