// -----------------------------------------------------------------------------
// tpg_part.sv
// Sixteen-channel trigger partition
// -----------------------------------------------------------------------------

module tpg_part #(
  parameter int NUM_LIN = tpg_pkg::NUM_LIN
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Front-end half word and crossing marks
  input  logic [111:0]            fe_data,
  input  logic                    xing_run,
  input  logic                    xing_phase,
  input  logic [7:0]              xing_tag,

  // Base sums of one channel half
  output logic                    sum_valid,
  output logic                    sum_half,
  output logic [11:0]             sum_cell_lo,
  output logic [11:0]             sum_cell_hi,
  output logic [3:0]              sum_starts,

  // ToT corrections, one lane per linearizer
  output logic [NUM_LIN-1:0]      cor_valid,
  output logic [16*NUM_LIN-1:0]   cor_energy,
  output logic [2*NUM_LIN-1:0]    cor_cell,
  output logic [8*NUM_LIN-1:0]    cor_tag,

  // Register bus
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [6:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic [31:0]             cfg_rdata,

  // Scan
  // scan_en and scan_in are connected when the flow inserts the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]              scan_out
);

  import tpg_pkg::*;

  localparam int  LIN_INDEX_BITS = (NUM_LIN == 1) ? 4 : 3;
  localparam int  LIN_CHANNELS   = 2 ** LIN_INDEX_BITS;

  logic [111:0]      data_e0;
  logic              run_e0;
  logic              phase_e0;
  logic [7:0]        tag_e0;
  logic              run_e1;
  logic              phase_e1;
  logic [7:0][9:0]   lane_value;

  logic [15:0]       enable;
  logic [15:0][9:0]  pedestal;
  logic [15:0][9:0]  threshold;
  logic [15:0][9:0]  offset;
  logic [15:0][11:0] gain;

  logic [15:0]       request;
  logic [15:0][9:0]  held_code;
  logic [15:0][7:0]  held_origin;
  logic [15:0]       grant;
  logic [15:0]       start_accepted;
  logic [15:0]       start_dropped;
  logic [15:0]       clamped;
  logic [15:0]       protocol_error;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  tpg_part_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .fe_data     (fe_data),
    .xing_run    (xing_run),
    .xing_phase  (xing_phase),
    .xing_tag    (xing_tag),
    .data_e0     (data_e0),
    .run_e0      (run_e0),
    .phase_e0    (phase_e0),
    .tag_e0      (tag_e0),
    .run_e1      (run_e1),
    .phase_e1    (phase_e1)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < HALF_CHANNELS; k++) begin : g_lane
    tpg_lane u_lane (
      .clk        (clk),
      .word       (data_e0[14*k +: 14]),
      .phase      (phase_e0),
      .enable     ({enable[k+8], enable[k]}),
      .pedestal   ({pedestal[k+8], pedestal[k]}),
      .threshold  ({threshold[k+8], threshold[k]}),
      .value      (lane_value[k])
    );
  end

  // ---------------------------------------------------------------------------
  // ToT state machines
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < PART_CHANNELS; c++) begin : g_tot
    tpg_tot_fsm #(
      .HALF  (c >= HALF_CHANNELS)
    ) u_tot (
      .clk             (clk),
      .rst_n           (rst_n),
      .run             (run_e0),
      .phase           (phase_e0),
      .tag             (tag_e0),
      .word            (data_e0[14*(c%HALF_CHANNELS) +: 14]),
      .enable          (enable[c]),
      .request         (request[c]),
      .code            (held_code[c]),
      .origin          (held_origin[c]),
      .grant           (grant[c]),
      .start_accepted  (start_accepted[c]),
      .start_dropped   (start_dropped[c]),
      .clamped         (clamped[c]),
      .protocol_error  (protocol_error[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Cell sums
  // ---------------------------------------------------------------------------

  tpg_cell_sums u_sums (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_accepted  (start_accepted),
    .run_e1          (run_e1),
    .phase_e1        (phase_e1),
    .lane_value      (lane_value),
    .sum_valid       (sum_valid),
    .sum_half        (sum_half),
    .sum_cell_lo     (sum_cell_lo),
    .sum_cell_hi     (sum_cell_hi),
    .sum_starts      (sum_starts)
  );

  // ---------------------------------------------------------------------------
  // Arbiters and linearizers
  // ---------------------------------------------------------------------------

  // Each arbiter grants in the cycle after the half of its last channel has
  // updated, so with one linearizer it waits for phase 1.
  for (genvar l = 0; l < NUM_LIN; l++) begin : g_lin
    localparam int  FIRST = l * LIN_CHANNELS;

    logic                       grant_valid;
    logic [LIN_INDEX_BITS-1:0]  grant_channel;
    logic [9:0]                 grant_code;
    logic [7:0]                 grant_origin;
    logic [9:0]                 grant_offset;
    logic [11:0]                grant_gain;

    tpg_code_arbiter #(
      .INDEX_BITS   (LIN_INDEX_BITS),
      .GRANT_PHASE  (FIRST + LIN_CHANNELS > HALF_CHANNELS)
    ) u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .phase_e1       (phase_e1),
      .request        (request[FIRST +: LIN_CHANNELS]),
      .code           (held_code[FIRST +: LIN_CHANNELS]),
      .origin         (held_origin[FIRST +: LIN_CHANNELS]),
      .offset         (offset[FIRST +: LIN_CHANNELS]),
      .gain           (gain[FIRST +: LIN_CHANNELS]),
      .grant          (grant[FIRST +: LIN_CHANNELS]),
      .grant_valid    (grant_valid),
      .grant_channel  (grant_channel),
      .grant_code     (grant_code),
      .grant_origin   (grant_origin),
      .grant_offset   (grant_offset),
      .grant_gain     (grant_gain)
    );

    tpg_linearizer #(
      .INDEX_BITS     (LIN_INDEX_BITS),
      .FIRST_CHANNEL  (FIRST)
    ) u_linearizer (
      .clk            (clk),
      .rst_n          (rst_n),
      .grant_valid    (grant_valid),
      .grant_channel  (grant_channel),
      .grant_code     (grant_code),
      .grant_origin   (grant_origin),
      .grant_offset   (grant_offset),
      .grant_gain     (grant_gain),
      .cor_valid      (cor_valid[l]),
      .cor_energy     (cor_energy[16*l +: 16]),
      .cor_cell       (cor_cell[2*l +: 2]),
      .cor_tag        (cor_tag[8*l +: 8])
    );
  end

  // ---------------------------------------------------------------------------
  // Configuration and counters
  // ---------------------------------------------------------------------------

  tpg_part_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .start_dropped   (start_dropped),
    .clamped         (clamped),
    .protocol_error  (protocol_error),
    .enable          (enable),
    .pedestal        (pedestal),
    .threshold       (threshold),
    .offset          (offset),
    .gain            (gain)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched by the flow, which also drives scan_out.
  assign scan_out = 2'b00;

endmodule
