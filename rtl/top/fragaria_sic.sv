module fragaria_sic
  import fragaria_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 axi_clk,
  input  logic                                 core_rst_n,
  input  logic                                 axi_rst_n,
  input  logic [STREAMS*COMPLEX_BITS-1:0]      tx_ref_data,
  input  logic                                 tx_ref_strobe,
  input  logic [STREAMS*COMPLEX_BITS-1:0]      rx_in_data,
  input  logic                                 rx_in_strobe,
  output logic [STREAMS*COMPLEX_BITS-1:0]      rx_out_data,
  output logic                                 rx_out_strobe,
  input  logic [63:0]                          coef_data,
  input  logic                                 coef_valid,
  output logic                                 coef_ready,
  input  logic [11:0]                          s_axi_awaddr,
  input  logic                                 s_axi_awvalid,
  output logic                                 s_axi_awready,
  input  logic [31:0]                          s_axi_wdata,
  input  logic [3:0]                           s_axi_wstrb,
  input  logic                                 s_axi_wvalid,
  output logic                                 s_axi_wready,
  output logic [1:0]                           s_axi_bresp,
  output logic                                 s_axi_bvalid,
  input  logic                                 s_axi_bready,
  input  logic [11:0]                          s_axi_araddr,
  input  logic                                 s_axi_arvalid,
  output logic                                 s_axi_arready,
  output logic [31:0]                          s_axi_rdata,
  output logic [1:0]                           s_axi_rresp,
  output logic                                 s_axi_rvalid,
  input  logic                                 s_axi_rready,
  input  logic                                 scan_en,
  input  logic [23:0]                          scan_in,
  output logic [23:0]                          scan_out
);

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

  logic [3:1]                           unused_rx_out_strobe;
  logic [3:0]                           unused_scan_in;

  // core reset
  reset_pipeline u_reset (
    .clk               (core_clk),
    .core_rst_n        (core_rst_n),
    .top_reset_n       (top_reset_n),
    .reference_reset_n (reference_reset_n),
    .slice_reset_n     (slice_reset_n),
    .core_ready        (core_ready),
    .core_ready_next   (core_ready_next)
  );

  // partitions
  reference_unit u_reference (
    .core_clk      (core_clk),
    .core_rst_n    (reference_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .tx_ref_data   (tx_ref_data),
    .tx_ref_strobe (tx_ref_strobe),
    .basis_valid   (basis_valid),
    .basis_last    (basis_last),
    .basis_tag     (basis_tag),
    .basis_data    (basis_data),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata)
  );

  canceller_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .rx_in_data    (rx_in_data[47:0]),
    .rx_in_strobe  (rx_in_strobe),
    .rx_out_data   (rx_out_data[47:0]),
    .rx_out_strobe (rx_out_strobe),
    .op_valid      (op_valid),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_data       (op_data),
    .op_read       (op_read),
    .op_raddr      (op_raddr),
    .op_commit     (op_commit),
    .op_enable     (op_enable),
    .cw_valid      (cw_valid[0]),
    .cw_chain      (cw_chain),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data)
  );

  canceller_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .rx_in_data    (rx_in_data[95:48]),
    .rx_in_strobe  (rx_in_strobe),
    .rx_out_data   (rx_out_data[95:48]),
    .rx_out_strobe (unused_rx_out_strobe[1]),
    .op_valid      (op_valid),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_data       (op_data),
    .op_read       (op_read),
    .op_raddr      (op_raddr),
    .op_commit     (op_commit),
    .op_enable     (op_enable),
    .cw_valid      (cw_valid[1]),
    .cw_chain      (cw_chain),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data)
  );

  canceller_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .rx_in_data    (rx_in_data[143:96]),
    .rx_in_strobe  (rx_in_strobe),
    .rx_out_data   (rx_out_data[143:96]),
    .rx_out_strobe (unused_rx_out_strobe[2]),
    .op_valid      (op_valid),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_data       (op_data),
    .op_read       (op_read),
    .op_raddr      (op_raddr),
    .op_commit     (op_commit),
    .op_enable     (op_enable),
    .cw_valid      (cw_valid[2]),
    .cw_chain      (cw_chain),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data)
  );

  canceller_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .rx_in_data    (rx_in_data[191:144]),
    .rx_in_strobe  (rx_in_strobe),
    .rx_out_data   (rx_out_data[191:144]),
    .rx_out_strobe (unused_rx_out_strobe[3]),
    .op_valid      (op_valid),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_data       (op_data),
    .op_read       (op_read),
    .op_raddr      (op_raddr),
    .op_commit     (op_commit),
    .op_enable     (op_enable),
    .cw_valid      (cw_valid[3]),
    .cw_chain      (cw_chain),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data)
  );
  // top chains are stitched after placement
  assign scan_out[23:20] = 4'd0;
  assign unused_scan_in = scan_in[23:20];

  // window and operand broadcast
  // the select reads the window OPERAND_LAG + DATA_DELAY cycles after each
  // sweep cycle; at 24 cycles a frame a shift at the sweep's start would
  // hand the last two cycles of a final-revision sweep the next frame's
  // entries, so there the window shifts when the select starts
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

  // coefficient writes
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

  // registers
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

endmodule
