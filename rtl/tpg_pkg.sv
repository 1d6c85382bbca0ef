// -----------------------------------------------------------------------------
// tpg_pkg.sv
// Shared sizes and channel word types
// -----------------------------------------------------------------------------

package tpg_pkg;

  // Size parameter
`ifdef TPG_NUM_LIN
  localparam int NUM_LIN = `TPG_NUM_LIN;
`else
  localparam int NUM_LIN = 2;
`endif

  // Channel word types
  // No hit and busy words cause no action, so no logic decodes their codes.
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [3:0] TYPE_NO_HIT    = 4'd0;
  localparam logic [3:0] TYPE_ADC       = 4'd1;
  localparam logic [3:0] TYPE_TOT_START = 4'd2;
  localparam logic [3:0] TYPE_TOT_BUSY  = 4'd3;
  localparam logic [3:0] TYPE_TOT_CODE  = 4'd4;
  /* verilator lint_on UNUSEDPARAM */

  // ToT limits
  localparam int         TOT_CLAMP_CROSSINGS = 16;
  localparam logic [9:0] TOT_CLAMP_CODE      = 10'd1023;

  // Partition sizes
  localparam int PART_CHANNELS = 16;
  localparam int HALF_CHANNELS = 8;

  // Partition register offsets
  localparam logic [6:0] REG_DROP_COUNT      = 7'h40;
  localparam logic [6:0] REG_PROTOCOL_ERRORS = 7'h41;
  localparam logic [6:0] REG_CLAMP_COUNT     = 7'h42;

  // Register port targets, reg_addr[15:12]
  localparam logic [3:0] TARGET_SC        = 4'h0;
  localparam logic [3:0] TARGET_REF       = 4'h1;
  localparam logic [3:0] TARGET_CORE      = 4'h2;
  localparam logic [3:0] TARGET_PARTITION = 4'h3;

  // Top register offsets, reg_addr[11:0]
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h001;
  localparam logic [11:0] REG_PLL_CTRL       = 12'h000;
  localparam logic [11:0] REG_CORE_STATUS    = 12'h000;
  localparam logic [11:0] REG_LOST_COUNT     = 12'h001;
  localparam logic [11:0] REG_TRACKER_ERRORS = 12'h002;

  // Register values
  localparam logic [31:0] CHIP_ID          = 32'h5450_4701;
  localparam logic [7:0]  PLL_TRIM_DEFAULT = 8'h80;

  // Tracker error lanes: four write-backs and one re-initialisation per cycle
  localparam int TRACKER_ERROR_LANES      = 5;
  localparam int TRACKER_ERROR_COUNT_BITS = 3;

endpackage
