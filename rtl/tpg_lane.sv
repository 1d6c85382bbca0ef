// -----------------------------------------------------------------------------
// tpg_lane.sv
// Pedestal subtraction and threshold for one lane
// -----------------------------------------------------------------------------

module tpg_lane
  import tpg_pkg::*;
(
  input  logic             clk,

  // Channel word of this lane, E0
  input  logic [13:0]      word,
  input  logic             phase,

  // Settings of channel k (index 0) and channel k+8 (index 1)
  input  logic [1:0]       enable,
  input  logic [1:0][9:0]  pedestal,
  input  logic [1:0][9:0]  threshold,

  // Lane value, E1
  output logic [9:0]       value
);

  logic [3:0]          word_type;
  logic [9:0]          payload;
  logic [9:0]          difference;
  logic signed [11:0]  margin;
  logic                keep;

  assign word_type = word[13:10];
  assign payload   = word[9:0];

  // Pedestal and threshold
  // The threshold test is a three-input difference beside the pedestal
  // subtraction, so the two carry chains are not in series. A margin of 0 or
  // more also means that the difference did not go below 0.
  assign difference = payload - pedestal[phase];
  assign margin     = {2'b0, payload} - {2'b0, pedestal[phase]} - {2'b0, threshold[phase]};
  assign keep       = (word_type == TYPE_ADC) & enable[phase] & (margin >= 0);

  // No reset: the value is reloaded every cycle and qualified by sum_valid.
  always_ff @(posedge clk) begin
    value <= keep ? difference : 10'd0;
  end

endmodule
