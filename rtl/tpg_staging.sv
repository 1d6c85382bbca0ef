// -----------------------------------------------------------------------------
// tpg_staging.sv
// Two-entry release staging buffer of one SRAM
// -----------------------------------------------------------------------------

module tpg_staging (
  input  logic         clk,
  input  logic         test_mode,

  // Release read data, captured at the edge after the read
  input  logic         load,
  input  logic         load_slot,
  input  logic [31:0]  load_data,

  // Entry of the release head
  input  logic         head_slot,
  output logic [31:0]  head_data
);

  logic [1:0][31:0] entry;

  // Entries
  // The entries have no reset, because the release logic counts which of
  // them hold data. A clock gate per entry replaces the load multiplexer.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [31:0]  stored;

    tpg_clock_gate u_gate (
      .clk         (clk),
      .enable      (load & (load_slot == 1'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= load_data;
    end

    assign entry[i] = stored;
  end

  assign head_data = entry[head_slot];

endmodule
