// -----------------------------------------------------------------------------
// tpg_ref_model.sv
// Crossing-level reference model of tpg_top
// -----------------------------------------------------------------------------

package tpg_ref_model;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int PARTITIONS    = 4;
  localparam int CHANNELS      = 64;
  localparam int SUMS          = 16;
  localparam int RECORDS       = 8192;
  localparam int WINDOW        = 64;
  localparam int CLAMP_LENGTH  = 16;
  localparam int CLAMP_CODE    = 1023;
  localparam int COUNTER_MAX   = 65535;
  localparam int ROWS          = 256;
  localparam int SRAMS         = 8;
  localparam int FIFO_DEPTH    = 4;
  localparam int READ_SLOTS    = 64;

  localparam int TYPE_NO_HIT    = 0;
  localparam int TYPE_ADC       = 1;
  localparam int TYPE_TOT_START = 2;
  localparam int TYPE_TOT_BUSY  = 3;
  localparam int TYPE_TOT_CODE  = 4;

  localparam int PULSE_IDLE   = 0;
  localparam int PULSE_LIVE   = 1;
  localparam int PULSE_ABSORB = 2;

  // Crossing record states
  localparam int XING_FREE        = 0;
  localparam int XING_STORED      = 1;
  localparam int XING_UNDECIDED   = 2;
  localparam int XING_LOST        = 3;
  localparam int XING_TRANSFERRED = 4;
  localparam int XING_DISCARDED   = 5;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  function automatic int saturate16(longint value);
    if (value > COUNTER_MAX) begin
      return COUNTER_MAX;
    end
    return int'(value);
  endfunction

  // 16 bits to {exponent[3:0], mantissa[2:0]}, truncating
  function automatic logic [6:0] compress(int value);
    logic [15:0] bits;
    int          lead;
    bits = value[15:0];
    if (bits < 16'd8) begin
      return {4'd0, bits[2:0]};
    end
    lead = 3;
    for (int b = 3; b < 16; b++) begin
      if (bits[b]) begin
        lead = b;
      end
    end
    return {4'(lead - 2), bits[lead-1 -: 3]};
  endfunction

  function automatic int lane_value(int payload, int pedestal, int threshold);
    int value;
    value = payload - pedestal;
    if (value < 0) begin
      value = 0;
    end
    if (value < threshold) begin
      value = 0;
    end
    return value;
  endfunction

  function automatic int energy(int code, int offset, int gain);
    int difference;
    difference = code - offset;
    if (difference < 0) begin
      difference = 0;
    end
    return saturate16(longint'(gain) * longint'(difference));
  endfunction

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class tpg_model;

    int num_lin;

    // Channel configuration, by global channel 16p+c
    int enable    [CHANNELS];
    int pedestal  [CHANNELS];
    int threshold [CHANNELS];
    int gain      [CHANNELS];
    int offset    [CHANNELS];

    // ToT state machines and holders
    int pulse_state      [CHANNELS];
    int pulse_origin     [CHANNELS];
    int holder_full      [CHANNELS];
    int holder_code      [CHANNELS];
    int holder_origin    [CHANNELS];
    int holder_code_edge [CHANNELS];
    int last_grant       [PARTITIONS][2];
    int granted          [PARTITIONS];
    int granted_edge     [PARTITIONS];

    // Counters as the registers hold them
    int drop_count      [PARTITIONS];
    int protocol_errors [PARTITIONS];
    int clamp_count     [PARTITIONS];
    int tracker_errors;

    // Event totals for the run summary
    int total_starts;
    int total_drops;
    int total_clamps;
    int total_corrections;
    int total_orphans;
    int total_reserved;
    int max_pulse_span;
    int grants [PARTITIONS][2];
    int channel_drops    [CHANNELS];
    int channel_clamps   [CHANNELS];
    int channel_protocol [CHANNELS];
    int newest_number;
    int newest_edge;

    // RMW reads by edge, one bit per SRAM
    int read_edge_at [READ_SLOTS];
    int read_mask_at [READ_SLOTS];

    // Crossing records, indexed by crossing number modulo RECORDS
    int record_number     [RECORDS];
    int record_tag        [RECORDS];
    int record_edge       [RECORDS];
    int record_state      [RECORDS];
    int record_optional   [RECORDS];
    int record_sum        [RECORDS][SUMS];
    int record_pending    [RECORDS];
    int record_starts     [RECORDS];
    int record_ready      [RECORDS];
    int record_code_edge  [RECORDS];
    int record_transfer   [RECORDS];

    function new(int lin);
      num_lin = lin;
      for (int r = 0; r < RECORDS; r++) begin
        record_number[r]    = -1;
        record_state[r]     = XING_FREE;
        record_optional[r]  = 0;
        record_pending[r]   = 0;
        record_starts[r]    = 0;
        record_ready[r]     = 0;
        record_code_edge[r] = -1;
        record_transfer[r]  = -1;
        record_tag[r]       = 0;
        record_edge[r]      = 0;
        for (int s = 0; s < SUMS; s++) begin
          record_sum[r][s] = 0;
        end
      end
      total_starts      = 0;
      total_drops       = 0;
      total_clamps      = 0;
      total_corrections = 0;
      total_orphans     = 0;
      total_reserved    = 0;
      max_pulse_span    = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        grants[p][0] = 0;
        grants[p][1] = 0;
      end
      for (int g = 0; g < CHANNELS; g++) begin
        channel_drops[g]    = 0;
        channel_clamps[g]   = 0;
        channel_protocol[g] = 0;
      end
      newest_number     = -1;
      newest_edge       = 0;
      core_reset();
    endfunction

    // -------------------------------------------------------------------------
    // Core reset: configuration, state machines and counters
    // -------------------------------------------------------------------------

    function void core_reset();
      for (int g = 0; g < CHANNELS; g++) begin
        enable[g]           = 0;
        pedestal[g]         = 0;
        threshold[g]        = 0;
        gain[g]             = 0;
        offset[g]           = 0;
        pulse_state[g]      = PULSE_IDLE;
        pulse_origin[g]     = 0;
        holder_full[g]      = 0;
        holder_code[g]      = 0;
        holder_origin[g]    = 0;
        holder_code_edge[g] = 0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        drop_count[p]      = 0;
        protocol_errors[p] = 0;
        clamp_count[p]     = 0;
        last_grant[p][0]   = (num_lin == 1) ? 15 : 7;
        last_grant[p][1]   = 7;
        granted[p]         = -1;
        granted_edge[p]    = 0;
      end
      tracker_errors = 0;
      for (int i = 0; i < READ_SLOTS; i++) begin
        read_edge_at[i] = -1;
        read_mask_at[i] = 0;
      end

      // Crossings still inside the core are gone
      for (int r = 0; r < RECORDS; r++) begin
        if (record_state[r] == XING_STORED || record_state[r] == XING_UNDECIDED) begin
          record_state[r] = XING_DISCARDED;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    function void write_chan_a(int g, logic [31:0] value);
      enable[g]    = value[31];
      threshold[g] = value[25:16];
      pedestal[g]  = value[9:0];
    endfunction

    function void write_chan_b(int g, logic [31:0] value);
      offset[g] = value[25:16];
      gain[g]   = value[11:0];
    endfunction

    function int count_up(int counter);
      if (counter < COUNTER_MAX) begin
        return counter + 1;
      end
      return counter;
    endfunction

    // Counters, for the bench
    function int drops(int p);
      return drop_count[p];
    endfunction

    function int protocol(int p);
      return protocol_errors[p];
    endfunction

    function int clamps(int p);
      return clamp_count[p];
    endfunction

    function int grant_count(int p, int h);
      return grants[p][h];
    endfunction

    // Events seen on one channel since the start of the run
    function int channel_events(int g, int kind);
      case (kind)
        0:       return channel_drops[g];
        1:       return channel_clamps[g];
        default: return channel_protocol[g];
      endcase
    endfunction

    // Any write clears a counter
    function void clear_partition_counters(int p);
      drop_count[p]      = 0;
      protocol_errors[p] = 0;
      clamp_count[p]     = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Crossing records
    // -------------------------------------------------------------------------

    function int slot(int number);
      return ((number % RECORDS) + RECORDS) % RECORDS;
    endfunction

    function int known(int number);
      return (number >= 0) && (record_number[slot(number)] == number);
    endfunction

    function int state(int number);
      if (!known(number)) begin
        return XING_FREE;
      end
      return record_state[slot(number)];
    endfunction

    function int base_edge(int number);
      return record_edge[slot(number)] + 3;
    endfunction

    function int ready_edge(int number);
      return record_ready[slot(number)];
    endfunction

    // Record fields by slot, for the bench
    function int tag_at(int r);
      return record_tag[r];
    endfunction

    function int edge_at(int r);
      return record_edge[r];
    endfunction

    function int optional_at(int r);
      return record_optional[r];
    endfunction

    function int pending_at(int r);
      return record_pending[r];
    endfunction

    function int starts_at(int r);
      return record_starts[r];
    endfunction

    function int code_edge_at(int r);
      return record_code_edge[r];
    endfunction

    function int transfer_at(int r);
      return record_transfer[r];
    endfunction

    function void set_state(int number, int value);
      record_state[slot(number)] = value;
    endfunction

    function void set_optional(int number, int value);
      record_optional[slot(number)] = value;
    endfunction

    function void set_transfer(int number, int at_edge);
      record_transfer[slot(number)] = at_edge;
    endfunction

    function int complete(int number);
      return record_pending[slot(number)] == 0;
    endfunction

    function logic [119:0] expected_word(int number);
      logic [119:0] word;
      int           r;
      r              = slot(number);
      word[119:112]  = 8'(record_tag[r]);
      for (int s = 0; s < SUMS; s++) begin
        word[7*s +: 7] = compress(saturate16(longint'(record_sum[r][s])));
      end
      return word;
    endfunction

    // -------------------------------------------------------------------------
    // One processed crossing
    // -------------------------------------------------------------------------
    // at_edge is the core edge that samples the phase-0 word; the phase-1 word
    // follows one edge later.

    function void process_crossing(int number, int tag, int at_edge,
                                   logic [447:0] word0, logic [447:0] word1,
                                   int optional);
      int r;
      r                  = slot(number);
      record_number[r]      = number;
      record_tag[r]         = tag;
      record_edge[r]        = at_edge;
      record_state[r]       = XING_STORED;
      record_optional[r]    = optional;
      record_pending[r]     = 0;
      record_starts[r]      = 0;
      record_ready[r]       = at_edge + 1 + 3;
      record_code_edge[r]   = -1;
      record_transfer[r]    = -1;
      for (int s = 0; s < SUMS; s++) begin
        record_sum[r][s] = 0;
      end
      newest_number = number;
      newest_edge   = at_edge;

      for (int h = 0; h < 2; h++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          for (int k = 0; k < 8; k++) begin
            logic [13:0] word;
            int          c;
            int          g;
            c    = 8 * h + k;
            g    = 16 * p + c;
            word = (h == 0) ? word0[112*p + 14*k +: 14] : word1[112*p + 14*k +: 14];
            channel_word(number, at_edge + h, p, c, g, int'(word[13:10]), int'(word[9:0]));
          end
          if (num_lin == 2) begin
            apply(p, arbitrate(p, h), at_edge + h + 2, at_edge);
          end

          // The single arbiter's grant is registered at the edge that updates
          // the next crossing's phase-0 machines, which still see it held
          if (num_lin == 1 && h == 0 && granted[p] >= 0) begin
            apply(p, granted[p], granted_edge[p] + 1 + 2, granted_edge[p]);
            granted[p] = -1;
          end
        end
      end
      if (num_lin == 1) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          granted[p]      = arbitrate(p, 0);
          granted_edge[p] = at_edge;
        end
      end
    endfunction

    // Lane and state machine of one channel word
    function void channel_word(int number, int word_edge, int p, int c, int g,
                               int kind, int payload);
      int s;
      int r;
      s = 4 * p + c / 4;
      r = slot(number);

      if (kind == TYPE_ADC && enable[g] != 0) begin
        record_sum[r][s] += lane_value(payload, pedestal[g], threshold[g]);
      end
      if (kind > TYPE_TOT_CODE) begin
        protocol_errors[p] = count_up(protocol_errors[p]);
        channel_protocol[g]++;
        total_reserved++;
      end

      case (pulse_state[g])
        PULSE_IDLE: begin
          if (kind == TYPE_TOT_START) begin
            start(number, p, g);
          end else if (kind == TYPE_TOT_CODE) begin
            protocol_errors[p] = count_up(protocol_errors[p]);
            channel_protocol[g]++;
            total_orphans++;
          end
        end
        PULSE_LIVE: begin
          if (kind == TYPE_TOT_CODE) begin
            hold(g, payload, word_edge);
            pulse_state[g] = PULSE_IDLE;
          end else begin
            if (kind == TYPE_TOT_START) begin
              protocol_errors[p] = count_up(protocol_errors[p]);
              channel_protocol[g]++;
            end
            if (number - pulse_origin[g] >= CLAMP_LENGTH) begin
              hold(g, CLAMP_CODE, word_edge);
              clamp_count[p] = count_up(clamp_count[p]);
              channel_clamps[g]++;
              total_clamps++;
              pulse_state[g] = PULSE_ABSORB;
            end
          end
        end
        default: begin
          if (kind == TYPE_TOT_START) begin
            start(number, p, g);
          end else if (kind == TYPE_TOT_CODE) begin
            pulse_state[g] = PULSE_IDLE;
          end
        end
      endcase
    endfunction

    function void start(int number, int p, int g);
      if (enable[g] == 0) begin
        pulse_state[g] = PULSE_ABSORB;
      end else if (holder_full[g] != 0) begin
        drop_count[p] = count_up(drop_count[p]);
        channel_drops[g]++;
        total_drops++;
        pulse_state[g] = PULSE_ABSORB;
      end else begin
        pulse_state[g]  = PULSE_LIVE;
        pulse_origin[g] = number;
        record_pending[slot(number)]++;
        record_starts[slot(number)]++;
        total_starts++;
      end
    endfunction

    function void hold(int g, int code, int word_edge);
      holder_full[g]      = 1;
      holder_code[g]      = code;
      holder_origin[g]    = pulse_origin[g];
      holder_code_edge[g] = word_edge;
    endfunction

    // Round robin over one linearizer's channels, one grant per crossing;
    // returns the partition channel granted, or -1
    function int arbitrate(int p, int h);
      int width;
      int first;
      int chosen;
      width  = (num_lin == 1) ? 16 : 8;
      first  = (num_lin == 1) ? 0 : 8 * h;
      chosen = -1;
      for (int step = 1; step <= width; step++) begin
        int candidate;
        candidate = (last_grant[p][h] + step) % width;
        if (chosen < 0 && holder_full[16 * p + first + candidate] != 0) begin
          chosen = candidate;
        end
      end
      if (chosen < 0) begin
        return -1;
      end
      last_grant[p][h] = chosen;
      grants[p][h]++;
      return first + chosen;
    endfunction

    // Linearizer, RMW engine and tracker for one granted code
    function void apply(int p, int c, int grant_edge, int at_edge);
      int g;
      int origin;
      int r;
      int cell_index;
      int ram;
      int read_edge;
      int write_edge;
      int newest;
      if (c < 0) begin
        return;
      end
      g              = 16 * p + c;
      origin         = holder_origin[g];
      r              = slot(origin);
      cell_index     = c / 4;
      holder_full[g] = 0;
      total_corrections++;

      // Even SRAMs take their M slot on the parity of phase-0 edges
      ram       = (num_lin == 2) ? c / 8 : cell_index / 2;
      read_edge = grant_edge + 3 + 1;
      if (((read_edge - at_edge) % 2 + 2) % 2 != ram) begin
        read_edge++;
      end
      write_edge = read_edge + 2;
      note_read(2 * p + ram, read_edge);

      if ((at_edge - record_edge[r]) / 2 > max_pulse_span) begin
        max_pulse_span = (at_edge - record_edge[r]) / 2;
      end

      // Newest crossing whose base write has happened at the write-back
      newest = newest_number + (write_edge - 3 - newest_edge) / 2;
      if (!known(origin) || newest - origin >= WINDOW) begin
        tracker_errors = count_up(tracker_errors);
        return;
      end

      record_sum[r][4 * p + cell_index] += energy(holder_code[g], offset[g], gain[g]);
      if (record_sum[r][4 * p + cell_index] > COUNTER_MAX) begin
        record_sum[r][4 * p + cell_index] = COUNTER_MAX;
      end
      record_pending[r]--;
      if (write_edge > record_ready[r]) begin
        record_ready[r] = write_edge;
      end
      if (holder_code_edge[g] > record_code_edge[r]) begin
        record_code_edge[r] = holder_code_edge[g];
      end
    endfunction

    // A correction keeps its read even when the tracker refuses it
    function void note_read(int sram, int at_edge);
      int i;
      i = at_edge % READ_SLOTS;
      if (read_edge_at[i] != at_edge) begin
        read_edge_at[i] = at_edge;
        read_mask_at[i] = 0;
      end
      read_mask_at[i] |= 1 << sram;
    endfunction

    // SRAMs whose port 1 holds an RMW read at an edge
    function int port_busy(int at_edge);
      int i;
      i = at_edge % READ_SLOTS;
      return (read_edge_at[i] == at_edge) ? read_mask_at[i] : 0;
    endfunction

    // -------------------------------------------------------------------------
    // Idle check: no pulse live or held anywhere
    // -------------------------------------------------------------------------

    function int quiet();
      for (int g = 0; g < CHANNELS; g++) begin
        if (pulse_state[g] == PULSE_LIVE || holder_full[g] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Release path, edge by edge
  // ---------------------------------------------------------------------------
  // Queue entries and FIFO words hold crossing numbers, and rows are tags.

  class tpg_release_path;

    tpg_model model;

    int ready_number [ROWS];
    int held_number  [ROWS];
    int ready_rows;
    int queue_number [2];
    int queue_fill;
    int head;
    int taken        [SRAMS];
    int in_flight    [SRAMS];
    int fifo_number  [FIFO_DEPTH];
    int fifo_write;
    int fifo_read;
    int fifo_fill;
    int valid;
    int full;

    // Ring-full decisions
    int newest_lost;
    int last_read_losses;

    function new(tpg_model reference_model);
      model            = reference_model;
      last_read_losses = 0;
      reset();
    endfunction

    function void reset();
      for (int row = 0; row < ROWS; row++) begin
        ready_number[row] = -1;
        held_number[row]  = -1;
      end
      for (int r = 0; r < SRAMS; r++) begin
        taken[r]     = 0;
        in_flight[r] = 0;
      end
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_number[i] = -1;
      end
      queue_number[0] = -1;
      queue_number[1] = -1;
      ready_rows      = 0;
      queue_fill      = 0;
      head            = 0;
      fifo_write      = 0;
      fifo_read       = 0;
      fifo_fill       = 0;
      valid           = 0;
      full            = 0;
      newest_lost     = 0;
    endfunction

    // Crossing on trg_data, or -1 while trg_valid is low
    function int output_number();
      return (valid != 0) ? fifo_number[fifo_read] : -1;
    endfunction

    function int row_of(int number);
      return model.tag_at(model.slot(number));
    endfunction

    // Row of the oldest ready crossing
    function int oldest_ready();
      int oldest;
      oldest = -1;
      if (ready_rows == 0) begin
        return -1;
      end
      for (int row = 0; row < ROWS; row++) begin
        if (ready_number[row] >= 0 && (oldest < 0 || ready_number[row] < ready_number[oldest])) begin
          oldest = row;
        end
      end
      return oldest;
    endfunction

    // A crossing is lost while its row is held, or while any held crossing is
    // 256 or more crossings older than it
    function int ring_full(int number);
      for (int row = 0; row < ROWS; row++) begin
        if (held_number[row] >= 0 && number - held_number[row] >= ROWS) begin
          return 1;
        end
      end
      return held_number[row_of(number)] >= 0;
    endfunction

    // Newest crossing whose even-SRAM base write is latched at this edge
    function int base_number(int at_edge);
      for (int n = model.newest_number; n >= 0 && n >= model.newest_number - 2; n--) begin
        if (model.state(n) == XING_STORED && model.base_edge(n) == at_edge) begin
          return n;
        end
      end
      return -1;
    endfunction

    // One core edge with trg_ready as sampled at it. Returns the crossing that
    // the edge loses to a full ring, or -1.
    function int step(int at_edge, int ready_in);
      int chosen;
      int staged;
      int compress;
      int push;
      int pop;
      int busy;
      int read [SRAMS];
      int freed;
      int base;
      int lost;

      // Choice, compression and reads from the state before the edge
      chosen = oldest_ready();
      staged = (queue_fill != 0);
      for (int r = 0; r < SRAMS; r++) begin
        staged &= (taken[r] == 2) || (taken[r] == 1 && in_flight[r] == 0);
      end
      compress = staged && (full == 0 || ready_in != 0);
      push     = (chosen >= 0) && (queue_fill != 2 || compress != 0);
      busy     = model.port_busy(at_edge);
      for (int r = 0; r < SRAMS; r++) begin
        read[r] = (taken[r] < queue_fill) && busy[r] == 0;
      end

      // The row whose last release read is latched at this edge
      freed = -1;
      for (int k = 0; k < 2; k++) begin
        int read_before;
        int read_after;
        read_before = 1;
        read_after  = 1;
        for (int r = 0; r < SRAMS; r++) begin
          read_before &= taken[r] > k;
          read_after  &= (taken[r] > k) || (taken[r] == k && read[r] != 0);
        end
        if (read_before == 0 && read_after != 0) begin
          freed = row_of(queue_number[head ^ k]);
        end
      end

      // Ring-full test on the held rows before the edge
      lost = -1;
      base = base_number(at_edge);
      if (base >= 0) begin
        newest_lost = ring_full(base);
        if (newest_lost != 0) begin
          lost = base;
          if (freed == row_of(base)) begin
            last_read_losses++;
          end
        end
      end

      // Output FIFO
      pop = (valid != 0) && (ready_in != 0);
      if (compress) begin
        fifo_number[fifo_write] = queue_number[head];
        fifo_write              = (fifo_write + 1) % FIFO_DEPTH;
      end
      if (pop) begin
        fifo_read = (fifo_read + 1) % FIFO_DEPTH;
      end
      fifo_fill = fifo_fill + compress - pop;
      valid     = fifo_fill != 0;
      full      = fifo_fill == FIFO_DEPTH;

      // Release queue and reads
      if (push) begin
        queue_number[head ^ (queue_fill % 2)] = ready_number[chosen];
        ready_number[chosen]                  = -1;
        ready_rows--;
      end
      for (int r = 0; r < SRAMS; r++) begin
        taken[r]     = taken[r] + read[r] - compress;
        in_flight[r] = read[r];
      end
      queue_fill = queue_fill + push - compress;
      head       = head ^ compress;

      // Row flags
      if (freed >= 0) begin
        held_number[freed] = -1;
      end
      if (base >= 0 && lost < 0) begin
        held_number[row_of(base)] = base;
      end
      for (int n = model.newest_number; n >= 0 && n > model.newest_number - WINDOW - 8; n--) begin
        if (model.state(n) == XING_STORED && model.complete(n) && model.ready_edge(n) == at_edge
            && ready_number[row_of(n)] < 0) begin
          ready_number[row_of(n)] = n;
          ready_rows++;
        end
      end
      return lost;
    endfunction

  endclass

endpackage
