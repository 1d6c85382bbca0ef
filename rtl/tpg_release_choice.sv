// -----------------------------------------------------------------------------
// tpg_release_choice.sv
// First ready row at or after a start row
// -----------------------------------------------------------------------------

module tpg_release_choice (
  input  logic [255:0]  ready,
  input  logic [7:0]    start,
  output logic          found,
  output logic [3:0]    group,
  output logic [3:0]    index
);

  logic [15:0]       group_any;
  logic [15:0][3:0]  group_first;
  logic [15:0]       start_bits;
  logic [15:0]       upper_bits;
  logic [15:0]       later_groups;
  logic              upper_found;
  logic [3:0]        upper_first;
  logic [3:0]        other_group;
  logic [3:0]        other_first;

  // Lowest set bit of 16
  function automatic logic [3:0] first_one(logic [15:0] bits);
    first_one = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_one = 4'(i);
      end
    end
  endfunction

  // Groups of 16 rows, each with its first ready row found in parallel
  for (genvar j = 0; j < 16; j++) begin : g_group
    assign group_any[j]   = |ready[16*j +: 16];
    assign group_first[j] = first_one(ready[16*j +: 16]);
  end

  // The scan runs from the start row to the end of its group, then through
  // the later groups, then wraps to group 0. Rows of the start group below the
  // start come last, and then no other group has a ready row, so the start
  // group and the other groups are searched side by side.
  assign start_bits  = ready[16*start[7:4] +: 16];
  assign upper_bits  = start_bits & (16'hFFFF << start[3:0]);
  assign upper_found = |upper_bits;
  assign upper_first = first_one(upper_bits);

  assign later_groups = group_any & (16'hFFFE << start[7:4]);
  assign other_group  = (|later_groups) ? first_one(later_groups) : first_one(group_any);
  assign other_first  = group_first[other_group];

  assign group = upper_found ? start[7:4] : other_group;
  assign index = upper_found ? upper_first : other_first;
  assign found = |group_any;

endmodule
