# Repair and legal placement
source flow/setup.tcl
set out $::env(OUT)
load_stage global_place

estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100
report_worst_slack -max

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $out place
