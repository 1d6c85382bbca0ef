// -----------------------------------------------------------------------------
// tpg_part_input.sv
// Partition input register and crossing marks
// -----------------------------------------------------------------------------

module tpg_part_input (
  input  logic          clk,
  input  logic          rst_n,

  // Partition inputs
  input  logic [111:0]  fe_data,
  input  logic          xing_run,
  input  logic          xing_phase,
  input  logic [7:0]    xing_tag,

  // Sampled word, E0
  output logic [111:0]  data_e0,
  output logic          run_e0,
  output logic          phase_e0,
  output logic [7:0]    tag_e0,

  // Marks of the lane stage, E1
  output logic          run_e1,
  output logic          phase_e1
);

  // Crossing marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_e0   <= 1'b0;
      phase_e0 <= 1'b0;
      run_e1   <= 1'b0;
      phase_e1 <= 1'b0;
    end else begin
      run_e0   <= xing_run;
      phase_e0 <= xing_phase;
      run_e1   <= run_e0;
      phase_e1 <= phase_e0;
    end
  end

  // Channel words and tag
  // No reset: both are reloaded every cycle, and nothing downstream acts on
  // them unless run_e0 is set.
  always_ff @(posedge clk) begin
    data_e0 <= fe_data;
    tag_e0  <= xing_tag;
  end

endmodule
