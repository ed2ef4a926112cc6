module reference_unit
  import fragaria_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,
  input  logic [3:0]                        scan_in,
  output logic [3:0]                        scan_out,
  input  logic [STREAMS*COMPLEX_BITS-1:0]   tx_ref_data,
  input  logic                              tx_ref_strobe,
  output logic                              basis_valid,
  output logic                              basis_last,
  output logic [9:0]                        basis_tag,
  output logic [2*COMPLEX_BITS-1:0]         basis_data,
  input  logic                              reg_valid,
  input  logic                              reg_write,
  input  logic [7:0]                        reg_addr,
  input  logic [15:0]                       reg_wdata,
  output logic                              reg_done,
  output logic [15:0]                       reg_rdata
);

  logic                                                 rst_n;
  logic                                                 strobe;
  logic [STREAMS-1:0][COMPLEX_BITS-1:0]                 frame_data;
  logic                                                 input_clk;
  logic                                                 access_valid;
  logic                                                 access_write;
  logic [7:0]                                           access_address;
  logic [TAP_BITS-1:0]                                  access_wdata;
  logic                                                 frame_start;
  logic                                                 overrun;
  logic                                                 hold_input;
  logic                                                 input_load;
  logic                                                 issue_valid;
  logic [2:0]                                           issue_stream;
  logic [7:0]                                           issue_address;
  logic                                                 issue_bypass;
  logic [7:0]                                           write_address;
  logic [STREAMS-1:0]                                   history_ok;
  logic [STREAMS-1:0][7:0]                              delay;
  logic [STREAMS-1:0][FILTER_TAPS-1:0][TAP_BITS-1:0]    taps;
  logic                                                 read_valid;
  logic [2:0]                                           read_stream;
  logic                                                 sample_valid;
  logic [2:0]                                           sample_stream;
  logic [COMPLEX_BITS-1:0]                              sample;
  logic                                                 filtered_valid;
  logic [2:0]                                           filtered_stream;
  logic [COMPLEX_BITS-1:0]                              filtered;
  logic                                                 unused_inputs;

  // port registers
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    strobe <= tx_ref_strobe;
    access_valid <= reg_valid;
    access_write <= reg_write;
    access_address <= reg_addr;
    access_wdata <= reg_wdata[TAP_BITS-1:0];
  end

  // the TX register takes the bus only with a strobe, and holds an accepted
  // frame while the memories take it; between strobes the bus may change in
  // every cycle, and the write data and its hold buffers would follow it
  assign input_load = tx_ref_strobe & ~hold_input;

  clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (input_load),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    frame_data <= tx_ref_data;
  end

  reference_frame_control u_frame_control (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .strobe        (strobe),
    .delay         (delay),
    .frame_start   (frame_start),
    .overrun       (overrun),
    .hold_input    (hold_input),
    .issue_valid   (issue_valid),
    .issue_stream  (issue_stream),
    .issue_address (issue_address),
    .issue_bypass  (issue_bypass),
    .write_address (write_address),
    .history_ok    (history_ok)
  );

  reference_delay_line u_delay_line (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .issue_valid   (issue_valid),
    .issue_stream  (issue_stream),
    .issue_address (issue_address),
    .issue_bypass  (issue_bypass),
    .write_address (write_address),
    .frame_data    (frame_data),
    .read_valid    (read_valid),
    .read_stream   (read_stream),
    .sample_valid  (sample_valid),
    .sample_stream (sample_stream),
    .sample        (sample)
  );

  reference_filter u_filter (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .taps            (taps),
    .history_ok      (history_ok),
    .read_valid      (read_valid),
    .read_stream     (read_stream),
    .sample_valid    (sample_valid),
    .sample_stream   (sample_stream),
    .sample          (sample),
    .filtered_valid  (filtered_valid),
    .filtered_stream (filtered_stream),
    .filtered        (filtered)
  );

  reference_basis u_basis (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .filtered_valid  (filtered_valid),
    .filtered_stream (filtered_stream),
    .filtered        (filtered),
    .basis_valid     (basis_valid),
    .basis_last      (basis_last),
    .basis_tag       (basis_tag),
    .basis_data      (basis_data)
  );

  reference_registers u_registers (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .overrun        (overrun),
    .done           (reg_done),
    .rdata          (reg_rdata),
    .delay          (delay),
    .taps           (taps)
  );

  // scan chains are stitched after placement, and no register uses write data above bit 11
  assign scan_out = 4'd0;
  assign unused_inputs = ^{scan_in, reg_wdata[15:TAP_BITS]};

endmodule
