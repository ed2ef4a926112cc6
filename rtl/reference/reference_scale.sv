module reference_scale
  import fragaria_pkg::*;
(
  input  logic [COMPLEX_BITS-1:0] sample,
  input  logic [SAMPLE_BITS-1:0]  power,
  output logic [COMPLEX_BITS-1:0] result
);

  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS + 1;
  localparam int POWER_FRACTION = 10;

  logic signed [SAMPLE_BITS-1:0]  sample_i;
  logic signed [SAMPLE_BITS-1:0]  sample_q;
  logic signed [SAMPLE_BITS:0]    factor;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;

  // sample times an unsigned power with 10 fraction bits
  assign sample_i = sample[COMPLEX_BITS-1:SAMPLE_BITS];
  assign sample_q = sample[SAMPLE_BITS-1:0];
  assign factor = {1'b0, power};
  assign product_i = PRODUCT_BITS'(sample_i) * PRODUCT_BITS'(factor);
  assign product_q = PRODUCT_BITS'(sample_q) * PRODUCT_BITS'(factor);

  reference_round #(
    .WIDTH (PRODUCT_BITS),
    .SHIFT (POWER_FRACTION)
  ) u_round_i (
    .value  (product_i),
    .result (result[COMPLEX_BITS-1:SAMPLE_BITS])
  );

  reference_round #(
    .WIDTH (PRODUCT_BITS),
    .SHIFT (POWER_FRACTION)
  ) u_round_q (
    .value  (product_q),
    .result (result[SAMPLE_BITS-1:0])
  );

endmodule
