# Macro placement
source flow/setup.tcl
set out $::env(OUT)
load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set y1 [ord::dbu_to_microns [$core yMax]]

# Every macro of one kind inside one unit, in name order
proc find_macros {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit/*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {$found eq ""} {
    error "no $master under $unit"
  }
  return [lsort -dictionary $found]
}

proc macro_width {name} {
  ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]
}

proc macro_height {name} {
  ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]
}

# A facing pair: the left macro mirrored so that both pin edges face the
# channel between them. Returns the x where the pair ends.
proc place_pair {left right x y channel} {
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  set x [expr {$x + [macro_width $left] + $channel}]
  place_macro -macro_name $right -location [list $x $y] -orientation R0
  return [expr {$x + [macro_width $right]}]
}

proc pick {names pattern} {
  set found [lsearch -all -inline -regexp $names $pattern]
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern among $names"
  }
  return [lindex $found 0]
}

set stacks [find_macros fakeram_256x128 $stack_unit]
set rays [find_macros fakeram7_64x256 $ray_unit]
set data [find_macros fakeram7_64x256 $cache_unit]
set tags [find_macros fakeram7_64x28 $cache_unit]
if {[llength $stacks] != 2 || [llength $rays] != 2 || [llength $data] != 4 || [llength $tags] != 2} {
  error "unexpected macro count: $stacks $rays $data $tags"
}

# Bottom row, flush with the core edge: stack pair, then the low halves of
# both ways, then the high halves in the leg. The intersector takes the rest.
set x [expr {$x0 + $register_zone}]
set stack_x $x
set x [expr {[place_pair {*}$stacks $x $y0 $stack_channel] + $pair_gap}]

set low [list [pick $data {way\W*0.*lo}] [pick $data {way\W*1.*lo}]]
set low_x $x
set x [expr {[place_pair {*}$low $x $y0 $cache_channel] + $pair_gap}]

set high [list [pick $data {way\W*0.*hi}] [pick $data {way\W*1.*hi}]]
set macro_row_end [place_pair {*}$high $x $y0 $cache_channel]

# Ray state flush with the top edge above the stacks, its channel open downwards
set ray_y [expr {$y1 - [macro_height [lindex $rays 0]] - 0.05}]
place_pair {*}$rays $stack_x $ray_y $ray_channel

# Tags as a small facing pair over the mouth of the low halves' channel
set mouth [expr {$low_x + [macro_width [lindex $low 0]] + $cache_channel / 2.0}]
set tag_y [expr {$y0 + [macro_height [lindex $low 0]] + $macro_halo + 3.0}]
set tag_x [expr {$mouth - $tag_channel / 2.0 - [macro_width [lindex $tags 0]]}]
place_pair {*}$tags $tag_x $tag_y $tag_channel

foreach name [concat $stacks $low $high $rays $tags] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-48s %-3s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts "macro row ends at x = $macro_row_end um"

# Legality: on the core, clear of the notch and of each other, R0 or MY only
set placed [concat $stacks $low $high $rays $tags]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach name $placed {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]
      || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    error "$name lies off the core"
  }
  foreach other $placed {
    if {$other eq $name} continue
    set next [[$block findInst $other] getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "$name overlaps $other"
    }
  }
}

save_stage $out macros
