module canceller_slice
  import fragaria_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [47:0] rx_in_data,
  input  logic        rx_in_strobe,
  output logic [47:0] rx_out_data,
  output logic        rx_out_strobe,
  input  logic        op_valid,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [71:0] op_data,
  input  logic        op_read,
  input  logic [7:0]  op_raddr,
  input  logic        op_commit,
  input  logic        op_enable,
  input  logic        cw_valid,
  input  logic        cw_chain,
  input  logic [7:0]  cw_addr,
  input  logic [47:0] cw_data
);

  localparam int OPERAND_BITS = OPERANDS * COMPLEX_BITS;
  localparam int WORD_BITS = 2 * COMPLEX_BITS;

  // the multipliers take their inputs in this stage; six lanes would wait
  // two cycles longer, because the last word of a sweep is read after its
  // first use and their coefficients are selected in a stage of their own,
  // but their sweep cycles arrive OPERAND_LAG cycles after the reads
  localparam int MULTIPLY_STAGE = ((OPERANDS == 2) ? 3 : 5) - OPERAND_LAG;
  localparam int SUM_STAGE = MULTIPLY_STAGE + 2;

  logic                      core_rst_n_q;

  logic [OPERAND_BITS-1:0]   op_data_q;
  logic [7:0]                op_raddr_q;
  logic                      op_commit_q;
  logic                      op_enable_q;
  logic                      cw_valid_q;
  logic                      cw_chain_q;
  logic [7:0]                cw_addr_q;
  logic [WORD_BITS-1:0]      cw_data_q;

  // sweep control by stage: index k holds the sweep cycle that was at the pins k cycles ago
  logic [SUM_STAGE:1]        sweep_valid;
  logic [SUM_STAGE:1]        sweep_start;
  logic [SUM_STAGE+1:1]      sweep_end;
  logic                      op_read_q;

  logic [OPERAND_BITS-1:0]   operand [DATA_DELAY+1:MULTIPLY_STAGE];

  logic                      ram_read;
  logic                      read_kept;
  logic [BANKS-1:0]          ram_a_enable;
  logic [BANKS-1:0]          ram_a_write;
  logic [BANKS-1:0]          ram_b_enable;
  logic [BANKS-1:0]          ram_b_write;
  logic [7:0]                ram_address;
  logic [63:0]               ram_wdata;
  logic [BANKS-1:0][63:0]    ram_a_rdata;
  logic [BANKS-1:0][63:0]    ram_b_rdata;
  logic [BANKS-1:0][WORD_BITS-1:0] words_a;
  logic [BANKS-1:0][WORD_BITS-1:0] words_b;

  logic [OPERAND_BITS-1:0]   coefficients_a;
  logic [OPERAND_BITS-1:0]   coefficients_b;

  logic [OPERANDS*25-1:0]    products_a_i;
  logic [OPERANDS*25-1:0]    products_a_q;
  logic [OPERANDS*25-1:0]    products_b_i;
  logic [OPERANDS*25-1:0]    products_b_q;
  logic [COMPLEX_BITS-1:0]   hold_a;
  logic [COMPLEX_BITS-1:0]   hold_b;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // pin registers
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    op_data_q <= op_data[OPERAND_BITS-1:0];
    op_raddr_q <= op_raddr;
    op_enable_q <= op_enable;
    cw_chain_q <= cw_chain;
    cw_addr_q <= cw_addr;
    cw_data_q <= cw_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      sweep_valid <= '0;
      sweep_start <= '0;
      sweep_end <= '0;
      op_read_q <= 1'b0;
      op_commit_q <= 1'b0;
      cw_valid_q <= 1'b0;
    end else begin
      sweep_valid <= {sweep_valid[SUM_STAGE-1:1], op_valid};
      sweep_start <= {sweep_start[SUM_STAGE-1:1], op_valid & op_first};
      sweep_end <= {sweep_end[SUM_STAGE:1], op_valid & op_last};
      op_read_q <= op_read;
      op_commit_q <= op_commit;
      cw_valid_q <= cw_valid;
    end
  end

  // operands wait for the coefficients
  assign operand[DATA_DELAY+1] = op_data_q;

  for (genvar stage = DATA_DELAY + 2; stage <= MULTIPLY_STAGE; stage++) begin : g_operand
    logic                    stage_clk;
    logic [OPERAND_BITS-1:0] held;

    clock_gate u_operand_gate (
      .clk       (core_clk),
      .enable    (sweep_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= operand[stage-1];
    end

    assign operand[stage] = held;
  end

  // coefficient memories; reads and writes never meet in one cycle. A read
  // that the coefficient buffer can serve from its kept words leaves the
  // memories idle
  assign ram_read = op_read_q & ~read_kept;
  assign ram_address = op_read_q ? op_raddr_q : cw_addr_q;
  assign ram_wdata = {16'b0, cw_data_q};

  // a write goes to one bank of one chain, even words to bank 0
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_selected;

    assign bank_selected = (BANKS == 1) || (cw_addr_q[0] == 1'(bank));
    assign ram_a_write[bank] = cw_valid_q & ~cw_chain_q & bank_selected;
    assign ram_b_write[bank] = cw_valid_q & cw_chain_q & bank_selected;
    assign ram_a_enable[bank] = ram_read | ram_a_write[bank];
    assign ram_b_enable[bank] = ram_read | ram_b_write[bank];
    assign words_a[bank] = ram_a_rdata[bank][WORD_BITS-1:0];
    assign words_b[bank] = ram_b_rdata[bank][WORD_BITS-1:0];
  end

  // the variant decides the macros, so their instance names carry no
  // generate scope
`ifdef FRAGARIA_46
  sram_128x64 u_ram_a0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (ram_a_enable[0]),
    .write   (ram_a_write[0]),
    .addr    (ram_address[7:1]),
    .wdata   (ram_wdata),
    .rdata   (ram_a_rdata[0])
  );

  sram_128x64 u_ram_a1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (ram_a_enable[1]),
    .write   (ram_a_write[1]),
    .addr    (ram_address[7:1]),
    .wdata   (ram_wdata),
    .rdata   (ram_a_rdata[1])
  );

  sram_128x64 u_ram_b0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (ram_b_enable[0]),
    .write   (ram_b_write[0]),
    .addr    (ram_address[7:1]),
    .wdata   (ram_wdata),
    .rdata   (ram_b_rdata[0])
  );

  sram_128x64 u_ram_b1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (ram_b_enable[1]),
    .write   (ram_b_write[1]),
    .addr    (ram_address[7:1]),
    .wdata   (ram_wdata),
    .rdata   (ram_b_rdata[1])
  );
`else
  sram_256x64 u_ram_a (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (ram_a_enable[0]),
    .write   (ram_a_write[0]),
    .addr    (ram_address),
    .wdata   (ram_wdata),
    .rdata   (ram_a_rdata[0])
  );

  sram_256x64 u_ram_b (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (ram_b_enable[0]),
    .write   (ram_b_write[0]),
    .addr    (ram_address),
    .wdata   (ram_wdata),
    .rdata   (ram_b_rdata[0])
  );
`endif

  // coefficients for the multipliers
  if (OPERANDS == 2) begin : g_direct
    logic read_done;

    assign read_kept = 1'b0;
    logic coefficient_clk;

    // word i comes with sweep cycle i, so a register of the read data is enough
    always_ff @(posedge core_clk) begin
      if (!core_rst_n_q) begin
        read_done <= 1'b0;
      end else begin
        read_done <= op_read_q;
      end
    end

    clock_gate u_coefficient_gate (
      .clk       (core_clk),
      .enable    (read_done),
      .scan_en   (scan_en),
      .gated_clk (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      coefficients_a <= words_a[0];
      coefficients_b <= words_b[0];
    end
  end else begin : g_buffered
    localparam int SLOTS = KEPT_WORDS + STREAM_SLOTS;

    logic [4:0]       word_index;
    logic [2:0]       word_set;
    logic             kept_word;
    logic             kept_valid;
    logic [2:0]       kept_set;
    logic             kept_clean;
    logic [SLOTS-1:0] word_slot;

    assign word_index = op_raddr_q[4:0];
    assign word_set = op_raddr_q[7:5];
    assign kept_word = word_index < 5'(KEPT_WORDS);

    // the kept words of a set stay in their slots while the set is read
    // again; a refill starts at word 0 of another set and counts once all
    // its kept words arrived with no write to that set in between. A kept
    // word read from another set's refill spoils the kept set, since it
    // takes that word's slot. With two banks a read brings a word pair
    assign read_kept = op_read_q & kept_word & kept_valid & (kept_set == word_set);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n_q) begin
        kept_valid <= 1'b0;
        kept_set <= 3'd0;
        kept_clean <= 1'b0;
      end else if (cw_valid_q && cw_addr_q[7:5] == kept_set) begin
        kept_valid <= 1'b0;
        kept_clean <= 1'b0;
      end else if (op_read_q && kept_word && !read_kept) begin
        if (word_index == 5'd0) begin
          kept_valid <= 1'b0;
          kept_set <= word_set;
          kept_clean <= 1'b1;
        end else if (word_set != kept_set) begin
          kept_valid <= 1'b0;
          kept_clean <= 1'b0;
        end else if (word_index == 5'(KEPT_WORDS - BANKS)) begin
          kept_valid <= kept_clean;
        end
      end
    end

    // kept words have a slot each; the others share the stream slots in
    // turn. A read fills the slots of all the words that it brings
    always_ff @(posedge core_clk) begin
      if (!core_rst_n_q) begin
        word_slot <= '0;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot < KEPT_WORDS) begin
            word_slot[slot] <= ram_read && int'(word_index) / BANKS == slot / BANKS;
          end else begin
            word_slot[slot] <= ram_read && !kept_word
                               && ((int'(word_index) - KEPT_WORDS) % STREAM_SLOTS) / BANKS == (slot - KEPT_WORDS) / BANKS;
          end
        end
      end
    end

    coefficient_buffer #(
      .SLOTS (SLOTS)
    ) u_buffer_a (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .word_slot     (word_slot),
      .words         (words_a),
      .sweep_start   (sweep_start[MULTIPLY_STAGE-2]),
      .sweep_advance (sweep_valid[MULTIPLY_STAGE-1]),
      .coefficients  (coefficients_a)
    );

    coefficient_buffer #(
      .SLOTS (SLOTS)
    ) u_buffer_b (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .word_slot     (word_slot),
      .words         (words_b),
      .sweep_start   (sweep_start[MULTIPLY_STAGE-2]),
      .sweep_advance (sweep_valid[MULTIPLY_STAGE-1]),
      .coefficients  (coefficients_b)
    );
  end

  // complex MAC lanes, chain a first
  for (genvar lane = 0; lane < OPERANDS; lane++) begin : g_lane
    complex_multiplier u_lane_a (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .operand_valid (sweep_valid[MULTIPLY_STAGE]),
      .partial_valid (sweep_valid[MULTIPLY_STAGE+1]),
      .coefficient   (coefficients_a[COMPLEX_BITS*lane +: COMPLEX_BITS]),
      .operand       (operand[MULTIPLY_STAGE][COMPLEX_BITS*lane +: COMPLEX_BITS]),
      .product_i     (products_a_i[25*lane +: 25]),
      .product_q     (products_a_q[25*lane +: 25])
    );

    complex_multiplier u_lane_b (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .operand_valid (sweep_valid[MULTIPLY_STAGE]),
      .partial_valid (sweep_valid[MULTIPLY_STAGE+1]),
      .coefficient   (coefficients_b[COMPLEX_BITS*lane +: COMPLEX_BITS]),
      .operand       (operand[MULTIPLY_STAGE][COMPLEX_BITS*lane +: COMPLEX_BITS]),
      .product_i     (products_b_i[25*lane +: 25]),
      .product_q     (products_b_q[25*lane +: 25])
    );
  end

  chain_accumulator u_accumulator_a (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .product_valid (sweep_valid[SUM_STAGE]),
    .product_first (sweep_start[SUM_STAGE]),
    .sum_done      (sweep_end[SUM_STAGE+1]),
    .products_i    (products_a_i),
    .products_q    (products_a_q),
    .hold          (hold_a)
  );

  chain_accumulator u_accumulator_b (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .product_valid (sweep_valid[SUM_STAGE]),
    .product_first (sweep_start[SUM_STAGE]),
    .sum_done      (sweep_end[SUM_STAGE+1]),
    .products_i    (products_b_i),
    .products_q    (products_b_q),
    .hold          (hold_b)
  );

  receive_path u_receive (
    .clk           (core_clk),
    .reset_n       (core_rst_n_q),
    .scan_en       (scan_en),
    .rx_in_data    (rx_in_data),
    .rx_in_strobe  (rx_in_strobe),
    .rx_out_data   (rx_out_data),
    .rx_out_strobe (rx_out_strobe),
    .commit        (op_commit_q),
    .commit_enable (op_enable_q),
    .hold          ({hold_b, hold_a})
  );

endmodule
