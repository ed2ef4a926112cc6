`timescale 1ns / 1ps

module top_units_tb;
  import fragaria_pkg::*;

  localparam int TIMEOUT = 400;
  localparam int BUS_LATENCY = 2;
  localparam int FIRST_BASIS_PHASE = 3;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] SET_SELECT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IDENT = 12'h00C;
  localparam logic [11:0] DELAY = 12'h100;
  localparam logic [11:0] REF_STATUS = 12'h120;
  localparam logic [11:0] TAP = 12'h200;

  // the variant's and revision's figures, from the specification and the interface description
`ifdef FRAGARIA_46
  localparam int SPEC_FRAME_CYCLES = 24;
  localparam int SPEC_ESTIMATE_DELAY = 62;
  localparam int SPEC_SAMPLE_SPACING = 48;
  localparam int SAMPLE_RATE = 1;
  localparam bit PAIR_READS = 1'b1;
`else
  localparam int SPEC_FRAME_CYCLES = 36;
  localparam int SPEC_ESTIMATE_DELAY = 72;
  localparam int SPEC_SAMPLE_SPACING = 72;
  localparam int SAMPLE_RATE = 0;
  localparam bit PAIR_READS = 1'b0;
`endif
`ifdef FRAGARIA_FINAL
  localparam int SPEC_SWEEP_CYCLES = 22;
  localparam int SPEC_SET_WORDS = 32;
  localparam int SPEC_READ_AHEAD = 10;
  localparam int SWEEP_READ = 26;
  localparam int WAIT_FIRST = 22;
  localparam int WAIT_LAST = 45;
  localparam int SHIFT_LEAD = PAIR_READS ? 8 : 24;
`else
  localparam int SPEC_SWEEP_CYCLES = 16;
  localparam int SPEC_SET_WORDS = 24;
  localparam int SPEC_READ_AHEAD = 8;
  localparam int SWEEP_READ = 22;
  localparam int WAIT_FIRST = 18;
  localparam int WAIT_LAST = 35;
  localparam int SHIFT_LEAD = PAIR_READS ? 12 : 28;
