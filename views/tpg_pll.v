// -----------------------------------------------------------------------------
// tpg_pll.v
// Behavioral model of the clock PLL
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tpg_pll (
  input  wire       REF,
  input  wire       EN,
  input  wire [7:0] TRIM,
  output reg        CLKOUT,
  output reg        LOCK
);

  localparam integer LOCK_CYCLES = 256;

  realtime  ref_last;
  realtime  quarter;
  reg       ref_seen;
  reg       running;
  reg [7:0] trim_held;
  integer   settle;
  event     output_cycle;

  initial begin
    CLKOUT    = 1'b0;
    LOCK      = 1'b0;
    ref_last  = 0.0;
    quarter   = 0.0;
    ref_seen  = 1'b0;
    running   = 1'b0;
    trim_held = 8'd0;
    settle    = 0;
  end

  always @(posedge REF) begin

    // Reference period
    if (ref_seen) begin
      quarter = ($realtime - ref_last) / 4.0;
    end
    ref_seen = 1'b1;
    ref_last = $realtime;

    // Lock
    // EN and TRIM are sampled at REF like the macro's timed pins. Lock comes
    // LOCK_CYCLES REF periods after the edge that samples EN high or a new
    // TRIM value, and a TRIM change restarts the count while locking too.
    if (EN !== 1'b1) begin
      running = 1'b0;
      settle  = 0;
    end else if (!running || TRIM !== trim_held) begin
      running   = 1'b1;
      trim_held = TRIM;
      settle    = 0;
    end else if (settle < LOCK_CYCLES) begin
      settle = settle + 1;
    end
    LOCK <= settle == LOCK_CYCLES;

    if (running && quarter > 0.0) begin
      -> output_cycle;
    end
  end

  // Output clock
  // Two pulses follow every REF rise at a quarter of the last REF period, so
  // CLKOUT runs at twice REF and in phase with it. It stays low from the REF
  // edge that samples EN low.
  always @(output_cycle) begin
    CLKOUT = 1'b1;
    #(quarter);
    CLKOUT = 1'b0;
    #(quarter);
    CLKOUT = 1'b1;
    #(quarter);
    CLKOUT = 1'b0;
  end

endmodule
