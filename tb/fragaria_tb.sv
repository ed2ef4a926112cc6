`timescale 1ns/1ps

module fragaria_tb;

  import fragaria_pkg::*;
  import fragaria_model::*;

  localparam int BUS_BITS = STREAMS * COMPLEX_BITS;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int RX_LATENCY = 4;
  localparam int RX_CUT_CYCLE = 5;
  localparam int REFERENCE_WRITE_CYCLES = 3;

  // ENABLE is sampled this many cycles after a frame's TX strobe, and a write of it
  // shows from this many cycles after its handshake
  localparam int ENABLE_SAMPLE_CYCLE = 68;
  localparam int ENABLE_WRITE_CYCLES = 2;
  localparam int COMMIT_WINDOW = ESTIMATE_DELAY + RX_LATENCY;
  localparam int SLOTS = 16;
  localparam int KEPT_FRAMES = 8;
  localparam int STATUS_HISTORY = 256;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] IDENT_VALUE = {16'h5343, 8'(LANES), 8'(ORDERS)};

  // coefficient port and set switch: a word's first turn and its SRAM write, the staging
  // start after the TX strobe, and the request, STATUS sample and drop clear after their handshakes
  localparam int TURN_DELAY = 2;
  localparam int WRITE_DELAY = 2;
  localparam int STAGING_START = 9;
  localparam int REQUEST_DELAY = 1;
  localparam int STATUS_DELAY = 1;
  localparam int CLEAR_DELAY = 1;

  // SRAM reads of a frame, from its TX strobe: the words read ahead, then the sweep
  localparam int AHEAD_READ_FIRST = 14;
  localparam int AHEAD_READ_LAST = (ORDERS > 2) ? 23 : 21;
  localparam int SWEEP_READ_FIRST = (ORDERS > 2) ? 26 : 22;
  localparam int SWEEP_READ_LAST = (ORDERS > 2) ? 47 : 37;

  // reset timing at the ports, in cycles from the first cycle in which core_rst_n is low
  // (fall) or high again (rise), as the interface description gives it
  localparam int READY_FALL = 2;
  localparam int READY_RISE = 4;
  localparam int FIRST_RESET_GRACE = 2;
  localparam int HANDSHAKE_FALL = 4;
  localparam int HANDSHAKE_RISE = 6;
  localparam int RX_DROP_FIRST = 1;
  localparam int RX_DROP_RISE = 4;

  // the bench starts frames a while after a reset
  localparam int TX_SETTLE = 32;

  // stimulus modes at the edges of the RX output range
  localparam int TX_EDGES = 5;
  localparam int RX_EDGES = 5;

  // classes of RX output parts: a difference of -2048, -2049, -2050 or below, 2048 or above, and an
  // RX in of -2048 with the estimate cleared
  localparam int EDGE_CLASSES = 5;
  localparam int EDGE_AT_MINIMUM = 0;
  localparam int EDGE_BELOW = 1;
  localparam int EDGE_FAR_BELOW = 2;
  localparam int EDGE_ABOVE = 3;
  localparam int EDGE_DISABLED = 4;

  // register kinds
  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_CONTROL = 1;
  localparam int KIND_SET_SELECT = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_IDENT = 4;
  localparam int KIND_DELAY = 5;
  localparam int KIND_REF_STATUS = 6;
  localparam int KIND_TAP = 7;

  // three-valued expectation of a status bit
  localparam int EXPECT_ZERO = 0;
  localparam int EXPECT_ONE = 1;
  localparam int EXPECT_EITHER = 2;

  // ports
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic [BUS_BITS-1:0] tx_ref_data;
  logic tx_ref_strobe;
  logic [BUS_BITS-1:0] rx_in_data;
  logic rx_in_strobe;
  logic [BUS_BITS-1:0] rx_out_data;
  logic rx_out_strobe;
  logic [63:0] coef_data;
  logic coef_valid;
  logic coef_ready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  fragaria_sic dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .tx_ref_data   (tx_ref_data),
    .tx_ref_strobe (tx_ref_strobe),
    .rx_in_data    (rx_in_data),
    .rx_in_strobe  (rx_in_strobe),
    .rx_out_data   (rx_out_data),
    .rx_out_strobe (rx_out_strobe),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  real period_ns;
  int set_word_total;
  int chain_total;
  longint cycle;
  int error_count;
  longint watchdog_cycles;
  string test_name;
  int seed;
  bit verbose;
  int error_limit;
  bit run_finished;

  // figures
  int latency_max;
  bit measure_samples;
  int chain_samples [CHAINS];
  longint chain_first [CHAINS];
  longint chain_last [CHAINS];
  longint core_ready_delay_max;

  // reset stimulus: low for cycles in [start, end)
  longint core_reset_start;
  longint core_reset_end;
  longint axi_reset_start;
  longint axi_reset_end;

  // reset history
  bit core_in_reset;
  longint core_fall;
  longint core_rise;
  bit axi_in_reset;
  bit core_ready_seen;

  // transmit stimulus
  bit tx_running;
  longint tx_next;
  int tx_period;
  int tx_gaps [$];
  int tx_mode;

  // receive stimulus
  bit rx_running;
  longint rx_next;
  int rx_period;
  int rx_mode;

  // output parts counted by edge class, from samples whose estimate is certain
  int edge_count [CHAINS][2][EDGE_CLASSES];
  int edge_samples_sent;
  int edge_frames_sent;

  // receive output as last sampled
  logic [BUS_BITS-1:0] previous_rx_out;

  // receive expectations, indexed by output cycle
  bit slot_valid [SLOTS];
  longint slot_input_cycle [SLOTS];
  logic [BUS_BITS-1:0] slot_data [SLOTS];

  // coefficient port stimulus
  logic [63:0] coef_words [$];
  int coef_gaps [$];
  bit coef_presenting;
  logic [63:0] coef_current;
  int coef_gap_left;
  longint coef_start_cycle;
  int coef_accepted;

  // a register transfer held until the coefficient word with this count has been taken;
  // -1 when no transfer waits
  int present_after_word;
  int gate_word;
  longint gate_word_cycle;

  // the queued coefficient words are offered this many cycles after the next register
  // transfer first presents its address; -1 when they are not held for a transfer
  int coef_release_offset;

  // register interface stimulus
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    int response_delay;
    longint start_cycle;
  } axi_request_t;

  axi_request_t axi_requests [$];
  bit axi_active;
  axi_request_t axi_current;
  int address_wait;
  int data_wait;
  int response_count;
  bit address_done;
  bit data_done;
  bit write_landed;
  longint first_handshake_cycle;
  bit response_seen;
  longint response_seen_cycle;
  longint present_after;
  bit previous_b_pending;
  logic [1:0] previous_bresp;
  bit previous_r_pending;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  int axi_issued;
  int axi_finished;
  logic [1:0] result_response [int];
  logic [31:0] result_data [int];

  // reference unit register writes, each with the first TX strobe cycle that it applies to
  axi_request_t reference_writes [$];
  longint reference_write_cycles [$];

  // model state
  reference_model reference;
  coefficient_memory memory;
  frame_record frames [$];
  bit enable;
  int set_select;
  bit accepted_since_reset;
  longint last_accepted_strobe;
  int frames_accepted;
  int frames_ignored;

  // coefficient port: words waiting for their turn, and those whose turn has come but that
  // are not yet done
  typedef struct {
    longint taken;
    int chain;
    int address;
    logic [47:0] data;
  } port_word_t;

  port_word_t port_words [$];
  longint turned_taken [$];
  longint turned_done [$];

  // set switch and the sticky drop bit, as the registers hold them in the present cycle
  int set_in_use;
  bit switch_pending;
  int switch_target;
  longint noted_until;
  bit write_dropped;

  // switch requests and drop clears, by the cycle in which they act
  longint request_cycles [$];
  int request_sets [$];
  longint clear_cycles [$];

  // STATUS fields in each recent cycle
  typedef struct packed {
    longint cycle;
    logic [2:0] set_in_use;
    bit switch_pending;
    bit writes_pending;
    bit write_dropped;
  } status_state_t;

  status_state_t status_history [STATUS_HISTORY];

  // sticky bit of the reference unit: last set and last clear window
  bit overrun_seen;
  longint overrun_cycle;
  longint overrun_clear_first;
  longint overrun_clear_last;

  // register write cut by an interface reset, resolved by the next read of it
  bit unsure_valid;
  logic [11:0] unsure_address;
  logic [31:0] unsure_old;
  logic [31:0] unsure_new;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // random helpers

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [BUS_BITS-1:0] random_bus();
    logic [BUS_BITS-1:0] bus;
    for (int i = 0; i < BUS_BITS / 32; i++) begin
      bus[i*32 +: 32] = $urandom;
    end
    return bus;
  endfunction

  function automatic int random_part(int mode);
    case (mode)
      0: return random_range(-1024, 1023);
      1: return random_range(-2048, 2047);
      3: return random_range(1536, 2047) * (($urandom % 2 == 0) ? 1 : -1);
      4: return random_range(-64, 63);
      default: return ($urandom % 2 == 0) ? -2048 : 2047;
    endcase
  endfunction

  // the negating set turns TX part x into the estimate -x, and -2048 into 2047
  function automatic int edge_transmit_part(int index);
    case (index % 7)
      0: return -2047;
      1: return -1;
      2: return 1;
      3: return -2;
      4: return 0;
      5: return 2047;
      default: return -2048;
    endcase
  endfunction

  function automatic logic [BUS_BITS-1:0] random_samples(int mode);
    logic [BUS_BITS-1:0] bus;
    int scale;
    scale = random_range(4, 11);
    for (int t = 0; t < STREAMS; t++) begin
      if (mode == TX_EDGES) begin
        bus[t*COMPLEX_BITS +: COMPLEX_BITS] = pack(edge_transmit_part(edge_frames_sent + t), edge_transmit_part(edge_frames_sent + t + 1));
      end else if (mode == 0) begin
        bus[t*COMPLEX_BITS +: COMPLEX_BITS] = pack(random_range(-(1 << scale), (1 << scale) - 1), random_range(-(1 << scale), (1 << scale) - 1));
      end else begin
        bus[t*COMPLEX_BITS +: COMPLEX_BITS] = pack(random_part(mode), random_part(mode));
      end
    end
    if (mode == TX_EDGES) begin
      edge_frames_sent++;
    end
    return bus;
  endfunction

  // RX in for one part that puts the difference from the estimate in an edge class, or at
  // random where the estimate rules the class out
  function automatic int edge_receive_part(int class_index, int estimate);
    case (class_index)
      EDGE_AT_MINIMUM: begin
        if (estimate >= 0) begin
          return estimate - 2048;
        end
      end
      EDGE_BELOW: begin
        if (estimate >= 1) begin
          return estimate - 2049;
        end
      end
      EDGE_FAR_BELOW: begin
        if (estimate >= 2) begin
          return -2048;
        end
      end
      EDGE_ABOVE: begin
        if (estimate <= -1) begin
          return 2047;
        end
      end
      default: begin
      end
    endcase
    return random_range(-2048, 2047);
  endfunction

  // RX samples aimed at the estimate that the model gives them; the class turns with each
  // sample and differs between parts
  function automatic logic [BUS_BITS-1:0] edge_samples();
    frame_record frame;
    complex_t estimate;
    logic [BUS_BITS-1:0] bus;
    frame = null;
    foreach (frames[i]) begin
      if (frames[i].strobe <= cycle - ESTIMATE_DELAY) begin
        frame = frames[i];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      estimate = (frame != null && frame.count > 0) ? frame.candidate[0][chain] : '0;
      bus[chain*COMPLEX_BITS +: COMPLEX_BITS] = pack(edge_receive_part((edge_samples_sent + 2 * chain) % EDGE_CLASSES, real_part(estimate)),
                                                     edge_receive_part((edge_samples_sent + 2 * chain + 1) % EDGE_CLASSES, imag_part(estimate)));
    end
    edge_samples_sent++;
    return bus;
  endfunction

  function automatic complex_t random_coefficient(int magnitude_bits);
    int limit;
    if (magnitude_bits >= 11) begin
      return pack(random_part(($urandom % 3 == 0) ? 2 : 1), random_part(($urandom % 3 == 0) ? 2 : 1));
    end
    limit = 1 << magnitude_bits;
    return pack(random_range(-limit, limit - 1), random_range(-limit, limit - 1));
  endfunction

  function automatic logic [63:0] coefficient_word(int chain, int set, int word, complex_t second, complex_t first);
    logic [1:0] slice;
    logic side;
    logic [7:0] address;
    slice = 2'(chain >> 1);
    side = chain[0];
    address = {3'(set), 5'(word)};
    return {5'b0, slice, side, address, second, first};
  endfunction

  // register map

  function automatic int register_kind(logic [11:0] address);
    if (address == 12'h000) begin
      return KIND_CONTROL;
    end
    if (address == 12'h004) begin
      return KIND_SET_SELECT;
    end
    if (address == 12'h008) begin
      return KIND_STATUS;
    end
    if (address == 12'h00C) begin
      return KIND_IDENT;
    end
    if (address >= 12'h100 && address <= 12'h11C && address[1:0] == 2'b00) begin
      return KIND_DELAY;
    end
    if (address == 12'h120) begin
      return KIND_REF_STATUS;
    end
    if (address >= 12'h200 && address <= 12'h27C && address[1:0] == 2'b00) begin
      return KIND_TAP;
    end
    return KIND_UNMAPPED;
  endfunction

  function automatic bit write_accepted(logic [11:0] address, logic [3:0] strobe);
    int kind;
    kind = register_kind(address);
    return kind != KIND_UNMAPPED && kind != KIND_IDENT && strobe == 4'hF;
  endfunction

  function automatic logic [31:0] tap_register(int stream, int tap);
    logic [11:0] value;
    value = 12'(reference.taps[stream][tap]);
    return {20'b0, value};
  endfunction

  // run end

  function automatic void finish_run();
    if (run_finished) begin
      return;
    end
    run_finished = 1;
    if (latency_max > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (core_ready_delay_max >= 0) begin
      $display("core ready at most %0d cycles after core_rst_n rose", core_ready_delay_max);
    end
    $display("%0d frames accepted, %0d ignored, %0d coefficient words, %0d register transfers", frames_accepted, frames_ignored, coef_accepted, axi_finished);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endfunction

  function automatic void report_error(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  function automatic void print_sample_figure();
    longint slowest;
    longint span;
    slowest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_samples[chain] < 2) begin
        report_error($sformatf("chain %0d has %0d cancelled samples, too few to measure", chain, chain_samples[chain]));
        return;
      end
      span = (chain_last[chain] - chain_first[chain] + (chain_samples[chain] - 1) / 2) / (chain_samples[chain] - 1);
      if (span > slowest) begin
        slowest = span;
      end
    end
    $display("FIGURE sample_cycles %0d", slowest);
  endfunction

  // reset windows

  function automatic bit core_reset_at(longint when);
    if (when < core_fall) begin
      return 0;
    end
    return core_in_reset || when < core_rise;
  endfunction

  function automatic bit core_reset_window(longint when);
    if (when < core_fall) begin
      return 0;
    end
    return core_in_reset || when < core_rise + READY_RISE;
  endfunction

  // from this many cycles after the fall to this many after the rise; the first
  // reset starts from unknown register contents, so its entry is judged later
  function automatic bit core_reset_span(longint when, int after_fall, int after_rise);
    if (when < core_fall + after_fall + (core_rise == NEVER ? FIRST_RESET_GRACE : 0)) begin
      return 0;
    end
    return core_in_reset || when < core_rise + after_rise;
  endfunction

  // model: core reset

  function automatic void model_core_reset();
    reference.reset();
    frames.delete();
    enable = 0;
    set_select = 0;
    accepted_since_reset = 0;

    // a word still waiting may have its turn in the reset's first cycles or be lost
    foreach (port_words[i]) begin
      memory.forget(port_words[i].chain, port_words[i].address);
    end
    port_words.delete();
    turned_taken.delete();
    turned_done.delete();
    set_in_use = 0;
    switch_pending = 0;
    switch_target = 0;
    noted_until = -1;
    write_dropped = 0;
    request_cycles.delete();
    request_sets.delete();
    clear_cycles.delete();
    reference_writes.delete();
    reference_write_cycles.delete();
    overrun_seen = 0;
    overrun_clear_first = -1;
    overrun_clear_last = -1;
    unsure_valid = 0;
  endfunction

  // model: frames

  function automatic void add_frame_option(frame_record frame, int set, bit enabled);
    if (!frame.add(enabled ? set : -1 - set, memory)) begin
      report_error($sformatf("bench: frame at cycle %0d would read set %0d, whose coefficients are not all known", frame.strobe, set));
    end
  endfunction

  function automatic void keep_enable(frame_record frame, bit enabled);
    for (int i = frame.count - 1; i >= 0; i--) begin
      if ((frame.candidate_set[i] >= 0) != enabled) begin
        frame.remove(i);
      end
    end
  endfunction

  function automatic void add_enable_option(frame_record frame, bit enabled);
    int sets [MAX_CANDIDATES];
    int count;
    count = frame.count;
    for (int i = 0; i < count; i++) begin
      sets[i] = frame.set_of(i);
    end
    for (int i = 0; i < count; i++) begin
      add_frame_option(frame, sets[i], enabled);
    end
  endfunction

  function automatic void scoreboard_tx(logic [BUS_BITS-1:0] data);
    frame_record frame;
    entry_vector_t vector;
    if (accepted_since_reset && cycle - last_accepted_strobe < FRAME_CYCLES) begin
      frames_ignored++;
      overrun_seen = 1;
      overrun_cycle = cycle;
      return;
    end
    accepted_since_reset = 1;
    last_accepted_strobe = cycle;
    frames_accepted++;
    reference.accept_frame(data);
    reference.entries(vector);
    frame = new(cycle, vector);
    frames.push_back(frame);
    if (frames.size() > KEPT_FRAMES) begin
      void'(frames.pop_front());
    end
  endfunction

  // which kept frame and which fully known set, if any, the observed output belongs to
  function automatic void explain_mismatch(logic [BUS_BITS-1:0] received, logic [BUS_BITS-1:0] observed);
    chain_vector_t estimates;
    bit overflow;
    bit match;
    foreach (frames[i]) begin
      for (int set = 0; set < SET_COUNT; set++) begin
        if (memory.all_chains_known(set)) begin
          memory.estimate_all(set, frames[i].entries, estimates, overflow);
          match = 1;
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (stream_of(observed, chain) !== cancel(stream_of(received, chain), estimates[chain])) begin
              match = 0;
            end
          end
          if (match) begin
            $display("note: the output matches the frame at cycle %0d with set %0d", frames[i].strobe, set);
          end
        end
      end
    end
  endfunction

  function automatic void count_edges(logic [BUS_BITS-1:0] received, chain_vector_t estimates, bit enabled);
    int sample;
    int difference;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int part = 0; part < 2; part++) begin
        sample = (part == 0) ? real_part(stream_of(received, chain)) : imag_part(stream_of(received, chain));
        difference = sample - ((part == 0) ? real_part(estimates[chain]) : imag_part(estimates[chain]));
        if (difference == -2048) begin
          edge_count[chain][part][EDGE_AT_MINIMUM]++;
        end
        if (difference == -2049) begin
          edge_count[chain][part][EDGE_BELOW]++;
        end
        if (difference < -2049) begin
          edge_count[chain][part][EDGE_FAR_BELOW]++;
        end
        if (difference > 2047) begin
          edge_count[chain][part][EDGE_ABOVE]++;
        end
        if (!enabled && sample == -2048) begin
          edge_count[chain][part][EDGE_DISABLED]++;
        end
      end
    end
  endfunction

  // model: receive output of one sample
  function automatic void check_rx_sample(longint input_cycle, logic [BUS_BITS-1:0] received, logic [BUS_BITS-1:0] observed);
    frame_record frame;
    bit match [MAX_CANDIDATES];
    bit any_match;
    bit enabled_match;
    complex_t expected;
    chain_vector_t estimates;

    // -2048 has no negation, so RX out never carries it
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (real_part(stream_of(observed, chain)) == -2048) begin
        report_error($sformatf("rx chain %0d I leaves as -2048 (rx in %h), outside the symmetric range -2047..2047", chain, stream_of(received, chain)));
      end
      if (imag_part(stream_of(observed, chain)) == -2048) begin
        report_error($sformatf("rx chain %0d Q leaves as -2048 (rx in %h), outside the symmetric range -2047..2047", chain, stream_of(received, chain)));
      end
    end

    frame = null;
    foreach (frames[i]) begin
      if (frames[i].strobe <= input_cycle - ESTIMATE_DELAY) begin
        frame = frames[i];
      end
    end

    // no frame since reset: the estimate register is clear
    if (frame == null) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = cancel(stream_of(received, chain), '0);
        estimates[chain] = '0;
        if (stream_of(observed, chain) !== expected) begin
          report_error($sformatf("rx chain %0d, sample in at cycle %0d with no frame: got %h, expected %h", chain, input_cycle, stream_of(observed, chain), expected));
        end
      end
      count_edges(received, estimates, 0);
      return;
    end

    any_match = 0;
    enabled_match = 0;
    for (int i = 0; i < frame.count; i++) begin
      match[i] = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (stream_of(observed, chain) !== cancel(stream_of(received, chain), frame.candidate[i][chain])) begin
          match[i] = 0;
        end
      end
      if (match[i]) begin
        any_match = 1;
        if (frame.candidate_set[i] >= 0) begin
          enabled_match = 1;
        end
      end
    end

    if (!any_match) begin
      explain_mismatch(received, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = cancel(stream_of(received, chain), frame.candidate[0][chain]);
        if (stream_of(observed, chain) !== expected) begin
          report_error($sformatf("rx chain %0d, sample in at cycle %0d, frame at cycle %0d: got %h, expected %h (rx %h, estimate %h, %0d options)", chain, input_cycle, frame.strobe, stream_of(observed, chain), expected, stream_of(received, chain), frame.candidate[0][chain], frame.count));
        end
      end
      return;
    end

    for (int i = frame.count - 1; i >= 0; i--) begin
      if (!match[i]) begin
        frame.remove(i);
      end
    end
    if (frame.count == 1) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        estimates[chain] = frame.candidate[0][chain];
      end
      count_edges(received, estimates, frame.candidate_set[0] >= 0);
    end

    if (measure_samples && enabled_match) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_samples[chain] == 0) begin
          chain_first[chain] = cycle;
        end
        chain_samples[chain]++;
        chain_last[chain] = cycle;
      end
    end
  endfunction

  // model: coefficient word accepted at the port; one taken as a core reset begins is lost
  function automatic void scoreboard_coef(logic [63:0] word);
    port_word_t taken;
    taken.taken = cycle;
    taken.chain = int'(word[58:57]) * 2 + int'(word[56]);
    taken.address = int'(word[55:48]);
    taken.data = word[47:0];
    if (core_reset_window(cycle)) begin
      memory.forget(taken.chain, taken.address);
    end else begin
      port_words.push_back(taken);
    end
  endfunction

  // model: a register write has passed both handshakes
  function automatic void scoreboard_write_landed(axi_request_t request, longint landed);
    case (register_kind(request.address))
      KIND_CONTROL: begin
        if (request.data[0] != enable) begin
          enable = request.data[0];
          foreach (frames[i]) begin
            if (frames[i].strobe >= landed + ENABLE_WRITE_CYCLES - ENABLE_SAMPLE_CYCLE) begin
              add_enable_option(frames[i], enable);
              keep_enable(frames[i], enable);
            end
          end
        end
      end
      KIND_SET_SELECT: begin
        request_cycles.push_back(landed + REQUEST_DELAY);
        request_sets.push_back(int'(request.data[2:0]));
      end
      KIND_STATUS: begin
        if (request.data[8]) begin
          clear_cycles.push_back(landed + CLEAR_DELAY);
        end
      end
      KIND_REF_STATUS: begin
        if (request.data[0]) begin
          overrun_clear_first = landed;
          overrun_clear_last = NEVER;
        end
      end
      KIND_DELAY, KIND_TAP: begin
        reference_writes.push_back(request);
        reference_write_cycles.push_back(landed + REFERENCE_WRITE_CYCLES);
      end
      default: begin
      end
    endcase
  endfunction

  // model: delay and tap writes that apply to a TX strobe in this cycle
  function automatic void apply_reference_writes();
    while (reference_writes.size() > 0 && reference_write_cycles[0] <= cycle) begin
      apply_write(reference_writes.pop_front());
      void'(reference_write_cycles.pop_front());
    end
  endfunction

  // model: a register write answered OKAY
  function automatic void apply_write(axi_request_t request);
    int index;
    case (register_kind(request.address))
      KIND_SET_SELECT: begin
        set_select = int'(request.data[2:0]);
      end
      KIND_REF_STATUS: begin
        if (request.data[0]) begin
          overrun_clear_last = cycle;
        end
      end
      KIND_DELAY: begin
        index = int'(request.address[4:2]);
        reference.delay[index] = int'(request.data[7:0]);
      end
      KIND_TAP: begin
        index = int'(request.address[6:4]);
        reference.taps[index][request.address[3:2]] = int'($signed(request.data[11:0]));
      end
      default: begin
      end
    endcase
  endfunction

  // status bit expectation from the last set and the last clear
  function automatic int sticky_expectation(bit seen, longint set_first, longint set_last, longint clear_first, longint clear_last, longint read_first);
    if (!seen) begin
      return EXPECT_ZERO;
    end
    if (clear_first >= 0 && set_last < clear_first) begin
      return EXPECT_ZERO;
    end
    if ((clear_first < 0 || set_first > clear_last) && set_last < read_first) begin
      return EXPECT_ONE;
    end
    return EXPECT_EITHER;
  endfunction

  function automatic void check_sticky(string name, bit observed, int expectation);
    if (expectation == EXPECT_ZERO && observed) begin
      report_error($sformatf("%s reads 1, expected 0", name));
    end
    if (expectation == EXPECT_ONE && !observed) begin
      report_error($sformatf("%s reads 0, expected 1", name));
    end
  endfunction

  // STATUS shows the cycle after its read's handshake
  function automatic void check_status(logic [31:0] data, longint read_first);
    status_state_t expected;
    longint sampled;
    sampled = read_first + STATUS_DELAY;
    expected = status_history[sampled % STATUS_HISTORY];
    if ((data & ~STATUS_FIELDS) != 0) begin
      report_error($sformatf("STATUS reserved bits set: %h", data));
    end
    if (data[15:12] !== METAL_REVISION) begin
      report_error($sformatf("STATUS METAL_REVISION reads %0d, expected %0d", data[15:12], METAL_REVISION));
    end
    if (expected.cycle != sampled) begin
      report_error($sformatf("bench: no STATUS state kept for cycle %0d", sampled));
      return;
    end
    if (data[2:0] !== expected.set_in_use || data[4] !== expected.switch_pending) begin
      report_error($sformatf("STATUS SET_IN_USE %0d, SWITCH_PENDING %0d in cycle %0d, expected %0d, %0d", data[2:0], data[4], sampled, expected.set_in_use, expected.switch_pending));
    end
    if (data[5] !== expected.writes_pending) begin
      report_error($sformatf("STATUS WRITES_PENDING %0d in cycle %0d, expected %0d", data[5], sampled, expected.writes_pending));
    end
    if (data[8] !== expected.write_dropped) begin
      report_error($sformatf("STATUS WRITE_DROPPED %0d in cycle %0d, expected %0d", data[8], sampled, expected.write_dropped));
    end
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] data, longint read_first);
    logic [31:0] expected;
    int kind;
    int index;
    kind = register_kind(address);
    if (unsure_valid && address == unsure_address) begin
      if (data !== unsure_old && data !== unsure_new) begin
        report_error($sformatf("read %h after a cut write: got %h, expected %h or %h", address, data, unsure_old, unsure_new));
      end
      apply_write('{write: 1, address: address, data: data, strobe: 4'hF, address_delay: 0, data_delay: 0, response_delay: 0, start_cycle: 0});
      unsure_valid = 0;
      return;
    end
    case (kind)
      KIND_CONTROL: begin
        expected = 32'(enable);
      end
      KIND_SET_SELECT: begin
        expected = 32'(set_select);
      end
      KIND_STATUS: begin
        check_status(data, read_first);
        return;
      end
      KIND_IDENT: begin
        expected = IDENT_VALUE;
      end
      KIND_DELAY: begin
        index = int'(address[4:2]);
        expected = 32'(reference.delay[index]);
      end
      KIND_REF_STATUS: begin
        if ((data & ~32'h1) != 0) begin
          report_error($sformatf("REF_STATUS reserved bits set: %h", data));
        end
        check_sticky("REF_STATUS TX_OVERRUN", data[0], sticky_expectation(overrun_seen, overrun_cycle, overrun_cycle, overrun_clear_first, overrun_clear_last, read_first));
        return;
      end
      KIND_TAP: begin
        index = int'(address[6:4]);
        expected = tap_register(index, int'(address[3:2]));
      end
      default: begin
        expected = '0;
      end
    endcase
    if (data !== expected) begin
      report_error($sformatf("read %h: got %h, expected %h", address, data, expected));
    end
  endfunction

  // a transfer is answered; judge its response against the map and the resets
  function automatic void scoreboard_response(axi_request_t request, logic [1:0] response, logic [31:0] data);
    bit overlapped;
    bit error_expected;
    overlapped = core_reset_at(first_handshake_cycle) || (core_fall >= first_handshake_cycle && core_fall <= cycle);
    if (overlapped) begin
      if (response === SLVERR) begin
        if (!request.write && data !== '0) begin
          report_error($sformatf("SLVERR read of %h carries data %h", request.address, data));
        end
      end else if (!(response === OKAY && response_seen_cycle < core_fall + HANDSHAKE_FALL)) begin
        report_error($sformatf("%s of %h in flight at the core reset of cycle %0d answered %b, expected SLVERR", request.write ? "write" : "read", request.address, core_fall, response));
      end
      return;
    end
    if (request.write) begin
      error_expected = !write_accepted(request.address, request.strobe);
    end else begin
      error_expected = register_kind(request.address) == KIND_UNMAPPED;
    end
    if (error_expected) begin
      if (response !== SLVERR) begin
        report_error($sformatf("%s of %h (strobe %h) answered %b, expected SLVERR", request.write ? "write" : "read", request.address, request.strobe, response));
      end
      if (!request.write && data !== '0) begin
        report_error($sformatf("SLVERR read of %h carries data %h", request.address, data));
      end
      return;
    end
    if (response !== OKAY) begin
      report_error($sformatf("%s of %h answered %b, expected OKAY", request.write ? "write" : "read", request.address, response));
      return;
    end
    if (request.write) begin
      apply_write(request);
    end else begin
      check_read(request.address, data, first_handshake_cycle);
    end
  endfunction

  // model: the coefficient port and the set switch in this cycle

  function automatic bit sram_read_at(longint when);
    longint offset;
    foreach (frames[i]) begin
      offset = when - frames[i].strobe;
      if ((offset >= AHEAD_READ_FIRST && offset <= AHEAD_READ_LAST) || (offset >= SWEEP_READ_FIRST && offset <= SWEEP_READ_LAST)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit noted_word_pending();
    if (port_words.size() > 0 && port_words[0].taken <= noted_until) begin
      return 1;
    end
    foreach (turned_taken[i]) begin
      if (turned_taken[i] <= noted_until && turned_done[i] > cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void step_coefficient_port();
    port_word_t word;
    int set;
    bit dropped;
    bit switch_now;
    int next_set_in_use;
    bit next_switch_pending;
    status_state_t state;

    // the oldest waiting word has its turn: dropped at once, or written in a free SRAM cycle
    dropped = 0;
    if (port_words.size() > 0 && port_words[0].taken + TURN_DELAY <= cycle) begin
      word = port_words[0];
      set = word.address >> 5;
      if (set == set_in_use || (switch_pending && word.taken > noted_until && set == switch_target)) begin
        dropped = 1;
        turned_taken.push_back(word.taken);
        turned_done.push_back(cycle + 1);
        void'(port_words.pop_front());
      end else if (!sram_read_at(cycle + WRITE_DELAY)) begin
        memory.write(word.chain, word.address, word.data);
        turned_taken.push_back(word.taken);
        turned_done.push_back(cycle + WRITE_DELAY);
        void'(port_words.pop_front());
      end
    end

    // staging start: a pending switch is taken once no noted word is pending
    next_set_in_use = set_in_use;
    next_switch_pending = switch_pending;
    foreach (frames[i]) begin
      if (frames[i].strobe + STAGING_START == cycle) begin
        switch_now = switch_pending && !noted_word_pending();
        if (switch_now) begin
          next_set_in_use = switch_target;
          next_switch_pending = 0;
        end
        if (verbose) begin
          $display("cycle %0d: staging start of the frame at cycle %0d, set %0d, enable %0d", cycle, frames[i].strobe, next_set_in_use, enable);
        end
        add_frame_option(frames[i], next_set_in_use, enable);
      end
    end

    // STATUS fields as the registers hold them in this cycle
    state.cycle = cycle;
    state.set_in_use = 3'(set_in_use);
    state.switch_pending = switch_pending;
    state.writes_pending = port_words.size() > 0 && port_words[0].taken < cycle;
    foreach (turned_done[i]) begin
      if (turned_done[i] > cycle) begin
        state.writes_pending = 1;
      end
    end
    state.write_dropped = write_dropped;
    status_history[cycle % STATUS_HISTORY] = state;
    while (turned_done.size() > 0 && turned_done[0] <= cycle) begin
      void'(turned_taken.pop_front());
      void'(turned_done.pop_front());
    end

    // registers for the next cycle; a request in this cycle stays pending even if a switch was just taken
    set_in_use = next_set_in_use;
    switch_pending = next_switch_pending;
    if (request_cycles.size() > 0 && request_cycles[0] <= cycle) begin
      switch_pending = 1;
      switch_target = request_sets.pop_front();
      noted_until = cycle - REQUEST_DELAY;
      void'(request_cycles.pop_front());
    end
    if (dropped) begin
      write_dropped = 1;
    end else if (clear_cycles.size() > 0 && clear_cycles[0] == cycle) begin
      write_dropped = 0;
    end
    while (clear_cycles.size() > 0 && clear_cycles[0] <= cycle) begin
      void'(clear_cycles.pop_front());
    end
  endfunction

  // stimulus: resets for this cycle

  task automatic drive_resets();
    logic core_value;
    logic axi_value;
    core_value = !(cycle >= core_reset_start && cycle < core_reset_end);
    if (!core_value && !core_in_reset) begin
      core_in_reset = 1;
      core_fall = cycle;
      core_ready_seen = 0;
      model_core_reset();
    end
    if (core_value && core_in_reset) begin
      core_in_reset = 0;
      core_rise = cycle;
    end
    core_rst_n = core_value;
    if (!axi_clk) begin
      axi_value = !(cycle >= axi_reset_start && cycle < axi_reset_end);
      axi_in_reset = !axi_value;
      axi_rst_n = axi_value;
    end
  endtask

  // checks of this cycle's core-clock outputs

  task automatic check_core_outputs();
    int slot;
    bit expected_strobe;
    logic [BUS_BITS-1:0] received;
    slot = int'(cycle % SLOTS);

    // receive data changes only with a strobe, also inside a later reset; a core reset may
    // cut a sample in the last stage, whose data then leaves without its strobe. Before the
    // first reset has ended the strobe stages may still hold their power-up values.
    if (core_rise != NEVER && rx_out_strobe === 1'b0 && rx_out_data !== previous_rx_out
        && cycle != core_fall + RX_CUT_CYCLE) begin
      report_error("rx_out_data changed without rx_out_strobe");
    end
    previous_rx_out = rx_out_data;

    // receive output, exactly four cycles after its input, except for the samples that a core
    // reset drops; a sample that leaves after the reset began was cancelled with an estimate that
    // the model no longer holds, so only its strobe is checked
    expected_strobe = slot_valid[slot] && !core_reset_span(cycle - RX_LATENCY, RX_DROP_FIRST, RX_DROP_RISE);
    if (cycle >= core_fall + RX_CUT_CYCLE || core_fall > 0) begin
      if (rx_out_strobe !== 1'b0 && rx_out_strobe !== 1'b1) begin
        report_error("rx_out_strobe unknown");
      end else if (rx_out_strobe && !expected_strobe) begin
        report_error(slot_valid[slot] ? $sformatf("rx_out_strobe for the sample in at cycle %0d, which the core reset drops", slot_input_cycle[slot])
                                      : "rx_out_strobe without an rx_in_strobe four cycles before");
      end else if (!rx_out_strobe && expected_strobe) begin
        report_error($sformatf("no rx_out_strobe for the sample in at cycle %0d", slot_input_cycle[slot]));
      end else if (rx_out_strobe && !(cycle >= core_fall && slot_input_cycle[slot] <= core_fall)) begin
        received = slot_data[slot];
        check_rx_sample(slot_input_cycle[slot], received, rx_out_data);
        if (int'(cycle - slot_input_cycle[slot]) > latency_max) begin
          latency_max = int'(cycle - slot_input_cycle[slot]);
        end
      end
    end
    slot_valid[slot] = 0;

    // coefficient port ready
    if (!core_in_reset && core_rise > 0) begin
      if (coef_ready !== 1'b0 && coef_ready !== 1'b1) begin
        report_error("coef_ready unknown");
      end
    end
    if (core_reset_span(cycle, READY_FALL, READY_RISE) && coef_ready !== 1'b0) begin
      report_error($sformatf("coef_ready high %0d cycles after core_rst_n fell, %0d after it rose", cycle - core_fall, cycle - core_rise));
    end
    if (!core_in_reset && cycle == core_rise + READY_RISE && coef_ready !== 1'b1) begin
      report_error($sformatf("coef_ready low %0d cycles after core_rst_n rose", READY_RISE));
    end
    if (!core_in_reset && !core_ready_seen && coef_ready === 1'b1) begin
      core_ready_seen = 1;
      if (cycle - core_rise > core_ready_delay_max) begin
        core_ready_delay_max = cycle - core_rise;
      end
    end
  endtask

  // stimulus and checks of the register interface, at an axi_clk edge

  function automatic void finish_transfer(logic [1:0] response, logic [31:0] data, bit aborted);
    if (verbose) begin
      $display("cycle %0d: %s %h data %h strobe %h answered %b %h%s", cycle, axi_current.write ? "write" : "read", axi_current.address, axi_current.data, axi_current.strobe, response, data, aborted ? " (cut)" : "");
    end
    axi_finished++;
    result_response[axi_finished] = response;
    result_data[axi_finished] = data;
    axi_active = 0;
  endfunction

  task automatic step_axi();
    bit handshake;
    if (!axi_rst_n) begin
      if (axi_active) begin
        // the master gives up the transfer; a write may or may not have landed
        if (axi_current.write && write_accepted(axi_current.address, axi_current.strobe) && address_done && data_done
            && !core_in_reset && core_fall < first_handshake_cycle) begin
          if (register_kind(axi_current.address) == KIND_DELAY || register_kind(axi_current.address) == KIND_TAP) begin
            unsure_valid = 1;
            unsure_address = axi_current.address;
            unsure_new = axi_current.data;
            if (register_kind(axi_current.address) == KIND_DELAY) begin
              unsure_old = 32'(reference.delay[axi_current.address[4:2]]);
              unsure_new = {24'b0, axi_current.data[7:0]};
            end else begin
              unsure_old = tap_register(int'(axi_current.address[6:4]), int'(axi_current.address[3:2]));
              unsure_new = {20'b0, axi_current.data[11:0]};
            end
          end else begin
            report_error("bench: an interface reset cut a write to a core register");
          end
        end
        finish_transfer(2'bxx, 'x, 1);
      end
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      previous_b_pending = 0;
      previous_r_pending = 0;
      held_bresp = OKAY;
      held_rresp = OKAY;
      return;
    end

    // outputs after the interface reset has acted
    if (s_axi_awready !== 1'b0 && s_axi_awready !== 1'b1 || s_axi_wready !== 1'b0 && s_axi_wready !== 1'b1 || s_axi_arready !== 1'b0 && s_axi_arready !== 1'b1) begin
      report_error("an AXI ready is unknown");
    end
    if (s_axi_bvalid !== 1'b0 && s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b0 && s_axi_rvalid !== 1'b1) begin
      report_error("an AXI response valid is unknown");
    end
    if (previous_b_pending && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
      report_error("BVALID or BRESP changed before BREADY");
    end
    if (previous_r_pending && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata)) begin
      report_error("RVALID, RRESP or RDATA changed before RREADY");
    end
    if (s_axi_bvalid === 1'b1 && !(axi_active && axi_current.write && address_done && data_done)) begin
      report_error("BVALID with no write outstanding");
    end
    if (s_axi_rvalid === 1'b1 && !(axi_active && !axi_current.write && address_done)) begin
      report_error("RVALID with no read outstanding");
    end

    // a response holds between transfers, OKAY after the interface reset
    if (s_axi_bvalid === 1'b0 && s_axi_bresp !== held_bresp) begin
      report_error($sformatf("BRESP %b while BVALID is low, expected the last response %b", s_axi_bresp, held_bresp));
    end
    if (s_axi_rvalid === 1'b0 && s_axi_rresp !== held_rresp) begin
      report_error($sformatf("RRESP %b while RVALID is low, expected the last response %b", s_axi_rresp, held_rresp));
    end
    if (s_axi_bvalid === 1'b1) begin
      held_bresp = s_axi_bresp;
    end
    if (s_axi_rvalid === 1'b1) begin
      held_rresp = s_axi_rresp;
    end

    // next transfer
    if (!axi_active && axi_requests.size() > 0) begin
      axi_current = axi_requests.pop_front();
      axi_active = 1;
      address_wait = axi_current.address_delay;
      data_wait = axi_current.data_delay;
      response_count = 0;
      address_done = 0;
      data_done = !axi_current.write;
      write_landed = 0;
      response_seen = 0;
      first_handshake_cycle = NEVER;
      present_after = axi_current.start_cycle;
    end

    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    s_axi_awaddr = 12'($urandom);
    s_axi_araddr = 12'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    if (axi_active && cycle >= present_after && present_after_word >= 0 && coef_accepted >= present_after_word) begin
      present_after_word = -1;
    end
    if (axi_active && cycle >= present_after && present_after_word < 0) begin
      if (axi_current.write) begin
        s_axi_awvalid = !address_done && address_wait == 0;
        s_axi_wvalid = !data_done && data_wait == 0;
        if (s_axi_awvalid) begin
          s_axi_awaddr = axi_current.address;
        end
        if (s_axi_wvalid) begin
          s_axi_wdata = axi_current.data;
          s_axi_wstrb = axi_current.strobe;
        end
        if (s_axi_bvalid === 1'b1) begin
          if (!response_seen) begin
            response_seen = 1;
            response_seen_cycle = cycle;
          end
          s_axi_bready = response_count >= axi_current.response_delay;
          response_count++;
        end
      end else begin
        s_axi_arvalid = !address_done && address_wait == 0;
        if (s_axi_arvalid) begin
          s_axi_araddr = axi_current.address;
        end
        if (s_axi_rvalid === 1'b1) begin
          if (!response_seen) begin
            response_seen = 1;
            response_seen_cycle = cycle;
          end
          s_axi_rready = response_count >= axi_current.response_delay;
          response_count++;
        end
      end
      if (coef_release_offset >= 0 && (s_axi_awvalid || s_axi_arvalid)) begin
        coef_start_cycle = cycle + coef_release_offset;
        coef_release_offset = -1;
      end
      if (address_wait > 0) begin
        address_wait--;
      end
      if (data_wait > 0) begin
        data_wait--;
      end
    end

    // handshakes at this edge
    handshake = (s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_arvalid && s_axi_arready === 1'b1);
    if (handshake) begin
      address_done = 1;
      if (first_handshake_cycle == NEVER) begin
        first_handshake_cycle = cycle;
      end
      if (core_reset_span(cycle, HANDSHAKE_FALL, HANDSHAKE_RISE)) begin
        report_error($sformatf("AXI %s address accepted %0d cycles after core_rst_n fell, %0d after it rose", axi_current.write ? "write" : "read", cycle - core_fall, cycle - core_rise));
      end
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      data_done = 1;
      if (first_handshake_cycle == NEVER) begin
        first_handshake_cycle = cycle;
      end
    end
    if (axi_active && axi_current.write && address_done && data_done && !write_landed) begin
      write_landed = 1;
      if (write_accepted(axi_current.address, axi_current.strobe) && !core_reset_at(first_handshake_cycle)) begin
        scoreboard_write_landed(axi_current, cycle);
      end
    end

    previous_b_pending = s_axi_bvalid === 1'b1 && !s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_r_pending = s_axi_rvalid === 1'b1 && !s_axi_rready;
    previous_rresp = s_axi_rresp;
    previous_rdata = s_axi_rdata;

    if (axi_active && axi_current.write && s_axi_bvalid === 1'b1 && s_axi_bready) begin
      scoreboard_response(axi_current, s_axi_bresp, '0);
      finish_transfer(s_axi_bresp, '0, 0);
    end else if (axi_active && !axi_current.write && s_axi_rvalid === 1'b1 && s_axi_rready) begin
      scoreboard_response(axi_current, s_axi_rresp, s_axi_rdata);
      finish_transfer(s_axi_rresp, s_axi_rdata, 0);
    end
  endtask

  // stimulus: coefficient port

  task automatic step_coef();
    bit accepted;
    if (!coef_presenting && coef_words.size() > 0 && cycle >= coef_start_cycle) begin
      if (coef_gap_left > 0) begin
        coef_gap_left--;
      end else begin
        coef_current = coef_words.pop_front();
        coef_presenting = 1;
        coef_gap_left = (coef_gaps.size() > 0) ? coef_gaps.pop_front() : 0;
      end
    end
    coef_valid = coef_presenting;
    coef_data = coef_presenting ? coef_current : {$urandom, $urandom};
    accepted = coef_presenting && coef_ready === 1'b1;
    if (accepted) begin
      if (core_reset_span(cycle, READY_FALL, READY_RISE)) begin
        report_error("coefficient word accepted during the core reset");
      end
      scoreboard_coef(coef_current);
      coef_accepted++;
      if (coef_accepted == gate_word) begin
        gate_word_cycle = cycle;
      end
      coef_presenting = 0;
    end
  endtask

  // stimulus: transmit reference and receive samples

  task automatic step_tx();
    bit strobe;
    logic [BUS_BITS-1:0] data;
    strobe = 0;
    data = random_bus();
    apply_reference_writes();
    if (tx_running && cycle >= tx_next && !core_in_reset && cycle >= core_rise + TX_SETTLE && !unsure_valid) begin
      strobe = 1;
      data = random_samples(tx_mode);
      tx_next = cycle + ((tx_gaps.size() > 0) ? tx_gaps.pop_front() : tx_period);
    end
    tx_ref_strobe = strobe;
    tx_ref_data = data;
    if (strobe) begin
      scoreboard_tx(data);
    end
  endtask

  task automatic step_rx();
    bit strobe;
    int slot;
    logic [BUS_BITS-1:0] data;
    strobe = rx_running && cycle >= rx_next;
    if (!strobe) begin
      data = random_bus();
    end else if (rx_mode == RX_EDGES) begin
      data = edge_samples();
    end else begin
      data = random_samples(rx_mode);
    end
    if (strobe) begin
      rx_next = cycle + rx_period;
      slot = int'((cycle + RX_LATENCY) % SLOTS);
      slot_valid[slot] = 1;
      slot_input_cycle[slot] = cycle;
      slot_data[slot] = data;
    end
    rx_in_strobe = strobe;
    rx_in_data = data;
  endtask

  // one core cycle: outputs are sampled half a cycle after the edge that set them,
  // and inputs for the next edge are driven at the same time
  always @(negedge core_clk) begin
    cycle++;
    drive_resets();
    check_core_outputs();
    if (!axi_clk) begin
      step_axi();
    end
    step_coef();
    step_tx();
    step_rx();
    step_coefficient_port();
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    end
    if (error_count >= error_limit || cycle > watchdog_cycles) begin
      finish_run();
    end
  end

  // clocks: axi_clk rises on every other core_clk rising edge
  initial begin
    core_clk = 0;
    axi_clk = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9042;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // sequence helpers, all on the rising edge so that the cycle step sees them next

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_until_cycle(longint when);
    while (cycle < when) begin
      @(posedge core_clk);
    end
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input int address_delay, input int data_delay, input int response_delay, input longint start_cycle,
                          output logic [1:0] response, output logic [31:0] read_data);
    axi_request_t request;
    int id;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.response_delay = response_delay;
    request.start_cycle = start_cycle;
    axi_requests.push_back(request);
    axi_issued++;
    id = axi_issued;
    while (axi_finished < id) begin
      @(posedge core_clk);
    end
    response = result_response[id];
    read_data = result_data[id];
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    logic [31:0] unused;
    transfer(1, address, data, 4'hF, random_range(0, 2), random_range(0, 2), random_range(0, 1), 0, response, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    transfer(0, address, '0, 4'hF, random_range(0, 2), 0, random_range(0, 1), 0, response, data);
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] response;
    logic [31:0] unused;
    transfer(1, address, data, strobe, random_range(0, 1), random_range(0, 1), 0, 0, response, unused);
    if (response !== expected) begin
      report_error($sformatf("write of %h with strobe %h answered %b, expected %b", address, strobe, response, expected));
    end
  endtask

  task automatic read_expect_response(logic [11:0] address, logic [1:0] expected);
    logic [1:0] response;
    logic [31:0] data;
    transfer(0, address, '0, 4'hF, 0, 0, 0, 0, response, data);
    if (response !== expected) begin
      report_error($sformatf("read of %h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic wait_coef_idle();
    while (coef_words.size() > 0 || coef_presenting) begin
      @(posedge core_clk);
    end
  endtask

  task automatic queue_set(int set, int magnitude_bits);
    int chain;
    int word;
    for (int index = 0; index < set_word_total; index++) begin
      chain = index / SET_WORDS;
      word = index % SET_WORDS;
      coef_words.push_back(coefficient_word(chain, set, word, random_coefficient(magnitude_bits), random_coefficient(magnitude_bits)));
    end
  endtask

  // a word whose both coefficients differ from those the SRAM holds
  function automatic logic [63:0] fresh_coefficient_word(int chain, int set, int word);
    logic [47:0] held;
    complex_t second;
    complex_t first;
    held = memory.word[chain][set * 32 + word];
    do begin
      second = random_coefficient(9);
      first = random_coefficient(9);
    end while (second == held[47:24] || first == held[23:0]);
    return coefficient_word(chain, set, word, second, first);
  endfunction

  // a few coefficients near full scale and the rest zero, so that one LSB of a basis sample shows in the estimate;
  // with a single term on a present y entry the estimate is that sample, turned by a multiple of 90 degrees
  task automatic queue_sparse_set(int set, bit single);
    complex_t coefficients [ENTRIES];
    int entry;
    int present;
    for (int chain = 0; chain < chain_total; chain++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        coefficients[e] = '0;
      end
      if (single) begin
        present = 3 * random_range(0, STREAMS - 1);
        case (random_range(0, 3))
          0: coefficients[present] = pack(2047, 0);
          1: coefficients[present] = pack(0, 2047);
          2: coefficients[present] = pack(-2048, 0);
          default: coefficients[present] = pack(0, -2048);
        endcase
      end else begin
        for (int pick = 0; pick < ORDERS + 1; pick++) begin
          entry = (pick < ORDERS) ? 24 * pick + random_range(0, (pick < 2) ? 23 : 15) : random_range(0, ENTRIES - 1);
          coefficients[entry] = pack(random_range(1024, 2047) * (($urandom % 2 == 0) ? 1 : -1), random_range(-2048, 2047));
        end
      end
      for (int word = 0; word < SET_WORDS; word++) begin
        coef_words.push_back(coefficient_word(chain, set, word, coefficients[2 * word + 1], coefficients[2 * word]));
      end
    end
  endtask

  // the last words are held back and offered early in a frame's sweep, when no spare cycle is near
  task automatic queue_set_with_backlog(int set, int magnitude_bits);
    queue_set(set, magnitude_bits);
    while (coef_words.size() > 6) begin
      @(posedge core_clk);
    end
    coef_start_cycle = NEVER;
    while (coef_presenting) begin
      @(posedge core_clk);
    end
    wait_until_cycle(tx_next + 10);
    coef_start_cycle = 0;
    wait_coef_idle();
  endtask

  task automatic load_set(int set, int magnitude_bits);
    queue_set(set, magnitude_bits);
    wait_coef_idle();
  endtask

  task automatic wait_writes_done();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_register(12'h008, status);
      if (!status[5]) begin
        return;
      end
      wait_cycles(16);
    end
    report_error("WRITES_PENDING never cleared");
    finish_run();
  endtask

  // the software sequence of the specification: request, then poll until in use
  task automatic switch_to(int set, int polls);
    write_register(12'h004, 32'(set));
    await_switch(set, polls);
  endtask

  task automatic await_switch(int set, int polls);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read_register(12'h008, status);
      if (!status[4] && int'(status[2:0]) == set) begin
        return;
      end
      wait_cycles(random_range(4, 40));
    end
    report_error($sformatf("switch to set %0d never took effect", set));
    finish_run();
  endtask

  task automatic configure_reference(int delay_low, int delay_high, bit wide_taps);
    int taps [FILTER_TAPS];
    for (int t = 0; t < STREAMS; t++) begin
      write_register(12'h100 + 12'(4 * t), 32'(random_range(delay_low, delay_high)));
      if (wide_taps) begin
        for (int j = 0; j < FILTER_TAPS; j++) begin
          taps[j] = random_part(($urandom % 2 == 0) ? 2 : 1);
        end
      end else begin
        taps[0] = random_range(600, 1100);
        for (int j = 1; j < FILTER_TAPS; j++) begin
          taps[j] = random_range(-200, 200);
        end
      end
      for (int j = 0; j < FILTER_TAPS; j++) begin
        write_register(12'h200 + 12'(16 * t + 4 * j), 32'(taps[j]) & 32'hFFF);
      end
    end
  endtask

  task automatic start_traffic(int rx_phase);
    tx_period = FRAME_CYCLES;
    rx_period = FRAME_CYCLES;
    tx_next = cycle + 2;
    rx_next = cycle + 2 + rx_phase;
    tx_running = 1;
    rx_running = 1;
  endtask

  task automatic stop_traffic();
    tx_running = 0;
    rx_running = 0;
  endtask

  // load a set, switch to it with traffic running, then enable cancellation
  task automatic bring_up(int set, int magnitude_bits, int rx_phase, bit load);
    if (load) begin
      load_set(set, magnitude_bits);
    end
    if (!tx_running) begin
      start_traffic(rx_phase);
    end
    switch_to(set, 200);
    wait_cycles(4 * FRAME_CYCLES);
    write_register(12'h000, 32'h1);
  endtask

  task automatic core_reset(int length);
    core_reset_start = cycle + 1;
    core_reset_end = cycle + 1 + length;
    wait_until_cycle(core_reset_end);
  endtask

  task automatic axi_reset(int length);
    axi_reset_start = cycle + 1;
    axi_reset_end = cycle + 1 + 2 * length;
    wait_until_cycle(axi_reset_end + 1);
  endtask

  task automatic drain();
    stop_traffic();
    wait_cycles(COMMIT_WINDOW + 2 * FRAME_CYCLES);
  endtask

  task automatic wait_ready_after_reset();
    logic [31:0] data;
    read_register(12'h00C, data);
  endtask

  // runs

  task automatic test_workload();
    int runs;
    runs = 420;
    configure_reference(0, 40, 0);
    bring_up(1, 6, random_range(0, FRAME_CYCLES - 1), 1);
    wait_cycles(3 * FRAME_CYCLES);
    measure_samples = 1;
    wait_cycles(runs / 2 * FRAME_CYCLES);

    // a second set loads in the spare cycles and takes over mid-traffic
    queue_set(2, 7);
    wait_coef_idle();
    switch_to(2, 400);
    wait_cycles(runs / 2 * FRAME_CYCLES);
    measure_samples = 0;
    print_sample_figure();
    drain();
  endtask

  task automatic test_sets();
    logic [31:0] status;
    configure_reference(0, 30, 0);
    bring_up(1, 6, 17, 1);
    wait_cycles(6 * FRAME_CYCLES);

    // load set 2 in traffic and switch at once, while its last words still wait for spare cycles
    queue_set_with_backlog(2, 6);
    switch_to(2, 400);

    // refill the old set as soon as the switch has taken effect
    queue_set(1, 5);
    wait_coef_idle();
    wait_writes_done();
    read_register(12'h008, status);
    if (status[8]) begin
      report_error("refilling the set that was just left set WRITE_DROPPED");
    end
    wait_cycles(4 * FRAME_CYCLES);
    switch_to(1, 400);
    wait_cycles(6 * FRAME_CYCLES);

    // a request for the set in use changes nothing and is taken at the next staging start
    write_register(12'h004, 32'(set_in_use));
    read_register(12'h008, status);
    wait_cycles(3 * FRAME_CYCLES);
    read_register(12'h008, status);
    if (status[4] || int'(status[2:0]) != set_in_use) begin
      report_error($sformatf("a request for the set in use left STATUS at %h", status));
    end

    // a write to the set in use is dropped, and the sticky bit clears on a write of 1
    coef_words.push_back(coefficient_word(3, 1, 5, random_coefficient(9), random_coefficient(9)));
    wait_coef_idle();
    wait_writes_done();
    read_register(12'h008, status);
    write_register(12'h008, 32'h0000_0000);
    read_register(12'h008, status);
    write_register(12'h008, 32'h0000_0100);
    read_register(12'h008, status);
    wait_cycles(6 * FRAME_CYCLES);

    // a trickle of one word a frame to a third set does not hold a switch; the word is
    // offered at a different phase to the TX strobe in each round, so that in some round
    // it is in flight when staging starts
    queue_set(3, 6);
    queue_set(7, 6);
    wait_coef_idle();
    wait_writes_done();
    for (int phase = -3; phase < 9; phase++) begin
      int target;
      bit switched;
      target = (set_in_use == 3) ? 7 : 3;
      write_register(12'h004, 32'(target));
      switched = 0;
      for (int frame = 0; frame < 12 && !switched; frame++) begin
        wait_until_cycle(tx_next + phase - 1);
        coef_words.push_back(coefficient_word(random_range(0, CHAINS - 1), 4, random_range(0, SET_WORDS - 1), random_coefficient(6), random_coefficient(6)));
        read_register(12'h008, status);
        switched = !status[4] && int'(status[2:0]) == target;
      end
      if (!switched) begin
        report_error($sformatf("the switch to set %0d waited 12 frames behind a trickle of writes to set 4", target));
      end
    end
    wait_cycles(6 * FRAME_CYCLES);

    // words of the requested set, each unlike the word in the SRAM, queued behind a backlog to
    // another set, with the request made once the last of them is taken, a few cycles before a
    // staging start; the offset before the staging start moves the words against the spare cycles and the strobe phase
    // shifts axi_clk. The switch must wait for every noted word, so the frames after it read
    // the whole new set and no word is dropped.
    for (int shift = 0; shift < 2; shift++) begin
      tx_gaps.push_back(FRAME_CYCLES + 1);
      wait_cycles(3 * FRAME_CYCLES);
      for (int lead = 0; lead < 6; lead++) begin
        logic [1:0] response;
        logic [31:0] data;
        int target;
        longint strobe;
        longint handshake;
        target = (set_in_use == 3) ? 7 : 3;
        wait_until_cycle(tx_next - FRAME_CYCLES / 2);
        strobe = tx_next;
        wait_until_cycle(strobe + 20);
        for (int word = 0; word < 3 + lead; word++) begin
          coef_words.push_back(coefficient_word(random_range(0, CHAINS - 1), 4, random_range(0, SET_WORDS - 1), random_coefficient(6), random_coefficient(6)));
        end
        for (int word = 0; word < 4; word++) begin
          coef_words.push_back(fresh_coefficient_word(random_range(0, CHAINS - 1), target, 3 * word + random_range(0, 2)));
        end
        gate_word = coef_accepted + coef_words.size() + int'(coef_presenting);
        gate_word_cycle = NEVER;
        present_after_word = gate_word;
        for (int word = 0; word < 8; word++) begin
          coef_words.push_back(coefficient_word(random_range(0, CHAINS - 1), 4, random_range(0, SET_WORDS - 1), random_coefficient(6), random_coefficient(6)));
        end
        transfer(1, 12'h004, 32'(target), 4'hF, 0, 0, 0, 0, response, data);
        handshake = first_handshake_cycle;
        await_switch(target, 100);
        if (gate_word_cycle > handshake) begin
          report_error($sformatf("bench: the last word to set %0d was taken in cycle %0d, after the request's handshake in cycle %0d", target, gate_word_cycle, handshake));
        end
        read_register(12'h008, data);
      end
    end
    wait_cycles(6 * FRAME_CYCLES);

    // requests with no word pending, made at every offset to a staging start on both phases
    // of axi_clk: each is taken at the first staging start two or more cycles after its handshake
    for (int shift = 0; shift < 2; shift++) begin
      tx_gaps.push_back(FRAME_CYCLES + 1);
      wait_cycles(3 * FRAME_CYCLES);
      for (int offset = 0; offset < 8; offset++) begin
        logic [1:0] response;
        logic [31:0] data;
        int target;
        target = (set_in_use == 3) ? 7 : 3;
        transfer(1, 12'h004, 32'(target), 4'hF, 0, 0, 0, tx_next + STAGING_START - 8 + offset, response, data);
        await_switch(target, 100);
        wait_cycles(2 * FRAME_CYCLES);
      end
    end

    // a word of the requested set taken in the cycle of the request's handshake is noted and
    // written before the switch, and one taken a cycle later is dropped
    for (int late = 0; late < 2; late++) begin
      logic [1:0] response;
      logic [31:0] data;
      int target;
      target = (set_in_use == 3) ? 7 : 3;
      coef_start_cycle = NEVER;
      coef_words.push_back(fresh_coefficient_word(random_range(0, CHAINS - 1), target, random_range(0, SET_WORDS - 1)));
      coef_release_offset = 2 + late;
      transfer(1, 12'h004, 32'(target), 4'hF, 0, 0, 0, 0, response, data);
      wait_coef_idle();
      coef_start_cycle = 0;
      await_switch(target, 100);
      read_register(12'h008, data);
      write_register(12'h008, 32'h0000_0100);
      wait_cycles(4 * FRAME_CYCLES);
    end

    // drops of words for the set in use on either side of a write of 1 to WRITE_DROPPED: a drop
    // in the cycle after its handshake leaves the bit set
    for (int offset = 0; offset < 4; offset++) begin
      logic [1:0] response;
      logic [31:0] data;
      coef_start_cycle = NEVER;
      coef_words.push_back(coefficient_word(random_range(0, CHAINS - 1), set_in_use, random_range(0, SET_WORDS - 1), random_coefficient(6), random_coefficient(6)));
      coef_release_offset = offset;
      transfer(1, 12'h008, 32'h0000_0100, 4'hF, 0, 0, 0, 0, response, data);
      wait_coef_idle();
      coef_start_cycle = 0;
      wait_cycles(8);
      read_register(12'h008, data);
      write_register(12'h008, 32'h0000_0100);
    end
    wait_cycles(2 * FRAME_CYCLES);

    // a write to the requested set after the request is dropped
    tx_running = 0;
    wait_cycles(2 * FRAME_CYCLES);
    queue_set(5, 6);
    wait_coef_idle();
    wait_writes_done();
    write_register(12'h004, 32'h5);
    coef_words.push_back(coefficient_word(6, 5, 2, random_coefficient(6), random_coefficient(6)));
    wait_coef_idle();
    wait_writes_done();

    // with no frame the request stays pending, and a later one replaces it
    for (int poll = 0; poll < 3; poll++) begin
      read_register(12'h008, status);
      wait_cycles(50);
    end
    write_register(12'h008, 32'h0000_0100);
    queue_set(6, 8);
    wait_coef_idle();
    write_register(12'h004, 32'h6);
    read_register(12'h008, status);
    tx_next = cycle + 5;
    tx_running = 1;
    switch_to(6, 200);
    wait_cycles(8 * FRAME_CYCLES);
    drain();
  endtask

  task automatic test_core_reset();
    logic [1:0] response;
    logic [31:0] data;
    configure_reference(0, 20, 0);
    bring_up(1, 6, 5, 1);

    // set 4 is written before the resets, which must keep it
    queue_set(4, 6);
    wait_coef_idle();
    wait_writes_done();
    wait_cycles(6 * FRAME_CYCLES);

    // a read in flight when the core enters reset ends with SLVERR
    fork
      transfer(0, 12'h104, '0, 4'hF, 0, 0, 0, 0, response, data);
      begin
        wait (axi_active && address_done);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    $display("read in flight at the core reset answered %b", response);
    wait_ready_after_reset();
    read_register(12'h000, data);
    read_register(12'h008, data);

    // RX samples on either side of the first cycle of a core reset, with a word presented
    for (int offset = -2; offset < 3; offset++) begin
      wait_cycles(2 * FRAME_CYCLES);
      wait_until_cycle(rx_next - 5);
      coef_words.push_back(coefficient_word(offset + 2, 6, 3, random_coefficient(6), random_coefficient(6)));
      core_reset_start = rx_next - offset;
      core_reset_end = core_reset_start + CORE_RESET_CYCLES;
      wait_until_cycle(core_reset_end);
      wait_coef_idle();
    end

    // set 1 without reloading
    bring_up(1, 6, 5, 0);
    wait_cycles(6 * FRAME_CYCLES);

    // a response already valid stays valid through the reset
    fork
      transfer(0, 12'h00C, '0, 4'hF, 0, 0, 40, 0, response, data);
      begin
        wait (axi_active && response_seen);
        core_reset(CORE_RESET_CYCLES + 4);
      end
    join
    if (response !== OKAY || data !== IDENT_VALUE) begin
      report_error($sformatf("a response valid before the core reset ended as %b %h", response, data));
    end

    // register and coefficient accesses presented in the first cycle after the reset ends
    wait_cycles(60);
    core_reset_start = cycle + 1;
    core_reset_end = cycle + 1 + CORE_RESET_CYCLES;
    coef_start_cycle = core_reset_end;
    coef_words.push_back(coefficient_word(5, 4, 1, random_coefficient(7), random_coefficient(7)));
    fork
      transfer(0, 12'h004, '0, 4'hF, 0, 0, 0, core_reset_end, response, data);
      wait_coef_idle();
    join
    coef_start_cycle = 0;
    if (response !== OKAY) begin
      report_error($sformatf("read presented in the first cycle after the core reset answered %b", response));
    end

    // set 4 without reloading, including the word taken first after the reset
    bring_up(4, 6, 5, 0);
    wait_cycles(10 * FRAME_CYCLES);

    // write address before write data, with the core reset in between
    fork
      transfer(1, 12'h108, 32'h0000_005A, 4'hF, 0, 30, 0, 0, response, data);
      begin
        wait (axi_active && address_done);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    $display("write with its address before the core reset answered %b", response);
    read_register(12'h108, data);

    // the same with the write address presented inside the reset
    core_reset_start = cycle + 1;
    core_reset_end = cycle + 1 + CORE_RESET_CYCLES + 8;
    transfer(1, 12'h10C, 32'h0000_00A5, 4'hF, 0, 20, 0, cycle + 6, response, data);
    read_register(12'h10C, data);
    bring_up(4, 6, 5, 0);
    wait_cycles(10 * FRAME_CYCLES);
    drain();
  endtask

  task automatic test_axi_reset();
    logic [1:0] response;
    logic [31:0] data;
    configure_reference(0, 20, 0);
    write_register(12'h10C, 32'h0000_0021);
    write_register(12'h114, 32'h0000_0013);
    bring_up(1, 6, 30, 1);
    wait_cycles(6 * FRAME_CYCLES);

    // the interface reset alone leaves the core running and its registers as they were
    axi_reset(AXI_RESET_CYCLES);
    read_register(12'h000, data);
    read_register(12'h004, data);
    wait_cycles(6 * FRAME_CYCLES);

    // a register-bus read in flight must not answer the next read
    for (int offset = 0; offset < 12; offset++) begin
      fork
        transfer(0, 12'h10C, '0, 4'hF, 0, 0, 0, 0, response, data);
        begin
          wait (axi_active && address_done);
          wait_cycles(offset);
          axi_reset(AXI_RESET_CYCLES);
        end
      join
      transfer(0, 12'h114, '0, 4'hF, 0, 0, 0, axi_reset_end, response, data);
      if (response !== OKAY || data !== 32'h13) begin
        report_error($sformatf("read after an interface reset cut a read %0d cycles in: %b %h", offset, response, data));
      end
    end

    // a write in flight may land or not; the read back decides, and the core runs on
    for (int offset = 0; offset < 12; offset += 3) begin
      fork
        transfer(1, 12'h21C, 32'(random_range(0, 4095)), 4'hF, 0, 0, 0, 0, response, data);
        begin
          wait (axi_active && address_done && data_done);
          wait_cycles(offset);
          axi_reset(AXI_RESET_CYCLES);
        end
      join
      read_register(12'h21C, data);
      wait_cycles(3 * FRAME_CYCLES);
    end
    wait_cycles(6 * FRAME_CYCLES);
    drain();
  endtask

  // resets at their minimum length, alone and together, and in each cycle of a transfer
  task automatic test_reset_length();
    logic [1:0] response;
    logic [31:0] data;
    int span;
    longint start;
    write_register(12'h104, 32'h0000_0033);
    rx_period = 29;
    rx_next = cycle + 3;
    rx_running = 1;

    // a transfer's length in core cycles
    start = cycle + 1;
    transfer(0, 12'h104, '0, 4'hF, 0, 0, 0, 0, response, data);
    span = int'(cycle - start) + 4;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < span; offset++) begin
        bit write;
        write = offset % 2 == 1;
        write_register(12'h104, 32'h0000_0033);
        fork
          begin
            if (write) begin
              transfer(1, 12'h104, 32'h0000_00C4, 4'hF, 0, 0, 0, 0, response, data);
            end else begin
              transfer(0, 12'h104, '0, 4'hF, 0, 0, 0, 0, response, data);
            end
          end
          begin
            wait_cycles(offset);
            if (kind != 1) begin
              core_reset_start = cycle + 1;
              core_reset_end = cycle + 1 + CORE_RESET_CYCLES;
            end
            if (kind != 0) begin
              axi_reset_start = cycle + 1;
              axi_reset_end = cycle + 1 + 2 * AXI_RESET_CYCLES;
            end
            wait_until_cycle(core_reset_end > axi_reset_end ? core_reset_end : axi_reset_end);
          end
        join
        transfer(0, 12'h104, '0, 4'hF, 0, 0, 0, 0, response, data);
        if (response !== OKAY) begin
          report_error($sformatf("read after a reset %0d cycles into a transfer answered %b", offset, response));
        end
        transfer(0, 12'h00C, '0, 4'hF, 0, 0, 0, 0, response, data);
      end
    end
    drain();
  endtask

  task automatic test_history();
    // set 0 is unknown after power-up, so cancellation is enabled once set 1 is in use,
    // a few frames after reset and long before a delay of 255 has valid history
    configure_reference(255, 255, 0);
    bring_up(1, 6, 11, 1);
    wait_cycles(270 * FRAME_CYCLES);

    // a delay change in traffic, one during a frame and one between frames
    write_register(12'h108, 32'd3);
    wait_cycles(FRAME_CYCLES / 2);
    write_register(12'h11C, 32'd0);
    wait_cycles(12 * FRAME_CYCLES);
    for (int t = 0; t < STREAMS; t++) begin
      write_register(12'h100 + 12'(4 * t), 32'(random_range(0, 6)));
    end
    wait_cycles(12 * FRAME_CYCLES);

    // tap changes in traffic
    for (int t = 0; t < STREAMS; t += 3) begin
      write_register(12'h200 + 12'(16 * t + 4), 32'(random_range(-300, 300)) & 32'hFFF);
    end
    wait_cycles(10 * FRAME_CYCLES);

    // tap and delay writes at every offset to a TX strobe, on both phases of axi_clk: each
    // applies from the first strobe at least three cycles after its handshake
    for (int phase = 0; phase < 2; phase++) begin
      tx_gaps.push_back(FRAME_CYCLES + 1);
      wait_cycles(3 * FRAME_CYCLES);
      for (int offset = 0; offset < 10; offset++) begin
        logic [1:0] response;
        logic [31:0] data;
        transfer(1, 12'h200 + 12'(16 * (offset % STREAMS)), 32'(random_range(500, 1200)), 4'hF, 0, 0, 0, tx_next - 7 + offset, response, data);
        transfer(1, 12'h100 + 12'(4 * ((offset + 3) % STREAMS)), 32'(random_range(0, 4)), 4'hF, 0, 0, 0, tx_next - 7 + offset, response, data);
        wait_cycles(6 * FRAME_CYCLES);
      end
    end

    // long delays again, run past 512 frames, where the frame counter has saturated
    write_register(12'h104, 32'd255);
    write_register(12'h110, 32'd200);
    write_register(12'h118, 32'd254);
    while (frames_accepted < 560) begin
      wait_cycles(FRAME_CYCLES);
    end
    drain();
  endtask

  task automatic test_phase();
    logic [1:0] response;
    logic [31:0] data;
    configure_reference(0, 10, 0);
    bring_up(1, 6, 0, 1);
    wait_cycles(4 * FRAME_CYCLES);
    for (int phase = 0; phase < FRAME_CYCLES; phase++) begin
      wait_until_cycle(tx_next - 1);
      rx_next = tx_next + phase;
      wait_cycles(3 * FRAME_CYCLES);
    end

    // ENABLE written at every offset to the cycle in which a frame samples it, on both
    // phases of axi_clk
    for (int shift = 0; shift < 2; shift++) begin
      tx_gaps.push_back(FRAME_CYCLES + 1);
      wait_cycles(3 * FRAME_CYCLES);
      for (int offset = 0; offset < 8; offset++) begin
        transfer(1, 12'h000, 32'(offset % 2), 4'hF, 0, 0, 0, tx_next - 12 + offset, response, data);
        wait_cycles(4 * FRAME_CYCLES);
      end
    end
    drain();
  endtask

  task automatic test_overrun();
    logic [31:0] data;
    configure_reference(0, 10, 0);
    bring_up(1, 6, 9, 1);
    wait_cycles(4 * FRAME_CYCLES);
    read_register(12'h120, data);

    tx_gaps = '{36, 35, 1, 37, 36, 35, 2, 36, 20, 16, 36, 37, 35, 37, 36};
    wait_cycles(20 * FRAME_CYCLES);
    read_register(12'h120, data);
    write_register(12'h120, 32'h0);
    read_register(12'h120, data);
    write_register(12'h120, 32'h1);
    read_register(12'h120, data);
    wait_cycles(4 * FRAME_CYCLES);
    tx_gaps = '{35, 37, 35, 1, 36};
    wait_cycles(8 * FRAME_CYCLES);
    read_register(12'h120, data);
    write_register(12'h120, 32'h1);
    read_register(12'h120, data);
    wait_cycles(4 * FRAME_CYCLES);
    drain();
  endtask

  task automatic test_fullscale();
    tx_mode = 2;
    rx_mode = 2;
    configure_reference(0, 6, 1);
    bring_up(1, 11, 21, 1);
    wait_cycles(40 * FRAME_CYCLES);
    tx_mode = 1;
    rx_mode = 1;
    wait_cycles(20 * FRAME_CYCLES);
    configure_reference(0, 3, 0);
    tx_mode = 2;
    wait_cycles(20 * FRAME_CYCLES);

    // sparse sets near full scale, with samples of every amplitude and then close to full scale
    queue_sparse_set(2, 0);
    wait_coef_idle();
    switch_to(2, 400);
    tx_mode = 0;
    rx_mode = 0;
    wait_cycles(60 * FRAME_CYCLES);
    queue_sparse_set(3, 1);
    wait_coef_idle();
    tx_running = 0;
    for (int t = 0; t < STREAMS; t++) begin
      for (int j = 0; j < FILTER_TAPS; j++) begin
        write_register(12'h200 + 12'(16 * t + 4 * j), (j == 0) ? 32'h400 : 32'h0);
      end
    end
    tx_next = cycle + 2;
    tx_running = 1;
    switch_to(3, 400);

    // small RX samples, so that the estimate is not hidden by the output's own saturation
    tx_mode = 3;
    rx_mode = 4;
    wait_cycles(80 * FRAME_CYCLES);
    drain();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped [15];

    // reset values
    read_register(12'h000, data);
    read_register(12'h004, data);
    read_register(12'h008, data);
    read_register(12'h00C, data);
    read_register(12'h120, data);
    for (int t = 0; t < STREAMS; t++) begin
      read_register(12'h100 + 12'(4 * t), data);
      for (int j = 0; j < FILTER_TAPS; j++) begin
        read_register(12'h200 + 12'(16 * t + 4 * j), data);
      end
    end

    // read-write registers keep their own bits only
    for (int pass = 0; pass < 3; pass++) begin
      write_register(12'h000, $urandom & 32'hFFFF_FFFE);
      read_register(12'h000, data);
      for (int t = 0; t < STREAMS; t++) begin
        write_register(12'h100 + 12'(4 * t), $urandom);
        write_register(12'h200 + 12'(16 * t + 4 * (pass + t) % 16), $urandom);
      end
      for (int t = 0; t < STREAMS; t++) begin
        read_register(12'h100 + 12'(4 * t), data);
        for (int j = 0; j < FILTER_TAPS; j++) begin
          read_register(12'h200 + 12'(16 * t + 4 * j), data);
        end
      end
    end
    write_register(12'h004, 32'hFFFF_FFF0 | 32'(set_in_use));
    read_register(12'h004, data);

    // read-only fields ignore writes, and IDENT refuses them
    write_register(12'h008, 32'hFFFF_FEFF);
    read_register(12'h008, data);
    write_expect(12'h00C, 32'h0, 4'hF, SLVERR);
    read_register(12'h00C, data);
    write_register(12'h120, 32'hFFFF_FFFE);
    read_register(12'h120, data);

    // unmapped and unaligned addresses
    unmapped = '{12'h010, 12'h0FC, 12'h124, 12'h128, 12'h1FC, 12'h280, 12'h300, 12'h800, 12'hFFC, 12'h014,
                 12'h001, 12'h006, 12'h103, 12'h122, 12'h235};
    foreach (unmapped[i]) begin
      read_expect_response(unmapped[i], SLVERR);
      write_expect(unmapped[i], $urandom, 4'hF, SLVERR);
    end

    // partial strobes change nothing
    for (int strobe = 0; strobe < 15; strobe++) begin
      write_expect(12'h000, 32'h1, 4'(strobe), SLVERR);
      write_expect(12'h110, $urandom, 4'(strobe), SLVERR);
      write_expect(12'h234, $urandom, 4'(strobe), SLVERR);
    end
    read_register(12'h000, data);
    read_register(12'h110, data);
    read_register(12'h234, data);

    // a set request with no traffic stays pending; SET_SELECT reads the last value
    load_set(2, 6);
    write_register(12'h004, 32'h2);
    read_register(12'h004, data);
    read_register(12'h008, data);
    wait_cycles(200);
    read_register(12'h008, data);

    // back to back transfers with mixed handshake orders
    for (int i = 0; i < 24; i++) begin
      logic [1:0] response;
      transfer(1, 12'h100 + 12'(4 * (i % 8)), $urandom, 4'hF, random_range(0, 3), random_range(0, 3), random_range(0, 3), 0, response, data);
      transfer(0, 12'h100 + 12'(4 * ((i + 3) % 8)), '0, 4'hF, random_range(0, 3), 0, random_range(0, 3), 0, response, data);
    end
    wait_cycles(20);
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    configure_reference(0, 20, 0);
    bring_up(1, 6, 13, 1);
    wait_cycles(4 * FRAME_CYCLES);

    // a whole set pushed at once in traffic fills the FIFO, and the backlog drains at one
    // word in every spare cycle, 36 less the reads of a frame
    queue_set(2, 6);
    wait_until_cycle(tx_next + FRAME_CYCLES);
    for (int frame = 0; frame < 4; frame++) begin
      int taken;
      taken = coef_accepted;
      wait_until_cycle(tx_next + 1);
      taken = coef_accepted - taken;
      if (coef_words.size() > 0 && taken != FRAME_CYCLES - SET_WORDS) begin
        report_error($sformatf("%0d coefficient words taken in a frame with a backlog, expected %0d", taken, FRAME_CYCLES - SET_WORDS));
      end
    end
    read_register(12'h008, status);
    if (!status[5]) begin
      report_error("WRITES_PENDING clear while a set is queued in traffic");
    end
    wait_coef_idle();
    switch_to(2, 400);
    wait_cycles(6 * FRAME_CYCLES);

    // words with random gaps
    for (int word = 0; word < CHAINS * SET_WORDS; word++) begin
      coef_gaps.push_back(random_range(0, 12));
    end
    queue_set(3, 5);
    wait_coef_idle();
    switch_to(3, 400);
    wait_cycles(6 * FRAME_CYCLES);

    // coef_ready stays low through a core reset with a word presented
    coef_words.push_back(coefficient_word(0, 5, 0, random_coefficient(6), random_coefficient(6)));
    core_reset_start = cycle + 2;
    core_reset_end = cycle + 2 + CORE_RESET_CYCLES + 20;
    coef_start_cycle = cycle + 4;
    wait_coef_idle();
    coef_start_cycle = 0;
    wait_ready_after_reset();
    bring_up(3, 6, 13, 1);
    wait_cycles(6 * FRAME_CYCLES);
    drain();
  endtask

  // coefficient -1.0 on entry 3c, the present y of stream c, so that the estimate of chain c
  // is the negated TX sample of stream c
  task automatic queue_negating_set(int set);
    complex_t coefficients [ENTRIES];
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        coefficients[e] = '0;
      end
      coefficients[3 * chain] = pack(-2048, 0);
      for (int word = 0; word < SET_WORDS; word++) begin
        coef_words.push_back(coefficient_word(chain, set, word, coefficients[2 * word + 1], coefficients[2 * word]));
      end
    end
  endtask

  function automatic void check_edges();
    string names [EDGE_CLASSES];
    int fewest [EDGE_CLASSES];
    names = '{"a difference of -2048", "a difference of -2049", "a difference below -2049", "a difference above 2047",
              "an RX in of -2048 with ENABLE 0"};
    for (int group = 0; group < EDGE_CLASSES; group++) begin
      fewest[group] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int part = 0; part < 2; part++) begin
        for (int group = 0; group < EDGE_CLASSES; group++) begin
          if (edge_count[chain][part][group] == 0) begin
            report_error($sformatf("rx chain %0d %s never met %s", chain, (part == 0) ? "I" : "Q", names[group]));
          end
          if (fewest[group] < 0 || edge_count[chain][part][group] < fewest[group]) begin
            fewest[group] = edge_count[chain][part][group];
          end
        end
      end
    end
    $display("RX out edges, fewest samples of one part: %0d at -2048, %0d at -2049, %0d below -2049, %0d above 2047, %0d at RX in -2048 with ENABLE 0",
             fewest[EDGE_AT_MINIMUM], fewest[EDGE_BELOW], fewest[EDGE_FAR_BELOW], fewest[EDGE_ABOVE], fewest[EDGE_DISABLED]);
  endfunction

  task automatic test_metal();
    logic [31:0] status;

    // METAL_REVISION reads 1 from reset and through writes of ones
    read_register(12'h008, status);
    write_register(12'h008, 32'hFFFF_FFFF);
    read_register(12'h008, status);
    write_register(12'h008, 32'h0000_F000);
    read_register(12'h008, status);

    // no frame yet, so the estimate is clear and an RX in of -2048 leaves as -2047
    rx_mode = RX_EDGES;
    rx_next = cycle + 3;
    rx_running = 1;
    wait_cycles(10 * FRAME_CYCLES);

    // known estimates: the negating set and TX parts that it turns into 2047, 2, 1, 0, -1 and -2047;
    // RX in is then aimed at differences of -2048, -2049, -2050 and below, and above 2047
    queue_negating_set(1);
    wait_coef_idle();
    tx_mode = TX_EDGES;
    bring_up(1, 0, 7, 0);
    wait_cycles(45 * FRAME_CYCLES);

    // a drop sets WRITE_DROPPED beside METAL_REVISION, and a write of ones clears the drop alone
    coef_words.push_back(coefficient_word(3, 1, 4, random_coefficient(6), random_coefficient(6)));
    wait_coef_idle();
    wait_writes_done();
    read_register(12'h008, status);
    write_register(12'h008, 32'h0000_F000);
    read_register(12'h008, status);
    write_register(12'h008, 32'hFFFF_FFFF);
    read_register(12'h008, status);

    // ENABLE 0 in traffic clears the estimate
    write_register(12'h000, 32'h0);
    wait_cycles(12 * FRAME_CYCLES);
    write_register(12'h000, 32'h1);
    wait_cycles(4 * FRAME_CYCLES);

    // random traffic at full scale through the negating set, then through a random set
    tx_mode = 2;
    rx_mode = 2;
    wait_cycles(15 * FRAME_CYCLES);
    load_set(2, 11);
    switch_to(2, 400);
    tx_mode = 1;
    rx_mode = 1;
    wait_cycles(15 * FRAME_CYCLES);
    check_edges();
    drain();
  endtask

  initial begin
    cycle = 0;
    set_word_total = CHAINS * SET_WORDS;
    chain_total = CHAINS;
    error_count = 0;
    run_finished = 0;
    latency_max = 0;
    measure_samples = 0;
    core_ready_delay_max = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_samples[chain] = 0;
      chain_first[chain] = 0;
      chain_last[chain] = 0;
      for (int part = 0; part < 2; part++) begin
        for (int group = 0; group < EDGE_CLASSES; group++) begin
          edge_count[chain][part][group] = 0;
        end
      end
    end
    edge_samples_sent = 0;
    edge_frames_sent = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end

    // the reset run starts from its minimum lengths
    core_reset_start = 0;
    axi_reset_start = 0;
    if (test_name == "reset_length") begin
      core_reset_end = CORE_RESET_CYCLES;
      axi_reset_end = 2 * AXI_RESET_CYCLES;
    end else begin
      core_reset_end = 2 * CORE_RESET_CYCLES;
      axi_reset_end = 2 * CORE_RESET_CYCLES;
    end
    core_in_reset = 1;
    core_fall = 0;
    core_rise = NEVER;
    axi_in_reset = 1;
    core_ready_seen = 0;
    tx_running = 0;
    tx_next = 0;
    tx_period = FRAME_CYCLES;
    tx_mode = 0;
    rx_running = 0;
    rx_next = 0;
    rx_period = FRAME_CYCLES;
    rx_mode = 1;
    for (int i = 0; i < SLOTS; i++) begin
      slot_valid[i] = 0;
      slot_input_cycle[i] = 0;
      slot_data[i] = '0;
    end
    coef_presenting = 0;
    coef_current = '0;
    coef_gap_left = 0;
    coef_start_cycle = 0;
    coef_accepted = 0;
    present_after_word = -1;
    coef_release_offset = -1;
    gate_word = -1;
    gate_word_cycle = NEVER;
    axi_active = 0;
    address_done = 0;
    data_done = 0;
    write_landed = 0;
    response_seen = 0;
    first_handshake_cycle = NEVER;
    previous_b_pending = 0;
    previous_r_pending = 0;
    previous_bresp = '0;
    previous_rresp = '0;
    held_bresp = OKAY;
    held_rresp = OKAY;
    previous_rdata = '0;
    axi_issued = 0;
    axi_finished = 0;
    tx_ref_strobe = 0;
    tx_ref_data = '0;
    rx_in_strobe = 0;
    rx_in_data = '0;
    coef_valid = 0;
    coef_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_en = 0;
    scan_in = '0;
    reference = new();
    memory = new();
    frames_accepted = 0;
    frames_ignored = 0;
    for (int i = 0; i < STATUS_HISTORY; i++) begin
      status_history[i] = '{cycle: -1, default: '0};
    end
    model_core_reset();

    watchdog_cycles = 200000;
    $display("run %s, seed %0d, ORDERS %0d, LANES %0d, period %0.4f ns", test_name, seed, ORDERS, LANES, period_ns);

    wait_until_cycle(core_reset_end + 2);
    wait_ready_after_reset();
    case (test_name)
      "workload": test_workload();
      "sets": test_sets();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_length": test_reset_length();
      "history": test_history();
      "phase": test_phase();
      "overrun": test_overrun();
      "fullscale": test_fullscale();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "metal": test_metal();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
