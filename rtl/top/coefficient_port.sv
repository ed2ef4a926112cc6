module coefficient_port
  import fragaria_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      core_ready_next,
  input  logic [63:0]               coef_data,
  input  logic                      coef_valid,
  output logic                      coef_ready,
  input  logic                      grant,
  input  logic [2:0]                set_in_use,
  input  logic                      sweep_reading,
  input  logic [2:0]                sweep_set,
  input  logic                      switch_pending,
  input  logic [2:0]                requested_set,
  input  logic                      switch_request,
  output logic [3:0]                cw_valid,
  output logic                      cw_chain,
  output logic [7:0]                cw_addr,
  output logic [2*COMPLEX_BITS-1:0] cw_data,
  output logic                      writes_pending,
  output logic                      writes_noted,
  output logic                      write_drop
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0]                slice;
    logic                      chain;
    logic [7:0]                addr;
    logic [2*COMPLEX_BITS-1:0] data;
  } word_t;

  word_t              port_word;
  logic               port_valid;
  word_t              fifo_word [DEPTH];
  logic [DEPTH-1:0]   occupied;
  logic [DEPTH-1:0]   noted;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic               accept;
  logic               pop;
  logic [DEPTH-1:0]   occupied_next;
  logic [2:0]         count_held;
  word_t              head;
  logic               head_valid;
  logic               head_noted;
  logic [2:0]         head_set;
  logic               issue;
  logic               head_waits;
  logic               cw_noted;
  logic [4:0]         unused_reserved;
  logic               port_clk;
  logic               output_clk;

  assign unused_reserved = coef_data[63:59];

  // port register and ready
  // ready leaves room for the word it takes and ignores a pop in the same cycle,
  // so the late coef_valid only selects between two answers and the router stays off this path
  assign accept = coef_valid & coef_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // the word registers load only with a word, since coef_data may change in
  // any cycle without coef_valid
  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= coef_data[58:0];
  end

  // fifo
  // a word accepted in the cycle of a switch request counts as after it, and the word
  // in the port register as before it
  always_comb begin
    occupied_next = occupied;

    if (pop) begin
      occupied_next[read_pointer] = 1'b0;
    end

    if (port_valid) begin
      occupied_next[write_pointer] = 1'b1;
    end

    count_held = 3'(port_valid);

    for (int k = 0; k < DEPTH; k++) begin
      count_held = count_held + 3'(occupied[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
      noted <= '0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      coef_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      coef_ready <= core_ready_next & (accept ? (count_held < 3'(DEPTH - 1)) : (count_held < 3'(DEPTH)));

      if (port_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      for (int k = 0; k < DEPTH; k++) begin
        if (port_valid && write_pointer == 2'(k)) begin
          noted[k] <= switch_request;
        end else if (switch_request) begin
          noted[k] <= 1'b1;
        end
      end
    end
  end

  // one register per entry, each on its own gated clock
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic  entry_clk;
    word_t held;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (port_valid && write_pointer == 2'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= port_word;
    end

    assign fifo_word[k] = held;
  end

  // router drops a word for a set that is or will be read, else writes it in a free slot
  // a word for the set of a sweep that is still reading after a switch waits for
  // its last read, so the old set can be refilled as soon as the switch is seen
  assign head = fifo_word[read_pointer];
  assign head_valid = occupied[read_pointer];
  assign head_noted = noted[read_pointer];
  assign head_set = head.addr[7:5];

  always_comb begin
    write_drop = 1'b0;

    if (head_valid) begin
      if (head_set == set_in_use) begin
        write_drop = 1'b1;
      end

      if (switch_pending && !head_noted && head_set == requested_set) begin
        write_drop = 1'b1;
      end
    end
  end

  assign head_waits = sweep_reading & (head_set == sweep_set);
  assign issue = head_valid & ~write_drop & ~head_waits & grant;
  assign pop = issue | write_drop;

  // cw_ output register, one slice at a time
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cw_valid <= 4'd0;
      cw_noted <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        cw_valid[s] <= issue & (head.slice == 2'(s));
      end

      cw_noted <= issue & (head_noted | switch_request);
    end
  end

  // the slices read cw_ only with cw_valid, so the word changes only with a write
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cw_chain <= head.chain;
    cw_addr <= head.addr;
    cw_data <= head.data;
  end

  // status for the set switch
  assign writes_pending = port_valid | (|occupied) | (|cw_valid);
  assign writes_noted = (|(occupied & noted)) | (cw_noted & (|cw_valid));

endmodule
