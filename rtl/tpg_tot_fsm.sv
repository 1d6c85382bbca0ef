// -----------------------------------------------------------------------------
// tpg_tot_fsm.sv
// ToT pulse state machine and holder, one channel
// -----------------------------------------------------------------------------

module tpg_tot_fsm
  import tpg_pkg::*;
#(
  parameter bit HALF = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Channel word and crossing marks, E0
  input  logic         run,
  input  logic         phase,
  input  logic [7:0]   tag,
  input  logic [13:0]  word,
  input  logic         enable,

  // Holder towards the arbiter
  output logic         request,
  output logic [9:0]   code,
  output logic [7:0]   origin,
  input  logic         grant,

  // Events of this word
  output logic         start_accepted,
  output logic         start_dropped,
  output logic         clamped,
  output logic         protocol_error
);

  logic [3:0]  word_type;
  logic [9:0]  payload;
  logic        update;
  logic        is_start;
  logic        is_code;
  logic        is_reserved;
  logic        clamp_due;
  logic        free;
  logic        live;
  logic        absorb;

  // Word decode
  assign word_type   = word[13:10];
  assign payload     = word[9:0];
  assign update      = run & (phase == HALF);
  assign is_start    = word_type == TYPE_TOT_START;
  assign is_code     = word_type == TYPE_TOT_CODE;
  assign is_reserved = word_type > TYPE_TOT_CODE;

  // The crossing count of a live pulse is taken from the tag, which steps by
  // one every crossing while the counter runs.
  assign clamp_due = tag == origin + 8'(TOT_CLAMP_CROSSINGS);
  assign free      = enable & ~request;

  // Events
  assign start_accepted = update & ~live & is_start & free;
  assign start_dropped  = update & ~live & is_start & enable & request;
  assign clamped        = update & live & ~is_code & clamp_due;
  assign protocol_error = update & (is_reserved | (live & is_start) | (~live & ~absorb & is_code));

  // Pulse state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live   <= 1'b0;
      absorb <= 1'b0;
    end else if (update) begin
      if (live) begin
        if (is_code) begin
          live <= 1'b0;
        end else if (clamp_due) begin
          live   <= 1'b0;
          absorb <= 1'b1;
        end
      end else if (is_start) begin
        live   <= free;
        absorb <= ~free;
      end else if (is_code) begin
        absorb <= 1'b0;
      end
    end
  end

  // Holder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (grant) begin
      request <= 1'b0;
    end else if (update & live & (is_code | clamp_due)) begin
      request <= 1'b1;
    end
  end

  // Held code and origin
  // No reset: the origin is written by every accepted start and the code in
  // every live crossing, and the arbiter reads them only while request is set.
  always_ff @(posedge clk) begin
    if (start_accepted) begin
      origin <= tag;
    end
    if (update & live) begin
      code <= is_code ? payload : TOT_CLAMP_CODE;
    end
  end

endmodule
