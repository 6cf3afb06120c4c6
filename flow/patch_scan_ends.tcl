# One-off repair of a database whose chains were stitched again after the tree
# before the scan_drive_output fix (r17 to r20, and r22's input): the restitch
# moved a wire buffer that drove both scan_out[i] and logic, so the logic that
# the old last flop of each chain fed was fed by the new last flop instead.
# The pairs below are each port net's logic load and the flop that fed it in
# the tree stage's database of r20 (read there, before the restitch); chain 6
# took the other branch of the restitch and kept its logic. Each load is moved
# back to its flop's output net between incremental global routes.
# Usage: DB_IN=... DB_OUT=... openroad -exit -no_init flow/patch_scan_ends.tcl
source flow/setup.tcl
read_db $::env(DB_IN)
set ::clock_tree_built 1
constrain
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2
set block [ord::get_db_block]
set pairs {
  0 u_scheduler/load_slew57072 {u_scheduler/g_slot\[29\].u_slot/entry\[1\]_reg}
  1 u_cache/u_miss/load_slew57103 {u_cache/u_miss/g_update\[3\].index_q\[10\]_reg}
  2 u_tri_isect/load_slew57069 {u_tri_isect/e1_z_late\[15\]_reg}
  3 u_tri_isect/load_slew57067 {u_tri_isect/vertex_2\[89\]_reg}
  4 u_node_test/load_slew57074 {u_node_test/way1_node\[509\]_reg}
  5 {u_node_test/u_box_test/tester\[0\].u_tester/load_slew57076} {u_node_test/u_box_test/tester\[0\].u_tester/axis\[2\].u_hi_scale.recip_exp\[4\]_reg}
  7 load_slew57101 {u_fetch/fill_data\[466\]_reg}
}
global_route -start_incremental
foreach {chain load flop} $pairs {
  set buffer [$block findInst $load]
  set source [$block findInst $flop]
  if {$buffer eq "NULL" || $source eq "NULL"} {
    error "chain $chain: $load or $flop is not in the database"
  }
  set input [$buffer findITerm A]
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  if {[$input getNet] ne $port_net} {
    error "chain $chain: $load is not on the net of scan_out\[$chain\]"
  }
  set net [[$source findITerm QN] getNet]
  $input disconnect
  $input connect $net
  puts "chain $chain: $load moved from [$port_net getName] to [$net getName]"
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(DB_OUT)
