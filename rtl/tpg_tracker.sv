// -----------------------------------------------------------------------------
// tpg_tracker.sv
// Pending-pulse tracker over a 64-crossing window
// -----------------------------------------------------------------------------

module tpg_tracker (
  input  logic                clk,
  input  logic                rst_n,

  // Base writes of the crossing on sum_* this cycle
  input  logic                base_valid,
  input  logic                base_half,
  input  logic [7:0]          base_tag,
  input  logic [3:0][3:0]     base_starts,
  input  logic                base_lost,


  // Crossing counter, one crossing ahead of base_tag at the coming edge
  input  logic                xing_phase,
  input  logic [7:0]          xing_tag,

  // Corrections read at the last edge, SRAM r at index r, and the answer
  // for the capture edge, one lane per partition
  input  logic [7:0]          writeback_next_valid,
  input  logic [7:0][7:0]     writeback_next_row,
  output logic [3:0]          capture_pending,
  output logic [3:0]          capture_lost,
  output logic [3:0]          writeback_accept,

  // Crossings complete at the coming edge, by row
  output logic [255:0]        ready_set,

  // Entry reopened while incomplete
  output logic                reopen_error
);

  logic               even_open;
  logic [7:0]         newest;
  logic [6:0]         opened;
  logic               window_full;
  logic               none_started;
  logic [7:0]         entry_high;
  logic [7:0]         entry_low;

  logic               count_valid;
  logic               count_half;
  logic [5:0]         count_entry;
  logic [3:0][3:0]    count_starts;
  logic [5:0]         half_starts;
  logic [5:0]         half0_starts;
  logic [6:0]         base_count;
  logic [7:0]         count_high;
  logic [7:0]         count_low;

  logic [63:0]        lost;
  logic [63:0][6:0]   count;
  logic [63:0]        nonzero;
  logic [63:0]        completes;

  logic [3:0]         next_accept;
  logic [3:0][63:0]   next_hit;
  logic [63:0][2:0]   next_decrement;
  logic [63:0][2:0]   decrement;
  logic [63:0]        older_entry;
  logic [63:0]        completes_newer;
  logic [63:0]        completes_older;
  logic [3:0]         newest_quarter;
  logic [3:0]         older_quarter;

  // ---------------------------------------------------------------------------
  // Newest crossing
  // ---------------------------------------------------------------------------

  assign even_open = base_valid & ~base_half;

  // Newest crossing opened before this edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= 8'd0;
    end else if (even_open) begin
      newest <= base_tag;
    end
  end

  // Crossings open entries in tag order, so after 64 openings every opening
  // reuses an entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= 7'd0;
    end else if (even_open && !window_full) begin
      opened <= opened + 7'd1;
    end
  end

  assign window_full = opened[6];

  // Entry of the base writes, decoded in two groups of three bits
  assign entry_high = {8{base_valid}} & (8'b1 << base_tag[5:3]);
  assign entry_low  = 8'b1 << base_tag[2:0];

  // A crossing without starts is complete at its odd base write. The even
  // half's starts are still in count_starts then.
  assign none_started = ~|count_starts & ~|base_starts;

  // ---------------------------------------------------------------------------
  // Counts of accepted starts
  // ---------------------------------------------------------------------------

  // The starts come from all four partitions across the die, so they are
  // registered first and the count is written one edge after each base write.
  // No write-back reaches a crossing that young.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= base_valid;
    end
  end

  // No reset: qualified by count_valid.
  always_ff @(posedge clk) begin
    count_half   <= base_half;
    count_entry  <= base_tag[5:0];
    count_starts <= base_starts;
  end

  // Starts of half 0, added to half 1 at the odd count write
  assign half_starts = {2'd0, count_starts[0]} + {2'd0, count_starts[1]} + {2'd0, count_starts[2]} + {2'd0, count_starts[3]};

  always_ff @(posedge clk) begin
    if (count_valid && !count_half) begin
      half0_starts <= half_starts;
    end
  end

  assign base_count = count_half ? {1'b0, half0_starts} + {1'b0, half_starts} : {1'b0, half_starts};

  // Entry of the count writes, decoded in two groups of three bits
  assign count_high = {8{count_valid}} & (8'b1 << count_entry[5:3]);
  assign count_low  = 8'b1 << count_entry[2:0];

  // ---------------------------------------------------------------------------
  // Entry state and write-backs
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < 64; e++) begin : g_nonzero
    assign nonzero[e] = count[e] != 7'd0;
  end

  // Lane p serves the SRAM of partition p that read a correction at the last
  // edge. Its entry's count and lost flag go back to the RMW engine for the
  // capture edge. The window test of the write-back and the decrement of
  // every entry are registered at that edge too, against the tag that
  // base_tag takes then, so the write-back edge starts from flops.
  for (genvar lane = 0; lane < 4; lane++) begin : g_writeback
    logic       lane_half;
    logic       lane_valid;
    logic [7:0] lane_row;
    logic [7:0] next_age;
    logic [7:0] hit_high;
    logic [7:0] hit_low;

    // Each lane keeps its own copy of the phase for its select, so that the
    // copy can sit beside the lane's select and its two SRAMs' rows. A single
    // flop drove the selects of all four lanes from one end of the row to
    // the other and started 147 of the 152 setup misses of the routed top in
    // run tpg_top-signoff-5. keep stops synthesis merging the four equal flops
    // back into one.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_half <= 1'b0;
      end else begin
        lane_half <= xing_phase;
      end
    end

    assign lane_valid = lane_half ? writeback_next_valid[2*lane+1] : writeback_next_valid[2*lane];
    assign lane_row   = lane_half ? writeback_next_row[2*lane+1] : writeback_next_row[2*lane];

    assign capture_pending[lane] = nonzero[lane_row[5:0]];
    assign capture_lost[lane]    = lost[lane_row[5:0]];

    // base_tag at the coming edge is xing_tag - 1, so the age takes one adder
    assign next_age          = xing_tag + ~lane_row;
    assign next_accept[lane] = next_age < 8'd64;

    // Write-back row, decoded in two groups of three bits
    assign hit_high = {8{lane_valid & next_accept[lane]}} & (8'b1 << lane_row[5:3]);
    assign hit_low  = 8'b1 << lane_row[2:0];

    for (genvar e = 0; e < 64; e++) begin : g_hit
      assign next_hit[lane][e] = hit_high[e/8] & hit_low[e%8];
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_next_decrement
    assign next_decrement[e] = {2'd0, next_hit[0][e]} + {2'd0, next_hit[1][e]} + {2'd0, next_hit[2][e]} + {2'd0, next_hit[3][e]};
  end

  // No reset: writeback_accept is read only with a write-back, and a
  // write-back follows a read that the tracker accepted after reset.
  always_ff @(posedge clk) begin
    writeback_accept <= next_accept;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decrement <= '0;
    end else begin
      decrement <= next_decrement;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  assign reopen_error = even_open & window_full & nonzero[base_tag[5:0]];

  // The odd base write always follows the even one at the next edge, and no
  // correction can reach a crossing that young, so a crossing without starts
  // is complete at its odd base write.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic        base_write;
    logic        count_write;
    logic [6:0]  count_next;

    assign base_write  = entry_high[e/8] & entry_low[e%8];
    assign count_write = count_high[e/8] & count_low[e%8];
    // A decrement of a zero count is not applied
    assign count_next  = count_write ? base_count : count[e] - ({4'd0, decrement[e]} & {7{nonzero[e]}});

    // An entry is read only after its crossing opened it, but the reset
    // keeps unknown counts out of the completion logic in gate-level
    // simulation, where they reached trg_valid after a reset.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[e] <= 7'd0;
        lost[e]  <= 1'b0;
      end else begin
        count[e] <= count_next;
        if (base_write && !base_half) begin
          lost[e] <= base_lost;
        end
      end
    end

    // Completion at this edge: the odd base write, the last write-back, or a
    // reopening that closes the old crossing as it stands
    assign completes[e] = ~lost[e] & ((base_write & base_half & none_started)
                                      | ((decrement[e] != 3'd0) & (count[e] == {4'd0, decrement[e]}))
                                      | (base_write & ~base_half & window_full & nonzero[e]));
  end

  // ---------------------------------------------------------------------------
  // Rows of completing crossings
  // ---------------------------------------------------------------------------

  // Entry e holds the crossing whose tag has e as its low bits and lies within
  // 63 below the newest. Entries up to the newest's low bits share its top two
  // bits, the others belong to the quarter below.
  assign older_entry     = 64'hFFFF_FFFF_FFFF_FFFE << newest[5:0];
  assign completes_newer = completes & ~older_entry;
  assign completes_older = completes & older_entry;
  assign newest_quarter  = 4'b0001 << newest[7:6];
  assign older_quarter   = 4'b0001 << (newest[7:6] - 2'd1);

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    for (genvar e = 0; e < 64; e++) begin : g_row
      assign ready_set[64*q + e] = (completes_newer[e] & newest_quarter[q]) | (completes_older[e] & older_quarter[q]);
    end
  end

endmodule
