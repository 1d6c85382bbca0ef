// -----------------------------------------------------------------------------
// tpg_top.sv
// Trigger-primitive generator top level
// -----------------------------------------------------------------------------

module tpg_top (
  // Front-end bus, south edge
  input  logic [447:0]  fe_data,
  input  logic          fe_first,

  // Trigger output, north edge
  output logic [119:0]  trg_data,
  output logic          trg_valid,
  input  logic          trg_ready,

  // Clocks and resets, west edge
  input  logic          ref_clk,
  input  logic          ref_rst_n,
  input  logic          core_rst_n,
  input  logic          sc_clk,
  input  logic          sc_rst_n,

  // Register port, west edge
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // Test, west edge
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  // The top's own chains (scan_in[9:8]) are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]    scan_out
);

  import tpg_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic                                 pll_clock;
  logic                                 pll_lock;
  logic                                 pll_en;
  logic [7:0]                           pll_trim;

  logic                                 clk_core;
  logic                                 clk_ref;
  logic                                 clk_sc;

  logic                                 core_reset_request_n;
  logic                                 sc_reset_n;

  // The slow-control domain samples the core and ref resets through its own
  // synchronizers to report them and to refuse accesses.
  /* verilator lint_off SYNCASYNCNET */
  logic                                 core_reset_n;
  logic                                 ref_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  // The PLL reference is taken ahead of the test mux.
  tpg_pll u_pll (
    .REF    (ref_clk),
    .EN     (pll_en),
    .TRIM   (pll_trim),
    .CLKOUT (pll_clock),
    .LOCK   (pll_lock)
  );

  // Test clock muxes
  tpg_clock_mux u_core_clock_mux (
    .clk_func (pll_clock),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_core)
  );

  tpg_clock_mux u_ref_clock_mux (
    .clk_func (ref_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_ref)
  );

  tpg_clock_mux u_sc_clock_mux (
    .clk_func (sc_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_sc)
  );

  // Domain resets
  // The core is held in reset until the PLL locks. Test mode drops the lock
  // term because the PLL is bypassed there.
  assign core_reset_request_n = core_rst_n & (pll_lock | test_mode);

  tpg_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (core_reset_request_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  tpg_reset_sync u_ref_reset_sync (
    .clk        (clk_ref),
    .rst_n      (ref_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ref_reset_n)
  );

  tpg_reset_sync u_sc_reset_sync (
    .clk        (clk_sc),
    .rst_n      (sc_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sc_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Register port and control registers
  // ---------------------------------------------------------------------------

  logic                                 request_write;
  logic [12:0]                          request_addr;
  logic [31:0]                          request_wdata;

  logic                                 ref_req;
  logic                                 ref_ack;
  logic [31:0]                          ref_rdata;
  logic                                 core_req;
  logic                                 core_ack;
  logic [31:0]                          core_rdata;

  logic                                 xing_run;
  logic                                 xing_phase;
  logic [7:0]                           xing_tag;
  logic                                 fe_first_error;
  logic                                 fe_first_error_clear;

  logic [3:0]                           cfg_valid;
  logic                                 cfg_write;
  logic [6:0]                           cfg_addr;
  logic [31:0]                          cfg_wdata;
  logic [3:0][31:0]                     cfg_rdata;

  logic                                 lost_event;
  logic [TRACKER_ERROR_LANES-1:0]       tracker_error_event;

  // Slow-control domain
  tpg_reg_port u_reg_port (
    .clk           (clk_sc),
    .rst_n         (sc_reset_n),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .pll_lock      (pll_lock),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .ref_req       (ref_req),
    .ref_ack       (ref_ack),
    .ref_rdata     (ref_rdata),
    .ref_rst_n     (ref_reset_n),
    .core_req      (core_req),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_rst_n    (core_reset_n)
  );

  // Reference domain
  tpg_pll_ctrl u_pll_ctrl (
    .clk            (clk_ref),
    .rst_n          (ref_reset_n),
    .test_mode      (test_mode),
    .request        (ref_req),
    .acknowledge    (ref_ack),
    .read_data      (ref_rdata),
    .request_write  (request_write),
    .request_addr   (request_addr[11:0]),
    .request_trim   (request_wdata[15:8]),
    .request_enable (request_wdata[0]),
    .pll_en         (pll_en),
    .pll_trim       (pll_trim)
  );

  // Core domain
  tpg_core_regs u_core_regs (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .request              (core_req),
    .acknowledge          (core_ack),
    .read_data            (core_rdata),
    .request_write        (request_write),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rdata            (cfg_rdata),
    .running              (xing_run),
    .fe_first_error       (fe_first_error),
    .fe_first_error_clear (fe_first_error_clear),
    .lost_event           (lost_event),
    .tracker_error_event  (tracker_error_event)
  );

  tpg_crossing_counter u_crossing_counter (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .fe_first       (fe_first),
    .error_clear    (fe_first_error_clear),
    .xing_run       (xing_run),
    .xing_phase     (xing_phase),
    .xing_tag       (xing_tag),
    .fe_first_error (fe_first_error)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  logic [3:0]                           sum_valid;
  logic [3:0]                           sum_half;
  logic [3:0][11:0]                     sum_cell_lo;
  logic [3:0][11:0]                     sum_cell_hi;
  logic [3:0][3:0]                      sum_starts;

  logic [3:0][NUM_LIN-1:0]              cor_valid;
  logic [3:0][NUM_LIN-1:0][15:0]        cor_energy;
  logic [3:0][NUM_LIN-1:0][1:0]         cor_cell;
  logic [3:0][NUM_LIN-1:0][7:0]         cor_tag;

  tpg_part u_part0 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .fe_data     (fe_data[111:0]),
    .xing_run    (xing_run),
    .xing_phase  (xing_phase),
    .xing_tag    (xing_tag),
    .sum_valid   (sum_valid[0]),
    .sum_half    (sum_half[0]),
    .sum_cell_lo (sum_cell_lo[0]),
    .sum_cell_hi (sum_cell_hi[0]),
    .sum_starts  (sum_starts[0]),
    .cor_valid   (cor_valid[0]),
    .cor_energy  (cor_energy[0]),
    .cor_cell    (cor_cell[0]),
    .cor_tag     (cor_tag[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  tpg_part u_part1 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .fe_data     (fe_data[223:112]),
    .xing_run    (xing_run),
    .xing_phase  (xing_phase),
    .xing_tag    (xing_tag),
    .sum_valid   (sum_valid[1]),
    .sum_half    (sum_half[1]),
    .sum_cell_lo (sum_cell_lo[1]),
    .sum_cell_hi (sum_cell_hi[1]),
    .sum_starts  (sum_starts[1]),
    .cor_valid   (cor_valid[1]),
    .cor_energy  (cor_energy[1]),
    .cor_cell    (cor_cell[1]),
    .cor_tag     (cor_tag[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  tpg_part u_part2 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .fe_data     (fe_data[335:224]),
    .xing_run    (xing_run),
    .xing_phase  (xing_phase),
    .xing_tag    (xing_tag),
    .sum_valid   (sum_valid[2]),
    .sum_half    (sum_half[2]),
    .sum_cell_lo (sum_cell_lo[2]),
    .sum_cell_hi (sum_cell_hi[2]),
    .sum_starts  (sum_starts[2]),
    .cor_valid   (cor_valid[2]),
    .cor_energy  (cor_energy[2]),
    .cor_cell    (cor_cell[2]),
    .cor_tag     (cor_tag[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  tpg_part u_part3 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .fe_data     (fe_data[447:336]),
    .xing_run    (xing_run),
    .xing_phase  (xing_phase),
    .xing_tag    (xing_tag),
    .sum_valid   (sum_valid[3]),
    .sum_half    (sum_half[3]),
    .sum_cell_lo (sum_cell_lo[3]),
    .sum_cell_hi (sum_cell_hi[3]),
    .sum_starts  (sum_starts[3]),
    .cor_valid   (cor_valid[3]),
    .cor_energy  (cor_energy[3]),
    .cor_cell    (cor_cell[3]),
    .cor_tag     (cor_tag[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // The top's own chains exist only after scan insertion.
  assign scan_out[9:8] = 2'b00;

  // ---------------------------------------------------------------------------
  // SRAM ring
  // ---------------------------------------------------------------------------

  logic [7:0]                           ram_wr_en;
  logic [7:0][7:0]                      ram_wr_addr;
  logic [7:0][31:0]                     ram_wr_data;
  logic [7:0]                           ram_rd_en;
  logic [7:0][7:0]                      ram_rd_addr;
  logic [7:0][31:0]                     ram_rd_data;

  tpg_ring u_ring (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .xing_run            (xing_run),
    .xing_phase          (xing_phase),
    .xing_tag            (xing_tag),
    .sum_valid           (sum_valid),
    .sum_half            (sum_half),
    .sum_cell_lo         (sum_cell_lo),
    .sum_cell_hi         (sum_cell_hi),
    .sum_starts          (sum_starts),
    .cor_valid           (cor_valid),
    .cor_energy          (cor_energy),
    .cor_cell            (cor_cell),
    .cor_tag             (cor_tag),
    .ram_wr_en           (ram_wr_en),
    .ram_wr_addr         (ram_wr_addr),
    .ram_wr_data         (ram_wr_data),
    .ram_rd_en           (ram_rd_en),
    .ram_rd_addr         (ram_rd_addr),
    .ram_rd_data         (ram_rd_data),
    .trg_data            (trg_data),
    .trg_valid           (trg_valid),
    .trg_ready           (trg_ready),
    .lost_event          (lost_event),
    .tracker_error_event (tracker_error_event)
  );

  // Partition p keeps cells 0 and 1 in u_ram(2p) and cells 2 and 3 in u_ram(2p+1)
  tpg_ram_256x32 u_ram0 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en[0]),
    .wr_addr (ram_wr_addr[0]),
    .wr_data (ram_wr_data[0]),
    .rd_en   (ram_rd_en[0]),
    .rd_addr (ram_rd_addr[0]),
    .rd_data (ram_rd_data[0])
  );

  tpg_ram_256x32 u_ram1 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en[1]),
    .wr_addr (ram_wr_addr[1]),
    .wr_data (ram_wr_data[1]),
    .rd_en   (ram_rd_en[1]),
    .rd_addr (ram_rd_addr[1]),
    .rd_data (ram_rd_data[1])
  );

  tpg_ram_256x32 u_ram2 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en[2]),
    .wr_addr (ram_wr_addr[2]),
    .wr_data (ram_wr_data[2]),
    .rd_en   (ram_rd_en[2]),
    .rd_addr (ram_rd_addr[2]),
    .rd_data (ram_rd_data[2])
  );

  tpg_ram_256x32 u_ram3 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en[3]),
    .wr_addr (ram_wr_addr[3]),
    .wr_data (ram_wr_data[3]),
    .rd_en   (ram_rd_en[3]),
    .rd_addr (ram_rd_addr[3]),
    .rd_data (ram_rd_data[3])
  );

  tpg_ram_256x32 u_ram4 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en[4]),
    .wr_addr (ram_wr_addr[4]),
    .wr_data (ram_wr_data[4]),
    .rd_en   (ram_rd_en[4]),
    .rd_addr (ram_rd_addr[4]),
    .rd_data (ram_rd_data[4])
  );

  tpg_ram_256x32 u_ram5 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en[5]),
    .wr_addr (ram_wr_addr[5]),
    .wr_data (ram_wr_data[5]),
    .rd_en   (ram_rd_en[5]),
    .rd_addr (ram_rd_addr[5]),
    .rd_data (ram_rd_data[5])
  );

  tpg_ram_256x32 u_ram6 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en[6]),
    .wr_addr (ram_wr_addr[6]),
    .wr_data (ram_wr_data[6]),
    .rd_en   (ram_rd_en[6]),
    .rd_addr (ram_rd_addr[6]),
    .rd_data (ram_rd_data[6])
  );

  tpg_ram_256x32 u_ram7 (
    .clk     (clk_core),
    .wr_en   (ram_wr_en[7]),
    .wr_addr (ram_wr_addr[7]),
    .wr_data (ram_wr_data[7]),
    .rd_en   (ram_rd_en[7]),
    .rd_addr (ram_rd_addr[7]),
    .rd_data (ram_rd_data[7])
  );

endmodule
