`timescale 1ns/1ps

module power_estimate_tb;

  import fragaria_pkg::*;

  localparam int BUS_BITS = STREAMS * COMPLEX_BITS;
  localparam int CHAINS = STREAMS;
  localparam int RESET_CYCLES = 32;
  localparam int RX_PHASE = 17;
  localparam int RX_LATENCY = 4;

  // rx out must follow each rx in strobe within this many cycles
  localparam int OUTPUT_TIMEOUT = 2 * FRAME_CYCLES;

  // every stream's history is valid from this frame on, since delays reach 40
  // frames back and the filter three more; power is counted from here
  localparam int BUSY_FRAME = 48;

  // share of cancelled samples that must differ from their input
  localparam int CHANGED_PERCENT = 90;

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

  // cancelled samples, counted once cancellation is enabled
  bit counting;
  int counted_samples;
  int changed_samples;

  function automatic logic [BUS_BITS-1:0] full_scale_bus();
    logic [BUS_BITS-1:0] bus;
    for (int i = 0; i < BUS_BITS / 32; i++) begin
      bus[i*32 +: 32] = $urandom;
    end
    return bus;
  endfunction

  function automatic void report_error(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  function automatic void finish_run();
    $display("%0d TX frames, %0d RX samples in, %0d out, %0d of %0d cancelled samples changed", tx_frames, rx_samples, out_samples, changed_samples, counted_samples);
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

  // TX and RX strobes every frame, with full-scale samples on every stream and chain;
  // the data lines carry random values between strobes, as in the workload run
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

  // register access; the slave takes a write with its address and data together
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

  // every word of a set, both coefficients random over the whole 12-bit range of I and Q
  task automatic load_set(int set);
    logic [1:0] slice;
    logic side;
    for (int chain = 0; chain < CHAINS; chain++) begin
      slice = 2'(chain >> 1);
      side = chain[0];
      for (int word = 0; word < SET_WORDS; word++) begin
        coef_data = {5'b0, slice, side, 3'(set), 5'(word), 24'($urandom), 24'($urandom)};
        coef_valid = 1;
        while (coef_ready !== 1'b1) begin
          @(negedge core_clk);
        end
        @(negedge core_clk);
      end
    end
    coef_valid = 0;
  endtask

  task automatic wait_writes_done();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      axi_read(STATUS, status);
      if (!status[5]) begin
        return;
      end
      repeat (16) @(negedge core_clk);
    end
    report_error("WRITES_PENDING never cleared");
    finish_run();
  endtask

  task automatic switch_to(int set);
    logic [31:0] status;
    axi_write(SET_SELECT, 32'(set));
    for (int poll = 0; poll < 400; poll++) begin
      axi_read(STATUS, status);
      if (!status[4] && int'(status[2:0]) == set) begin
        if (status[8]) begin
          report_error($sformatf("WRITE_DROPPED set after loading set %0d", set));
        end
        return;
      end
      repeat (16) @(negedge core_clk);
    end
    report_error($sformatf("switch to set %0d never took effect", set));
    finish_run();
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
    void'($urandom(seed));
    cycle = 0;
    error_count = 0;
    traffic = 0;
    tx_frames = 0;
    rx_samples = 0;
    out_samples = 0;
    last_out = 0;
    counting = 0;
    counted_samples = 0;
    changed_samples = 0;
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
    $display("run power estimate, seed %0d, ORDERS %0d, LANES %0d, %0d frames, period %0.4f ns", seed, ORDERS, LANES, frames, period_ns);

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    axi_read(IDENT, data);
    if (int'(data[7:0]) != ORDERS) begin
      report_error($sformatf("IDENT reads %h", data));
    end

    // set 1 before traffic, then frames on every stream and chain with cancellation on
    configure_reference();
    load_set(1);
    wait_writes_done();
    tx_next = cycle + 2;
    rx_next = cycle + 2 + RX_PHASE;
    last_out = cycle;
    traffic = 1;
    switch_to(1);
    axi_write(CONTROL, 32'h1);

    // cancelled samples are judged from the first frame that the enable reaches
    repeat (4 * FRAME_CYCLES) @(negedge core_clk);
    counting = 1;
    wait (tx_frames >= frames / 2);

    // set 2 loads in the spare cycles and takes over mid-traffic
    load_set(2);
    wait_writes_done();
    switch_to(2);
    wait (tx_frames >= frames);
    repeat (FRAME_CYCLES - 1) @(negedge core_clk);
    busy_to = $realtime;
    traffic = 0;
    repeat (ESTIMATE_DELAY + RX_LATENCY + 2 * FRAME_CYCLES) @(negedge core_clk);

    if (rx_sent.size() != 0) begin
      report_error($sformatf("%0d RX samples never came out", rx_sent.size()));
    end
    if (counted_samples < frames / 2) begin
      report_error($sformatf("only %0d cancelled samples counted", counted_samples));
    end else if (100 * changed_samples < CHANGED_PERCENT * counted_samples) begin
      report_error($sformatf("cancellation changed only %0d of %0d samples", changed_samples, counted_samples));
    end
    finish_run();
  end

endmodule
