// Reuse fault: netlist before the change

module reuse_fault (clk, a, b, c, d, e, f, g, y_bad, y_good, q_bad, q_good, q_rare);
  input clk;
  input [11:0] a;
  input [11:0] b;
  input c, d, e, f, g;
  output y_bad, y_good, q_bad, q_good, q_rare;
  wire a_low, a_mid, a_high, all_a, b_low, b_mid, b_high, no_b, rare, bad, e_n, f_n, good;

  // one state in 2^24: every a high and every b low
  AND4x1_ASAP7_75t_R u_a_low (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(a_low));
  AND4x1_ASAP7_75t_R u_a_mid (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .Y(a_mid));
  AND4x1_ASAP7_75t_R u_a_high (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .Y(a_high));
  AND3x1_ASAP7_75t_R u_all_a (.A(a_low), .B(a_mid), .C(a_high), .Y(all_a));
  NOR4xp25_ASAP7_75t_R u_b_low (.A(b[0]), .B(b[1]), .C(b[2]), .D(b[3]), .Y(b_low));
  NOR4xp25_ASAP7_75t_R u_b_mid (.A(b[4]), .B(b[5]), .C(b[6]), .D(b[7]), .Y(b_mid));
  NOR4xp25_ASAP7_75t_R u_b_high (.A(b[8]), .B(b[9]), .C(b[10]), .D(b[11]), .Y(b_high));
  AND3x1_ASAP7_75t_R u_no_b (.A(b_low), .B(b_mid), .C(b_high), .Y(no_b));
  AND2x2_ASAP7_75t_R u_rare (.A(all_a), .B(no_b), .Y(rare));

  // c and d, or the rare state
  AO21x1_ASAP7_75t_R u_bad (.A1(c), .A2(d), .B(rare), .Y(bad));
  BUFx2_ASAP7_75t_R u_y_bad (.A(bad), .Y(y_bad));

  // e and f, as a NOR of their complements
  INVx1_ASAP7_75t_R u_e_n (.A(e), .Y(e_n));
  INVx1_ASAP7_75t_R u_f_n (.A(f), .Y(f_n));
  NOR2xp33_ASAP7_75t_R u_good (.A(e_n), .B(f_n), .Y(good));
  BUFx2_ASAP7_75t_R u_y_good (.A(good), .Y(y_good));

  DFFHQNx1_ASAP7_75t_R \r_bad$_DFF_P_ (.CLK(clk), .D(c), .QN(q_bad));
  DFFHQNx1_ASAP7_75t_R \r_good$_DFF_P_ (.CLK(clk), .D(e), .QN(q_good));
  DFFHQNx1_ASAP7_75t_R \r_rare$_DFF_P_ (.CLK(clk), .D(g), .QN(q_rare));
endmodule
