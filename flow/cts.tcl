# SRAM clock taps, chains by clock leaf, and repair on the trees
source flow/setup.tcl
source flow/hold_fix.tcl
source flow/scan_stitch.tcl
source flow/balance_gates.tcl
set out $::env(OUT)
load_stage tree

# Clock wires go on M5 to M7; the platform's default clock RC is for M2.
set_wire_rc -clock -layer M5

# The SRAMs, whose clock pins the tree stage left unconnected
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst findITerm clk] getNet] ne "NULL"} {
    error "[$inst getName]: clock pin is connected before its tap"
  }
  lappend srams $inst
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gated branches and the ungated registers to the register mean, before
# anything is timed against the tree
set report [open $out/gate_balance.rpt w]
balance_gates core_clk $gate_balance_tolerance_ps $gate_balance_rounds \
  $gate_delay_buffer $gate_delay_step_ps $report $gate_balance_rehang
close $report

# Mean arrival of the registers of one clock, at the slow corner
proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# SRAM clock taps
#
# Each macro gets its own buffer beside its clock pin, fed from a buffer of the
# ungated core_clk tree. Clocking the macros ahead of the registers covers
# their 50 ps hold time without a hold buffer on each of their 1,932 inputs,
# and gives their 218 ps clock-to-output the same time back. The source is the
# tree buffer whose arrival, plus the tap's own delay and a wire allowance for
# its distance, comes closest to the target; a second pass corrects each macro
# by the error measured after the one before, twice.
set register_mean [register_arrival core_clk]
set target [expr {$register_mean - $sram_clock_advance_ps}]

# Buffers reached from the clock port through buffers alone, so that no tap
# ever hangs behind a clock gate
proc ungated_tree {port} {
  return [lindex [clock_fanout [[[ord::get_db_block] findBTerm $port] getNet]] 0]
}

set sources {}
foreach inst [ungated_tree core_clk] {
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend sources [list $inst $arrival]
  }
}
if {$sources eq ""} {
  error "no buffer on the ungated core_clk tree"
}

# The source for one macro: among the tree buffers within reach of its clock
# pin (the ten nearest at least), the one whose arrival plus the tap's delay
# is nearest to the wanted arrival. Keeping the tap wire short keeps that
# estimate good and the load on the source small.
proc choose_source {sources x y wanted} {
  set ranked {}
  foreach source $sources {
    lassign [[lindex $source 0] getLocation] sx sy
    lappend ranked [list [ord::dbu_to_microns [expr {abs($sx - $x) + abs($sy - $y)}]] $source]
  }
  set ranked [lsort -real -index 0 $ranked]
  set best {}
  set best_error 1e30
  set count 0
  foreach entry $ranked {
    lassign $entry distance source
    incr count
    if {$distance > $::sram_tap_reach_um && $count > 10} break
    set error [expr {abs([lindex $source 1] + $::sram_tap_delay_ps - $wanted)}]
    if {$error < $best_error} {
      set best_error $error
      set best $source
    }
  }
  return $best
}

set db [ord::get_db]
set tap_master [$db findMaster $sram_tap_buffer]
set report [open $out/sram_clock.rpt w]
puts $report [format "register mean arrival %.1f ps, advance %.1f ps, SRAM target %.1f ps, %d ungated tree buffers" \
  $register_mean $sram_clock_advance_ps $target [llength $sources]]
set taps {}
set index 0
foreach sram $srams {
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $tap_master sram_clk_tap_$index]
  $buffer setLocation [expr {$pin_x - 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block sram_clk_tap_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  [$sram findITerm clk] connect $tap_net
  lappend taps $sram $buffer $pin_x $pin_y $target
  incr index
}
if {$index != [llength $srams]} {
  error "only $index of [llength $srams] SRAM clock pins were connected"
}

foreach pass {1 2 3} {
  set corrected {}
  foreach {sram buffer x y wanted} $taps {
    set source [lindex [choose_source $sources $x $y $wanted] 0]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$source findITerm Y] getNet]
    lappend corrected $sram $buffer $x $y $wanted $source
  }
  detailed_placement
  estimate_parasitics -placement
  set taps {}
  foreach {sram buffer x y wanted source} $corrected {
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    puts $report [format "pass %d %-46s from %-40s arrives %.1f ps, %.1f ps ahead of the registers" \
      $pass [$sram getName] [$source getName] $arrival [expr {$register_mean - $arrival}]]
    lappend taps $sram $buffer $x $y [expr {$wanted - ($arrival - $target)}]
  }
}
close $report
global_connect

# Scan chains again, now by clock leaf: chained by placement alone, neighbours
# on a chain sat on leaves up to 110 ps apart at the fast corner (r10), and
# their links needed hold buffers by the thousand.
scan_unstitch
scan_stitch $scan_chains $out 1
detailed_placement

# Port budgets follow the tree, so the constraints are read again now that
# it exists.
set ::clock_tree_built 1
constrain
# The constraints bring the platform's parasitics, whose clock wire (51 ohm
# per mm) is M2's; the tree is routed on M4 to M7 and was built and balanced
# above with M5's. Left at the platform's (r33), the repairs saw a clock that
# the tree stage had not built: on r33's tree, with M5's, the worst setup
# slack after the setup repair is -110.0 ps (TNS -107.1 ns) against -153.2
# ps (-228.8 ns), the worst hold before its repair -80.6 ps against -136.4,
# and the hold fix needs 4,835 delay cells against 9,571.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup at the slow corner, then hold at the fast one with a margin for the
# difference between estimated and extracted parasitics (flow/hold_fix.tcl).
repair_timing -setup -verbose -repair_tns 0 -max_iterations $tree_repair_iterations -skip_last_gasp
hold_fix $hold_margin_ps $hold_fix_setup_keep_ps $hold_fix_rounds $out/hold_fix.rpt cts \
  {} {global_connect; detailed_placement; estimate_parasitics -placement}
report_worst_slack -max
report_worst_slack -min
report_tns

detailed_placement
check_placement -verbose

# Hold buffers, and the worst hold slack at the macro inputs
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold(fix_[a-z]+[0-9]+_)?[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
set worst 1e30
foreach sram $srams {
  foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
}
set file [open $out/hold_summary.rpt w]
puts $file "hold buffers $hold_buffers"
puts $file [format "worst hold slack at macro inputs %.1f ps" $worst]
close $file
exec cat $out/hold_summary.rpt >@ stdout

save_stage $out cts
