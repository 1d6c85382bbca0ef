// -----------------------------------------------------------------------------
// tpg_cell_sums.sv
// Trigger-cell adder trees and accepted start count
// -----------------------------------------------------------------------------

module tpg_cell_sums (
  input  logic             clk,
  input  logic             rst_n,

  // Accepted starts of both halves, before E1
  input  logic [15:0]      start_accepted,

  // Lane stage, E1
  input  logic             run_e1,
  input  logic             phase_e1,
  input  logic [7:0][9:0]  lane_value,

  // Partition outputs, E2
  output logic             sum_valid,
  output logic             sum_half,
  output logic [11:0]      sum_cell_lo,
  output logic [11:0]      sum_cell_hi,
  output logic [3:0]       sum_starts
);

  logic [3:0]         start_count;
  logic [3:0]         starts_e1;
  logic [3:0][10:0]   pair;

  // Accepted starts
  // Only the half in the input register updates its state machines, so the
  // two halves are merged before counting.
  tpg_bit_count u_start_count (
    .bits   (start_accepted[7:0] | start_accepted[15:8]),
    .count  (start_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starts_e1 <= 4'd0;
    end else begin
      starts_e1 <= start_count;
    end
  end

  // Lane pairs
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair[i] = {1'b0, lane_value[2*i]} + {1'b0, lane_value[2*i+1]};
  end

  // Output marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid  <= 1'b0;
      sum_half   <= 1'b0;
      sum_starts <= 4'd0;
    end else begin
      sum_valid  <= run_e1;
      sum_half   <= phase_e1;
      sum_starts <= starts_e1;
    end
  end

  // Cell sums
  // No reset: the sums are reloaded every cycle and qualified by sum_valid.
  always_ff @(posedge clk) begin
    sum_cell_lo <= {1'b0, pair[0]} + {1'b0, pair[1]};
    sum_cell_hi <= {1'b0, pair[2]} + {1'b0, pair[3]};
  end

endmodule
