# Global routing and repair on its parasitics
source flow/setup.tcl
source flow/hold_fix.tcl
set out $::env(OUT)
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2

global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 50 -verbose

# Repair with global-route parasitics, then legalize and reroute what moved
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -verbose -repair_tns 0 -max_iterations $route_repair_iterations -skip_last_gasp

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing

# Hold, each round's delay cells legalised and routed incrementally
hold_fix $hold_margin_ps $hold_fix_setup_keep_ps $hold_fix_rounds $out/hold_fix.rpt grt \
  {global_route -start_incremental} \
  {global_connect; detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}

report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose

save_stage $out global_route
