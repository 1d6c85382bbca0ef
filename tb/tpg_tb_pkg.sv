// -----------------------------------------------------------------------------
// tpg_tb_pkg.sv
// Stimulus plans and output scoreboard of the testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package tpg_tb_pkg;

  import tpg_ref_model::*;

  // Crossings read for release but not yet transferred: FIFO 4, staging 2
  localparam int RELEASE_HELD = 6;

  // Cycles after its ready edge by which a crossing must have left
  localparam int LEAVE_LIMIT = 40;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  class tpg_report;

    int errors;
    int checks;

    function new();
      errors = 0;
      checks = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR %0.1f ns: %s", $realtime, message);
      end
    endfunction

    function void note(string message);
      $display("NOTE  %0.1f ns: %s", $realtime, message);
    endfunction

    function void check(int condition, string message);
      checks++;
      if (condition == 0) begin
        fail(message);
      end
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Stimulus plans, by crossing number modulo RECORDS
  // ---------------------------------------------------------------------------

  class tpg_stimulus;

    tpg_report    report;
    logic [13:0]  plan_word [RECORDS][CHANNELS];
    bit           plan_set  [RECORDS][CHANNELS];
    int           adc_rate  [CHANNELS];
    int           adc_low;
    int           adc_high;
    int           reserved_rate;
    int           driven;
    logic [447:0] bus0;
    logic [447:0] bus1;

    function new(tpg_report log);
      report        = log;
      adc_low       = 0;
      adc_high      = 1023;
      reserved_rate = 0;
      driven        = 0;
      bus0          = '0;
      bus1          = '0;
      for (int g = 0; g < CHANNELS; g++) begin
        adc_rate[g] = 0;
      end
      for (int r = 0; r < RECORDS; r++) begin
        for (int g = 0; g < CHANNELS; g++) begin
          plan_set[r][g]  = 1'b0;
          plan_word[r][g] = '0;
        end
      end
    endfunction

    function void plan(int number, int g, int kind, int payload);
      int r;
      if (number <= driven) begin
        report.fail($sformatf("plan for crossing %0d written after it was driven", number));
      end
      r               = number % RECORDS;
      plan_word[r][g] = {4'(kind), 10'(payload)};
      plan_set[r][g]  = 1'b1;
    endfunction

    // Start at first, busy until last-1, then a code at last (none for code < 0)
    function void plan_pulse(int g, int first, int last, int code);
      plan(first, g, TYPE_TOT_START, 0);
      for (int n = first + 1; n < last; n++) begin
        plan(n, g, TYPE_TOT_BUSY, 0);
      end
      if (code >= 0) begin
        plan(last, g, TYPE_TOT_CODE, code);
      end else begin
        plan(last, g, TYPE_TOT_BUSY, 0);
      end
    endfunction

    function void set_adc_rate(int first, int last, int rate);
      for (int g = first; g <= last; g++) begin
        adc_rate[g] = rate;
      end
    endfunction

    // Reserved types go only to channels that also take ADC samples
    function logic [13:0] background_word(int g);
      if (reserved_rate > 0 && adc_rate[g] > 0 && $urandom_range(999) < reserved_rate) begin
        return {4'($urandom_range(15, 5)), 10'($urandom_range(1023))};
      end
      if (adc_rate[g] > 0 && $urandom_range(99) < adc_rate[g]) begin
        return {4'(TYPE_ADC), 10'($urandom_range(adc_high, adc_low))};
      end
      return '0;
    endfunction

    function void build_crossing(int number);
      logic [447:0] half0;
      logic [447:0] half1;
      int           r;
      r      = number % RECORDS;
      driven = number;
      half0  = '0;
      half1  = '0;
      for (int g = 0; g < CHANNELS; g++) begin
        logic [13:0] word;
        int          base;
        base = 112 * (g / 16) + 14 * ((g % 16) % 8);
        if (plan_set[r][g]) begin
          word = plan_word[r][g];
        end else begin
          word = background_word(g);
        end
        plan_set[r][g] = 1'b0;
        if ((g % 16) < 8) begin
          half0[base +: 14] = word;
        end else begin
          half1[base +: 14] = word;
        end
      end
      bus0 = half0;
      bus1 = half1;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Output scoreboard
  // ---------------------------------------------------------------------------

  class tpg_scoreboard;

    tpg_model        model;
    tpg_report       report;
    tpg_release_path release_path;

    int oldest_open;
    int last_released;
    int transfers;
    int first_transfer_edge;
    int last_transfer_edge;
    int plain_latency_max;
    int plain_latency_min;
    int tot_latency_max;
    int tot_latency_count;
    int lost_total;
    int lost_counted;
    int lost_undecided;
    int order_checks;
    int mismatches;
    int exact_release;
    int exact_suspended;
    int exact_edges;

    function new(tpg_model reference_model, tpg_report log);
      model               = reference_model;
      report              = log;
      release_path        = new(reference_model);
      oldest_open         = 0;
      last_released       = -1;
      transfers           = 0;
      first_transfer_edge = -1;
      last_transfer_edge  = -1;
      plain_latency_max   = 0;
      plain_latency_min   = -1;
      tot_latency_max     = 0;
      tot_latency_count   = 0;
      lost_total          = 0;
      lost_counted        = 0;
      lost_undecided      = 0;
      order_checks        = 0;
      mismatches          = 0;
      exact_release       = 0;
      exact_suspended     = 0;
      exact_edges         = 0;
    endfunction

    function string word_text(logic [119:0] word);
      string text;
      text = $sformatf("tag %0d sums", word[119:112]);
      for (int s = 0; s < SUMS; s++) begin
        text = {text, $sformatf(" %02h", word[7*s +: 7])};
      end
      return text;
    endfunction

    function int open_state(int number);
      int state;
      state = model.state(number);
      return state == XING_STORED || state == XING_UNDECIDED;
    endfunction

    function void advance_oldest();
      while (oldest_open <= model.newest_number && !open_state(oldest_open)) begin
        oldest_open++;
      end
    endfunction

    // LOST_COUNT and every open crossing are cleared by a core reset
    function void core_reset();
      lost_counted = 0;
      release_path.reset();
      advance_oldest();
    endfunction

    function int exact();
      return exact_release != 0 && exact_suspended == 0;
    endfunction

    // trg_valid before each edge against the release path
    function void output_valid(int at_edge, logic valid);
      if (!exact()) begin
        return;
      end
      exact_edges++;
      if (valid !== 1'(release_path.valid)) begin
        report.fail($sformatf("trg_valid %b before edge %0d, the release path has %0d words in the FIFO",
                              valid, at_edge, release_path.fifo_fill));
      end
    endfunction

    // The open crossing with this tag nearest to the release position
    function int find_crossing(int tag, int at_edge);
      int best;
      int position;
      best      = -1;
      position = (last_released >= oldest_open) ? last_released + 1 : oldest_open;
      for (int n = oldest_open; n <= model.newest_number; n++) begin
        if (open_state(n) && model.tag_at(model.slot(n)) == tag && model.base_edge(n) < at_edge) begin
          if (best < 0 || ((n > position) ? n - position : position - n)
                          < ((best > position) ? best - position : position - best)) begin
            best = n;
          end
        end
      end
      return best;
    endfunction

    function void transfer(int at_edge, logic [119:0] word);
      int           number;
      int           r;
      logic [119:0] expected;
      if (exact()) begin
        number = release_path.output_number();
        if (number >= 0 && model.tag_at(model.slot(number)) != int'(word[119:112])) begin
          report.fail($sformatf("output at edge %0d (%s): the release path sends crossing %0d, tag %0d",
                                at_edge, word_text(word), number, model.tag_at(model.slot(number))));
          number = -1;
        end
      end else begin
        number = find_crossing(int'(word[119:112]), at_edge);
      end
      if (number < 0) begin
        report.fail($sformatf("output at edge %0d (%s) is no open crossing: repeated, lost or never processed",
                              at_edge, word_text(word)));
        return;
      end
      r = model.slot(number);

      // Content
      expected = model.expected_word(number);
      report.checks++;
      if (word !== expected) begin
        mismatches++;
        report.fail($sformatf("crossing %0d at edge %0d: got %s", number, at_edge, word_text(word)));
        report.fail($sformatf("crossing %0d expected  %s", number, word_text(expected)));
      end

      // Completeness and order
      if (!model.complete(number)) begin
        report.fail($sformatf("crossing %0d left at edge %0d with %0d corrections still pending",
                              number, at_edge, model.pending_at(r)));
      end else if (at_edge <= model.ready_edge(number)) begin
        report.fail($sformatf("crossing %0d left at edge %0d, before its last write-back at edge %0d",
                              number, at_edge, model.ready_edge(number)));
      end
      for (int k = oldest_open; k < number; k++) begin
        if (model.state(k) == XING_STORED && model.optional_at(model.slot(k)) == 0
            && model.complete(k) && model.ready_edge(k) <= model.ready_edge(number)) begin
          report.fail($sformatf("crossing %0d (ready at edge %0d) left after the younger crossing %0d (ready at edge %0d)",
                                k, model.ready_edge(k), number, model.ready_edge(number)));
          model.set_optional(k, 1);
        end
      end
      order_checks++;

      // Latency
      if (model.starts_at(r) == 0) begin
        int latency;
        latency = at_edge - (model.edge_at(r) + 1);
        if (latency > plain_latency_max) begin
          plain_latency_max = latency;
        end
        if (plain_latency_min < 0 || latency < plain_latency_min) begin
          plain_latency_min = latency;
        end
      end else if (model.code_edge_at(r) >= 0) begin
        int latency;
        latency = at_edge - model.code_edge_at(r);
        tot_latency_count++;
        if (latency > tot_latency_max) begin
          tot_latency_max = latency;
        end
      end

      model.set_state(number, XING_TRANSFERRED);
      model.set_transfer(number, at_edge);
      last_released = number;
      transfers++;
      if (first_transfer_edge < 0) begin
        first_transfer_edge = at_edge;
      end
      last_transfer_edge = at_edge;
      advance_oldest();
    endfunction

    // Release path and ring-full decisions, once per core edge. The release
    // path decides the test at each even-SRAM base write exactly. Without it,
    // a crossing whose occupant may be leaving stays undecided until the end
    // of the run.
    function void core_edge(int at_edge, logic ready_in);
      int number;
      int occupant;
      int ahead;
      if (exact_release != 0) begin
        number = release_path.step(at_edge, ready_in === 1'b1);
        if (exact_suspended == 0) begin
          if (number >= 0) begin
            model.set_state(number, XING_LOST);
            lost_total++;
            lost_counted++;
          end
          return;
        end
      end
      number = model.newest_number;
      while (number >= 0 && number >= oldest_open && model.known(number)
             && model.base_edge(number) > at_edge) begin
        number--;
      end
      if (number < 0 || !model.known(number) || model.base_edge(number) != at_edge
          || model.state(number) != XING_STORED) begin
        return;
      end

      occupant = number - 256;
      while (model.state(occupant) == XING_LOST) begin
        occupant -= 256;
      end
      if (model.state(occupant) == XING_UNDECIDED) begin
        model.set_state(number, XING_UNDECIDED);
        return;
      end
      if (model.state(occupant) != XING_STORED) begin
        return;
      end

      // The occupant is held unless it can already sit in the staging buffers or the FIFO
      ahead = 0;
      for (int k = oldest_open; k < occupant; k++) begin
        if (model.state(k) == XING_STORED && model.complete(k)
            && model.ready_edge(k) <= model.ready_edge(occupant)) begin
          ahead++;
        end
      end
      if (!model.complete(occupant) || ahead >= RELEASE_HELD) begin
        model.set_state(number, XING_LOST);
        lost_total++;
        lost_counted++;
      end else begin
        model.set_state(number, XING_UNDECIDED);
      end
    endfunction

    // Undecided crossings that never left were lost; stored ones must have left
    function void resolve_lost(int now);
      int missing;
      missing = 0;
      for (int n = oldest_open; n <= model.newest_number; n++) begin
        int r;
        r = model.slot(n);
        if (model.state(n) == XING_UNDECIDED && model.edge_at(r) + LEAVE_LIMIT < now) begin
          model.set_state(n, XING_LOST);
          lost_total++;
          lost_counted++;
          lost_undecided++;
        end else if (model.state(n) == XING_STORED && model.optional_at(r) == 0
                     && model.edge_at(r) + LEAVE_LIMIT + 64 < now) begin
          missing++;
          if (missing <= 3) begin
            report.fail($sformatf("crossing %0d (tag %0d, %0d corrections pending) never left",
                                  n, model.tag_at(r), model.pending_at(r)));
          end
          model.set_state(n, XING_DISCARDED);
        end
      end
      if (missing > 3) begin
        report.fail($sformatf("%0d more crossings never left", missing - 3));
      end
      advance_oldest();
    endfunction

    // Worst delay from ready to transfer over a range of crossings
    function int worst_delay(int first, int last);
      int worst;
      worst = -1;
      for (int n = first; n <= last; n++) begin
        if (model.state(n) == XING_TRANSFERRED) begin
          int delay;
          delay = model.transfer_at(model.slot(n)) - model.ready_edge(n);
          if (delay > worst) begin
            worst = delay;
          end
        end
      end
      return worst;
    endfunction

    // Worst latency of crossings without pulses over a range
    function int worst_plain(int first, int last);
      int worst;
      worst = -1;
      for (int n = first; n <= last; n++) begin
        int r;
        r = model.slot(n);
        if (model.state(n) == XING_TRANSFERRED && model.starts_at(r) == 0) begin
          if (model.transfer_at(r) - (model.edge_at(r) + 1) > worst) begin
            worst = model.transfer_at(r) - (model.edge_at(r) + 1);
          end
        end
      end
      return worst;
    endfunction

  endclass

endpackage
