// chain 2 is cut after its first flop, and one flop is on no chain
module canceller_slice (core_clk,
    core_rst_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain0_a;
 wire chain1_a;
 wire chain1_b;
 wire chain2_a;
 wire chain2_cut;
 wire chain3_a;
 wire loose_q;
 wire tie_low;

 SDFHx1_ASAP7_75t_R chain0_first (.QN(chain0_a), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_L chain0_last (.QN(scan_out[0]), .D(core_rst_n), .SE(scan_en), .SI(chain0_a), .CLK(core_clk));
 SDFHx2_ASAP7_75t_R chain1_first (.QN(chain1_a), .D(core_rst_n), .SE(scan_en), .SI(scan_in[1]), .CLK(core_clk));
 INVx2_ASAP7_75t_R chain1_inverter (.Y(chain1_b), .A(chain1_a));
 SDFHx1_ASAP7_75t_SL chain1_last (.QN(scan_out[1]), .D(core_rst_n), .SE(scan_en), .SI(chain1_b), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R chain2_first (.QN(chain2_a), .D(core_rst_n), .SE(scan_en), .SI(scan_in[2]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R chain2_last (.QN(scan_out[2]), .D(core_rst_n), .SE(scan_en), .SI(tie_low), .CLK(core_clk));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 BUFx2_ASAP7_75t_R chain2_dangling (.Y(chain2_cut), .A(chain2_a));
 SDFHx1_ASAP7_75t_R chain3_only (.QN(chain3_a), .D(core_rst_n), .SE(scan_en), .SI(scan_in[3]), .CLK(core_clk));
 BUFx2_ASAP7_75t_R chain3_out (.Y(scan_out[3]), .A(chain3_a));
 SDFHx1_ASAP7_75t_R loose (.QN(loose_q), .D(core_rst_n), .SE(scan_en), .SI(loose_q), .CLK(core_clk));
endmodule
