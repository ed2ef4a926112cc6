module reference_basis
  import fragaria_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      filtered_valid,
  input  logic [2:0]                filtered_stream,
  input  logic [COMPLEX_BITS-1:0]   filtered,
  output logic                      basis_valid,
  output logic                      basis_last,
  output logic [9:0]                basis_tag,
  output logic [2*COMPLEX_BITS-1:0] basis_data
);

  localparam logic [1:0] ORDER_LINEAR = 2'd0;
  localparam logic [1:0] ORDER_CUBIC = 2'd1;
  localparam logic [1:0] ORDER_FIFTH = 2'd2;
  localparam int SQUARE_BITS = 2 * SAMPLE_BITS;
  localparam int FRACTION_BITS = SQUARE_BITS - SAMPLE_BITS;
  localparam logic [SQUARE_BITS-1:0] POWER_HALF = SQUARE_BITS'(1) << (FRACTION_BITS - 1);

  logic                      power_valid;
  logic [2:0]                power_stream;
  logic [SAMPLE_BITS-1:0]    power;
  logic [COMPLEX_BITS-1:0]   power_sample;
  logic [SAMPLE_BITS-1:0]    power_next;
  logic [FRACTION_BITS-1:0]  unused_fraction;
  logic [COMPLEX_BITS-1:0]   cubic;
  logic                      power_clk;
  logic                      output_clk;
  logic                      output_load;
  logic                      output_last;
  logic [9:0]                output_tag;
  logic [2*COMPLEX_BITS-1:0] output_data;
  logic                      fifth_load;
  logic                      fifth_last;
  logic [9:0]                fifth_tag;
  logic [2*COMPLEX_BITS-1:0] fifth_data;

  // power, |y|^2 with 10 fraction bits
  always_comb begin
    logic signed [SAMPLE_BITS-1:0] sample_i;
    logic signed [SAMPLE_BITS-1:0] sample_q;
    logic [SQUARE_BITS-1:0]        square_i;
    logic [SQUARE_BITS-1:0]        square_q;

    sample_i = filtered[COMPLEX_BITS-1:SAMPLE_BITS];
    sample_q = filtered[SAMPLE_BITS-1:0];
    square_i = SQUARE_BITS'(SQUARE_BITS'(sample_i) * SQUARE_BITS'(sample_i));
    square_q = SQUARE_BITS'(SQUARE_BITS'(sample_q) * SQUARE_BITS'(sample_q));
    {power_next, unused_fraction} = square_i + square_q + POWER_HALF;
  end

  clock_gate u_power_gate (
    .clk       (clk),
    .enable    (filtered_valid),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= power_next;
    power_sample <= filtered;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= filtered_valid;
    end
  end

  always_ff @(posedge clk) begin
    power_stream <= filtered_stream;
  end

  // cubic basis
  reference_scale u_cubic (
    .sample (power_sample),
    .power  (power),
    .result (cubic)
  );

  // fifth-order basis, final revision only
  if (ORDERS > 2) begin : g_fifth
    logic                                   cubic_valid;
    logic [2:0]                             cubic_stream;
    logic [COMPLEX_BITS-1:0]                cubic_sample;
    logic [SAMPLE_BITS-1:0]                 cubic_power;
    logic [COMPLEX_BITS-1:0]                fifth;
    logic [STREAMS-1:0][COMPLEX_BITS-1:0]   fifth_store;
    logic                                   cubic_clk;
    logic                                   pair_active;
    logic [1:0]                             pair_index;

    clock_gate u_cubic_gate (
      .clk       (clk),
      .enable    (power_valid),
      .scan_en   (scan_en),
      .gated_clk (cubic_clk)
    );

    always_ff @(posedge cubic_clk) begin
      cubic_sample <= cubic;
      cubic_power <= power;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cubic_valid <= 1'b0;
      end else begin
        cubic_valid <= power_valid;
      end
    end

    always_ff @(posedge clk) begin
      cubic_stream <= power_stream;
    end

    reference_scale u_fifth (
      .sample (cubic_sample),
      .power  (cubic_power),
      .result (fifth)
    );

    for (genvar t = 0; t < STREAMS; t++) begin : g_store
      logic store_clk;

      clock_gate u_store_gate (
        .clk       (clk),
        .enable    (cubic_valid && (cubic_stream == 3'(t))),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
      );

      logic [COMPLEX_BITS-1:0] stored;

      always_ff @(posedge store_clk) begin
        stored <= fifth;
      end

      assign fifth_store[t] = stored;
    end

    // f pairs follow the last y and c pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_active <= 1'b0;
        pair_index <= 2'd0;
      end else if (power_valid && (power_stream == 3'(STREAMS - 1))) begin
        pair_active <= 1'b1;
        pair_index <= 2'd0;
      end else if (pair_active) begin
        pair_index <= pair_index + 2'd1;
        if (pair_index == 2'(STREAMS / 2 - 1)) begin
          pair_active <= 1'b0;
        end
      end
    end

    assign fifth_load = pair_active;
    assign fifth_last = (pair_index == 2'(STREAMS / 2 - 1));
    assign fifth_tag = {ORDER_FIFTH, pair_index, 1'b1, ORDER_FIFTH, pair_index, 1'b0};
    assign fifth_data = {fifth_store[{pair_index, 1'b1}], fifth_store[{pair_index, 1'b0}]};
  end else begin : g_no_fifth
    assign fifth_load = 1'b0;
    assign fifth_last = 1'b0;
    assign fifth_tag = '0;
    assign fifth_data = '0;
  end

  // output registers: y and c of one stream, or two f samples
  always_comb begin
    if (fifth_load) begin
      output_load = 1'b1;
      output_last = fifth_last;
      output_tag = fifth_tag;
      output_data = fifth_data;
    end else begin
      output_load = power_valid;
      output_last = power_valid && (ORDERS == 2) && (power_stream == 3'(STREAMS - 1));
      output_tag = {ORDER_CUBIC, power_stream, ORDER_LINEAR, power_stream};
      output_data = {cubic, power_sample};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      basis_valid <= 1'b0;
      basis_last <= 1'b0;
      basis_tag <= '0;
    end else begin
      basis_valid <= output_load;
      basis_last <= output_last;
      basis_tag <= output_load ? output_tag : '0;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    basis_data <= output_data;
  end

endmodule
