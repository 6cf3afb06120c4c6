# Repair and legal placement
source flow/setup.tcl
set out $::env(OUT)
load_stage global_place

estimate_parasitics -placement
repair_design -verbose
report_worst_slack -max

# Bounded repair: paths that miss by more than a few gates need the RTL, not
# the resizer, and the passes would only spend run time and area on them.
repair_timing -setup -verbose -repair_tns 50 -max_passes 5
report_worst_slack -max
report_tns

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $out place
