// three of the four logic cells are SLVT, so the top holds 6 of 9
module canceller_slice (a, y);
  input a;
  output y;
  wire [2:0] n;
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_1 (.A(n[0]), .Y(n[1]));
  NAND2xp5_ASAP7_75t_SL u_2 (.A(n[1]), .B(a), .Y(n[2]));
  BUFx2_ASAP7_75t_L u_3 (.A(n[2]), .Y(y));
  fakeram_256x64 u_ram (.clk(a));
endmodule
