`timescale 1ns/1ps

module four_state_tb;

  localparam int BUS_BITS = 192;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  `include "fragaria_dut.svh"

  int cycle;
  int unknown_count;
  bit checking;

  // clocks: axi_clk rises on every other core_clk rising edge
  initial begin
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #0.4521;
      core_clk = 1;
      axi_clk = !axi_clk;
      #0.4521;
      core_clk = 0;
    end
  end

  // control outputs, once both resets have ended
  always @(negedge core_clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({coef_ready, rx_out_strobe, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("cycle %0d: unknown control output: coef_ready %b, rx_out_strobe %b, awready %b, wready %b, arready %b, bvalid %b, rvalid %b",
                   cycle, coef_ready, rx_out_strobe, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
        end
      end
    end
  end

  // every data input is unknown throughout, and every handshake input is low but for one
  // transfer of each kind, so that no control output may follow data
  initial begin
    cycle = 0;
    unknown_count = 0;
    checking = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    tx_ref_data = 'x;
    tx_ref_strobe = 0;
    rx_in_data = 'x;
    rx_in_strobe = 0;
    coef_data = 'x;
    coef_valid = 0;
    s_axi_awaddr = 'x;
    s_axi_awvalid = 0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 'x;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_en = 0;
    scan_in = 'x;

    // both resets at their minimum length
    repeat (2 * AXI_RESET_CYCLES) @(negedge core_clk);
    axi_rst_n = 1;
    repeat (CORE_RESET_CYCLES - 2 * AXI_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    checking = 1;

    // a read, a write and a coefficient word, with known handshakes and addresses
    repeat (20) @(negedge core_clk);
    @(negedge core_clk iff !axi_clk);
    s_axi_araddr = 12'h00C;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    while (!(s_axi_arvalid && s_axi_arready === 1'b1)) @(negedge core_clk iff !axi_clk);
    @(negedge core_clk iff !axi_clk);
    s_axi_arvalid = 0;
    s_axi_araddr = 'x;
    while (s_axi_rvalid !== 1'b1) @(negedge core_clk iff !axi_clk);
    $display("cycle %0d: read of IDENT answered %b with %h", cycle, s_axi_rresp, s_axi_rdata);
    s_axi_awaddr = 12'h000;
    s_axi_awvalid = 1;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    while (!(s_axi_awvalid && s_axi_awready === 1'b1)) @(negedge core_clk iff !axi_clk);
    @(negedge core_clk iff !axi_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    while (s_axi_bvalid !== 1'b1) @(negedge core_clk iff !axi_clk);
    $display("cycle %0d: write of CONTROL answered %b", cycle, s_axi_bresp);
    coef_data = {5'b0, 2'd0, 1'b0, 8'h25, 48'hx};
    coef_valid = 1;
    while (!(coef_valid && coef_ready === 1'b1)) @(negedge core_clk);
    $display("cycle %0d: coefficient word taken", cycle);
    @(negedge core_clk);
    coef_valid = 0;
    coef_data = 'x;

    // one TX and one RX strobe with unknown samples
    tx_ref_strobe = 1;
    @(negedge core_clk);
    tx_ref_strobe = 0;
    repeat (5) @(negedge core_clk);
    rx_in_strobe = 1;
    @(negedge core_clk);
    rx_in_strobe = 0;

    repeat (RUN_CYCLES) @(negedge core_clk);
    if (unknown_count == 0) begin
      $display("FOUR-STATE PASS: no control output unknown in %0d cycles after reset", cycle - CORE_RESET_CYCLES);
    end else begin
      $error("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown_count);
    end
    $finish;
  end

endmodule
