// -----------------------------------------------------------------------------
// tpg_linearizer.sv
// ToT code to energy, three stages
// -----------------------------------------------------------------------------

module tpg_linearizer #(
  parameter int    INDEX_BITS    = 3,
  parameter int    FIRST_CHANNEL = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Grant register, E2
  input  logic                          grant_valid,
  input  logic [INDEX_BITS-1:0]         grant_channel,
  input  logic [9:0]                    grant_code,
  input  logic [7:0]                    grant_origin,
  input  logic [9:0]                    grant_offset,
  input  logic [11:0]                   grant_gain,

  // Correction, E5
  output logic                          cor_valid,
  output logic [15:0]                   cor_energy,
  output logic [1:0]                    cor_cell,
  output logic [7:0]                    cor_tag
);

  logic [1:0]   grant_cell;
  logic [10:0]  excess;
  logic         valid_e3;
  logic         valid_e4;
  logic [1:0]   cell_e3;
  logic [1:0]   cell_e4;
  logic [7:0]   tag_e3;
  logic [7:0]   tag_e4;
  logic [9:0]   difference_e3;
  logic [11:0]  gain_e3;
  logic [16:0]  product_low_e4;
  logic [16:0]  product_high_e4;
  logic [21:0]  energy;

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e3  <= 1'b0;
      valid_e4  <= 1'b0;
      cor_valid <= 1'b0;
    end else begin
      valid_e3  <= grant_valid;
      valid_e4  <= valid_e3;
      cor_valid <= valid_e4;
    end
  end

  // E3: code above offset
  assign grant_cell = 2'((FIRST_CHANNEL + 32'(grant_channel)) / 4);
  assign excess     = {1'b0, grant_code} - {1'b0, grant_offset};

  // No reset on the data stages: they are reloaded every cycle and
  // qualified by the valids above.
  always_ff @(posedge clk) begin
    difference_e3 <= excess[10] ? 10'd0 : excess[9:0];
    gain_e3       <= grant_gain;
    cell_e3       <= grant_cell;
    tag_e3        <= grant_origin;
  end

  // E4: two partial products of five code bits each
  always_ff @(posedge clk) begin
    product_low_e4  <= gain_e3 * difference_e3[4:0];
    product_high_e4 <= gain_e3 * difference_e3[9:5];
    cell_e4         <= cell_e3;
    tag_e4          <= tag_e3;
  end

  // E5: sum and saturate
  assign energy = {5'd0, product_low_e4} + {product_high_e4, 5'd0};

  always_ff @(posedge clk) begin
    cor_energy <= (|energy[21:16]) ? 16'hFFFF : energy[15:0];
    cor_cell   <= cell_e4;
    cor_tag    <= tag_e4;
  end

endmodule
