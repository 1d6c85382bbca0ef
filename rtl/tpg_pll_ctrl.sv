// -----------------------------------------------------------------------------
// tpg_pll_ctrl.sv
// PLL_CTRL register in the reference domain
// -----------------------------------------------------------------------------

module tpg_pll_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Crossing from the slow-control domain
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Held request fields
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [7:0]  request_trim,
  input  logic        request_enable,

  // PLL control pins
  output logic        pll_en,
  output logic [7:0]  pll_trim
);

  import tpg_pkg::*;

  logic       start;
  logic       read_clk;
  logic       hit;
  logic [8:0] read_value;

  // Handshake
  // PLL_CTRL is written in the cycle of the start, so the access is done at once.
  tpg_handshake_rx u_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request),
    .start       (start),
    .done        (start),
    .acknowledge (acknowledge)
  );

  assign hit = request_addr == REG_PLL_CTRL;

  // PLL_CTRL
  // It stays off the clock gate, so its reset value applies even when the
  // reset is already low as simulation starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pll_en   <= 1'b1;
      pll_trim <= PLL_TRIM_DEFAULT;
    end else if (start && request_write && hit) begin
      pll_en   <= request_enable;
      pll_trim <= request_trim;
    end
  end

  // Read data, held until the next access
  tpg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_value <= hit ? {pll_trim, pll_en} : 9'd0;
  end

  assign read_data = {16'd0, read_value[8:1], 7'd0, read_value[0]};

endmodule
