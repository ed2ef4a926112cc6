module reset_pipeline (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       top_reset_n,
  output logic       reference_reset_n,
  output logic [3:0] slice_reset_n,
  output logic       core_ready,
  output logic       core_ready_next
);

  // flops from the port to a partition pin, and the partition's own pin flop
  localparam int ROOT_STAGES = 1;
  localparam int CHANNEL_STAGES = 2;
  localparam int PARTITION_STAGES = 1;

  // first cycle, counted from the port's release, in which every partition runs
  localparam int READY_CYCLE = ROOT_STAGES + CHANNEL_STAGES + PARTITION_STAGES;

  logic                          reset_root_n;
  logic [CHANNEL_STAGES-1:0]     reference_channel_n;
  logic [CHANNEL_STAGES-1:0]     slice_channel_n [4];
  logic [READY_CYCLE-2:0]        ready_delay;

  // port register
  always_ff @(posedge clk) begin
    reset_root_n <= core_rst_n;
  end

  // top's own control logic
  always_ff @(posedge clk) begin
    top_reset_n <= reset_root_n;
  end

  // two flops in the channel towards each partition
  always_ff @(posedge clk) begin
    reference_channel_n <= {reference_channel_n[CHANNEL_STAGES-2:0], reset_root_n};
  end

  assign reference_reset_n = reference_channel_n[CHANNEL_STAGES-1];

  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk) begin
      slice_channel_n[s] <= {slice_channel_n[s][CHANNEL_STAGES-2:0], reset_root_n};
    end

    assign slice_reset_n[s] = slice_channel_n[s][CHANNEL_STAGES-1];
  end

  // core ready is low in the first cycle in which the top's own logic sees reset
  always_ff @(posedge clk) begin
    if (!reset_root_n) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[READY_CYCLE-3:0], 1'b1};
    end
  end

  assign core_ready = ready_delay[READY_CYCLE-2];
  assign core_ready_next = reset_root_n & ready_delay[READY_CYCLE-3];

endmodule
