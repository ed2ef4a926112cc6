module reference_registers
  import fragaria_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,
  input  logic                                              access_valid,
  input  logic                                              access_write,
  input  logic [7:0]                                        access_address,
  input  logic [TAP_BITS-1:0]                                 access_wdata,
  input  logic                                              overrun,
  output logic                                              done,
  output logic [15:0]                                       rdata,
  output logic [STREAMS-1:0][7:0]                           delay,
  output logic [STREAMS-1:0][FILTER_TAPS-1:0][TAP_BITS-1:0] taps
);

  // word addresses, byte address bits 9:2
  localparam logic [4:0] DELAY_PAGE = 5'b01000;
  localparam logic [7:0] STATUS_ADDRESS = 8'h48;
  localparam logic [2:0] TAP_PAGE = 3'b100;
  localparam logic [TAP_BITS-1:0] TAP_UNITY = TAP_BITS'(1 << TAP_FRACTION);

  logic        access;
  logic        write;
  logic        delay_select;
  logic        status_select;
  logic        tap_select;
  logic        tx_overrun;
  logic [15:0] read_data;

  assign access = access_valid & rst_n;
  assign write = access & access_write;
  assign delay_select = (access_address[7:3] == DELAY_PAGE);
  assign status_select = (access_address == STATUS_ADDRESS);
  assign tap_select = (access_address[7:5] == TAP_PAGE);

  // delays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (write && delay_select) begin
      delay[access_address[2:0]] <= access_wdata[7:0];
    end
  end

  // overrun status; a new overrun wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_overrun <= 1'b0;
    end else if (overrun) begin
      tx_overrun <= 1'b1;
    end else if (write && status_select && access_wdata[0]) begin
      tx_overrun <= 1'b0;
    end
  end

  // taps, each behind its own clock gate; the gate is open during reset
  for (genvar t = 0; t < STREAMS; t++) begin : g_stream
    for (genvar j = 0; j < FILTER_TAPS; j++) begin : g_tap
      logic tap_clk;

      clock_gate u_tap_gate (
        .clk       (clk),
        .enable    (!rst_n || (write && tap_select && (access_address[4:0] == 5'(FILTER_TAPS * t + j)))),
        .scan_en   (scan_en),
        .gated_clk (tap_clk)
      );

      logic [TAP_BITS-1:0] tap;

      always_ff @(posedge tap_clk) begin
        if (!rst_n) begin
          tap <= (j == 0) ? TAP_UNITY : '0;
        end else begin
          tap <= access_wdata;
        end
      end

      assign taps[t][j] = tap;
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (delay_select) begin
      read_data[7:0] = delay[access_address[2:0]];
    end else if (status_select) begin
      read_data[0] = tx_overrun;
    end else if (tap_select) begin
      read_data[TAP_BITS-1:0] = taps[access_address[4:2]][access_address[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= access;
    end
  end

  always_ff @(posedge clk) begin
    rdata <= (access && !access_write) ? read_data : '0;
  end

endmodule
