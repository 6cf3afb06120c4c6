# Clock-gated branches balanced to the register mean
#
# The tree builder puts the clock gates on a tree of their own and pads the
# tree of the registers behind no gate with a chain of delay buffers to meet
# it, but it balances the gated branches only coarsely: on the frozen RTL
# (r15) the mean arrivals of the registers behind the 183 core_clk gates
# spread from -54 to +47 ps around the mean of all registers at the slow
# corner, and the 1,348 ungated registers arrived 36 ps after it (r17). Each
# branch is moved as a whole towards the mean of all registers as the tree
# left them:
# - the ungated registers lose delay buffers from the chain that feeds only
#   them, as many as their offset asks for;
# - an early branch gets delay buffers in front of its gate: one in the first
#   round, which measures what one buffer does at that gate, then as many as
#   its offset asks for;
# - a late branch sheds its own delay buffers again, or if it has none, its
#   gate is fed once from the net ahead of the tree buffer that drives it.
# Arrivals are measured again after every round, so that each move is judged
# on what it did. On r17's tree (six rounds, 15 ps) 180 of 186 branches
# ended within 15 ps and the ungated registers 11.5 ps late; before any
# repair, the slow corner's worst setup slack went from -172.7 to -116.8 ps
# (TNS -110.2 to -97.7 ns) and the fast corner's hold TNS stayed at -67.8 ns.
# Moving the branches to the ungated registers' mean instead (r18) gained as
# much setup but doubled the hold TNS after the taps and chains.

# Everything that a clock net reaches through buffers alone: the buffers
# (dummy loads that drive nothing left out) and the other cells' input pins
proc clock_fanout {net} {
  set buffers {}
  set terms {}
  set nets [list $net]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend nets $output
        }
      } else {
        lappend terms $term
      }
    }
  }
  return [list $buffers $terms]
}

# Registers' clock pins behind one gate, through the buffers of its branch
proc gated_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach term [lindex [clock_fanout $net] 1] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks [get_pins "[$inst getName]/CLK"]
    }
  }
  return $sinks
}

# Buffers from a clock pin up to the clock port, nearest first
proc clock_ancestry {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# The delay buffers that feed every ungated register and no gate: buffers
# common to all the registers' ancestries, absent from every gate's, each
# driving one load only, so that any of them can be taken out.
proc ungated_chain {ungated gates} {
  set common {}
  set first 1
  foreach pin $ungated {
    set name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "balance_gates: no instance $name"
    }
    set names {}
    foreach buffer [clock_ancestry [$inst findITerm CLK]] {
      lappend names [$buffer getName]
    }
    if {$first} {
      set common $names
      set first 0
    } else {
      set kept {}
      foreach name $common {
        if {[lsearch -exact $names $name] >= 0} {
          lappend kept $name
        }
      }
      set common $kept
    }
  }
  set gate_side {}
  foreach entry $gates {
    foreach buffer [clock_ancestry [[lindex $entry 0] findITerm CLK]] {
      dict set gate_side [$buffer getName] 1
    }
  }
  set chain {}
  foreach name $common {
    if {[dict exists $gate_side $name]} continue
    set buffer [[ord::get_db_block] findInst $name]
    set loads 0
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1} {
      lappend chain $buffer
    }
  }
  return $chain
}

