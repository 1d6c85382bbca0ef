// -----------------------------------------------------------------------------
// tpg_ring.sv
// SRAM ring, tracker, release and output FIFO
// -----------------------------------------------------------------------------

module tpg_ring (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,

  // Crossing counter
  input  logic                                      xing_run,
  input  logic                                      xing_phase,
  input  logic [7:0]                                xing_tag,

  // Partition base sums, partition p at index p
  input  logic [3:0]                                sum_valid,
  input  logic [3:0]                                sum_half,
  input  logic [3:0][11:0]                          sum_cell_lo,
  input  logic [3:0][11:0]                          sum_cell_hi,
  input  logic [3:0][3:0]                           sum_starts,

  // Partition corrections, partition p and linearizer l at index [p][l]
  input  logic [3:0][tpg_pkg::NUM_LIN-1:0]          cor_valid,
  input  logic [3:0][tpg_pkg::NUM_LIN-1:0][15:0]    cor_energy,
  input  logic [3:0][tpg_pkg::NUM_LIN-1:0][1:0]     cor_cell,
  input  logic [3:0][tpg_pkg::NUM_LIN-1:0][7:0]     cor_tag,

  // SRAM wrappers, u_ram(r) at index r
  output logic [7:0]                                ram_wr_en,
  output logic [7:0][7:0]                           ram_wr_addr,
  output logic [7:0][31:0]                          ram_wr_data,
  output logic [7:0]                                ram_rd_en,
  output logic [7:0][7:0]                           ram_rd_addr,
  input  logic [7:0][31:0]                          ram_rd_data,

  // Trigger output
  output logic [119:0]                              trg_data,
  output logic                                      trg_valid,
  input  logic                                      trg_ready,

  // Counter events
  output logic                                      lost_event,
  output logic [tpg_pkg::TRACKER_ERROR_LANES-1:0]   tracker_error_event
);

  import tpg_pkg::*;

  logic                   run_delayed;
  logic                   run_sampled;
  logic                   base_valid;
  logic                   base_half;
  logic [7:0]             base_tag;
  logic                   even_open;
  logic                   base_held;
  logic                   newest_lost;

  logic [7:0]             port_busy;
  logic [7:0]             writeback_valid;
  logic [7:0][7:0]        writeback_row;
  logic [7:0]             writeback_error;

  logic [3:0]             capture_pending;
  logic [3:0]             capture_lost;
  logic [3:0]             lane_writeback_accept;
  logic [255:0]           ready_set;
  logic                   reopen_error;

  logic [7:0]             release_read;
  logic [7:0][7:0]        release_row;
  logic [7:0]             stage_load;
  logic [7:0]             stage_slot;
  logic                   head_slot;
  logic [7:0]             head_tag;
  logic [7:0][31:0]       head_data;
  logic [15:0][6:0]       code;
  logic                   fifo_room;
  logic                   compress;

  // ---------------------------------------------------------------------------
  // Crossing on sum_*
  // ---------------------------------------------------------------------------

  // The xing_* flops lead the partition outputs by three cycles. Two words
  // later the phase is the same and the tag one higher.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delayed <= 1'b0;
      run_sampled <= 1'b0;
      base_valid  <= 1'b0;
      base_half   <= 1'b0;
      base_tag    <= 8'd0;
    end else begin
      run_delayed <= xing_run;
      run_sampled <= run_delayed;
      base_valid  <= run_sampled;
      base_half   <= xing_phase;
      base_tag    <= xing_tag - 8'd1;
    end
  end

  assign even_open = base_valid & ~base_half;

  // Ring full
  // The test at the even base write also stops the odd base write that
  // follows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_lost <= 1'b0;
      lost_event  <= 1'b0;
    end else begin
      if (even_open) begin
        newest_lost <= base_held;
      end
      lost_event <= even_open & base_held;
    end
  end

  // ---------------------------------------------------------------------------
  // RMW engines and staging, SRAM r = 2p + h
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < 8; r++) begin : g_sram
    localparam int P = r / 2;
    localparam int H = r % 2;

    logic         cor_sram_valid;
    logic [15:0]  cor_sram_energy;
    logic         cor_sram_upper;
    logic [7:0]   cor_sram_row;

    // Correction source
    // Linearizer h feeds SRAM 2p+h. A single linearizer feeds by cell.
    if (NUM_LIN == 2) begin : g_two
      assign cor_sram_valid  = cor_valid[P][H];
      assign cor_sram_energy = cor_energy[P][H];
      assign cor_sram_upper  = cor_cell[P][H][0];
      assign cor_sram_row    = cor_tag[P][H];
    end else begin : g_one
      assign cor_sram_valid  = cor_valid[P][0] & (cor_cell[P][0][1] == 1'(H));
      assign cor_sram_energy = cor_energy[P][0];
      assign cor_sram_upper  = cor_cell[P][0][0];
      assign cor_sram_row    = cor_tag[P][0];
    end

    tpg_rmw #(
      .HALF (1'(H)),
      .WAIT (NUM_LIN == 1 && H == 0)
    ) u_rmw (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .phase_next       (xing_phase),
      .base_slot        (sum_valid[P] & (sum_half[P] == 1'(H))),
      .base_blocked     ((H == 1) ? newest_lost : base_held),
      .base_row         (base_tag),
      .base_cell_lo     (sum_cell_lo[P]),
      .base_cell_hi     (sum_cell_hi[P]),
      .cor_valid        (cor_sram_valid),
      .cor_energy       (cor_sram_energy),
      .cor_upper        (cor_sram_upper),
      .cor_row          (cor_sram_row),
      .capture_pending  (capture_pending[P]),
      .capture_lost     (capture_lost[P]),
      .writeback_valid  (writeback_valid[r]),
      .writeback_row    (writeback_row[r]),
      .writeback_accept (lane_writeback_accept[P]),
      .writeback_error  (writeback_error[r]),
      .port_busy        (port_busy[r]),
      .release_read     (release_read[r]),
      .release_row      (release_row[r]),
      .ram_wr_en        (ram_wr_en[r]),
      .ram_wr_addr      (ram_wr_addr[r]),
      .ram_wr_data      (ram_wr_data[r]),
      .ram_rd_en        (ram_rd_en[r]),
      .ram_rd_addr      (ram_rd_addr[r]),
      .ram_rd_data      (ram_rd_data[r])
    );

    tpg_staging u_staging (
      .clk        (clk),
      .test_mode  (test_mode),
      .load       (stage_load[r]),
      .load_slot  (stage_slot[r]),
      .load_data  (ram_rd_data[r]),
      .head_slot  (head_slot),
      .head_data  (head_data[r])
    );
  end

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------

  tpg_tracker u_tracker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .base_valid           (base_valid),
    .base_half            (base_half),
    .base_tag             (base_tag),
    .base_starts          (sum_starts),
    .base_lost            (base_held),
    .xing_phase           (xing_phase),
    .xing_tag             (xing_tag),
    .writeback_next_valid (writeback_valid),
    .writeback_next_row   (writeback_row),
    .capture_pending      (capture_pending),
    .capture_lost         (capture_lost),
    .writeback_accept     (lane_writeback_accept),
    .ready_set            (ready_set),
    .reopen_error         (reopen_error)
  );

  // Error events, lanes 0 to 3 by partition and lane 4 for a reopened entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_error_event <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        tracker_error_event[p] <= writeback_error[2*p] | writeback_error[2*p+1];
      end
      tracker_error_event[4] <= reopen_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------

  tpg_release u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .base_open     (even_open),
    .base_tag      (base_tag),
    .base_held     (base_held),
    .ready_set     (ready_set),
    .port_busy     (port_busy),
    .release_read  (release_read),
    .release_row   (release_row),
    .stage_load    (stage_load),
    .stage_slot    (stage_slot),
    .head_slot     (head_slot),
    .head_tag      (head_tag),
    .fifo_room     (fifo_room),
    .compress      (compress)
  );

  // ---------------------------------------------------------------------------
  // Compression and output FIFO
  // ---------------------------------------------------------------------------

  // Sum s = 4p + j sits in SRAM s/2, cells 0 and 2 in bits 15:0.
  for (genvar s = 0; s < 16; s++) begin : g_sum
    tpg_compress u_compress (
      .value (head_data[s/2][16*(s%2) +: 16]),
      .code  (code[s])
    );
  end

  tpg_out_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (compress),
    .push_data  ({head_tag, code}),
    .room       (fifo_room),
    .trg_data   (trg_data),
    .trg_valid  (trg_valid),
    .trg_ready  (trg_ready)
  );

endmodule
