// -----------------------------------------------------------------------------
// tpg_event_counter.sv
// Saturating 16-bit count of channel events
// -----------------------------------------------------------------------------

module tpg_event_counter (
  input  logic         clk,
  input  logic         rst_n,

  // Events of both halves, before E1
  input  logic [15:0]  events,

  // Clearing write
  input  logic         clear,

  output logic [15:0]  count
);

  logic [3:0]   new_events;
  logic [3:0]   events_e1;
  logic [16:0]  total;

  // Events of the updating half
  tpg_bit_count u_bit_count (
    .bits   (events[7:0] | events[15:8]),
    .count  (new_events)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_e1 <= 4'd0;
    end else begin
      events_e1 <= new_events;
    end
  end

  // Count
  // A clearing write wins over the events that arrive at the same edge.
  assign total = {1'b0, count} + {13'd0, events_e1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= 16'd0;
    end else begin
      count <= total[16] ? 16'hFFFF : total[15:0];
    end
  end

endmodule
