module reference_delay_line
  import fragaria_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                frame_start,
  input  logic                                issue_valid,
  input  logic [2:0]                          issue_stream,
  input  logic [7:0]                          issue_address,
  input  logic                                issue_bypass,
  input  logic [7:0]                          write_address,
  input  logic [STREAMS-1:0][COMPLEX_BITS-1:0] frame_data,
  output logic                                read_valid,
  output logic [2:0]                          read_stream,
  output logic                                sample_valid,
  output logic [2:0]                          sample_stream,
  output logic [COMPLEX_BITS-1:0]             sample
);

  localparam int MEMORIES = STREAMS / 2;

  logic [MEMORIES-1:0]       memory_enable;
  logic [MEMORIES-1:0]       memory_write;
  logic [MEMORIES-1:0][7:0]  memory_address;
  logic [MEMORIES-1:0][63:0] memory_rdata;
  logic                      access_valid;
  logic [2:0]                access_stream;
  logic                      access_bypass;
  logic                      read_bypass;
  logic [2*COMPLEX_BITS-1:0] read_word;
  logic [COMPLEX_BITS-1:0]   read_sample;
  logic [COMPLEX_BITS-1:0]   bypass_sample;
  logic                      sample_clk;
  logic                      unused_rdata;

  // memory j holds streams 2j and 2j+1; it is read for them in turn
  for (genvar j = 0; j < MEMORIES; j++) begin : g_memory
    logic read_request;
    logic write_request;

    assign read_request = issue_valid && (issue_stream[2:1] == 2'(j));

    // memory 0 is read for streams 0 and 1 before it is written
    if (j == 0) begin : g_late_write
      assign write_request = issue_valid && (issue_stream == 3'd2);
    end else begin : g_early_write
      assign write_request = frame_start;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        memory_enable[j] <= 1'b0;
        memory_write[j] <= 1'b0;
      end else begin
        memory_enable[j] <= read_request | write_request;
        memory_write[j] <= write_request;
      end
    end

    always_ff @(posedge clk) begin
      if (read_request) begin
        memory_address[j] <= issue_address;
      end else if (write_request) begin
        memory_address[j] <= write_address;
      end
    end

    sram_256x64 u_memory (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (memory_enable[j]),
      .write   (memory_write[j]),
      .addr    (memory_address[j]),
      .wdata   ({16'd0, frame_data[2*j+1], frame_data[2*j]}),
      .rdata   (memory_rdata[j])
    );
  end

  // access and read stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      read_valid <= access_valid;
      sample_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_stream <= issue_stream;
    access_bypass <= issue_bypass && (issue_stream[2:1] == 2'd0);
    read_stream <= access_stream;
    read_bypass <= access_bypass;
    sample_stream <= read_stream;
  end

  // a delay of 0 on streams 0 and 1 takes the frame itself, because memory 0 is written later
  assign read_word = memory_rdata[read_stream[2:1]][2*COMPLEX_BITS-1:0];
  assign read_sample = read_stream[0] ? read_word[47:24] : read_word[23:0];
  assign bypass_sample = read_stream[0] ? frame_data[1] : frame_data[0];

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= read_bypass ? bypass_sample : read_sample;
  end

  // the upper 16 bits of each word are written as zero and never used
  assign unused_rdata = ^{memory_rdata[0][63:48], memory_rdata[1][63:48], memory_rdata[2][63:48], memory_rdata[3][63:48]};

endmodule
