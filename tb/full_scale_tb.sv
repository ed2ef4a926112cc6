`timescale 1ns/1ps

module full_scale_tb;

  import fragaria_pkg::*;

  localparam int BUS_BITS = STREAMS * COMPLEX_BITS;
  localparam int CHAINS = STREAMS;
  localparam int SLICES = CHAINS / 2;
  localparam int SETS = 8;
  localparam int RESET_CYCLES = 32;
  localparam int RX_PHASE = 17;
  localparam int RX_LATENCY = 4;

  // rx out must follow each rx in strobe within this many cycles
  localparam int OUTPUT_TIMEOUT = 2 * FRAME_CYCLES;

  // every stream's history is valid from this frame on, since delays reach 40
  // frames back and the filter three more, so power is counted from here
  localparam int BUSY_FRAME = 48;

  // share of cancelled samples that must differ from their input
  localparam int CHANGED_PERCENT = 90;

  // every frame reads each word of the set in use once, from each bank in the
  // same cycle, and each other cycle of the frame can write one word
  localparam int SPARE_CYCLES = FRAME_CYCLES - SET_WORDS / BANKS;

  // the sweeps read set 1 and the writer fills sets 2 to 7 in turn. Set 0 is in
  // use until the switch and set 1 is the requested set, so neither is written.
  // A switching run loads sets 1 and 2, switches between them and fills sets 3 to 7
  localparam int READ_SET = 1;
  localparam int SWITCH_SET = 2;
  localparam int LOAD_WORDS = CHAINS * SET_WORDS;

  // staging start, in cycles after the TX strobe
  localparam int STAGING_START = 9;

  // cycles of the frame in which a switching run starts its request and its
  // STATUS read. The request's handshake must come too late for this frame's
  // staging start, which would still take the earlier request, and the read
  // must follow the response and come before the next staging start
  localparam int REQUEST_CYCLE = STAGING_START - 2;
  localparam int READ_CYCLE = STAGING_START + 10;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] SET_SELECT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IDENT = 12'h00C;
  localparam logic [11:0] DELAY = 12'h100;
  localparam logic [11:0] TAP = 12'h200;

  `include "fragaria_dut.svh"

  real period_ns;
  int frames;
  int seed;
  longint cycle;
  longint watchdog_cycles;
  int error_count;

  // traffic
  bit traffic;
  longint tx_next;
  longint rx_next;
  int tx_frames;
  int rx_samples;
  int out_samples;
  longint last_out;
  logic [BUS_BITS-1:0] rx_sent [$];
  longint rx_sent_cycle [$];
  realtime busy_from;
  realtime busy_to;

  // strobes seen at the ports
  bit watching;
  longint last_tx_strobe;
  longint last_rx_strobe;

  // coefficient writer and the words that the port accepts
  bit writing;
  bit offer_taken;
  int write_index;
  int accepted_words;
  int frame_words;
  int seen_frames;
  int fewest_words;
  int most_words;
  int judged_frames;

  // cancelled samples, counted once cancellation is enabled
  bit counting;
  int counted_samples;
  int changed_samples;

  // set switches every switch_frames frames, 0 for none. In a switching run the
  // writer offers the frame's spare cycles' words from each TX strobe on, so the
  // words that a request notes are written before the next staging start
  int switch_frames;
  int loaded_sets;
  int first_spare_set;
  bit pacing;
  int frame_quota;
  bit switching;
  int expected_set;
  int switch_sets [$];
  longint switch_cycles [$];
  longint request_cycle;
  longint status_cycle;
  int requests;
  int switches_seen;
  int busy_switches;

  function automatic logic [BUS_BITS-1:0] full_scale_bus();
    logic [BUS_BITS-1:0] bus;
    for (int i = 0; i < BUS_BITS / 32; i++) begin
      bus[i*32 +: 32] = $urandom;
    end
    return bus;
  endfunction

  // the writer's words: every word of the loaded sets, then the spare sets over
  // and over. Slices take turns, so every slice is written in every frame
  function automatic logic [63:0] coefficient_word(int index);
    logic [1:0] slice;
    logic side;
    int word;
    int set;
    slice = 2'(index % SLICES);
    side = 1'((index / SLICES) % 2);
    word = (index / CHAINS) % SET_WORDS;
    if (index < loaded_sets * LOAD_WORDS) begin
      set = READ_SET + index / LOAD_WORDS;
    end else begin
      set = first_spare_set + ((index - loaded_sets * LOAD_WORDS) / LOAD_WORDS) % (SETS - first_spare_set);
    end
    return {5'b0, slice, side, 3'(set), 5'(word), 24'($urandom), 24'($urandom)};
  endfunction

  function automatic void report_error(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  function automatic void finish_run();
    $display("%0d TX frames, %0d RX samples in, %0d out, %0d of %0d cancelled samples changed", tx_frames, rx_samples, out_samples, changed_samples, counted_samples);
    $display("%0d coefficient words accepted, %0d to %0d a frame over %0d busy frames, %0d spare cycles a frame", accepted_words, fewest_words, most_words, judged_frames, SPARE_CYCLES);
    if (switch_frames > 0) begin
      $display("%0d set switches requested every %0d frames, %0d seen in STATUS, %0d of them in the busy frames", requests, switch_frames, switches_seen, busy_switches);
    end
    $display("FIGURE frames %0d", tx_frames);
    if (busy_from > 0 && busy_to > busy_from) begin
      $display("FIGURE busy_from_ns %0.3f", busy_from);
      $display("FIGURE busy_to_ns %0.3f", busy_to);
    end else begin
      report_error("no frame with every chain busy");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endfunction

  // words accepted in one frame: once the port's FIFO is full, each spare
  // cycle writes a word and frees room for the next
  function automatic void judge_frame(int frame);
    if (frame < BUSY_FRAME || frame > frames) begin
      return;
    end
    judged_frames++;
    if (frame_words < fewest_words) begin
      fewest_words = frame_words;
    end
    if (frame_words > most_words) begin
      most_words = frame_words;
    end
    if (frame_words == 0) begin
      report_error($sformatf("coefficient writes stopped: frame %0d accepted no word", frame));
      finish_run();
    end else if (frame_words < SPARE_CYCLES) begin
      report_error($sformatf("frame %0d accepted %0d coefficient words against %0d spare cycles", frame, frame_words, SPARE_CYCLES));
      finish_run();
    end
  endfunction

  // clocks: axi_clk rises on every other core_clk rising edge
  initial begin
    core_clk = 0;
    axi_clk = 0;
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

  // TX and RX strobes every frame, with full-scale samples on every stream and
  // chain. The data lines carry random values between strobes, as in the workload run
  always @(negedge core_clk) begin
    logic [BUS_BITS-1:0] rx_data;
    cycle++;
    tx_ref_strobe = 0;
    tx_ref_data = full_scale_bus();
    rx_in_strobe = 0;
    rx_in_data = full_scale_bus();
    if (traffic && cycle >= tx_next) begin
      tx_ref_strobe = 1;
      tx_next = cycle + FRAME_CYCLES;
      tx_frames++;
      if (tx_frames == BUSY_FRAME) begin
        busy_from = $realtime;
      end
    end
    if (traffic && cycle >= rx_next) begin
      rx_data = full_scale_bus();
      rx_in_strobe = 1;
      rx_in_data = rx_data;
      rx_next = cycle + FRAME_CYCLES;
      rx_sent.push_back(rx_data);
      rx_sent_cycle.push_back(cycle);
      rx_samples++;
    end
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // coefficient writer: a word is offered in every cycle, so the port takes
  // one whenever its FIFO has room. coef_ready read here is the value that the
  // next rising edge samples
  always @(negedge core_clk) begin
    if (pacing) begin
      frame_quota -= int'(offer_taken);
      writing = frame_quota > 0;
    end
    if (offer_taken) begin
      write_index++;
      coef_data = coefficient_word(write_index);
    end
    coef_valid = writing;
    offer_taken = writing && coef_ready === 1'b1;
  end

  // ports as the rising edge samples them: strobes must keep coming while
  // traffic runs, and the words accepted are counted for each frame
  always @(posedge core_clk) begin
    if (watching) begin
      if (tx_ref_strobe === 1'b1) begin
        last_tx_strobe = cycle;
      end else if (tx_ref_strobe !== 1'b0) begin
        report_error("TX strobe driven unknown");
      end
      if (rx_in_strobe === 1'b1) begin
        last_rx_strobe = cycle;
      end else if (rx_in_strobe !== 1'b0) begin
        report_error("RX in strobe driven unknown");
      end
      if (cycle - last_tx_strobe > FRAME_CYCLES) begin
        report_error($sformatf("TX strobes stopped: the last was driven in cycle %0d", last_tx_strobe));
        finish_run();
      end
      if (cycle - last_rx_strobe > FRAME_CYCLES) begin
        report_error($sformatf("RX in strobes stopped: the last was driven in cycle %0d", last_rx_strobe));
        finish_run();
      end
    end
    if (core_rst_n && tx_ref_strobe === 1'b1) begin
      judge_frame(seen_frames);
      seen_frames++;
      frame_words = 0;
      frame_quota = SPARE_CYCLES;
    end
    if (axi_clk && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_awaddr == SET_SELECT) begin
      request_cycle = cycle;
    end
    if (axi_clk && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1 && s_axi_araddr == STATUS) begin
      status_cycle = cycle;
    end
    if (core_rst_n && coef_valid === 1'b1 && coef_ready === 1'b1) begin
      accepted_words++;
      frame_words++;
    end
  end

  // RX out: every sample in comes out, and cancellation changes nearly all of them
  always @(negedge core_clk) begin
    logic [BUS_BITS-1:0] rx_data;
    if (core_rst_n && rx_out_strobe === 1'b1) begin
      out_samples++;
      last_out = cycle;
      if ($isunknown(rx_out_data)) begin
        report_error("unknown RX out data");
      end
      if (rx_sent.size() == 0) begin
        report_error("RX out strobe with no sample in");
      end else begin
        rx_data = rx_sent.pop_front();
        void'(rx_sent_cycle.pop_front());
        if (counting) begin
          counted_samples++;
          changed_samples += (rx_out_data !== rx_data);
        end
      end
    end else if (core_rst_n && rx_out_strobe !== 1'b0) begin
      report_error("unknown RX out strobe");
    end
    if (rx_sent.size() > 0 && cycle - rx_sent_cycle[0] > OUTPUT_TIMEOUT) begin
      report_error($sformatf("RX out strobes stopped: sample in at cycle %0d has not come out, the last out was at cycle %0d", rx_sent_cycle[0], last_out));
      finish_run();
    end
  end

  // register access, where the slave takes a write only with its address and data together
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge core_clk iff !axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    while (s_axi_awready !== 1'b1) begin
      @(negedge core_clk iff !axi_clk);
    end
    @(negedge core_clk iff !axi_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(negedge core_clk iff !axi_clk);
    end
    if (s_axi_bresp !== 2'b00) begin
      report_error($sformatf("write of %h answered %b", address, s_axi_bresp));
    end
    @(negedge core_clk iff !axi_clk);
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge core_clk iff !axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    while (s_axi_arready !== 1'b1) begin
      @(negedge core_clk iff !axi_clk);
    end
    @(negedge core_clk iff !axi_clk);
    s_axi_arvalid = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(negedge core_clk iff !axi_clk);
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) begin
      report_error($sformatf("read of %h answered %b", address, s_axi_rresp));
    end
    @(negedge core_clk iff !axi_clk);
    s_axi_rready = 0;
  endtask

  // the switch waits for the words of set 1, which were all taken before it
  task automatic switch_to(int set);
    logic [31:0] status;
    axi_write(SET_SELECT, 32'(set));
    for (int poll = 0; poll < 400; poll++) begin
      axi_read(STATUS, status);
      if (!status[4] && int'(status[2:0]) == set) begin
        return;
      end
      repeat (16) @(negedge core_clk);
    end
    report_error($sformatf("switch to set %0d never took effect", set));
    finish_run();
  endtask

  // waits for the negedge that begins cycle target, which must still lie ahead
  task automatic wait_cycle(longint target, string what);
    @(posedge core_clk);
    if (cycle >= target) begin
      report_error($sformatf("%s was due in cycle %0d and came late", what, target));
    end
    while (cycle < target - 1) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
  endtask

  // one frame of a switching run: a request for the other loaded set in every
  // switch_frames-th frame, and a STATUS read in every frame. Each request must
  // take effect at the staging start of the next frame, and STATUS must show
  // it from then on and not before
  task automatic switch_frame(int frame);
    longint strobe_cycle;
    int target;
    logic [31:0] status;
    wait (tx_frames >= frame);
    if (tx_frames != frame) begin
      report_error($sformatf("the switch controller missed the TX strobe of frame %0d", frame));
    end
    strobe_cycle = tx_next - FRAME_CYCLES;

    if (frame % switch_frames == 0 && frame < frames) begin
      wait_cycle(strobe_cycle + REQUEST_CYCLE, $sformatf("the request of frame %0d", frame));
      target = switch_sets.size() > 0 ? switch_sets[$] : expected_set;
      target = target == READ_SET ? SWITCH_SET : READ_SET;
      axi_write(SET_SELECT, 32'(target));
      if (request_cycle < strobe_cycle + STAGING_START - 1 || request_cycle > strobe_cycle + FRAME_CYCLES + STAGING_START - 2) begin
        report_error($sformatf("the request of frame %0d was taken in cycle %0d, not between the staging starts after strobe cycle %0d", frame, request_cycle, strobe_cycle));
      end
      switch_sets.push_back(target);
      switch_cycles.push_back(strobe_cycle + FRAME_CYCLES + STAGING_START);
      requests++;
      if (frame + 1 >= BUSY_FRAME) begin
        busy_switches++;
      end
    end

    wait_cycle(strobe_cycle + READ_CYCLE, $sformatf("the STATUS read of frame %0d", frame));
    axi_read(STATUS, status);
    while (switch_cycles.size() > 0 && switch_cycles[0] < status_cycle + 1) begin
      expected_set = switch_sets.pop_front();
      void'(switch_cycles.pop_front());
      switches_seen++;
    end
    if (int'(status[2:0]) != expected_set || status[4] != (switch_sets.size() > 0) || status[8]) begin
      report_error($sformatf("STATUS read in cycle %0d of frame %0d gives %h, expected set %0d in use, %s and no word dropped",
        status_cycle, frame, status, expected_set, switch_sets.size() > 0 ? $sformatf("a switch to set %0d pending", switch_sets[0]) : "no switch pending"));
      finish_run();
    end
  endtask

  // delays and fractional-delay taps as in the workload run
  task automatic configure_reference();
    for (int t = 0; t < STREAMS; t++) begin
      axi_write(DELAY + 12'(4 * t), 32'($urandom_range(40, 0)));
      axi_write(TAP + 12'(16 * t), 32'($urandom_range(1100, 600)));
      for (int j = 1; j < FILTER_TAPS; j++) begin
        axi_write(TAP + 12'(16 * t + 4 * j), 32'(int'($urandom_range(400, 0)) - 200) & 32'hFFF);
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 400;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("switch_frames=%d", switch_frames)) begin
      switch_frames = 0;
    end
    loaded_sets = switch_frames > 0 ? 2 : 1;
    first_spare_set = READ_SET + loaded_sets;
    void'($urandom(seed));
    cycle = 0;
    error_count = 0;
    traffic = 0;
    tx_frames = 0;
    rx_samples = 0;
    out_samples = 0;
    last_out = 0;
    watching = 0;
    writing = 0;
    offer_taken = 0;
    write_index = 0;
    accepted_words = 0;
    frame_words = 0;
    seen_frames = 0;
    fewest_words = FRAME_CYCLES;
    most_words = 0;
    judged_frames = 0;
    counting = 0;
    counted_samples = 0;
    changed_samples = 0;
    pacing = 0;
    frame_quota = 0;
    switching = 0;
    expected_set = READ_SET;
    request_cycle = 0;
    status_cycle = 0;
    requests = 0;
    switches_seen = 0;
    busy_switches = 0;
    busy_from = 0;
    busy_to = 0;
    watchdog_cycles = 64'(frames + 200) * FRAME_CYCLES + 20000;
    core_rst_n = 0;
    axi_rst_n = 0;
    tx_ref_strobe = 0;
    tx_ref_data = '0;
    rx_in_strobe = 0;
    rx_in_data = '0;
    coef_valid = 0;
    coef_data = coefficient_word(0);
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
    $display("run full scale, seed %0d, ORDERS %0d, LANES %0d, %0d frames, period %0.4f ns", seed, ORDERS, LANES, frames, period_ns);
    if (switch_frames > 0) begin
      $display("set switches between sets %0d and %0d every %0d frames", READ_SET, SWITCH_SET, switch_frames);
    end

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    axi_read(IDENT, data);
    if (int'(data[7:0]) != ORDERS) begin
      report_error($sformatf("IDENT reads %h", data));
    end

    // the loaded sets first, then the spare sets for the rest of the run
    configure_reference();
    writing = 1;
    wait (accepted_words >= loaded_sets * LOAD_WORDS);

    // frames on every stream and chain, set 1 in use and cancellation on
    @(negedge core_clk);
    tx_next = cycle + 2;
    rx_next = cycle + 2 + RX_PHASE;
    last_out = cycle;
    last_tx_strobe = cycle + 2;
    last_rx_strobe = cycle + 2 + RX_PHASE;
    traffic = 1;
    watching = 1;
    switch_to(READ_SET);
    axi_write(CONTROL, 32'h1);

    // switches, with the writer paced, until the last frame
    if (switch_frames > 0) begin
      pacing = 1;
      switching = 1;
      fork
        begin
          for (int frame = tx_frames + 1; frame <= frames; frame++) begin
            switch_frame(frame);
          end
          switching = 0;
        end
      join_none
    end

    // cancelled samples are judged from the first frame that the enable reaches
    repeat (4 * FRAME_CYCLES) @(negedge core_clk);
    counting = 1;
    wait (tx_frames >= frames);
    repeat (FRAME_CYCLES - 1) @(negedge core_clk);
    busy_to = $realtime;
    judge_frame(seen_frames);
    watching = 0;
    traffic = 0;
    wait (!switching);
    pacing = 0;
    writing = 0;
    repeat (ESTIMATE_DELAY + RX_LATENCY + 2 * FRAME_CYCLES) @(negedge core_clk);

    if (rx_sent.size() != 0) begin
      report_error($sformatf("%0d RX samples never came out", rx_sent.size()));
    end
    if (counted_samples < frames / 2) begin
      report_error($sformatf("only %0d cancelled samples counted", counted_samples));
    end else if (100 * changed_samples < CHANGED_PERCENT * counted_samples) begin
      report_error($sformatf("cancellation changed only %0d of %0d samples", changed_samples, counted_samples));
    end
    if (write_index != accepted_words) begin
      report_error($sformatf("the writer moved on %0d times, the port accepted %0d words", write_index, accepted_words));
    end
    if (judged_frames != frames - BUSY_FRAME + 1) begin
      report_error($sformatf("coefficient writes judged in %0d frames of %0d", judged_frames, frames - BUSY_FRAME + 1));
    end

    // no word was dropped, and the sweeps still read the last set switched to
    axi_read(STATUS, data);
    if (data[8]) begin
      report_error("WRITE_DROPPED set: a coefficient word was dropped");
    end
    if (int'(data[2:0]) != expected_set || data[4] || data[5]) begin
      report_error($sformatf("STATUS reads %h after the writes, expected set %0d in use and nothing pending", data, expected_set));
    end
    if (switch_frames > 0 && (requests == 0 || switches_seen != requests)) begin
      report_error($sformatf("%0d set switches requested, %0d seen in STATUS", requests, switches_seen));
    end
    finish_run();
  end

endmodule
