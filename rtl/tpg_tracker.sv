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

  // RMW reads at the coming M edge, one lane per partition
  input  logic [3:0][7:0]     read_row,
  output logic [3:0]          read_lost,
  output logic [3:0]          read_accept,

  // Write-backs one M edge ahead, one lane per partition
  input  logic [3:0]          writeback_next_valid,
  input  logic [3:0][7:0]     writeback_next_row,
  output logic [3:0]          writeback_accept,

  // Crossings complete at the coming edge, by row
  output logic [255:0]        ready_set,

  // Entry reopened while incomplete
  output logic                reopen_error
);

  logic               even_open;
  logic               odd_done;
  logic [7:0]         newest;
  logic [6:0]         opened;
  logic               window_full;
  logic [5:0]         half_starts;
  logic [5:0]         half0_starts;
  logic               none_started;
  logic [6:0]         base_count;
  logic [7:0]         entry_high;
  logic [7:0]         entry_low;

  logic [63:0]        lost;
  logic [63:0][6:0]   count;
  logic [63:0]        nonzero;
  logic [63:0]        completes;

  logic [3:0]         writeback_valid;
  logic [3:0][7:0]    writeback_row;
  logic [3:0][63:0]   hit;
  logic [63:0]        older_entry;
  logic [63:0]        completes_newer;
  logic [63:0]        completes_older;
  logic [3:0]         newest_quarter;
  logic [3:0]         older_quarter;

  // ---------------------------------------------------------------------------
  // Newest crossing
  // ---------------------------------------------------------------------------

  assign even_open = base_valid & ~base_half;
  assign odd_done  = base_valid & base_half;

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

  // Starts of half 0, added to half 1 at the odd base write. A crossing
  // without starts is found from the inputs, ahead of the adders.
  assign half_starts = {2'd0, base_starts[0]} + {2'd0, base_starts[1]} + {2'd0, base_starts[2]} + {2'd0, base_starts[3]};

  always_ff @(posedge clk) begin
    if (even_open) begin
      half0_starts <= half_starts;
    end
  end

  assign base_count   = odd_done ? {1'b0, half0_starts} + {1'b0, half_starts} : {1'b0, half_starts};
  assign none_started = (half0_starts == 6'd0) & ~|base_starts;

  // Entry of the base writes, decoded in two groups of three bits
  assign entry_high = {8{base_valid}} & (8'b1 << base_tag[5:3]);
  assign entry_low  = 8'b1 << base_tag[2:0];

  // ---------------------------------------------------------------------------
  // Lookups
  // ---------------------------------------------------------------------------

  // Write-backs at the coming edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 4'd0;
    end else begin
      writeback_valid <= writeback_next_valid;
    end
  end

  // No reset: qualified by writeback_valid.
  always_ff @(posedge clk) begin
    writeback_row <= writeback_next_row;
  end

  for (genvar e = 0; e < 64; e++) begin : g_nonzero
    assign nonzero[e] = count[e] != 7'd0;
  end

  // A lane is outside the window when its crossing is 64 or more older than
  // the crossing on sum_*, which is opened at this edge or was opened at the
  // last one. A correction to the entry that an opening reuses is therefore
  // already outside. The difference is taken modulo 256.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0] read_age;
    logic [7:0] writeback_age;
    logic [7:0] hit_high;
    logic [7:0] hit_low;

    assign read_age      = base_tag - read_row[lane];
    assign writeback_age = base_tag - writeback_row[lane];

    assign read_lost[lane]        = lost[read_row[lane][5:0]];
    assign read_accept[lane]      = (read_age < 8'd64) & nonzero[read_row[lane][5:0]];
    assign writeback_accept[lane] = writeback_age < 8'd64;

    // Write-back row, decoded in two groups of three bits
    assign hit_high = {8{writeback_valid[lane] & writeback_accept[lane]}} & (8'b1 << writeback_row[lane][5:3]);
    assign hit_low  = 8'b1 << writeback_row[lane][2:0];

    for (genvar e = 0; e < 64; e++) begin : g_hit
      assign hit[lane][e] = hit_high[e/8] & hit_low[e%8];
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  assign reopen_error = even_open & window_full & nonzero[base_tag[5:0]];

  // The odd base write always follows the even one at the next edge, and no
  // correction can reach a crossing that young, so a count of zero after the
  // odd base write means complete.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic        base_write;
    logic [2:0]  decrement;
    logic [6:0]  count_next;

    assign base_write = entry_high[e/8] & entry_low[e%8];
    assign decrement  = {2'd0, hit[0][e]} + {2'd0, hit[1][e]} + {2'd0, hit[2][e]} + {2'd0, hit[3][e]};
    assign count_next = base_write ? base_count : count[e] - {4'd0, decrement};

    // No reset: an entry is read only after its crossing opened it.
    always_ff @(posedge clk) begin
      count[e] <= count_next;
      if (base_write && !base_half) begin
        lost[e] <= base_lost;
      end
    end

    // Completion at this edge: the odd base write, the last write-back, or a
    // reopening that closes the old crossing as it stands
    assign completes[e] = ~lost[e] & ((base_write & base_half & none_started)
                                      | ((decrement != 3'd0) & (count[e] == {4'd0, decrement}))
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
