# Post-route ECO on extracted parasitics: port buffers, slew and hold, then
# detailed routing again
#
# The routed database is extracted with the kit's rules, and on those
# parasitics: every input port that meets logic other than one buffer gets
# one, and every output port that a buffer does not drive alone gets one;
# repair_design mends slew and capacitance with a margin; the hold fix puts
# delay cells before the endpoints that miss the post-route hold margin. Only
# the new and resized cells are legalised (the others are locked around
# detailed_placement), global routing routes the nets whose pins changed
# incrementally, and the detailed router then routes the whole design again
# from the guides (the reason is given where it starts).
source flow/setup.tcl
source flow/hold_fix.tcl
source flow/electrical.tcl
set out $::env(OUT)
set ::clock_tree_built 1
load_stage route
set_thread_count $route_threads
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of the routed wires, extracted in a session of their own
# (flow/extract.tcl), at both timing corners
read_spef -corner slow $out/before.spef
read_spef -corner fast $out/before.spef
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

# Threshold swaps that keep the hold margin. A faster cell shortens the early
# paths through it as well: in r45 flops made SLVT took their scan links to
# the next SI to -4.3 ps, from at least +10 ps before. A swap is left out
# where its output's hold slack is under the margin, which allows for that
# step; the others are made. Hold slacks are read only once the timing paths
# in hand are done with, since reading them updates the timing that those
# point into. Takes a dict of name {inst twin pin}, makes the swaps that it
# keeps and returns the number left out. (Swapping a round's cells together
# and undoing those under the margin was tried on r45: after the undo, setup
# read -816.6 ps on the kit's extraction, so swaps are not taken back.)
proc swap_keeping_hold {swapsVar} {
  upvar $swapsVar swaps
  set left 0
  dict for {name swap} $swaps {
    if {[get_property [lindex $swap 2] slack_min] < $::eco_vt_hold_keep_ps} {
      dict unset swaps $name
      incr left
    }
  }
  dict for {name swap} $swaps {
    lassign $swap inst twin
    $inst swapMaster $twin
  }
  return $left
}

# The SLVT twin of the cell that drives an output pin, with the same
# footprint and pins, as name {inst twin pin} in a dict of swaps. Clock gates,
# delay cells and cells already SLVT keep theirs.
proc add_slvt_swap {swapsVar pin} {
  upvar $swapsVar swaps
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] || [regexp {^(ICG|HB)} $master]} {
    return
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    dict set swaps [$inst getName] [list $inst $twin $pin]
  }
}

# Setup by threshold: every cell that drives a pin on an endpoint's worst
# path under the margin takes its SLVT twin, which has the same footprint and
# pins, so no wire changes. Clock gates and delay cells keep theirs. Rounds
# stop when no endpoint misses, or when the SLVT share would pass its cap.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAP|FILL|DECAP)} $master]} {
    incr logic_cells
    if {[string match *_SL $master]} {
      incr slvt_cells
    }
  }
}
for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
  set swaps [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_vt_margin_ps \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      add_slvt_swap swaps $pin
    }
  }
  set share [expr {100.0 * ($slvt_cells + [dict size $swaps]) / $logic_cells}]
  if {[dict size $swaps] == 0 || $share > $eco_vt_slvt_cap_pct} {
    puts [format "ECO threshold round %d: %d cells to swap, SLVT share would be %.1f%%: stopped" \
            $round [dict size $swaps] $share]
    break
  }
  set hold_kept [swap_keeping_hold swaps]
  if {[dict size $swaps] == 0} {
    puts "ECO threshold round $round: every swap would break the hold margin: stopped"
    break
  }
  incr slvt_cells [dict size $swaps]
  puts [format "ECO threshold round %d: %d cells to SLVT (%.1f%% of %d), %d kept for hold, worst setup %.1f ps, TNS %.1f ns, worst hold %.1f ps" \
          $round [dict size $swaps] $share $logic_cells $hold_kept [worst_slack -max] \
          [expr {[total_negative_slack -max] / 1000.0}] [worst_slack -min]]
}

# Slew by threshold: the driver of each pin over the slew limit takes its
# SLVT twin, whose output is stronger on the same footprint and pins, so no
# wire changes; rounds stop when no driver is left to swap. What stays goes
# to repair_design when the ECO routes. Capacitance is the driver's own limit
# and needs a buffer or a larger cell.
for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
  set swaps [dict create]
  set violators [slew_violators]
  dict for {name value} $violators {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "ECO: slew violator $name not found"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      if {[get_property $driver is_port]} continue
      add_slvt_swap swaps $driver
    }
  }
  set hold_kept [swap_keeping_hold swaps]
  if {[dict size $swaps] == 0} {
    puts "ECO slew round $round: [dict size $violators] pins over the slew limit, no driver to swap ($hold_kept kept for hold)"
    break
  }
  incr slvt_cells [dict size $swaps]
  puts [format "ECO slew round %d: %d pins over the limit, %d drivers to SLVT, %d kept for hold; %d pins over after, worst setup %.1f ps, worst hold %.1f ps" \
          $round [dict size $violators] [dict size $swaps] $hold_kept [sta::max_slew_violation_count] \
          [worst_slack -max] [worst_slack -min]]
}

# Without ECO_ROUTE the stage ends here: threshold swaps need no new wires,
# and the routed database keeps its wiring. Port buffers, slew and hold need
# the router.
if {!$eco_route} {
  check_placement -verbose
  puts "after the threshold swaps alone:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  save_stage $out eco
  exit
}

# The edits' timing runs on one thread. r50's first run stopped with a
# segmentation fault in the delay calculation's worker threads
# (GraphDelayCalc::findDriverArcDelays, read with gdb) at the hold fix's
# first timing update after repair_design; r47 had passed the same point.
set_thread_count 1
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

# Cells that are new or took another size or function are legalised; the
# others stay where they are.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set stem [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
  if {![dict exists $masters $name] || [regsub {_(R|L|SL)$} [dict get $masters $name] {}] ne $stem} {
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

# Detailed routing starts again from the guides, with every wire removed.
# Starting from the existing wires gained no time in this version of the
# router: on r45's wires (r47) its passes took 34 to 36 minutes each, as a
# fresh route's do (r45: 33 to 46), and DRT-1231 (a pin without an access
# point) stopped it three times on scan-enable pins of flops that the ECO had
# not touched, each stop losing the run. The route stage's own router, with
# pin access on the whole design, finished r45 without such a stop. Global
# routing first updates the guides of the nets whose pins changed.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: [llength $changed] new or resized cells on [dict size $touched] nets; wires of all $cleared routed nets removed, guides kept"
write_db $out/edits.odb
set_thread_count $route_threads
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

save_stage $out eco
