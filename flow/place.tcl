# Repair and legal placement
source flow/setup.tcl
set out $::env(OUT)
load_stage global_place

estimate_parasitics -placement

# Functional timing holds scan_en constant, and repair_design passes over a
# constant net, which would leave its 17,000 SE loads unbuffered. The case
# analysis is lifted while slew, capacitance and fanout are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max

# Bounded repair: paths that miss by more than a few gates need the RTL, not
# the resizer, and the passes would only spend run time and area on them.
repair_timing -setup -verbose -repair_tns 10 -max_iterations 3000
report_worst_slack -max
report_tns

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $out place
