// -----------------------------------------------------------------------------
// tpg_bit_count.sv
// Number of set bits in one half
// -----------------------------------------------------------------------------

module tpg_bit_count (
  input  logic [7:0]  bits,
  output logic [3:0]  count
);

  logic [3:0][1:0]  pair;
  logic [1:0][2:0]  quad;

  // Adder tree
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
  end

  assign count = {1'b0, quad[0]} + {1'b0, quad[1]};

endmodule
