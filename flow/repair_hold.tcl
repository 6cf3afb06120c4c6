# Hold at the fast corner, with scan_en held low as sign-off's func mode holds
# it. The SI pins keep their hold checks then, so the chain links are repaired
# in the same pass, and scan_en's own fan-out to the SE pins, which neither
# mode times, is left alone (freed, as before r13, it made the resizer buffer
# that net).
#
# Left alone, the resizer mends most misses and then adds buffers with no gain
# until its buffer bound (r13 after the tree, r15 at global routing), and it
# reports that bound as an error once it has finished. So it runs in rounds of
# a small buffer share each, and stops when a round gains too little.
proc hold_tns {} {
  expr {abs([total_negative_slack -min])}
}

proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  try {
    repair_hold_rounds $margin
  } finally {
    set_dont_use [get_lib_cells $::hold_delay_cells]
  }
}

proc repair_hold_rounds {margin} {
  set previous [hold_tns]
  for {set round 1} {$round <= $::hold_rounds} {incr round} {
    set bounded [catch {repair_timing -hold -hold_margin $margin \
                          -max_buffer_percent $::hold_round_percent -verbose} message]
    if {$bounded && ![string match *RSZ-0060* $message]} {
      error $message
    }
    set tns [hold_tns]
    puts [format "hold repair round %d: TNS %.1f ps, was %.1f ps" $round $tns $previous]
    if {!$bounded || $tns <= 0.0 || $previous - $tns < $::hold_round_gain * $previous} {
      return
    }
    set previous $tns
  }
  puts "hold repair stopped after $::hold_rounds rounds"
}
