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

  // STATUS[15:12], METAL_REVISION, reads 1 since the first metal-only change
  localparam logic [31:0] METAL_REVISION_FIELD = 32'h0000_1000;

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

  // basis source: one frame every FRAME_CYCLES, the pairs of the specification's order
  logic        frames_on;
  int          frame_id;
  int          frame_phase;
  int          frames_sent;
  int          first_basis_cycle [$];

  function automatic logic [COMPLEX_BITS-1:0] basis_value(input int frame, input int order, input int stream);
    return {12'(frame), 4'(order), 4'(stream), 4'hA};
  endfunction

  always @(posedge core_clk) begin
    basis_valid <= 1'b0;
    basis_last <= 1'b0;

    if (!frames_on || !reference_rst_q) begin
      frame_phase <= 0;
    end else begin
      frame_phase <= (frame_phase == FRAME_CYCLES - 1) ? 0 : frame_phase + 1;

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
          first_basis_cycle.push_back(cycle + 1);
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

    // reads ahead of a sweep come after the previous sweep, in word order
    // the first read ahead comes after the previous sweep's last cycle reached the pins
    if (op_read && op_raddr[4:0] == 5'd0 && top_reset_n) begin
      check(sweep_cycle >= SWEEP_CYCLES || sweeps == 0, "read ahead before the previous sweep ended");
    end

    if (read_lagged && !op_valid && top_reset_n) begin
      check(int'(raddr_lagged[4:0]) == prefetch_count, "read-ahead word out of order");
      if (prefetch_count == 0) begin
        prefetch_set = int'(raddr_lagged[7:5]);
      end
      check(int'(raddr_lagged[7:5]) == prefetch_set, "read-ahead set changed");
      prefetch_count++;
    end

    if (op_valid && top_reset_n) begin
      if (op_first) begin
        check(prefetch_count == PREFETCH_WORDS, "sweep without its read-ahead words");
        check(PREFETCH_WORDS == 0 || int'(raddr_lagged[7:5]) == prefetch_set, "sweep reads another set than its read-ahead");
        prefetch_count = 0;
        sweep_cycle = 0;
        sweeps <= sweeps + 1;
        sweep_read_set = int'(raddr_lagged[7:5]);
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
      check(read_lagged, "sweep cycle without its read");
      check(!read_lagged || int'(raddr_lagged[4:0]) == sweep_cycle + PREFETCH_WORDS, "read word out of order");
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

    if (op_commit && top_reset_n) begin
      int expected_cycle;
      commits <= commits + 1;
      if (first_basis_cycle.size() > 0) begin
        expected_cycle = first_basis_cycle.pop_front() - u_sequencer.REFERENCE_LATENCY
                         + ESTIMATE_DELAY - u_sequencer.SLICE_COMMIT_TO_USE;
        check(cycle == expected_cycle, $sformatf("op_commit in cycle %0d, expected %0d", cycle, expected_cycle));
      end
      check(op_enable == enable, "op_enable differs from CONTROL.ENABLE");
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

  // axi master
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
    frame_ids.delete();
    first_basis_cycle.delete();
    window_frame = '{-1, -1, -1};
    prefetch_count = 0;
    sweep_cycle = SWEEP_CYCLES;
  endtask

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

  initial begin
    cycle = 0;
    errors = 0;
    checks = 0;
    register_latency = BUS_LATENCY;
    bus_accesses = 0;
    frame_id = 1;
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
    expect_read(STATUS, METAL_REVISION_FIELD | 32'h0, OKAY);
    expect_write(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(STATUS, METAL_REVISION_FIELD | 32'h0, OKAY);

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
    expect_read(STATUS, METAL_REVISION_FIELD | 32'h0, OKAY);

    // a write to the set in use is dropped; write one to clear
    writes_before = write_count;
    coef_push(coefficient_word(1, 1, 0, 5, 48'hDEAD));
    coef_valid = 1'b0;
    wait_writes_done();
    check(write_count == writes_before, "write to the set in use was not dropped");
    expect_read(STATUS, METAL_REVISION_FIELD | 32'h100, OKAY);
    expect_write(STATUS, 32'h0000_F000, 4'hF, OKAY);
    expect_read(STATUS, METAL_REVISION_FIELD | 32'h100, OKAY);
    expect_write(STATUS, 32'h100, 4'hF, OKAY);
    expect_read(STATUS, METAL_REVISION_FIELD | 32'h0, OKAY);

    // set switch while words for the new set are queued; later words for it are dropped.
    // The sequencer's sweep start sets the pace, since op_first follows it by OPERAND_LAG
    while (!u_sequencer.sweep_first) begin
      wait_core(1);
    end
    writes_before = write_count;
    fork
      begin
        for (int k = 0; k < 6; k++) begin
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
    for (int k = 0; k < 4; k++) begin
      check(memory[k % 4][0][{3'd1, 5'(k)}] == 48'(48'h100 + k), $sformatf("queued word %0d for the new set lost", k));
    end
    check(write_count == writes_before + 4, "words accepted after the request were written");
    wait_core(2 * FRAME_CYCLES);
    expect_read(STATUS, METAL_REVISION_FIELD | 32'h101, OKAY);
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
    expect_read(STATUS, METAL_REVISION_FIELD | 32'h1, OKAY);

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
    expect_read(STATUS, METAL_REVISION_FIELD | 32'h4, OKAY);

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
      expect_read(STATUS, METAL_REVISION_FIELD | 32'h0, OKAY);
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
    frames_on = 1'b1;
    wait_core(6 * FRAME_CYCLES);

    $display("top_units_tb: LANES %0d ORDERS %0d: core ready %0d cycles after release, commit delay %0d",
             LANES, ORDERS, ready_cycle, u_sequencer.COMMIT_DELAY);
    $display("top_units_tb: axi latency in axi cycles from valid to response: local read %0d, local write %0d, bus read %0d with %0d-cycle bus",
             read_latency, write_latency, bus_read_latency, BUS_LATENCY);
    $display("top_units_tb: %0d sweeps, %0d operand cycles, %0d commits, %0d coefficient writes, %0d bus accesses, %0d checks, %0d errors",
             sweeps, operand_checks, commits, write_count, bus_accesses, checks, errors);
    if (errors != 0 || sweeps < 20 || commits < 20 || operand_checks < 20 * SWEEP_CYCLES) begin
      $fatal(1, "top_units_tb: FAIL");
    end
    $display("top_units_tb: PASS");
    $finish;
  end

endmodule
