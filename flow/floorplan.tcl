# Outline, rows and tracks
source flow/setup.tcl
set out $::env(OUT)

read_verilog $::env(NETLIST)
link_design $top
constrain

# The bounding rectangle is W x W/2 with its upper-right quarter given to the
# neighbour. Both halves are whole row pairs so that the notch lies on a row edge.
set row_pair 0.54
set height [expr {round($outline_width / 2.0 / (2 * $row_pair)) * 2 * $row_pair}]
set width [expr {2.0 * $height}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]
set margin 1.08

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] $margin \
                [expr {$width - $margin}] [expr {$notch_y - $margin}] \
                [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
                [expr {$notch_x - $margin}] [expr {$height - $margin}] \
                $margin [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# The placers and the router work on the bounding box of the die, so the
# notch is blocked for placement and obstructed on every layer.
set block [ord::get_db_block]
set box [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
  [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]]
odb::dbBlockage_create $block {*}$box
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

puts "outline: $width x $height um, notch above y = $notch_y right of x = $notch_x"
report_design_area
save_stage $out floorplan
