module fragaria_sic (a, y);
  input a;
  output y;
  wire [1:0] s;
  BUFx2_ASAP7_75t_R u_port (.A(a), .Y(s[0]));
  canceller_slice u_slice0 (.a(s[0]), .y(s[1]));
  canceller_slice u_slice1 (.a(s[1]), .y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
