module complex_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               operand_valid,
  input  logic               partial_valid,
  input  logic [23:0]        coefficient,
  input  logic [23:0]        operand,
  output logic signed [24:0] product_i,
  output logic signed [24:0] product_q
);

  logic signed [11:0] coefficient_i;
  logic signed [11:0] coefficient_q;
  logic signed [5:0]  operand_i_high;
  logic signed [5:0]  operand_q_high;
  logic signed [6:0]  operand_i_low;
  logic signed [6:0]  operand_q_low;

  logic               partial_clk;
  logic               product_clk;

  logic signed [18:0] partial_i_high;
  logic signed [18:0] partial_i_low;
  logic signed [18:0] partial_q_high;
  logic signed [18:0] partial_q_low;

  // split each operand into a signed upper and an unsigned lower half, so
  // that each stage holds about half the depth of a 12 x 12 multiplier
  assign coefficient_i = coefficient[23:12];
  assign coefficient_q = coefficient[11:0];
  assign operand_i_high = operand[23:18];
  assign operand_i_low = {1'b0, operand[17:12]};
  assign operand_q_high = operand[11:6];
  assign operand_q_low = {1'b0, operand[5:0]};

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  // partial products, summed by half
  always_ff @(posedge partial_clk) begin
    partial_i_high <= 19'(coefficient_i) * 19'(operand_i_high) - 19'(coefficient_q) * 19'(operand_q_high);
    partial_i_low <= 19'(coefficient_i) * 19'(operand_i_low) - 19'(coefficient_q) * 19'(operand_q_low);
    partial_q_high <= 19'(coefficient_i) * 19'(operand_q_high) + 19'(coefficient_q) * 19'(operand_i_high);
    partial_q_low <= 19'(coefficient_i) * 19'(operand_q_low) + 19'(coefficient_q) * 19'(operand_i_low);
  end

  // combine halves and form the complex product
  always_ff @(posedge product_clk) begin
    product_i <= (25'(partial_i_high) <<< 6) + 25'(partial_i_low);
    product_q <= (25'(partial_q_high) <<< 6) + 25'(partial_q_low);
  end

endmodule
