module basis_window
  import fragaria_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  logic                              core_ready,
  input  logic                              basis_valid,
  input  logic                              basis_last,
  input  logic [9:0]                        basis_tag,
  input  logic [2*COMPLEX_BITS-1:0]         basis_data,
  input  logic                              shift,
  output logic                              sample_valid,
  output logic                              sample_last,
  output logic [ENTRIES*COMPLEX_BITS-1:0]   window
);

  localparam int STAGING_ENTRIES = ORDERS * STREAMS;

  logic [STAGING_ENTRIES-1:0]               write_low;
  logic [STAGING_ENTRIES-1:0]               write_high;
  logic [2*COMPLEX_BITS-1:0]                sample_data;
  logic [STAGING_ENTRIES*COMPLEX_BITS-1:0]  staging;
  logic                                     shift_enable;

  // pin registers with the tags decoded ahead
  // a sample that arrives before the partitions leave reset is stale, so core ready gates it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
      write_low <= '0;
      write_high <= '0;
    end else begin
      sample_valid <= basis_valid & core_ready;
      sample_last <= basis_valid & basis_last & core_ready;

      for (int entry = 0; entry < STAGING_ENTRIES; entry++) begin
        write_low[entry] <= basis_valid & core_ready & (basis_tag[4:0] == 5'(entry));
        write_high[entry] <= basis_valid & core_ready & (basis_tag[9:5] == 5'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= basis_data;
  end

  // staging, one gated entry per tag {order, stream}
  for (genvar entry = 0; entry < STAGING_ENTRIES; entry++) begin : g_staging
    logic                    entry_clk;
    logic [COMPLEX_BITS-1:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_low[entry] | write_high[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_high[entry]) begin
        value <= sample_data[2*COMPLEX_BITS-1:COMPLEX_BITS];
      end else begin
        value <= sample_data[COMPLEX_BITS-1:0];
      end
    end

    assign staging[COMPLEX_BITS*entry +: COMPLEX_BITS] = value;
  end

  // history banks, one per order and tap, in the specification's entry order
  assign shift_enable = shift | ~reset_n;

  for (genvar order = 0; order < ORDERS; order++) begin : g_order
    localparam int TAPS = (order < 2) ? 3 : 2;
    localparam int FIRST = (order < 2) ? 3 * STREAMS * order : 6 * STREAMS;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic bank_clk;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (shift_enable),
        .scan_en   (scan_en),
        .gated_clk (bank_clk)
      );

      for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
        localparam int ENTRY = FIRST + TAPS * stream + tap;

        logic [COMPLEX_BITS-1:0] value;
        logic [COMPLEX_BITS-1:0] shift_in;

        if (tap == 0) begin : g_newest
          assign shift_in = staging[COMPLEX_BITS*(STREAMS*order + stream) +: COMPLEX_BITS];
        end else begin : g_older
          assign shift_in = window[COMPLEX_BITS*(ENTRY-1) +: COMPLEX_BITS];
        end

        always_ff @(posedge bank_clk) begin
          if (!reset_n) begin
            value <= '0;
          end else begin
            value <= shift_in;
          end
        end

        assign window[COMPLEX_BITS*ENTRY +: COMPLEX_BITS] = value;
      end
    end
  end

endmodule
