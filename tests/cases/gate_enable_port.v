// Clock gate enable cases

module gate_enable_port (
  input  clk,
  input  go,
  input  scan_en,
  input  d,
  output q
);
  wire held;
  wire enable;
  wire gated_clk;

  DFFHQNx1_ASAP7_75t_L start_q (.CLK(clk), .D(go), .QN(held));
  AND2x2_ASAP7_75t_L enable_and (.A(go), .B(held), .Y(enable));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L data_q (.CLK(gated_clk), .D(d), .QN(q));
endmodule

module gate_enable_registered (
  input  clk,
  input  go,
  input  scan_en,
  input  d,
  output q
);
  wire held;
  wire gated_clk;

  DFFHQNx1_ASAP7_75t_L start_q (.CLK(clk), .D(go), .QN(held));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(held), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L data_q (.CLK(gated_clk), .D(d), .QN(q));
endmodule
