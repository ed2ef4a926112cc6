package fragaria_pkg;

  // revision
`ifdef FRAGARIA_FINAL
  localparam int ORDERS = 3;
`else
  localparam int ORDERS = 2;
`endif

  // sizing
  localparam int LANES = 6;
  localparam int OPERANDS = LANES / 2;
  localparam int MAX_OPERANDS = 3;

  // formats
  localparam int SAMPLE_BITS = 12;
  localparam int COMPLEX_BITS = 2 * SAMPLE_BITS;
  localparam int TAP_BITS = 12;
  localparam int TAP_FRACTION = 10;
  localparam int ACC_BITS = 31;
  localparam int STREAMS = 8;
  localparam int FILTER_TAPS = 4;

  // frame timing
`ifdef FRAGARIA_46
  localparam int FRAME_CYCLES = 24;
  localparam int ESTIMATE_DELAY = 62;
`else
  localparam int FRAME_CYCLES = 36;
  localparam int ESTIMATE_DELAY = 72;
`endif

  // window entries per chain: three taps of y and c, two of f
  localparam int ENTRIES = 48 + (ORDERS > 2 ? 16 : 0);
  localparam int SWEEP_CYCLES = (ENTRIES + OPERANDS - 1) / OPERANDS;
  localparam int SET_WORDS = ENTRIES / 2;

  // at 24 cycles a frame a set cannot be read a word at a time, so each
  // chain keeps its even and odd words in two banks and reads them in pairs
  // during the sweep; at 36 one bank is read ahead of the sweep and then
  // once a sweep cycle
  localparam int BANKS = (FRAME_CYCLES < 36) ? 2 : 1;
  localparam int PREFETCH_WORDS = (BANKS > 1) ? 0 : SET_WORDS - SWEEP_CYCLES;

  // a slice keeps the first words of the set in use, as many as the final
  // slice's utilization band leaves room for; the other words take turns in
  // the stream slots, which a sweep frees at a word and a half a cycle while
  // the reads arrive at one a cycle, or at two a cycle in three of four
  localparam int KEPT_WORDS = (OPERANDS == 2) ? 0 : (BANKS > 1) ? 18 : 16;
  localparam int STREAM_SLOTS = (OPERANDS == 2) ? 0 : (BANKS > 1) ? 4 : PREFETCH_WORDS + 2 - (KEPT_WORDS + 1) / 3;

  // with six lanes a sweep cycle leaves the top this many cycles after the
  // reads of its coefficients, and its operands two cycles later still,
  // while a slice selects their coefficients, so that it multiplies them
  // straight from its pin register
  localparam int OPERAND_LAG = (OPERANDS == 2) ? 0 : 2;
  localparam int DATA_DELAY = (OPERANDS == 2) ? 0 : 2;
  localparam int BASIS_CYCLES = (STREAMS * ORDERS) / 2;

endpackage
