# The detailed router's own design-rule check on a routed database (ODB), in
# the boxes of BOXES (x0 y0 x1 y1 in database units, one a line), with the
# markers of all boxes written to OUT in the router's report format. Run by
# the ECO stage (flow/eco.tcl) around the nets that it routed again, on the
# whole design: in the scratch copy where the other wires are held, the same
# check does not see corner-to-corner spacing against held shapes.
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  error "ECO check: $::env(ODB) has no routing grid"
}
set boxes [open $::env(BOXES)]
set lines [split [string trim [read $boxes]] \n]
close $boxes
if {[llength $lines] == 0} {
  error "ECO check: no box in $::env(BOXES)"
}
set out [open $::env(OUT) w]
set n 0
foreach box $lines {
  if {[llength $box] != 4} {
    error "ECO check: unread box in $::env(BOXES): $box"
  }
  set part $::env(OUT).$n
  file delete $part
  drt::check_drc -box $box -output_file $part -marker_name eco_check_$n
  if {![file exists $part]} {
    error "ECO check: the router's check wrote no report for box $n"
  }
  set chan [open $part]
  puts -nonewline $out [read $chan]
  close $chan
  file delete $part
  incr n
}
close $out
puts "ECO check: $n boxes checked"
