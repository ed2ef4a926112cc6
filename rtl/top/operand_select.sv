module operand_select
  import fragaria_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic [ENTRIES*COMPLEX_BITS-1:0]       window,
  input  logic                                  sweep_active,
  input  logic [4:0]                            select_index,
  input  logic                                  sweep_first,
  input  logic                                  sweep_last,
  input  logic                                  read,
  input  logic [7:0]                            read_address,
  input  logic                                  commit,
  input  logic                                  commit_enable,
  output logic                                  op_valid,
  output logic                                  op_first,
  output logic                                  op_last,
  output logic [MAX_OPERANDS*COMPLEX_BITS-1:0]  op_data,
  output logic                                  op_read,
  output logic [7:0]                            op_raddr,
  output logic                                  op_commit,
  output logic                                  op_enable,
  output logic                                  write_slot,
  output logic                                  select_start
);

  // sweep cycle i selects candidate i of every operand, in groups of eight
  localparam int GROUPS = (SWEEP_CYCLES + 7) / 8;
  localparam int CANDIDATES = 8 * GROUPS;
  localparam int PADDED_ENTRIES = OPERANDS * CANDIDATES;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       read;
    logic [7:0] raddr;
    logic       commit;
    logic       enable;
  } control_t;

  localparam int INDEX_BITS = 5 * (OPERAND_LAG + DATA_DELAY);

  logic [4:0]              lagged_index;
  logic                    lagged_active;
  logic                    lagged_first;
  logic                    lagged_last;
  logic [COMPLEX_BITS-1:0] entry [PADDED_ENTRIES];
  logic [COMPLEX_BITS-1:0] group_operand [OPERANDS][GROUPS];
  logic [COMPLEX_BITS-1:0] selected_operand [OPERANDS];
  logic [COMPLEX_BITS-1:0] output_operand [OPERANDS];
  logic [1:0]              group_select;
  control_t                control_first;
  control_t                control_second;
  control_t                control_next;

  // entries past the window read as zero
  for (genvar e = 0; e < PADDED_ENTRIES; e++) begin : g_entry
    if (e < ENTRIES) begin : g_window
      assign entry[e] = window[COMPLEX_BITS*e +: COMPLEX_BITS];
    end else begin : g_zero
      assign entry[e] = '0;
    end
  end

  // a sweep cycle follows its reads by OPERAND_LAG cycles, and its
  // operands follow it by DATA_DELAY more; the stages are packed vectors,
  // so that their registers keep their names through synthesis
  if (OPERAND_LAG > 0) begin : g_control_lag
    logic [OPERAND_LAG-1:0] active_stages;
    logic [OPERAND_LAG-1:0] first_stages;
    logic [OPERAND_LAG-1:0] last_stages;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        active_stages <= '0;
        first_stages <= '0;
        last_stages <= '0;
      end else begin
        active_stages <= OPERAND_LAG'({active_stages, sweep_active});
        first_stages <= OPERAND_LAG'({first_stages, sweep_first});
        last_stages <= OPERAND_LAG'({last_stages, sweep_last});
      end
    end

    assign lagged_active = active_stages[OPERAND_LAG-1];
    assign lagged_first = first_stages[OPERAND_LAG-1];
    assign lagged_last = last_stages[OPERAND_LAG-1];
  end else begin : g_control_now
    assign lagged_active = sweep_active;
    assign lagged_first = sweep_first;
    assign lagged_last = sweep_last;
  end

  if (INDEX_BITS > 0) begin : g_index_lag
    logic [INDEX_BITS-1:0] index_stages;

    always_ff @(posedge clk) begin
      index_stages <= INDEX_BITS'({index_stages, select_index});
    end

    assign lagged_index = index_stages[INDEX_BITS-1 -: 5];
  end else begin : g_index_now
    assign lagged_index = select_index;
  end

  // first level, eight to one within each group
  always_ff @(posedge clk) begin
    for (int j = 0; j < OPERANDS; j++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_operand[j][g] <= entry[OPERANDS * (8 * g + int'(lagged_index[2:0])) + j];
      end
    end

    group_select <= lagged_index[4:3];
  end

  // second level, one group of each operand
  always_ff @(posedge clk) begin
    for (int j = 0; j < OPERANDS; j++) begin
      selected_operand[j] <= '0;

      for (int g = 0; g < GROUPS; g++) begin
        if (group_select == 2'(g)) begin
          selected_operand[j] <= group_operand[j][g];
        end
      end
    end
  end

  // op_ output register, unused operands tied to zero
  always_ff @(posedge clk) begin
    output_operand <= selected_operand;
  end

  for (genvar j = 0; j < MAX_OPERANDS; j++) begin : g_operand
    if (j < OPERANDS) begin : g_used
      assign op_data[COMPLEX_BITS*j +: COMPLEX_BITS] = output_operand[j];
    end else begin : g_spare
      assign op_data[COMPLEX_BITS*j +: COMPLEX_BITS] = '0;
    end
  end

  // sweep control follows the operands through the same stages
  assign control_next = '{
    valid:  lagged_active,
    first:  lagged_first,
    last:   lagged_last,
    read:   read,
    raddr:  read_address,
    commit: commit,
    enable: commit_enable
  };

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_first <= '0;
      control_second <= '0;
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_read <= 1'b0;
      op_raddr <= 8'd0;
      op_commit <= 1'b0;
      op_enable <= 1'b0;
    end else begin
      control_first <= control_next;
      control_second <= control_first;
      op_valid <= control_second.valid;
      op_first <= control_second.first;
      op_last <= control_second.last;
      op_read <= control_second.read;
      op_raddr <= control_second.raddr;
      op_commit <= control_second.commit;
      op_enable <= control_second.enable;
    end
  end

  // the router may use a slot that no read takes
  assign write_slot = ~control_second.read;

  // the cycle before the select reads the first operands of a sweep
  assign select_start = control_first.first;

endmodule
