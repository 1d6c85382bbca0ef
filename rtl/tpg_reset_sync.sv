// -----------------------------------------------------------------------------
// tpg_reset_sync.sv
// Reset synchronizer with test-mode bypass
// -----------------------------------------------------------------------------

module tpg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Asynchronous assert, synchronized release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the pin drives the domain reset directly, so the tester
  // controls every flop's reset and the synchronizer flops can be scanned.
  assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
