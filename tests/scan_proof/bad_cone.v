// Scan proof fixture: scan_in also reaches the D pin of a register through
// a NAND gate. The proof must fail.
module tiny (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  output q;
  wire n1, n2, se1, qn1, qn2;
  BUFx2_ASAP7_75t_R b0 (.A(scan_in[0]), .Y(n1));
  BUFx2_ASAP7_75t_R b1 (.A(scan_en), .Y(se1));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(se1), .SI(n1), .QN(qn1));
  NAND2xp33_ASAP7_75t_R g0 (.A(n1), .B(d), .Y(n2));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(clk), .D(n2), .QN(qn2));
  AND2x2_ASAP7_75t_R g1 (.A(qn1), .B(qn2), .Y(q));
  assign scan_out[0] = qn1;
endmodule
