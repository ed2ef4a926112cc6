module reference_round
  import fragaria_pkg::*;
#(
  parameter int WIDTH = 26,
  parameter int SHIFT = 10
) (
  input  logic [WIDTH-1:0]       value,
  output logic [SAMPLE_BITS-1:0] result
);

  localparam int TOP = WIDTH - SHIFT;
  localparam logic [WIDTH:0] HALF = (WIDTH + 1)'(1) << (SHIFT - 1);

  logic [TOP:0]             shifted;
  logic [SHIFT-1:0]         unused_fraction;
  logic [TOP:SAMPLE_BITS-1] upper;

  // round half up, then arithmetic shift
  assign {shifted, unused_fraction} = {value[WIDTH-1], value} + HALF;
  assign upper = shifted[TOP:SAMPLE_BITS-1];

  // saturate to the sample range
  always_comb begin
    if ((&upper) || !(|upper)) begin
      result = shifted[SAMPLE_BITS-1:0];
    end else if (shifted[TOP]) begin
      result = {1'b1, {(SAMPLE_BITS - 1){1'b0}}};
    end else begin
      result = {1'b0, {(SAMPLE_BITS - 1){1'b1}}};
    end
  end

endmodule
