module reference_frame_control
  import fragaria_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    strobe,
  input  logic [STREAMS-1:0][7:0] delay,
  output logic                    frame_start,
  output logic                    overrun,
  output logic                    hold_input,
  output logic                    issue_valid,
  output logic [2:0]              issue_stream,
  output logic [7:0]              issue_address,
  output logic                    issue_bypass,
  output logic [7:0]              write_address,
  output logic [STREAMS-1:0]      history_ok
);

  localparam logic [5:0] SPACING = 6'(FRAME_CYCLES);
  localparam logic [8:0] FRAME_COUNT_MAX = 9'd511;
  localparam logic [2:0] HISTORY_FULL = 3'(FILTER_TAPS);

  logic [5:0]                    gap;
  logic                          spacing_ok;
  logic                          issue_active;
  logic [2:0]                    issue_count;
  logic [7:0]                    issue_delay;
  logic [7:0]                    write_pointer;
  logic [8:0]                    frame_count;
  logic [8:0]                    frame_count_next;
  logic [STREAMS-1:0][7:0]       delay_used;
  logic [STREAMS-1:0][2:0]       history_count;
  logic [STREAMS-1:0][2:0]       history_count_next;

  // strobe spacing
  assign spacing_ok = (gap == SPACING);
  assign frame_start = rst_n & strobe & spacing_ok;
  assign overrun = rst_n & strobe & ~spacing_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= SPACING;
    end else if (frame_start) begin
      gap <= 6'd1;
    end else if (!spacing_ok) begin
      gap <= gap + 6'd1;
    end
  end

  // read issue, one stream a cycle from the accepting cycle on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_count <= 3'd0;
    end else if (frame_start) begin
      issue_active <= 1'b1;
      issue_count <= 3'd1;
    end else if (issue_active) begin
      issue_count <= issue_count + 3'd1;
      if (issue_count == 3'(STREAMS - 1)) begin
        issue_active <= 1'b0;
      end
    end
  end

  // stream 0 issues before the delays are taken over, so it reads the register
  assign issue_valid = frame_start | issue_active;
  assign issue_stream = issue_active ? issue_count : 3'd0;
  assign issue_delay = issue_active ? delay_used[issue_count] : delay[0];
  assign issue_address = write_pointer - issue_delay;
  assign issue_bypass = (issue_delay == 8'd0);
  assign write_address = write_pointer;

  // the input register holds the frame until its last write and bypass
  assign hold_input = frame_start | issue_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else if (issue_active && issue_count == 3'(STREAMS - 1)) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // valid history
  assign frame_count_next = (frame_count == FRAME_COUNT_MAX) ? frame_count : frame_count + 9'd1;

  always_comb begin
    for (int t = 0; t < STREAMS; t++) begin
      if (frame_count_next <= {1'b0, delay[t]}) begin
        history_count_next[t] = 3'd0;
      end else if (delay[t] != delay_used[t]) begin
        history_count_next[t] = 3'd1;
      end else if (history_count[t] == HISTORY_FULL) begin
        history_count_next[t] = HISTORY_FULL;
      end else begin
        history_count_next[t] = history_count[t] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 9'd0;
      delay_used <= '0;
      history_count <= '0;
    end else if (frame_start) begin
      frame_count <= frame_count_next;
      delay_used <= delay;
      history_count <= history_count_next;
    end
  end

  always_comb begin
    for (int t = 0; t < STREAMS; t++) begin
      history_ok[t] = (history_count[t] == HISTORY_FULL);
    end
  end

endmodule
