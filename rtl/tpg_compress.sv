// -----------------------------------------------------------------------------
// tpg_compress.sv
// 16-bit sum to 7-bit floating point
// -----------------------------------------------------------------------------

module tpg_compress (
  input  logic [15:0] value,
  output logic [6:0]  code
);

  // Leading one, truncated mantissa
  always_comb begin
    code = {4'd0, value[2:0]};
    for (int position = 3; position < 16; position++) begin
      if (value[position]) begin
        code = {4'(position - 2), value[position-1 -: 3]};
      end
    end
  end

endmodule
