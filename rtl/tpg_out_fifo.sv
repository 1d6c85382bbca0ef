// -----------------------------------------------------------------------------
// tpg_out_fifo.sv
// Four-word trigger output FIFO
// -----------------------------------------------------------------------------

module tpg_out_fifo (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // Compressed crossings
  input  logic          push,
  input  logic [119:0]  push_data,
  output logic          room,

  // Trigger output
  output logic [119:0]  trg_data,
  output logic          trg_valid,
  input  logic          trg_ready
);

  logic [3:0][119:0]  word;
  logic [1:0]         write_index;
  logic [1:0]         read_index;
  logic [2:0]         fill;
  logic [2:0]         fill_next;
  logic               pop;
  logic               full;

  // Occupancy
  assign pop       = trg_valid & trg_ready;
  assign fill_next = fill + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      fill        <= 3'd0;
      trg_valid   <= 1'b0;
      full        <= 1'b0;
    end else begin
      write_index <= write_index + {1'b0, push};
      read_index  <= read_index + {1'b0, pop};
      fill        <= fill_next;
      trg_valid   <= fill_next != 3'd0;
      full        <= fill_next == 3'd4;
    end
  end

  // A full FIFO takes a word at the edge that transfers its head, so a
  // compression is never held back by a word that is leaving.
  assign room = ~full | trg_ready;

  // Storage
  // Each word has its own clock gate and no reset, because the words are
  // read only while trg_valid covers them.
  for (genvar i = 0; i < 4; i++) begin : g_word
    logic          word_clk;
    logic [119:0]  stored;

    tpg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == 2'(i))),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= push_data;
    end

    assign word[i] = stored;
  end

  assign trg_data = word[read_index];

endmodule
