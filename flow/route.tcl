# Detailed routing
source flow/setup.tcl
set out $::env(OUT)
set ::clock_tree_built 1
load_stage global_route
set_thread_count $route_threads
set_propagated_clock [all_clocks]

# Signals stay on M2 to M7; M1 carries only the cells' own pins. The layers
# are set as for global routing (detailed_route's own layer options are
# refused as deprecated, DRT-0509).
set_routing_layers -signal $signal_layers -clock $clock_layers
proc route_all {} {
  detailed_route \
    -output_drc $::out/route_drc.rpt \
    -droute_end_iter $::route_end_iter \
    -save_guide_updates \
    -verbose 1
}
route_all

# Antennas: checked on the routed wires, repaired and routed again while any
# remain, three times at most. The kit's technology view gives no antenna
# rules, so on this kit the check is expected to find none; the count is
# printed and kept either way.
set antennas [check_antennas -report_file $out/antennas.rpt]
set antenna_rounds 0
while {$antennas > 0 && $antenna_rounds < 3} {
  repair_antennas
  route_all
  set antennas [check_antennas -report_file $out/antennas.rpt]
  incr antenna_rounds
}
puts "antenna violations: $antennas after $antenna_rounds repair rounds"

puts "detailed route violations: [detailed_route_num_drvs]"
if {![design_is_routed]} {
  error "nets are left unrouted"
}

save_stage $out route
