module chain_accumulator
  import fragaria_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     product_valid,
  input  logic                     product_first,
  input  logic                     sum_done,
  input  logic [OPERANDS*25-1:0]   products_i,
  input  logic [OPERANDS*25-1:0]   products_q,
  output logic [COMPLEX_BITS-1:0]  hold
);

  logic                        accumulator_clk;
  logic                        hold_clk;

  logic signed [ACC_BITS-1:0]  accumulator_i;
  logic signed [ACC_BITS-1:0]  accumulator_q;
  logic signed [ACC_BITS-1:0]  sum_i;
  logic signed [ACC_BITS-1:0]  sum_q;
  logic signed [ACC_BITS-1:0]  rounded_i;
  logic signed [ACC_BITS-1:0]  rounded_q;
  logic [SAMPLE_BITS-1:0]      hold_i;
  logic [SAMPLE_BITS-1:0]      hold_q;

  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (sum_done),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  // sum of the chain's lanes, a new sum on the first sweep cycle
  always_comb begin
    sum_i = product_first ? '0 : accumulator_i;
    sum_q = product_first ? '0 : accumulator_q;
    for (int lane = 0; lane < OPERANDS; lane++) begin
      sum_i = sum_i + ACC_BITS'(signed'(products_i[25*lane +: 25]));
      sum_q = sum_q + ACC_BITS'(signed'(products_q[25*lane +: 25]));
    end
  end

  always_ff @(posedge accumulator_clk) begin
    accumulator_i <= sum_i;
    accumulator_q <= sum_q;
  end

  // round half up and saturate
  assign rounded_i = (accumulator_i + ACC_BITS'(1024)) >>> 11;
  assign rounded_q = (accumulator_q + ACC_BITS'(1024)) >>> 11;

  always_comb begin
    if (rounded_i > ACC_BITS'(2047)) begin
      hold_i = 12'h7ff;
    end else if (rounded_i < -ACC_BITS'(2048)) begin
      hold_i = 12'h800;
    end else begin
      hold_i = rounded_i[SAMPLE_BITS-1:0];
    end
  end

  always_comb begin
    if (rounded_q > ACC_BITS'(2047)) begin
      hold_q = 12'h7ff;
    end else if (rounded_q < -ACC_BITS'(2048)) begin
      hold_q = 12'h800;
    end else begin
      hold_q = rounded_q[SAMPLE_BITS-1:0];
    end
  end

  always_ff @(posedge hold_clk) begin
    hold <= {hold_i, hold_q};
  end

endmodule
