# Post-route ECO on extracted parasitics: threshold swaps, then named edits
# for slew, capacitance and clock slew with only their own nets routed again
#
# The routed database is extracted with the kit's rules, and on those
# parasitics: cells on failing setup paths and drivers of slow pins take
# SLVT, and cells on hold paths under the margin take RVT, all on the same
# footprints and pins, so no wire changes. Unless ECO_ROUTE=0: the named
# edits of flow/eco_edits.tcl follow (buffers on the nets over the slew and
# capacitance limits, clock leaf buffers moved to their registers). Only the
# new and moved cells are legalised (the others are locked around
# detailed_placement), and only the nets on them are routed again, with
# every other wire held (the reason is given where it starts).
source flow/setup.tcl
source flow/hold_fix.tcl
source flow/electrical.tcl
source flow/settings_eco.tcl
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
# wire changes; rounds stop when no driver is left to swap. What stays is
# for the named edits (flow/eco_edits.tcl), which need the router.
# Capacitance is the driver's own limit and needs a buffer or a larger cell.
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

# Hold by threshold: every LVT or SLVT logic cell that drives a pin on the
# worst hold path of an endpoint under the hold margin takes its RVT twin,
# which is slower at every corner on the same footprint and pins, so no wire
# changes. A swap is left out where the setup slack at the cell's output is
# under eco_vt_hold_setup_keep_ps, which covers the slow-corner step of the
# swap and the setup margin. Registers, clock gates and delay cells keep
# theirs, since a register's threshold also moves its own setup and hold
# checks. Paths from input ports take a larger margin: sign-off times hold
# at FF with that corner alone, where the ports' reference pin (the register
# clock pin nearest the mean arrival) is chosen at FF, while here, with both
# corners loaded, it is the pin nearest at both. On r53 the two differed by
# 16.8 ps at FF (u_fetch/fill_data[340]_reg against
# u_node_test/u_xform/align_recip[47]_reg), which is exactly what separated
# this stage's +14.6 ps from sign-off's -2.2 ps at fetch_rsp_data[227], one
# of the only two hold misses at sign-off, both input ports to
# u_fetch/fill_data registers through LVT buffers. What is left stays: the
# named edits add no delay cell.
# The hold rounds time on one thread: on 15 threads the timing update after
# the first round's swaps stopped with a segmentation fault (r54's first run),
# as the edits' timing did in r50's first run.
set_thread_count 1
proc add_rvt_swap {swapsVar pin} {
  upvar $swapsVar swaps
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem] || [regexp {^(ICG|HB|SDF|DFF|DHL|DLL)} $master]} {
    return
  }
  set twin [[ord::get_db] findMaster ${stem}R]
  if {$twin ne "NULL"} {
    dict set swaps [$inst getName] [list $inst $twin $pin]
  }
}
for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
  set swaps [dict create]
  set ends 0
  foreach path_end [find_timing_paths -path_delay min \
                      -slack_max [expr {$eco_hold_margin_ps + $eco_port_hold_extra_ps}] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property [get_property $path_end endpoint] is_port]} continue
    if {![get_property [get_property $path_end startpoint] is_port] &&
        [get_property $path_end slack] >= $eco_hold_margin_ps} continue
    incr ends
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      add_rvt_swap swaps $pin
    }
  }
  set setup_kept 0
  dict for {name swap} $swaps {
    if {[hold_fix_setup [lindex $swap 2]] < $eco_vt_hold_setup_keep_ps} {
      dict unset swaps $name
      incr setup_kept
    }
  }
  if {[dict size $swaps] == 0} {
    puts "ECO hold round $round: $ends endpoints under the margin, no cell to swap ($setup_kept kept for setup)"
    break
  }
  dict for {name swap} $swaps {
    lassign $swap inst twin
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt_cells -1
    }
    $inst swapMaster $twin
  }
  puts [format "ECO hold round %d: %d endpoints under the margin (%.1f ps, %.1f ps from input ports), %d cells to RVT, %d kept for setup; worst hold %.1f ps, worst setup %.1f ps" \
          $round $ends $eco_hold_margin_ps [expr {$eco_hold_margin_ps + $eco_port_hold_extra_ps}] \
          [dict size $swaps] $setup_kept [worst_slack -min] [worst_slack -max]]
}

