`timescale 1ns/1ps

module fragaria_model_selftest;

  import fragaria_pkg::*;
  import fragaria_model::*;

  int errors;

  task automatic expect_int(string name, longint actual, longint expected);
    if (actual != expected) begin
      $display("ERROR %s: got %0d, expected %0d", name, actual, expected);
      errors++;
    end
  endtask

  task automatic expect_complex(string name, complex_t actual, int expected_i, int expected_q);
    if (actual !== pack(expected_i, expected_q)) begin
      $display("ERROR %s: got (%0d, %0d), expected (%0d, %0d)", name, real_part(actual), imag_part(actual), expected_i, expected_q);
      errors++;
    end
  endtask

  initial begin
    complex_t history [FILTER_TAPS];
    int taps [FILTER_TAPS];
    longint product_i;
    longint product_q;
    complex_t sample;
    reference_model reference;
    coefficient_memory memory;
    entry_vector_t vector;
    chain_vector_t estimates;
    bit overflow;

    errors = 0;

    // saturation and rounding
    expect_int("sat12 high", sat12(3000), 2047);
    expect_int("sat12 low", sat12(-3000), -2048);
    expect_int("sat12 inside", sat12(-5), -5);
    expect_int("round 1.5", round_shift(3, 1), 2);
    expect_int("round -1.5", round_shift(-3, 1), -1);
    expect_int("round -2.5", round_shift(-5, 1), -2);

    // packing
    sample = pack(-1, 5);
    expect_int("pack", sample, 24'hFFF005);
    expect_int("real part", real_part(24'h800_7FF), -2048);
    expect_int("imag part", imag_part(24'h800_7FF), 2047);

    // filter with the reset taps passes the sample
    taps = '{1024, 0, 0, 0};
    history[0] = pack(100, -200);
    history[1] = pack(7, 7);
    history[2] = pack(-9, 9);
    history[3] = pack(1, 1);
    expect_complex("filter unity", filter_sample(history, taps), 100, -200);

    // half-tap rounds half up: 1.5 to 2 and -1.5 to -1
    taps = '{512, 0, 0, 0};
    history[0] = pack(3, -3);
    history[1] = pack(0, 0);
    history[2] = pack(0, 0);
    history[3] = pack(0, 0);
    expect_complex("filter half", filter_sample(history, taps), 2, -1);

    // four taps: 0.5*800 + 0.25*(-400) - 0.125*1000 + 1.0*10 = 185, saturating case below
    taps = '{512, 256, -128, 1024};
    history[0] = pack(800, 2047);
    history[1] = pack(-400, 2047);
    history[2] = pack(1000, 2047);
    history[3] = pack(10, 2047);
    expect_complex("filter taps", filter_sample(history, taps), 185, 2047);

    // full-scale taps saturate
    taps = '{2047, 2047, 0, 0};
    history[0] = pack(2047, -2048);
    history[1] = pack(2047, -2048);
    history[2] = pack(0, 0);
    history[3] = pack(0, 0);
    expect_complex("filter saturation", filter_sample(history, taps), 2047, -2048);

    // power: |0.5|^2 = 0.25 is 256
    expect_int("power 0.5", power12(pack(1024, 0)), 256);
    expect_int("power full scale", power12(pack(-2048, -2048)), 2048);
    expect_int("power 2047", power12(pack(2047, 2047)), 2046);
    expect_int("power small", power12(pack(45, 0)), 0);
    expect_int("power rounding", power12(pack(46, 0)), 1);

    // cubic: 0.5^3 = 0.125 is 256
    expect_complex("cubic 0.5", scale_by_power(pack(1024, 0), 256), 256, 0);
    expect_complex("cubic full scale", scale_by_power(pack(-2048, -2048), 2048), -2048, -2048);
    expect_complex("cubic 2047", scale_by_power(pack(2047, 2047), 2046), 2047, 2047);
    expect_complex("cubic mixed", scale_by_power(pack(1000, -600), power12(pack(1000, -600))), 324, -195);

    // complex product
    complex_product(pack(1024, 512), pack(256, -256), product_i, product_q);
    expect_int("product i", product_i, 393216);
    expect_int("product q", product_q, -131072);
    complex_product(pack(-2048, -2048), pack(-2048, 2047), product_i, product_q);
    expect_int("product full i", product_i, 8386560);
    expect_int("product full q", product_q, 2048);

    // estimate rounding
    expect_complex("estimate", round_estimate(393216, -131072), 192, -64);
    expect_complex("estimate saturation", round_estimate(longint'(1) << 29, -(longint'(1) << 29)), 2047, -2048);

    // subtraction saturates
    expect_complex("cancel", cancel(pack(2000, -2000), pack(-100, 100)), 2047, -2048);
    expect_complex("cancel plain", cancel(pack(300, -300), pack(100, 50)), 200, -350);

    // frame model: basis is zero until four valid samples, then entry 0 carries y
    reference = new();
    memory = new();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int w = 0; w < SET_WORDS; w++) begin
        memory.write(chain, w, '0);
      end
    end
    memory.write(3, 0, {24'h000000, pack(1024, 0)});
    memory.write(3, 12, {pack(0, 1024), 24'h000000});
    for (int frame = 1; frame <= 5; frame++) begin
      reference.accept_frame({8{pack(1024, 0)}});
      reference.entries(vector);
      memory.estimate_all(0, vector, estimates, overflow);
      if (frame < 4) begin
        expect_complex($sformatf("frame %0d estimate", frame), estimates[3], 0, 0);
      end else begin
        // 0.5*0.5 from entry 0 and j*0.5*0.125 from entry 25 (c of stream 0, tap 1, frame 5 only)
        expect_complex($sformatf("frame %0d estimate", frame), estimates[3], 512, (frame == 5) ? 128 : 0);
      end
      expect_complex($sformatf("frame %0d other chain", frame), estimates[2], 0, 0);
    end

    // delay 255: the first valid read is in frame 256
    reference.reset();
    reference.delay[5] = 255;
    for (int frame = 1; frame <= 260; frame++) begin
      reference.accept_frame({8{pack(frame % 2000, 0)}});
      if (frame == 258) begin
        expect_int("delay 255 invalid", reference.history_valid(5), 0);
      end
      if (frame == 259) begin
        expect_int("delay 255 valid", reference.history_valid(5), 1);
        expect_complex("delay 255 sample", reference.basis[5][0], 4, 0);
      end
    end

    if (errors == 0) begin
      $display("MODEL SELFTEST PASS");
    end else begin
      $display("MODEL SELFTEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
