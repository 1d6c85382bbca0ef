// -----------------------------------------------------------------------------
// tpg_tb.sv
// Self-checking testbench of tpg_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tpg_tb;

  import tpg_ref_model::*;
  import tpg_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int  LIN              = tpg_pkg::NUM_LIN;
  localparam real SC_PERIOD_NS     = 100.0;
  localparam real SC_START_NS      = 7.3;   // off the ref_clk grid
  localparam real SC_DRIVE_NS      = 10.0;
  localparam real SC_SAMPLE_NS     = 2.0;
  localparam real CORE_DRIVE_NS    = 2.0;
  localparam real CORE_SAMPLE_NS   = 1.0;
  localparam real RESET_NS         = 500.0;
  localparam int  ACK_LIMIT        = 40;
  localparam real SCAN_PERIOD_NS   = 40.0;
  localparam real SCAN_EARLY_NS    = 5.0;

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_STATUS         = 16'h0001;
  localparam logic [15:0] ADDR_PLL_CTRL       = 16'h1000;
  localparam logic [15:0] ADDR_CORE_STATUS    = 16'h2000;
  localparam logic [15:0] ADDR_LOST_COUNT     = 16'h2001;
  localparam logic [15:0] ADDR_TRACKER_ERRORS = 16'h2002;
  localparam logic [31:0] CHIP_ID             = 32'h5450_4701;
  localparam logic [31:0] PLL_CTRL_RESET      = 32'h0000_8001;
  localparam logic [31:0] TEST_SETTING        = 32'h8000_0010;

  localparam logic [6:0] OFFSET_DROP_COUNT      = 7'h40;
  localparam logic [6:0] OFFSET_PROTOCOL_ERRORS = 7'h41;
  localparam logic [6:0] OFFSET_CLAMP_COUNT     = 7'h42;

  localparam int READY_HIGH   = 0;
  localparam int READY_BURSTS = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_FULL   = 4;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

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
  logic         test_mode;
  logic         scan_en;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  tpg_model      model;
  tpg_report     report;
  tpg_stimulus   stimulus;
  tpg_scoreboard scoreboard;
  string         test;
  real           period_ns;
  real           core_half_ns;
  real           watchdog_ns;
  int            settled;
  int            scan_on;

  // Core side, one step per ref_clk edge
  int            cycle;
  int            drive_phase;
  int            crossing;
  event          core_drive_event;
  event          sc_drive_event;
  event          sc_sample_event;

  // Crossing counter as the bench drives it
  int            marks_on;
  int            mark_align;
  int            start_pending;
  int            running;
  int            run_start;
  int            core_window;
  int            mark_skip_number;
  int            mark_extra_number;
  int            mark_extra_phase;

  // Output handshake
  int           ready_mode;
  int           ready_count;
  int           ready_level;
  int           ready_low_until;
  int           ready_bursts_left;
  logic         last_valid;
  logic         last_ready;
  logic [119:0] last_data;
  int           core_reset_seen;
  int           core_release_cycle;
  logic         early_valid;
  logic [119:0] early_data;
  int           stable_checks;

  // Register port
  int          agent_request;
  bit          agent_write;
  logic [15:0] agent_address;
  logic [31:0] agent_data;
  logic [31:0] agent_result;
  int          agent_ok;
  bit          agent_aligned;
  int          abandon;
  int          access_cycles;
  int          access_count;
  int          refusal_worst;
  logic        sc_last_req;
  logic        sc_last_ack;
  logic [31:0] sc_last_rdata;
  int          lock_lost_expected;
  int          sc_access_cycles;
  int          random_on;

  // Channel settings of the run, written again after a core reset
  logic [31:0] setting_a       [CHANNELS];
  logic [31:0] setting_b       [CHANNELS];
  int          setting_kind    [CHANNELS];

  // ToT traffic generator
  int          traffic_on;
  int          traffic_channel [CHANNELS];
  int          traffic_max_length;
  int          traffic_gap;
  int          next_free       [CHANNELS];

  // ---------------------------------------------------------------------------
  // Crossing marks
  // ---------------------------------------------------------------------------

  function automatic logic mark(int number, int phase);
    logic value;
    value = (marks_on != 0) && (phase == 0) && ((number - mark_align) % 256 == 0);
    if (number == mark_skip_number && phase == 0) begin
      value = 1'b0;
    end
    if (number == mark_extra_number && phase == mark_extra_phase) begin
      value = 1'b1;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Output handshake
  // ---------------------------------------------------------------------------

  function automatic logic next_ready();
    case (ready_mode)
      READY_BURSTS: begin
        // Low for 8 cycles, then high for 8
        if (ready_bursts_left > 0) begin
          ready_count++;
          if (ready_count > 16) begin
            ready_count = 1;
            ready_bursts_left--;
          end
          if (ready_bursts_left > 0) begin
            return ready_count > 8;
          end
        end
        return 1'b1;
      end
      READY_LOW: begin
        return (cycle + 1) >= ready_low_until;
      end
      READY_RANDOM: begin
        // Lows of 1 to 8 cycles, each followed by at least 8 high
        if (ready_count > 0) begin
          ready_count--;
          return ready_level[0];
        end
        if (ready_level == 0) begin
          ready_level = 1;
          ready_count = $urandom_range(20, 8) - 1;
          return 1'b1;
        end
        if ($urandom_range(3) == 0) begin
          ready_level = 0;
          ready_count = $urandom_range(8, 1) - 1;
          return 1'b0;
        end
        return 1'b1;
      end
      READY_FULL: begin
        // High while the newest crossing is lost, low once one is kept, each
        // level for at least 4 cycles
        if (ready_count > 0) begin
          ready_count--;
          return ready_level[0];
        end
        if (scoreboard.release_path.newest_lost != ready_level) begin
          ready_level = scoreboard.release_path.newest_lost;
          ready_count = 3;
        end
        return ready_level[0];
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side driver, 2 ns after each ref_clk edge
  // ---------------------------------------------------------------------------

  function automatic void core_drive();
    int at_edge;
    at_edge     = cycle + 1;
    drive_phase = 1 - drive_phase;
    if (cycle == core_release_cycle) begin
      core_rst_n = 1'b1;
    end
    if (drive_phase == 0) begin
      crossing++;
      stimulus.build_crossing(crossing);
      if (start_pending != 0 && mark(crossing, 0)) begin
        start_pending = 0;
        running       = 1;
        run_start     = crossing;
      end
      if (running != 0 && crossing > run_start) begin
        model.process_crossing(crossing, (crossing - run_start) % 256, at_edge, stimulus.bus0, stimulus.bus1, core_window);
      end
    end
    fe_data   = (drive_phase == 0) ? stimulus.bus0 : stimulus.bus1;
    fe_first  = mark(crossing, drive_phase);
    trg_ready = next_ready();
  endfunction

  // ---------------------------------------------------------------------------
  // Output monitor, 1 ns before each ref_clk edge
  // ---------------------------------------------------------------------------

  function automatic void core_sample();
    int at_edge;
    at_edge = cycle + 1;

    // No output while the core is in reset, once the reset has acted
    if (settled != 0 && (core_rst_n === 1'b0 || core_reset_seen != 0)) begin
      assert (trg_valid === 1'b0)
        else report.fail($sformatf("trg_valid high at edge %0d while the core is in reset", at_edge));
    end

    // trg_valid and trg_data hold until the transfer
    if (last_valid === 1'b1 && last_ready === 1'b0 && core_reset_seen == 0 && core_window == 0) begin
      assert (trg_valid === 1'b1 && trg_data === last_data)
        else report.fail($sformatf("trg_valid or trg_data changed at edge %0d before the transfer", at_edge));
    end

    // A planned loss of lock resets the core at a time that the bench does
    // not see, so the release path is not compared until the next core reset.
    scoreboard.exact_suspended = core_window;

    // Outputs before the first reset has acted come from the random start
    // state and are not judged
    if (settled != 0 && core_reset_seen == 0) begin
      scoreboard.output_valid(at_edge, trg_valid);
    end
    if (settled != 0 && trg_valid === 1'b1 && trg_ready === 1'b1 && core_reset_seen == 0) begin
      scoreboard.transfer(at_edge, trg_data);
    end else if (trg_valid !== 1'b0 && trg_valid !== 1'b1 && running != 0) begin
      report.fail($sformatf("trg_valid unknown at edge %0d", at_edge));
    end

    last_valid      = trg_valid;
    last_ready      = trg_ready;
    last_data       = trg_data;
    core_reset_seen = 0;
    scoreboard.core_edge(at_edge, trg_ready);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // In test mode ref_clk and sc_clk keep running for the PLL, and the bench
  // follows clk_scan instead
  task automatic ref_clock();
    forever begin
      #(CORE_SAMPLE_NS);
      ref_clk = ~ref_clk;
      if (scan_on == 0) begin
        cycle++;
        #(CORE_DRIVE_NS);
        core_drive();
        -> core_drive_event;
        #(core_half_ns - CORE_DRIVE_NS - CORE_SAMPLE_NS);
        core_sample();
      end else begin
        #(core_half_ns - CORE_SAMPLE_NS);
      end
    end
  endtask

  task automatic sc_clock();
    #(SC_START_NS);
    forever begin
      sc_clk = 1'b1;
      #(SC_DRIVE_NS);
      if (scan_on == 0) begin
        -> sc_drive_event;
      end
      #(SC_PERIOD_NS / 2.0 - SC_DRIVE_NS);
      sc_clk = 1'b0;
      #(SC_PERIOD_NS / 2.0 - SC_SAMPLE_NS);
      if (scan_on == 0) begin
        sc_monitor();
        -> sc_sample_event;
      end
      #(SC_SAMPLE_NS);
    end
  endtask

  // Core and register port on clk_scan. Every output must change only at a
  // rising edge, so trg_* are compared between 5 ns after the edge and 1 ns
  // before the next.
  task automatic scan_clock();
    forever begin
      scan_clk = 1'b1;
      cycle++;
      #(CORE_DRIVE_NS);
      core_drive();
      -> core_drive_event;
      #(SCAN_EARLY_NS - CORE_DRIVE_NS);
      early_valid = trg_valid;
      early_data  = trg_data;
      #(SC_DRIVE_NS - SCAN_EARLY_NS);
      -> sc_drive_event;
      #(SCAN_PERIOD_NS / 2.0 - SC_DRIVE_NS);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2.0 - SC_SAMPLE_NS);
      sc_monitor();
      -> sc_sample_event;
      #(SC_SAMPLE_NS - CORE_SAMPLE_NS);
      stable_checks++;
      assert (trg_valid === early_valid && trg_data === early_data)
        else report.fail($sformatf("test mode: trg_valid or trg_data changed between rising edges of scan_clk at edge %0d",
                                   cycle + 1));
      core_sample();
      #(CORE_SAMPLE_NS);
    end
  endtask

  task automatic watchdog();
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    report.fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_drive_event);
  endtask

  task automatic wait_crossing(int number);
    while (crossing < number) begin
      @(core_drive_event);
    end
  endtask

  task automatic wait_sc(int count);
    repeat (count) @(sc_drive_event);
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  // 4-phase rules, sampled 2 ns before each sc_clk edge
  function automatic void sc_monitor();
    if (settled == 0) begin
      sc_last_req = reg_req;
      sc_last_ack = reg_ack;
      return;
    end
    if (sc_rst_n === 1'b0) begin
      assert (reg_ack === 1'b0)
        else report.fail("reg_ack high while the sc domain is in reset");
    end else begin
      if (sc_last_ack === 1'b0 && reg_ack === 1'b1) begin
        assert (sc_last_req === 1'b1)
          else report.fail("reg_ack rose without a request");
      end
      if (sc_last_ack === 1'b1 && reg_ack === 1'b0) begin
        assert (sc_last_req === 1'b0)
          else report.fail("reg_ack fell while reg_req was still high");
      end
      if (sc_last_ack === 1'b1 && reg_ack === 1'b1) begin
        assert (reg_rdata === sc_last_rdata)
          else report.fail("reg_rdata changed while reg_ack was high");
      end
    end
    sc_last_req   = reg_req;
    sc_last_ack   = reg_ack;
    sc_last_rdata = reg_rdata;
  endfunction

  // One access; ok is 0 when an sc reset abandoned it or no reg_ack came
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int ok, input bit aligned = 0);
    int count;
    ok        = 0;
    read_data = '0;
    if (!aligned) begin
      @(sc_drive_event);
    end
    if (abandon != 0) begin
      return;
    end
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;

    count = 0;
    do begin
      @(sc_sample_event);
      count++;
    end while (reg_ack !== 1'b1 && abandon == 0 && count < ACK_LIMIT);
    if (abandon != 0) begin
      return;
    end
    if (reg_ack !== 1'b1) begin
      report.fail($sformatf("no reg_ack within %0d sc cycles for %s of 0x%04h", ACK_LIMIT,
                            write ? "a write" : "a read", address));
      reg_req = 1'b0;
      return;
    end
    read_data     = reg_rdata;
    access_cycles = count;
    access_count++;

    @(sc_drive_event);
    reg_req = 1'b0;
    count   = 0;
    do begin
      @(sc_sample_event);
      count++;
    end while (reg_ack !== 1'b0 && abandon == 0 && count < ACK_LIMIT);
    if (abandon != 0) begin
      return;
    end
    if (reg_ack !== 1'b0) begin
      report.fail($sformatf("reg_ack stayed high after reg_req fell, address 0x%04h", address));
      return;
    end
    ok = 1;
  endtask

  // Every access goes through one process, so the handshake exists once
  task automatic register_agent();
    forever begin
      wait (agent_request != 0);
      access(agent_write, agent_address, agent_data, agent_result, agent_ok, agent_aligned);
      agent_request = 0;
    end
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int ok, input bit aligned = 0);
    wait (agent_request == 0);
    agent_write   = write;
    agent_address = address;
    agent_data    = data;
    agent_aligned = aligned;
    agent_request = 1;
    wait (agent_request == 0);
    read_data = agent_result;
    ok        = agent_ok;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int          ok;
    reg_access(1'b1, address, data, ignored, ok);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    int ok;
    reg_access(1'b0, address, '0, data, ok);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    logic [31:0] value;
    reg_read_word(address, value);
    report.checks++;
    if ((value & mask) !== (expected & mask)) begin
      report.fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h (mask 0x%08h)",
                            name, address, value, expected, mask));
    end
  endtask

  function automatic logic [15:0] part_address(int p, int offset);
    return 16'h3000 | 16'(p << 8) | 16'(offset);
  endfunction

  function automatic logic [15:0] chan_a_address(int g);
    return part_address(g / 16, 2 * (g % 16));
  endfunction

  function automatic logic [15:0] chan_b_address(int g);
    return part_address(g / 16, 2 * (g % 16) + 1);
  endfunction

  function automatic logic [31:0] chan_a_value(int enable, int threshold, int pedestal);
    return {1'(enable), 5'd0, 10'(threshold), 6'd0, 10'(pedestal)};
  endfunction

  function automatic logic [31:0] chan_b_value(int offset, int gain);
    return {6'd0, 10'(offset), 4'd0, 12'(gain)};
  endfunction

  task automatic set_chan_a(int g, logic [31:0] value);
    reg_write_word(chan_a_address(g), value);
    model.write_chan_a(g, value);
  endtask

  task automatic set_chan_b(int g, logic [31:0] value);
    reg_write_word(chan_b_address(g), value);
    model.write_chan_b(g, value);
  endtask

  // Read STATUS, return REFUSED and clear it
  task automatic take_refused(output int refused);
    logic [31:0] status;
    reg_read_word(ADDR_STATUS, status);
    refused = status[9];
    if (refused != 0) begin
      reg_write_word(ADDR_STATUS, 32'h0000_0200);
    end
  endtask

  // Poll STATUS until the PLL is locked and the core and ref domains run
  task automatic wait_domains(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      polls++;
    end while ((status[0] !== 1'b1 || status[1] !== 1'b0 || status[2] !== 1'b0) && polls < 60);
    if (polls >= 60) begin
      report.fail($sformatf("%s: STATUS 0x%08h, lock or domain resets never came out", what, status));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Every crossing not yet transferred is gone with the core reset
  function automatic void core_reset_event();
    model.core_reset();
    scoreboard.core_reset();
    running         = 0;
    start_pending   = 0;
    marks_on        = 0;
    core_reset_seen = 1;
    last_valid      = 1'b0;
  endfunction

  function automatic void assert_resets(bit core, bit reference, bit slow);
    if (slow) begin
      abandon            = 1;
      reg_req            = 1'b0;
      sc_rst_n           = 1'b0;
      lock_lost_expected = 0;
    end
    if (reference) begin
      ref_rst_n = 1'b0;
    end
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_event();
    end
  endfunction

  function automatic void release_resets();
    sc_rst_n   = 1'b1;
    ref_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    abandon    = 0;
  endfunction

  // Resets at their minimum length, released at an sc drive point
  task automatic reset_pulse(bit core, bit reference, bit slow);
    @(sc_drive_event);
    assert_resets(core, reference, slow);
    wait_sc(5);
    release_resets();
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up and counter start
  // ---------------------------------------------------------------------------

  task automatic bring_up();
    #(RESET_NS + 100.0);
    settled = 1;
    @(sc_drive_event);
    release_resets();
    wait_domains("bring-up");
    expect_read(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF, "ID");
  endtask

  // Mark tag 0 four crossings ahead; start is that crossing
  task automatic begin_counter(output int start);
    @(core_drive_event);
    mark_align    = crossing + 4;
    marks_on      = 1;
    start_pending = 1;
    start         = mark_align;
  endtask

  task automatic wait_running();
    int stop;
    stop = crossing + 8;
    while (running == 0 && crossing < stop) begin
      @(core_drive_event);
    end
    if (running == 0) begin
      report.fail("the crossing counter did not start");
    end
  endtask

  task automatic start_counter();
    int start;
    begin_counter(start);
    wait_running();
  endtask

  // Pause fe_first marks and processing around a planned loss of lock
  task automatic stop_counter();
    marks_on      = 0;
    start_pending = 0;
    core_window   = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Draining and end-of-run checks
  // ---------------------------------------------------------------------------

  // Empty crossings until no pulse is open and every crossing has left
  task automatic drain(int crossings_after);
    int stop;
    stimulus.set_adc_rate(0, CHANNELS - 1, 0);
    stimulus.reserved_rate = 0;
    stop = crossing + 600;
    while (model.quiet() == 0 && crossing < stop) begin
      @(core_drive_event);
    end
    wait_crossing(crossing + crossings_after);
    wait_cycles(LEAVE_LIMIT);
    scoreboard.resolve_lost(cycle);
  endtask

  task automatic check_counters(int fe_first_error);
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_read(part_address(p, OFFSET_DROP_COUNT), model.drops(p), 32'hFFFF_FFFF,
                  $sformatf("DROP_COUNT of partition %0d", p));
      expect_read(part_address(p, OFFSET_PROTOCOL_ERRORS), model.protocol(p), 32'hFFFF_FFFF,
                  $sformatf("PROTOCOL_ERRORS of partition %0d", p));
      expect_read(part_address(p, OFFSET_CLAMP_COUNT), model.clamps(p), 32'hFFFF_FFFF,
                  $sformatf("CLAMP_COUNT of partition %0d", p));
    end
    expect_read(ADDR_TRACKER_ERRORS, model.tracker_errors, 32'hFFFF_FFFF, "TRACKER_ERRORS");
    expect_read(ADDR_LOST_COUNT, scoreboard.lost_counted, 32'hFFFF_FFFF, "LOST_COUNT");
    expect_read(ADDR_CORE_STATUS, {23'd0, 1'(fe_first_error), 7'd0, 1'(running)}, 32'hFFFF_FFFF,
                "CORE_STATUS");
    expect_read(ADDR_STATUS, {22'd0, 1'b0, 1'(lock_lost_expected), 5'd0, 3'b001}, 32'hFFFF_FFFF,
                "STATUS");
  endtask

  // Register value expected at a word address of the sc, ref and core maps
  function automatic logic [31:0] expected_register(logic [15:0] address);
    case (address)
      ADDR_ID:             return CHIP_ID;
      ADDR_STATUS:         return {22'd0, 1'b0, 1'(lock_lost_expected), 5'd0, 3'b001};
      ADDR_PLL_CTRL:       return PLL_CTRL_RESET;
      ADDR_CORE_STATUS:    return {31'd0, 1'(running)};
      ADDR_LOST_COUNT:     return 32'(scoreboard.lost_counted);
      ADDR_TRACKER_ERRORS: return 32'(model.tracker_errors);
      default:             return 32'h0;
    endcase
  endfunction

  // Register value expected at an offset of partition p
  function automatic logic [31:0] expected_partition(int p, int offset);
    if (offset < 32) begin
      if (offset % 2 == 0) begin
        return setting_a[channel(p, offset / 2)] & 32'h83FF_03FF;
      end
      return setting_b[channel(p, offset / 2)] & 32'h03FF_0FFF;
    end
    case (offset)
      OFFSET_DROP_COUNT:      return 32'(model.drops(p));
      OFFSET_PROTOCOL_ERRORS: return 32'(model.protocol(p));
      OFFSET_CLAMP_COUNT:     return 32'(model.clamps(p));
      default:                return 32'h0;
    endcase
  endfunction

  // Every address one bit away from a top register reads as the map says
  task automatic top_alias_sweep();
    logic [15:0] bases [6];
    bases[0] = ADDR_ID;
    bases[1] = ADDR_STATUS;
    bases[2] = ADDR_PLL_CTRL;
    bases[3] = ADDR_CORE_STATUS;
    bases[4] = ADDR_LOST_COUNT;
    bases[5] = ADDR_TRACKER_ERRORS;
    for (int i = 0; i < 6; i++) begin
      for (int b = 0; b < 12; b++) begin
        logic [15:0] address;
        address = bases[i] ^ 16'(1 << b);
        expect_read(address, expected_register(address), 32'hFFFF_FFFF,
                    $sformatf("address one bit from 0x%04h", bases[i]));
      end
    end
  endtask

  // Every offset one bit away from a partition counter reads as the map says
  task automatic partition_alias_sweep();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int counter = 0; counter < 3; counter++) begin
        for (int b = 0; b < 7; b++) begin
          int offset;
          offset = (OFFSET_DROP_COUNT + counter) ^ (1 << b);
          expect_read(part_address(p, offset), expected_partition(p, offset), 32'hFFFF_FFFF,
                      $sformatf("partition %0d offset 0x%02h", p, offset));
        end
      end
    end
  endtask

  task automatic finish_run(int fe_first_error = 0);
    traffic_on = 0;
    drain(48);
    check_counters(fe_first_error);
    scoreboard.resolve_lost(cycle);
    report.check(model.tracker_errors == 0, "a write-back fell outside the 64-crossing tracker window");
    $display("SUMMARY crossings released %0d, lost %0d (%0d decided at the end), order checks %0d",
             scoreboard.transfers, scoreboard.lost_total, scoreboard.lost_undecided, scoreboard.order_checks);
    $display("SUMMARY trg_valid compared with the release path before %0d edges", scoreboard.exact_edges);
    $display("SUMMARY ToT starts %0d, corrections %0d, drops %0d, clamps %0d, orphan codes %0d, reserved words %0d",
             model.total_starts, model.total_corrections, model.total_drops, model.total_clamps,
             model.total_orphans, model.total_reserved);
    $display("SUMMARY latency plain %0d..%0d cycles, ToT worst %0d over %0d crossings, longest pulse to grant %0d crossings",
             scoreboard.plain_latency_min, scoreboard.plain_latency_max, scoreboard.tot_latency_max, scoreboard.tot_latency_count,
             model.max_pulse_span);
    $display("SUMMARY register accesses %0d, slowest refusal %0d sc cycles, checks %0d",
             access_count, refusal_worst, report.checks);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration helpers
  // ---------------------------------------------------------------------------

  task automatic configure_adc(int g);
    setting_a[g]    = chan_a_value(1, $urandom_range(24, 4), $urandom_range(80, 10));
    setting_kind[g] = 1;
    set_chan_a(g, setting_a[g]);
  endtask

  task automatic configure_tot(int g);
    configure_adc(g);
    setting_b[g]    = chan_b_value($urandom_range(120), $urandom_range(48, 1));
    setting_kind[g] = 2;
    set_chan_b(g, setting_b[g]);
  endtask

  // After a core reset
  task automatic reconfigure();
    for (int g = 0; g < CHANNELS; g++) begin
      if (setting_kind[g] >= 1) begin
        set_chan_a(g, setting_a[g]);
      end
      if (setting_kind[g] >= 2) begin
        set_chan_b(g, setting_b[g]);
      end
    end
  endtask

  // Random pulses on the marked channels, planned three crossings ahead
  task automatic tot_traffic();
    while (traffic_on != 0) begin
      @(core_drive_event);
      if (drive_phase == 0) begin
        for (int g = 0; g < CHANNELS; g++) begin
          if (traffic_channel[g] != 0 && next_free[g] <= crossing + 3) begin
            int first;
            int length;
            first  = (next_free[g] > crossing + 3) ? next_free[g] : crossing + 3;
            length = $urandom_range(traffic_max_length, 1);
            if ($urandom_range(99) < 4) begin
              stimulus.plan_pulse(g, first, first + 17, -1);
              stimulus.plan(first + 19, g, TYPE_TOT_CODE, $urandom_range(1023));
              next_free[g] = first + 20 + $urandom_range(traffic_gap);
            end else begin
              stimulus.plan_pulse(g, first, first + length, $urandom_range(1023));
              next_free[g] = first + length + 1 + $urandom_range(traffic_gap);
            end
          end
        end
      end
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      tot_traffic();
    join_none
  endtask

  // Global channel of partition p, local channel c
  function automatic int channel(int p, int c);
    return 16 * p + c;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  // Four ToT channels in each half of every partition, two per cell
  function automatic int tot_channel(int g);
    return ((g % 16) % 4) < 2;
  endfunction

  task automatic run_workload();
    int  first;
    int  last;
    int  period;
    int  longest;
    real start_ns;
    real figure;

    bring_up();
    for (int g = 0; g < CHANNELS; g++) begin
      if (tot_channel(g)) begin
        configure_tot(g);
      end else begin
        configure_adc(g);
      end
    end
    start_counter();
    stimulus.set_adc_rate(0, CHANNELS - 1, 70);

    // The ToT channels of a linearizer take turns, one start per crossing, so
    // each linearizer sees about one completion per crossing. A pulse ends
    // before the channel's next turn; a few run on to the clamp instead.
    period  = (LIN == 2) ? 4 : 8;
    longest = (LIN == 2) ? 3 : 6;
    first   = crossing + 4;
    last    = first + 1000;
    for (int g = 0; g < CHANNELS; g++) begin
      if (tot_channel(g)) begin
        int turn;
        int n;
        turn = ((g % 16) / 4) * 2 + (g % 2);
        turn = (LIN == 2) ? turn % 4 : turn;
        n    = first + turn;
        while (n < last - 24) begin
          if ($urandom_range(99) < 3) begin
            stimulus.plan_pulse(g, n, n + 17, -1);
            stimulus.plan(n + 18, g, TYPE_TOT_CODE, $urandom_range(1023));
            n += ((19 + period - 1) / period) * period;
          end else begin
            stimulus.plan_pulse(g, n, n + $urandom_range(longest, 1), $urandom_range(1023));
            n += period;
          end
        end
      end
    end
    start_ns = $realtime;
    wait_crossing(last);
    drain(48);

    figure = 0.0;
    if (scoreboard.transfers > 1) begin
      figure = real'(scoreboard.last_transfer_edge - scoreboard.first_transfer_edge) / real'(scoreboard.transfers - 1);
    end
    $display("FIGURE cycles_per_crossing %0.4f", figure);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    report.check(scoreboard.transfers > 900, $sformatf("only %0d crossings left in the workload", scoreboard.transfers));
    for (int p = 0; p < PARTITIONS; p++) begin
      $display("SUMMARY partition %0d corrections: linearizer 0 %0d, linearizer 1 %0d over %0d crossings",
               p, model.grant_count(p, 0), model.grant_count(p, 1), last - first);
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency
  // ---------------------------------------------------------------------------

  task automatic run_latency();
    int n;

    bring_up();
    for (int p = 0; p < PARTITIONS; p++) begin
      configure_tot(channel(p, 0));
      configure_tot(channel(p, 12));
      configure_adc(channel(p, 5));
      configure_adc(channel(p, 10));
    end
    start_counter();

    // Isolated events: one plain crossing with hits, then one pulse
    n = crossing + 4;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int h = 0; h < 2; h++) begin
        int g;
        int length;
        stimulus.plan(n, channel(p, 5), TYPE_ADC, $urandom_range(1023, 200));
        stimulus.plan(n, channel(p, 10), TYPE_ADC, $urandom_range(1023, 200));
        stimulus.plan(n, channel(p, 0), TYPE_ADC, $urandom_range(1023, 200));
        n += 12;
        g      = channel(p, (h == 0) ? 0 : 12);
        length = $urandom_range(4, 1);
        stimulus.plan_pulse(g, n, n + length, $urandom_range(1023, 200));
        n += length + 16;
      end
    end
    wait_crossing(n);
    finish_run();
    report.check(scoreboard.plain_latency_max > 0 && scoreboard.tot_latency_count == 2 * PARTITIONS,
                 $sformatf("latency measured on %0d isolated pulses, expected %0d", scoreboard.tot_latency_count, 2 * PARTITIONS));
    $display("FIGURE plain_latency_cycles %0d", scoreboard.plain_latency_max);
    $display("FIGURE tot_latency_cycles %0d", scoreboard.tot_latency_max);
  endtask

  // ---------------------------------------------------------------------------
  // Run: max_tot
  // ---------------------------------------------------------------------------

  task automatic run_max_tot();
    int rotation [4];
    int quiet_first;
    int load_first;
    int bursts_first;
    int high_first;
    int load_last;
    int delay_before;
    int delay_during;
    int delay_after;
    int plain_before;
    int plain_after;

    bring_up();
    rotation[0] = 0;
    rotation[1] = 8;
    rotation[2] = 5;
    rotation[3] = 13;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i < 4; i++) begin
        configure_tot(channel(p, rotation[i]));
      end
      configure_adc(channel(p, 2));
      configure_adc(channel(p, 10));
      stimulus.set_adc_rate(channel(p, 2), channel(p, 2), 80);
      stimulus.set_adc_rate(channel(p, 10), channel(p, 10), 80);
    end
    start_counter();

    // With two linearizers each half completes one pulse per crossing (two
    // channels, one-crossing pulses). With one, four channels take turns with
    // two-crossing pulses, because the single arbiter's grant reaches the
    // holder only at the next crossing's phase-0 update.
    quiet_first  = crossing + 2;
    load_first   = crossing + 24;
    bursts_first = load_first + 64;
    high_first   = bursts_first + 128;
    load_last    = high_first + 96;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int n = load_first; n < load_last; n++) begin
        if (LIN == 2) begin
          int k;
          k = (n - load_first) % 2;
          stimulus.plan_pulse(channel(p, (k == 0) ? 0 : 5), n, n + 1, $urandom_range(1023));
          stimulus.plan_pulse(channel(p, (k == 0) ? 8 : 13), n, n + 1, $urandom_range(1023));
        end else begin
          stimulus.plan_pulse(channel(p, rotation[(n - load_first) % 4]), n, n + 2, $urandom_range(1023));
        end
      end
    end

    // trg_ready low for 8 cycles in every 16 while the load runs
    wait_crossing(bursts_first - 1);
    ready_count       = 0;
    ready_bursts_left = 16;
    ready_mode        = READY_BURSTS;
    wait_crossing(high_first + 64);
    ready_mode = READY_HIGH;
    wait_crossing(load_last + 8);
    drain(48);

    delay_before       = scoreboard.worst_delay(load_first + 16, bursts_first - 1);
    delay_during       = scoreboard.worst_delay(bursts_first, high_first - 1);
    delay_after        = scoreboard.worst_delay(high_first + 32, load_last - 8);
    plain_before = scoreboard.worst_plain(quiet_first, load_first - 4);
    plain_after  = scoreboard.worst_plain(load_last + 24, load_last + 40);
    $display("SUMMARY max_tot: ready-to-transfer delay %0d before the bursts, %0d during, %0d after",
             delay_before, delay_during, delay_after);
    $display("SUMMARY max_tot: plain latency %0d before the load, %0d after it",
             plain_before, plain_after);
    for (int p = 0; p < PARTITIONS; p++) begin
      $display("SUMMARY partition %0d corrections: %0d over %0d loaded crossings",
               p, model.grant_count(p, 0) + model.grant_count(p, 1), load_last - load_first);
      report.check(model.grant_count(p, 0) + model.grant_count(p, 1) >= LIN * (load_last - load_first) - 2,
                   $sformatf("partition %0d did not complete NUM_LIN pulses per crossing", p));
    end
    report.check(delay_before >= 0 && delay_after >= 0 && delay_after <= delay_before,
                 $sformatf("delay after the bursts (%0d) did not return to its value before them (%0d)", delay_after, delay_before));
    report.check(plain_before > 0 && plain_after == plain_before,
                 $sformatf("plain latency after the load (%0d) differs from before it (%0d)", plain_after, plain_before));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run: restart
  // ---------------------------------------------------------------------------

  task automatic run_restart();
    int b;

    bring_up();
    for (int c = 0; c < 8; c++) begin
      configure_tot(channel(0, c));
      configure_tot(channel(2, 8 + c));
    end
    configure_tot(channel(1, 0));
    configure_tot(channel(1, 9));
    configure_tot(channel(3, 4));
    configure_tot(channel(3, 12));
    start_counter();
    b = crossing + 4;

    // Eight starts, codes two crossings later, one grant per crossing: the
    // last request is held until b+9
    for (int c = 0; c < 8; c++) begin
      stimulus.plan_pulse(channel(0, c), b, b + 2, $urandom_range(1023, 100));
      stimulus.plan_pulse(channel(2, 8 + c), b, b + 2, $urandom_range(1023, 100));
    end

    // Restart while held (dropped), in the crossing of the grant (dropped,
    // because the update comes first) and right after the grant (accepted)
    stimulus.plan_pulse(channel(0, 7), b + 5, b + 7, $urandom_range(1023));
    stimulus.plan_pulse(channel(0, 5), b + 7, b + 9, $urandom_range(1023));
    stimulus.plan_pulse(channel(0, 6), b + 9, b + 11, $urandom_range(1023, 100));
    stimulus.plan_pulse(channel(2, 15), b + 5, b + 7, $urandom_range(1023));
    stimulus.plan_pulse(channel(2, 13), b + 7, b + 9, $urandom_range(1023));
    stimulus.plan_pulse(channel(2, 14), b + 9, b + 11, $urandom_range(1023, 100));

    // A start while live counts as a protocol error and the pulse goes on
    stimulus.plan_pulse(channel(1, 0), b + 2, b + 6, $urandom_range(1023, 100));
    stimulus.plan(b + 4, channel(1, 0), TYPE_TOT_START, 0);
    wait_crossing(b + 24);

    // Random restarts on short and long pulses
    traffic_channel[channel(0, 3)]  = 1;
    traffic_channel[channel(1, 9)]  = 1;
    traffic_channel[channel(2, 10)] = 1;
    traffic_channel[channel(3, 4)]  = 1;
    traffic_channel[channel(3, 12)] = 1;
    traffic_max_length = 12;
    traffic_gap        = 1;
    start_traffic();
    for (int n = b + 30; n < b + 180; n += 3) begin
      int g;
      g = channel(0, $urandom_range(7));
      wait_crossing(n - 4);
      stimulus.plan(n, g, TYPE_TOT_START, 0);
    end
    traffic_on = 0;
    finish_run();
    report.check(model.total_drops >= 4, $sformatf("only %0d starts were dropped", model.total_drops));
  endtask

  // ---------------------------------------------------------------------------
  // Run: clamp
  // ---------------------------------------------------------------------------

  // Every channel of one partition clamps in the same crossing
  task automatic sixteen_clamps(int p, int first);
    for (int c = 0; c < 16; c++) begin
      stimulus.plan_pulse(channel(p, c), first, first + 16, -1);
      stimulus.plan(first + 18 + c, channel(p, c), TYPE_TOT_CODE, $urandom_range(1023));
    end
  endtask

  task automatic run_clamp16();
    int b;
    bring_up();
    for (int c = 0; c < 16; c++) begin
      configure_tot(channel(2, c));
    end
    start_counter();
    b = crossing + 4;
    sixteen_clamps(2, b);
    wait_crossing(b + 60);
    finish_run();
    report.check(model.total_clamps == 16 && model.total_corrections == 16,
                 $sformatf("%0d clamps and %0d corrections, 16 planned",
                 model.total_clamps, model.total_corrections));
    $display("SUMMARY clamp16: last grant %0d crossings after the clamped starts, tracker window 64",
             model.max_pulse_span);
  endtask

  task automatic run_clamp();
    int b;
    int b2;
    int start;

    bring_up();
    for (int c = 0; c < 16; c++) begin
      configure_tot(channel(3, c));
      if (c < 9) begin
        configure_tot(channel(1, c));
      end
    end
    configure_tot(channel(2, 3));
    start_counter();
    b = crossing + 4;

    // Nine pulses clamp at b+16; their real codes come late and are absorbed
    for (int c = 0; c < 9; c++) begin
      stimulus.plan_pulse(channel(1, c), b, b + 16, -1);
      if (c > 0) begin
        stimulus.plan(b + 17 + c, channel(1, c), TYPE_TOT_CODE, $urandom_range(1023));
      end
    end
    stimulus.plan(b + 20, channel(1, 0), TYPE_TOT_CODE, $urandom_range(1023));
    stimulus.plan_pulse(channel(1, 0), b + 22, b + 25, $urandom_range(1023, 100));

    // Orphan codes, and a code exactly at c+16 (no clamp)
    stimulus.plan(b + 3, channel(2, 3), TYPE_TOT_CODE, $urandom_range(1023));
    stimulus.plan(b + 5, channel(2, 6), TYPE_TOT_CODE, $urandom_range(1023));
    stimulus.plan_pulse(channel(2, 3), b + 10, b + 26, $urandom_range(1023, 100));

    b2 = b + 40;
    sixteen_clamps(3, b2);
    wait_crossing(b2 + 70);
    drain(8);
    check_counters(0);

    // Core reset, then orphan codes in the first crossings of the new run
    reset_pulse(1'b1, 1'b0, 1'b0);
    wait_domains("core reset");
    configure_tot(channel(2, 3));
    begin_counter(start);
    stimulus.plan(start - 1, channel(2, 3), TYPE_TOT_CODE, 5);
    stimulus.plan(start, channel(2, 3), TYPE_TOT_CODE, 6);
    stimulus.plan(start + 1, channel(2, 3), TYPE_TOT_CODE, 7);
    stimulus.plan(start + 2, channel(2, 4), TYPE_TOT_CODE, 8);
    stimulus.plan_pulse(channel(2, 3), start + 4, start + 8, $urandom_range(1023, 100));
    wait_running();
    wait_crossing(start + 30);
    finish_run();
    report.check(model.total_clamps == 25 && model.total_orphans == 4,
                 $sformatf("clamps %0d (25 planned), orphan codes %0d (4 planned)",
                 model.total_clamps, model.total_orphans));
  endtask

  // ---------------------------------------------------------------------------
  // Run: one_half
  // ---------------------------------------------------------------------------

  task automatic run_one_half();
    int b;
    int last;
    int served;

    bring_up();
    for (int c = 0; c < 8; c++) begin
      configure_tot(channel(0, c));
      configure_tot(channel(2, 8 + c));
    end
    configure_adc(channel(0, 12));
    configure_adc(channel(2, 2));
    stimulus.set_adc_rate(channel(0, 12), channel(0, 12), 60);
    stimulus.set_adc_rate(channel(2, 2), channel(2, 2), 60);
    start_counter();

    // Short pulses on every channel of one half, several per crossing
    b    = crossing + 4;
    last = b + 160;
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < PARTITIONS; p += 2) begin
        int g;
        int n;
        g = channel(p, (p == 0) ? c : 8 + c);
        n = b + $urandom_range(3);
        while (n < last) begin
          if ($urandom_range(99) < 8) begin
            stimulus.plan_pulse(g, n, n + 17, -1);
            stimulus.plan(n + 18, g, TYPE_TOT_CODE, $urandom_range(1023));
            n += 19;
          end else begin
            int length;
            length = $urandom_range(3, 1);
            stimulus.plan_pulse(g, n, n + length, $urandom_range(1023));
            n += length + 1 + $urandom_range(1);
          end
        end
      end
    end
    wait_crossing(last + 4);
    finish_run();

    served = model.grant_count(0, 0) + model.grant_count(0, 1);
    $display("SUMMARY one_half: partition 0 half 0 served %0d corrections in %0d crossings, %0d starts dropped",
             served, last - b, model.drops(0));
    report.check(served <= last - b + 40, "one half was served faster than one correction per crossing");
    report.check(model.drops(0) > 0 && model.drops(2) > 0, "the one-half load dropped no starts");
  endtask

  // ---------------------------------------------------------------------------
  // Run: overflow
  // ---------------------------------------------------------------------------

  // A crossing held by a long pulse completes while trg_ready is low beyond
  // the serializer's limit. The rows of the crossings that left before take
  // new crossings, and it must still leave before every younger crossing once
  // trg_ready returns. Returns the held crossing.
  task automatic held_across_stall(output int a);
    // No hits while the settings change, so no crossing meets a write
    stimulus.set_adc_rate(0, CHANNELS - 1, 0);
    wait_crossing(crossing + 8);
    for (int g = 0; g < CHANNELS; g++) begin
      setting_a[g]    = chan_a_value(1, 0, 0);
      setting_kind[g] = 1;
      set_chan_a(g, setting_a[g]);
    end
    setting_b[channel(0, 0)]    = chan_b_value(0, 5);
    setting_kind[channel(0, 0)] = 2;
    set_chan_b(channel(0, 0), setting_b[channel(0, 0)]);
    wait_crossing(crossing + 8);
    stimulus.set_adc_rate(channel(0, 0), channel(0, 3), 100);

    a = crossing + 4;
    stimulus.plan_pulse(channel(0, 0), a, a + 16, 200);
    wait_crossing(a + 6);
    wait_cycles(10);
    ready_low_until = cycle + 600;
    ready_mode      = READY_LOW;
    wait_crossing(crossing + 300 + 200);
  endtask

  task automatic run_overflow();
    int b;
    int high;
    int first_lost;
    int last_lost;
    int lost_pulses;
    int lost_before;
    int held;

    bring_up();
    configure_tot(channel(0, 0));
    configure_tot(channel(0, 8));
    configure_tot(channel(2, 13));
    for (int p = 1; p < PARTITIONS; p++) begin
      configure_tot(channel(p, 4));
      configure_tot(channel(p, 12));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      configure_adc(channel(p, 2));
      configure_adc(channel(p, 10));
      stimulus.set_adc_rate(channel(p, 2), channel(p, 2), 60);
      stimulus.set_adc_rate(channel(p, 10), channel(p, 10), 60);
    end
    start_counter();

    // Ready low for 300 crossings: the ring fills after 256 and six more.
    b    = crossing + 4;
    high = b + 300;
    wait_crossing(b);
    ready_low_until = cycle + 600;
    ready_mode      = READY_LOW;

    // Pulses in crossings that are lost, and around the first loss
    for (int n = b + 250; n < b + 330; n += 5) begin
      stimulus.plan_pulse(channel(0, 0), n, n + 2, $urandom_range(1023, 100));
      stimulus.plan_pulse(channel(0, 8), n + 1, n + 4, $urandom_range(1023, 100));
      stimulus.plan_pulse(channel(2, 13), n + 2, n + 3, $urandom_range(1023, 100));

      // A lost crossing's correction must not reach the row's owner on any SRAM
      for (int p = 1; p < PARTITIONS; p++) begin
        stimulus.plan_pulse(channel(p, 4), n + 1, n + 3, $urandom_range(1023, 100));
        stimulus.plan_pulse(channel(p, 12), n + 3, n + 4, $urandom_range(1023, 100));
      end
    end

    wait_crossing(high + 320);

    // Then trg_ready keeps the ring at the edge of full, low until the newest
    // crossing is lost and high until one is kept, so base writes keep meeting
    // the release reads of their rows while RMW reads take port 1 of every
    // SRAM at random
    ready_count = 0;
    ready_level = 1;
    ready_mode  = READY_FULL;
    traffic_channel[channel(0, 0)] = 1;
    traffic_channel[channel(0, 8)] = 1;
    for (int p = 1; p < PARTITIONS; p++) begin
      traffic_channel[channel(p, 4)]  = 1;
      traffic_channel[channel(p, 12)] = 1;
    end
    traffic_max_length = 2;
    traffic_gap        = 1;
    start_traffic();
    wait_crossing(high + 800);
    traffic_on = 0;
    ready_mode = READY_HIGH;

    // A full ring drains by one crossing per crossing at most
    wait_crossing(high + 1200);
    lost_before = scoreboard.lost_total;
    held_across_stall(held);
    finish_run();
    $display("SUMMARY overflow: crossing %0d held by its pulse across a stall, %0d crossings lost in the stall",
             held, scoreboard.lost_total - lost_before);
    report.check(scoreboard.lost_total > lost_before, "the ring never filled in the stall with a held crossing");
    report.check(model.state(held) == XING_TRANSFERRED, "the crossing held across the stall never left");

    first_lost  = -1;
    last_lost   = -1;
    lost_pulses = 0;
    for (int n = b; n <= model.newest_number; n++) begin
      if (model.state(n) == XING_LOST) begin
        if (first_lost < 0) begin
          first_lost = n;
        end
        last_lost    = n;
        lost_pulses += model.starts_at(model.slot(n));
      end
    end
    $display("SUMMARY overflow: ready low from crossing %0d to %0d, lost crossings %0d to %0d (%0d), %0d pulses started in them",
             b, high, first_lost, last_lost, scoreboard.lost_total, lost_pulses);
    report.check(scoreboard.lost_total > 0 && lost_pulses > 0,
                 "no crossing with ToT starts was lost with trg_ready held low");
    $display("SUMMARY overflow: %0d crossings lost at the edge of the last release read of their row",
             scoreboard.release_path.last_read_losses);
    report.check(scoreboard.release_path.last_read_losses > 0,
                 "no base write met the last release read of its row");

    top_alias_sweep();

    // LOST_COUNT clears on any write
    reg_write_word(ADDR_LOST_COUNT, 32'h0000_1234);
    scoreboard.lost_counted = 0;
    expect_read(ADDR_LOST_COUNT, 0, 32'hFFFF_FFFF, "LOST_COUNT after a write");
  endtask

  // ---------------------------------------------------------------------------
  // Events on every channel
  // ---------------------------------------------------------------------------

  // The chosen channels start a pulse at n and send their codes at n+1, then
  // start again at n+2. All but the channel granted first are still held and
  // drop the new start.
  task automatic crowded_restart(int n, bit subset);
    for (int g = 0; g < CHANNELS; g++) begin
      if (!subset || $urandom_range(1)) begin
        stimulus.plan_pulse(g, n, n + 1, $urandom_range(1023));
        stimulus.plan_pulse(g, n + 2, n + 4, $urandom_range(1023));
      end
    end
  endtask

  // Reserved words, orphan codes, starts while live, dropped starts and clamps
  // on every channel of every partition, read back from the counters
  task automatic every_channel_events();
    int b;
    int missing;

    for (int g = 0; g < CHANNELS; g++) begin
      configure_tot(g);
    end
    b = crossing + 4;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < 16; c++) begin
        int g;
        g = channel(p, c);

        // Each channel alone, then all of them in one crossing
        stimulus.plan(b + c, g, 5 + (c + 3 * p) % 11, $urandom_range(1023));
        stimulus.plan(b + 17, g, 15 - (c % 11), $urandom_range(1023));

        // Orphan codes, then a start while live
        stimulus.plan(b + 18, g, TYPE_TOT_CODE, $urandom_range(1023));
        stimulus.plan_pulse(g, b + 20, b + 23, $urandom_range(1023));
        stimulus.plan(b + 21, g, TYPE_TOT_START, 0);

        // Random subsets, so each adder of the counters sees every count
        for (int n = b + 24; n < b + 48; n++) begin
          if ($urandom_range(1)) begin
            stimulus.plan(n, g, $urandom_range(15, 5), $urandom_range(1023));
          end
        end

        // A code in the last crossing before the clamp ends the pulse, so a
        // second code is an orphan
        stimulus.plan_pulse(g, b + 50, b + 66, $urandom_range(1023));
        stimulus.plan(b + 68, g, TYPE_TOT_CODE, $urandom_range(1023));
      end
    end
    wait_crossing(b + 70);
    drain(4);
    check_counters(0);

    // Restarts until every channel has dropped one, at most four rounds, then
    // two rounds on random subsets
    for (int round = 0; round < 4; round++) begin
      missing = 0;
      for (int g = 0; g < CHANNELS; g++) begin
        missing += (model.channel_events(g, 0) == 0);
      end
      if (missing > 0) begin
        b = crossing + 4;
        crowded_restart(b, 1'b0);
        wait_crossing(b + 5);
        drain(4);
      end
    end
    for (int round = 0; round < 2; round++) begin
      b = crossing + 4;
      crowded_restart(b, 1'b1);
      wait_crossing(b + 5);
      drain(4);
    end
    check_counters(0);

    // Every channel clamps in the same crossing, then a random subset
    b = crossing + 4;
    for (int p = 0; p < PARTITIONS; p++) begin
      sixteen_clamps(p, b);
    end
    for (int g = 0; g < CHANNELS; g++) begin
      if ($urandom_range(1)) begin
        stimulus.plan_pulse(g, b + 40, b + 56, -1);
        stimulus.plan(b + 58, g, TYPE_TOT_CODE, $urandom_range(1023));
      end
    end
    wait_crossing(b + 60);
    drain(4);
    check_counters(0);
    partition_alias_sweep();

    // Dense random pulses on every channel, so the drops depend on the order
    // of every grant
    for (int g = 0; g < CHANNELS; g++) begin
      traffic_channel[g] = 1;
      next_free[g]       = crossing + 4;
    end
    traffic_max_length = 3;
    traffic_gap        = 0;
    start_traffic();
    wait_crossing(crossing + 120);
    traffic_on = 0;
    for (int g = 0; g < CHANNELS; g++) begin
      traffic_channel[g] = 0;
    end
    drain(4);
    check_counters(0);

    for (int g = 0; g < CHANNELS; g++) begin
      report.check(model.channel_events(g, 0) > 0 && model.channel_events(g, 1) > 0
                   && model.channel_events(g, 2) > 0,
                   $sformatf("channel %0d saw %0d drops, %0d clamps and %0d protocol errors, one of each planned",
                             g, model.channel_events(g, 0), model.channel_events(g, 1), model.channel_events(g, 2)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Settings over their whole ranges
  // ---------------------------------------------------------------------------

  // A value of 1 to bits bits, each width equally likely
  function automatic int wide_value(int bits);
    int width;
    width = $urandom_range(bits, 1);
    return $urandom_range((1 << width) - 1, 1 << (width - 1));
  endfunction

  // Every channel gets a full-range gain, offset, pedestal and threshold, then
  // their complements, with ToT codes and ADC samples around them. Each
  // channel is then disabled for one more round.
  task automatic wide_settings();
    int gain   [CHANNELS];
    int offset [CHANNELS];
    int b;

    for (int round = 0; round < 4; round++) begin
      stimulus.set_adc_rate(0, CHANNELS - 1, 0);
      drain(2);
      for (int g = 0; g < CHANNELS; g++) begin
        int pedestal;
        int threshold;
        int enable;
        pedestal  = setting_a[g][9:0] ^ 10'h3FF;
        threshold = setting_a[g][25:16] ^ 10'h3FF;
        enable    = 1;
        case (round)
          0: begin
            gain[g]   = (g % 16 == 5) ? 4095 : (g % 16 == 6) ? 0 : wide_value(12);
            offset[g] = (g % 16 == 5) ? 0 : $urandom_range(1023);
            pedestal  = $urandom_range(1023);
            threshold = wide_value(10);
          end
          1: begin
            gain[g]   = gain[g] ^ 12'hFFF;
            offset[g] = offset[g] ^ 10'h3FF;
          end
          default: begin
            // Rounds 2 and 3 disable complementary halves of the channels. A
            // low pedestal and threshold let most samples through, so only
            // the enable stops them.
            pedestal  = $urandom_range(400);
            threshold = $urandom_range(200);
            enable    = (round == 2) ? $urandom_range(1) : !setting_a[g][31];
          end
        endcase
        setting_a[g]    = chan_a_value(enable, threshold, pedestal);
        setting_b[g]    = chan_b_value(offset[g], gain[g]);
        setting_kind[g] = 2;
        set_chan_a(g, setting_a[g]);
        if (round < 2) begin
          set_chan_b(g, setting_b[g]);
        end
      end
      wait_crossing(crossing + 2);
      stimulus.set_adc_rate(0, CHANNELS - 1, 40);

      // Each linearizer takes one channel per crossing in turn. The codes are
      // just above the offset (energy below saturation), the largest code, at
      // or below the offset, and anywhere.
      b = crossing + 4;
      for (int g = 0; g < CHANNELS; g++) begin
        for (int k = 0; k < 4; k++) begin
          int n;
          int code;
          int reach;
          n     = b + (g % 8) + 8 * k;
          reach = 65535 / ((gain[g] > 0) ? gain[g] : 1);
          if (reach > 1023 - offset[g]) begin
            reach = 1023 - offset[g];
          end
          case (k)
            0:       code = offset[g] + $urandom_range(reach);
            1:       code = 1023;
            2:       code = $urandom_range(offset[g]);
            default: code = $urandom_range(1023);
          endcase
          stimulus.plan_pulse(g, n, n + $urandom_range(4, 1), code);
        end
      end
      wait_crossing(b + 40);
    end
    stimulus.set_adc_rate(0, CHANNELS - 1, 0);
    drain(4);
  endtask

  // Every word of every channel is reserved for 4,100 crossings, 16 events per
  // crossing in each partition, so PROTOCOL_ERRORS saturates at 0xFFFF
  task automatic saturate_counters();
    stimulus.set_adc_rate(0, CHANNELS - 1, 1);
    stimulus.reserved_rate = 1000;
    wait_crossing(crossing + 4100);
    stimulus.reserved_rate = 0;
    stimulus.set_adc_rate(0, CHANNELS - 1, 0);
    wait_crossing(crossing + 4);
    for (int p = 0; p < PARTITIONS; p++) begin
      report.check(model.protocol(p) == 16'hFFFF, $sformatf("partition %0d: the model counted %0d protocol errors",
                                                           p, model.protocol(p)));
      expect_read(part_address(p, OFFSET_PROTOCOL_ERRORS), 32'h0000_FFFF, 32'hFFFF_FFFF,
                  $sformatf("PROTOCOL_ERRORS of partition %0d saturated", p));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_write_word(part_address(p, OFFSET_DROP_COUNT), 32'h0);
      reg_write_word(part_address(p, OFFSET_PROTOCOL_ERRORS), 32'h0);
      reg_write_word(part_address(p, OFFSET_CLAMP_COUNT), 32'h0);
      model.clear_partition_counters(p);
    end
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers
  // ---------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern_a [CHANNELS];
    logic [31:0] pattern_b [CHANNELS];
    int          ok;
    int          refused;
    int          start;
    int          b;

    bring_up();
    sc_access_cycles = access_cycles;

    // Reset values
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS after reset");
    expect_read(ADDR_PLL_CTRL, PLL_CTRL_RESET, 32'hFFFF_FFFF, "PLL_CTRL after reset");
    expect_read(ADDR_CORE_STATUS, 0, 32'hFFFF_FFFF, "CORE_STATUS after reset");
    expect_read(ADDR_LOST_COUNT, 0, 32'hFFFF_FFFF, "LOST_COUNT after reset");
    expect_read(ADDR_TRACKER_ERRORS, 0, 32'hFFFF_FFFF, "TRACKER_ERRORS after reset");
    for (int g = 0; g < CHANNELS; g++) begin
      expect_read(chan_a_address(g), 0, 32'hFFFF_FFFF, $sformatf("CHAN_A %0d after reset", g));
      expect_read(chan_b_address(g), 0, 32'hFFFF_FFFF, $sformatf("CHAN_B %0d after reset", g));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_read(part_address(p, OFFSET_DROP_COUNT), 0, 32'hFFFF_FFFF, "DROP_COUNT after reset");
      expect_read(part_address(p, OFFSET_PROTOCOL_ERRORS), 0, 32'hFFFF_FFFF, "PROTOCOL_ERRORS after reset");
      expect_read(part_address(p, OFFSET_CLAMP_COUNT), 0, 32'hFFFF_FFFF, "CLAMP_COUNT after reset");
    end

    report.note($sformatf("a core register read takes %0d sc cycles to reg_ack, an sc register %0d",
                          access_cycles, sc_access_cycles));

    // Unmapped addresses read 0 and ignore writes
    reg_write_word(16'h5000, 32'hFFFF_FFFF);
    reg_write_word(16'h0002, 32'hFFFF_FFFF);
    reg_write_word(16'h1001, 32'hFFFF_FFFF);
    reg_write_word(part_address(1, 7'h20), 32'hFFFF_FFFF);
    expect_read(16'h0002, 0, 32'hFFFF_FFFF, "sc address 0x0002");
    expect_read(16'h0FFF, 0, 32'hFFFF_FFFF, "sc address 0x0FFF");
    expect_read(16'h1001, 0, 32'hFFFF_FFFF, "ref address 0x1001");
    expect_read(16'h4000, 0, 32'hFFFF_FFFF, "address 0x4000");
    expect_read(16'h5000, 0, 32'hFFFF_FFFF, "address 0x5000");
    expect_read(16'hFFFF, 0, 32'hFFFF_FFFF, "address 0xFFFF");
    expect_read(part_address(1, 7'h20), 0, 32'hFFFF_FFFF, "partition offset 0x20");
    expect_read(part_address(2, 7'h3F), 0, 32'hFFFF_FFFF, "partition offset 0x3F");
    expect_read(part_address(3, 7'h43), 0, 32'hFFFF_FFFF, "partition offset 0x43");
    expect_read(part_address(0, 7'h7F), 0, 32'hFFFF_FFFF, "partition offset 0x7F");

    // Read-only fields ignore writes
    reg_write_word(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a write");
    reg_write_word(ADDR_STATUS, 32'h0000_0007);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS after a write of its read-only bits");

    // Every channel register with its own pattern, read back after all writes
    for (int g = 0; g < CHANNELS; g++) begin
      pattern_a[g] = $urandom();
      pattern_b[g] = $urandom();
      reg_write_word(chan_a_address(g), pattern_a[g]);
      reg_write_word(chan_b_address(g), pattern_b[g]);
    end
    for (int g = 0; g < CHANNELS; g++) begin
      expect_read(chan_a_address(g), pattern_a[g] & 32'h83FF_03FF, 32'hFFFF_FFFF,
                  $sformatf("CHAN_A %0d", g));
      expect_read(chan_b_address(g), pattern_b[g] & 32'h03FF_0FFF, 32'hFFFF_FFFF,
                  $sformatf("CHAN_B %0d", g));
    end

    // Address bits 11:10 and 7 of a partition address are ignored
    reg_write_word(part_address(2, 5) | 16'h0C80, 32'h8155_0123);
    expect_read(part_address(2, 5), 32'h0155_0123, 32'hFFFF_FFFF, "CHAN_B 37 written through an alias");
    expect_read(part_address(1, 4) | 16'h0480, pattern_a[18] & 32'h83FF_03FF, 32'hFFFF_FFFF,
                "CHAN_A 18 read through an alias");

    // All-ones and zero
    reg_write_word(chan_a_address(9), 32'hFFFF_FFFF);
    reg_write_word(chan_b_address(9), 32'hFFFF_FFFF);
    expect_read(chan_a_address(9), 32'h83FF_03FF, 32'hFFFF_FFFF, "CHAN_A 9 all ones");
    expect_read(chan_b_address(9), 32'h03FF_0FFF, 32'hFFFF_FFFF, "CHAN_B 9 all ones");
    for (int g = 0; g < CHANNELS; g++) begin
      set_chan_a(g, 32'h0);
      set_chan_b(g, 32'h0);
    end

    // Counters from traffic: drops, orphans, reserved types and clamps in every partition
    for (int p = 0; p < PARTITIONS; p++) begin
      configure_tot(channel(p, 1));
      configure_tot(channel(p, 9));
      configure_tot(channel(p, 13));
    end
    start_counter();
    b = crossing + 4;
    for (int p = 0; p < PARTITIONS; p++) begin
      stimulus.plan_pulse(channel(p, 1), b, b + 16, -1);
      stimulus.plan(b + 18, channel(p, 1), TYPE_TOT_CODE, 3);
      stimulus.plan_pulse(channel(p, 1), b + 19, b + 21, 700);
      stimulus.plan_pulse(channel(p, 9), b + 1, b + 3, 500);
      stimulus.plan(b + 4 + p, channel(p, 9), 5 + 3 * p, 0);
      stimulus.plan(b + 8, channel(p, 9), TYPE_TOT_CODE, 9);

      // Two codes in one crossing, both channels start again in the next:
      // the one still held drops its start
      stimulus.plan_pulse(channel(p, 9), b + 20, b + 22, 100);
      stimulus.plan_pulse(channel(p, 13), b + 20, b + 22, 100);
      stimulus.plan_pulse(channel(p, 9), b + 23, b + 25, 200);
      stimulus.plan_pulse(channel(p, 13), b + 23, b + 25, 200);
    end
    wait_crossing(b + 40);
    drain(8);
    check_counters(0);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_write_word(part_address(p, OFFSET_DROP_COUNT), 32'h0);
      reg_write_word(part_address(p, OFFSET_PROTOCOL_ERRORS), 32'hFFFF_FFFF);
      reg_write_word(part_address(p, OFFSET_CLAMP_COUNT), 32'h1);
      model.clear_partition_counters(p);
    end
    reg_write_word(ADDR_TRACKER_ERRORS, 32'h1);
    reg_write_word(ADDR_LOST_COUNT, 32'h1);
    check_counters(0);

    // FE_FIRST_ERROR is write-1-to-clear
    @(core_drive_event);
    mark_extra_number = crossing + 3;
    if ((mark_extra_number - mark_align) % 256 == 0) begin
      mark_extra_number++;
    end
    mark_extra_phase  = 0;
    wait_crossing(crossing + 6);
    expect_read(ADDR_CORE_STATUS, 32'h0000_0101, 32'hFFFF_FFFF, "CORE_STATUS after a misplaced mark");
    reg_write_word(ADDR_CORE_STATUS, 32'h0000_0000);
    expect_read(ADDR_CORE_STATUS, 32'h0000_0101, 32'hFFFF_FFFF, "CORE_STATUS after writing 0");
    reg_write_word(ADDR_CORE_STATUS, 32'h0000_0100);
    expect_read(ADDR_CORE_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "CORE_STATUS after writing 1 to bit 8");

    // A TRIM write drops lock and holds the core in reset
    drain(4);
    stop_counter();
    reg_write_word(ADDR_PLL_CTRL, 32'h0000_8101);
    ok = 0;
    for (int poll = 0; poll < 10 && ok == 0; poll++) begin
      reg_read_word(ADDR_STATUS, value);
      ok = (value[0] == 1'b0);
    end
    report.check(ok, "STATUS.LOCK did not fall after a TRIM change");
    report.note($sformatf("STATUS 0x%08h after the TRIM write", value));
    lock_lost_expected = 1;

    // Core accesses are refused at once, PLL control stays reachable
    reg_access(1'b0, chan_a_address(1), 32'h0, value, ok);
    refusal_worst = access_cycles;
    report.note($sformatf("core read during loss of lock: reg_ack after %0d sc cycles, data 0x%08h",
                          access_cycles, value));
    report.check(value == 0, $sformatf("refused read returned 0x%08h", value));
    report.check(access_cycles <= sc_access_cycles + 2,
                 $sformatf("refusal took %0d sc cycles, an sc register %0d", access_cycles, sc_access_cycles));
    expect_read(ADDR_PLL_CTRL, 32'h0000_8101, 32'hFFFF_FFFF, "PLL_CTRL during loss of lock");
    expect_read(ADDR_STATUS, 32'h0000_0300, 32'hFFFF_FF00, "STATUS sticky bits during loss of lock");

    // Lock returns; the core came out of its own reset
    wait_domains("relock after TRIM");
    core_reset_event();
    core_window = 0;
    expect_read(ADDR_STATUS, 32'h0000_0301, 32'hFFFF_FFFF, "STATUS after relock");
    expect_read(chan_a_address(channel(1, 1)), 0, 32'hFFFF_FFFF, "CHAN_A after the core reset");
    reg_write_word(ADDR_STATUS, 32'h0000_0000);
    expect_read(ADDR_STATUS, 32'h0000_0301, 32'hFFFF_FFFF, "STATUS after writing 0");
    reg_write_word(ADDR_STATUS, 32'h0000_0100);
    expect_read(ADDR_STATUS, 32'h0000_0201, 32'hFFFF_FFFF, "STATUS after clearing LOCK_LOST");
    reg_write_word(ADDR_STATUS, 32'h0000_0200);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS after clearing REFUSED");
    lock_lost_expected = 0;

    // An sc reset alone leaves the PLL settings of the last write
    reset_pulse(1'b0, 1'b0, 1'b1);
    wait_sc(20);
    expect_read(ADDR_PLL_CTRL, 32'h0000_8101, 32'hFFFF_FFFF, "PLL_CTRL after an sc reset");
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS after an sc reset");

    // EN low stops the PLL; the PLL control still answers and brings it back
    stop_counter();
    reg_write_word(ADDR_PLL_CTRL, 32'h0000_8100);
    wait_sc(4);
    expect_read(ADDR_PLL_CTRL, 32'h0000_8100, 32'hFFFF_FFFF, "PLL_CTRL with EN low");
    expect_read(ADDR_STATUS, 32'h0000_0102, 32'hFFFF_FF03, "STATUS with EN low");
    reg_access(1'b0, ADDR_CORE_STATUS, 32'h0, value, ok);
    report.note($sformatf("core read with the PLL off: reg_ack after %0d sc cycles", access_cycles));
    report.check(value == 0, "read of a core register with the PLL off was not refused");
    take_refused(refused);
    report.check(refused, "REFUSED not set by a core read with the PLL off");
    reg_access(1'b1, chan_a_address(2), 32'h8000_0000, value, ok);
    if (access_cycles > refusal_worst) begin
      refusal_worst = access_cycles;
    end
    take_refused(refused);
    report.check(refused, "REFUSED not set by a core write with the PLL off");
    reg_write_word(ADDR_PLL_CTRL, PLL_CTRL_RESET);
    wait_domains("relock after EN");
    core_reset_event();
    core_window = 0;
    reg_write_word(ADDR_STATUS, 32'h0000_0100);
    expect_read(ADDR_PLL_CTRL, PLL_CTRL_RESET, 32'hFFFF_FFFF, "PLL_CTRL restored");
    expect_read(chan_a_address(2), 0, 32'hFFFF_FFFF, "CHAN_A written while refused");

    // A ref reset returns changed PLL settings to their reset values; the PLL
    // relocks, which resets the core once more
    reg_write_word(ADDR_PLL_CTRL, 32'h0000_8101);
    wait_domains("relock after a second TRIM write");
    reg_write_word(ADDR_STATUS, 32'h0000_0300);
    reset_pulse(1'b0, 1'b1, 1'b0);
    reg_access(1'b0, ADDR_PLL_CTRL, 32'h0, value, ok, 1'b1);
    take_refused(refused);
    report.check(ok && ((refused && value == 0) || (!refused && value == PLL_CTRL_RESET)),
                 $sformatf("first PLL_CTRL read after the ref reset: 0x%08h, refused %0d", value, refused));
    wait_domains("relock after the ref reset");
    core_reset_event();
    core_window = 0;
    expect_read(ADDR_PLL_CTRL, PLL_CTRL_RESET, 32'hFFFF_FFFF, "PLL_CTRL after the ref reset");
    expect_read(ADDR_STATUS, 32'h0000_0101, 32'hFFFF_FFFF, "STATUS after the ref reset");
    reg_write_word(ADDR_STATUS, 32'h0000_0100);

    // Every TRIM bit both ways, then the reset value and a relock
    reg_write_word(ADDR_PLL_CTRL, 32'h0000_5A01);
    expect_read(ADDR_PLL_CTRL, 32'h0000_5A01, 32'hFFFF_FFFF, "PLL_CTRL with TRIM 0x5A");
    reg_write_word(ADDR_PLL_CTRL, 32'h0000_A501);
    expect_read(ADDR_PLL_CTRL, 32'h0000_A501, 32'hFFFF_FFFF, "PLL_CTRL with TRIM 0xA5");
    reg_write_word(ADDR_PLL_CTRL, PLL_CTRL_RESET);
    wait_domains("relock after the TRIM patterns");
    core_reset_event();
    core_window = 0;
    expect_read(ADDR_STATUS, 32'h0000_0101, 32'hFFFF_FFFF, "STATUS after the TRIM patterns");
    reg_write_word(ADDR_STATUS, 32'h0000_0100);

    // Traffic after relock
    reconfigure();
    start_counter();
    b = crossing + 4;
    for (int p = 0; p < PARTITIONS; p++) begin
      stimulus.plan_pulse(channel(p, 9), b + p, b + p + 3, 600);
      stimulus.plan(b + 1, channel(p, 1), TYPE_ADC, 900);
    end
    wait_crossing(b + 20);

    every_channel_events();
    wide_settings();
    saturate_counters();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Resets against a register access
  // ---------------------------------------------------------------------------

  localparam int HIT_TARGET   = 0;
  localparam int HIT_SC       = 1;
  localparam int HIT_BOTH     = 2;
  localparam int HIT_SC_FIRST = 3;

  function automatic string domain_text(int target);
    if (target == 0) begin
      return "core";
    end
    return "ref";
  endfunction

  function automatic string hit_text(int combo);
    case (combo)
      HIT_TARGET: return "target";
      HIT_SC:     return "sc";
      HIT_BOTH:   return "target and sc";
      default:    return "target and sc, sc released first,";
    endcase
  endfunction

  // Length of a read of the core (target 0) or ref domain (target 1), in core cycles
  task automatic access_span(input int target, input int spare, output int span);
    logic [31:0] value;
    int          ok;
    real         begin_ns;
    @(sc_drive_event);
    begin_ns = $realtime;
    reg_access(1'b0, (target == 0) ? chan_a_address(spare) : ADDR_PLL_CTRL, 32'h0, value, ok, 1'b1);
    span = int'(($realtime - begin_ns) / core_half_ns) + 2;
    report.note($sformatf("%s read takes %0d core cycles", domain_text(target), span));
  endtask

  // One reset combination at one core cycle of an access to the core or ref
  // domain. The access in flight reads the target register, or writes it when
  // the sc reset alone meets it. A second access follows in the first sc
  // cycle after the sc reset, or after the target reset when it is alone.
  task automatic transfer_reset(int target, int combo, int point, int spare);
    logic [15:0] address;
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] value;
    logic [31:0] status;
    int          first_ok;
    int          second_ok;
    int          first_refused;
    int          second_refused;
    bit          target_reset;
    real         asserted_ns;
    string       what;

    address      = (target == 0) ? chan_a_address(spare) : ADDR_PLL_CTRL;
    held         = (target == 0) ? (32'h8000_0100 | 32'(point)) : PLL_CTRL_RESET;
    written      = (target == 0) ? (32'h8000_0200 | 32'(point)) : PLL_CTRL_RESET;
    target_reset = (combo != HIT_SC);
    what         = $sformatf("%s reset %0d core cycles into a %s access", hit_text(combo), point,
                             domain_text(target));
    if (target == 0 && (combo == HIT_TARGET || combo == HIT_SC)) begin
      reg_write_word(address, held);
    end

    // Access in flight
    first_ok    = 0;
    first_value = '0;
    @(sc_drive_event);
    fork
      begin
        logic [31:0] data;
        int          done;
        reg_access(combo == HIT_SC, address, written, data, done, 1'b1);
        first_value = data;
        first_ok    = done;
      end
    join_none
    #(0.5);
    wait_cycles(point);
    asserted_ns = $realtime;
    assert_resets(target == 0 && target_reset, target == 1 && target_reset, combo != HIT_TARGET);
    #(RESET_NS);

    // Second access
    if (combo == HIT_SC_FIRST) begin
      sc_rst_n = 1'b1;
      abandon  = 0;
    end else begin
      release_resets();
    end
    second_ok    = 0;
    second_value = '0;
    if (combo == HIT_SC) begin
      @(sc_drive_event);
      reg_access(1'b0, ADDR_ID, 32'h0, second_value, second_ok, 1'b1);
      report.check(second_ok && second_value == CHIP_ID,
                   $sformatf("%s: first ID read 0x%08h", what, second_value));
    end else begin
      if (combo != HIT_TARGET) begin
        @(sc_drive_event);
      end
      reg_access(target == 0, address, (target == 0) ? (32'h8000_0300 | 32'(point)) : 32'h0,
                 second_value, second_ok, combo != HIT_TARGET);
      report.check(second_ok, $sformatf("%s: no reg_ack for the first access after the reset", what));
    end
    if (combo == HIT_SC_FIRST) begin
      if (asserted_ns + 2.0 * RESET_NS > $realtime) begin
        #(asserted_ns + 2.0 * RESET_NS - $realtime);
      end
      release_resets();
    end
    wait_domains(what);

    // Outcome of each access
    reg_read_word(ADDR_STATUS, status);
    if (combo == HIT_SC) begin
      report.check(status == 32'h0000_0001, $sformatf("%s: STATUS 0x%08h", what, status));
      if (target == 0) begin
        reg_read_word(address, value);
        report.check(value == held || value == written,
                     $sformatf("%s: CHAN_A 0x%08h after an abandoned write", what, value));
        wait_sc(4);
        expect_read(address, value, 32'hFFFF_FFFF, {what, ": CHAN_A some time after"});
      end else begin
        expect_read(address, PLL_CTRL_RESET, 32'hFFFF_FFFF, {what, ": PLL_CTRL"});
      end
    end else begin
      first_refused = 0;
      if (combo == HIT_TARGET) begin
        report.check(first_ok && (first_value == held || first_value == 0),
                     $sformatf("%s: the access in flight returned 0x%08h", what, first_value));
        first_refused = (first_value == 0);
      end
      if (target == 0) begin
        reg_read_word(address, value);
        report.check(value == (32'h8000_0300 | 32'(point)) || value == 0,
                     $sformatf("%s: CHAN_A 0x%08h after the reset", what, value));
        second_refused = (value == 0);
      end else begin
        report.check(second_value == PLL_CTRL_RESET || second_value == 0,
                     $sformatf("%s: PLL_CTRL read 0x%08h", what, second_value));
        second_refused = (second_value == 0);
      end
      if (combo == HIT_SC_FIRST) begin
        report.check(second_refused, $sformatf("%s: an access while the target was in reset was served", what));
      end
      report.check(status[9] == (first_refused | second_refused),
                   $sformatf("%s: REFUSED is %0d, the accesses say %0d", what, status[9], first_refused | second_refused));
      if (status[9]) begin
        reg_write_word(ADDR_STATUS, 32'h0000_0200);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_each
  // ---------------------------------------------------------------------------

  task automatic mid_traffic_setup();
    int list [8];
    list[0] = channel(0, 0);
    list[1] = channel(0, 9);
    list[2] = channel(1, 8);
    list[3] = channel(1, 3);
    list[4] = channel(2, 4);
    list[5] = channel(2, 14);
    list[6] = channel(3, 12);
    list[7] = channel(3, 1);
    for (int i = 0; i < 8; i++) begin
      configure_tot(list[i]);
      traffic_channel[list[i]] = 1;
      stimulus.set_adc_rate(list[i], list[i], 40);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      configure_adc(channel(p, 6));
      configure_adc(channel(p, 11));
      stimulus.set_adc_rate(channel(p, 6), channel(p, 6), 70);
      stimulus.set_adc_rate(channel(p, 11), channel(p, 11), 70);
    end
  endtask

  task automatic run_reset_each();
    logic [31:0] value;
    logic [31:0] previous;
    int          ok;
    int          refused;
    int          spare;

    bring_up();
    sc_access_cycles = access_cycles;
    mid_traffic_setup();
    start_counter();
    start_traffic();
    wait_crossing(crossing + 80);

    // ref reset alone: PLL_CTRL already holds its reset value, traffic goes on
    reset_pulse(1'b0, 1'b1, 1'b0);
    reg_access(1'b0, ADDR_PLL_CTRL, 32'h0, value, ok, 1'b1);
    take_refused(refused);
    report.check(ok && ((refused && value == 0) || (!refused && value == PLL_CTRL_RESET)),
                 $sformatf("first PLL_CTRL read after the ref reset: 0x%08h, refused %0d", value, refused));
    report.note($sformatf("ref reset: first access %s", refused ? "refused" : "served"));
    expect_read(ADDR_PLL_CTRL, PLL_CTRL_RESET, 32'hFFFF_FFFF, "PLL_CTRL after the ref reset");
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS after the ref reset");
    wait_crossing(crossing + 40);

    // sc reset alone with a write in flight, at three points of the access
    spare = channel(1, 15);
    for (int delay = 1; delay <= 5; delay += 2) begin
      reg_read_word(chan_a_address(spare), previous);
      fork
        reg_write_word(chan_a_address(spare), 32'h8000_0000 | 32'(delay));
      join_none
      wait_sc(delay);
      reset_pulse(1'b0, 1'b0, 1'b1);
      reg_access(1'b0, ADDR_ID, 32'h0, value, ok, 1'b1);
      report.check(ok && value == CHIP_ID, $sformatf("first ID read after the sc reset: 0x%08h", value));
      expect_read(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS after the sc reset");
      reg_read_word(chan_a_address(spare), value);
      report.check(value == previous || value == (32'h8000_0000 | 32'(delay)),
                   $sformatf("CHAN_A after an abandoned write: 0x%08h", value));
      report.note($sformatf("sc reset %0d sc cycles into a write: the write %s", delay,
                            (value == previous) ? "was dropped" : "stayed applied"));
      reg_write_word(chan_a_address(spare), 32'h0000_0055 + 32'(delay));
      wait_sc(20);
      expect_read(chan_a_address(spare), 32'h0000_0055 + 32'(delay), 32'hFFFF_FFFF,
                  "CHAN_A written after the sc reset");
    end
    wait_crossing(crossing + 40);

    // core reset alone with pulses live
    reset_pulse(1'b1, 1'b0, 1'b0);
    reg_access(1'b0, chan_a_address(channel(0, 0)), 32'h0, value, ok, 1'b1);
    report.check(ok && value == 0, $sformatf("first core read after the core reset: 0x%08h", value));
    take_refused(refused);
    report.note($sformatf("core reset: first access %s", refused ? "refused" : "served"));
    wait_domains("core reset");
    expect_read(ADDR_CORE_STATUS, 0, 32'hFFFF_FFFF, "CORE_STATUS after the core reset");
    expect_read(chan_a_address(channel(2, 4)), 0, 32'hFFFF_FFFF, "CHAN_A after the core reset");
    expect_read(chan_b_address(channel(2, 4)), 0, 32'hFFFF_FFFF, "CHAN_B after the core reset");
    check_counters(0);
    reconfigure();
    start_counter();
    wait_crossing(crossing + 120);
    finish_run();

    // Each reset alone at every cycle of a core and a ref access
    spare = channel(1, 15);
    for (int target = 0; target < 2; target++) begin
      int span;
      access_span(target, spare, span);
      for (int point = 0; point < span; point += target + 1) begin
        transfer_reset(target, HIT_TARGET, point, spare);
        transfer_reset(target, HIT_SC, point, spare);
      end
    end

    test_mode_section();
  endtask

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------

  // In capture mode (test_mode 1, scan_en 0) clk_scan replaces every clock and
  // each reset pin acts without its synchronizer. The clock gates are open in
  // this mode, so the setting flops reload from the register bus every cycle.
  // reg_wdata is held at 0, which keeps every channel disabled and every sum 0.
  task automatic test_mode_section();
    logic [31:0] value;
    int          ok;
    int          plain_cycles;
    int          transfers_before;

    // Every reset asserted while the clocks change over
    @(sc_drive_event);
    assert_resets(1'b1, 1'b1, 1'b1);
    #(RESET_NS / 2.0);
    test_mode = 1'b1;
    scan_on   = 1;
    fork
      scan_clock();
    join_none
    #(RESET_NS);

    // sc and ref released together, PLL_CTRL read in the first cycle
    @(sc_drive_event);
    sc_rst_n  = 1'b1;
    ref_rst_n = 1'b1;
    abandon   = 0;
    reg_access(1'b0, ADDR_PLL_CTRL, 32'h0, value, ok, 1'b1);
    report.check(ok && value == PLL_CTRL_RESET,
                 $sformatf("test mode: PLL_CTRL read in the first cycle after the sc and ref resets: 0x%08h", value));
    expect_read(ADDR_STATUS, 32'h0000_0002, 32'h0000_0306, "test mode: STATUS with the core in reset");

    // The reset synchronizer is bypassed, so an ID read raised with the
    // release of an sc reset waits only for the port's two settling edges
    reg_access(1'b0, ADDR_ID, 32'h0, value, ok);
    plain_cycles = access_cycles;
    @(sc_drive_event);
    abandon  = 1;
    sc_rst_n = 1'b0;
    #(RESET_NS);
    @(sc_drive_event);
    sc_rst_n = 1'b1;
    abandon  = 0;
    reg_access(1'b0, ADDR_ID, 32'h0, value, ok, 1'b1);
    report.check(ok && value == CHIP_ID && access_cycles == plain_cycles + 2,
                 $sformatf("test mode: ID read with the sc reset release took %0d cycles, %0d otherwise (0x%08h)",
                           access_cycles, plain_cycles, value));

    // PLL_CTRL read three cycles after a ref reset alone
    @(sc_drive_event);
    ref_rst_n = 1'b0;
    #(RESET_NS);
    @(sc_drive_event);
    ref_rst_n = 1'b1;
    wait_sc(3);
    reg_access(1'b0, ADDR_PLL_CTRL, 32'h0, value, ok, 1'b1);
    report.check(ok && value == PLL_CTRL_RESET,
                 $sformatf("test mode: PLL_CTRL read three cycles after the ref reset: 0x%08h", value));

    // core reset released with the fe_first mark in the first word, then a
    // core read once the sc domain has seen the release
    do begin
      @(core_drive_event);
    end while (drive_phase != 1);
    mark_align         = crossing + 1;
    marks_on           = 1;
    start_pending      = 1;
    core_release_cycle = cycle + 1;
    @(sc_drive_event);
    wait_sc(3);
    reg_access(1'b0, ADDR_CORE_STATUS, 32'h0, value, ok, 1'b1);
    report.check(ok && value == 32'h0000_0001,
                 $sformatf("test mode: CORE_STATUS three cycles after the core reset: 0x%08h", value));
    report.check(running != 0, "test mode: the mark in the first word after the core reset did not start the counter");
    expect_read(ADDR_STATUS, 32'h0000_0000, 32'h0000_0306, "test mode: STATUS with every domain running");

    // Crossings on clk_scan
    transfers_before = scoreboard.transfers;
    wait_crossing(crossing + 40);
    drain(8);
    check_counters(0);
    report.check(scoreboard.transfers - transfers_before >= 30,
                 $sformatf("test mode: %0d crossings left", scoreboard.transfers - transfers_before));

    // With every clock gate open, each channel setting reloads from the
    // register bus in every cycle, so a partition read whose reg_wdata holds
    // a value returns that value from every channel. A gate that stays
    // closed keeps its channel at 0.
    for (int g = 0; g < CHANNELS; g++) begin
      reg_access(1'b0, chan_a_address(g), TEST_SETTING, value, ok);
      report.check(ok && value == (TEST_SETTING & 32'h83FF_03FF),
                   $sformatf("test mode: CHAN_A of channel %0d read 0x%08h with reg_wdata 0x%08h",
                             g, value, TEST_SETTING));
      reg_access(1'b0, chan_b_address(g), TEST_SETTING, value, ok);
      report.check(ok && value == (TEST_SETTING & 32'h03FF_0FFF),
                   $sformatf("test mode: CHAN_B of channel %0d read 0x%08h with reg_wdata 0x%08h",
                             g, value, TEST_SETTING));
    end
    expect_read(ADDR_STATUS, 32'h0000_0000, 32'h0000_0306, "test mode: STATUS after the setting reads");
    $display("SUMMARY test mode: %0d crossings released, trg_* compared between edges %0d times",
             scoreboard.transfers - transfers_before, stable_checks);
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_all
  // ---------------------------------------------------------------------------

  // Register activity that does not touch the channels in use
  task automatic random_accesses(int count);
    logic [31:0] value;
    for (int i = 0; i < count && random_on != 0; i++) begin
      case ($urandom_range(4))
        0: reg_read_word(ADDR_STATUS, value);
        1: reg_read_word(part_address($urandom_range(3), $urandom_range(66, 64)), value);
        2: reg_write_word(chan_a_address(channel($urandom_range(3), 15)), $urandom());
        3: reg_write_word(chan_b_address(channel($urandom_range(3), 15)), $urandom());
        default: reg_read_word(ADDR_PLL_CTRL, value);
      endcase
    end
  endtask

  task automatic all_reset_checks(input string what, input int spare);
    logic [31:0] value;
    int          ok;
    reg_access(1'b0, ADDR_ID, 32'h0, value, ok, 1'b1);
    report.check(ok && value == CHIP_ID, $sformatf("%s: first ID read 0x%08h", what, value));
    wait_domains(what);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, {what, ": STATUS"});
    expect_read(ADDR_PLL_CTRL, PLL_CTRL_RESET, 32'hFFFF_FFFF, {what, ": PLL_CTRL"});
    expect_read(chan_a_address(spare), 0, 32'hFFFF_FFFF, {what, ": CHAN_A"});
  endtask

  // STATUS read in the first clk_sc cycle after sc_rst_n rises, with the
  // core and ref domains in reset and the PLL locked
  task automatic status_after_sc_reset(input string what, input bit together);
    logic [31:0] value;
    int          ok;
    @(sc_drive_event);
    if (together) begin
      assert_resets(1'b1, 1'b1, 1'b1);
      #(RESET_NS);
    end else begin
      assert_resets(1'b1, 1'b1, 1'b0);
      #(1500.0);
      @(sc_drive_event);
      assert_resets(1'b0, 1'b0, 1'b1);
      #(RESET_NS + $urandom_range(200));
    end
    @(sc_drive_event);
    sc_rst_n = 1'b1;
    abandon  = 0;
    reg_access(1'b0, ADDR_STATUS, 32'h0, value, ok, 1'b1);
    report.check(ok && value == 32'h0000_0007,
                 $sformatf("%s: first STATUS read 0x%08h, expected 0x00000007", what, value));
    report.check(access_cycles == 6,
                 $sformatf("%s: reg_ack for the first STATUS read came after %0d clk_sc cycles, expected 6", what, access_cycles));
    expect_read(ADDR_STATUS, 32'h0000_0007, 32'hFFFF_FFFF, {what, ": second STATUS read"});
    @(sc_drive_event);
    release_resets();
    wait_domains(what);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, {what, ": STATUS after the resets"});
  endtask

  task automatic run_reset_all();
    logic [31:0] value;
    int          ok;
    int          spare;
    int          span;
    real         begin_ns;

    bring_up();
    sc_access_cycles = access_cycles;

    // Random state: traffic, short ready lows, register activity
    mid_traffic_setup();
    start_counter();
    start_traffic();
    stimulus.reserved_rate = 5;
    ready_mode    = READY_RANDOM;
    random_on     = 1;
    fork
      random_accesses(1000);
    join_none
    wait_crossing(crossing + $urandom_range(300, 150));
    @(core_drive_event);
    assert_resets(1'b1, 1'b1, 1'b1);
    random_on     = 0;
    traffic_on    = 0;
    stimulus.reserved_rate = 0;
    #(RESET_NS);
    release_resets();
    ready_mode = READY_HIGH;
    @(sc_drive_event);
    all_reset_checks("all resets from a random state", channel(2, 15));
    check_counters(0);
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_read(chan_a_address(channel(p, 15)), 0, 32'hFFFF_FFFF, "CHAN_A after all resets");
      expect_read(chan_b_address(channel(p, 15)), 0, 32'hFFFF_FFFF, "CHAN_B after all resets");
    end

    // Length of one core write and one ref write, in core cycles
    spare = channel(0, 15);
    for (int target = 0; target < 2; target++) begin
      logic [15:0] address;
      logic [31:0] data;
      string       domain;
      address  = (target == 0) ? chan_a_address(spare) : ADDR_PLL_CTRL;
      data     = (target == 0) ? 32'h83FF_03FF : PLL_CTRL_RESET;
      domain   = (target == 0) ? "core" : "ref";
      @(sc_drive_event);
      begin_ns = $realtime;
      reg_access(1'b1, address, data, value, ok, 1'b1);
      span = int'(($realtime - begin_ns) / core_half_ns) + 2;
      report.note($sformatf("%s write takes %0d core cycles", domain, span));

      // All resets at every core cycle of the transfer
      for (int point = 0; point < span; point++) begin
        @(sc_drive_event);
        fork
          begin
            logic [31:0] ignored;
            int          done;
            reg_access(1'b1, address, data, ignored, done, 1'b1);
          end
        join_none
        #(0.5);
        wait_cycles(point);
        assert_resets(1'b1, 1'b1, 1'b1);
        #(RESET_NS);
        release_resets();
        @(sc_drive_event);
        all_reset_checks($sformatf("all resets %0d cycles into a %s write", point, domain), spare);
        wait_sc(4);
        expect_read(chan_a_address(spare), 0, 32'hFFFF_FFFF, "CHAN_A some time after the resets");
      end
    end

    // The target and sc resets together, released together or sc first, at
    // every cycle of a core and a ref access
    for (int target = 0; target < 2; target++) begin
      access_span(target, spare, span);
      for (int point = 0; point < span; point += target + 1) begin
        transfer_reset(target, HIT_BOTH, point, spare);
        transfer_reset(target, HIT_SC_FIRST, point, spare);
      end
    end

    // sc reset inside a core and ref reset, and all three with sc released first
    status_after_sc_reset("sc reset inside the core and ref resets", 1'b0);
    status_after_sc_reset("all resets, sc released first", 1'b1);

    // Traffic after the resets
    reconfigure();
    start_counter();
    start_traffic();
    wait_crossing(crossing + 120);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run: enable
  // ---------------------------------------------------------------------------

  task automatic run_enable();
    int          g;
    int          s;
    int          done;
    logic [31:0] enabled;
    logic [31:0] disabled;

    bring_up();
    g = channel(1, 9);
    configure_tot(g);
    configure_tot(channel(0, 2));
    configure_adc(channel(1, 10));
    stimulus.set_adc_rate(channel(1, 10), channel(1, 10), 60);
    enabled  = setting_a[g];
    disabled = enabled & 32'h7FFF_FFFF;
    start_counter();

    // Clear the enable during a live pulse. The write reaches the core about
    // 150 ns after reg_req rises and its acknowledge comes back only after 20
    // crossings, so the code is sent 12 crossings after the request. Either
    // way the pulse is live when its code comes, so the expected sums do not
    // depend on where the write lands.
    s = crossing + 3;
    stimulus.plan_pulse(g, s, s + 13, 800);
    wait_crossing(s);
    model.write_chan_a(g, disabled);
    fork
      reg_write_word(chan_a_address(g), disabled);
    join_none
    wait_crossing(s + 16);
    wait_sc(12);
    done = crossing;

    // ADC samples are masked, a start is absorbed with its code
    for (int n = done + 4; n < done + 10; n++) begin
      stimulus.plan(n, g, TYPE_ADC, 1000);
    end
    stimulus.plan_pulse(g, done + 12, done + 40, 400);
    wait_crossing(done + 13);

    // Set the enable while that pulse runs; its code is still absorbed
    set_chan_a(g, enabled);
    wait_crossing(done + 44);
    for (int n = crossing + 4; n < crossing + 8; n++) begin
      stimulus.plan(n, g, TYPE_ADC, 1000);
    end
    s = crossing + 10;
    stimulus.plan_pulse(g, s, s + 16, -1);
    wait_crossing(s + 1);

    // Clear the enable during a pulse that clamps, set it again, then a
    // late code (absorbed) and a normal pulse
    set_chan_a(g, disabled);
    set_chan_a(g, enabled);
    stimulus.plan(crossing + 3, g, TYPE_TOT_CODE, 200);
    s = crossing + 6;
    stimulus.plan_pulse(g, s, s + 4, 900);
    wait_crossing(s + 10);
    finish_run();
    report.check(model.total_corrections == 3 && model.total_starts == 3,
                 $sformatf("enable run made %0d corrections from %0d starts, 3 expected",
                 model.total_corrections, model.total_starts));
  endtask

  // ---------------------------------------------------------------------------
  // Run: fe_first
  // ---------------------------------------------------------------------------

  task automatic expect_fe_first_error(int expected, string what);
    expect_read(ADDR_CORE_STATUS, {23'd0, 1'(expected), 7'd0, 1'b1}, 32'hFFFF_FFFF, what);
    if (expected != 0) begin
      reg_write_word(ADDR_CORE_STATUS, 32'h0000_0100);
    end
  endtask

  task automatic run_fe_first();
    int start;

    bring_up();
    configure_tot(channel(1, 0));
    configure_adc(channel(0, 1));
    configure_adc(channel(2, 9));
    stimulus.set_adc_rate(channel(0, 1), channel(0, 1), 80);
    stimulus.set_adc_rate(channel(2, 9), channel(2, 9), 80);

    // Words before the first mark are ignored
    wait_crossing(crossing + 20);
    expect_read(ADDR_CORE_STATUS, 0, 32'hFFFF_FFFF, "CORE_STATUS before the first mark");

    // Tag 0 of the first turn is not processed: its start is lost, so the
    // code three crossings later is an orphan
    begin_counter(start);
    stimulus.plan(start, channel(1, 0), TYPE_TOT_START, 0);
    stimulus.plan(start + 1, channel(1, 0), TYPE_TOT_BUSY, 0);
    stimulus.plan(start + 2, channel(1, 0), TYPE_TOT_BUSY, 0);
    stimulus.plan(start + 3, channel(1, 0), TYPE_TOT_CODE, 300);
    stimulus.plan_pulse(channel(1, 0), start + 5, start + 7, 500);
    wait_running();
    wait_crossing(start + 10);
    expect_fe_first_error(0, "CORE_STATUS after the start");

    // A mark at tag 100
    mark_extra_number = start + 100;
    mark_extra_phase  = 0;
    wait_crossing(start + 102);
    expect_fe_first_error(1, "CORE_STATUS after a mark at tag 100");

    // The mark at tag 0 of the second turn is right
    stimulus.plan_pulse(channel(1, 0), start + 255, start + 258, 700);
    wait_crossing(start + 262);
    expect_fe_first_error(0, "CORE_STATUS after the second turn's mark");

    // A missing mark, then a mark in phase 1 of a later crossing
    mark_skip_number = start + 512;
    wait_crossing(start + 514);
    expect_fe_first_error(1, "CORE_STATUS after a missing mark");
    expect_fe_first_error(0, "CORE_STATUS after clearing FE_FIRST_ERROR");
    mark_extra_number = crossing + 4;
    mark_extra_phase  = 1;
    wait_crossing(mark_extra_number + 2);
    expect_fe_first_error(1, "CORE_STATUS after a mark in phase 1");
    wait_crossing(crossing + 10);
    finish_run();
    report.check(model.total_orphans == 1, "the start in tag 0 of the first turn was processed");
  endtask


  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    model      = new(LIN);
    report     = new();
    stimulus   = new(report);
    scoreboard = new(model, report);
    scoreboard.exact_release = 1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 26.667;
    end
    core_half_ns = period_ns / 2.0;
    watchdog_ns  = 5.0e6;

    // Bench variables start defined, whatever the simulator fills in
    settled             = 0;
    scan_on             = 0;
    core_release_cycle  = -1;
    early_valid         = 1'b0;
    early_data          = '0;
    stable_checks       = 0;
    cycle               = 0;
    drive_phase         = 1;
    crossing            = 0;
    marks_on            = 0;
    mark_align          = 0;
    start_pending       = 0;
    running             = 0;
    run_start           = 0;
    core_window         = 0;
    mark_skip_number    = -1;
    mark_extra_number   = -1;
    mark_extra_phase    = 0;
    ready_mode          = READY_HIGH;
    ready_count         = 0;
    ready_level         = 1;
    ready_low_until     = 0;
    ready_bursts_left   = 0;
    last_valid          = 1'b0;
    last_ready          = 1'b1;
    last_data           = '0;
    core_reset_seen     = 0;
    abandon             = 0;
    access_cycles       = 0;
    access_count        = 0;
    refusal_worst       = 0;
    sc_last_req         = 1'b0;
    sc_last_ack         = 1'b0;
    sc_last_rdata       = '0;
    lock_lost_expected  = 0;
    sc_access_cycles    = 0;
    random_on           = 0;
    traffic_on          = 0;
    traffic_max_length  = 8;
    traffic_gap         = 4;
    for (int g = 0; g < CHANNELS; g++) begin
      setting_a[g]          = '0;
      setting_b[g]          = '0;
      setting_kind[g]        = 0;
      traffic_channel[g] = 0;
      next_free[g]       = 0;
    end

    // Pins, with every reset asserted
    ref_clk    = 1'b0;
    sc_clk     = 1'b0;
    scan_clk   = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    sc_rst_n   = 1'b0;
    fe_data    = '0;
    fe_first   = 1'b0;
    trg_ready  = 1'b1;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

    agent_request = 0;
    agent_write   = 1'b0;
    agent_address = '0;
    agent_data    = '0;
    agent_result  = '0;
    agent_ok      = 0;
    agent_aligned = 1'b0;
    fork
      ref_clock();
      sc_clock();
      watchdog();
      register_agent();
    join_none

    $display("RUN %s, NUM_LIN %0d, ref_clk period %0.3f ns", test, LIN, period_ns);
    if (test == "workload") begin
      run_workload();
    end else if (test == "latency") begin
      run_latency();
    end else if (test == "max_tot") begin
      run_max_tot();
    end else if (test == "restart") begin
      run_restart();
    end else if (test == "clamp") begin
      run_clamp();
    end else if (test == "clamp16") begin
      run_clamp16();
    end else if (test == "one_half") begin
      run_one_half();
    end else if (test == "overflow") begin
      run_overflow();
    end else if (test == "registers") begin
      run_registers();
    end else if (test == "reset_each") begin
      run_reset_each();
    end else if (test == "reset_all") begin
      run_reset_all();
    end else if (test == "enable") begin
      run_enable();
    end else if (test == "fe_first") begin
      run_fe_first();
    end else begin
      report.fail($sformatf("unknown test '%s'", test));
    end

    if (report.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", report.errors);
    end
    $finish;
  end

endmodule