`endif

  // cycles counted from a frame's TX strobe: the first basis pair at the reference unit's pins, the
  // staging start, the first read ahead and sweep cycle 0's read at the SRAMs (one cycle after
  // op_read at the slice pins), the ENABLE sample and the window shift. The window shifts
  // SHIFT_LEAD cycles before the next frame's staging start writes the staging buffer again
  localparam int SPEC_REFERENCE_LATENCY = 8;
  localparam int STAGING_START = 9;
  localparam int AHEAD_READ = 14;
  localparam int READ_AHEAD = PAIR_READS ? 0 : SPEC_READ_AHEAD;
  localparam int SPEC_OPERAND_LAG = 2;
  localparam int SPEC_DATA_DELAY = 2;
  localparam int ENABLE_SAMPLE = SPEC_ESTIMATE_DELAY - 4;
  localparam int COMMIT_LAG = SPEC_ESTIMATE_DELAY - 1 - ENABLE_SAMPLE;
  localparam int SHIFT_CYCLE = SPEC_FRAME_CYCLES + STAGING_START - SHIFT_LEAD;

  // a switch's staging start is SPEC_FRAME_CYCLES + STAGING_START after the strobe of the frame whose
  // sweep still runs; the offsets run three cycles past that sweep's waits
  localparam int WAIT_OFFSETS = (WAIT_LAST + 3 - SPEC_FRAME_CYCLES - STAGING_START > 3)
                                ? WAIT_LAST + 3 - SPEC_FRAME_CYCLES - STAGING_START : 3;

  // SET_SELECT repeats 6 cycles after a strobe, so that a word noted by the request is still
  // pending at the next staging start in each variant and revision
  localparam int REPEAT_OFFSET = 6;

  // read-only fields of STATUS: METAL_REVISION, 1 since the first metal-only change, and SAMPLE_RATE
  localparam logic [31:0] STATUS_FIXED = {14'd0, 2'(SAMPLE_RATE), 4'd1, 12'd0};

  // clocks with coincident rising edges, axi at half the core rate
  logic core_clk = 1'b1;
  logic axi_clk = 1'b0;

  always #5 core_clk = ~core_clk;
  always #10 axi_clk = ~axi_clk;

  logic                                 core_rst_n;
  logic                                 axi_rst_n;
  logic                                 scan_en;

  logic [11:0]                          s_axi_awaddr;
  logic                                 s_axi_awvalid;
  logic                                 s_axi_awready;
  logic [31:0]                          s_axi_wdata;
  logic [3:0]                           s_axi_wstrb;
  logic                                 s_axi_wvalid;
  logic                                 s_axi_wready;
  logic [1:0]                           s_axi_bresp;
  logic                                 s_axi_bvalid;
  logic                                 s_axi_bready;
  logic [11:0]                          s_axi_araddr;
  logic                                 s_axi_arvalid;
  logic                                 s_axi_arready;
  logic [31:0]                          s_axi_rdata;
  logic [1:0]                           s_axi_rresp;
  logic                                 s_axi_rvalid;
  logic                                 s_axi_rready;

  logic [63:0]                          coef_data;
  logic                                 coef_valid;
  logic                                 coef_ready;

  logic                                 top_reset_n;
  logic                                 reference_reset_n;
  logic [3:0]                           slice_reset_n;
  logic                                 core_ready;
  logic                                 core_ready_next;

  logic                                 basis_valid;
  logic                                 basis_last;
  logic [9:0]                           basis_tag;
  logic [2*COMPLEX_BITS-1:0]            basis_data;
  logic                                 sample_valid;
  logic                                 sample_last;
  logic [ENTRIES*COMPLEX_BITS-1:0]      window;

  logic                                 sweep_start;
  logic                                 select_start;
  logic                                 window_shift;
  logic                                 sweep_active;
  logic                                 sweep_reading;
  logic [4:0]                           select_index;
  logic [2:0]                           sweep_set;
  logic                                 sweep_first;
  logic                                 sweep_last;
  logic                                 read;
  logic [7:0]                           read_address;
  logic                                 commit;
  logic                                 commit_enable;
  logic [2:0]                           set_in_use;
  logic                                 switch_pending;
  logic                                 write_slot;

  logic                                 op_valid;
  logic                                 op_first;
  logic                                 op_last;
  logic [MAX_OPERANDS*COMPLEX_BITS-1:0] op_data;
  logic                                 op_read;
  logic [7:0]                           op_raddr;
  logic                                 op_commit;
  logic                                 op_enable;

  logic [3:0]                           cw_valid;
  logic                                 cw_chain;
  logic [7:0]                           cw_addr;
  logic [2*COMPLEX_BITS-1:0]            cw_data;
  logic                                 writes_pending;
  logic                                 writes_noted;
  logic                                 write_drop;

  logic                                 request;
  logic                                 request_write;
  logic [9:0]                           request_address;
  logic [15:0]                          request_wdata;
  logic                                 axi_in_reset;
  logic                                 complete;
  logic [31:0]                          complete_rdata;
  logic                                 enable;
  logic [2:0]                           set_select;
  logic                                 switch_request;

  logic                                 reg_valid;
  logic                                 reg_write;
  logic [7:0]                           reg_addr;
  logic [15:0]                          reg_wdata;
  logic                                 reg_done;
  logic [15:0]                          reg_rdata;

  // the top's units, wired as in fragaria_sic
  reset_pipeline u_reset (
    .clk               (core_clk),
    .core_rst_n        (core_rst_n),
    .top_reset_n       (top_reset_n),
    .reference_reset_n (reference_reset_n),
    .slice_reset_n     (slice_reset_n),
    .core_ready        (core_ready),
    .core_ready_next   (core_ready_next)
  );

  assign window_shift = (BANKS > 1) ? select_start : sweep_start;

  basis_window u_window (
    .clk          (core_clk),
    .reset_n      (top_reset_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .basis_valid  (basis_valid),
    .basis_last   (basis_last),
    .basis_tag    (basis_tag),
    .basis_data   (basis_data),
    .shift        (window_shift),
    .sample_valid (sample_valid),
    .sample_last  (sample_last),
    .window       (window)
  );

  sweep_sequencer u_sequencer (
    .clk            (core_clk),
    .reset_n        (top_reset_n),
    .sample_valid   (sample_valid),
    .sample_last    (sample_last),
    .enable         (enable),
    .switch_request (switch_request),
    .set_select     (set_select),
    .writes_noted   (writes_noted),
    .sweep_start    (sweep_start),
    .sweep_active   (sweep_active),
    .sweep_reading  (sweep_reading),
    .select_index   (select_index),
    .sweep_set      (sweep_set),
    .sweep_first    (sweep_first),
    .sweep_last     (sweep_last),
    .read           (read),
    .read_address   (read_address),
    .commit         (commit),
    .commit_enable  (commit_enable),
    .set_in_use     (set_in_use),
    .switch_pending (switch_pending)
  );

  operand_select u_select (
    .clk           (core_clk),
    .reset_n       (top_reset_n),
    .window        (window),
    .sweep_active  (sweep_active),
    .select_index  (select_index),
    .sweep_first   (sweep_first),
    .sweep_last    (sweep_last),
    .read          (read),
    .read_address  (read_address),
    .commit        (commit),
    .commit_enable (commit_enable),
    .op_valid      (op_valid),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_data       (op_data),
    .op_read       (op_read),
    .op_raddr      (op_raddr),
    .op_commit     (op_commit),
    .op_enable     (op_enable),
    .write_slot    (write_slot),
    .select_start  (select_start)
  );

  coefficient_port u_coefficient (
    .clk             (core_clk),
    .reset_n         (top_reset_n),
    .scan_en         (scan_en),
    .core_ready_next (core_ready_next),
    .coef_data       (coef_data),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .grant           (write_slot),
    .set_in_use      (set_in_use),
    .sweep_reading   (sweep_reading),
    .sweep_set       (sweep_set),
    .switch_pending  (switch_pending),
    .requested_set   (set_select),
    .switch_request  (switch_request),
    .cw_valid        (cw_valid),
    .cw_chain        (cw_chain),
    .cw_addr         (cw_addr),
    .cw_data         (cw_data),
    .writes_pending  (writes_pending),
    .writes_noted    (writes_noted),
    .write_drop      (write_drop)
  );

  axi_slave u_axi (
    .clk             (axi_clk),
    .rst_n           (axi_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .core_ready      (core_ready),
    .complete        (complete),
    .complete_rdata  (complete_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .in_reset        (axi_in_reset)
  );

  control_registers u_registers (
    .clk             (core_clk),
    .reset_n         (top_reset_n),
    .core_ready      (core_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .axi_in_reset    (axi_in_reset),
    .complete        (complete),
    .complete_rdata  (complete_rdata),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .set_in_use      (set_in_use),
    .switch_pending  (switch_pending),
    .writes_pending  (writes_pending),
    .write_drop      (write_drop),
    .enable          (enable),
    .set_select      (set_select),
    .switch_request  (switch_request)
  );

  int          cycle;
  int          errors;
  int          checks;

  function automatic void check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("top_units_tb: error in cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // reference unit register bus: a register file answering register_latency cycles after reg_valid
  int          register_latency;
  logic [15:0] reference_register [256];
  int          bus_countdown;
  logic [15:0] bus_rdata;
  logic        reference_rst_q;
  int          bus_accesses;

  function automatic void reference_reset_registers();
    for (int a = 0; a < 256; a++) begin
      reference_register[a] = 16'd0;
    end
    for (int t = 0; t < STREAMS; t++) begin
      reference_register[128 + 4 * t] = 16'h0400;
    end
  endfunction

  always @(posedge core_clk) begin
    reference_rst_q <= reference_reset_n;
    reg_done <= 1'b0;

    if (!reference_rst_q) begin
      bus_countdown <= 0;
      reference_reset_registers();
    end else begin
      if (reg_valid) begin
        check(bus_countdown == 0, "register bus access while one is outstanding");
        bus_accesses <= bus_accesses + 1;
        bus_countdown <= register_latency - 1;
        bus_rdata <= reg_write ? 16'd0 : reference_register[reg_addr];
        if (reg_write) begin
          reference_register[reg_addr] = reg_wdata;
        end
      end else if (bus_countdown > 0) begin
        bus_countdown <= bus_countdown - 1;
        if (bus_countdown == 1) begin
          reg_done <= 1'b1;
          reg_rdata <= bus_rdata;
        end
      end
    end
  end

  // the first word that sweep cycle i reads, or -1 in a spare sweep cycle; at 46.08 MS/s pair p
  // is read in sweep cycle p + p / 3 + 1
  function automatic int sweep_word(input int i);
    if (!PAIR_READS) begin
      return READ_AHEAD + i;
    end
    for (int pair = 0; pair < SPEC_SET_WORDS / 2; pair++) begin
      if (pair + pair / 3 + 1 == i) begin
        return 2 * pair;
      end
    end
    return -1;
  endfunction

  // the schedule of each frame that the source sends while the model runs, by cycle at the top's
  // partition pins: reads, sweep cycles, commits, window shifts and staging starts
  bit          model_on;
  int          frame_strobe [$];
  int          frame_set [int];
  int          read_due [int];
  int          read_frame [int];
  int          sweep_due [int];
  int          commit_due [int];
  int          shift_due [int];
  int          staging_due [int];
  int          schedule_checks;

  function automatic void record_frame(input int t);
    int frame;
    int word;

    frame = frame_strobe.size();
    frame_strobe.push_back(t);
    staging_due[t + STAGING_START] = frame;
    for (int k = 0; k < READ_AHEAD; k++) begin
      read_due[t + AHEAD_READ - 1 + k] = k;
      read_frame[t + AHEAD_READ - 1 + k] = frame;
    end
    for (int i = 0; i < SPEC_SWEEP_CYCLES; i++) begin
      word = sweep_word(i);
      if (word >= 0) begin
        read_due[t + SWEEP_READ - 1 + i] = word;
        read_frame[t + SWEEP_READ - 1 + i] = frame;
      end
      sweep_due[t + SWEEP_READ - 1 + SPEC_OPERAND_LAG + i] = i;
    end
    commit_due[t + SPEC_ESTIMATE_DELAY - 1] = frame;
    shift_due[t + SHIFT_CYCLE] = frame;
  endfunction

  // a word of a running sweep's set waits for the sweep's last read
  function automatic bit sweep_holds(input int set, input int y);
    for (int frame = frame_strobe.size() - 1; frame >= 0 && frame >= frame_strobe.size() - 4; frame--) begin
      if (frame_set.exists(frame) && frame_set[frame] == set
          && y >= frame_strobe[frame] + WAIT_FIRST && y <= frame_strobe[frame] + WAIT_LAST) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the coefficient port as the interface describes it: each word has its turn, in the order
  // taken, in the first cycle y from two cycles after it was taken in which it is dropped or
  // written; the turn's outcome, SET_IN_USE, SWITCH_PENDING, WRITES_PENDING and WRITE_DROPPED
  // follow cycle by cycle
  typedef struct {
    int          id;
    int          taken;
    logic [63:0] word;
  } taken_word_t;

  taken_word_t word_queue [$];
  taken_word_t cw_due [int];
  int          word_taken_at [int];
  int          words_taken;
  int          last_turn;
  int          last_turn_id;
  bit          last_written;
  int          model_set_in_use;
  bit          model_pending;
  int          model_requested;
  int          request_handshake;
  int          noted_last;
  bit          model_dropped;
  int          model_enable;
  int          enable_history [int];
  int          model_select;
  int          repeats_kept;
  logic [31:0] status_history [int];
  logic [ENTRIES*COMPLEX_BITS-1:0] previous_window;
  bit          previous_reset_n;

  // what the model saw: turns by outcome, waits for a sweep (with a read in the way too, or
  // alone), switches, and ENABLE writes just in time for a frame's sample and just too late
  int          turns_written;
  int          turns_dropped;
  int          sweep_waits;
  int          sweep_only_waits;
  int          writes_in_sweep;
  int          switches;
  int          enable_just_in_time;
  int          enable_just_late;

  // ENABLE samples without a frame
  bit          strobe_seen [int];
  bit          unframed_due [int];
  bit          untimed_at [int];
  bit          samples_untimed;
  int          last_sample;
  int          unframed_commits;
  int          untimed_commits;
  logic        commit_seen [int];

  // register writes by their handshake cycle, and the reads still to be answered
  int          control_at [int];
  int          request_at [int];
  bit          clear_at [int];
  bit          read_is_status [$];
  int          read_handshake [$];
  int          last_request_handshake;
  int          last_write_handshake;
  int          status_checks;

  always @(posedge axi_clk) begin
    if (axi_rst_n && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
      last_write_handshake = cycle;
    end
    if (axi_rst_n && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready && s_axi_wstrb == 4'hF) begin
      if (s_axi_awaddr == CONTROL) begin
        control_at[cycle] = int'(s_axi_wdata[0]);
      end
      if (s_axi_awaddr == SET_SELECT) begin
        request_at[cycle] = int'(s_axi_wdata[2:0]);
        last_request_handshake = cycle;
      end
      if (s_axi_awaddr == STATUS && s_axi_wdata[8]) begin
        clear_at[cycle] = 1'b1;
      end
    end

    if (!axi_rst_n) begin
      read_is_status.delete();
      read_handshake.delete();
    end else begin
      if (s_axi_rvalid && s_axi_rready && read_handshake.size() > 0) begin
        int  handshake;
        bit  is_status;
        handshake = read_handshake.pop_front();
        is_status = read_is_status.pop_front();
        if (is_status && s_axi_rresp == OKAY && status_history.exists(handshake + 1)) begin
          status_checks++;
          check(s_axi_rdata == status_history[handshake + 1],
                $sformatf("STATUS read with its handshake in cycle %0d gave %h, expected %h", handshake, s_axi_rdata,
                          status_history[handshake + 1]));
        end
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_handshake.push_back(cycle);
        read_is_status.push_back(s_axi_araddr == STATUS);
      end
    end
  end

  // the schedule starts afresh whenever the model starts
  function automatic void schedule_reset();
    frame_strobe.delete();
    frame_set.delete();
    read_due.delete();
    read_frame.delete();
    sweep_due.delete();
    commit_due.delete();
    shift_due.delete();
    staging_due.delete();
  endfunction

  always @(posedge core_clk) begin
    int          c;
    int          set;
    int          frame;
    taken_word_t head;
    bit          dropped;
    bit          written;
    bit          wait_read;
    bit          wait_sweep;
    bit          pending;
    bit          noted_pending;
    bit          switch_now;
    bit          pending_before;
    int          previous_turn;
    int          previous_turn_id;
    bit          previous_written;
    int          t;

    c = cycle;

    // ENABLE shows two cycles after the CONTROL write's handshake; a core reset clears it
    if (!core_rst_n) begin
      model_enable = 0;
    end else if (control_at.exists(c - 1)) begin
      model_enable = control_at[c - 1];
    end
    enable_history[c + 1] = model_enable;

    // a core reset ends the model until the bench starts it again, loses every word and clears
    // the switch and the drop flag
    if (!core_rst_n && previous_reset_n) begin
      model_on = 1'b0;
    end
    previous_reset_n = core_rst_n;
    if (!core_rst_n) begin
      word_queue.delete();
      cw_due.delete();
      last_turn = -10;
      last_written = 1'b0;
      model_set_in_use = 0;
      model_pending = 1'b0;
      model_dropped = 1'b0;
      model_select = 0;
      noted_last = -1;
    end

    // ENABLE samples: a frame's, and one without a frame where ENABLE is 0 and no sample came in
    // the last SPEC_SAMPLE_SPACING - 1 cycles; their cycles are not given until a frame's sample
    // after a core reset
    if (!core_rst_n) begin
      samples_untimed = 1'b1;
      strobe_seen.delete();
      unframed_due.delete();
    end else if (strobe_seen.exists(c - ENABLE_SAMPLE)) begin
      samples_untimed = 1'b0;
      last_sample = c;
    end else if (!samples_untimed && enable_history[c] == 0 && c - last_sample >= SPEC_SAMPLE_SPACING) begin
      unframed_due[c + COMMIT_LAG] = 1'b1;
      last_sample = c;
    end
    untimed_at[c] = samples_untimed;
    if (op_commit && top_reset_n) begin
      commit_seen[c] = op_enable;
    end

    check(model_on || !request_at.exists(c - 1), "the bench wrote SET_SELECT while the model is off");
    check(model_on || !(coef_valid && coef_ready), "the bench offered a coefficient word while the model is off");

    dropped = 1'b0;
    written = 1'b0;
    if (model_on) begin
      // the turn of cycle c; a word written in the turn before is still pending in cycle c
      previous_turn = last_turn;
      previous_turn_id = last_turn_id;
      previous_written = last_written;
      if (word_queue.size() > 0 && word_queue[0].taken + 2 <= c) begin
        head = word_queue[0];
        set = int'(head.word[55:53]);
        if (set == model_set_in_use || (model_pending && set == model_requested && head.taken > request_handshake)) begin
          dropped = 1'b1;
        end else begin
          wait_read = read_due.exists(c + 1);
          wait_sweep = sweep_holds(set, c);
          written = !wait_read && !wait_sweep;
          sweep_waits += int'(wait_sweep);
          sweep_only_waits += int'(wait_sweep && !wait_read);
        end
        if (dropped || written) begin
          void'(word_queue.pop_front());
          last_turn = c;
          last_turn_id = head.id;
          last_written = written;
        end
        if (written) begin
          cw_due[c + 1] = head;
          turns_written++;
        end
        turns_dropped += int'(dropped);
      end

      // pending words: from the cycle after the word was taken to its turn, and one cycle
      // longer when it is written
      pending = 1'b0;
      noted_pending = 1'b0;
      foreach (word_queue[k]) begin
        if (word_queue[k].taken < c) begin
          pending = 1'b1;
          noted_pending |= (word_queue[k].id <= noted_last);
        end
      end
      if (last_turn == c) begin
        pending = 1'b1;
        noted_pending |= (last_turn_id <= noted_last);
      end
      if (previous_turn == c - 1 && previous_written) begin
        pending = 1'b1;
        noted_pending |= (previous_turn_id <= noted_last);
      end
      status_history[c] = STATUS_FIXED | {23'd0, model_dropped, 2'd0, pending, model_pending, 1'b0, 3'(model_set_in_use)};

      // a staging start takes a pending switch once none of its noted words is pending
      pending_before = model_pending;
      switch_now = 1'b0;
      if (staging_due.exists(c)) begin
        frame = staging_due[c];
        switch_now = model_pending && !noted_pending;
        frame_set[frame] = switch_now ? model_requested : model_set_in_use;
      end

      // the state of cycle c + 1
      if (switch_now) begin
        model_set_in_use = model_requested;
        model_pending = 1'b0;
        switches++;
      end
      // a write of the pending request's set leaves that request as it is
      if (request_at.exists(c - 1)) begin
        if (pending_before && model_select == request_at[c - 1]) begin
          repeats_kept++;
        end else begin
          model_pending = 1'b1;
          model_requested = request_at[c - 1];
          request_handshake = c - 1;
          noted_last = words_taken - 1;
        end
        model_select = request_at[c - 1];
      end

      // a word taken in cycle c
      if (coef_valid && coef_ready) begin
        word_queue.push_back('{id: words_taken, taken: c, word: coef_data});
        word_taken_at[words_taken] = c;
        words_taken++;
      end

      // the writes at the slice pins
      if (cw_due.exists(c)) begin
        head = cw_due[c];
        check(cw_valid == 4'(1 << head.word[58:57]) && cw_chain == head.word[56] && cw_addr == head.word[55:48] && cw_data == head.word[47:0],
              $sformatf("cw_valid %b chain %b address %h data %h, expected the word %h taken in cycle %0d", cw_valid, cw_chain, cw_addr,
                        cw_data, head.word, head.taken));
        cw_due.delete(c);
        writes_in_sweep += int'(read_due.exists(c - 1) && read_due.exists(c + 1));
      end else begin
        check(cw_valid == 4'd0, $sformatf("cw_valid %b, but no word had its turn in cycle %0d", cw_valid, c - 1));
      end

      // reads, sweep cycles and commits at the pins, from the frame schedule
      schedule_checks++;
      if (read_due.exists(c)) begin
        frame = read_frame[c];
        check(op_read && op_raddr == {3'(frame_set[frame]), 5'(read_due[c])},
              $sformatf("op_read %b at %h, expected word %0d of set %0d for the frame of cycle %0d", op_read, op_raddr, read_due[c],
                        frame_set[frame], frame_strobe[frame]));
      end else begin
        check(!op_read, $sformatf("op_read at %h, where no frame reads", op_raddr));
      end
      if (sweep_due.exists(c)) begin
        check(op_valid && op_first == (sweep_due[c] == 0) && op_last == (sweep_due[c] == SPEC_SWEEP_CYCLES - 1),
              $sformatf("op_valid %b first %b last %b, expected sweep cycle %0d", op_valid, op_first, op_last, sweep_due[c]));
      end else begin
        check(!op_valid, "op_valid outside the sweeps");
      end
      if (commit_due.exists(c)) begin
        frame = commit_due[c];
        t = frame_strobe[frame];
        check(op_commit && op_enable == enable_history[t + ENABLE_SAMPLE],
              $sformatf("op_commit %b op_enable %b, expected the commit of the frame of cycle %0d with ENABLE %0d as in cycle %0d", op_commit,
                        op_enable, t, enable_history[t + ENABLE_SAMPLE], t + ENABLE_SAMPLE));
        enable_just_in_time += int'(control_at.exists(t + ENABLE_SAMPLE - 2) && enable_history[t + ENABLE_SAMPLE] != enable_history[t + ENABLE_SAMPLE - 1]);
        enable_just_late += int'(control_at.exists(t + ENABLE_SAMPLE - 1) && enable_history[t + ENABLE_SAMPLE + 1] != enable_history[t + ENABLE_SAMPLE]);
      end else if (unframed_due.exists(c)) begin
        check(op_commit && !op_enable,
              $sformatf("op_commit %b op_enable %b, expected the sample without a frame of ENABLE 0 in cycle %0d", op_commit, op_enable,
                        c - COMMIT_LAG));
        unframed_commits++;
      end else if (op_commit && untimed_at.exists(c - COMMIT_LAG) && untimed_at[c - COMMIT_LAG]) begin
        check(!op_enable && enable_history[c - COMMIT_LAG] == 0,
              $sformatf("op_commit with op_enable %b before the first frame, with ENABLE %0d in cycle %0d", op_enable,
                        enable_history[c - COMMIT_LAG], c - COMMIT_LAG));
        untimed_commits++;
      end else begin
        check(!op_commit, "op_commit where no frame commits and no sample without a frame is due");
      end

      // the window loads only in the shift cycles
      check((window !== previous_window) == shift_due.exists(c - 1),
            $sformatf("window %s in the cycle after cycle %0d, where %s", (window !== previous_window) ? "changed" : "unchanged", c - 1,
                      shift_due.exists(c - 1) ? "it shifts" : "it holds"));
    end
    previous_window = window;

    // WRITE_DROPPED from the cycle after a drop, cleared two cycles after a write of 1
    if (dropped) begin
      model_dropped = 1'b1;
    end else if (clear_at.exists(c - 1)) begin
      model_dropped = 1'b0;
    end
  end

  // the model starts with no word pending and no frame in flight
  task automatic start_model();
    check(word_queue.size() == 0 && !writes_pending, "the model starts with words pending");
    schedule_reset();
    model_on = 1'b1;
  endtask

  // basis source: one frame every FRAME_CYCLES, the pairs of the specification's order
  logic        frames_on;
  int          frame_id;
  int          frame_phase;
  int          frame_period;
  int          frames_sent;

  function automatic logic [COMPLEX_BITS-1:0] basis_value(input int frame, input int order, input int stream);
    return {12'(frame), 4'(order), 4'(stream), 4'hA};
  endfunction

  always @(posedge core_clk) begin
    basis_valid <= 1'b0;
    basis_last <= 1'b0;

    if (!frames_on || !reference_rst_q) begin
      frame_phase <= 0;
    end else begin
      frame_phase <= (frame_phase == frame_period - 1) ? 0 : frame_phase + 1;

      if (frame_phase >= FIRST_BASIS_PHASE && frame_phase < FIRST_BASIS_PHASE + BASIS_CYCLES) begin
        int pair;
        pair = frame_phase - FIRST_BASIS_PHASE;
        basis_valid <= 1'b1;
        basis_last <= (pair == BASIS_CYCLES - 1);

        if (pair < STREAMS) begin
          basis_tag <= {2'd1, 3'(pair), 2'd0, 3'(pair)};
          basis_data <= {basis_value(frame_id, 1, pair), basis_value(frame_id, 0, pair)};
        end else begin
          int stream;
          stream = 2 * (pair - STREAMS);
          basis_tag <= {2'd2, 3'(stream + 1), 2'd2, 3'(stream)};
          basis_data <= {basis_value(frame_id, 2, stream + 1), basis_value(frame_id, 2, stream)};
        end

        if (pair == 0) begin
          if (model_on && core_ready) begin
            record_frame(cycle + 1 - SPEC_REFERENCE_LATENCY);
          end
          if (core_ready) begin
            strobe_seen[cycle + 1 - SPEC_REFERENCE_LATENCY] = 1'b1;
          end
        end

        if (pair == BASIS_CYCLES - 1) begin
          frame_id <= frame_id + 1;
          frames_sent <= frames_sent + 1;
        end
      end
    end
  end

  // slice side: operands, reads, commits and coefficient memories
  logic [2*COMPLEX_BITS-1:0] memory [4][2][256];
  logic [255:0]              memory_written [4][2];
  int                        frame_ids [$];
  int                        window_frame [3];
  int                        sweep_cycle;
  int                        prefetch_count;
  int                        prefetch_set;
  int                        sweeps;
  int                        sweep_read_set;
  int                        commits;
  int                        operand_checks;
  int                        write_count;

  function automatic logic [COMPLEX_BITS-1:0] expected_entry(input int entry);
    int order;
    int stream;
    int tap;

    if (entry >= ENTRIES) begin
      return '0;
    end
    if (entry < 48) begin
      order = entry / 24;
      stream = (entry % 24) / 3;
      tap = entry % 3;
    end else begin
      order = 2;
      stream = (entry - 48) / 2;
      tap = (entry - 48) % 2;
    end
    if (window_frame[tap] < 0) begin
      return '0;
    end
    return basis_value(window_frame[tap], order, stream);
  endfunction

  // the partitions' pin flops of the reset
  logic [3:0] slice_rst_q;

  always @(posedge core_clk) begin
    slice_rst_q <= slice_reset_n;
    if (core_ready) begin
      check(reference_rst_q && slice_rst_q == 4'hF, "core ready while a partition is in reset");
    end
  end

  // the operands follow the reads by OPERAND_LAG cycles, so the schedule is
  // checked with the reads of that many cycles before
  logic       read_history [OPERAND_LAG+1];
  logic [7:0] raddr_history [OPERAND_LAG+1];
  logic       read_lagged;
  logic [7:0] raddr_lagged;

  // and the operands follow their sweep cycle by DATA_DELAY cycles
  logic                                 data_due [DATA_DELAY+1];
  int                                   data_cycle [DATA_DELAY+1];
  logic [MAX_OPERANDS*COMPLEX_BITS-1:0] data_expected [DATA_DELAY+1];

  always @(posedge core_clk) begin
    data_due[0] = 1'b0;
    read_history[0] = op_read && top_reset_n;
    raddr_history[0] = op_raddr;
    read_lagged = read_history[OPERAND_LAG];
    raddr_lagged = raddr_history[OPERAND_LAG];
    for (int stage = OPERAND_LAG; stage > 0; stage--) begin
      read_history[stage] = read_history[stage-1];
      raddr_history[stage] = raddr_history[stage-1];
    end

    if (top_reset_n) begin
      check(!(op_read && cw_valid != 4'd0), "op_read and cw_valid in one cycle");
      check($onehot0(cw_valid), "cw_valid to more than one slice");
    end

    // the first read of a sweep comes after the previous sweep's last cycle reached the pins
    if (op_read && op_raddr[4:0] == 5'd0 && top_reset_n) begin
      check(sweep_cycle >= SWEEP_CYCLES || sweeps == 0, "first read of a sweep before the previous sweep ended");
    end

    // reads ahead of a sweep in word order; at 46.08 MS/s there are none
    if (read_lagged && !op_valid && top_reset_n) begin
      check(READ_AHEAD > 0, "read outside a sweep cycle");
      check(int'(raddr_lagged[4:0]) == prefetch_count, "read-ahead word out of order");
      if (prefetch_count == 0) begin
        prefetch_set = int'(raddr_lagged[7:5]);
      end
      check(int'(raddr_lagged[7:5]) == prefetch_set, "read-ahead set changed");
      prefetch_count++;
    end

    if (op_valid && top_reset_n) begin
      if (op_first) begin
        check(prefetch_count == READ_AHEAD, "sweep without its read-ahead words");
        check(READ_AHEAD == 0 || int'(raddr_lagged[7:5]) == prefetch_set, "sweep reads another set than its read-ahead");
        prefetch_count = 0;
        sweep_cycle = 0;
        sweeps <= sweeps + 1;
        window_frame[2] = window_frame[1];
        window_frame[1] = window_frame[0];
        window_frame[0] = frame_ids.size() > 0 ? frame_ids.pop_front() : -1;
      end
      data_due[0] = 1'b1;
      data_cycle[0] = sweep_cycle;
      for (int j = 0; j < MAX_OPERANDS; j++) begin
        data_expected[0][COMPLEX_BITS*j +: COMPLEX_BITS] = (j < OPERANDS) ? expected_entry(OPERANDS * sweep_cycle + j) : '0;
      end
      check(op_first == (sweep_cycle == 0), "op_first out of place");
      check(op_last == (sweep_cycle == SWEEP_CYCLES - 1), "op_last out of place");
      if (sweep_word(sweep_cycle) < 0) begin
        check(!read_lagged, "read in a spare sweep cycle");
      end else begin
        check(read_lagged, "sweep cycle without its read");
        check(!read_lagged || int'(raddr_lagged[4:0]) == sweep_word(sweep_cycle), "read word out of order");
        if (sweep_cycle == 0 || (PAIR_READS && sweep_cycle == 1)) begin
          sweep_read_set = int'(raddr_lagged[7:5]);
        end
      end
      check(!read_lagged || int'(raddr_lagged[7:5]) == sweep_read_set, "read set changed within a sweep");
      sweep_cycle++;
    end

    if (data_due[DATA_DELAY] && top_reset_n) begin
      for (int j = 0; j < MAX_OPERANDS; j++) begin
        check(op_data[COMPLEX_BITS*j +: COMPLEX_BITS] === data_expected[DATA_DELAY][COMPLEX_BITS*j +: COMPLEX_BITS],
              $sformatf("sweep cycle %0d operand %0d is %h, expected %h", data_cycle[DATA_DELAY], j,
                        op_data[COMPLEX_BITS*j +: COMPLEX_BITS], data_expected[DATA_DELAY][COMPLEX_BITS*j +: COMPLEX_BITS]));
      end
      operand_checks <= operand_checks + 1;
    end
    for (int stage = DATA_DELAY; stage > 0; stage--) begin
      data_due[stage] = data_due[stage-1];
      data_cycle[stage] = data_cycle[stage-1];
      data_expected[stage] = data_expected[stage-1];
    end

    // the commit's cycle and ENABLE are checked against the frame schedule below
    if (op_commit && top_reset_n) begin
      commits <= commits + 1;
    end

    for (int s = 0; s < 4; s++) begin
      if (cw_valid[s] && top_reset_n) begin
        check(int'(cw_addr[7:5]) != int'(set_in_use), "write to the set in use reached a slice");
        memory[s][cw_chain][cw_addr] = cw_data;
        memory_written[s][cw_chain][cw_addr] = 1'b1;
        write_count <= write_count + 1;
      end
    end
  end

  // the cycle in which SET_IN_USE last changed
  logic [2:0] set_in_use_q;
  int         set_changed_at;

  always @(posedge core_clk) begin
    if (set_in_use !== set_in_use_q) begin
      set_changed_at <= cycle;
    end
    set_in_use_q <= set_in_use;
  end

  // frame bookkeeping for the window model; the source has counted the frame by now
  always @(posedge core_clk) begin
    if (basis_valid && basis_last && core_ready && top_reset_n) begin
      frame_ids.push_back(frame_id - 1);
    end
  end

  // a valid response holds until it is taken
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  logic        response_held;

  always @(posedge axi_clk) begin
    if (response_held) begin
      check(s_axi_rvalid && s_axi_rresp == held_rresp && s_axi_rdata == held_rdata, "read response changed while valid");
    end
    response_held <= s_axi_rvalid && !s_axi_rready && axi_rst_n;
    held_rresp <= s_axi_rresp;
    held_rdata <= s_axi_rdata;
  end

  // axi master; the cycles from a write's start to its handshake are kept for write_at
  int write_lag;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int latency);
    int start;
    int waited;

    @(posedge axi_clk);
    #1;
    start = cycle;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    waited = 0;
    forever begin
      @(negedge axi_clk);
      if (s_axi_awready || waited > TIMEOUT) break;
      waited++;
    end
    check(s_axi_wready, "wready apart from awready");
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    forever begin
      @(negedge axi_clk);
      if (s_axi_bvalid || waited > TIMEOUT) break;
      waited++;
    end
    check(waited <= TIMEOUT, $sformatf("write to %h timed out", address));
    write_lag = last_write_handshake - start;
    response = s_axi_bresp;
    latency = (cycle - start) / 2;
    @(posedge axi_clk);
    #1;
  endtask

  int read_start;
  int handshake_cycle;

  // an axi reset ends the wait, as it resets the master too
  task automatic finish_read_address();
    int waited;

    waited = 0;
    forever begin
      @(negedge axi_clk);
      if (s_axi_arready || !axi_rst_n || waited > TIMEOUT) break;
      waited++;
    end
    check(waited <= TIMEOUT, $sformatf("read address %h not accepted", s_axi_araddr));
    @(posedge axi_clk);
    #1;
    handshake_cycle = cycle;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_read_address(input logic [11:0] address);
    @(posedge axi_clk);
    #1;
    read_start = cycle;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    finish_read_address();
  endtask

  int response_cycle;

  task automatic axi_read_response(output logic [31:0] data, output logic [1:0] response);
    int waited;

    waited = 0;
    forever begin
      @(negedge axi_clk);
      if ((s_axi_rvalid && s_axi_rready) || waited > TIMEOUT) break;
      waited++;
    end
    check(waited <= TIMEOUT, "read response timed out");
    response_cycle = cycle;
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge axi_clk);
    #1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int latency);
    axi_read_address(address);
    axi_read_response(data, response);
    latency = (response_cycle - read_start) / 2;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;

    axi_read(address, data, response, latency);
    check(response == expected_response && data == expected,
          $sformatf("read %h gave %h/%b, expected %h/%b", address, data, response, expected, expected_response));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    int         latency;

    axi_write(address, data, strobe, response, latency);
    check(response == expected_response, $sformatf("write %h gave %b, expected %b", address, response, expected_response));
  endtask

  // coefficient port
  function automatic logic [63:0] coefficient_word(input int slice, input int chain, input int set, input int word,
                                                   input logic [2*COMPLEX_BITS-1:0] data);
    return {5'd0, 2'(slice), 1'(chain), 3'(set), 5'(word), data};
  endfunction

  // called just after a clock edge; leaves the port valid for the next word of a burst
  task automatic coef_push(input logic [63:0] word);
    int waited;

    coef_data = word;
    coef_valid = 1'b1;
    waited = 0;
    forever begin
      @(negedge core_clk);
      if (coef_ready || waited > TIMEOUT) break;
      waited++;
    end
    check(waited <= TIMEOUT, "coefficient word not accepted");
    @(posedge core_clk);
    #1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  task automatic wait_writes_done();
    int waited;

    waited = 0;
    while ((writes_pending || coef_valid) && waited < 10 * TIMEOUT) begin
      wait_core(1);
      waited++;
    end
    check(!writes_pending, "coefficient writes still pending");
  endtask

  int reset_cycle;

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #1;
    reset_cycle = cycle;
    core_rst_n = 1'b0;
    wait_core(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic restart_frames();
    frames_on = 1'b0;
    model_on = 1'b0;
    frame_ids.delete();
    window_frame = '{-1, -1, -1};
    prefetch_count = 0;
    sweep_cycle = SWEEP_CYCLES;
  endtask

  // the source stops after a whole frame, and the frames leave the pipeline; the window keeps
  // the last ones
  task automatic stop_frames();
    while (!(basis_valid && basis_last)) begin
      wait_core(1);
    end
    frames_on = 1'b0;
    model_on = 1'b0;
    wait_core(4 * SPEC_FRAME_CYCLES);
    check(frame_ids.size() == 0 && sweep_cycle == SWEEP_CYCLES, "frames left in the pipeline");
  endtask

  // frames start again once the previous ones have left the pipeline, a given number of core
  // cycles after an axi_clk edge
  task automatic start_frames(input int phase);
    wait_core(4 * SPEC_FRAME_CYCLES);
    @(posedge axi_clk);
    #1;
    wait_core(phase);
    start_model();
    frames_on = 1'b1;
  endtask

  task automatic wait_frame();
    int known;

    known = frame_strobe.size();
    while (frame_strobe.size() == known) begin
      wait_core(1);
    end
  endtask

  // frames pause after a whole frame with the model left on, and resume with the first strobe in a
  // cycle of the given parity, at least a frame period after the last
  task automatic pause_frames();
    while (!(basis_valid && basis_last)) begin
      wait_core(1);
    end
    frames_on = 1'b0;
  endtask

  task automatic resume_frames(input int parity);
    int known;

    known = frame_strobe.size();
    while ((cycle + FIRST_BASIS_PHASE + 1 - SPEC_REFERENCE_LATENCY) % 2 != parity
           || (known > 0 && cycle + FIRST_BASIS_PHASE + 1 - SPEC_REFERENCE_LATENCY < frame_strobe[known - 1] + frame_period)) begin
      wait_core(1);
    end
    frames_on = 1'b1;
    wait_frame();
    check(frame_strobe[known] % 2 == parity, $sformatf("frames resumed with a strobe in cycle %0d", frame_strobe[known]));
  endtask

  // a write with its handshake in the target cycle; an idle slave takes every write the same
  // number of cycles after the axi_clk edge that starts it
  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input int target);
    logic [1:0] write_response;
    int         write_latency;

    check((axi_clk ? cycle + 2 : cycle + 1) + write_lag <= target, $sformatf("write to %h for cycle %0d starts too late", address, target));
    while ((axi_clk ? cycle + 2 : cycle + 1) + write_lag < target) begin
      wait_core(1);
    end
    axi_write(address, data, 4'hF, write_response, write_latency);
    check(write_response == OKAY && last_write_handshake == target,
          $sformatf("write to %h had its handshake in cycle %0d, not %0d", address, last_write_handshake, target));
  endtask

  // the parity of the cycles in which a write can have its handshake
  function automatic int handshake_parity();
    return last_write_handshake % 2;
  endfunction

  // op_commit at the slice pins in cycles first to last: exactly in the due cycles, each with the
  // given op_enable
  function automatic void expect_commits(input int first, input int last, input int due [$], input logic enable,
                                         input string what);
    bit expected;

    for (int c = first; c <= last; c++) begin
      expected = 1'b0;
      foreach (due[k]) begin
        expected |= (due[k] == c);
      end
      if (expected) begin
        check(commit_seen.exists(c) && commit_seen[c] === enable,
              $sformatf("%s: no op_commit with op_enable %b in cycle %0d", what, enable, c));
      end else begin
        check(!commit_seen.exists(c), $sformatf("%s: op_commit in cycle %0d, where none is due", what, c));
      end
    end
  endfunction

  // a hang fails too
  initial begin
    #(500 * 1000);
    $fatal(1, "top_units_tb: FAIL, simulation did not finish");
  end

  // tests
  int          latency;
  int          release_cycle;
  int          ready_cycle;
  int          writes_before;
  logic [1:0]  response;
  logic [31:0] data;
  logic [31:0] status;
  int          read_latency;
  int          write_latency;
  int          bus_read_latency;
  int          first_word;
  int          noted;
  int          old_set;
  int          new_set;
  int          switch_start;
  int          taken;
  bit          enable_value;
  int          strobe;
  int          handshake;
  int          sample;
  int          staging;
  int          first_frame;
  int          first_request;
  int          due [$];
  int          offsets [$];
  bit          backlog_on;

  initial begin
    cycle = 0;
    errors = 0;
    checks = 0;
    register_latency = BUS_LATENCY;
    bus_accesses = 0;
    frame_id = 1;
    frame_period = FRAME_CYCLES;
    frames_sent = 0;
    sweeps = 0;
    commits = 0;
    operand_checks = 0;
    write_count = 0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    coef_valid = 1'b0;
    coef_data = '0;
    basis_tag = '0;
    basis_data = '0;
    reg_rdata = '0;
    restart_frames();
    for (int s = 0; s < 4; s++) begin
      memory_written[s][0] = '0;
      memory_written[s][1] = '0;
    end

    // both resets at their minimum length; nothing is accepted before core ready
    wait_core(16);
    @(posedge axi_clk);
    #1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    start_model();
    release_cycle = cycle;
    coef_valid = 1'b1;
    coef_data = coefficient_word(0, 0, 3, 0, 48'h1);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = IDENT;
    while (!core_ready) begin
      @(negedge core_clk);
      check(!coef_ready && !s_axi_arready && !s_axi_awready, "a port is ready before core ready");
      @(posedge core_clk);
      #1;
    end
    ready_cycle = cycle - release_cycle;
    @(posedge core_clk);
    #1;
    coef_valid = 1'b0;
    finish_read_address();
    axi_read_response(data, response);
    check(data == {16'h5343, 8'(LANES), 8'(ORDERS)} && response == OKAY, $sformatf("IDENT read %h", data));
    wait_writes_done();
    check(memory_written[0][0][8'h60], "word accepted at core ready was not written");

    // local registers and their errors
    axi_read(IDENT, data, response, read_latency);
    axi_write(CONTROL, 32'h1, 4'hF, response, write_latency);
    expect_read(CONTROL, 32'h1, OKAY);
    expect_write(CONTROL, 32'h0, 4'h3, SLVERR);
    expect_read(CONTROL, 32'h1, OKAY);
    expect_write(IDENT, 32'h0, 4'hF, SLVERR);
    expect_write(12'h010, 32'h0, 4'hF, SLVERR);
    expect_read(12'h010, 32'h0, SLVERR);
    expect_read(12'h002, 32'h0, SLVERR);
    expect_read(12'h124, 32'h0, SLVERR);
    expect_read(12'h280, 32'h0, SLVERR);
    expect_write(CONTROL, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_read(CONTROL, 32'h0, OKAY);
    expect_read(STATUS, STATUS_FIXED | 32'h0, OKAY);
    expect_write(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(STATUS, STATUS_FIXED | 32'h0, OKAY);

    // register bus
    expect_write(DELAY + 12'h8, 32'hABCD_0055, 4'hF, OKAY);
    expect_read(DELAY + 12'h8, 32'h0000_0055, OKAY);
    expect_read(TAP + 12'h10, 32'h0000_0400, OKAY);
    expect_write(TAP + 12'h14, 32'h0000_0123, 4'hF, OKAY);
    expect_read(TAP + 12'h14, 32'h0000_0123, OKAY);
    expect_write(TAP + 12'h18, 32'h0000_0777, 4'h7, SLVERR);
    expect_read(TAP + 12'h18, 32'h0000_0000, OKAY);
    axi_read(REF_STATUS, data, response, bus_read_latency);
    check(response == OKAY, "REF_STATUS read failed");

    // frames with coefficient writes into the spare slots
    frames_on = 1'b1;
    axi_write(CONTROL, 32'h1, 4'hF, response, latency);
    for (int k = 0; k < 2 * SET_WORDS; k++) begin
      coef_push(coefficient_word(k % 4, k % 2, 2 + k / SET_WORDS, k % SET_WORDS, 48'(k * 48'h10001 + 1)));
    end
    coef_valid = 1'b0;
    wait_writes_done();
    for (int k = 0; k < 2 * SET_WORDS; k++) begin
      check(memory[k % 4][k % 2][{3'(2 + k / SET_WORDS), 5'(k % SET_WORDS)}] == 48'(k * 48'h10001 + 1),
            $sformatf("coefficient word %0d not in memory", k));
    end
    expect_read(STATUS, STATUS_FIXED | 32'h0, OKAY);

    // a write to the set in use is dropped; write one to clear
    writes_before = write_count;
    coef_push(coefficient_word(1, 1, 0, 5, 48'hDEAD));
    coef_valid = 1'b0;
    wait_writes_done();
    check(write_count == writes_before, "write to the set in use was not dropped");
    expect_read(STATUS, STATUS_FIXED | 32'h100, OKAY);
    expect_write(STATUS, 32'h0000_F000, 4'hF, OKAY);
    expect_read(STATUS, STATUS_FIXED | 32'h100, OKAY);
    expect_write(STATUS, 32'h100, 4'hF, OKAY);
    expect_read(STATUS, STATUS_FIXED | 32'h0, OKAY);

    // set switch while words for the new set are queued; later words for it are dropped.
    // The sequencer's sweep start sets the pace, since op_first follows it by OPERAND_LAG
    while (!u_sequencer.sweep_first) begin
      wait_core(1);
    end
    writes_before = write_count;
    first_word = words_taken;
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          coef_push(coefficient_word(k % 4, 0, 1, k, 48'(48'h100 + k)));
        end
        coef_valid = 1'b0;
      end
      begin
        while (coef_ready) begin
          wait_core(1);
        end
        expect_write(SET_SELECT, 32'h1, 4'hF, OKAY);
        axi_read(STATUS, status, response, latency);
        check((status & 32'h37) == 32'h30, $sformatf("STATUS %h while the switch waits for its writes", status));
      end
    join
    wait_writes_done();

    // the words taken in or before the request's handshake are written, the later ones dropped
    noted = 0;
    for (int k = 0; k < 12; k++) begin
      noted += int'(word_taken_at[first_word + k] <= last_request_handshake);
    end
    for (int k = 0; k < noted; k++) begin
      check(memory[k % 4][0][{3'd1, 5'(k)}] == 48'(48'h100 + k), $sformatf("queued word %0d for the new set lost", k));
    end
    check(noted > 0 && noted < 12, $sformatf("%0d of the 12 words taken before the request", noted));
    check(write_count == writes_before + noted, "words accepted after the request were written");
    wait_core(2 * FRAME_CYCLES);
    expect_read(STATUS, STATUS_FIXED | 32'h101, OKAY);
    expect_read(SET_SELECT, 32'h1, OKAY);
    wait_core(2 * FRAME_CYCLES);
    check(sweep_read_set == 1, "sweeps do not read the new set");

    // the old set can be refilled at once
    expect_write(STATUS, 32'h100, 4'hF, OKAY);
    writes_before = write_count;
    for (int k = 0; k < SET_WORDS; k++) begin
      coef_push(coefficient_word(3, 1, 0, k, 48'(48'h200 + k)));
    end
    coef_valid = 1'b0;
    wait_writes_done();
    check(write_count == writes_before + SET_WORDS, "refill of the old set lost words");
    expect_read(STATUS, STATUS_FIXED | 32'h1, OKAY);

    // a later request replaces a pending one
    while (!u_sequencer.sweep_first) begin
      wait_core(1);
    end
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          coef_push(coefficient_word(2, 1, 4, k, 48'(48'h300 + k)));
        end
        coef_valid = 1'b0;
      end
      begin
        expect_write(SET_SELECT, 32'h3, 4'hF, OKAY);
        expect_write(SET_SELECT, 32'h4, 4'hF, OKAY);
      end
    join
    wait_writes_done();
    wait_core(2 * FRAME_CYCLES);
    expect_read(STATUS, STATUS_FIXED | 32'h4, OKAY);

    // a word for the set of a sweep that still runs after a switch, with its first turn in each
    // cycle from the staging start that takes the switch to three cycles past the sweep's waits;
    // each request comes just after a staging start, so the next one takes it
    for (int offset = 0; offset <= WAIT_OFFSETS; offset++) begin
      old_set = model_set_in_use;
      new_set = (old_set == 5) ? 6 : 5;
      wait_frame();
      wait_core(2);
      expect_write(SET_SELECT, new_set, 4'hF, OKAY);
      switch_start = frame_strobe[frame_strobe.size() - 1] + STAGING_START;
      while (switch_start < last_request_handshake + 2) begin
        switch_start += SPEC_FRAME_CYCLES;
      end
      taken = switch_start + offset - 2;
      check(taken > cycle, $sformatf("the word for cycle %0d comes too late", taken));
      while (cycle < taken) begin
        wait_core(1);
      end
      coef_data = coefficient_word($urandom_range(3), $urandom_range(1), old_set, $urandom_range(SPEC_SET_WORDS - 1), 48'($urandom));
      coef_valid = 1'b1;
      check(coef_ready, "coefficient port not ready for the old set's word");
      wait_core(1);
      coef_valid = 1'b0;
      axi_read(STATUS, status, response, latency);
      wait_writes_done();
      wait_core(SPEC_FRAME_CYCLES);
      check(model_set_in_use == new_set, $sformatf("the switch to set %0d was not taken", new_set));
    end

    // a burst of words for the old set from the cycle after the switch: the first waits for the
    // sweep and the others queue behind it
    old_set = model_set_in_use;
    new_set = (old_set == 5) ? 6 : 5;
    wait_frame();
    wait_core(2);
    expect_write(SET_SELECT, new_set, 4'hF, OKAY);
    switch_start = frame_strobe[frame_strobe.size() - 1] + STAGING_START;
    while (switch_start < last_request_handshake + 2) begin
      switch_start += SPEC_FRAME_CYCLES;
    end
    while (cycle < switch_start - 1) begin
      wait_core(1);
    end
    for (int k = 0; k < 8; k++) begin
      coef_push(coefficient_word(k % 4, k % 2, old_set, k, 48'($urandom)));
    end
    coef_valid = 1'b0;
    wait_writes_done();
    expect_write(STATUS, 32'h100, 4'hF, OKAY);

    // register bus access cut by an axi reset at each cycle of the transfer
    register_latency = 20;
    for (int offset = 0; offset < 32; offset++) begin
      expect_write(DELAY + 12'h14, 32'h11 + offset, 4'hF, OKAY);
      expect_write(DELAY + 12'h18, 32'h66, 4'hF, OKAY);
      fork
        axi_read_address(DELAY + 12'h14);
        begin
          wait_core(offset);
          @(posedge axi_clk);
          #1;
          axi_rst_n = 1'b0;
          s_axi_rready = 1'b0;
          s_axi_arvalid = 1'b0;
          repeat (4) @(posedge axi_clk);
          #1;
          axi_rst_n = 1'b1;
          s_axi_rready = 1'b1;
        end
      join
      expect_read(DELAY + 12'h18, 32'h66, OKAY);
      expect_read(DELAY + 12'h14, 32'h11 + offset, OKAY);
    end

    // core reset at each cycle of a bus read: an error or the right answer, and no hang
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] value;
      value = 32'h20 + offset;
      expect_write(DELAY + 12'h1C, value, 4'hF, OKAY);
      fork
        begin
          axi_read(DELAY + 12'h1C, data, response, latency);
          if (handshake_cycle <= reset_cycle) begin
            check((response == SLVERR && data == 32'd0) || (response == OKAY && data == value),
                  $sformatf("read in flight at a core reset gave %h/%b", data, response));
          end else begin
            check((response == SLVERR && data == 32'd0) || (response == OKAY && data == 32'd0 && handshake_cycle > reset_cycle + 16),
                  $sformatf("read accepted around a core reset gave %h/%b", data, response));
          end
        end
        begin
          wait_core(2 + offset);
          core_reset(16);
        end
      join
      restart_frames();
      expect_read(DELAY + 12'h1C, 32'h0, OKAY);
      expect_read(STATUS, STATUS_FIXED | 32'h0, OKAY);
    end

    // a response that is already valid survives a core reset
    s_axi_rready = 1'b0;
    axi_read_address(IDENT);
    wait_core(8);
    core_reset(16);
    wait_core(8);
    check(s_axi_rvalid && s_axi_rresp == OKAY && s_axi_rdata == {16'h5343, 8'(LANES), 8'(ORDERS)},
          "held response changed by a core reset");
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    #1;
    restart_frames();

    // a write is accepted in the first cycle after an axi reset
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    s_axi_awaddr = CONTROL;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    @(negedge axi_clk);
    while (!s_axi_awready) begin
      @(negedge axi_clk);
    end
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) begin
      @(negedge axi_clk);
    end
    check(s_axi_bresp == OKAY, "write after an axi reset failed");
    @(posedge axi_clk);
    #1;
    expect_read(CONTROL, 32'h1, OKAY);

    // operands and commits after the resets
    start_frames(0);
    wait_core(6 * FRAME_CYCLES);

    // ENABLE as sampled for each frame: CONTROL writes toggle it with their handshakes in every
    // cycle of a frame, with the frames started at both phases of axi_clk
    enable_value = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      stop_frames();
      start_frames(phase);
      wait_core(2 * SPEC_FRAME_CYCLES);
      for (int delay = 0; delay < SPEC_FRAME_CYCLES; delay++) begin
        wait_frame();
        wait_core(delay);
        enable_value = ~enable_value;
        axi_write(CONTROL, {31'd0, enable_value}, 4'hF, response, latency);
      end
    end
    wait_core(4 * SPEC_FRAME_CYCLES);

    // ENABLE 0 with TX strobes stopped, written just after the last frame's load, around the
    // first cycle in which a sample without a frame may come, and well past it
    offsets = '{SPEC_ESTIMATE_DELAY + 1, ENABLE_SAMPLE + SPEC_SAMPLE_SPACING - 3, ENABLE_SAMPLE + SPEC_SAMPLE_SPACING - 2,
                ENABLE_SAMPLE + SPEC_SAMPLE_SPACING - 1, ENABLE_SAMPLE + 2 * SPEC_SAMPLE_SPACING};
    pause_frames();
    foreach (offsets[n]) begin
      axi_write(CONTROL, 32'h1, 4'hF, response, latency);
      resume_frames(((handshake_parity() - offsets[n]) % 2 + 2) % 2);
      repeat (3) begin
        wait_frame();
      end
      pause_frames();
      strobe = frame_strobe[frame_strobe.size() - 1];
      write_at(CONTROL, 32'h0, strobe + offsets[n]);
      handshake = last_write_handshake;
      sample = strobe + ENABLE_SAMPLE + SPEC_SAMPLE_SPACING;
      if (handshake + 2 > sample) begin
        sample = handshake + 2;
      end
      due.delete();
      for (int k = 0; k < 4; k++) begin
        due.push_back(sample + k * SPEC_SAMPLE_SPACING + COMMIT_LAG);
      end

      // ENABLE 1 after the fourth sample, and 0 again long after
      while (cycle <= due[3]) begin
        wait_core(1);
      end
      axi_write(CONTROL, 32'h1, 4'hF, response, latency);
      check(last_write_handshake + 2 <= sample + 4 * SPEC_SAMPLE_SPACING, "ENABLE 1 written too late");
      wait_core(3 * SPEC_SAMPLE_SPACING);
      axi_write(CONTROL, 32'h0, 4'hF, response, latency);
      due.push_back(last_write_handshake + 2 + COMMIT_LAG);
      while (cycle < last_write_handshake + 2 + COMMIT_LAG + SPEC_SAMPLE_SPACING) begin
        wait_core(1);
      end
      expect_commits(strobe + SPEC_ESTIMATE_DELAY, last_write_handshake + 1 + COMMIT_LAG + SPEC_SAMPLE_SPACING, due, 1'b0,
                     $sformatf("ENABLE 0 written %0d cycles after the last strobe (cycle %0d)", handshake - strobe, strobe));
    end

    // strobes SPEC_SAMPLE_SPACING cycles apart, then one cycle more, with ENABLE 0 and 1
    for (int run = 0; run < 3; run++) begin
      axi_write(CONTROL, 32'(run == 2), 4'hF, response, latency);
      frame_period = SPEC_SAMPLE_SPACING + int'(run > 0);
      first_frame = frame_strobe.size();
      resume_frames((cycle + FIRST_BASIS_PHASE + 1 - SPEC_REFERENCE_LATENCY) % 2);
      repeat (3) begin
        wait_frame();
      end
      pause_frames();
      strobe = frame_strobe[frame_strobe.size() - 1];
      due.delete();
      for (int f = first_frame; f < frame_strobe.size(); f++) begin
        due.push_back(frame_strobe[f] + SPEC_ESTIMATE_DELAY - 1);
        if (f > first_frame) begin
          check(frame_strobe[f] - frame_strobe[f - 1] == frame_period, "frames not evenly spaced");
          if (run == 1) begin
            due.push_back(frame_strobe[f] + ENABLE_SAMPLE - 1 + COMMIT_LAG);
          end
        end
      end
      while (cycle < strobe + SPEC_ESTIMATE_DELAY) begin
        wait_core(1);
      end
      expect_commits(frame_strobe[first_frame] + SPEC_ESTIMATE_DELAY - 1, strobe + SPEC_ESTIMATE_DELAY - 1, due, 1'(run == 2),
                     $sformatf("strobes %0d cycles apart with ENABLE %0d", frame_period, run == 2));
    end
    frame_period = FRAME_CYCLES;

    // SET_SELECT repeated once a frame with a backlog of words for the idle sets 4 to 7
    resume_frames(((handshake_parity() - REPEAT_OFFSET) % 2 + 2) % 2);
    expect_write(SET_SELECT, 32'h1, 4'hF, OKAY);
    wait_core(3 * SPEC_FRAME_CYCLES);
    check(set_in_use == 3'd1, "set 1 is not in use");
    for (int k = 0; k < SET_WORDS; k++) begin
      check(memory_written[k % 4][k % 2][{3'd2, 5'(k)}], $sformatf("word %0d of set 2 was never written", k));
    end
    backlog_on = 1'b1;
    fork
      begin
        int n;
        n = 0;
        while (backlog_on) begin
          coef_push(coefficient_word(n % 4, (n / 4) % 2, 4 + (n / 8) % 4, n % SET_WORDS, 48'(48'h500 + n)));
          n++;
        end
        coef_valid = 1'b0;
      end
    join_none
    wait_frame();
    strobe = frame_strobe[frame_strobe.size() - 1];
    for (int f = 1; f <= 16; f++) begin
      write_at(SET_SELECT, 32'h2, strobe + f * SPEC_FRAME_CYCLES + REPEAT_OFFSET);
      if (f == 1) begin
        first_request = last_write_handshake;
      end
    end
    check(frame_strobe[frame_strobe.size() - 1] == strobe + 16 * SPEC_FRAME_CYCLES, "frames not evenly spaced");
    staging = strobe + STAGING_START;
    while (staging < first_request + 2) begin
      staging += SPEC_FRAME_CYCLES;
    end
    check(set_in_use == 3'd2 && set_changed_at <= staging + 2 * SPEC_FRAME_CYCLES + 1,
          $sformatf("SET_IN_USE %0d from cycle %0d, with the request of cycle %0d repeated once a frame", set_in_use, set_changed_at,
                    first_request));
    backlog_on = 1'b0;
    wait_writes_done();
    wait_core(2 * SPEC_FRAME_CYCLES);
    expect_read(STATUS, STATUS_FIXED | 32'h2, OKAY);

    // a repeat whose cycle h + 1 holds the staging start that takes the request
    pause_frames();
    resume_frames(((handshake_parity() - STAGING_START + 1) % 2 + 2) % 2);
    staging = frame_strobe[frame_strobe.size() - 1] + 2 * SPEC_FRAME_CYCLES + STAGING_START;
    write_at(SET_SELECT, 32'h3, staging - SPEC_FRAME_CYCLES + 1);
    write_at(SET_SELECT, 32'h3, staging - 1);
    while (cycle <= staging) begin
      wait_core(1);
    end
    for (int k = 0; k < 2 * SPEC_FRAME_CYCLES; k++) begin
      if (set_in_use != 3'd3 || switch_pending) begin
        check(1'b0, $sformatf("SET_IN_USE %0d and SWITCH_PENDING %b, after the staging start of cycle %0d took the switch to set 3",
                              set_in_use, switch_pending, staging));
        break;
      end
      wait_core(1);
    end
    expect_read(STATUS, STATUS_FIXED | 32'h3, OKAY);
    wait_core(4 * SPEC_FRAME_CYCLES);

    // each case of the schedule seen at least once; at 46.08 MS/s words wait for a running sweep's
    // set, in the final revision also with no read in the way
    if (schedule_checks == 0 || status_checks == 0 || turns_written == 0 || turns_dropped == 0 || switches == 0 || unframed_commits == 0
        || repeats_kept == 0) begin
      errors++;
      $display("top_units_tb: error: a part of the model saw nothing");
    end
    if (PAIR_READS && (sweep_waits == 0 || writes_in_sweep == 0 || (SPEC_SET_WORDS == 32 && sweep_only_waits == 0))) begin
      errors++;
      $display("top_units_tb: error: no word waited for a running sweep, or no word was written inside a sweep");
    end
    if (enable_just_in_time == 0 || enable_just_late == 0) begin
      errors++;
      $display("top_units_tb: error: no CONTROL write met a frame's ENABLE sample at its edge");
    end
    check(FRAME_CYCLES == SPEC_FRAME_CYCLES && ESTIMATE_DELAY == SPEC_ESTIMATE_DELAY && SWEEP_CYCLES == SPEC_SWEEP_CYCLES
          && SET_WORDS == SPEC_SET_WORDS && OPERAND_LAG == SPEC_OPERAND_LAG && DATA_DELAY == SPEC_DATA_DELAY,
          "the package's frame figures differ from the specification's");

    $display("top_units_tb: LANES %0d ORDERS %0d: core ready %0d cycles after release, commit delay %0d",
             LANES, ORDERS, ready_cycle, u_sequencer.COMMIT_DELAY);
    $display("top_units_tb: axi latency in axi cycles from valid to response: local read %0d, local write %0d, bus read %0d with %0d-cycle bus",
             read_latency, write_latency, bus_read_latency, BUS_LATENCY);
    $display("top_units_tb: %0d sweeps, %0d operand cycles, %0d commits, %0d coefficient writes, %0d bus accesses, %0d checks, %0d errors",
             sweeps, operand_checks, commits, write_count, bus_accesses, checks, errors);
    $display("top_units_tb: frame schedule checked in %0d cycles, %0d STATUS reads checked; turns: %0d written (%0d inside a sweep), %0d dropped, %0d switches",
             schedule_checks, status_checks, turns_written, writes_in_sweep, turns_dropped, switches);
    $display("top_units_tb: turns held by a running sweep's set: %0d, %0d of them with no read in the way; ENABLE writes just in time %0d, just too late %0d",
             sweep_waits, sweep_only_waits, enable_just_in_time, enable_just_late);
    $display("top_units_tb: ENABLE samples without a frame: %0d at their given cycles, %0d before the first frame after a reset; %0d SET_SELECT writes kept the pending request",
             unframed_commits, untimed_commits, repeats_kept);

    if (errors != 0 || sweeps < 20 || commits < 20 || operand_checks < 20 * SWEEP_CYCLES) begin
      $fatal(1, "top_units_tb: FAIL");
    end
    $display("top_units_tb: PASS");
    $finish;
  end

endmodule
