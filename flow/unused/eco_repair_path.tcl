# Not part of the build: the ECO stage's former edits for its routed path,
# port buffers, repair_design and the hold fix, as flow/eco.tcl ran them
# with ECO_ROUTE=1 at 5c3ef49 (r47, r50: routed from the guides) and held
# them at 52f34a2 (r55 trial by hand: the port buffers' nets reached across
# the die, and the patch route of its 180 nets did not finish). The layout
# of r56 replaces them with the named edits of flow/eco_edits.tcl. They run
# inside flow/eco.tcl at those commits, in place of the named edits, after
# the hold rounds and set_thread_count 1.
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
