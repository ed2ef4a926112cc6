package fragaria_model;

  import fragaria_pkg::*;

  localparam int WINDOW_TAPS = 3;
  localparam int HISTORY_DEPTH = 256;
  localparam int CHAINS = 8;
  localparam int SET_COUNT = 8;

  // STATUS[15:12], the count of metal-only changes since release 1.1
  localparam logic [3:0] METAL_REVISION = 4'd1;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_F137;

  typedef logic [COMPLEX_BITS-1:0] complex_t;
  typedef complex_t entry_vector_t [ENTRIES];
  typedef complex_t chain_vector_t [CHAINS];

  // fixed-point helpers

  function automatic int sat12(longint value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return int'(value);
  endfunction

  // RX out leaves -2048 out, so that every output has a negation
  function automatic int sat_symmetric(longint value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2047) begin
      return -2047;
    end
    return int'(value);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    longint half;
    half = longint'(1) << (shift - 1);
    return (value + half) >>> shift;
  endfunction

  function automatic int real_part(complex_t sample);
    logic signed [SAMPLE_BITS-1:0] part;
    part = sample[COMPLEX_BITS-1:SAMPLE_BITS];
    return int'(part);
  endfunction

  function automatic int imag_part(complex_t sample);
    logic signed [SAMPLE_BITS-1:0] part;
    part = sample[SAMPLE_BITS-1:0];
    return int'(part);
  endfunction

  function automatic complex_t pack(int in_phase, int quadrature);
    logic [SAMPLE_BITS-1:0] upper;
    logic [SAMPLE_BITS-1:0] lower;
    upper = in_phase[SAMPLE_BITS-1:0];
    lower = quadrature[SAMPLE_BITS-1:0];
    return {upper, lower};
  endfunction

  function automatic complex_t stream_of(logic [STREAMS*COMPLEX_BITS-1:0] bus, int index);
    return bus[index*COMPLEX_BITS +: COMPLEX_BITS];
  endfunction

  // fractional-delay filter: history[0] is the present delayed sample
  function automatic complex_t filter_sample(complex_t history [FILTER_TAPS], int taps [FILTER_TAPS]);
    longint sum_i;
    longint sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int j = 0; j < FILTER_TAPS; j++) begin
      sum_i += longint'(taps[j]) * real_part(history[j]);
      sum_q += longint'(taps[j]) * imag_part(history[j]);
    end
    return pack(sat12(round_shift(sum_i, TAP_FRACTION)), sat12(round_shift(sum_q, TAP_FRACTION)));
  endfunction

  // |y|^2 with 10 fraction bits
  function automatic int power12(complex_t sample);
    longint power;
    power = longint'(real_part(sample)) * real_part(sample) + longint'(imag_part(sample)) * imag_part(sample);
    return int'((power + 2048) >> 12);
  endfunction

  function automatic complex_t scale_by_power(complex_t sample, int power);
    longint scaled_i;
    longint scaled_q;
    scaled_i = longint'(real_part(sample)) * power;
    scaled_q = longint'(imag_part(sample)) * power;
    return pack(sat12(round_shift(scaled_i, 10)), sat12(round_shift(scaled_q, 10)));
  endfunction

  function automatic void complex_product(complex_t coefficient, complex_t operand, output longint product_i, output longint product_q);
    longint a_i;
    longint a_q;
    longint b_i;
    longint b_q;
    a_i = real_part(coefficient);
    a_q = imag_part(coefficient);
    b_i = real_part(operand);
    b_q = imag_part(operand);
    product_i = a_i * b_i - a_q * b_q;
    product_q = a_i * b_q + a_q * b_i;
  endfunction

  function automatic complex_t round_estimate(longint accumulator_i, longint accumulator_q);
    return pack(sat12(round_shift(accumulator_i, 11)), sat12(round_shift(accumulator_q, 11)));
  endfunction

  function automatic complex_t cancel(complex_t received, complex_t estimate);
    int out_i;
    int out_q;
    out_i = sat_symmetric(longint'(real_part(received)) - real_part(estimate));
    out_q = sat_symmetric(longint'(imag_part(received)) - imag_part(estimate));
    return pack(out_i, out_q);
  endfunction

  // accumulator range check: the sum must fit the 31-bit accumulator
  function automatic bit fits_accumulator(longint value);
    longint limit;
    limit = longint'(1) << (ACC_BITS - 1);
    return (value < limit) && (value >= -limit);
  endfunction

  // coefficient memory of all eight chains, with a known flag per word
  class coefficient_memory;
    logic [47:0] word [CHAINS][HISTORY_DEPTH];
    bit known [CHAINS][HISTORY_DEPTH];

    function new();
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int address = 0; address < HISTORY_DEPTH; address++) begin
          word[chain][address] = 'x;
          known[chain][address] = 0;
        end
      end
    endfunction

    function void write(int chain, int address, logic [47:0] data);
      word[chain][address] = data;
      known[chain][address] = 1;
    endfunction

    function void forget(int chain, int address);
      known[chain][address] = 0;
    endfunction

    function complex_t coefficient(int chain, int set, int entry);
      logic [47:0] data;
      data = word[chain][set * 32 + entry / 2];
      return (entry % 2 == 0) ? data[23:0] : data[47:24];
    endfunction

    function bit set_known(int chain, int set);
      for (int w = 0; w < SET_WORDS; w++) begin
        if (!known[chain][set * 32 + w]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit all_chains_known(int set);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!set_known(chain, set)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // estimate of one chain from one set; overflow flags a sum outside 31 bits
    function complex_t estimate(int chain, int set, entry_vector_t entries, output bit overflow);
      longint accumulator_i;
      longint accumulator_q;
      longint product_i;
      longint product_q;
      accumulator_i = 0;
      accumulator_q = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        complex_product(coefficient(chain, set, e), entries[e], product_i, product_q);
        accumulator_i += product_i;
        accumulator_q += product_q;
      end
      overflow = !fits_accumulator(accumulator_i) || !fits_accumulator(accumulator_q);
      return round_estimate(accumulator_i, accumulator_q);
    endfunction

    function void estimate_all(int set, entry_vector_t entries, output chain_vector_t estimates, output bit overflow);
      bit chain_overflow;
      overflow = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        estimates[chain] = estimate(chain, set, entries, chain_overflow);
        overflow |= chain_overflow;
      end
    endfunction
  endclass

  // reference unit and window, advanced once per accepted frame
  class reference_model;
    int delay [STREAMS];
    int taps [STREAMS][FILTER_TAPS];
    int frame_count;
    int write_index;
    int history_count [STREAMS];
    int previous_delay [STREAMS];
    complex_t written [STREAMS][HISTORY_DEPTH];
    complex_t delayed [STREAMS][FILTER_TAPS];
    complex_t window [STREAMS][3][WINDOW_TAPS];
    complex_t basis [STREAMS][3];

    function new();
      reset();
    endfunction

    function void reset();
      frame_count = 0;
      write_index = 0;
      for (int t = 0; t < STREAMS; t++) begin
        delay[t] = 0;
        previous_delay[t] = 0;
        history_count[t] = 0;
        taps[t][0] = 1024;
        for (int j = 1; j < FILTER_TAPS; j++) begin
          taps[t][j] = 0;
        end
        for (int j = 0; j < FILTER_TAPS; j++) begin
          delayed[t][j] = '0;
        end
        for (int order = 0; order < 3; order++) begin
          basis[t][order] = '0;
          for (int k = 0; k < WINDOW_TAPS; k++) begin
            window[t][order][k] = '0;
          end
        end
      end
    endfunction

    function void accept_frame(logic [STREAMS*COMPLEX_BITS-1:0] transmit);
      if (frame_count < 511) begin
        frame_count++;
      end
      for (int t = 0; t < STREAMS; t++) begin
        bit valid;
        complex_t sample;
        complex_t y;
        complex_t cubic;
        complex_t fifth;
        int power;

        // delay line
        written[t][write_index] = stream_of(transmit, t);
        valid = frame_count > delay[t];
        sample = valid ? written[t][(write_index - delay[t] + HISTORY_DEPTH) % HISTORY_DEPTH] : '0;

        // valid history count
        if (delay[t] != previous_delay[t]) begin
          history_count[t] = 0;
        end
        if (valid) begin
          history_count[t] = (history_count[t] < 4) ? history_count[t] + 1 : 4;
        end else begin
          history_count[t] = 0;
        end
        previous_delay[t] = delay[t];

        // filter and basis
        for (int j = FILTER_TAPS - 1; j > 0; j--) begin
          delayed[t][j] = delayed[t][j-1];
        end
        delayed[t][0] = sample;
        y = filter_sample(delayed[t], taps[t]);
        power = power12(y);
        cubic = scale_by_power(y, power);
        fifth = scale_by_power(cubic, power);
        if (history_count[t] < 4) begin
          y = '0;
          cubic = '0;
          fifth = '0;
        end
        basis[t][0] = y;
        basis[t][1] = cubic;
        basis[t][2] = (ORDERS > 2) ? fifth : '0;

        // window shift
        for (int order = 0; order < 3; order++) begin
          for (int k = WINDOW_TAPS - 1; k > 0; k--) begin
            window[t][order][k] = window[t][order][k-1];
          end
          window[t][order][0] = basis[t][order];
        end
      end
      write_index = (write_index + 1) % HISTORY_DEPTH;
    endfunction

    function void entries(output entry_vector_t vector);
      for (int t = 0; t < STREAMS; t++) begin
        for (int k = 0; k < 3; k++) begin
          vector[3*t + k] = window[t][0][k];
          vector[24 + 3*t + k] = window[t][1][k];
        end
        if (ORDERS > 2) begin
          for (int k = 0; k < 2; k++) begin
            vector[48 + 2*t + k] = window[t][2][k];
          end
        end
      end
    endfunction

    function bit history_valid(int t);
      return history_count[t] >= 4;
    endfunction
  endclass

  // one accepted frame and the estimates it may commit; a disabled estimate of set s is coded -1 - s
  localparam int MAX_CANDIDATES = 4;

  class frame_record;
    longint strobe;
    entry_vector_t entries;
    int count;
    int candidate_set [MAX_CANDIDATES];
    complex_t candidate [MAX_CANDIDATES][CHAINS];

    function new(longint strobe_cycle, entry_vector_t frame_entries);
      strobe = strobe_cycle;
      entries = frame_entries;
      count = 0;
    endfunction

    function bit has(int set);
      for (int i = 0; i < count; i++) begin
        if (candidate_set[i] == set) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // returns 0 when the set is not fully known or the sum leaves the accumulator
    function bit add(int set, coefficient_memory memory);
      chain_vector_t estimates;
      bit overflow;
      if (has(set) || count == MAX_CANDIDATES) begin
        return 1;
      end
      if (set < 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          candidate[count][chain] = '0;
        end
      end else begin
        if (!memory.all_chains_known(set)) begin
          return 0;
        end
        memory.estimate_all(set, entries, estimates, overflow);
        if (overflow) begin
          return 0;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          candidate[count][chain] = estimates[chain];
        end
      end
      candidate_set[count] = set;
      count++;
      return 1;
    endfunction

    function void remove(int index);
      for (int i = index; i < count - 1; i++) begin
        candidate_set[i] = candidate_set[i+1];
        for (int chain = 0; chain < CHAINS; chain++) begin
          candidate[i][chain] = candidate[i+1][chain];
        end
      end
      count--;
    endfunction

    function int set_of(int index);
      return (candidate_set[index] >= 0) ? candidate_set[index] : -1 - candidate_set[index];
    endfunction
  endclass

endpackage
