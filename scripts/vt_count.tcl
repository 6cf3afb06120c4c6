# Cell counts by threshold flavour, for a database already loaded in OpenROAD.
# Sourced by every flow stage; also runs alone: openroad -exit scripts/vt_count.tcl
# with ODB set to the database.

proc vt_count {{report ""}} {
  set flavours {SL 0 L 0 R 0}
  set total 0
  set flops 0
  set buffers 0
  set inverters 0
  set physical 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      incr physical
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      error "cell $name of [$inst getName] has no threshold flavour"
    }
    dict incr flavours $vt
    incr total
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} { incr flops }
    if {[string match BUF* $name]} { incr buffers }
    if {[string match INV* $name]} { incr inverters }
  }

  set lines {}
  lappend lines [format "%-28s %8d" "logic cells" $total]
  foreach vt {SL L R} label {SLVT LVT RVT} {
    set count [dict get $flavours $vt]
    lappend lines [format "%-28s %8d %6.1f%%" $label $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  lappend lines [format "%-28s %8d" "flops, latches, clock gates" $flops]
  lappend lines [format "%-28s %8d" "buffers" $buffers]
  lappend lines [format "%-28s %8d" "inverters" $inverters]
  lappend lines [format "%-28s %8d" "taps and fill" $physical]
  lappend lines [format "%-28s %8d" "macros" $macros]
  set text [join $lines \n]
  puts $text
  if {$report ne ""} {
    set file [open $report w]
    puts $file $text
    close $file
  }
}

if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
  vt_count
}
