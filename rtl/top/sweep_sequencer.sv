module sweep_sequencer
  import fragaria_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       sample_valid,
  input  logic       sample_last,
  input  logic       enable,
  input  logic       switch_request,
  input  logic [2:0] set_select,
  input  logic       writes_noted,
  output logic       sweep_start,
  output logic       sweep_active,
  output logic       sweep_reading,
  output logic [4:0] select_index,
  output logic [2:0] sweep_set,
  output logic       sweep_first,
  output logic       sweep_last,
  output logic       read,
  output logic [7:0] read_address,
  output logic       commit,
  output logic       commit_enable,
  output logic [2:0] set_in_use,
  output logic       switch_pending
);

  // partition latencies: tx_ref_strobe at the port to the first basis_valid at the
  // reference pins, and op_commit at the slice pins to the first rx_in cycle at the
  // pins that is cancelled with the new estimate
  localparam int REFERENCE_LATENCY = 8;
  localparam int SLICE_COMMIT_TO_USE = 1;

  // own pipeline depths
  localparam int CAPTURE_STAGES = 1;
  localparam int OPERAND_STAGES = 3;

  // staging start, counted from the strobe at the port, as the first pair leaves the pin registers
  localparam int STAGING_START_CYCLE = REFERENCE_LATENCY + CAPTURE_STAGES;
  // rx_in in cycle ESTIMATE_DELAY is the first to use the estimate, so op_commit reaches the slice pins this early
  localparam int COMMIT_PIN_CYCLE = ESTIMATE_DELAY - SLICE_COMMIT_TO_USE;
  // the sequencer raises op_commit OPERAND_STAGES before the pins, counted from staging start
  localparam int COMMIT_DELAY = COMMIT_PIN_CYCLE - OPERAND_STAGES - STAGING_START_CYCLE;
  // commits of up to this many frames are pending at once
  localparam int COMMIT_SLOTS = COMMIT_DELAY / FRAME_CYCLES + 1;

  logic [4:0]              sweep_index;
  logic                    staging_active;
  logic                    staging_start;
  logic                    switch_now;
  logic [2:0]              frame_set;
  logic                    prefetch_active;
  logic [4:0]              prefetch_word;
  logic [COMMIT_SLOTS-1:0] commit_slot;
  logic [COMMIT_SLOTS-1:0] commit_due;

  // staging start, once per frame
  assign staging_start = sample_valid & ~staging_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staging_active <= 1'b0;
    end else if (sample_last) begin
      staging_active <= 1'b0;
    end else if (sample_valid) begin
      staging_active <= 1'b1;
    end
  end

  // set switch, taken at staging start once the noted writes are done
  assign switch_now = staging_start & switch_pending & ~writes_noted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_in_use <= 3'd0;
      switch_pending <= 1'b0;
      frame_set <= 3'd0;
    end else begin
      if (switch_now) begin
        set_in_use <= set_select;
      end

      if (switch_request) begin
        switch_pending <= 1'b1;
      end else if (switch_now) begin
        switch_pending <= 1'b0;
      end

      if (staging_start) begin
        frame_set <= switch_now ? set_select : set_in_use;
      end
    end
  end

  // sweep once staging holds the frame
  // a copy of the index drives the select, so that the counter keeps a light load
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_start <= 1'b0;
      sweep_active <= 1'b0;
      sweep_index <= 5'd0;
      select_index <= 5'd0;
      sweep_set <= 3'd0;
    end else begin
      sweep_start <= sample_last;

      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_index <= 5'd0;
        select_index <= 5'd0;
        sweep_set <= frame_set;
      end else if (sweep_active) begin
        if (sweep_index == 5'(SWEEP_CYCLES - 1)) begin
          sweep_active <= 1'b0;
        end else begin
          sweep_index <= sweep_index + 5'd1;
          select_index <= sweep_index + 5'd1;
        end
      end
    end
  end

  assign sweep_first = sweep_active & (sweep_index == 5'd0);
  assign sweep_last = sweep_active & (sweep_index == 5'(SWEEP_CYCLES - 1));

  // at 24 cycles a frame the next staging start, and with it a switch, comes
  // before the sweep ends; a sweep's last read reaches the SRAMs two cycles
  // after a coefficient write issued in the same cycle would, so the sweep
  // holds its set for the writes a cycle beyond its end, and the read table
  // blocks the cycle after that
  if (BANKS > 1) begin : g_sweep_tail
    logic sweep_tail;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sweep_tail <= 1'b0;
      end else begin
        sweep_tail <= sweep_last;
      end
    end

    assign sweep_reading = sweep_active | sweep_tail;
  end else begin : g_sweep_only
    assign sweep_reading = sweep_active;
  end

  // coefficient reads, with six lanes the first words ahead of the sweep
  if (PREFETCH_WORDS > 0) begin : g_prefetch
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        prefetch_active <= 1'b0;
        prefetch_word <= 5'd0;
      end else if (staging_start) begin
        prefetch_active <= 1'b1;
        prefetch_word <= 5'd0;
      end else if (prefetch_active) begin
        if (prefetch_word == 5'(PREFETCH_WORDS - 1)) begin
          prefetch_active <= 1'b0;
        end else begin
          prefetch_word <= prefetch_word + 5'd1;
        end
      end
    end
  end else begin : g_direct
    assign prefetch_active = 1'b0;
    assign prefetch_word = 5'd0;
  end

  if (BANKS > 1) begin : g_pairs
    logic [4:0] pair;

    // a word pair in every sweep cycle but each fourth, one cycle after its
    // first use, which the slice's selection stage allows
    assign pair = sweep_index - 5'd1 - {2'd0, sweep_index[4:2]};
    assign read = sweep_active & (sweep_index[1:0] != 2'd0);
    assign read_address = {sweep_set, pair[3:0], 1'b0};
  end else begin : g_words
    assign read = prefetch_active | sweep_active;

    always_comb begin
      if (prefetch_active) begin
        read_address = {frame_set, prefetch_word};
      end else begin
        read_address = {sweep_set, sweep_index + 5'(PREFETCH_WORDS)};
      end
    end
  end

  // estimate commit at a fixed distance from staging start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_slot <= COMMIT_SLOTS'(1);
    end else if (staging_start) begin
      commit_slot <= (commit_slot << 1) | (commit_slot >> (COMMIT_SLOTS - 1));
    end
  end

  for (genvar slot = 0; slot < COMMIT_SLOTS; slot++) begin : g_commit
    logic       active;
    logic [6:0] count;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        active <= 1'b0;
        count <= 7'd0;
      end else if (staging_start && commit_slot[slot]) begin
        active <= 1'b1;
        count <= 7'(COMMIT_DELAY - 1);
      end else if (active) begin
        if (count == 7'd0) begin
          active <= 1'b0;
        end else begin
          count <= count - 7'd1;
        end
      end
    end

    assign commit_due[slot] = active & (count == 7'd0);
  end

  // with ENABLE 0 and no frame's commit for QUIET_CYCLES cycles, a commit of
  // its own clears the estimates, so that cancellation also stops while TX
  // frames are stopped; a frame that comes within that distance of the last
  // one commits first and keeps the frame timing of ENABLE
  localparam int QUIET_CYCLES = 2 * FRAME_CYCLES - 1;

  logic [6:0] quiet_count;
  logic       quiet_commit;

  always_ff @(posedge clk) begin
    if (!reset_n || commit) begin
      quiet_count <= 7'd0;
    end else if (quiet_count != 7'(QUIET_CYCLES)) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  assign quiet_commit = ~enable & (quiet_count == 7'(QUIET_CYCLES));

  assign commit = |commit_due | quiet_commit;
  assign commit_enable = enable;

endmodule
