# Routes the few nets of a post-route ECO in a scratch copy of the design,
# where every other wire is held as it is
#
# The detailed router reroutes any regular net that it is given, so in a
# routed database it cannot be told to leave the other nets alone: started on
# the existing wires its passes took 34 to 36 minutes each (r47), and started
# from the guides it routes everything again (r50, 2 h 50 min), which moves
# every parasitic. Here the database with the ECO's edits (EDITS, the open
# nets' wires removed; EDITS_DEF, the same as DEF) is cut down to windows
# around the nets in NETS (one name a line): cells and supply shapes outside
# every window are removed, and every other signal net keeps its pins but
# becomes a special net whose wire, inside the windows, is turned into
# special shapes, which the router holds fixed. The router then routes only
# the open nets against the real shapes around them; GAPS, when given, adds
# the shapes that the ECO stage holds where an earlier round broke a rule
# that the router does not see against held shapes. The scratch database is
# written to OUT, and the open nets' patches (RECT), which the database's
# Tcl binding cannot read, to OUT.rects from the scratch DEF, for
# flow/eco.tcl to copy the wires back.
#
# Used by the ECO stage's routed path (ECO_ROUTE=1, the Makefile's
# default). What was seen while it was built (r53's ECO database with the
# wires of u_stack/_2447_ and u_node_test/u_xform/_04681_ removed, four
# threads):
# - with all held shapes on one special net that owned every held pin, the
#   router's first pass took 22 min 54 s (4 h 12 min of CPU) and left 25
#   violations; with a special net for each held net, 1 to 1.5 minutes, and the
#   second pass ended with none;
# - held pins left without a net let the router run over them (24 shorts
#   left after three passes);
# - the router's own pin access skips pins on special nets, and its writer
#   then stops with DRT-0300 (no preferred access point) without writing a
#   wire; and pin_access run here on the cut-down design, before the nets
#   turn special, left the first pass with hundreds of thousands of
#   violations (r56's edits: 338,000 at half way). So the ECO stage runs
#   pin access on the whole design before it writes EDITS, and the router
#   reads the access points from the database (-no_pin_access);
# - nets marked special with their regular wires kept are not read as
#   obstacles at all;
# - DEF patches may carry TAPER before their point.
# On r56's edits (8 new or moved cells on 14 nets, the windows keeping
# 30,600 of 219,000 cells), the first pass ended with about 100 violations
# and the route with none.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/settings_eco.tcl
read_db $::env(EDITS)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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

# Finds a net named as in a DEF, whose escapes the database may not keep
proc def_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "patch route: DEF net $name not in the database"
  }
  return $net
}

# The router's patches of each net in a DEF's NETS section, in order, as
# name {layer x y dx0 dy0 dx1 dy1 ...}
proc def_patches {file} {
  set patches [dict create]
  set in_nets 0
  set name ""
  set def [open $file]
  while {[gets $def line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} continue
    if {[string first RECT $line] < 0} continue
    if {![regexp {(\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
            -> layer x y dx0 dy0 dx1 dy1] || [[ord::get_db_tech] findLayer $layer] eq "NULL"} {
      error "patch route: unread patch in $file: $line"
    }
    dict lappend patches $name [list $layer $x $y $dx0 $dy0 $dx1 $dy1]
  }
  close $def
  if {!$in_nets} {
    error "patch route: no NETS section in $file"
  }
  return $patches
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

set_thread_count $route_threads

# Every other signal net is held: its wire inside the windows, with the
# router's patches from the DEF, becomes special shapes of its own.
set patches [def_patches $::env(EDITS_DEF)]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
set held 0
set shapes 0
set swires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $open [$net getId]]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  dict set swires [$net getId] $swire
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {![in_windows [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
        if {[$shape isVia]} {
          # A via is held as the rectangles of its layers. This was tried
          # for r56's two M3.S.6 markers at sign-off (each between a
          # rerouted net's M3 end and a held VIA23's M3 enclosure) and did
          # not mend them: r57 still has two, one at the same place, so the
          # router keeps no corner-to-corner spacing to held shapes either
          # way. Kept so that the stage makes r57 again.
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set bbox [$via getBBox]
          set dx [expr {[$shape xMin] - [$bbox xMin]}]
          set dy [expr {[$shape yMin] - [$bbox yMin]}]
          foreach box [$via getBoxes] {
            odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] \
              [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] NONE
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
  incr held
}
set held_patches 0
dict for {name list} $patches {
  set net [def_net $name]
  if {[dict exists $open [$net getId]]} {
    error "patch route: open net $name has patches in $::env(EDITS_DEF)"
  }
  if {![dict exists $swires [$net getId]]} continue
  foreach patch $list {
    lassign $patch layer x y dx0 dy0 dx1 dy1
    set x0 [expr {$x + $dx0}]
    set y0 [expr {$y + $dy0}]
    set x1 [expr {$x + $dx1}]
    set y1 [expr {$y + $dy1}]
    if {![in_windows $x0 $y0 $x1 $y1]} continue
    odb::dbSBox_create [dict get $swires [$net getId]] [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    incr held_patches
  }
}
# Gaps that the ECO stage's check found between an open net's earlier route
# and a held net (flow/eco.tcl), one a line as net layer x0 y0 x1 y1: each
# becomes a shape of the held net, so that the router keeps its spacing from
# the place where the rule was broken.
set gaps 0
if {[info exists ::env(GAPS)]} {
  set file [open $::env(GAPS)]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 6} {
      error "patch route: unread gap in $::env(GAPS): $line"
    }
    lassign $line name layer x0 y0 x1 y1
    set net [def_net $name]
    if {[dict exists $open [$net getId]]} {
      error "patch route: gap on open net $name"
    }
    if {![$net isSpecial]} {
      error "patch route: gap on net $name, which is not held"
    }
    if {[dict exists $swires [$net getId]]} {
      set swire [dict get $swires [$net getId]]
    } else {
      set swire [odb::dbSWire_create $net ROUTED]
      dict set swires [$net getId] $swire
    }
    if {[$tech findLayer $layer] eq "NULL"} {
      error "patch route: gap on unknown layer $layer"
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    incr gaps
  }
  close $file
}
puts "patch route: [dict size $open] nets in [llength $windows] windows of $patch_window_um um;\
  $removed cells and $supply_removed supply shapes outside removed; $held nets held with\
  $shapes shapes, $held_patches patches and $gaps gaps"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT).congestion.rpt
detailed_route \
  -no_pin_access \
  -output_drc $::env(OUT).drc.rpt \
  -droute_end_iter $route_end_iter \
  -verbose 1
puts "patch route: [detailed_route_num_drvs] violations left"
write_db $::env(OUT)

# The open nets' patches, for the copy back
write_def $::env(OUT).def
set out [open $::env(OUT).rects w]
dict for {name list} [def_patches $::env(OUT).def] {
  set net [def_net $name]
  foreach patch $list {
    puts $out "[$net getName] [lrange $patch 3 6]"
  }
}
close $out