# Hangs the ungated registers' tree from the gates' tree: the root of their
# own tree (the chain buffer nearest them) is fed from the gate-tree buffer
# whose output arrives when that root should, the nearest of those within
# the tolerance, and the delay chain above it is removed. The two trees then
# share their upper levels, and with them the derates on those levels.
proc rehang_ungated {ungated_buffers gates offset tolerance_ps report} {
  set block [ord::get_db_block]
  set root [lindex $ungated_buffers 0]
  set root_arrival [get_property [get_pins "[$root getName]/A"] arrival_max_rise]
  set wanted [expr {$root_arrival - $offset}]
  set candidates {}
  foreach entry $gates {
    foreach buffer [clock_ancestry [[lindex $entry 0] findITerm CLK]] {
      dict set candidates [$buffer getName] $buffer
    }
  }
  lassign [$root getLocation] rx ry
  set best ""
  set best_key {1e30 1e30}
  dict for {name buffer} $candidates {
    set arrival [get_property [get_pins "$name/Y"] arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set error [expr {abs($arrival - $wanted)}]
    lassign [$buffer getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $rx) + abs($y - $ry)}]]
    # Within the tolerance the nearest wins; outside it, the closest arrival.
    set key [expr {$error <= $tolerance_ps ? [list 0 $distance] : [list 1 $error]}]
    if {[lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $buffer
      set best_key $key
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts $report "ungated tree: no gate-tree buffer to hang it from"
    return 0
  }
  set input [$root findITerm A]
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  # The chain above the root now drives nothing.
  set removed 0
  foreach buffer [lrange $ungated_buffers 1 end] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  puts $report [format "ungated tree: root %s, wanted at %.1f ps, hung from %s (%.1f ps, %.1f um away), %d chain buffers removed" \
    [$root getName] $wanted [$best getName] $best_arrival $best_distance $removed]
  return $removed
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# Moves the gated branches of one clock; writes one line a round and one a
# gate to the report channel, and returns the number of gates still outside
# the tolerance.
proc balance_gates {clock tolerance_ps rounds delay_buffer step_ps report {rehang 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_buffer]
  if {$master eq "NULL"} {
    error "balance_gates: no cell $delay_buffer"
  }
  set registers {}
  set is_register {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend registers $pin
    dict set is_register [get_full_name $pin] 1
  }
  # The gates of this clock: those whose branch holds registers of it
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [gated_sinks $inst]
    if {$sinks eq ""} continue
    if {![dict exists $is_register [get_full_name [lindex $sinks 0]]]} continue
    lappend gates [list $inst $sinks]
  }
  # The target is the mean of the registers behind no gate, which no move
  # shifts.
  set gated {}
  foreach entry $gates {
    foreach pin [lindex $entry 1] {
      dict set gated [get_full_name $pin] 1
    }
  }
  set ungated {}
  foreach pin $registers {
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend ungated $pin
    }
  }
  set added 0
  set removed 0
  set raised 0
  # Per gate: the delay buffers in front of it, from the tree's side, the
  # offset and buffer count when last measured, and its own delay a buffer
  # (the first guess is step_ps, then what the gate's last move did).
  set chains {}
  set last {}
  set unit {}
  set lifted {}
  # The target: the mean of all the registers as the tree left them. The
  # ungated registers are moved to it too, by taking delay buffers out of
  # the chain that feeds only them.
  set mean [mean_arrival $registers]
  set ungated_buffers [ungated_chain $ungated $gates]
  if {$rehang && $ungated_buffers ne ""} {
    rehang_ungated $ungated_buffers $gates [expr {[mean_arrival $ungated] - $mean}] \
      $tolerance_ps $report
    set ungated_buffers {}
    estimate_parasitics -placement
  }
  set chain_unit $step_ps
  set last_ungated ""
  set last_bypass 0
  set bypassed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set early 0
    set late 0
    set worst 0.0
    set ungated_offset [expr {[mean_arrival $ungated] - $mean}]
    if {$last_ungated ne "" && $last_bypass > 0 && ($last_ungated - $ungated_offset) / $last_bypass > 2.0} {
      set chain_unit [expr {($last_ungated - $ungated_offset) / $last_bypass}]
    }
    set last_ungated $ungated_offset
    set last_bypass 0
    if {$ungated_offset > $tolerance_ps && $ungated_buffers ne ""} {
      incr late
      set count [expr {min([llength $ungated_buffers], max(1, int(round($ungated_offset / $chain_unit))))}]
      for {set i 0} {$i < $count} {incr i} {
        set buffer [lindex $ungated_buffers 0]
        set ungated_buffers [lrange $ungated_buffers 1 end]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach term [$output getITerms] {
          if {[$term isInputSignal]} {
            $term disconnect
            $term connect $input
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr bypassed
        incr last_bypass
      }
    }
    puts $report [format "round %d: ungated registers %+.1f ps from the register mean, %d delay buffers left in their chain" \
      $round $ungated_offset [llength $ungated_buffers]]
    foreach entry $gates {
      lassign $entry gate sinks
      set name [$gate getName]
      set offset [expr {[mean_arrival $sinks] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] was_offset was_count
        set moved [expr {[llength $chain] - $was_count}]
        if {$moved != 0 && ($offset - $was_offset) / $moved > 2.0} {
          dict set unit $name [expr {($offset - $was_offset) / $moved}]
        }
      }
      dict set last $name [list $offset [llength $chain]]
      set step [expr {[dict exists $unit $name] ? [dict get $unit $name] : $step_ps}]
      set clock_pin [$gate findITerm CLK]
      if {$offset < -$tolerance_ps} {
        # Delay buffers in front of the gate, beside it: one in the first
        # round, which measures what a buffer does there, then as many as
        # the offset asks for.
        incr early
        lassign [$gate getLocation] x y
        set count [expr {$chain eq "" ? 1 : max(1, int(round(-$offset / $step)))}]
        for {set i 0} {$i < $count} {incr i} {
          set net [$clock_pin getNet]
          set buffer_name [format "gate_delay_%d" $added]
          set buffer [odb::dbInst_create $block $master $buffer_name]
          $buffer setLocation [expr {$x - 1000}] $y
          $buffer setPlacementStatus PLACED
          set new_net [odb::dbNet_create $block "${buffer_name}_net"]
          $new_net setSigType CLOCK
          $clock_pin disconnect
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $new_net
          $clock_pin connect $new_net
          lappend chain $buffer
          incr added
        }
        dict set chains $name $chain
      } elseif {$offset > $tolerance_ps && $chain ne ""} {
        # Too late behind its own delay buffers: the last ones go again,
        # as many as the offset asks for.
        incr late
        set count [expr {min([llength $chain], max(1, int(round($offset / $step))))}]
        for {set i 0} {$i < $count} {incr i} {
          set buffer [lindex $chain end]
          set chain [lrange $chain 0 end-1]
          set input [[$buffer findITerm A] getNet]
          set output [$clock_pin getNet]
          $clock_pin disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          $clock_pin connect $input
          incr removed
        }
        dict set chains $name $chain
      } elseif {$offset > $tolerance_ps && ![dict exists $lifted $name]} {
        # Fed from the net ahead of the tree buffer that drives the gate,
        # once; if that is too early, delay buffers follow.
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
        set upper [[$driver_inst findITerm A] getNet]
        if {$upper eq "NULL"} continue
        incr late
        $clock_pin disconnect
        $clock_pin connect $upper
        incr raised
        dict set lifted $name 1
        dict unset last $name
      }
    }
    puts $report [format "round %d: register mean %.1f ps, worst gated branch %+.1f ps, %d early and %d late beyond %.0f ps" \
      $round $mean $worst $early $late $tolerance_ps]
    flush $report
    if {$early == 0 && $late == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
  # Where each branch ended
  set outside 0
  puts $report [format "%+7.1f ps %5d registers behind no gate" [expr {[mean_arrival $ungated] - $mean}] [llength $ungated]]
  foreach entry $gates {
    lassign $entry gate sinks
    set offset [expr {[mean_arrival $sinks] - $mean}]
    if {abs($offset) > $tolerance_ps} {
      incr outside
    }
    puts $report [format "%+7.1f ps %5d registers %s" $offset [llength $sinks] [$gate getName]]
  }
  puts $report [format "%d delay buffers added and %d taken out again, %d gates raised one level, %d of %d gates outside %.0f ps, %d buffers taken out of the ungated registers' chain" \
    $added $removed $raised $outside [llength $gates] $tolerance_ps $bypassed]
  return $outside
}
