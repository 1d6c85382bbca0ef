// -----------------------------------------------------------------------------
// tpg_release.sv
// Ready and held rows, oldest-first choice, release queue
// -----------------------------------------------------------------------------

module tpg_release (
  input  logic                clk,
  input  logic                rst_n,

  // Even base write of the newest crossing
  input  logic                base_open,
  input  logic [7:0]          base_tag,
  output logic                base_held,

  // Crossings complete at the coming edge, by row
  input  logic [255:0]        ready_set,

  // Release reads, SRAM r at index r
  input  logic [7:0]          port_busy,
  output logic [7:0]          release_read,
  output logic [7:0][7:0]     release_row,

  // Staging buffers
  output logic [7:0]          stage_load,
  output logic [7:0]          stage_slot,
  output logic                head_slot,
  output logic [7:0]          head_tag,

  // Compression into the output FIFO
  input  logic                fifo_room,
  output logic                compress
);

  logic [255:0]       ready;
  logic [255:0]       held;
  logic [255:0]       overtaken;
  logic               overtaken_any;
  logic [7:0]         scan_start;

  logic [1:0][7:0]    queue_tag;
  logic [1:0]         queue_fill;
  logic               head;

  logic [7:0][1:0]    taken;
  logic [7:0]         in_flight;
  logic [7:0]         head_staged;

  logic               choice_found;
  logic [3:0]         choice_group;
  logic [3:0]         choice_bit;
  logic [7:0]         choice_tag;
  logic               push;

  logic               first_all_read;
  logic               second_all_read;
  logic               first_now_read;
  logic               second_now_read;
  logic               row_freed;
  logic [7:0]         freed_tag;
  logic [15:0]        chosen_high;
  logic [15:0]        chosen_low;
  logic [15:0]        opened_high;
  logic [15:0]        opened_low;
  logic [15:0]        overtaken_high;
  logic [15:0]        freed_high;
  logic [15:0]        freed_low;

  // ---------------------------------------------------------------------------
  // Ring-full test
  // ---------------------------------------------------------------------------

  // The held flag before the edge decides, so a row whose last release read
  // is latched at the base write edge still counts as held.
  // A held row whose own tag has come round again holds a crossing 256 or
  // more older than every later one. Every new crossing is lost while such a
  // row is held, so the held rows always span fewer than 256 crossings and
  // the scan below meets them oldest first.
  assign overtaken_any = |overtaken;
  assign base_held     = held[base_tag] | overtaken_any;

  // The scan for the oldest ready row starts one past the newest crossing
  // whose base was written. A lost crossing leaves it in place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_start <= 8'd0;
    end else if (base_open && !base_held) begin
      scan_start <= base_tag + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest ready row
  // ---------------------------------------------------------------------------

  tpg_release_choice u_choice (
    .ready  (ready),
    .start  (scan_start),
    .found  (choice_found),
    .group  (choice_group),
    .index  (choice_bit)
  );

  assign choice_tag = {choice_group, choice_bit};

  // The chooser also fills the entry that compression frees at this edge.
  assign push = choice_found & ((queue_fill != 2'd2) | compress);

  // ---------------------------------------------------------------------------
  // Release queue
  // ---------------------------------------------------------------------------

  // Entries are used in turn, so an entry index is also the staging slot of
  // its data in every SRAM.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_fill <= 2'd0;
      head       <= 1'b0;
    end else begin
      queue_fill <= queue_fill + {1'b0, push} - {1'b0, compress};
      head       <= head ^ compress;
    end
  end

  // No reset: an entry is read only while queue_fill covers it.
  always_ff @(posedge clk) begin
    if (push) begin
      queue_tag[head ^ queue_fill[0]] <= choice_tag;
    end
  end

  assign head_slot = head;
  assign head_tag  = queue_tag[head];

  // ---------------------------------------------------------------------------
  // Per-SRAM reads in queue order
  // ---------------------------------------------------------------------------

  // taken counts the queue entries, from the head, that an SRAM has latched a
  // read for. in_flight marks the read latched at the last edge, whose data
  // enters the staging buffer at this edge.
  for (genvar r = 0; r < 8; r++) begin : g_sram
    logic  entry;

    assign entry           = head ^ taken[r][0];
    assign release_read[r] = (taken[r] < queue_fill) & ~port_busy[r];
    assign release_row[r]  = queue_tag[entry];
    assign head_staged[r]  = (taken[r] == 2'd2) | ((taken[r] == 2'd1) & ~in_flight[r]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken[r]     <= 2'd0;
        in_flight[r] <= 1'b0;
      end else begin
        taken[r]     <= taken[r] + {1'b0, release_read[r]} - {1'b0, compress};
        in_flight[r] <= release_read[r];
      end
    end

    // No reset: qualified by in_flight.
    always_ff @(posedge clk) begin
      stage_slot[r] <= entry;
    end

    assign stage_load[r] = in_flight[r];
  end

  assign compress = (queue_fill != 2'd0) & (&head_staged) & fifo_room;

  // ---------------------------------------------------------------------------
  // Rows freed by their last release read
  // ---------------------------------------------------------------------------

  // Reads go in queue order, so at most one row gets its eighth read at an
  // edge: the first entry not yet read by every SRAM.
  always_comb begin
    first_all_read  = 1'b1;
    second_all_read = 1'b1;
    first_now_read  = 1'b1;
    second_now_read = 1'b1;
    for (int r = 0; r < 8; r++) begin
      first_all_read  = first_all_read & (taken[r] != 2'd0);
      second_all_read = second_all_read & (taken[r] == 2'd2);
      first_now_read  = first_now_read & ((taken[r] != 2'd0) | release_read[r]);
      second_now_read = second_now_read & ((taken[r] == 2'd2) | ((taken[r] == 2'd1) & release_read[r]));
    end
  end

  assign row_freed = (~first_all_read & first_now_read) | (~second_all_read & second_now_read);
  assign freed_tag = first_all_read ? queue_tag[~head] : queue_tag[head];

  // ---------------------------------------------------------------------------
  // Row flags
  // ---------------------------------------------------------------------------

  // Rows decoded in two groups of four bits
  assign chosen_high = {16{push}} & (16'b1 << choice_tag[7:4]);
  assign chosen_low  = 16'b1 << choice_tag[3:0];
  assign opened_high = {16{base_open & ~base_held}} & (16'b1 << base_tag[7:4]);
  assign opened_low  = 16'b1 << base_tag[3:0];
  assign overtaken_high = {16{base_open & held[base_tag]}} & (16'b1 << base_tag[7:4]);
  assign freed_high  = {16{row_freed}} & (16'b1 << freed_tag[7:4]);
  assign freed_low   = 16'b1 << freed_tag[3:0];

  for (genvar row = 0; row < 256; row++) begin : g_row
    logic chosen;
    logic opened;
    logic freed;
    logic passed;

    assign chosen = chosen_high[row/16] & chosen_low[row%16];
    assign opened = opened_high[row/16] & opened_low[row%16];
    assign freed  = freed_high[row/16] & freed_low[row%16];
    assign passed = overtaken_high[row/16] & opened_low[row%16];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready[row]     <= 1'b0;
        held[row]      <= 1'b0;
        overtaken[row] <= 1'b0;
      end else begin
        ready[row]     <= (ready[row] & ~chosen) | ready_set[row];
        held[row]      <= (held[row] & ~freed) | opened;
        overtaken[row] <= (overtaken[row] | passed) & ~freed;
      end
    end
  end

endmodule
