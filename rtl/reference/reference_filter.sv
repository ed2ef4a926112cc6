module reference_filter
  import fragaria_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                scan_en,
  input  logic                                                frame_start,
  input  logic [STREAMS-1:0][FILTER_TAPS-1:0][TAP_BITS-1:0]   taps,
  input  logic [STREAMS-1:0]                                  history_ok,
  input  logic                                                read_valid,
  input  logic [2:0]                                          read_stream,
  input  logic                                                sample_valid,
  input  logic [2:0]                                          sample_stream,
  input  logic [COMPLEX_BITS-1:0]                             sample,
  output logic                                                filtered_valid,
  output logic [2:0]                                          filtered_stream,
  output logic [COMPLEX_BITS-1:0]                             filtered
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + TAP_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 2;

  logic [STREAMS-1:0][FILTER_TAPS-1:0][TAP_BITS-1:0]          taps_used;
  logic [STREAMS-1:0][FILTER_TAPS-2:0][COMPLEX_BITS-1:0]      history;
  logic [FILTER_TAPS-1:0][TAP_BITS-1:0]                       operand_taps;
  logic [FILTER_TAPS-2:0][COMPLEX_BITS-1:0]                   operand_history;
  logic [FILTER_TAPS-1:0][COMPLEX_BITS-1:0]                   operand_samples;
  logic [FILTER_TAPS-1:0][PRODUCT_BITS-1:0]                   product_i;
  logic [FILTER_TAPS-1:0][PRODUCT_BITS-1:0]                   product_q;
  logic                                                       product_valid;
  logic [2:0]                                                 product_stream;
  logic                                                       product_ok;
  logic signed [SUM_BITS-1:0]                                 sum_i;
  logic signed [SUM_BITS-1:0]                                 sum_q;
  logic [SAMPLE_BITS-1:0]                                     rounded_i;
  logic [SAMPLE_BITS-1:0]                                     rounded_q;
  logic                                                       operand_clk;
  logic                                                       product_clk;
  logic                                                       filtered_clk;

  // taps and history per stream
  for (genvar t = 0; t < STREAMS; t++) begin : g_stream
    logic taps_clk;
    logic history_clk;

    // taps written during a frame apply from the next accepted frame
    clock_gate u_taps_gate (
      .clk       (clk),
      .enable    (frame_start),
      .scan_en   (scan_en),
      .gated_clk (taps_clk)
    );

    logic [FILTER_TAPS-1:0][TAP_BITS-1:0]      stream_taps;
    logic [FILTER_TAPS-2:0][COMPLEX_BITS-1:0]  stream_history;

    always_ff @(posedge taps_clk) begin
      stream_taps <= taps[t];
    end

    assign taps_used[t] = stream_taps;

    clock_gate u_history_gate (
      .clk       (clk),
      .enable    (sample_valid && (sample_stream == 3'(t))),
      .scan_en   (scan_en),
      .gated_clk (history_clk)
    );

    always_ff @(posedge history_clk) begin
      stream_history <= {stream_history[FILTER_TAPS-3:0], sample};
    end

    assign history[t] = stream_history;
  end

  // operands, taken while the sample is read
  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_taps <= taps_used[read_stream];
    operand_history <= history[read_stream];
  end

  assign operand_samples = {operand_history, sample};

  // products
  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  for (genvar j = 0; j < FILTER_TAPS; j++) begin : g_tap
    logic signed [TAP_BITS-1:0]     tap;
    logic signed [SAMPLE_BITS-1:0]  sample_i;
    logic signed [SAMPLE_BITS-1:0]  sample_q;
    logic signed [PRODUCT_BITS-1:0] next_i;
    logic signed [PRODUCT_BITS-1:0] next_q;

    assign tap = operand_taps[j];
    assign sample_i = operand_samples[j][COMPLEX_BITS-1:SAMPLE_BITS];
    assign sample_q = operand_samples[j][SAMPLE_BITS-1:0];
    assign next_i = PRODUCT_BITS'(tap) * PRODUCT_BITS'(sample_i);
    assign next_q = PRODUCT_BITS'(tap) * PRODUCT_BITS'(sample_q);

    always_ff @(posedge product_clk) begin
      product_i[j] <= next_i;
      product_q[j] <= next_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      filtered_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      filtered_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_stream <= sample_stream;
    filtered_stream <= product_stream;
  end

  // sum, round and saturate; a stream without four valid samples gives zero
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int j = 0; j < FILTER_TAPS; j++) begin
      sum_i = sum_i + SUM_BITS'(signed'(product_i[j]));
      sum_q = sum_q + SUM_BITS'(signed'(product_q[j]));
    end
  end

  reference_round #(
    .WIDTH (SUM_BITS),
    .SHIFT (TAP_FRACTION)
  ) u_round_i (
    .value  (sum_i),
    .result (rounded_i)
  );

  reference_round #(
    .WIDTH (SUM_BITS),
    .SHIFT (TAP_FRACTION)
  ) u_round_q (
    .value  (sum_q),
    .result (rounded_q)
  );

  assign product_ok = history_ok[product_stream];

  clock_gate u_filtered_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (filtered_clk)
  );

  always_ff @(posedge filtered_clk) begin
    filtered <= product_ok ? {rounded_i, rounded_q} : '0;
  end

endmodule
