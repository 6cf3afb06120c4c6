# Post-route ECO on extracted parasitics: port buffers, slew and hold, then
# detailed routing again
#
# The routed database is extracted with the kit's rules, and on those
# parasitics: every input port that meets logic other than one buffer gets
# one, and every output port that a buffer does not drive alone gets one;
# repair_design mends slew and capacitance with a margin; the hold fix puts
# delay cells before the endpoints that miss the post-route hold margin. Only
# the new and resized cells are legalised (the others are locked around
# detailed_placement), the wires of every net whose pins changed are removed,
# global routing routes those nets incrementally, and the detailed router then
# starts from the existing wires: its first three passes reroute only what has
# no wire, and the later ones work around violations.
source flow/setup.tcl
source flow/hold_fix.tcl
set out $::env(OUT)
set ::clock_tree_built 1
load_stage route
set_thread_count $route_threads
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# One process corner in the kit's rules, read at both timing corners
proc extract {spef} {
  define_process_corner -ext_model_index 0 asap7
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    error "extraction wrote no SPEF"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
extract $out/before.spef
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $out/electrical_before.rpt

set block [ord::get_db_block]
set db [ord::get_db]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Port buffers: a buffer at the port's pin, the port's loads (or its driver)
# moved to a new net
proc port_buffer {term kind} {
  set block [ord::get_db_block]
  set net [$term getNet]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [regsub -all {[^A-Za-z0-9_]} [$term getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_port_buffer] "eco_port_$name"]
  if {$buffer eq "NULL"} {
    error "ECO: no port buffer made for [$term getName]"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "eco_port_${name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$kind eq "input"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
}
set port_buffers 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  # buffered: every cell pin on the port's net is a buffer's or a delay
  # cell's, or a tie cell drives an output that is constant by definition
  set buffered 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match TIE* $master]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    puts "ECO: port buffer on [$term getName]"
    port_buffer $term [string tolower [$term getIoType]]
    incr port_buffers
  }
}
puts "ECO: $port_buffers port buffers"

repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct

hold_fix $eco_hold_margin_ps $hold_fix_setup_keep_ps 1 $out/hold_fix.rpt eco {} {}

# Cells that are new or took another master are legalised; the rest stay.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Every net on a changed cell loses its wires and is routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

detailed_route \
  -output_drc $out/route_drc.rpt \
  -droute_end_iter $route_end_iter \
  -save_guide_updates \
  -verbose 1
set antennas [check_antennas -report_file $out/antennas.rpt]
puts "antenna violations: $antennas"
puts "detailed route violations: [detailed_route_num_drvs]"
if {![design_is_routed]} {
  error "nets are left unrouted"
}

extract $out/after.spef
puts "after the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $out/electrical_after.rpt

save_stage $out eco
