module coefficient_buffer
  import fragaria_pkg::*;
#(
  parameter int SLOTS = KEPT_WORDS + STREAM_SLOTS
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic [SLOTS-1:0]                 word_slot,
  input  logic [BANKS-1:0][2*COMPLEX_BITS-1:0] words,
  input  logic                             sweep_start,
  input  logic                             sweep_advance,
  output logic [MAX_OPERANDS*COMPLEX_BITS-1:0] coefficients
);

  logic                      position_clk;
  logic [SLOTS-1:0]          position;
  logic [SLOTS-1:0]          following;
  logic [MAX_OPERANDS*COMPLEX_BITS-1:0] selected;
  logic                      coefficient_clk;
  logic                      position_odd;
  logic [2*COMPLEX_BITS-1:0] slot_word [SLOTS];
  logic [2*COMPLEX_BITS-1:0] first_word;
  logic [2*COMPLEX_BITS-1:0] second_word;

  // one word per slot, loaded only when its read returns; with two banks
  // the even slots hold even words and the odd slots odd words
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                      slot_clk;
    logic [2*COMPLEX_BITS-1:0] held;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (word_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= words[slot % BANKS];
    end

    assign slot_word[slot] = held;
  end

  // slot and half of the first coefficient of the sweep cycle in the
  // multiply stage; each chain's buffer keeps its own copy, because a shared
  // one could not reach the multiplexers of both chains in one cycle. The
  // position passes the kept slots once a sweep and then goes round the
  // stream slots
  function automatic logic [SLOTS-1:0] next_slot(input logic [SLOTS-1:0] at);
    next_slot = {at[SLOTS-2:0], 1'b0};
    next_slot[KEPT_WORDS] = next_slot[KEPT_WORDS] | at[SLOTS-1];
  endfunction

  // the position is clocked through a gate like the partial product
  // registers that it feeds, so both sit at the same depth of the tree
  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (sweep_start | sweep_advance),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (sweep_start) begin
      position <= SLOTS'(1);
      position_odd <= 1'b0;
    end else begin
      if (position_odd) begin
        position <= next_slot(next_slot(position));
      end else begin
        position <= next_slot(position);
      end
      position_odd <= ~position_odd;
    end
  end

  // the sweep cycle's three coefficients lie in the slot at position and the next
  assign following = next_slot(position);

  always_comb begin
    first_word = '0;
    second_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_word = first_word | ({(2*COMPLEX_BITS){position[slot]}} & slot_word[slot]);
      second_word = second_word | ({(2*COMPLEX_BITS){following[slot]}} & slot_word[slot]);
    end
  end

  always_comb begin
    if (position_odd) begin
      selected = {second_word, first_word[2*COMPLEX_BITS-1:COMPLEX_BITS]};
    end else begin
      selected = {second_word[COMPLEX_BITS-1:0], first_word};
    end
  end

  // the multipliers start from a register, and the selection has a stage
  // of its own
  clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (sweep_advance),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficients <= selected;
  end

endmodule
