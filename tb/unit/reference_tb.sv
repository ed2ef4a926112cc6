module reference_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fragaria_pkg::*;

  localparam int LATENCY = 8;

  // TX strobes less than a frame apart are ignored
`ifdef FRAGARIA_46
  localparam int FRAME = 24;
`else
  localparam int FRAME = 36;
`endif
  localparam int REGISTER_LATENCY = 2;
  localparam int MAX_FRAMES = 4096;
  localparam logic [7:0] DELAY_ADDRESS = 8'h40;
  localparam logic [7:0] STATUS_ADDRESS = 8'h48;
  localparam logic [7:0] TAP_ADDRESS = 8'h80;

  typedef struct {
    logic        last;
    logic [9:0]  tag;
    logic [47:0] data;
  } beat_t;

  typedef struct {
    logic        write;
    logic [7:0]  address;
    logic [15:0] data;
  } access_t;

  logic         clk = 1'b0;
  logic         core_rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic [191:0] tx_ref_data;
  logic         tx_ref_strobe;
  logic         basis_valid;
  logic         basis_last;
  logic [9:0]   basis_tag;
  logic [47:0]  basis_data;
  logic         reg_valid;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic         reg_done;
  logic [15:0]  reg_rdata;

  always #0.5 clk = ~clk;

  reference_unit u_dut (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tx_ref_data   (tx_ref_data),
    .tx_ref_strobe (tx_ref_strobe),
    .basis_valid   (basis_valid),
    .basis_last    (basis_last),
    .basis_tag     (basis_tag),
    .basis_data    (basis_data),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata)
  );

  // model state, after the specification's reference path
  int          model_delay [STREAMS];
  int          model_tap [STREAMS][FILTER_TAPS];
  bit          model_overrun;
  int          frames;
  int          frame_count;
  int          history_count [STREAMS];
  int          delay_used [STREAMS];
  logic [23:0] written [MAX_FRAMES][STREAMS];
  logic [23:0] filter_history [STREAMS][FILTER_TAPS];
  bit          any_accepted;
  int          last_accepted;

  // expectations by cycle
  beat_t       expected_beat [int];
  logic [15:0] expected_read [int];

  // stimulus plans by cycle
  bit          strobe_at [int];
  access_t     access_at [int];
  int          plan_end;
  int          access_free;
  int          reset_cycles;
  int          data_style;

  // results
  int          cycle;
  int          errors;
  int          beats_checked;
  int          beats_nonzero;
  int          beats_saturated;
  int          reads_checked;
  int          frames_accepted;
  int          strobes_ignored;
  int          strobe_gap_list [] = '{FRAME - 1, 1, FRAME, FRAME + 1, FRAME - 1, FRAME, FRAME, 2, FRAME - 2, FRAME + 4, FRAME};

  // full scale, and powers that end exactly at a rounding step
  logic [23:0] directed_samples [] = '{
    {12'd608, 12'd32}, {-12'sd672, 12'd32}, {12'd736, -12'sd32}, {-12'sd800, -12'sd32},
    {12'd864, 12'd96}, {-12'sd992, 12'd96}, {12'd2047, 12'd2047}, {-12'sd2048, -12'sd2048},
    {-12'sd2048, 12'd2047}, {12'd0, 12'd0}, {12'd1, -12'sd1}, {12'd512, -12'sd512}
  };

  function automatic int saturate(longint value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return int'(value);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int part(logic [23:0] sample, bit imaginary);
    logic signed [11:0] value;
    value = imaginary ? sample[11:0] : sample[23:12];
    return int'(value);
  endfunction

  function automatic logic [23:0] pack(int real_part, int imaginary_part);
    return {12'(real_part), 12'(imaginary_part)};
  endfunction

  function automatic logic [11:0] tap_bits(int value);
    return 12'(value);
  endfunction

  function automatic int tap_value(logic [11:0] bits);
    logic signed [11:0] value;
    value = bits;
    return int'(value);
  endfunction

  function automatic logic [23:0] random_sample();
    int style;
    style = (data_style == 0) ? int'($urandom_range(0, 3)) : data_style;
    case (style)
      1: return 24'h800800;
      2: return {12'($urandom_range(0, 4095)), 12'h800};
      3: return {12'($urandom_range(0, 255)), 12'($urandom_range(0, 255))} - 24'h080080;
      4: return directed_samples[$urandom_range(0, directed_samples.size() - 1)];
      default: return 24'($urandom());
    endcase
  endfunction

  function automatic void model_reset();
    for (int t = 0; t < STREAMS; t++) begin
      model_delay[t] = 0;
      history_count[t] = 0;
      delay_used[t] = 0;
      for (int j = 0; j < FILTER_TAPS; j++) begin
        model_tap[t][j] = (j == 0) ? 1024 : 0;
      end
    end
    model_overrun = 1'b0;
    frames = 0;
    frame_count = 0;
    any_accepted = 1'b0;
  endfunction

  // an accepted frame: its basis samples from the cycle of the strobe on
  function automatic void model_frame(int strobe_cycle, logic [191:0] data);
    int   valid_read;
    int   y_real;
    int   y_imaginary;
    int   c_real [STREAMS];
    int   c_imaginary [STREAMS];
    int   f_sample [STREAMS];
    int   power;
    longint sum_real;
    longint sum_imaginary;
    beat_t beat;

    frames++;
    frame_count = (frame_count < 511) ? frame_count + 1 : 511;
    frames_accepted++;
    if (frames >= MAX_FRAMES) begin
      $fatal(1, "testbench frame store is full");
    end
    for (int t = 0; t < STREAMS; t++) begin
      written[frames][t] = data[24*t +: 24];
    end

    for (int t = 0; t < STREAMS; t++) begin
      int d;
      logic [23:0] delayed;

      d = model_delay[t];
      valid_read = (frame_count > d);
      delayed = valid_read ? written[frames - d][t] : 24'hxxxxxx;
      if (d != delay_used[t]) begin
        history_count[t] = 0;
      end
      history_count[t] = valid_read ? ((history_count[t] < 4) ? history_count[t] + 1 : 4) : 0;
      delay_used[t] = d;
      for (int j = FILTER_TAPS - 1; j > 0; j--) begin
        filter_history[t][j] = filter_history[t][j-1];
      end
      filter_history[t][0] = delayed;

      if (history_count[t] == 4) begin
        sum_real = 0;
        sum_imaginary = 0;
        for (int j = 0; j < FILTER_TAPS; j++) begin
          sum_real += longint'(model_tap[t][j]) * part(filter_history[t][j], 1'b0);
          sum_imaginary += longint'(model_tap[t][j]) * part(filter_history[t][j], 1'b1);
        end
        y_real = saturate(round_shift(sum_real, 10));
        y_imaginary = saturate(round_shift(sum_imaginary, 10));
      end else begin
        y_real = 0;
        y_imaginary = 0;
      end

      power = (y_real * y_real + y_imaginary * y_imaginary + 2048) >> 12;
      c_real[t] = saturate(round_shift(longint'(y_real) * power, 10));
      c_imaginary[t] = saturate(round_shift(longint'(y_imaginary) * power, 10));
      f_sample[t] = pack(saturate(round_shift(longint'(c_real[t]) * power, 10)),
                         saturate(round_shift(longint'(c_imaginary[t]) * power, 10)));

      beat.last = (ORDERS == 2) && (t == STREAMS - 1);
      beat.tag = {2'd1, 3'(t), 2'd0, 3'(t)};
      beat.data = {pack(c_real[t], c_imaginary[t]), pack(y_real, y_imaginary)};
      expected_beat[strobe_cycle + LATENCY + t] = beat;
    end

    if (ORDERS > 2) begin
      for (int k = 0; k < STREAMS / 2; k++) begin
        beat.last = (k == STREAMS / 2 - 1);
        beat.tag = {2'd2, 3'(2 * k + 1), 2'd2, 3'(2 * k)};
        beat.data = {24'(f_sample[2 * k + 1]), 24'(f_sample[2 * k])};
        expected_beat[strobe_cycle + LATENCY + STREAMS + k] = beat;
      end
    end
  endfunction

  function automatic logic [15:0] model_read(logic [7:0] address);
    if (address >= DELAY_ADDRESS && address < DELAY_ADDRESS + 8) begin
      return 16'(model_delay[address - DELAY_ADDRESS]);
    end
    if (address == STATUS_ADDRESS) begin
      return {15'd0, model_overrun};
    end
    if (address >= TAP_ADDRESS && address < TAP_ADDRESS + 32) begin
      return {4'd0, tap_bits(model_tap[(address - TAP_ADDRESS) / 4][(address - TAP_ADDRESS) % 4])};
    end
    return 16'd0;
  endfunction

  function automatic void model_write(logic [7:0] address, logic [15:0] data);
    if (address >= DELAY_ADDRESS && address < DELAY_ADDRESS + 8) begin
      model_delay[address - DELAY_ADDRESS] = int'(data[7:0]);
    end
    if (address == STATUS_ADDRESS && data[0]) begin
      model_overrun = 1'b0;
    end
    if (address >= TAP_ADDRESS && address < TAP_ADDRESS + 32) begin
      model_tap[(address - TAP_ADDRESS) / 4][(address - TAP_ADDRESS) % 4] = tap_value(data[11:0]);
    end
  endfunction

  // outputs of this cycle against the expectations
  task automatic check_outputs();
    // outputs are unknown until the first reset has passed the pin register
    if (cycle < 2) begin
      return;
    end
    if (expected_beat.exists(cycle)) begin
      beat_t beat;
      beat = expected_beat[cycle];
      expected_beat.delete(cycle);
      beats_checked++;
      if (beat.data != 48'd0) begin
        beats_nonzero++;
      end
      if (beat.data[47:36] == 12'h7ff || beat.data[47:36] == 12'h800) begin
        beats_saturated++;
      end
      if (basis_valid !== 1'b1 || basis_last !== beat.last || basis_tag !== beat.tag || basis_data !== beat.data) begin
        errors++;
        $error("cycle %0d: basis valid %b last %b tag %h data %h, expected last %b tag %h data %h",
               cycle, basis_valid, basis_last, basis_tag, basis_data, beat.last, beat.tag, beat.data);
      end
    end else if (basis_valid !== 1'b0 || basis_last !== 1'b0) begin
      errors++;
      $error("cycle %0d: basis valid %b last %b, expected none", cycle, basis_valid, basis_last);
    end

    if (expected_read.exists(cycle)) begin
      reads_checked++;
      if (reg_done !== 1'b1 || reg_rdata !== expected_read[cycle]) begin
        errors++;
        $error("cycle %0d: register done %b data %h, expected %h", cycle, reg_done, reg_rdata, expected_read[cycle]);
      end
      expected_read.delete(cycle);
    end else if (reg_done !== 1'b0) begin
      errors++;
      $error("cycle %0d: register done without an access", cycle);
    end

    if (scan_out !== 4'd0) begin
      errors++;
      $error("cycle %0d: scan_out %h", cycle, scan_out);
    end
  endtask

  // inputs of this cycle, and the model's view of them
  task automatic drive_inputs();
    logic [15:0] read_value;
    bit          strobe_now;
    bit          access_now;
    access_t     access;

    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'($urandom());
    reg_wdata = 16'($urandom());
    scan_in = 4'($urandom());
    for (int t = 0; t < STREAMS; t++) begin
      tx_ref_data[24*t +: 24] = random_sample();
    end

    if (reset_cycles > 0) begin
      core_rst_n = 1'b0;
      reset_cycles--;
      model_reset();
      foreach (expected_beat[c]) begin
        if (c >= cycle + 2) begin
          expected_beat.delete(c);
        end
      end
      tx_ref_strobe = 1'($urandom_range(0, 1));
      return;
    end
    core_rst_n = 1'b1;

    strobe_now = strobe_at.exists(cycle);
    tx_ref_strobe = strobe_now;
    access_now = access_at.exists(cycle);
    if (access_now) begin
      access = access_at[cycle];
      reg_valid = 1'b1;
      reg_write = access.write;
      reg_addr = access.address;
      reg_wdata = access.data;
    end

    // a read sees the registers before this cycle; a strobe takes the
    // delays and taps before a write of the same cycle, and an overrun
    // of the same cycle wins over a clear
    if (access_now) begin
      read_value = access.write ? 16'd0 : model_read(access.address);
      expected_read[cycle + REGISTER_LATENCY] = read_value;
    end
    if (strobe_now && any_accepted && cycle - last_accepted < FRAME) begin
      strobes_ignored++;
      if (access_now && access.write) begin
        model_write(access.address, access.data);
      end
      model_overrun = 1'b1;
    end else begin
      if (strobe_now) begin
        any_accepted = 1'b1;
        last_accepted = cycle;
        model_frame(cycle, tx_ref_data);
      end
      if (access_now && access.write) begin
        model_write(access.address, access.data);
      end
    end
  endtask

  always @(negedge clk) begin
    check_outputs();
    drive_inputs();
    cycle++;
  end

  // plans start in a cycle that no negative edge has reached yet
  function automatic int plan_start();
    int start;
    start = cycle + 2;
    if (plan_end >= start) begin
      start = plan_end + 1;
    end
    return start;
  endfunction

  function automatic void plan_strobe(int at);
    strobe_at[at] = 1'b1;
    if (at > plan_end) begin
      plan_end = at;
    end
  endfunction

  // one access at a time: the next starts after the last one's done
  function automatic int plan_access(int at, bit write, logic [7:0] address, logic [15:0] data);
    access_t access;
    if (at < access_free) begin
      at = access_free;
    end
    access.write = write;
    access.address = address;
    access.data = data;
    access_at[at] = access;
    access_free = at + REGISTER_LATENCY + 1;
    if (at > plan_end) begin
      plan_end = at;
    end
    return at;
  endfunction

  function automatic int plan_frames(int count, int gap_low, int gap_high);
    int at;
    at = plan_start();
    for (int n = 0; n < count; n++) begin
      plan_strobe(at);
      at += int'($urandom_range(gap_low, gap_high));
    end
    return at;
  endfunction

  function automatic void plan_delays(int delays [STREAMS]);
    int at;
    at = plan_start();
    for (int t = 0; t < STREAMS; t++) begin
      at = plan_access(at, 1'b1, DELAY_ADDRESS + 8'(t), 16'(delays[t]));
    end
  endfunction

  function automatic void plan_random_taps();
    int at;
    at = plan_start();
    for (int t = 0; t < STREAMS; t++) begin
      for (int j = 0; j < FILTER_TAPS; j++) begin
        at = plan_access(at, 1'b1, TAP_ADDRESS + 8'(4 * t + j), 16'($urandom()));
      end
    end
  endfunction

  // taps near a pass-through, so that most results stay in range
  function automatic void plan_mild_taps(bit unity);
    int at;
    int value;
    at = plan_start();
    for (int t = 0; t < STREAMS; t++) begin
      for (int j = 0; j < FILTER_TAPS; j++) begin
        if (unity) begin
          value = (j == 0) ? 1024 : 0;
        end else begin
          value = (j == 0) ? int'($urandom_range(512, 1024)) : int'($urandom_range(0, 400)) - 200;
        end
        at = plan_access(at, 1'b1, TAP_ADDRESS + 8'(4 * t + j), 16'(value));
      end
    end
  endfunction

  function automatic void plan_reads();
    int at;
    at = plan_start();
    for (int address = 0; address < 256; address++) begin
      at = plan_access(at, 1'b0, 8'(address), 16'd0);
    end
  endfunction

  task automatic wait_idle();
    while (cycle <= plan_end + LATENCY + BASIS_CYCLES + 4) begin
      @(posedge clk);
    end
  endtask

  initial begin
    int delays [STREAMS];
    int at;
    int last;

    errors = 0;
    cycle = 0;
    scan_en = 1'b0;
    plan_end = 0;
    access_free = 0;
    data_style = 0;
    model_reset();

    // reset at the specified minimum length
    reset_cycles = 16;
    repeat (20) @(posedge clk);

    // reset values, then every register written and read back
    plan_reads();
    at = plan_start();
    for (int t = 0; t < STREAMS; t++) begin
      at = plan_access(at, 1'b1, DELAY_ADDRESS + 8'(t), 16'($urandom()));
    end
    plan_random_taps();
    at = plan_access(plan_start(), 1'b1, 8'h00, 16'hffff);
    at = plan_access(at, 1'b1, STATUS_ADDRESS + 8'd1, 16'hffff);
    plan_reads();
    wait_idle();

    // delays at both ends and bypassed, random taps, strobes a frame and more apart
    delays = '{0, 0, 255, 1, 0, 17, 2, 128};
    plan_delays(delays);
    plan_random_taps();
    last = plan_frames(300, FRAME, FRAME + 4);
    wait_idle();
    plan_reads();
    wait_idle();

    // pass-through and mild taps, with directed and random samples
    plan_mild_taps(1'b1);
    wait_idle();
    data_style = 4;
    last = plan_frames(60, FRAME, FRAME);
    wait_idle();
    plan_mild_taps(1'b0);
    wait_idle();
    data_style = 0;
    last = plan_frames(100, FRAME, FRAME + 2);
    wait_idle();

    // strobes a cycle less than a frame apart, a frame and a cycle more, also counted from the
    // last accepted one
    at = plan_start();
    foreach (strobe_gap_list[n]) begin
      plan_strobe(at);
      at += strobe_gap_list[n];
    end
    at = plan_access(plan_end + 1, 1'b0, STATUS_ADDRESS, 16'd0);
    at = plan_access(at, 1'b1, STATUS_ADDRESS, 16'h0000);
    at = plan_access(at, 1'b1, STATUS_ADDRESS + 8'd1, 16'hffff);
    at = plan_access(at, 1'b1, STATUS_ADDRESS - 8'd1, 16'h00ff);
    at = plan_access(at, 1'b0, STATUS_ADDRESS, 16'd0);
    at = plan_access(at, 1'b1, STATUS_ADDRESS, 16'h0001);
    at = plan_access(at, 1'b0, STATUS_ADDRESS, 16'd0);
    wait_idle();

    // an overrun and a clear in the same cycle: the overrun stays
    at = plan_start();
    plan_strobe(at);
    plan_strobe(at + 10);
    at = plan_access(at + 10, 1'b1, STATUS_ADDRESS, 16'h0001);
    at = plan_access(at, 1'b0, STATUS_ADDRESS, 16'd0);
    wait_idle();

    // delay and tap writes in the cycle of a strobe, the cycle before and after
    for (int offset = -2; offset <= 2; offset++) begin
      at = plan_start() + 4;
      for (int n = 0; n < 6; n++) begin
        plan_strobe(at + FRAME * n);
      end
      at = plan_access(at + FRAME + offset, 1'b1, DELAY_ADDRESS + 8'd3, 16'($urandom_range(0, 3)));
      at = plan_access(at + FRAME, 1'b1, TAP_ADDRESS + 8'($urandom_range(0, 31)), 16'($urandom()));
      wait_idle();
    end

    // traffic at full rate with delay and tap writes and reads landing anywhere in a frame
    at = plan_start();
    last = plan_frames(400, FRAME, FRAME);
    while (at < last) begin
      int choice;
      at += int'($urandom_range(3, 400));
      choice = int'($urandom_range(0, 9));
      if (choice < 2) begin
        at = plan_access(at, 1'b1, DELAY_ADDRESS + 8'($urandom_range(0, 7)), 16'($urandom_range(0, 255)));
      end else if (choice < 5) begin
        at = plan_access(at, 1'b1, TAP_ADDRESS + 8'($urandom_range(0, 31)), 16'($urandom()));
      end else begin
        at = plan_access(at, 1'b0, 8'($urandom()), 16'd0);
      end
    end
    wait_idle();

    // reset in mid-traffic, then delay 255 from the first frame after it,
    // with extreme samples for saturation
    last = plan_frames(20, FRAME, FRAME);
    repeat (300) @(posedge clk);
    reset_cycles = 16;
    strobe_at.delete();
    access_at.delete();
    plan_end = cycle;
    access_free = cycle;
    repeat (18) @(posedge clk);
    delays = '{255, 255, 255, 0, 3, 255, 254, 1};
    plan_delays(delays);
    plan_random_taps();
    last = plan_frames(270, FRAME, FRAME);
    wait_idle();
    data_style = 1;
    last = plan_frames(8, FRAME, FRAME);
    wait_idle();
    data_style = 0;

    $display("reference_tb: %0d frames, %0d strobes ignored, %0d basis cycles checked (%0d nonzero, %0d saturated c), %0d register accesses checked, %0d errors",
             frames_accepted, strobes_ignored, beats_checked, beats_nonzero, beats_saturated, reads_checked, errors);
    if (errors > 0 || expected_beat.size() > 0 || expected_read.size() > 0) begin
      $fatal(1, "reference_tb: FAIL");
    end
    $display("reference_tb: PASS (ORDERS %0d)", ORDERS);
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "reference_tb: timeout");
  end

endmodule
