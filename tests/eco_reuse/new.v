// Reuse fault: netlist of the changed design

module reuse_fault (clk, a, b, c, d, e, f, g, y_bad, y_good, q_bad, q_good, q_rare);
  input clk;
  input [11:0] a;
  input [11:0] b;
  input c, d, e, f, g;
  output y_bad, y_good, q_bad, q_good, q_rare;
  wire _00_, _01_, _02_, _03_, _04_, _05_, _06_, _07_, _08_, _09_, _10_, _11_, _12_, _13_;

  AND4x1_ASAP7_75t_R _20_ (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(_00_));
  AND4x1_ASAP7_75t_R _21_ (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .Y(_01_));
  AND4x1_ASAP7_75t_R _22_ (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .Y(_02_));
  AND3x1_ASAP7_75t_R _23_ (.A(_00_), .B(_01_), .C(_02_), .Y(_03_));
  NOR4xp25_ASAP7_75t_R _24_ (.A(b[0]), .B(b[1]), .C(b[2]), .D(b[3]), .Y(_04_));
  NOR4xp25_ASAP7_75t_R _25_ (.A(b[4]), .B(b[5]), .C(b[6]), .D(b[7]), .Y(_05_));
  NOR4xp25_ASAP7_75t_R _26_ (.A(b[8]), .B(b[9]), .C(b[10]), .D(b[11]), .Y(_06_));
  AND3x1_ASAP7_75t_R _27_ (.A(_04_), .B(_05_), .C(_06_), .Y(_07_));
  AND2x2_ASAP7_75t_R _28_ (.A(_03_), .B(_07_), .Y(_08_));
  AO21x1_ASAP7_75t_R _29_ (.A1(c), .A2(d), .B(_08_), .Y(y_bad));
  INVx1_ASAP7_75t_R _30_ (.A(e), .Y(_09_));
  INVx1_ASAP7_75t_R _31_ (.A(f), .Y(_10_));
  NOR2xp33_ASAP7_75t_R _32_ (.A(_09_), .B(_10_), .Y(y_good));

  // the change: r_bad takes c and d, r_good e and f, r_rare g or the rare state
  AND2x2_ASAP7_75t_R _33_ (.A(c), .B(d), .Y(_11_));
  AND2x2_ASAP7_75t_R _34_ (.A(e), .B(f), .Y(_12_));
  OR2x2_ASAP7_75t_R _35_ (.A(g), .B(_08_), .Y(_13_));

  DFFHQNx1_ASAP7_75t_R \r_bad$_DFF_P_ (.CLK(clk), .D(_11_), .QN(q_bad));
  DFFHQNx1_ASAP7_75t_R \r_good$_DFF_P_ (.CLK(clk), .D(_12_), .QN(q_good));
  DFFHQNx1_ASAP7_75t_R \r_rare$_DFF_P_ (.CLK(clk), .D(_13_), .QN(q_rare));
endmodule
