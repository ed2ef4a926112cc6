logic core_clk;
logic axi_clk;
logic core_rst_n;
logic axi_rst_n;
logic [BUS_BITS-1:0] tx_ref_data;
logic tx_ref_strobe;
logic [BUS_BITS-1:0] rx_in_data;
logic rx_in_strobe;
logic [BUS_BITS-1:0] rx_out_data;
logic rx_out_strobe;
logic [63:0] coef_data;
logic coef_valid;
logic coef_ready;
logic [11:0] s_axi_awaddr;
logic s_axi_awvalid;
logic s_axi_awready;
logic [31:0] s_axi_wdata;
logic [3:0] s_axi_wstrb;
logic s_axi_wvalid;
logic s_axi_wready;
logic [1:0] s_axi_bresp;
logic s_axi_bvalid;
logic s_axi_bready;
logic [11:0] s_axi_araddr;
logic s_axi_arvalid;
logic s_axi_arready;
logic [31:0] s_axi_rdata;
logic [1:0] s_axi_rresp;
logic s_axi_rvalid;
logic s_axi_rready;
logic scan_en;
logic [23:0] scan_in;
logic [23:0] scan_out;

fragaria_sic dut (
  .core_clk      (core_clk),
  .axi_clk       (axi_clk),
  .core_rst_n    (core_rst_n),
  .axi_rst_n     (axi_rst_n),
  .tx_ref_data   (tx_ref_data),
  .tx_ref_strobe (tx_ref_strobe),
  .rx_in_data    (rx_in_data),
  .rx_in_strobe  (rx_in_strobe),
  .rx_out_data   (rx_out_data),
  .rx_out_strobe (rx_out_strobe),
  .coef_data     (coef_data),
  .coef_valid    (coef_valid),
  .coef_ready    (coef_ready),
  .s_axi_awaddr  (s_axi_awaddr),
  .s_axi_awvalid (s_axi_awvalid),
  .s_axi_awready (s_axi_awready),
  .s_axi_wdata   (s_axi_wdata),
  .s_axi_wstrb   (s_axi_wstrb),
  .s_axi_wvalid  (s_axi_wvalid),
  .s_axi_wready  (s_axi_wready),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bready  (s_axi_bready),
  .s_axi_araddr  (s_axi_araddr),
  .s_axi_arvalid (s_axi_arvalid),
  .s_axi_arready (s_axi_arready),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rready  (s_axi_rready),
  .scan_en       (scan_en),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);
