// -----------------------------------------------------------------------------
// tpg_rmw.sv
// Read-modify-write engine and ports of one SRAM
// -----------------------------------------------------------------------------

module tpg_rmw #(
  parameter bit HALF = 1'b0,
  parameter bit WAIT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Phase of the crossing on sum_* at the coming edge
  input  logic         phase_next,

  // Base write from the partition's sum flops
  input  logic         base_slot,
  input  logic         base_blocked,
  input  logic [7:0]   base_row,
  input  logic [11:0]  base_cell_lo,
  input  logic [11:0]  base_cell_hi,

  // Correction from the linearizer
  input  logic         cor_valid,
  input  logic [15:0]  cor_energy,
  input  logic         cor_upper,
  input  logic [7:0]   cor_row,

  // Tracker entry of the correction captured at the coming edge
  input  logic         capture_pending,
  input  logic         capture_lost,

  // Write-back to the tracker
  output logic         writeback_valid,
  output logic [7:0]   writeback_row,
  input  logic         writeback_accept,
  output logic         writeback_error,

  // Release read
  output logic         port_busy,
  input  logic         release_read,
  input  logic [7:0]   release_row,

  // SRAM wrapper
  output logic         ram_wr_en,
  output logic [7:0]   ram_wr_addr,
  output logic [31:0]  ram_wr_data,
  output logic         ram_rd_en,
  output logic [7:0]   ram_rd_addr,
  input  logic [31:0]  ram_rd_data
);

  logic          slot_r;
  logic [7:0]    read_age;
  logic          read_window;

  logic          request_valid;
  logic [15:0]   request_energy;
  logic          request_upper;
  logic [7:0]    request_row;
  logic          read_valid;

  logic          stage_valid;
  logic          stage_window;
  logic          stage_write;
  logic          stage_decrement;
  logic          stage_forward;
  logic          stage_upper;
  logic [7:0]    stage_row;
  logic [15:0]   stage_energy;
  logic [31:0]   captured;
  logic          stage_clk;
  logic          capture_clk;
  logic          capture_load;

  logic [15:0]   old_value;
  logic [4:0]    carry;
  logic [16:0]   total;
  logic [15:0]   new_value;
  logic [31:0]   merged;
  logic          writeback_slot;
  logic          writeback_write;

  // ---------------------------------------------------------------------------
  // Slot
  // ---------------------------------------------------------------------------

  // Each engine keeps its own copy of the phase, which would otherwise fan
  // out to every SRAM port across the die. slot_r is high before an R edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_r <= ~HALF;
    end else begin
      slot_r <= phase_next == HALF;
    end
  end

  // ---------------------------------------------------------------------------
  // Correction buffer
  // ---------------------------------------------------------------------------

  // With one linearizer the correction of an even SRAM always arrives in the
  // cycle before an R edge. The cor_* flops hold it for that cycle only, so it
  // waits here for the M edge.
  if (WAIT) begin : g_wait
    logic          held_valid;
    logic [15:0]   held_energy;
    logic          held_upper;
    logic [7:0]    held_row;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= cor_valid;
      end
    end

    // No reset: qualified by held_valid.
    always_ff @(posedge clk) begin
      held_energy <= cor_energy;
      held_upper  <= cor_upper;
      held_row    <= cor_row;
    end

    assign request_valid  = held_valid;
    assign request_energy = held_energy;
    assign request_upper  = held_upper;
    assign request_row    = held_row;
  end else begin : g_direct
    assign request_valid  = cor_valid;
    assign request_energy = cor_energy;
    assign request_upper  = cor_upper;
    assign request_row    = cor_row;
  end

  // ---------------------------------------------------------------------------
  // RMW read, edge n
  // ---------------------------------------------------------------------------

  // The window is tested here at the read edge: a correction is outside it
  // when its crossing is 64 or more older than the crossing on sum_*, taken
  // modulo 256. The read itself does not wait for the tracker.
  assign read_age    = base_row - request_row;
  assign read_window = read_age < 8'd64;
  assign read_valid  = request_valid & ~slot_r;
  assign port_busy   = read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_window  <= 1'b0;
      stage_forward <= 1'b0;
    end else if (!slot_r) begin
      stage_valid   <= request_valid;
      stage_window  <= read_valid & read_window;
      stage_forward <= writeback_write & (stage_row == request_row);
    end
  end

  // The tracker looks up the entry's count and lost flag in the cycle
  // before the capture edge. A refused or lost correction keeps its M slot,
  // and the word that it read is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_decrement <= 1'b0;
      stage_write     <= 1'b0;
    end else if (slot_r) begin
      stage_decrement <= stage_window & capture_pending;
      stage_write     <= stage_window & capture_pending & ~capture_lost;
    end
  end

  // No reset: qualified by stage_valid.
  tpg_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_upper  <= request_upper;
    stage_row    <= request_row;
    stage_energy <= request_energy;
  end

  // ---------------------------------------------------------------------------
  // Capture, edge n+1, and forwarding
  // ---------------------------------------------------------------------------

  // A word read at the edge that also latches a write-back of its row is
  // stale. The write-back word is loaded into the capture register at that
  // edge and kept over the stale read data.
  assign capture_load = writeback_write | (slot_r & stage_window & ~stage_forward);

  tpg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= writeback_write ? merged : ram_rd_data;
  end

  // ---------------------------------------------------------------------------
  // Saturating add and write-back, edge n+2
  // ---------------------------------------------------------------------------

  assign old_value = stage_upper ? captured[31:16] : captured[15:0];

  // Carry-select add in groups of four bits. Each group forms its sum for
  // both carries in parallel, so only the group selects ripple. A plain
  // 16-bit ripple add took 8 ns at ss, which the write-back across the SRAM
  // to its port 0 cannot afford.
  assign carry[0] = 1'b0;

  for (genvar g = 0; g < 4; g++) begin : g_add
    logic [4:0] sum_plain;
    logic [4:0] sum_carry;

    assign sum_plain = {1'b0, old_value[4*g +: 4]} + {1'b0, stage_energy[4*g +: 4]};
    assign sum_carry = 5'(({1'b0, old_value[4*g +: 4], 1'b1} + {1'b0, stage_energy[4*g +: 4], 1'b1}) >> 1);

    assign total[4*g +: 4] = carry[g] ? sum_carry[3:0] : sum_plain[3:0];
    assign carry[g+1]      = carry[g] ? sum_carry[4] : sum_plain[4];
  end

  assign total[16] = carry[4];
  assign new_value = total[16] ? 16'hFFFF : total[15:0];
  assign merged    = stage_upper ? {new_value, captured[15:0]} : {captured[31:16], new_value};

  assign writeback_slot  = stage_valid & ~slot_r;
  assign writeback_valid = stage_valid & stage_window;
  assign writeback_row   = stage_row;
  assign writeback_write = writeback_slot & stage_write & writeback_accept;
  assign writeback_error = writeback_slot & ~(stage_decrement & writeback_accept);

  // ---------------------------------------------------------------------------
  // SRAM ports
  // ---------------------------------------------------------------------------

  // Port 0: base write at R edges, write-back at M edges
  assign ram_wr_en   = (base_slot & ~base_blocked) | writeback_write;
  assign ram_wr_addr = base_slot ? base_row : stage_row;
  assign ram_wr_data = base_slot ? {4'd0, base_cell_hi, 4'd0, base_cell_lo} : merged;

  // Port 1: RMW read at M edges, release read in every other slot
  assign ram_rd_en   = read_valid | release_read;
  assign ram_rd_addr = port_busy ? request_row : release_row;

endmodule
