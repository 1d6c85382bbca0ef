// -----------------------------------------------------------------------------
// reset_x_tb.sv
// Four-state reset and lock sequence of tpg_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real REF_PERIOD    = 26.667;
  localparam real SC_PERIOD     = 100.0;
  localparam real RESET_LENGTH  = 510.0;
  localparam real LOCK_TIMEOUT  = 20000.0;
  localparam int  SETTLE_CYCLES = 32;
  localparam int  CROSSINGS     = 48;
  localparam int  DRAIN_CYCLES  = 64;
  localparam int  ACK_TIMEOUT   = 64;

  logic [447:0] fe_data;
  logic         fe_first;
  logic [119:0] trg_data;
  logic         trg_valid;
  logic         trg_ready;
  logic         ref_clk;
  logic         ref_rst_n;
  logic         core_rst_n;
  logic         sc_clk;
  logic         sc_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_clk;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  tpg_top dut (
    .fe_data    (fe_data),
    .fe_first   (fe_first),
    .trg_data   (trg_data),
    .trg_valid  (trg_valid),
    .trg_ready  (trg_ready),
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .core_rst_n (core_rst_n),
    .sc_clk     (sc_clk),
    .sc_rst_n   (sc_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_clk   (scan_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The PLL macro keeps its name in every netlist
  wire core_clock = dut.u_pll.CLKOUT;
  wire pll_lock   = dut.u_pll.LOCK;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    ref_clk = 1'b0;
    forever #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;
  end

  // Started a quarter period late so that no sc edge meets a ref edge
  initial begin
    sc_clk = 1'b0;
    #(SC_PERIOD / 4.0);
    forever #(SC_PERIOD / 2.0) sc_clk = ~sc_clk;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  bit checking;
  int failures;
  int reported;
  int core_samples;
  int sc_samples;
  int transfers;
  int acknowledges;

  task automatic unknown(string name, string value);
    failures++;
    if (reported < 20) begin
      $display("RESET-X FAIL: %s is %s at %0.3f ns", name, value, $realtime);
      reported++;
    end
  endtask

  always @(negedge core_clock) begin
    if (checking) begin
      core_samples++;
      if (trg_valid !== 1'b0 && trg_valid !== 1'b1) begin
        unknown("trg_valid", $sformatf("%b", trg_valid));
      end
      if (trg_valid === 1'b1 && ^trg_data === 1'bx) begin
        unknown("trg_data", $sformatf("%h", trg_data));
      end
      if (^scan_out === 1'bx) begin
        unknown("scan_out", $sformatf("%b", scan_out));
      end
      if (trg_valid === 1'b1 && trg_ready === 1'b1) begin
        transfers++;
      end
    end
  end

  always @(negedge sc_clk) begin
    if (checking) begin
      sc_samples++;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        unknown("reg_ack", $sformatf("%b", reg_ack));
      end
      if (^scan_out === 1'bx) begin
        unknown("scan_out", $sformatf("%b", scan_out));
      end
    end
  end

  // Time since which each output has been known, for the log
  realtime valid_known;
  realtime ack_known;
  realtime scan_known [10];
  initial begin
    valid_known = -1.0;
    ack_known   = -1.0;
    for (int chain = 0; chain < 10; chain++) begin
      scan_known[chain] = -1.0;
    end
  end
  always @(trg_valid or reg_ack or scan_out) begin
    if (trg_valid !== 1'b0 && trg_valid !== 1'b1) valid_known = -1.0;
    else if (valid_known < 0.0)                   valid_known = $realtime;
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1)     ack_known = -1.0;
    else if (ack_known < 0.0)                     ack_known = $realtime;
    for (int chain = 0; chain < 10; chain++) begin
      if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) scan_known[chain] = -1.0;
      else if (scan_known[chain] < 0.0)                         scan_known[chain] = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic register_read(logic [15:0] address);
    int waited;
    @(negedge sc_clk);
    reg_addr  = address;
    reg_write = 1'b0;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge sc_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("RESET-X FAIL: no acknowledge for address %h", address);
      failures++;
    end else begin
      acknowledges++;
      $display("read %h: %h after %0d sc cycles", address, reg_rdata, waited);
    end
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge sc_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("RESET-X FAIL: acknowledge for address %h never falls", address);
      failures++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    fe_data    = '0;
    fe_first   = 1'b0;
    trg_ready  = 1'b1;
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    sc_rst_n   = 1'b0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_clk   = 1'b0;
    scan_in    = '0;
    checking   = 1'b0;
    failures   = 0;
    reported   = 0;

    // Resets past the specification's 500 ns minimum, then the PLL lock
    #(RESET_LENGTH);
    ref_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    sc_rst_n   = 1'b1;
    fork
      wait (pll_lock === 1'b1);
      #(LOCK_TIMEOUT);
    join_any
    if (pll_lock !== 1'b1) begin
      $display("RESET-X FAIL: no PLL lock %0.0f ns after the resets", LOCK_TIMEOUT);
      $finish;
    end
    $display("PLL locked at %0.3f ns", $realtime);

    // The core leaves reset two cycles after lock, so 32 cycles leave ample
    // room for every pipeline to fill from reset values.
    repeat (SETTLE_CYCLES) @(posedge core_clock);
    checking = 1'b1;
    $display("checks start at %0.3f ns, %0d core cycles after lock", $realtime, SETTLE_CYCLES);

    // Crossings with random ADC words, and register reads in the sc domain
    fork
      begin
        @(negedge core_clock);
        fe_first = 1'b1;
        for (int word = 0; word < 2 * CROSSINGS; word++) begin
          for (int channel = 0; channel < 32; channel++) begin
            fe_data[14 * channel +: 14] = {4'd1, 10'($urandom)};
          end
          @(negedge core_clock);
          fe_first = 1'b0;
        end
        fe_data = '0;
      end
      begin
        register_read(16'h0000);
        register_read(16'h2000);
        register_read(16'h1000);
      end
    join
    repeat (DRAIN_CYCLES) @(negedge core_clock);

    $display("trg_valid known from %0.3f ns, reg_ack from %0.3f ns", valid_known, ack_known);
    for (int chain = 0; chain < 10; chain++) begin
      $display("scan_out[%0d] known from %0.3f ns", chain, scan_known[chain]);
    end
    $display("%0d core samples, %0d sc samples, %0d transfers, %0d acknowledges",
             core_samples, sc_samples, transfers, acknowledges);
    if (transfers == 0) begin
      $display("RESET-X FAIL: trg_valid never rose, so trg_data went unchecked");
      failures++;
    end
    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown or missing values", failures);
    end
    $finish;
  end

endmodule
