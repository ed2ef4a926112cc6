`timescale 1ns / 1ps

module slice_tb;
  import fragaria_pkg::*;

  // random frames after the directed ones; a run can ask for fewer, or for none of either
`ifdef SLICE_RANDOM_FRAMES
  localparam int FRAMES = `SLICE_RANDOM_FRAMES;
`else
  localparam int FRAMES = 60;
`endif
`ifdef SLICE_DIRECTED
  localparam bit DIRECTED = `SLICE_DIRECTED;
`else
  localparam bit DIRECTED = 1;
`endif

  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_START = FRAME_CYCLES - SWEEP_CYCLES;
  localparam int COMMIT_SPACING = (LANES == 4) ? 6 : 8;
  localparam int RX_LATENCY = 4;

  // cycles from a sweep cycle at the pins to its multipliers, and from op_last to the hold registers
  localparam int MULTIPLY_DELAY = ((LANES == 4) ? 3 : 5) - OPERAND_LAG;
  localparam int HOLD_DELAY = 7;

  // at 46.08 MS/s each chain's set lies in two banks, even words in bank 0, and a read
  // brings a word pair from all four banks; there are no reads ahead of the sweep
`ifdef FRAGARIA_46
  localparam int WORDS_PER_READ = 2;
`else
  localparam int WORDS_PER_READ = 1;
`endif
  localparam int ENABLE_BITS = 2 * WORDS_PER_READ;

  // offset of a frame's first read when no sweep ran before it, and of the cycle after its
  // fourth read when the previous frame ran
  localparam int FIRST_READ = (WORDS_PER_READ == 1) ? 0 : SWEEP_START + 1;
  localparam int AFTER_FOURTH_READ = (WORDS_PER_READ == 1) ? OPERAND_LAG + 4 : SWEEP_START + 6;

  // what a cycle does to the kept set
  localparam int KEPT_NONE = 0;
  localparam int KEPT_REFILLED = 1;
  localparam int KEPT_WRITE = 2;
  localparam int KEPT_WRITE_IN_REFILL = 3;
  localparam int KEPT_RESET = 4;

  // RX out parts by the difference from the estimate: -2048, -2049, below -2049, above 2047, and
  // an RX in of -2048 against a zero estimate
  localparam int EDGE_CLASSES = 5;
  localparam int EDGE_AT_MINIMUM = 0;
  localparam int EDGE_BELOW = 1;
  localparam int EDGE_FAR_BELOW = 2;
  localparam int EDGE_ABOVE = 3;
  localparam int EDGE_ZERO_ESTIMATE = 4;

  // set 7 holds coefficients of exactly one half, so that its sums often end
  // in exactly half an LSB and the rounding is seen
  localparam int HALF_SET = 7;
  localparam logic [47:0] HALF_WORD [2] = '{{12'sd1024, 12'sd0, 12'sd1024, 12'sd0}, {12'sd0, -12'sd1024, 12'sd0, -12'sd1024}};

  typedef struct packed {
    logic        rst_n;
    logic        op_valid;
    logic        op_first;
    logic        op_last;
    logic [71:0] op_data;
    logic        op_read;
    logic [7:0]  op_raddr;
    logic        op_commit;
    logic        op_enable;
    logic        cw_valid;
    logic        cw_chain;
    logic [7:0]  cw_addr;
    logic [47:0] cw_data;
    logic        rx_in_strobe;
    logic [47:0] rx_in_data;
  } stimulus_t;

  typedef struct {
    bit active;
    bit directed;
    int set;
    int write_before;
    int write_after;
    int write_address;
    int reset_at;
    int reset_end;
  } frame_plan_t;

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [47:0] rx_in_data;
  logic        rx_in_strobe;
  logic [47:0] rx_out_data;
  logic        rx_out_strobe;
  logic        op_valid;
  logic        op_first;
  logic        op_last;
  logic [71:0] op_data;
  logic        op_read;
  logic [7:0]  op_raddr;
  logic        op_commit;
  logic        op_enable;
  logic        cw_valid;
  logic        cw_chain;
  logic [7:0]  cw_addr;
  logic [47:0] cw_data;

  stimulus_t   plan [];
  logic [47:0] estimate_in_cycle [];
  logic [47:0] memory [2][256];
  logic [47:0] frame_words [2][32];
  logic [47:0] hold_model;
  int          total_cycles;
  int          errors;
  int          strobe_checks;
  int          sample_checks;
  int          commits_new;
  int          commits_old;
  int          commits_zero;
  int          saturated_estimates;
  int          saturated_samples;
  int          halfway_sums;
  int          edge_count [4][EDGE_CLASSES];

  // sweep and SRAM expectations by cycle
  logic [143:0] coefficient_due [int];
  int           coefficient_entry [int];
  int           coefficient_set [int];
  logic [47:0]  hold_due [int];
  bit           read_q [];
  bit           write_q [];
  bit           kept_read [];
  bit           refill_start [];
  int           kept_change [];
  logic [3:0]   enable_due [];

  int          enable_checks;
  int          address_checks;
  int          coefficient_checks;
  int          hold_checks;
  int          kept_reads;
  int          memory_reads;
  int          refills;
  int          refills_done;
  int          write_invalidations;
  int          bank_invalidations [2];
  int          refill_invalidations;
  int          reset_invalidations;

  canceller_slice dut (.*);

  always #5 core_clk = ~core_clk;

  function automatic int signed12(logic [11:0] value);
    return int'(signed'(value));
  endfunction

  function automatic logic [11:0] sat12(longint value);
    if (value > 2047) begin
      return 12'h7ff;
    end
    if (value < -2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // RX out is symmetric, so that every output has a negation
  function automatic logic [11:0] sat_output(longint value);
    if (value > 2047) begin
      return 12'h7ff;
    end
    if (value < -2047) begin
      return 12'h801;
    end
    return value[11:0];
  endfunction

  function automatic logic [23:0] random_sample(int shift);
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    sample_i = 12'($signed(12'($urandom)) >>> shift);
    sample_q = 12'($signed(12'($urandom)) >>> shift);
    return {sample_i, sample_q};
  endfunction

  // estimate of one chain from the specification's formulas
  function automatic logic [23:0] chain_estimate(logic [23:0] coefficient [], logic [23:0] entry [], output bit saturated);
    longint sum_i;
    longint sum_q;
    longint a_i;
    longint a_q;
    longint b_i;
    longint b_q;
    logic [11:0] estimate_i;
    logic [11:0] estimate_q;
    sum_i = 0;
    sum_q = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      a_i = signed12(coefficient[e][23:12]);
      a_q = signed12(coefficient[e][11:0]);
      b_i = signed12(entry[e][23:12]);
      b_q = signed12(entry[e][11:0]);
      sum_i += a_i * b_i - a_q * b_q;
      sum_q += a_i * b_q + a_q * b_i;
    end
    estimate_i = sat12((sum_i + 1024) >>> 11);
    estimate_q = sat12((sum_q + 1024) >>> 11);
    saturated = (((sum_i + 1024) >>> 11) != signed12(estimate_i)) || (((sum_q + 1024) >>> 11) != signed12(estimate_q));
    halfway_sums += int'(sum_i % 2048 == 1024 || sum_i % 2048 == -1024) + int'(sum_q % 2048 == 1024 || sum_q % 2048 == -1024);
    return {estimate_i, estimate_q};
  endfunction

  // RX in for one part whose difference from the estimate falls in the class, or the
  // random part where the estimate rules the class out
  function automatic logic [11:0] edge_part(int class_index, int estimate, logic [11:0] random_part);
    case (class_index)
      EDGE_AT_MINIMUM: begin
        if (estimate >= 0) begin
          return 12'(estimate - 2048);
        end
      end
      EDGE_BELOW: begin
        if (estimate >= 1) begin
          return 12'(estimate - 2049);
        end
      end
      EDGE_FAR_BELOW: begin
        if (estimate >= 2) begin
          return 12'h800;
        end
      end
      EDGE_ABOVE: begin
        if (estimate <= -1) begin
          return 12'h7ff;
        end
      end
      default: begin
      end
    endcase
    return random_part;
  endfunction

  function automatic stimulus_t idle(logic rst_n);
    stimulus_t s;
    s = '0;
    s.rst_n = rst_n;
    s.op_data = {3 {random_sample(0)}};
    s.op_raddr = 8'($urandom);
    s.cw_addr = 8'($urandom);
    s.cw_data = {random_sample(0), random_sample(0)};
    s.rx_in_data = {random_sample(0), random_sample(0)};
    return s;
  endfunction

  task automatic write_word(int t, int chain, int address);
    plan[t].cw_valid = 1'b1;
    plan[t].cw_chain = chain[0];
    plan[t].cw_addr = address[7:0];
    plan[t].cw_data = (address[7:5] == HALF_SET) ? HALF_WORD[chain] : {random_sample(0), random_sample(0)};
    memory[chain][address] = plan[t].cw_data;
  endtask

  // a read brings word and, at 46.08 MS/s, word + 1 of both chains
  task automatic read_word(int t, int set, int word);
    plan[t].op_read = 1'b1;
    plan[t].op_raddr = {set[2:0], word[4:0]};
    for (int k = 0; k < WORDS_PER_READ; k++) begin
      frame_words[0][word + k] = memory[0][plan[t].op_raddr + k];
      frame_words[1][word + k] = memory[1][plan[t].op_raddr + k];
    end
  endtask

  // the first word read for sweep cycle i, or -1 in a spare sweep cycle; at 46.08 MS/s
  // pair p is read in sweep cycle p + p / 3 + 1
  function automatic int word_read_in(int i);
    if (WORDS_PER_READ == 1) begin
      return PREFETCH_WORDS + i;
    end
    for (int pair = 0; pair < SET_WORDS / 2; pair++) begin
      if (pair + pair / 3 + 1 == i) begin
        return 2 * pair;
      end
    end
    return -1;
  endfunction

  function automatic frame_plan_t frame_of(int set);
    frame_plan_t frame;
    frame.active = 1'b1;
    frame.directed = 1'b1;
    frame.set = set;
    frame.write_before = -1;
    frame.write_after = -1;
    frame.write_address = 0;
    frame.reset_at = -1;
    frame.reset_end = 0;
    return frame;
  endfunction

  // frames aimed at the kept words; set 7 is left out because all its words are equal
  task automatic directed_frames(ref frame_plan_t frames [$]);
    int          first;
    int          second;
    int          reset_set;
    frame_plan_t frame;

    first = $urandom_range(6, 1);
    second = (first + $urandom_range(4, 0)) % 6 + 1;

    // a core reset makes set 0 the kept set, not valid; the frames around the resets read set 0,
    // so that a reset which left it valid would serve reads
    reset_set = 0;

    // one set: a refill, then hits, also across a write to another set
    frames.push_back(frame_of(first));
    frames.push_back(frame_of(first));
    frame = frame_of(first);
    frame.write_before = second * 32 + $urandom_range(KEPT_WORDS - 1);
    frames.push_back(frame);

    // a write to the kept set between two of its frames, at 46.08 MS/s once to each bank
    for (int bank = 0; bank < WORDS_PER_READ; bank++) begin
      frame = frame_of(first);
      if (WORDS_PER_READ == 1) begin
        frame.write_before = first * 32 + $urandom_range(KEPT_WORDS - 1);
      end else begin
        frame.write_before = first * 32 + 2 * $urandom_range(KEPT_WORDS / 2 - 1) + bank;
      end
      frames.push_back(frame);
      frames.push_back(frame_of(first));
    end

    // another set, while the first is rewritten, then the first again
    frames.push_back(frame_of(second));
    frame = frame_of(second);
    frame.write_before = first * 32 + $urandom_range(KEPT_WORDS - 1);
    frames.push_back(frame);
    frames.push_back(frame_of(first));
    frames.push_back(frame_of(first));

    // a write to the kept set after three of its hits
    frame = frame_of(first);
    frame.write_after = 3;
    frame.write_address = first * 32 + $urandom_range(3 * WORDS_PER_READ - 1);
    frames.push_back(frame);
    frames.push_back(frame_of(first));

    // a write to the set in refill, after its word was read
    frame = frame_of(reset_set);
    frame.write_after = 4;
    frame.write_address = reset_set * 32 + $urandom_range(4 * WORDS_PER_READ - 1);
    frames.push_back(frame);
    frames.push_back(frame_of(reset_set));
    frames.push_back(frame_of(reset_set));

    // a core reset in mid-sweep while the kept set is valid; the slot after it stays idle, and the
    // reset ends in the cycle before the next frame's first read, so the slice takes that read in
    // its first cycle out of reset
    frame = frame_of(reset_set);
    frame.reset_at = SWEEP_START + SWEEP_CYCLES / 2;
    frame.reset_end = 2 * FRAME_CYCLES - 1 + FIRST_READ;
    frames.push_back(frame);
    frame = frame_of(reset_set);
    frame.active = 1'b0;
    frames.push_back(frame);
    frames.push_back(frame_of(reset_set));
    frames.push_back(frame_of(reset_set));

    // a core reset in mid-refill, after four reads and after the previous
    // frame's sums reached the hold registers
    frame = frame_of(second);
    frame.reset_at = AFTER_FOURTH_READ;
    frame.reset_end = FRAME_CYCLES - 1 + FIRST_READ;
    frames.push_back(frame);
    frames.push_back(frame_of(second));
    frames.push_back(frame_of(second));
  endtask

  task automatic build_plan();
    int          start;
    int          base;
    int          t;
    int          set;
    int          previous_set;
    int          shift;
    int          reads;
    int          word;
    int          cycle;
    int          cut;
    int          commit;
    int          spacing;
    int          final_reset;
    bit          saturated;
    bit          previous_ready;
    int          aimed;
    frame_plan_t frames [$];
    frame_plan_t frame;
    logic [23:0] entry [];
    logic [23:0] coefficient [];
    logic [47:0] sweep_hold;
    logic [47:0] previous_hold;
    logic [47:0] committed [int];

    if (DIRECTED) begin
      directed_frames(frames);
    end
    for (int frame_index = 0; frame_index < FRAMES; frame_index++) begin
      frame = frame_of(0);
      frame.directed = 1'b0;
      frames.push_back(frame);
    end

    total_cycles = RESET_CYCLES + 512 + 8 + frames.size() * FRAME_CYCLES + 64 + RESET_CYCLES + 64;
    plan = new[total_cycles];
    estimate_in_cycle = new[total_cycles];
    for (int i = 0; i < total_cycles; i++) begin
      plan[i] = idle(i >= RESET_CYCLES);
    end

    // preload both memories
    t = RESET_CYCLES + 2;
    for (int chain = 0; chain < 2; chain++) begin
      for (int address = 0; address < 256; address++) begin
        write_word(t, chain, address);
        t++;
      end
    end

    // frames: reads ahead and spare-cycle writes, then the sweep, then the commit
    start = t + 8;
    entry = new[MAX_OPERANDS * SWEEP_CYCLES];
    coefficient = new[ENTRIES];
    previous_hold = 'x;
    previous_ready = 1'b0;
    previous_set = -1;
    for (int frame_index = 0; frame_index < frames.size(); frame_index++) begin
      frame = frames[frame_index];
      base = start + frame_index * FRAME_CYCLES;
      if (!frame.active) begin
        previous_ready = 1'b0;
        continue;
      end

      if (frame.directed) begin
        set = frame.set;
        shift = $urandom_range(9);
      end else begin
        if (previous_set >= 0 && $urandom_range(1) == 1) begin
          set = previous_set;
        end else begin
          set = ($urandom_range(3) == 0) ? HALF_SET : $urandom_range(7);
        end
        shift = (set == HALF_SET) ? $urandom_range(9, 4) : $urandom_range(9);
      end
      previous_set = set;

      // a frame cut by a core reset places nothing from that cycle on
      cut = (frame.reset_at >= 0) ? frame.reset_at : 2 * FRAME_CYCLES;

      // the first read ahead waits for the previous sweep's last operands at the pins
      reads = 0;
      if (frame.directed) begin
        cycle = previous_ready ? OPERAND_LAG : 0;
        if (frame.write_before >= 0) begin
          write_word(base, $urandom_range(1), frame.write_before);
          cycle = (cycle > 0) ? cycle : 1;
        end
        while (reads < PREFETCH_WORDS && cycle < cut) begin
          if (reads == frame.write_after) begin
            write_word(base + cycle, $urandom_range(1), frame.write_address);
            frame.write_after = -1;
          end else begin
            read_word(base + cycle, set, reads);
            reads++;
          end
          cycle++;
        end
      end else begin
        for (cycle = 0; cycle < SWEEP_START; cycle++) begin
          t = base + cycle;
          if (cycle >= OPERAND_LAG && reads < PREFETCH_WORDS && ($urandom_range(SWEEP_START - cycle - 1) < PREFETCH_WORDS - reads)) begin
            read_word(t, set, reads);
            reads++;
          end else if ($urandom_range(1) == 1) begin
            write_word(t, $urandom_range(1), $urandom_range(255));
          end
        end
      end
      for (int e = 0; e < MAX_OPERANDS * SWEEP_CYCLES; e++) begin
        entry[e] = (e < ENTRIES) ? random_sample(shift) : '0;
      end
      for (int i = 0; i < SWEEP_CYCLES; i++) begin
        t = base + SWEEP_START + i;
        if (SWEEP_START + i + OPERAND_LAG < cut) begin
          plan[t + OPERAND_LAG].op_valid = 1'b1;
          plan[t + OPERAND_LAG].op_first = (i == 0);
          plan[t + OPERAND_LAG].op_last = (i == SWEEP_CYCLES - 1);
          for (int j = 0; j < OPERANDS; j++) begin
            plan[t + OPERAND_LAG + DATA_DELAY].op_data[24*j +: 24] = entry[OPERANDS*i + j];
          end
        end
        if (SWEEP_START + i < cut) begin
          word = word_read_in(i);
          if (word >= 0) begin
            read_word(t, set, word);
            reads++;
          end else if (frame.directed && frame.write_after >= 0 && reads >= frame.write_after) begin
            write_word(t, $urandom_range(1), frame.write_address);
            frame.write_after = -1;
          end else if (!frame.directed && $urandom_range(1) == 1) begin
            write_word(t, $urandom_range(1), $urandom_range(255));
          end
        end
      end

      if (frame.reset_at >= 0) begin
        for (int i = base + frame.reset_at; i < base + frame.reset_end; i++) begin
          plan[i].rst_n = 1'b0;
        end
        previous_ready = 1'b0;
        continue;
      end

      // what the multipliers and the hold registers must see
      for (int i = 0; i < SWEEP_CYCLES; i++) begin
        t = base + SWEEP_START + i + OPERAND_LAG + MULTIPLY_DELAY;
        coefficient_entry[t] = OPERANDS * i;
        coefficient_set[t] = set;
        coefficient_due[t] = 'x;
        for (int chain = 0; chain < 2; chain++) begin
          for (int j = 0; j < OPERANDS; j++) begin
            if (OPERANDS * i + j < ENTRIES) begin
              coefficient_due[t][72*chain + 24*j +: 24] = frame_words[chain][(OPERANDS*i + j)/2][24*((OPERANDS*i + j)%2) +: 24];
            end
          end
        end
      end
      for (int chain = 0; chain < 2; chain++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          coefficient[e] = frame_words[chain][e/2][24*(e%2) +: 24];
        end
        sweep_hold[24*chain +: 24] = chain_estimate(coefficient, entry, saturated);
        saturated_estimates += int'(saturated);
      end
      t = base + SWEEP_START + SWEEP_CYCLES - 1;
      hold_due[t + OPERAND_LAG + HOLD_DELAY] = sweep_hold;

      // commit one cycle early now and then: the previous sweep's result must load
      spacing = COMMIT_SPACING + $urandom_range(3);
      if (previous_ready && $urandom_range(3) == 0) begin
        spacing = COMMIT_SPACING - 1;
      end
      commit = t + spacing;
      plan[commit].op_commit = 1'b1;
      plan[commit].op_enable = ($urandom_range(4) != 0);
      if (!plan[commit].op_enable) begin
        committed[commit] = '0;
        commits_zero++;
      end else if (spacing < COMMIT_SPACING) begin
        committed[commit] = previous_hold;
        commits_old++;
      end else begin
        committed[commit] = sweep_hold;
        commits_new++;
      end
      plan[commit].rx_in_strobe = 1'b1;
      plan[commit + 1].rx_in_strobe = 1'b1;
      previous_hold = sweep_hold;
      previous_ready = 1'b1;
    end

    // random RX strobes everywhere, a reset near the end
    for (int i = RESET_CYCLES; i < total_cycles; i++) begin
      if ($urandom_range(3) == 0) begin
        plan[i].rx_in_strobe = 1'b1;
      end
    end
    final_reset = total_cycles - 64 - RESET_CYCLES;
    for (int i = final_reset; i < final_reset + RESET_CYCLES; i++) begin
      plan[i].rst_n = 1'b0;
    end

    // the estimate register as the subtract stage sees it in each cycle
    for (int i = 0; i < total_cycles; i++) begin
      if (i < 2 || !plan[i-2].rst_n) begin
        estimate_in_cycle[i] = '0;
      end else if (committed.exists(i - 2)) begin
        estimate_in_cycle[i] = committed[i - 2];
      end else begin
        estimate_in_cycle[i] = estimate_in_cycle[i - 1];
      end
    end

    // every other RX sample aimed at a difference of -2048, -2049, below or above full scale
    aimed = 0;
    for (int i = RESET_CYCLES; i < total_cycles - 1; i++) begin
      if (plan[i].rx_in_strobe && $urandom_range(1) == 1) begin
        for (int part = 0; part < 4; part++) begin
          plan[i].rx_in_data[12*part +: 12] = edge_part((aimed + part) % 4, signed12(estimate_in_cycle[i+1][12*part +: 12]),
                                                        plan[i].rx_in_data[12*part +: 12]);
        end
        aimed++;
      end
    end
  endtask

  // the kept set as the specification defines it, and the SRAM enables that follow, cycle by
  // cycle; the slice registers core_rst_n, op_read and cw_valid at its pins. A refill counts
  // once every kept word has come from the SRAMs since its word 0
  task automatic plan_kept_words();
    bit          valid;
    int          kept_set;
    bit          clean;
    logic [31:0] arrived;
    int          word;
    int          set;
    int          bank;
    bit          in_reset;

    read_q = new[total_cycles];
    write_q = new[total_cycles];
    kept_read = new[total_cycles];
    refill_start = new[total_cycles];
    kept_change = new[total_cycles];
    enable_due = new[total_cycles];

    valid = 1'b0;
    kept_set = 0;
    clean = 1'b0;
    arrived = '0;
    for (int k = 0; k < total_cycles; k++) begin
      kept_change[k] = KEPT_NONE;
      if (k < 2) begin
        continue;
      end
      in_reset = !plan[k-2].rst_n;
      read_q[k] = !in_reset && plan[k-1].op_read;
      write_q[k] = !in_reset && plan[k-1].cw_valid;

      // the edge that ends cycle k - 1
      if (in_reset) begin
        if (valid || clean) begin
          kept_change[k] = KEPT_RESET;
        end
        valid = 1'b0;
        kept_set = 0;
        clean = 1'b0;
      end else if (write_q[k-1] && int'(plan[k-2].cw_addr[7:5]) == kept_set) begin
        if (valid) begin
          kept_change[k] = KEPT_WRITE;
        end else if (clean) begin
          kept_change[k] = KEPT_WRITE_IN_REFILL;
        end
        valid = 1'b0;
        clean = 1'b0;
      end else if (read_q[k-1] && !kept_read[k-1] && int'(plan[k-2].op_raddr[4:0]) < KEPT_WORDS) begin
        word = int'(plan[k-2].op_raddr[4:0]);
        set = int'(plan[k-2].op_raddr[7:5]);
        if (word == 0) begin
          valid = 1'b0;
          kept_set = set;
          clean = 1'b1;
          arrived = '0;
        end else if (set != kept_set) begin
          valid = 1'b0;
          clean = 1'b0;
        end
        if (set == kept_set) begin
          for (int n = 0; n < WORDS_PER_READ; n++) begin
            arrived[word + n] = 1'b1;
          end
          if (!valid && arrived[KEPT_WORDS-1:0] == '1) begin
            valid = clean;
            kept_change[k] = clean ? KEPT_REFILLED : KEPT_NONE;
          end
        end
      end

      // cycle k: a read from the SRAMs enables every bank of both chains, a write one bank of one chain
      word = int'(plan[k-1].op_raddr[4:0]);
      kept_read[k] = read_q[k] && word < KEPT_WORDS && valid && int'(plan[k-1].op_raddr[7:5]) == kept_set;
      refill_start[k] = read_q[k] && word == 0 && !kept_read[k];
      enable_due[k] = '0;
      for (int chain = 0; chain < 2; chain++) begin
        for (bank = 0; bank < WORDS_PER_READ; bank++) begin
          enable_due[k][WORDS_PER_READ * chain + bank] = (read_q[k] && !kept_read[k])
            || (write_q[k] && int'(plan[k-1].cw_chain) == chain && int'(plan[k-1].cw_addr) % WORDS_PER_READ == bank);
        end
      end
    end
  endtask

  function automatic string access_in(int t);
    string served;
    served = kept_read[t] ? "served by the kept set" : "from the SRAMs";
    if (read_q[t] && WORDS_PER_READ == 1) begin
      return $sformatf("read of word %0d of set %0d %s", plan[t-1].op_raddr[4:0], plan[t-1].op_raddr[7:5], served);
    end
    if (read_q[t]) begin
      return $sformatf("read of words %0d and %0d of set %0d %s", plan[t-1].op_raddr[4:0], plan[t-1].op_raddr[4:0] + 5'd1,
                       plan[t-1].op_raddr[7:5], served);
    end
    if (write_q[t] && WORDS_PER_READ == 1) begin
      return $sformatf("write of SRAM %s at %h", plan[t-1].cw_chain ? "B" : "A", plan[t-1].cw_addr);
    end
    if (write_q[t]) begin
      return $sformatf("write of SRAM %s bank %0d at %h", plan[t-1].cw_chain ? "B" : "A", plan[t-1].cw_addr[0], plan[t-1].cw_addr);
    end
    return "idle cycle";
  endfunction

  // enables and banks as printed, chain b first
  function automatic string enable_text(logic [3:0] value);
    return (ENABLE_BITS == 2) ? $sformatf("%b", value[1:0]) : $sformatf("%b", value);
  endfunction

  function automatic string bank_name(int index);
    if (WORDS_PER_READ == 1) begin
      return (index == 0) ? "A" : "B";
    end
    return $sformatf("%s%0d", (index < 2) ? "A" : "B", index % 2);
  endfunction

  // SRAM enables, the coefficients at the multipliers and the hold registers
  task automatic check_sweep(int t);
    logic [143:0] seen;
    logic [3:0]   enable_seen;
    logic [7:0]   address_seen [4];
    logic [3:0]   write_seen;
    logic [7:0]   address_due;
    int           e;

`ifdef FRAGARIA_46
    enable_seen = {dut.u_ram_b1.enable, dut.u_ram_b0.enable, dut.u_ram_a1.enable, dut.u_ram_a0.enable};
    write_seen = {dut.u_ram_b1.write, dut.u_ram_b0.write, dut.u_ram_a1.write, dut.u_ram_a0.write};
    address_seen = '{8'(dut.u_ram_a0.addr), 8'(dut.u_ram_a1.addr), 8'(dut.u_ram_b0.addr), 8'(dut.u_ram_b1.addr)};
`else
    enable_seen = {2'b00, dut.u_ram_b.enable, dut.u_ram_a.enable};
    write_seen = {2'b00, dut.u_ram_b.write, dut.u_ram_a.write};
    address_seen = '{dut.u_ram_a.addr, dut.u_ram_b.addr, 8'd0, 8'd0};
`endif

    if (t >= 2) begin
      enable_checks++;
      if (enable_seen !== enable_due[t]) begin
        errors++;
        $error("cycle %0d: SRAM enables %s %s, expected %s on the %s", t, (ENABLE_BITS == 2) ? "(B, A)" : "(B1, B0, A1, A0)",
               enable_text(enable_seen), enable_text(enable_due[t]), access_in(t));
      end else begin
        kept_reads += int'(kept_read[t]);
        memory_reads += int'(read_q[t] && !kept_read[t]);
        refills += int'(refill_start[t]);
        refills_done += int'(kept_change[t] == KEPT_REFILLED);
        write_invalidations += int'(kept_change[t] == KEPT_WRITE);
        bank_invalidations[int'(plan[t-2].cw_addr) % WORDS_PER_READ] += int'(kept_change[t] == KEPT_WRITE);
        refill_invalidations += int'(kept_change[t] == KEPT_WRITE_IN_REFILL);
        reset_invalidations += int'(kept_change[t] == KEPT_RESET);
      end

      // a read addresses row {set, word} of every bank, {set, word[4:1]} with two banks, and a write the
      // row of its word in its own bank
      address_due = read_q[t] ? plan[t-1].op_raddr : plan[t-1].cw_addr;
      address_due = address_due / WORDS_PER_READ;
      for (int index = 0; index < ENABLE_BITS; index++) begin
        if (enable_due[t][index] && enable_seen[index] === 1'b1) begin
          address_checks++;
          if (address_seen[index] !== address_due || write_seen[index] !== write_q[t]) begin
            errors++;
            $error("cycle %0d: SRAM %s at row %h with write %b, expected row %h with write %b on the %s", t, bank_name(index),
                   address_seen[index], write_seen[index], address_due, write_q[t], access_in(t));
          end
        end
      end
    end

    if (coefficient_due.exists(t)) begin
      seen = {dut.coefficients_b[71:0], dut.coefficients_a[71:0]};
      for (int chain = 0; chain < 2; chain++) begin
        for (int j = 0; j < OPERANDS; j++) begin
          e = coefficient_entry[t] + j;
          if (e < ENTRIES) begin
            coefficient_checks++;
            if (seen[72*chain + 24*j +: 24] !== coefficient_due[t][72*chain + 24*j +: 24]) begin
              errors++;
              $error("cycle %0d: chain %s multiplies entry %0d by %h, but word %0d of set %0d gave %h when it was read",
                     t, chain ? "b" : "a", e, seen[72*chain + 24*j +: 24], e / 2, coefficient_set[t], coefficient_due[t][72*chain + 24*j +: 24]);
            end
          end
        end
      end
    end

    if (hold_due.exists(t)) begin
      hold_checks++;
      if ({dut.hold_b, dut.hold_a} !== hold_due[t]) begin
        errors++;
        $error("cycle %0d: hold registers %h, expected estimates %h", t, {dut.hold_b, dut.hold_a}, hold_due[t]);
      end
    end
  endtask

  task automatic check_cycle(int t);
    int          u;
    bit          clean;
    logic [47:0] expected;
    longint      difference;

    u = t - RX_LATENCY;
    if (u < RESET_CYCLES + 1) begin
      return;
    end
    clean = 1'b1;
    for (int i = u - 1; i <= t; i++) begin
      clean &= plan[i].rst_n;
    end
    if (!clean) begin
      return;
    end

    strobe_checks++;
    if (rx_out_strobe !== plan[u].rx_in_strobe) begin
      errors++;
      $error("cycle %0d: rx_out_strobe %b, expected %b", t, rx_out_strobe, plan[u].rx_in_strobe);
    end
    if (!plan[u].rx_in_strobe) begin
      return;
    end

    for (int part = 0; part < 4; part++) begin
      difference = longint'(signed12(plan[u].rx_in_data[12*part +: 12])) - longint'(signed12(estimate_in_cycle[u+1][12*part +: 12]));
      expected[12*part +: 12] = sat_output(difference);
      saturated_samples += int'(difference != longint'(signed12(expected[12*part +: 12])));
      edge_count[part][EDGE_AT_MINIMUM] += int'(difference == -2048);
      edge_count[part][EDGE_BELOW] += int'(difference == -2049);
      edge_count[part][EDGE_FAR_BELOW] += int'(difference < -2049);
      edge_count[part][EDGE_ABOVE] += int'(difference > 2047);
      edge_count[part][EDGE_ZERO_ESTIMATE] += int'(estimate_in_cycle[u+1][12*part +: 12] == 12'h0 && plan[u].rx_in_data[12*part +: 12] == 12'h800);
    end
    sample_checks++;
    if (rx_out_data !== expected) begin
      errors++;
      $error("cycle %0d: rx_out_data %h, expected %h (rx_in %h in cycle %0d, estimate %h)", t, rx_out_data, expected, plan[u].rx_in_data, u, estimate_in_cycle[u+1]);
    end
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    {op_valid, op_first, op_last, op_read, op_commit, op_enable, cw_valid, cw_chain, rx_in_strobe} = '0;
    op_data = '0;
    op_raddr = '0;
    cw_addr = '0;
    cw_data = '0;
    rx_in_data = '0;

    build_plan();
    plan_kept_words();

    for (int t = 0; t < total_cycles; t++) begin
      @(negedge core_clk);
      check_cycle(t);
      check_sweep(t);
      if (scan_out !== 4'b0) begin
        errors++;
        $error("cycle %0d: scan_out %b", t, scan_out);
      end
      core_rst_n = plan[t].rst_n;
      op_valid = plan[t].op_valid;
      op_first = plan[t].op_first;
      op_last = plan[t].op_last;
      op_data = plan[t].op_data;
      op_read = plan[t].op_read;
      op_raddr = plan[t].op_raddr;
      op_commit = plan[t].op_commit;
      op_enable = plan[t].op_enable;
      cw_valid = plan[t].cw_valid;
      cw_chain = plan[t].cw_chain;
      cw_addr = plan[t].cw_addr;
      cw_data = plan[t].cw_data;
      rx_in_strobe = plan[t].rx_in_strobe;
      rx_in_data = plan[t].rx_in_data;
    end

    $display("slice_tb: LANES %0d ORDERS %0d seed %0d: %0d frames, commits %0d new %0d early %0d zero, %0d saturated chain estimates, %0d halfway sums",
             LANES, ORDERS, seed, FRAMES, commits_new, commits_old, commits_zero, saturated_estimates, halfway_sums);
    $display("slice_tb: %0d strobe checks, %0d sample checks (%0d saturated parts), %0d errors",
             strobe_checks, sample_checks, saturated_samples, errors);

    // the model's memories against the SRAMs' own
    for (int address = 0; address < 256; address++) begin
      logic [63:0] stored_a;
      logic [63:0] stored_b;
`ifdef FRAGARIA_46
      stored_a = address[0] ? dut.u_ram_a1.u_ram.mem[address / 2] : dut.u_ram_a0.u_ram.mem[address / 2];
      stored_b = address[0] ? dut.u_ram_b1.u_ram.mem[address / 2] : dut.u_ram_b0.u_ram.mem[address / 2];
`else
      stored_a = dut.u_ram_a.u_ram.mem[address];
      stored_b = dut.u_ram_b.u_ram.mem[address];
`endif
      if (stored_a !== {16'b0, memory[0][address]} || stored_b !== {16'b0, memory[1][address]}) begin
        errors++;
        $error("slice_tb: SRAM words at %h are %h and %h (A, B), the model's %h and %h", address, stored_a, stored_b,
               memory[0][address], memory[1][address]);
      end
    end

    // the kept words, each case seen at least once
    $display("slice_tb: %0d SRAM enable checks, %0d address checks, %0d coefficient checks, %0d hold checks",
             enable_checks, address_checks, coefficient_checks, hold_checks);
    $display("slice_tb: KEPT_WORDS %0d: %0d reads served by the kept set, %0d from the SRAMs, %0d refills (%0d completed), %0d invalidations by write (%0d more in mid-refill), %0d by core reset",
             KEPT_WORDS, kept_reads, memory_reads, refills, refills_done, write_invalidations, refill_invalidations, reset_invalidations);
    if (kept_reads == 0) begin
      errors++;
      $error("slice_tb: no read was served by the kept set");
    end
    if (refills_done == 0) begin
      errors++;
      $error("slice_tb: no refill of the kept set completed");
    end
    if (write_invalidations == 0) begin
      errors++;
      $error("slice_tb: no write invalidated the kept set");
    end
    if (DIRECTED && (refill_invalidations == 0 || reset_invalidations == 0)) begin
      errors++;
      $error("slice_tb: no write in mid-refill or no core reset met the kept set");
    end
    if (WORDS_PER_READ > 1) begin
      $display("slice_tb: invalidations by a write to bank 0: %0d, to bank 1: %0d", bank_invalidations[0], bank_invalidations[1]);
      if (bank_invalidations[0] == 0 || bank_invalidations[1] == 0) begin
        errors++;
        $error("slice_tb: no write to one of the banks invalidated the kept set");
      end
    end

    // each part of both chains must have met every class
    for (int part = 0; part < 4; part++) begin
      $display("slice_tb: chain %s %s: %0d at -2048, %0d at -2049, %0d below -2049, %0d above 2047, %0d at RX in -2048 with a zero estimate",
               (part < 2) ? "a" : "b", (part % 2 == 0) ? "Q" : "I", edge_count[part][EDGE_AT_MINIMUM], edge_count[part][EDGE_BELOW],
               edge_count[part][EDGE_FAR_BELOW], edge_count[part][EDGE_ABOVE], edge_count[part][EDGE_ZERO_ESTIMATE]);
      for (int group = 0; group < EDGE_CLASSES; group++) begin
        if (edge_count[part][group] == 0) begin
          errors++;
          $error("slice_tb: chain %s %s never met edge class %0d", (part < 2) ? "a" : "b", (part % 2 == 0) ? "Q" : "I", group);
        end
      end
    end
    if (errors != 0 || sample_checks < FRAMES || coefficient_checks == 0 || hold_checks == 0 || commits_new == 0 || commits_old == 0 || commits_zero == 0 || halfway_sums == 0) begin
      $fatal(1, "slice_tb: FAIL");
    end
    $display("slice_tb: PASS");
    $finish;
  end

endmodule
