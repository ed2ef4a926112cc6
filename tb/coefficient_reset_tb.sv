`timescale 1ns/1ps

module coefficient_reset_tb;

  import fragaria_pkg::*;
  import fragaria_model::*;

  localparam int BUS_BITS = STREAMS * COMPLEX_BITS;
  // the specification's minimum unless the run asks for a longer reset
`ifdef CORE_RESET_LENGTH
  localparam int CORE_RESET_CYCLES = `CORE_RESET_LENGTH;
`else
  localparam int CORE_RESET_CYCLES = 16;
`endif
  localparam int POWER_UP_DELAY = 2;

  // port behaviour around a core reset, counted from its first low cycle f and first high cycle r
  localparam int READY_FALL = 2;
  localparam int READY_RISE = 4;
  localparam int HANDSHAKE_FALL = 4;
  localparam int HANDSHAKE_RISE = 6;
  localparam int RX_DROP_FIRST = 1;
  localparam int RX_DROP_LAST = 3;
  localparam int RX_LATENCY = 4;

  // frame schedule, counted from an accepted TX strobe, for 36-cycle frames and the 24-cycle
  // frames of the 46.08 MS/s variant, which reads no words ahead and reads nothing in every
  // fourth sweep cycle from the first on
  localparam bit SHORT_FRAME = (FRAME_CYCLES == 24);
  localparam bit SCHEDULE_KNOWN = SHORT_FRAME || FRAME_CYCLES == 36;
  localparam int STAGING_DELAY = 9;
  localparam int ENABLE_SAMPLE = SHORT_FRAME ? 58 : 68;
  localparam int ENABLE_LEAD = 4;
  localparam int READ_AHEAD_FIRST = 14;
  localparam int READ_AHEAD_WORDS = SHORT_FRAME ? 0 : ((ORDERS > 2) ? 10 : 8);
  localparam int SWEEP_FIRST = (ORDERS > 2) ? 26 : 22;
  localparam int SWEEP_LENGTH = (ORDERS > 2) ? 22 : 16;
  localparam int SWEEP_LAST = SWEEP_FIRST + SWEEP_LENGTH - 1;
  localparam int SWEEP_IDLE_PERIOD = SHORT_FRAME ? 4 : 0;
  localparam int FRAMES_READING = SWEEP_LAST / FRAME_CYCLES + 1;

  // a word for the set of a running sweep waits in these cycles; with 36-cycle frames no switch
  // can take effect before they end, so the word is dropped instead and never waits
  localparam int SWEEP_HOLD_FIRST = (ORDERS > 2) ? 22 : 18;
  localparam int SWEEP_HOLD_LAST = (ORDERS > 2) ? 45 : 35;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] SET_SELECT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IDENT = 12'h00C;

  // stimulus
  localparam int TX_PHASE = 0;
  localparam int RX_PHASE = 17;
  localparam int BACKLOG_LEAD = 40;
  localparam int LEAD_FRAMES = 2;
  localparam int BITS_PER_PART = 6;
  localparam int WORDS_PER_CHAIN = 2 * BITS_PER_PART;
  localparam int INFORMATIVE_SAMPLES = 2;
  localparam int OBSERVE_LIMIT = 1200;
  localparam int POLL_LIMIT = 40;
  localparam int ERROR_PRINT_LIMIT = 30;

  // whether a frame's SRAM reads in cycles f + 2 and f + 3 still take place is left open, and a
  // word whose turn would fall in f or f + 1 waits for them, so every outcome is judged three
  // ways: the reads end before f + 2, before f + 3, or go on as scheduled
  localparam int HYPOTHESES = 3;

  localparam int FATE_WAITING = 0;
  localparam int FATE_WRITTEN = 1;
  localparam int FATE_DROPPED = 2;
  localparam int FATE_LOST = 3;
  localparam int FATE_OPEN = 4;

  localparam int DROP_NONE = 0;
  localparam int DROP_IN_USE = 1;
  localparam int DROP_REQUESTED = 2;

  localparam int KIND_SINGLE = 0;
  localparam int KIND_BACKLOG = 1;
  localparam int KIND_IN_USE = 2;
  localparam int KIND_REQUESTED = 3;

  localparam longint NEVER = longint'(1) << 40;
  localparam longint CYCLE_LIMIT = 300000;

  `include "fragaria_dut.svh"

  typedef struct {
    int index;
    longint taken;
    longint turn;
    longint done;
    int chain;
    int address;
    logic [47:0] data;
    int fate;
    int drop;
    bit writable;
  } word_record_t;

  typedef struct {
    longint strobe;
    int epoch;
    entry_vector_t entries;
    int set;
    bit enable;
  } frame_t;

  typedef struct {
    longint cycle;
    logic [BUS_BITS-1:0] data;
    int epoch;
    bit dropped;
  } rx_sample_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } axi_op_t;

  typedef struct {
    logic [11:0] address;
    longint handshake;
  } axi_read_t;

  // simulation state
  longint cycle;
  bit axi_edge;
  int error_count;

  // expected state: coefficient port
  word_record_t words [$];
  int waiting [$];
  int live [$];
  coefficient_memory memory [HYPOTHESES];
  bit [HYPOTHESES-1:0] surviving;
  bit set_trusted [SET_COUNT];
  int mismatches;

  // expected state: resets
  bit in_reset;
  bit first_reset;
  longint reset_fall;
  longint reset_rise;
  int epoch;

  // expected state: frames, sets and enable
  reference_model reference;
  frame_t frames [$];
  longint last_accepted;
  bit accepted_since_reset;
  int set_in_use;
  bit request_active;
  int requested_set;
  longint request_cycle;
  int noted [$];
  bit enable_now;
  bit enable_change;
  bit enable_next;
  longint enable_change_cycle;
  bit write_dropped;

  // expected state: rx and status
  rx_sample_t rx_samples [$];
  bit rx_checking;
  axi_read_t reads [$];
  longint status_due;
  logic [31:0] status_expected;
  logic [31:0] last_status;
  int read_answers;
  int status_checks;
  int rx_checks;
  int write_answers;
  int address_handshakes;
  bit aw_done;
  bit w_done;
  longint aw_cycle;
  longint w_cycle;
  logic [11:0] aw_address;
  logic [31:0] w_data;

  // drivers
  bit tx_running;
  bit tx_quiet;
  bit rx_running;
  logic [63:0] coef_queue [$];
  int coef_index_queue [$];
  bit coef_backlog;
  int coef_taken;
  int coef_taken_seen;
  int coef_head_index;
  axi_op_t axi_ops [$];
  int axi_state;
  int axi_handshakes_seen;
  int axi_answers_seen;

  // experiment bookkeeping
  int experiment;
  int experiment_set;
  int next_word_index;
  int address_offset;
  bit observing;
  int informative;
  longint post_reset_taken;
  int clear_chain [SET_COUNT][$];
  int clear_address [SET_COUNT][$];
  int total_kept;
  int total_dropped;
  int total_lost;
  int total_open;
  int total_words;
  int open_experiments;
  int matched [HYPOTHESES];

  // slice SRAM reads around a core reset that meets a valid kept set
  int kept_phase;
  int slice_reads [4];
  int slice_hits [4];
  int slice_hits_before [4];
  int kept_rx_checks;

  // clocks: axi_clk rises on every other core_clk rising edge
  initial begin
    core_clk = 0;
    axi_clk = 0;
    axi_edge = 1;
    forever begin
      #0.4521;
      core_clk = 1;
      axi_clk = !axi_clk;
      #0.4521;
      core_clk = 0;
      axi_edge = !axi_clk;
    end
  end

  // reporting

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string fate_name(int fate);
    case (fate)
      FATE_WRITTEN: return "kept";
      FATE_DROPPED: return "dropped";
      FATE_LOST:    return "lost";
      FATE_OPEN:    return "open";
      default:      return "waiting";
    endcase
  endfunction

  function automatic string hypothesis_name(int hypothesis);
    case (hypothesis)
      0:       return "reads end before f + 2";
      1:       return "reads end before f + 3";
      default: return "reads as scheduled";
    endcase
  endfunction

  // coefficient words

  // word j of a chain in an experiment adds exactly 2^(j mod 6) to the estimate's I (j < 6) or Q,
  // so every set of surviving words gives its own RX output
  function automatic int basis_scale(int word);
    int entry;
    entry = 2 * word;
    if (entry < 24) begin
      return 2;
    end
    if (entry < 48) begin
      return 8;
    end
    return 32;
  endfunction

  function automatic logic [63:0] coefficient_word(int chain, int address, logic [47:0] data);
    logic [1:0] slice;
    slice = 2'(chain >> 1);
    return {5'b0, slice, 1'(chain & 1), 8'(address), data};
  endfunction

  function automatic logic [63:0] experiment_word(int index);
    int chain;
    int order;
    int word;
    int value;
    complex_t first;
    chain = index % CHAINS;
    order = index / CHAINS;
    word = (order + address_offset) % SET_WORDS;
    value = basis_scale(word) << (order % BITS_PER_PART);
    first = (order < BITS_PER_PART) ? pack(value, 0) : pack(0, value);
    return coefficient_word(chain, experiment_set * 32 + word, {24'b0, first});
  endfunction

  // sram read schedule

  function automatic bit frame_reads(longint strobe, longint when);
    longint offset;
    offset = when - strobe;
    if (offset >= READ_AHEAD_FIRST && offset < READ_AHEAD_FIRST + READ_AHEAD_WORDS) begin
      return 1;
    end
    if (offset < SWEEP_FIRST || offset > SWEEP_LAST) begin
      return 0;
    end
    return SWEEP_IDLE_PERIOD == 0 || (offset - SWEEP_FIRST) % SWEEP_IDLE_PERIOD != 0;
  endfunction

  function automatic bit table_read(longint when);
    foreach (frames[k]) begin
      if (frames[k].epoch == epoch && frame_reads(frames[k].strobe, when)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit grid_read(int offset);
    for (int k = -FRAMES_READING; k <= 0; k++) begin
      if (frame_reads(longint'(FRAME_CYCLES * k), longint'(offset))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit sweep_holds(int set, longint when);
    foreach (frames[k]) begin
      if (frames[k].epoch == epoch && frames[k].set == set
          && when >= frames[k].strobe + SWEEP_HOLD_FIRST && when <= frames[k].strobe + SWEEP_HOLD_LAST) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a turn in which a word of the set would be written if the router did not drop it
  function automatic bit turn_open(int set, longint when);
    return !table_read(when + 2) && !sweep_holds(set, when);
  endfunction

  // the same on the frame grid, for the set that every sweep reads
  function automatic bit grid_turn_open(int offset);
    for (int k = -FRAMES_READING; k <= 0; k++) begin
      if (frame_reads(longint'(FRAME_CYCLES * k), longint'(offset + 2))) begin
        return 0;
      end
      if (offset - FRAME_CYCLES * k >= SWEEP_HOLD_FIRST && offset - FRAME_CYCLES * k <= SWEEP_HOLD_LAST) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // drop rule of the router
  function automatic int drop_rule(word_record_t word, longint when);
    int set;
    set = word.address >> 5;
    if (set == set_in_use) begin
      return DROP_IN_USE;
    end
    if (request_active && when >= request_cycle + 2 && set == requested_set && word.taken > request_cycle) begin
      return DROP_REQUESTED;
    end
    return DROP_NONE;
  endfunction

  function automatic bit dropped_at(word_record_t word, longint when);
    return drop_rule(word, when) != DROP_NONE;
  endfunction

  function automatic bit word_pending(int index, longint when);
    return words[index].taken + 1 <= when && when < words[index].done;
  endfunction

  function automatic bit writes_pending(longint when);
    foreach (live[k]) begin
      if (word_pending(live[k], when)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit noted_pending(longint when);
    foreach (noted[k]) begin
      if (word_pending(noted[k], when)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void write_memories(int index);
    for (int h = 0; h < HYPOTHESES; h++) begin
      memory[h].write(words[index].chain, words[index].address, words[index].data);
    end
  endfunction

  // one turn a cycle, in the order taken
  function automatic void step_turn(longint when);
    int index;
    if (waiting.size() == 0) begin
      return;
    end
    index = waiting[0];
    if (words[index].taken + 2 > when) begin
      return;
    end
    if (dropped_at(words[index], when)) begin
      words[index].drop = drop_rule(words[index], when);
      words[index].turn = when;
      words[index].done = when + 1;
      words[index].fate = FATE_DROPPED;
      write_dropped = 1;
      void'(waiting.pop_front());
    end else if (!table_read(when + 2) && !sweep_holds(words[index].address >> 5, when)) begin
      words[index].turn = when;
      words[index].done = when + 2;
      words[index].fate = FATE_WRITTEN;
      write_memories(index);
      void'(waiting.pop_front());
    end
  endfunction

  // the words that have their turn in f or f + 1 are written or dropped, every other queued word
  // is lost
  function automatic void resolve_reset(longint fall);
    int kept [$];
    int dropped [$];
    longint turn_at [$];
    int dropped_rule [$];
    bit dropped_open [$];
    int kept_count;
    kept.delete();
    dropped.delete();
    turn_at.delete();
    dropped_rule.delete();
    dropped_open.delete();
    foreach (waiting[k]) begin
      kept.push_back(0);
      dropped.push_back(0);
      turn_at.push_back(-1);
      dropped_rule.push_back(DROP_NONE);
      dropped_open.push_back(0);
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      int position;
      position = 0;
      for (longint when = fall; when <= fall + 1; when++) begin
        if (position < waiting.size() && words[waiting[position]].taken + 2 <= when) begin
          if (dropped_at(words[waiting[position]], when)) begin
            dropped[position] |= 1 << h;
            turn_at[position] = when;
            dropped_rule[position] = drop_rule(words[waiting[position]], when);
            dropped_open[position] = turn_open(words[waiting[position]].address >> 5, when);
            position++;
          end else if (!sweep_holds(words[waiting[position]].address >> 5, when) && !(table_read(when + 2) && when + 2 < fall + 2 + h)) begin
            kept[position] |= 1 << h;
            turn_at[position] = when;
            memory[h].write(words[waiting[position]].chain, words[waiting[position]].address, words[waiting[position]].data);
            position++;
          end
        end
      end
    end

    // a word dropped under one outcome and lost under another is written under neither
    foreach (waiting[k]) begin
      int index;
      index = waiting[k];
      kept_count = $countones(kept[k]);
      words[index].done = fall + 2;
      if (kept_count == HYPOTHESES) begin
        words[index].fate = FATE_WRITTEN;
        words[index].turn = turn_at[k];
      end else if ($countones(dropped[k]) == HYPOTHESES) begin
        words[index].fate = FATE_DROPPED;
        words[index].turn = turn_at[k];
        words[index].drop = dropped_rule[k];
        words[index].writable = dropped_open[k];
        words[index].done = turn_at[k] + 1;
      end else if (kept_count == 0) begin
        words[index].fate = FATE_LOST;
      end else begin
        words[index].fate = FATE_OPEN;
      end
    end
    waiting.delete();
  endfunction

  function automatic void copy_memory(coefficient_memory source, coefficient_memory target);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int address = 0; address < HISTORY_DEPTH; address++) begin
        target.word[chain][address] = source.word[chain][address];
        target.known[chain][address] = source.known[chain][address];
      end
    end
  endfunction

  // expected rx output

  function automatic logic [BUS_BITS-1:0] expected_output(rx_sample_t sample, int frame_index, int hypothesis);
    logic [BUS_BITS-1:0] result;
    complex_t estimate;
    bit overflow;
    for (int chain = 0; chain < CHAINS; chain++) begin
      estimate = '0;
      if (frame_index >= 0 && frames[frame_index].enable) begin
        estimate = memory[hypothesis].estimate(chain, frames[frame_index].set, frames[frame_index].entries, overflow);
      end
      result[chain*COMPLEX_BITS +: COMPLEX_BITS] = cancel(stream_of(sample.data, chain), estimate);
    end
    return result;
  endfunction

  function automatic bit frame_informative(int frame_index);
    if (frame_index < 0 || !observing) begin
      return 0;
    end
    if (frames[frame_index].epoch != epoch || frames[frame_index].set != experiment_set || !frames[frame_index].enable) begin
      return 0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (frames[frame_index].entries[e] == '0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void explain_output(rx_sample_t sample, int frame_index, int hypothesis);
    logic [BUS_BITS-1:0] expected;
    expected = expected_output(sample, frame_index, hypothesis);
    for (int chain = 0; chain < CHAINS; chain++) begin
      complex_t seen;
      complex_t wanted;
      seen = stream_of(rx_out_data, chain);
      wanted = stream_of(expected, chain);
      if (seen !== wanted) begin
        $display("  chain %0d: estimate seen (%0d, %0d), expected (%0d, %0d) with %s",
                 chain,
                 real_part(stream_of(sample.data, chain)) - real_part(seen), imag_part(stream_of(sample.data, chain)) - imag_part(seen),
                 real_part(stream_of(sample.data, chain)) - real_part(wanted), imag_part(stream_of(sample.data, chain)) - imag_part(wanted),
                 hypothesis_name(hypothesis));
        foreach (words[k]) begin
          if (words[k].index >= 0 && words[k].chain == chain && (words[k].address >> 5) == experiment_set && observing) begin
            $display("    word %0d (bit %0d of %s) taken in cycle %0d: %s", words[k].index, (words[k].index / CHAINS) % BITS_PER_PART,
                     (words[k].index / CHAINS) < BITS_PER_PART ? "I" : "Q", words[k].taken, fate_name(words[k].fate));
          end
        end
      end
    end
  endfunction

  function automatic void check_rx_output(longint when);
    rx_sample_t sample;
    bit expected_strobe;
    int frame_index;
    bit [HYPOTHESES-1:0] agreeing;
    int shown;

    expected_strobe = 0;
    while (rx_samples.size() > 0 && rx_samples[0].cycle < when - RX_LATENCY) begin
      void'(rx_samples.pop_front());
    end
    if (rx_samples.size() > 0 && rx_samples[0].cycle == when - RX_LATENCY) begin
      sample = rx_samples.pop_front();
      expected_strobe = !sample.dropped;
    end
    if (!rx_checking) begin
      return;
    end
    if (rx_out_strobe !== expected_strobe) begin
      report_error($sformatf("rx_out_strobe is %b, expected %b", rx_out_strobe, expected_strobe));
      return;
    end
    if (!expected_strobe) begin
      return;
    end

    frame_index = -1;
    foreach (frames[k]) begin
      if (frames[k].epoch == sample.epoch && frames[k].strobe <= sample.cycle - ESTIMATE_DELAY) begin
        frame_index = k;
      end
    end

    // a set whose contents the design has already shown to differ is not checked again until
    // it has been written afresh
    if (frame_informative(frame_index)) begin
      informative++;
    end
    if (frame_index >= 0 && frames[frame_index].enable && !set_trusted[frames[frame_index].set]) begin
      return;
    end

    agreeing = '0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (surviving[h] && rx_out_data === expected_output(sample, frame_index, h)) begin
        agreeing[h] = 1;
      end
    end
    if (agreeing == '0) begin
      mismatches++;
      report_error($sformatf("rx_out of the sample taken in cycle %0d matches no outcome that the specification allows", sample.cycle));
      if (error_count <= ERROR_PRINT_LIMIT) begin
        shown = 0;
        for (int h = HYPOTHESES - 1; h >= 0 && shown == 0; h--) begin
          if (surviving[h]) begin
            explain_output(sample, frame_index, h);
            shown = 1;
          end
        end
      end
      if (frame_index >= 0 && frames[frame_index].enable) begin
        set_trusted[frames[frame_index].set] = 0;
      end
      return;
    end
    surviving &= agreeing;
    rx_checks++;
    if (kept_phase == 2 && frame_index >= 0 && frames[frame_index].set == 0 && frames[frame_index].enable
        && frames[frame_index].epoch == epoch && rx_out_data !== sample.data) begin
      kept_rx_checks++;
    end
  endfunction

  // status fields in one cycle
  function automatic logic [31:0] status_value(longint when);
    logic [31:0] value;
    value = '0;
    value[2:0] = 3'(set_in_use);
    value[4] = request_active && when >= request_cycle + 2;
    value[5] = writes_pending(when);
    value[8] = write_dropped;
    value[15:12] = METAL_REVISION;
    value[17:16] = (FRAME_CYCLES == 24) ? 2'd1 : 2'd0;
    return value;
  endfunction

  function automatic logic [31:0] ident_value();
    return {16'h5343, 8'(LANES), 8'(ORDERS)};
  endfunction

  // register writes take effect from their handshake

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, longint handshake);
    if (address == SET_SELECT) begin
      request_active = 1;
      requested_set = int'(data[2:0]);
      request_cycle = handshake;
      noted.delete();
      foreach (live[k]) begin
        if (words[live[k]].taken <= handshake && words[live[k]].done > handshake) begin
          noted.push_back(live[k]);
        end
      end
    end else if (address == CONTROL) begin
      enable_change = 1;
      enable_next = data[0];
      enable_change_cycle = handshake + 2;
    end
  endfunction

  // everything that the ports show in one cycle, sampled at the edge that ends it

  function automatic void observe();
    longint when;
    bit switch_now;
    when = cycle;
    switch_now = 0;

    // rx in and out
    check_rx_output(when);
    if (rx_in_strobe === 1'b1 && rx_running) begin
      rx_sample_t sample;
      sample.cycle = when;
      sample.data = rx_in_data;
      sample.epoch = epoch;
      sample.dropped = !first_reset && when >= reset_fall + RX_DROP_FIRST && when <= reset_rise + RX_DROP_LAST && reset_rise > reset_fall;
      sample.dropped |= in_reset && !first_reset;
      rx_samples.push_back(sample);
    end

    // core reset edges
    if (core_rst_n === 1'b0 && !in_reset) begin
      in_reset = 1;
      first_reset = 0;
      reset_fall = when;
      resolve_reset(when);
      epoch++;
      reference.reset();
      set_in_use = 0;
      request_active = 0;
      noted.delete();
      enable_now = 0;
      enable_change = 0;
      write_dropped = 0;
      accepted_since_reset = 0;
      surviving = '1;
    end else if (core_rst_n === 1'b1 && in_reset) begin
      in_reset = 0;
      reset_rise = when;
    end

    // coefficient port
    if (when >= reset_fall + READY_FALL + (first_reset ? POWER_UP_DELAY : 0) && (in_reset || when <= reset_rise + READY_RISE - 1)) begin
      if (coef_ready !== 1'b0) begin
        report_error($sformatf("coef_ready is %b while the core is in reset (f + %0d)", coef_ready, when - reset_fall));
      end
    end else if (!in_reset && when == reset_rise + READY_RISE) begin
      if (coef_ready !== 1'b1) begin
        report_error($sformatf("coef_ready is %b in cycle r + %0d", coef_ready, READY_RISE));
      end
    end else if (!in_reset && when > reset_rise + READY_RISE && $isunknown(coef_ready)) begin
      report_error("coef_ready is unknown");
    end
    if (coef_valid && coef_ready === 1'b1) begin
      word_record_t word;
      word.index = coef_head_index;
      word.taken = when;
      word.turn = -1;
      word.done = NEVER;
      word.chain = 2 * int'(coef_data[58:57]) + int'(coef_data[56]);
      word.address = int'(coef_data[55:48]);
      word.data = coef_data[47:0];
      word.fate = FATE_WAITING;
      word.drop = DROP_NONE;
      word.writable = 0;
      words.push_back(word);
      live.push_back(words.size() - 1);
      if (in_reset || when < reset_rise + READY_RISE) begin
        words[$].fate = FATE_LOST;
        words[$].done = when + 1;
      end else begin
        waiting.push_back(words.size() - 1);
      end
      if (!in_reset && when >= reset_rise + READY_RISE && post_reset_taken < reset_rise) begin
        post_reset_taken = when;
      end
      coef_taken++;
    end

    // tx strobes; the cycle from which a strobe counts again after a core reset is not given at
    // the block's ports, so the bench sends none from f to r + 3
    if (tx_ref_strobe === 1'b1 && !first_reset && when >= reset_fall && (in_reset || when < reset_rise + READY_RISE)) begin
      report_error("the bench sent a TX strobe inside a core reset");
    end else if (tx_ref_strobe === 1'b1 && !in_reset && when >= reset_rise) begin
      if (!accepted_since_reset || when - last_accepted >= FRAME_CYCLES) begin
        frame_t frame;
        accepted_since_reset = 1;
        last_accepted = when;
        reference.accept_frame(tx_ref_data);
        frame.strobe = when;
        frame.epoch = epoch;
        reference.entries(frame.entries);
        frame.set = -1;
        frame.enable = 0;
        frames.push_back(frame);
        while (frames.size() > 12) begin
          void'(frames.pop_front());
        end
      end
    end

    // axi handshakes, at the edges of axi_clk
    if (axi_edge) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        axi_read_t read;
        read.address = s_axi_araddr;
        read.handshake = when;
        reads.push_back(read);
        address_handshakes++;
        if (!first_reset && when >= reset_fall + HANDSHAKE_FALL && (in_reset || when < reset_rise + HANDSHAKE_RISE)) begin
          report_error("read address handshake while the core is in reset");
        end
        if (s_axi_araddr == STATUS) begin
          status_due = when + 1;
        end
      end
      // from a random start the AXI outputs are valid only from the power-up reset's second edge
      if (s_axi_rvalid === 1'b1 && s_axi_rready && !(first_reset && when < POWER_UP_DELAY)) begin
        axi_read_t read;
        if (reads.size() == 0) begin
          report_error("read data without a read");
        end else begin
          read = reads.pop_front();
          if (s_axi_rresp !== 2'b00) begin
            report_error($sformatf("read of %h answered %b", read.address, s_axi_rresp));
          end else if (read.address == STATUS) begin
            last_status = s_axi_rdata;
            status_checks++;
            if (s_axi_rdata !== status_expected) begin
              report_error($sformatf("STATUS read with handshake in cycle %0d gave %h, expected %h (set %0d, switch pending %0d, writes pending %0d, dropped %0d, metal revision %0d)",
                                     read.handshake, s_axi_rdata, status_expected, status_expected[2:0], status_expected[4],
                                     status_expected[5], status_expected[8], status_expected[15:12]));
            end
          end else if (read.address == IDENT) begin
            if (s_axi_rdata !== ident_value()) begin
              report_error($sformatf("IDENT reads %h, expected %h", s_axi_rdata, ident_value()));
            end
          end
        end
        read_answers++;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1;
        aw_cycle = when;
        aw_address = s_axi_awaddr;
        if (!first_reset && when >= reset_fall + HANDSHAKE_FALL && (in_reset || when < reset_rise + HANDSHAKE_RISE)) begin
          report_error("write address handshake while the core is in reset");
        end
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1;
        w_cycle = when;
        w_data = s_axi_wdata;
      end
      if (aw_done && w_done) begin
        aw_done = 0;
        w_done = 0;
        address_handshakes++;
        apply_write(aw_address, w_data, (aw_cycle > w_cycle) ? aw_cycle : w_cycle);
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready && !(first_reset && when < POWER_UP_DELAY)) begin
        if (s_axi_bresp !== 2'b00) begin
          report_error($sformatf("write answered %b", s_axi_bresp));
        end
        write_answers++;
      end
    end

    // control register
    if (enable_change && when == enable_change_cycle) begin
      enable_now = enable_next;
      enable_change = 0;
    end

    // turns of the coefficient words
    if (!in_reset) begin
      step_turn(when);
    end

    // staging start and enable sample of each frame
    foreach (frames[k]) begin
      if (frames[k].epoch == epoch && !in_reset) begin
        if (frames[k].strobe + STAGING_DELAY == when) begin
          if (request_active && when >= request_cycle + 2 && !noted_pending(when)) begin
            switch_now = 1;
            frames[k].set = requested_set;
          end else begin
            frames[k].set = set_in_use;
          end
        end
        if (frames[k].strobe + ENABLE_SAMPLE == when) begin
          frames[k].enable = enable_now;
        end
      end
    end

    // status as read in this cycle
    if (status_due == when) begin
      status_expected = status_value(when);
    end

    // changes seen from the next cycle
    if (switch_now) begin
      set_in_use = requested_set;
      request_active = 0;
      noted.delete();
    end
    while (live.size() > 0 && words[live[0]].done <= when) begin
      void'(live.pop_front());
    end
  endfunction

  always @(posedge core_clk) begin
    observe();
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $error("COEFFICIENT-RESET FAIL: still running after %0d cycles, %0d errors", CYCLE_LIMIT, error_count);
      $finish;
    end
  end

  // a read that the kept set serves leaves both SRAMs of the slice idle; the first frame after
  // a core reset must read every word from the SRAMs
  // with two banks a read brings a word pair and enables both banks of a chain
  function automatic void watch_slice(int slice, logic read, logic [7:0] address, logic [BANKS-1:0] enable_a, logic [BANKS-1:0] enable_b);
    if (kept_phase == 0 || read !== 1'b1) begin
      return;
    end
    if (kept_phase == 2 && slice_reads[slice] < SET_WORDS / BANKS) begin
      slice_reads[slice]++;
      if (enable_a !== '1 || enable_b !== '1) begin
        report_error($sformatf("slice %0d read word %0d of set %0d with SRAM enables (B, A) %b%b in its first frame after the core reset, expected %b",
                               slice, address[4:0], address[7:5], enable_b, enable_a, {(2 * BANKS){1'b1}}));
      end
    end else if (enable_a === '0 && enable_b === '0) begin
      slice_hits[slice]++;
    end
  endfunction

  always @(posedge core_clk) begin
    watch_slice(0, dut.u_slice0.op_read_q, dut.u_slice0.op_raddr_q, dut.u_slice0.ram_a_enable, dut.u_slice0.ram_b_enable);
    watch_slice(1, dut.u_slice1.op_read_q, dut.u_slice1.op_raddr_q, dut.u_slice1.ram_a_enable, dut.u_slice1.ram_b_enable);
    watch_slice(2, dut.u_slice2.op_read_q, dut.u_slice2.op_raddr_q, dut.u_slice2.ram_a_enable, dut.u_slice2.ram_b_enable);
    watch_slice(3, dut.u_slice3.op_read_q, dut.u_slice3.op_raddr_q, dut.u_slice3.ram_a_enable, dut.u_slice3.ram_b_enable);
  end

  // drivers, one step in every cycle

  function automatic void drive_inputs();
    tx_ref_strobe = tx_running && !tx_quiet && (cycle % FRAME_CYCLES == TX_PHASE);
    rx_in_strobe = rx_running && (cycle % FRAME_CYCLES == RX_PHASE);

    // coefficient words: the head stays on the port until it is taken
    if (coef_valid && coef_taken != coef_taken_seen) begin
      coef_valid = 0;
      coef_data = 'x;
    end
    coef_taken_seen = coef_taken;
    if (!coef_valid) begin
      if (coef_queue.size() > 0) begin
        coef_data = coef_queue.pop_front();
        coef_head_index = coef_index_queue.pop_front();
        coef_valid = 1;
      end else if (coef_backlog) begin
        if (next_word_index >= CHAINS * WORDS_PER_CHAIN) begin
          report_error("more words in one experiment than the readback can tell apart");
        end else begin
          coef_data = experiment_word(next_word_index);
          coef_head_index = next_word_index;
          next_word_index++;
          coef_valid = 1;
        end
      end
    end

    // axi: one transfer at a time, driven for a whole axi_clk cycle
    if (axi_clk) begin
      case (axi_state)
        0: begin
          if (axi_ops.size() > 0) begin
            axi_handshakes_seen = address_handshakes;
            axi_answers_seen = read_answers + write_answers;
            if (axi_ops[0].write) begin
              s_axi_awaddr = axi_ops[0].address;
              s_axi_awvalid = 1;
              s_axi_wdata = axi_ops[0].data;
              s_axi_wstrb = 4'hF;
              s_axi_wvalid = 1;
            end else begin
              s_axi_araddr = axi_ops[0].address;
              s_axi_arvalid = 1;
            end
            axi_state = 1;
          end
        end
        1: begin
          if (aw_done) begin
            s_axi_awvalid = 0;
          end
          if (w_done) begin
            s_axi_wvalid = 0;
          end
          if (address_handshakes != axi_handshakes_seen) begin
            s_axi_awvalid = 0;
            s_axi_wvalid = 0;
            s_axi_arvalid = 0;
            axi_state = 2;
          end
        end
        default: ;
      endcase
      if (axi_state == 2 && read_answers + write_answers != axi_answers_seen) begin
        void'(axi_ops.pop_front());
        axi_state = 0;
      end
    end
  endfunction

  task automatic tick();
    @(negedge core_clk);
    drive_inputs();
  endtask

  task automatic wait_until(longint when);
    while (cycle < when) begin
      tick();
    end
  endtask

  task automatic wait_axi_idle();
    longint limit;
    limit = cycle + 400;
    while ((axi_ops.size() > 0 || axi_state != 0) && cycle < limit) begin
      tick();
    end
    if (axi_ops.size() > 0 || axi_state != 0) begin
      report_error("an AXI transfer never completed");
      axi_ops.delete();
      axi_state = 0;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
    end
  endtask

  task automatic wait_coef_idle();
    longint limit;
    limit = cycle + 20000;
    while ((coef_queue.size() > 0 || coef_valid || live.size() > 0) && cycle < limit) begin
      tick();
    end
    if (live.size() > 0) begin
      report_error("coefficient words still pending after 20000 cycles");
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    axi_op_t op;
    op.write = 1;
    op.address = address;
    op.data = data;
    axi_ops.push_back(op);
  endtask

  task automatic axi_read(logic [11:0] address);
    axi_op_t op;
    op.write = 0;
    op.address = address;
    op.data = '0;
    axi_ops.push_back(op);
  endtask

  task automatic queue_word(logic [63:0] word, int index);
    coef_queue.push_back(word);
    coef_index_queue.push_back(index);
  endtask

  task automatic load_zero_sets(int first, int last);
    for (int set = first; set <= last; set++) begin
      for (int word = 0; word < SET_WORDS; word++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          queue_word(coefficient_word(chain, set * 32 + word, '0), -1);
        end
      end
    end
  endtask

  task automatic switch_to(int set);
    axi_write(SET_SELECT, set);
    wait_axi_idle();
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      axi_read(STATUS);
      wait_axi_idle();
      if (last_status[2:0] == 3'(set) && !last_status[4]) begin
        return;
      end
    end
    report_error($sformatf("the switch to set %0d never showed in STATUS", set));
  endtask

  // a request that stays pending while no frame is accepted
  task automatic request_switch(int set);
    axi_write(SET_SELECT, set);
    axi_read(STATUS);
    wait_axi_idle();
    if (last_status[4] !== 1'b1 || last_status[2:0] == 3'(set)) begin
      report_error($sformatf("STATUS reads %h after the request of set %0d, expected a pending switch", last_status, set));
    end
  endtask

  function automatic longint next_grid(longint after);
    longint when;
    when = after + 1;
    while (when % FRAME_CYCLES != TX_PHASE) begin
      when++;
    end
    return when;
  endfunction

  // one experiment: words in flight, a core reset of minimum length at cycle f, then the set is
  // switched in and read back through the RX output; offset places f after the lone word of
  // KIND_SINGLE, or after the strobe for KIND_BACKLOG, and gives the turn of the lone word, counted
  // from f, for KIND_IN_USE and KIND_REQUESTED; phase places the lone word after a TX strobe, and
  // a phase of FRAME_CYCLES or more sends the word for SET_IN_USE after the last frame

  task automatic run_experiment(int kind, int offset, int phase);
    bit between_frames;
    longint first_strobe;
    longint counted_from;
    longint fall;
    longint rise;
    longint taken_word;
    int status_reads;
    logic [31:0] status_after_reset;
    int kept;
    int dropped;
    int lost;
    int open_count;
    int taken_count;
    string label;

    experiment++;
    experiment_set = (experiment % 2 == 1) ? 2 : 1;
    address_offset = (7 * experiment) % SET_WORDS;
    next_word_index = 0;

    // the set's words of its last experiment are cleared while the frames stop
    tx_running = 0;
    mismatches = 0;
    if (set_trusted[experiment_set]) begin
      for (int k = 0; k < clear_chain[experiment_set].size(); k++) begin
        queue_word(coefficient_word(clear_chain[experiment_set][k], clear_address[experiment_set][k], '0), -1);
      end
    end else begin
      load_zero_sets(experiment_set, experiment_set);
    end
    clear_chain[experiment_set].delete();
    clear_address[experiment_set].delete();
    wait_coef_idle();
    set_trusted[experiment_set] = 1;

    // the set is switched in, or requested while the frames stop, so that no staging start can
    // take the request before the reset
    between_frames = (kind == KIND_REQUESTED) || (kind == KIND_IN_USE && phase >= FRAME_CYCLES);
    if (kind == KIND_IN_USE) begin
      tx_running = 1;
      switch_to(experiment_set);
      if (between_frames) begin
        // the strobe of this cycle may already be on the port
        tx_running = 0;
        tick();
      end
    end
    if (between_frames) begin
      wait_until(last_accepted + STAGING_DELAY + 1);
    end
    if (kind == KIND_REQUESTED) begin
      request_switch(experiment_set);
    end

    // frames again, and the reset placed against them
    counted_from = cycle + 1;
    first_strobe = next_grid(cycle + 1);
    tx_running = !between_frames;
    if (kind == KIND_BACKLOG) begin
      fall = first_strobe + LEAD_FRAMES * FRAME_CYCLES + offset;
      label = $sformatf("backlog, f %0d cycles after a TX strobe", offset);
      wait_until(fall - BACKLOG_LEAD - 1);
      coef_backlog = 1;
    end else begin
      if (between_frames) begin
        taken_word = cycle + 2;
        while (!turn_open(experiment_set, taken_word + 2)) begin
          taken_word++;
        end
      end else begin
        taken_word = first_strobe + LEAD_FRAMES * FRAME_CYCLES + phase;
      end
      case (kind)
        KIND_IN_USE: begin
          fall = taken_word + 2 - offset;
          label = $sformatf("one word for SET_IN_USE taken in f - %0d%s, its turn in f + %0d", 2 - offset,
                            between_frames ? " after the last frame" : "", offset);
        end
        KIND_REQUESTED: begin
          fall = taken_word + 2 - offset;
          label = $sformatf("one word for the requested set taken in f - %0d, its turn in f + %0d", 2 - offset, offset);
        end
        default: begin
          fall = taken_word + offset;
          label = $sformatf("one word taken in f %s %0d", offset > 0 ? "-" : "+", offset > 0 ? offset : -offset);
        end
      endcase
      wait_until(taken_word - 1);
      queue_word(experiment_word(next_word_index), next_word_index);
      next_word_index++;
    end
    rise = fall + CORE_RESET_CYCLES;

    wait_until(fall - 1);
    tx_quiet = 1;
    wait_until(fall);
    core_rst_n = 0;

    // from f + 2 exactly one word waits at the port for the end of the reset
    wait_until(fall + 1);
    coef_backlog = 1;
    tick();
    coef_backlog = 0;

    wait_until(rise - 4);
    status_reads = status_checks;
    axi_read(STATUS);
    wait_until(rise);
    core_rst_n = 1;
    wait_until(rise + READY_RISE - 1);
    tx_quiet = 0;
    tx_running = 1;

    wait_axi_idle();
    status_after_reset = last_status;
    if (status_checks != status_reads + 1) begin
      report_error($sformatf("experiment %0d: the STATUS read across the reset was not answered", experiment));
    end
    wait_until(rise + READY_RISE + 1);
    if (post_reset_taken != rise + READY_RISE) begin
      report_error($sformatf("the word waiting at the port was taken in r + %0d, expected r + %0d", post_reset_taken - rise, READY_RISE));
    end

    // read back through the RX output
    axi_write(CONTROL, 1);
    observing = 1;
    informative = 0;
    switch_to(experiment_set);
    while (informative < INFORMATIVE_SAMPLES && cycle < rise + OBSERVE_LIMIT) begin
      tick();
    end
    if (informative < INFORMATIVE_SAMPLES) begin
      report_error($sformatf("experiment %0d: set %0d was never read back", experiment, experiment_set));
    end
    observing = 0;

    kept = 0;
    dropped = 0;
    lost = 0;
    open_count = 0;
    taken_count = 0;
    foreach (words[k]) begin
      if (words[k].index >= 0 && (words[k].address >> 5) == experiment_set && words[k].taken >= counted_from) begin
        taken_count++;
        case (words[k].fate)
          FATE_WRITTEN: begin
            if (words[k].taken < rise) begin
              kept++;
            end
          end
          FATE_DROPPED: dropped++;
          FATE_LOST: lost++;
          FATE_OPEN: open_count++;
          default: ;
        endcase
        clear_chain[experiment_set].push_back(words[k].chain);
        clear_address[experiment_set].push_back(words[k].address);
      end
    end
    if (kind != KIND_BACKLOG) begin
      foreach (words[k]) begin
        if (words[k].index == 0 && words[k].taken != taken_word) begin
          report_error($sformatf("the idle port took the word presented in cycle %0d in cycle %0d", taken_word, words[k].taken));
        end
      end
    end

    // the lone word must meet the case that the experiment is for, in the bench's own schedule
    if (kind == KIND_IN_USE || kind == KIND_REQUESTED) begin
      foreach (words[k]) begin
        if (words[k].index == 0 && (words[k].fate != FATE_DROPPED || words[k].turn != fall + offset
                                    || words[k].drop != ((kind == KIND_IN_USE) ? DROP_IN_USE : DROP_REQUESTED))) begin
          report_error($sformatf("experiment %0d: the word for set %0d is %s (rule %0d) with its turn in f + %0d, expected dropped in f + %0d by rule %0d",
                                 experiment, experiment_set, fate_name(words[k].fate), words[k].drop, words[k].turn - fall, offset,
                                 (kind == KIND_IN_USE) ? DROP_IN_USE : DROP_REQUESTED));
        end
        if (words[k].index == 0 && words[k].fate == FATE_DROPPED && !words[k].writable) begin
          report_error($sformatf("experiment %0d: in the turn of the word for set %0d (f + %0d) a read or a sweep of the set would hold it, so a router that failed to drop it would lose it in the reset and the RX output could not tell",
                                 experiment, experiment_set, words[k].turn - fall));
        end
      end
    end
    total_kept += kept;
    total_dropped += dropped;
    total_lost += lost;
    total_open += open_count;
    total_words += taken_count;
    if (open_count > 0) begin
      open_experiments++;
    end

    for (int h = 0; h < HYPOTHESES; h++) begin
      if (surviving[h] && open_count > 0) begin
        matched[h]++;
      end
    end
    if (mismatches > 0) begin
      $display("experiment %0d (%s, f = cycle %0d): %0d words, %0d kept, %0d dropped, %0d lost, %0d open; FAILED, %0d RX samples match no allowed outcome",
               experiment, label, fall, taken_count, kept, dropped, lost, open_count, mismatches);
    end else begin
      $display("experiment %0d (%s, f = cycle %0d): %0d words, %0d kept, %0d dropped, %0d lost, %0d open, post-reset word in r + %0d, WRITE_DROPPED %b after the reset; outcomes matched: %s%s%s",
               experiment, label, fall, taken_count, kept, dropped, lost, open_count, post_reset_taken - rise, status_after_reset[8],
               surviving[2] ? "[reads as scheduled] " : "", surviving[1] ? "[reads end before f + 3] " : "",
               surviving[0] ? "[reads end before f + 2]" : "");
    end

    // every model memory follows the outcome that the design showed
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (surviving[h]) begin
        for (int other = 0; other < HYPOTHESES; other++) begin
          if (other != h) begin
            copy_memory(memory[h], memory[other]);
          end
        end
        break;
      end
    end
    surviving = '1;

    // the records start again with the next experiment
    words.delete();
    waiting.delete();
    live.delete();
    noted.delete();
  endtask

  // set 0 loaded while another set is in use, switched in until every slice serves its kept words,
  // then a core reset in mid-sweep; set 0 is in use again after the reset
  task automatic kept_set_across_reset();
    longint first_strobe;
    longint fall;
    longint rise;

    tx_running = 0;
    for (int word = 0; word < SET_WORDS; word++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        queue_word(coefficient_word(chain, word, {pack(16 + word, -8 - chain), pack(8 + chain, 24 - word)}), -1);
      end
    end
    wait_coef_idle();
    words.delete();
    live.delete();

    tx_running = 1;
    axi_write(CONTROL, 1);
    switch_to(0);
    first_strobe = next_grid(cycle + 1);
    wait_until(first_strobe + 4 * FRAME_CYCLES);
    kept_phase = 1;
    fall = first_strobe + 4 * FRAME_CYCLES + (SWEEP_FIRST + SWEEP_LAST) / 2;
    rise = fall + CORE_RESET_CYCLES;
    wait_until(fall - 1);
    tx_quiet = 1;
    wait_until(fall);
    core_rst_n = 0;
    slice_hits_before = slice_hits;
    wait_until(rise);
    core_rst_n = 1;
    kept_phase = 2;
    slice_reads = '{default: 0};
    slice_hits = '{default: 0};
    wait_until(rise + READY_RISE - 1);
    tx_quiet = 0;
    axi_write(CONTROL, 1);
    wait_axi_idle();
    wait_until(rise + 10 * FRAME_CYCLES);

    for (int slice = 0; slice < 4; slice++) begin
      $display("kept set, slice %0d: %0d reads served by the kept set in the frame of the core reset, %0d of %0d reads from the SRAMs in the first frame after it, %0d served by the kept set later",
               slice, slice_hits_before[slice], slice_reads[slice], SET_WORDS / BANKS, slice_hits[slice]);
      if (slice_hits_before[slice] == 0) begin
        report_error($sformatf("slice %0d served no read by the kept set in the frame of the core reset", slice));
      end
      if (slice_reads[slice] < SET_WORDS / BANKS) begin
        report_error($sformatf("slice %0d made %0d reads after the core reset, fewer than a frame's %0d", slice, slice_reads[slice], SET_WORDS / BANKS));
      end
    end
    $display("kept set: %0d RX samples with a nonzero estimate checked against set 0 after the core reset", kept_rx_checks);
    if (kept_rx_checks < INFORMATIVE_SAMPLES) begin
      report_error("set 0 was not read back through the RX output after the core reset");
    end
    kept_phase = 0;
  endtask

  initial begin
    int single_phase;
    int in_use_phase;

    // the schedule above is given for 36- and 24-cycle frames only
    if (!SCHEDULE_KNOWN || ENABLE_SAMPLE != ESTIMATE_DELAY - ENABLE_LEAD) begin
      $error("COEFFICIENT-RESET FAIL: no frame schedule for %0d-cycle frames with an estimate delay of %0d", FRAME_CYCLES, ESTIMATE_DELAY);
      $finish;
    end

    cycle = 0;
    error_count = 0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      memory[h] = new();
    end
    for (int set = 0; set < SET_COUNT; set++) begin
      set_trusted[set] = 1;
    end
    mismatches = 0;
    reference = new();
    surviving = '1;
    in_reset = 1;
    first_reset = 1;
    reset_fall = 0;
    reset_rise = NEVER;
    epoch = 0;
    set_in_use = 0;
    request_active = 0;
    enable_now = 0;
    enable_change = 0;
    write_dropped = 0;
    accepted_since_reset = 0;
    rx_checking = 0;
    status_due = -1;
    post_reset_taken = -1;
    axi_state = 0;
    experiment = 0;
    observing = 0;
    kept_phase = 0;
    kept_rx_checks = 0;

    core_rst_n = 0;
    axi_rst_n = 0;
    tx_ref_data = '0;
    for (int t = 0; t < STREAMS; t++) begin
      tx_ref_data[t*COMPLEX_BITS +: COMPLEX_BITS] = pack(1024, 0);
      rx_in_data[t*COMPLEX_BITS +: COMPLEX_BITS] = pack(300 + 8 * t, -200 - 4 * t);
    end
    tx_ref_strobe = 0;
    tx_quiet = 0;
    rx_in_strobe = 0;
    coef_data = 'x;
    coef_valid = 0;
    coef_backlog = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    scan_en = 0;
    scan_in = '0;

    // power-up: both resets, with set 1 zeroed from the first cycle that takes a word
    wait_until(POWER_UP_DELAY + READY_FALL);
    load_zero_sets(1, 1);
    wait_until(CORE_RESET_CYCLES);
    core_rst_n = 1;
    axi_rst_n = 1;
    wait_until(CORE_RESET_CYCLES + READY_RISE + 1);
    if (post_reset_taken != CORE_RESET_CYCLES + READY_RISE) begin
      report_error($sformatf("the first word after power-up was taken in r + %0d", post_reset_taken - CORE_RESET_CYCLES));
    end
    rx_running = 1;
    rx_checking = 1;
    axi_read(IDENT);
    wait_axi_idle();
    wait_coef_idle();

    // set 1 in use, then sets 0 and 2 zeroed, so no set that a frame reads is unknown
    tx_running = 1;
    switch_to(1);
    tx_running = 0;
    load_zero_sets(0, 0);
    load_zero_sets(2, 2);
    wait_coef_idle();
    words.delete();
    live.delete();

    // a lone word in a cycle whose turn can write, reset in each cycle of its way to the SRAM
    single_phase = 0;
    while (grid_read(single_phase + 4)) begin
      single_phase++;
    end
    for (int offset = -1; offset <= 5; offset++) begin
      run_experiment(KIND_SINGLE, offset, single_phase);
    end

    // a backlog at the port, reset in each cycle of the frame
    for (int phase = 0; phase < FRAME_CYCLES; phase++) begin
      run_experiment(KIND_BACKLOG, phase, 0);
    end

    // a lone word for the set in use, then for the requested set of a pending switch, with its
    // turn in f or f + 1, where the router still drops it
    // the turn must be one that writes, since a word held by a read or by its set's sweep is lost
    // in the reset and looks like a dropped one; with 24-cycle frames the sweeps of the final
    // revision hold the set in use in every cycle, so the word then follows the last frame
    in_use_phase = 0;
    while (in_use_phase < FRAME_CYCLES && !grid_turn_open(in_use_phase + 2)) begin
      in_use_phase++;
    end
    for (int turn = 0; turn <= 1; turn++) begin
      run_experiment(KIND_IN_USE, turn, in_use_phase);
    end
    for (int turn = 0; turn <= 1; turn++) begin
      run_experiment(KIND_REQUESTED, turn, single_phase);
    end

    kept_set_across_reset();

    $display("%0d experiments, %0d words: %0d kept, %0d dropped, %0d lost, %0d open in %0d experiments; %0d RX samples and %0d STATUS reads checked",
             experiment, total_words, total_kept, total_dropped, total_lost, total_open, open_experiments, rx_checks, status_checks);
    $display("experiments with open words whose RX output matched each outcome: %s %0d, %s %0d, %s %0d",
             hypothesis_name(2), matched[2], hypothesis_name(1), matched[1], hypothesis_name(0), matched[0]);
    if (error_count == 0) begin
      $display("COEFFICIENT-RESET PASS: %0d experiments in %0d cycles, resets of %0d cycles", experiment, cycle, CORE_RESET_CYCLES);
    end else begin
      $error("COEFFICIENT-RESET FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
