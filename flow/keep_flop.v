module \$_DFF_PN1_ (input C, input D, input R, output Q);
  wire q_bar;
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SETN(R), .RESETN(1'b1), .QN(q_bar));
  INVx1_ASAP7_75t_L invert (.A(q_bar), .Y(Q));
endmodule
