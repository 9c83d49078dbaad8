module voq_port (clk_core, a, y);
  input clk_core;
  input a;
  output y;
  wire n1;
  wire n2;

  // Two of three cells are SLVT, and one flit macro stands for sixteen.
  BUFx2_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk_core), .D(n2), .QN(y));
  fakeram_256x64 u_macro ();
endmodule
