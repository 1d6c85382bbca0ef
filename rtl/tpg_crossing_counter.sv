// -----------------------------------------------------------------------------
// tpg_crossing_counter.sv
// Crossing phase and tag, aligned by fe_first
// -----------------------------------------------------------------------------

module tpg_crossing_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fe_first,
  input  logic       error_clear,
  output logic       xing_run,
  output logic       xing_phase,
  output logic [7:0] xing_tag,
  output logic       fe_first_error
);

  logic counting;
  logic first_expected;
  logic mismatch;

  // The idle state is phase 0, tag 0 with run low, and after the start run or
  // phase is always high, so no separate start flag is kept.
  assign counting = xing_run | xing_phase;

  // Prediction of the next sampled word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_run   <= 1'b0;
      xing_phase <= 1'b0;
      xing_tag   <= 8'd0;
    end else begin
      xing_run   <= xing_run | xing_phase;
      xing_phase <= counting ? ~xing_phase : fe_first;
      xing_tag   <= xing_tag + {7'd0, xing_phase};
    end
  end

  // Alignment check
  assign first_expected = ~xing_phase & (xing_tag == 8'd0);
  assign mismatch       = counting & (fe_first ^ first_expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_first_error <= 1'b0;
    end else begin
      fe_first_error <= mismatch | (fe_first_error & ~error_clear);
    end
  end

endmodule
