// Flops for the scan swap: each register bit becomes DFFHQNx1 with an
// inverter on QN, so D takes the register's next value, as dfflibmap maps this
// cell. With the inverter ahead of D instead, the rtl sign-off check found
// 21,679 of 22,249 next states different from the RTL on a netlist that the
// bench passes. ABC folds the inverter into the logic that the register feeds
// where it can. The scan swap later replaces the flop by the
// SDFH of its size, which also gives QN = !D with SE low.
module \$_DFF_P_ (input C, input D, output Q);
  wire inverted;

  DFFHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(inverted));
  \$_NOT_ _TECHMAP_REPLACE_.q_inverter (.A(inverted), .Y(Q));
endmodule
