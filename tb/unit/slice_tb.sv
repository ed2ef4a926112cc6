`timescale 1ns / 1ps

module slice_tb;
  import fragaria_pkg::*;

  localparam int FRAMES = 60;
  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_START = FRAME_CYCLES - SWEEP_CYCLES;
  localparam int COMMIT_SPACING = (LANES == 4) ? 6 : 7;
  localparam int RX_LATENCY = 4;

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

  task automatic read_word(int t, int set, int word);
    plan[t].op_read = 1'b1;
    plan[t].op_raddr = {set[2:0], word[4:0]};
    frame_words[0][word] = memory[0][plan[t].op_raddr];
    frame_words[1][word] = memory[1][plan[t].op_raddr];
  endtask

  task automatic build_plan();
    int          start;
    int          t;
    int          set;
    int          shift;
    int          reads;
    int          commit;
    int          spacing;
    int          final_reset;
    bit          saturated;
    int          aimed;
    logic [23:0] entry [];
    logic [23:0] coefficient [];
    logic [47:0] sweep_hold;
    logic [47:0] previous_hold;
    logic [47:0] committed [int];

    total_cycles = RESET_CYCLES + 512 + 8 + FRAMES * FRAME_CYCLES + 64 + RESET_CYCLES + 64;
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
    for (int frame = 0; frame < FRAMES; frame++) begin
      set = ($urandom_range(3) == 0) ? HALF_SET : $urandom_range(7);
      shift = (set == HALF_SET) ? $urandom_range(9, 4) : $urandom_range(9);
      reads = 0;
      for (int cycle = 0; cycle < SWEEP_START; cycle++) begin
        t = start + frame * FRAME_CYCLES + cycle;
        if (reads < PREFETCH_WORDS && ($urandom_range(SWEEP_START - cycle - 1) < PREFETCH_WORDS - reads)) begin
          read_word(t, set, reads);
          reads++;
        end else if ($urandom_range(1) == 1) begin
          write_word(t, $urandom_range(1), $urandom_range(255));
        end
      end
      for (int e = 0; e < MAX_OPERANDS * SWEEP_CYCLES; e++) begin
        entry[e] = (e < ENTRIES) ? random_sample(shift) : '0;
      end
      for (int i = 0; i < SWEEP_CYCLES; i++) begin
        t = start + frame * FRAME_CYCLES + SWEEP_START + i;
        plan[t + OPERAND_LAG].op_valid = 1'b1;
        plan[t + OPERAND_LAG].op_first = (i == 0);
        plan[t + OPERAND_LAG].op_last = (i == SWEEP_CYCLES - 1);
        for (int j = 0; j < OPERANDS; j++) begin
          plan[t + OPERAND_LAG].op_data[24*j +: 24] = entry[OPERANDS*i + j];
        end
        read_word(t, set, PREFETCH_WORDS + i);
      end
      for (int chain = 0; chain < 2; chain++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          coefficient[e] = frame_words[chain][e/2][24*(e%2) +: 24];
        end
        sweep_hold[24*chain +: 24] = chain_estimate(coefficient, entry, saturated);
        saturated_estimates += int'(saturated);
      end

      // commit one cycle early now and then: the previous sweep's result must load
      spacing = COMMIT_SPACING + $urandom_range(3);
      if (frame > 0 && $urandom_range(3) == 0) begin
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

    for (int t = 0; t < total_cycles; t++) begin
      @(negedge core_clk);
      check_cycle(t);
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
    if (errors != 0 || sample_checks < FRAMES || commits_new == 0 || commits_old == 0 || commits_zero == 0 || halfway_sums == 0) begin
      $fatal(1, "slice_tb: FAIL");
    end
    $display("slice_tb: PASS");
    $finish;
  end

endmodule
