module \$_DFF_P_ (input C, input D, output Q);
  wire d_bar;
  INVx1_ASAP7_75t_L invert (.A(D), .Y(d_bar));
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(d_bar), .QN(Q));
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output Q);
  wire d_bar;
  INVx1_ASAP7_75t_L invert (.A(D), .Y(d_bar));
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(d_bar), .SETN(R), .RESETN(1'b1), .QN(Q));
endmodule

module \$_DFF_PN1_ (input C, input D, input R, output Q);
  wire d_bar;
  INVx1_ASAP7_75t_L invert (.A(D), .Y(d_bar));
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(d_bar), .SETN(1'b1), .RESETN(R), .QN(Q));
endmodule
