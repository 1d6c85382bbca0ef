// -----------------------------------------------------------------------------
// tpg_code_arbiter.sv
// Round-robin grant of held ToT codes
// -----------------------------------------------------------------------------

module tpg_code_arbiter #(
  parameter int    INDEX_BITS  = 3,
  parameter bit    GRANT_PHASE = 1'b0,
  localparam int   CHANNELS    = 2 ** INDEX_BITS
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Phase of the lane stage, E1
  input  logic                          phase_e1,

  // Holders and their channel settings
  input  logic [CHANNELS-1:0]           request,
  input  logic [CHANNELS-1:0][9:0]      code,
  input  logic [CHANNELS-1:0][7:0]      origin,
  input  logic [CHANNELS-1:0][9:0]      offset,
  input  logic [CHANNELS-1:0][11:0]     gain,
  output logic [CHANNELS-1:0]           grant,

  // Grant register, E2
  output logic                          grant_valid,
  output logic [INDEX_BITS-1:0]         grant_channel,
  output logic [9:0]                    grant_code,
  output logic [7:0]                    grant_origin,
  output logic [9:0]                    grant_offset,
  output logic [11:0]                   grant_gain
);

  logic [INDEX_BITS-1:0]  last;
  logic [CHANNELS-1:0]    after_last;
  logic [CHANNELS-1:0]    preferred;
  logic [CHANNELS-1:0]    candidates;
  logic [CHANNELS-1:0]    pick;
  logic [CHANNELS-1:0]    lower_taken;
  logic [INDEX_BITS-1:0]  pick_channel;
  logic [9:0]             pick_code;
  logic [7:0]             pick_origin;
  logic [9:0]             pick_offset;
  logic [11:0]            pick_gain;
  logic                   slot;

  // Priority from the last grant
  assign after_last[0] = 1'b0;
  for (genvar i = 1; i < CHANNELS; i++) begin : g_after_last
    assign after_last[i] = INDEX_BITS'(i) > last;
  end

  assign preferred  = request & after_last;
  assign candidates = (|preferred) ? preferred : request;

  // Lowest candidate
  assign lower_taken[0] = 1'b0;
  for (genvar i = 1; i < CHANNELS; i++) begin : g_lower_taken
    assign lower_taken[i] = lower_taken[i-1] | candidates[i-1];
  end

  assign pick = candidates & ~lower_taken;

  // Picked holder
  // The offset and gain are selected here with the code, so the first
  // linearizer stage starts its subtraction without a channel multiplexer.
  always_comb begin
    pick_channel = '0;
    pick_code    = '0;
    pick_origin  = '0;
    pick_offset  = '0;
    pick_gain    = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      pick_channel = pick_channel | ({INDEX_BITS{pick[i]}} & INDEX_BITS'(i));
      pick_code    = pick_code | ({10{pick[i]}} & code[i]);
      pick_origin  = pick_origin | ({8{pick[i]}} & origin[i]);
      pick_offset  = pick_offset | ({10{pick[i]}} & offset[i]);
      pick_gain    = pick_gain | ({12{pick[i]}} & gain[i]);
    end
  end

  // Grant slot, once per crossing
  assign slot  = phase_e1 == GRANT_PHASE;
  assign grant = slot ? pick : '0;

  // Grant state
  // After reset channel 0 has the highest priority.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      last        <= '1;
    end else begin
      grant_valid <= slot & (|request);
      if (slot & (|request)) begin
        last <= pick_channel;
      end
    end
  end

  // Grant data
  // No reset: these flops are reloaded every cycle and qualified by grant_valid.
  always_ff @(posedge clk) begin
    grant_channel <= pick_channel;
    grant_code    <= pick_code;
    grant_origin  <= pick_origin;
    grant_offset  <= pick_offset;
    grant_gain    <= pick_gain;
  end

endmodule
