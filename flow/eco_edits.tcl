# Named edits of the routed ECO (flow/eco.tcl with ECO_ROUTE=1), each taken
# from sign-off's readings of the ECO stage before it (r54: the threshold
# swaps alone, on the same route as here). They name cells and nets of that
# route, so flow/eco.tcl stops when one is missing or is not what is written
# here: after any change to the stages before the ECO, they are read again.
#
# buffer NET LOADS CELL X Y
#   a new buffer at X Y um, input on NET, driving the LOADS (pins of NET)
#   on a new net.
# centre INST
#   a clock buffer moves to the centre of the box of the register clock pins
#   that it drives; the tree's dummy loads on its net (clkload*) move beside it.
# clone INST LOADS
#   a copy of the clock buffer INST at the centre of the LOADS (pins on its
#   output net), input on INST's input net, driving the LOADS on a new net.
#
# Capacitance: u_stack/_6849_ (AOI21x1, the largest AOI21) drives one load,
# u_stack/_6850_/B, 57 um away; 24.4 to 24.6 fF against 23.04, almost all
# wire. A buffer halfway. Its sibling u_stack/_6834_ (AOI21x1 to the buffer
# u_stack/place48935 before u_stack/_6835_, 89 um) was just under the limit
# on r54 and read 23.07 to 23.15 fF on r56, after the first buffer's new
# wire ran beside it: a buffer halfway too.
# Slew: u_node_test/u_xform/align_sum[59]_reg/QN (SDFHx1) drives three loads
# 57 um to the right and its scan successor 33 um up (27.1 fF of wire); 0.335
# ns at SS against 0.32 at the three loads, 0.322 at the flop's own pin and
# the scan input. A buffer near the flop takes the three far loads.
# Clock slew at TT, 29 register clock pins over 60 ps (80 to 89 ps) on five
# leaf nets, each with its buffer 15 to 60 um from its registers, where the
# leaf wire on M2 to M4 makes the slew (on u_node_test/u_xform/align_clk's
# leaf, a BUFx24 in place of the BUFx4 still left 62.9 ps at
# align_recip[77]_reg, read with the cell replaced in sign-off's SS
# parasitics at TT). Four leaf buffers move to their registers; the fifth
# leaf keeps its buffer, and its far register gets a copy of it on the
# parent net, whose loads lie on both sides of that register (the nearest
# 11 um from it).
set eco_edits {
  {buffer u_stack/_2447_ {u_stack/_6850_/B} BUFx4_ASAP7_75t_R 36.8 57.6}
  {buffer u_stack/_2435_ {u_stack/place48935/A} BUFx4_ASAP7_75t_R 46.2 58.3}
  {buffer u_node_test/u_xform/_04681_
    {u_node_test/u_xform/_08128_/A u_node_test/u_xform/_08653_/A u_node_test/u_xform/_08726_/A1}
    BUFx4_ASAP7_75t_R 211.0 126.0}
  {centre clkbuf_4_8__f_u_stack/forward_gclk}
  {centre clkbuf_4_9__f_u_stack/forward_gclk}
  {centre clkbuf_6_31__f_u_node_test/u_box_test/normal_clk}
  {centre clkbuf_6_26_0_u_node_test/u_xform/frame_clk}
  {clone clkbuf_5_23__f_u_node_test/u_xform/align_clk {u_node_test/u_xform/align_recip[77]_reg/CLK}}
}
