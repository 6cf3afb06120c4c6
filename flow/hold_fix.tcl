# Hold repair by delay cells at the endpoints, in batches
#
# The resizer's hold repair times the whole design again after each move; at
# 200,000 cells that is about 2.7 s a move, and on r30's tree its first round
# had made 4,320 moves in three and a quarter hours without ending. Here each
# round reads every endpoint that misses the hold margin at the fast corner
# once, with its setup slack at the slow corner, puts a chain of the kit's
# delay cells in front of each such endpoint pin alone, and only then times
# the design again. A chain is as long as the hold miss asks for and as the
# pin's setup slack allows, each cell counted at its slow-corner delay; an
# endpoint with too little setup slack keeps its miss, which is reported.
#
# Each endpoint gets its own chain, so an early driver that feeds several
# missing endpoints costs a chain for each: more cells than the resizer's
# repair at the driver, in exchange for a bounded run time.

# Delay cells, longest first, with their delays in ps at a light load and a
# 10 ps input slew from the kit's RVT Liberty (cell_rise): fast corner, slow
# corner.
set hold_fix_cells {
  HB4xp67_ASAP7_75t_R 37.8 74.8
  HB3xp67_ASAP7_75t_R 29.4 57.8
  HB2xp67_ASAP7_75t_R 21.7 42.2
  HB1xp67_ASAP7_75t_R 14.8 28.3
}

# The chain for one endpoint: cells whose fast-corner delays add up to the
# miss, while their slow-corner delays stay within the setup budget.
proc hold_fix_chain {need budget} {
  set chain {}
  while {$need > 0.0} {
    set chosen ""
    foreach {cell fast slow} $::hold_fix_cells {
      if {$slow <= $budget} {
        set chosen $cell
        set chosen_fast $fast
        set chosen_slow $slow
        # the longest cell that fits, unless a shorter one still covers the miss
        if {$fast <= $need} break
      }
    }
    if {$chosen eq ""} break
    lappend chain $chosen
    set need [expr {$need - $chosen_fast}]
    set budget [expr {$budget - $chosen_slow}]
  }
  return $chain
}

# Setup slack at a pin; a pin that no setup check reaches has room without end.
proc hold_fix_setup {pin} {
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup]} {
    return 1e6
  }
  return $setup
}

# The input pin nearest the endpoint on its shortest path whose setup slack
# takes a chain, and that chain
proc hold_fix_upstream {endpoint need setup_keep} {
  set path_end [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if {$path_end eq ""} {
    return {}
  }
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [get_property $point pin]
  }
  # from the endpoint back, skipping the endpoint and the launching register
  foreach pin [lreverse [lrange $pins 1 end-1]] {
    if {[get_property $pin direction] ne "input"} continue
    # only pins of placed cells; a top-level pin has no instance pin
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} continue
    set chain [hold_fix_chain $need [expr {[hold_fix_setup $pin] - $setup_keep}]]
    if {$chain ne ""} {
      return [list $term $chain]
    }
  }
  return {}
}

# One round: returns the number of cells added. An endpoint whose own setup
# slack leaves no room gets its chain at the nearest input pin upstream on its
# shortest path that has room, which delays only the paths through that pin.
# The report gets a line for each endpoint left with a miss.
proc hold_fix_round {margin setup_keep round report tag} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    # output ports are left to their budgets
    if {[get_property $pin is_port]} continue
    lappend ends [list $pin [get_property $path_end slack]]
  }
  # Setup slacks are read only after the list is made, and all before any edit.
  set plans [dict create]
  set upstream 0
  set short 0
  foreach end $ends {
    lassign $end pin hold
    set need [expr {$margin - $hold}]
    set setup [hold_fix_setup $pin]
    set chain [hold_fix_chain $need [expr {$setup - $setup_keep}]]
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
      set chain {}
    }
    if {$chain eq ""} {
      lassign [hold_fix_upstream $pin $need $setup_keep] term chain
      if {$chain ne ""} {
        incr upstream
      }
    }
    if {$chain eq ""} {
      puts $report [format "round %d: %s hold %.1f ps, setup %.1f ps: no room on its shortest path" \
                      $round [get_full_name $pin] $hold $setup]
      incr short
      continue
    }
    if {![dict exists $plans $term]} {
      dict set plans $term $chain
    }
  }
  set added 0
  dict for {term chain} $plans {
    if {[$term getNet] eq "NULL"} {
      puts $report [format "round %d: %s has no net: not mended" $round [$term getName]]
      incr short
      continue
    }
    # at the pin, which for a macro lies on its edge far from its origin
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell $chain {
      set net [$term getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $cell] "holdfix_${tag}${round}_$added"]
      if {$buffer eq "NULL"} {
        error "hold fix: no cell made for holdfix_${tag}${round}_$added (name in use or no $cell)"
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block "holdfix_${tag}${round}_${added}_net"]
      $term disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $term connect $new_net
      incr added
    }
  }
  puts [format "hold fix round %d: %d endpoints under %.1f ps, %d chains (%d upstream), %d cells, %d endpoints without room" \
          $round [llength $ends] $margin [dict size $plans] $upstream $added $short]
  return $added
}

# Rounds until one adds nothing. The new cells are named after the stage's
# tag, so that a later stage's cells never take an earlier one's names
# (dbInst_create returns NULL on a name in use). The script "before" runs
# ahead of each round's edits and "after" behind them, to legalise the new
# cells and to estimate the parasitics again (from placement, or from an
# incremental global route).
proc hold_fix {margin setup_keep rounds report_file tag before after} {
  set report [open $report_file w]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    uplevel #0 $before
    set added [hold_fix_round $margin $setup_keep $round $report $tag]
    incr total $added
    # run even when nothing was added, to close what "before" opened
    uplevel #0 $after
    if {$added == 0} break
    puts [format "hold fix round %d: worst hold %.1f ps, hold TNS %.1f ps, worst setup %.1f ps" $round \
            [worst_slack -min] [total_negative_slack -min] [worst_slack -max]]
  }
  close $report
  puts "hold fix: $total delay cells"
  return $total
}