# Without ECO_ROUTE the stage ends here: threshold swaps need no new wires,
# and the routed database keeps its wiring. The named edits need the router.
# The placement check runs on the saved database in a session of its own:
# in r54's runs, check_placement stopped with a segmentation fault
# (dpl::Opendp::adjustNodesOrient) after the hold rounds in this session,
# and passed on the same swaps made in a fresh one.
if {!$eco_route} {
  puts "after the threshold swaps alone:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  save_stage $out eco
  exec env BUILD=[file dirname $out] openroad -exit -no_init flow/check_placement.tcl >@stdout 2>@1
  exit
}


# Named edits (flow/eco_edits.tcl). Names are matched without the escapes
# that the database may keep.
source flow/eco_edits.tcl
proc eco_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "ECO: no cell $name"
}
proc eco_net {name} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string map {\\ {}} [$net getName]] eq $name} {
      return $net
    }
  }
  error "ECO: no net $name"
}
proc eco_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst pin]} {
    error "ECO: no pin $name"
  }
  set iterm [[eco_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $name"
  }
  return $iterm
}
# Places a cell with its centre at x y (database units); legalised later
proc eco_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
# Centre of the box of some pins' cells, in database units
proc eco_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
# A new cell with input A on a net and output Y on a new net that takes the
# given loads
proc eco_split {master name from loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name made"
  }
  eco_place $inst $x $y
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    if {[$iterm getNet] ne $from} {
      error "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$from getName]"
    }
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  return $inst
}
set edited {}
set edit_nets [dict create]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach edit $eco_edits {
  set kind [lindex $edit 0]
  incr count
  if {$kind eq "buffer"} {
    lassign $edit kind net_name load_names cell x y
    set net [eco_net $net_name]
    set loads [lmap name $load_names {eco_pin $name}]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "ECO: no cell type $cell"
    }
    set inst [eco_split $master eco_buffer_$count $net $loads [expr {$x * $dbu}] [expr {$y * $dbu}]]
    lappend edited $inst
    puts "ECO edit $count: $cell [$inst getName] on [$net getName] for [llength $loads] loads at $x $y um"
  } elseif {$kind eq "centre"} {
    lassign $edit kind name
    set inst [eco_inst $name]
    set net [[$inst findITerm Y] getNet]
    set registers {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        lappend registers $iterm
      }
    }
    lassign [eco_centre $registers] x y
    eco_place $inst $x $y
    lappend edited $inst
    foreach dummy $dummies {
      eco_place $dummy $x $y
      lappend edited $dummy
    }
    puts [format "ECO edit %d: %s to %.1f %.1f um, centre of %d registers, with %d dummy loads" \
            $count $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $registers] [llength $dummies]]
  } elseif {$kind eq "clone"} {
    lassign $edit kind name load_names
    set inst [eco_inst $name]
    set out_net [[$inst findITerm Y] getNet]
    set loads [lmap name $load_names {eco_pin $name}]
    lassign [eco_centre $loads] x y
    set copy [eco_split [$inst getMaster] eco_clock_$count $out_net $loads $x $y]
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    dict set edit_nets [$out_net getName] $out_net
    lappend edited $copy
    puts [format "ECO edit %d: %s copied as %s at %.1f %.1f um for %d loads" \
            $count $name [$copy getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads]]
  } else {
    error "ECO: unknown edit $kind"
  }
}
# Cells that are new or took another size or function are legalised; the
# others stay where they are.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set stem [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
  if {![dict exists $masters $name] || [regsub {_(R|L|SL)$} [dict get $masters $name] {}] ne $stem ||
      $inst in $edited} {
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

# Only the nets on new, moved or resized cells are routed again; every other wire
# stays as it is, so the parasitics that the edits were judged on hold for
# the rest of the design. The detailed router cannot be told to leave routed
# nets alone: from r45's wires (r47) its passes took 34 to 36 minutes each
# and DRT-1231 stopped it three times on scan-enable pins that the ECO had
# not touched; from the guides with every wire removed (r50) it took 2 h 50
# min and its new wiring brought new hold and slew misses. So the open nets
# are routed in a scratch copy of the database in which every other wire is
# a fixed shape (flow/patch_route.tcl), and their wires are copied back here.
set touched $edit_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Copies a routed net's wire from the scratch database, path by path, with
# layers, vias and pins found by name here; its patches, which the binding
# cannot read from the wire, come in order from the list that the scratch
# route wrote from its DEF.
proc copy_wire {source target patches} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$source getWire]
  set wire [odb::dbWire_create $target]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set pending ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    # A path's rule (a clock net's wide wires) follows it as an opcode of its
    # own, so the path starts on the opcode after it.
    if {$op == $odb::dbWireDecoder_RULE} {
      if {$pending eq ""} {
        error "ECO: rule without a path in [$target getName]"
      }
      set rule [$decoder getRule]
      set ndr_name [[$rule getNonDefaultRule] getName]
      set ndr [$block findNonDefaultRule $ndr_name]
      if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule $ndr_name]
      }
      if {$ndr eq "NULL"} {
        error "ECO: no rule $ndr_name for [$target getName]"
      }
      lassign $pending kind first type
      set layer_rule [$ndr getLayerRule [expr {$kind eq "layer" ? $first : [$tech findLayer [[$rule getLayer] getName]]}]]
      $encoder newPath $first $type $layer_rule
      set pending ""
      continue
    }
    if {$pending ne ""} {
      lassign $pending kind first type
      $encoder newPath $first $type
      set pending ""
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      set pending [list layer [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set pending [list junction [dict get $ids [$decoder getJunctionValue]] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$tech findVia [[$decoder getTechVia] getName]]
      if {$via eq "NULL"} {
        error "ECO: no via [[$decoder getTechVia] getName] for [$target getName]"
      }
      dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {[llength $patches] == 0} {
        error "ECO: [$target getName] has more patches in its wire than in the scratch DEF"
      }
      lassign [lindex $patches 0] x0 y0 x1 y1
      set patches [lrange $patches 1 end]
      $encoder addRect $x0 $y0 $x1 $y1
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      set inst [$block findInst [[$iterm getInst] getName]]
      set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [[$iterm getMTerm] getName]]}]
      if {$pin eq "NULL"} {
        error "ECO: no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] for [$target getName]"
      }
      $encoder addITerm $pin
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
    } else {
      error "ECO: wire opcode $op of [$target getName] is not copied"
    }
  }
  $encoder end
  if {[llength $patches] > 0} {
    error "ECO: [$target getName] has fewer patches in its wire than in the scratch DEF"
  }
}

