// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift-mode flush of every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_CYCLES   = 32768;
  localparam int WINDOW       = 256;
  localparam real SCAN_PERIOD = 40.0;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------

  // Every reset pin is held high, since test mode passes the pins straight to
  // the flops. Functional inputs are held at 0.
`ifdef SCAN_TOP
  tpg_top dut (
    .fe_data    (448'd0),
    .fe_first   (1'b0),
    .trg_data   (),
    .trg_valid  (),
    .trg_ready  (1'b0),
    .ref_clk    (1'b0),
    .ref_rst_n  (1'b1),
    .core_rst_n (1'b1),
    .sc_clk     (1'b0),
    .sc_rst_n   (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tpg_part dut (
    .clk         (scan_clk),
    .rst_n       (1'b1),
    .fe_data     (112'd0),
    .xing_run    (1'b0),
    .xing_phase  (1'b0),
    .xing_tag    (8'd0),
    .sum_valid   (),
    .sum_half    (),
    .sum_cell_lo (),
    .sum_cell_hi (),
    .sum_starts  (),
    .cor_valid   (),
    .cor_energy  (),
    .cor_cell    (),
    .cor_tag     (),
    .cfg_valid   (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (7'd0),
    .cfg_wdata   (32'd0),
    .cfg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Scan clock
  // ---------------------------------------------------------------------------

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------------------
  // Chain lengths from the netlist
  // ---------------------------------------------------------------------------

  int  length   [CHAINS];
  bit  inverted [CHAINS];
  int  cycles;
  int  failures;

  initial begin
    int chains;
    failures = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN-SHIFT FAIL: expected %0d chain lengths from the netlist", CHAINS);
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      int    value;
      int    flag;
      key   = $sformatf("length%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("SCAN-SHIFT FAIL: chain %0d has no length", chain);
        value = 0;
      end
      length[chain] = value;
      key = $sformatf("inverted%0d=%%d", chain);
      flag = 0;
      void'($value$plusargs(key, flag));
      inverted[chain] = flag != 0;
      if (length[chain] + WINDOW > cycles) begin
        cycles = length[chain] + WINDOW;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Each chain gets its own maximal-length 23-bit sequence. scan_in is driven
  // and scan_out sampled at the falling edge, half a period away from the
  // shift edge.
  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];

  initial begin
    logic [22:0] lfsr [CHAINS];
    scan_in = '0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 23'h1 + 23'(chain * 7919);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][22];
        lfsr[chain]    = {lfsr[chain][21:0], lfsr[chain][22] ^ lfsr[chain][17]};
      end
      sent[cycle] = scan_in;
      @(negedge scan_clk);
    end

    check_chains();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  // Lag at which scan_out repeats scan_in from there to the end, 0 if none
  function automatic int measured_length(int chain);
    int found;
    int lag;
    int cycle;
    bit match;
    found = 0;
    lag   = 1;
    while (found == 0 && lag <= cycles - WINDOW) begin
      match = 1'b1;
      cycle = lag;
      while (match && cycle < cycles) begin
        match = received[cycle][chain] === (sent[cycle - lag][chain] ^ inverted[chain]);
        cycle++;
      end
      if (match) begin
        found = lag;
      end
      lag++;
    end
    measured_length = found;
  endfunction

  task automatic check_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int unknown;
      int measured;
      int first_bad;
      mismatches = 0;
      unknown    = 0;
      first_bad  = -1;
      if (length[chain] > 0) begin
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
          logic expected;
          expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
          if (received[cycle][chain] !== 1'b0 && received[cycle][chain] !== 1'b1) begin
            unknown++;
          end else if (received[cycle][chain] !== expected) begin
            mismatches++;
          end
          if (received[cycle][chain] !== expected && first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end
      measured = measured_length(chain);
      $display("chain %0d: netlist %0d flops, measured %0d, %0d bits compared, %0d wrong, %0d unknown",
               chain, length[chain], measured, cycles - length[chain], mismatches, unknown);
      if (first_bad >= 0) begin
        $display("  first difference at shift %0d: expected %b, scan_out %b", first_bad,
                 sent[first_bad - length[chain]][chain] ^ inverted[chain], received[first_bad][chain]);
      end
      if (length[chain] == 0 || mismatches > 0 || unknown > 0 || measured != length[chain]) begin
        $display("SCAN-SHIFT FAIL: chain %0d", chain);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d chains failed", failures);
    end
  endtask

endmodule
