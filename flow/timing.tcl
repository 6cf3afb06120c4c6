# Placed timing: setup at the slow corner, hold at the fast one
source flow/setup.tcl
set out $::env(OUT)
load_stage $::env(STAGE)
estimate_parasitics -placement

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set violations [sta::endpoint_violation_count max]

# The unit of a pin is the top of its instance path; ports are their own.
proc unit {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port $name"
  }
  return [lindex [split $name /] 0]
}

set report [open $out/timing.rpt w]
puts $report [format "worst setup slack (slow) %8.1f ps" $setup]
puts $report [format "total negative slack     %8.1f ps" $tns]
puts $report [format "failing setup endpoints  %8d" $violations]
puts $report [format "worst hold slack (fast)  %8.1f ps" $hold]
puts $report ""
puts $report [format "%-3s %8s %6s %-18s %-18s %s" # "slack ps" depth from to "start -> end"]
set rank 0
set paths [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -corner slow]
set paths [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
foreach path [lrange $paths 0 19] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set depth [expr {[llength [get_property $path points]] / 2}]
  puts $report [format "%-3d %8.1f %6d %-18s %-18s %s -> %s" [incr rank] [get_property $path slack] $depth \
    [unit $start] [unit $end] [get_full_name $start] [get_full_name $end]]
}
close $report

report_checks -path_delay max -group_path_count 20 -corner slow -fields {fanout cap slew} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt
vt_count $out/vt.rpt

# Static IR drop with the default activity, as a first look; the sign-off
# figure comes from the workload. The macros' power is not in their views.
set_pdnsim_net_voltage -net VDD -voltage 0.63
tee -file $out/ir.rpt [list analyze_power_grid -net VDD -corner slow -source_type STRAPS]

exec cat $out/timing.rpt >@ stdout