if {[dict size $touched] == 0} {
  error "ECO: the named edits touch no net"
}
puts "ECO: [llength $changed] new, moved or resized cells on [dict size $touched] nets, routed again with every other wire held"

# The bounding box of a net's wire in database units, widened by margin
proc wire_box {net margin} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set box {}
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      set r [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq {}} {
        set box $r
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $r 0])}] [expr {min([lindex $box 1], [lindex $r 1])}] \
                   [expr {max([lindex $box 2], [lindex $r 2])}] [expr {max([lindex $box 3], [lindex $r 3])}]]
      }
    }
  }
  if {$box eq {}} {
    error "ECO: [$net getName] has no wire shape"
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Reads the detailed router's marker report (flow/eco_drc.tcl) into a list of
# {type {net ...} layer x0 y0 x1 y1}, in database units. A line that is not
# read stops the stage.
proc read_markers {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set chan [open $file]
  set type ""
  set nets {}
  while {[gets $chan line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> srcs]} {
      # Names keep their escapes (a clock net's \/): split on blanks, not as a list
      foreach src [regexp -all -inline {\S+} $srcs] {
        if {[regexp {^net:(.+)$} $src -> name]} {
          lappend nets $name
        }
      }
    } elseif {$type ne "" && [regexp {^\s+bbox = \( *(-?[\d.]+), *(-?[\d.]+)\) - \( *(-?[\d.]+), *(-?[\d.]+)\) on Layer (\S+)$} \
                                $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $nets $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                         [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      set type ""
    } else {
      error "ECO: unread line in $file: $line"
    }
  }
  close $chan
  if {$type ne ""} {
    error "ECO: marker without a box in $file"
  }
  return $markers
}

# The open nets are routed in rounds. After each, their wires are copied
# back, and the detailed router's own check runs on the whole design around
# them, in a session of its own (flow/eco_drc.tcl). r56 and r57 showed why:
# the scratch route ended with no violation, yet on the whole design the same
# check found corner-to-corner spacing (M3, 20 nm) between rerouted line ends
# and held nets' VIA23 enclosures, and sign-off's drc and routing checks
# failed on them (held as special shapes, as rectangles of each via's layers
# or as the vias themselves, the router in the scratch copy does not see that
# rule against them; the check on the scratch database of r57 found nothing
# where the whole design had both markers). Each marker between an open net
# and a held one becomes a shape of the held net in the next round's scratch
# copy, filling the gap that broke the rule, so that the router keeps its
# ordinary spacing from it; the held wire itself is not changed. A marker
# that this cannot mend (between open nets alone) stops the stage, as does
# one left after the last round. Markers between held wires alone are counted
# and left: the stage did not change those wires, and the same check in boxes
# of this size reports such markers where r54's sign-off routing check found
# none (on r57's ECO database, 282 markers in the boxes of its 16 nets, 11 of
# them on those nets).
set gaps {}
for {set round 1} {1} {incr round} {
  set names [open $out/patch_nets.txt w]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    puts $names $name
  }
  close $names
  set file [open $out/patch_gaps.txt w]
  foreach gap $gaps {
    puts $file $gap
  }
  close $file
  if {$round == 1} {
    # Access points for the new and moved cells' pins, found here with every
    # shape of the design in place; the scratch route reads them from the
    # database. Run there instead, on the cut-down design, pin access left
    # the router's first pass with 338,000 violations at half way on r56's
    # edits (and on the two nets of the trial on r53), against 102 with it
    # run here.
    set_thread_count $route_threads
    pin_access
  }
  write_db $out/edits.odb
  write_def $out/edits.def
  exec env EDITS=$out/edits.odb EDITS_DEF=$out/edits.def NETS=$out/patch_nets.txt GAPS=$out/patch_gaps.txt \
    OUT=$out/patch.odb openroad -exit -no_init -threads $route_threads flow/patch_route.tcl > $out/patch_route_$round.log 2>@1
  if {![regexp {patch route: 0 violations left} [exec cat $out/patch_route_$round.log]]} {
    error "ECO: the patch route of round $round left violations (see $out/patch_route_$round.log)"
  }

  set patches [dict create]
  set file [open $out/patch.odb.rects]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x0 y0 x1 y1]} {
      error "ECO: unread line in $out/patch.odb.rects: $line"
    }
    dict lappend patches $name [list $x0 $y0 $x1 $y1]
  }
  close $file
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $out/patch.odb
  set scratch_block [[$scratch getChip] getBlock]
  dict for {name net} $touched {
    set source [$scratch_block findNet $name]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
      error "ECO: $name has no wire in the patch route"
    }
    copy_wire $source $net [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
  }
  odb::dbDatabase_destroy $scratch

  # The router's check around every open net's wire, on the whole design
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $out/drc_boxes.txt w]
  dict for {name net} $touched {
    puts $file [wire_box $net $margin]
  }
  close $file
  write_db $out/patched.odb
  exec env ODB=$out/patched.odb BOXES=$out/drc_boxes.txt OUT=$out/drc_$round.rpt \
    openroad -exit -no_init -threads $route_threads flow/eco_drc.tcl > $out/drc_$round.log 2>@1
  file delete $out/patched.odb
  set markers [read_markers $out/drc_$round.rpt]
  set new 0
  set outside 0
  set mended 0
  foreach marker $markers {
    lassign $marker type nets layer x0 y0 x1 y1
    set open_nets {}
    set held_nets {}
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "ECO: marker net $name not in the database"
      }
      if {[dict exists $touched [$net getName]]} {
        lappend open_nets [$net getName]
      } else {
        lappend held_nets [$net getName]
      }
    }
    if {[llength $open_nets] == 0} {
      # Between held wires only, which this stage did not change
      incr outside
      continue
    }
    if {[llength $held_nets] == 0} {
      error "ECO: round $round left a marker that a held shape cannot mend: $marker"
    }
    # A marker of no width or height (shapes that touch) gets one unit
    if {$x1 == $x0} {
      incr x0 -1
      incr x1
    }
    if {$y1 == $y0} {
      incr y0 -1
      incr y1
    }
    puts "ECO:   $type on $layer ($x0 $y0) ($x1 $y1): $nets"
    incr mended
    foreach name $held_nets {
      set gap [list $name $layer $x0 $y0 $x1 $y1]
      if {$gap ni $gaps} {
        lappend gaps $gap
        incr new
      }
    }
  }
  puts "ECO: round $round: [llength $markers] markers of the router's check around the open nets,\
    $mended of them on open nets and $outside between held wires only"
  if {$mended == 0} break
  if {$new == 0} {
    error "ECO: round $round left markers at gaps already held"
  }
  if {$round >= $eco_patch_rounds} {
    error "ECO: markers left after $round rounds of the patch route"
  }
}
puts "ECO: the patch route ended clean in round $round with [llength $gaps] gaps held"

set antennas [check_antennas -report_file $out/antennas.rpt]
puts "antenna violations: $antennas"
if {![design_is_routed]} {
  error "nets are left unrouted"
}

save_stage $out eco
exec env BUILD=[file dirname $out] openroad -exit -no_init flow/check_placement.tcl >@stdout 2>@1
