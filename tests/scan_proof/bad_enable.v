// Scan proof fixture: the scan flop's SE comes from scan_en through an
// inverter, so it selects SI while scan_en is 0. The proof must fail.
module tiny (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  output q;
  wire n1, se1, qn1;
  BUFx2_ASAP7_75t_R b0 (.A(scan_in[0]), .Y(n1));
  INVx1_ASAP7_75t_R b1 (.A(scan_en), .Y(se1));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(se1), .SI(n1), .QN(qn1));
  INVx1_ASAP7_75t_R i0 (.A(qn1), .Y(q));
  assign scan_out[0] = qn1;
endmodule
