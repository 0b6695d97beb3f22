// Hold buffers on a shift path
module hold_buffers_scan (clk, scan_in, scan_en, d, q);
  input clk;
  input scan_in;
  input scan_en;
  input d;
  output q;
  wire q0, h1, h2, h3, h4;
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(h4), .QN(q0), .SE(scan_en), .SI(scan_in));
  BUFx2_ASAP7_75t_R hold1 (.A(q0), .Y(h1));
  BUFx2_ASAP7_75t_R hold2 (.A(h1), .Y(h2));
  BUFx2_ASAP7_75t_R rebuffer3 (.A(h2), .Y(h3));
  BUFx2_ASAP7_75t_R hold3 (.A(h3), .Y(\h_escaped[0] ));
  BUFx2_ASAP7_75t_R hold4 (.A(d), .Y(h4));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(d), .QN(q), .SE(scan_en), .SI(\h_escaped[0] ));
endmodule
