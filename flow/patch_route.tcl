# Routes the few nets of a post-route ECO in a scratch copy of the design,
# where every other wire is held as it is
#
# The detailed router reroutes any regular net that it is given, so in a
# routed database it cannot be told to leave the other nets alone: started on
# the existing wires its passes took 34 to 36 minutes each (r47), and started
# from the guides it routes everything again (r50, 2 h 50 min), which moves
# every parasitic. Here the database with the ECO's edits (EDITS, the open
# nets' wires removed) is cut down to windows around the nets in NETS (one
# name a line): cells outside every window are removed, and every other
# signal net gives its pins and its wire shapes inside the windows to one
# special net, which the router treats as fixed. The router then routes only
# the open nets, against the real shapes around them. The scratch database
# with their wires is written to OUT; flow/eco.tcl copies the wires back.
#
# A prototype, not yet in the flow (ECO_ROUTE is 0 by default). Tried on
# r53's ECO database with the wires of two nets removed
# (u_stack/_2447_ and u_node_test/u_xform/_04681_, the capacitance and slew
# misses): the shapes of 214,210 nets were held in 58 s, but the router's
# first pass took 22 min 54 s on fifteen threads and left 25 violations
# (15 shorts, 6 end-of-line keep-outs), whose cause was not read. Two gaps
# are known: the wire path iterator gives segments and vias but not the
# router's patches (RECT), 337,708 of them in r53's DEF, so the held shapes
# lack them; and a patch on a rerouted net cannot be copied back (see
# copy_wire in flow/eco.tcl). Nets marked special with their wires kept
# instead are not read as obstacles by the router, which then stopped with
# a segmentation fault while writing access points.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/settings_eco.tcl
read_db $::env(EDITS)
set block [ord::get_db_block]
set margin [expr {int($patch_window_um * [$block getDbUnitsPerMicron])}]

set open [dict create]
set windows {}
set names [open $::env(NETS)]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "patch route: net $name still has its wire"
  }
  dict set open [$net getId] 1
  set box [$net getTermBBox]
  lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                     [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
close $names
if {[dict size $open] == 0} {
  error "patch route: no net to route"
}

proc in_windows {x0 y0 x1 y1} {
  foreach window $::windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
      return 1
    }
  }
  return 0
}

# Cells and supply shapes outside every window go: the router's every
# worker reads what lies in its region, whatever it has to route there.
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![in_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set supply_removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![in_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbSBox_destroy $box
        incr supply_removed
      }
    }
  }
}

# The held net: pins, port shapes and wire shapes of every other signal net
set keep [odb::dbNet_create $block ECO_HELD]
$keep setSpecial
$keep setSigType SIGNAL
set swire [odb::dbSWire_create $keep ROUTED]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $open [$net getId]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {![in_windows [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set bbox [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$bbox xMin]}] \
            [expr {[$shape yMin] - [$bbox yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[in_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
          incr shapes
        }
      }
    }
  }
  set iterms [$net getITerms]
  odb::dbNet_destroy $net
  foreach iterm $iterms {
    $iterm connect $keep
  }
  incr held
}
puts "patch route: [dict size $open] nets in [llength $windows] windows of $patch_window_um um;\
  $removed cells and $supply_removed supply shapes outside removed; $held nets held with $shapes shapes"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $route_threads
global_route -congestion_report_file $::env(OUT).congestion.rpt
detailed_route \
  -output_drc $::env(OUT).drc.rpt \
  -droute_end_iter $route_end_iter \
  -verbose 1
puts "patch route: [detailed_route_num_drvs] violations left"
write_db $::env(OUT)
