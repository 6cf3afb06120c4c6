# Electrical checks shared by the ECO and the leakage recovery

# Pins over their slew limit, from the checker's report
proc slew_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  if {[dict size $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    error "no pin read from the slew report, which counts [sta::max_slew_violation_count] violations"
  }
  return $pins
}
