module receive_path
  import fragaria_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic [2*COMPLEX_BITS-1:0] rx_in_data,
  input  logic                      rx_in_strobe,
  output logic [2*COMPLEX_BITS-1:0] rx_out_data,
  output logic                      rx_out_strobe,
  input  logic                      commit,
  input  logic                      commit_enable,
  input  logic [2*COMPLEX_BITS-1:0] hold
);

  localparam int PARTS = 4;

  logic                             estimate_load;
  logic                             sample_clk;
  logic                             estimate_clk;
  logic                             difference_clk;
  logic                             crossing_clk;
  logic                             output_clk;

  logic [2*COMPLEX_BITS-1:0]        estimate;
  logic [2*COMPLEX_BITS-1:0]        sample;
  logic [2*COMPLEX_BITS-1:0]        difference_next;
  logic [2*COMPLEX_BITS-1:0]        difference;
  logic [2*COMPLEX_BITS-1:0]        crossing;
  logic [2*COMPLEX_BITS-1:0]        symmetric;
  logic [3:1]                       strobe;

  // pin registers; the sample register takes the bus only with a strobe
  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (rx_in_strobe),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= rx_in_data;
  end

  // strobe pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe <= '0;
      rx_out_strobe <= 1'b0;
    end else begin
      strobe <= {strobe[2:1], rx_in_strobe};
      rx_out_strobe <= strobe[3];
    end
  end

  // estimate registers
  assign estimate_load = commit | ~reset_n;

  clock_gate u_estimate_gate (
    .clk       (clk),
    .enable    (estimate_load),
    .scan_en   (scan_en),
    .gated_clk (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!reset_n || !commit_enable) begin
      estimate <= '0;
    end else begin
      estimate <= hold;
    end
  end

  // subtract and saturate, I and Q of both chains
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic signed [SAMPLE_BITS:0] wide;

    assign wide = (SAMPLE_BITS+1)'(signed'(sample[SAMPLE_BITS*part +: SAMPLE_BITS])) - (SAMPLE_BITS+1)'(signed'(estimate[SAMPLE_BITS*part +: SAMPLE_BITS]));

    always_comb begin
      if (wide[SAMPLE_BITS] != wide[SAMPLE_BITS-1]) begin
        difference_next[SAMPLE_BITS*part +: SAMPLE_BITS] = {wide[SAMPLE_BITS], {(SAMPLE_BITS-1){~wide[SAMPLE_BITS]}}};
      end else begin
        difference_next[SAMPLE_BITS*part +: SAMPLE_BITS] = wide[SAMPLE_BITS-1:0];
      end
    end
  end

  clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (strobe[1]),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= difference_next;
  end

  // one stage to cross the slice
  clock_gate u_crossing_gate (
    .clk       (clk),
    .enable    (strobe[2]),
    .scan_en   (scan_en),
    .gated_clk (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    crossing <= difference;
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (strobe[3]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // symmetric saturation: the most negative value leaves one step higher,
  // so that every output has a negation
  for (genvar part = 0; part < PARTS; part++) begin : g_symmetric
    logic [SAMPLE_BITS-1:0] value;
    logic                   most_negative;

    assign value = crossing[SAMPLE_BITS*part +: SAMPLE_BITS];
    assign most_negative = value[SAMPLE_BITS-1:1] == {1'b1, {(SAMPLE_BITS-2){1'b0}}};
    assign symmetric[SAMPLE_BITS*part +: SAMPLE_BITS] = {value[SAMPLE_BITS-1:1], value[0] | most_negative};
  end

  always_ff @(posedge output_clk) begin
    rx_out_data <= symmetric;
  end

endmodule
