# Leakage recovery on the closed design: threshold swaps where slack allows
source flow/settings.tcl
source flow/electrical.tcl
set out $::env(OUT)
set mode $::env(MODE)
file mkdir $out

# Corners and parasitics
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach lib [concat [cell_libs SS $place_flavours] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF $place_flavours] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)

# The SPEF reader does not match instance names that contain a period (two
# cloned clock gates of the intersector), so their nets keep no parasitics.
# The names it passes over are counted and listed, not silenced.
set unmatched [dict create]
foreach corner {slow fast} spef [list $::env(SPEF_SLOW) $::env(SPEF_FAST)] {
  tee -variable spef_log [list read_spef -corner $corner $spef]
  foreach {match name} [regexp -all -inline {STA-16(?:48|50)\] \S+ line \d+, (?:net|instance) (\S+) not found} $spef_log] {
    dict incr unmatched $name
  }
}
set file [open $out/${mode}_unmatched.rpt w]
dict for {name count} $unmatched {
  puts $file "$name $count"
}
close $file
puts "parasitics: [dict size $unmatched] names unmatched in the SPEF ([lsort [dict keys $unmatched]])"

# Constraints of the mode
set ::clock_tree_built 1
set mode_sdc [dict create \
  func {constraints/func.sdc constraints/capture.sdc constraints/interface.sdc} \
  shift {constraints/shift.sdc constraints/interface.sdc}]
foreach sdc [dict get $mode_sdc $mode] {
  tee -variable messages [list read_sdc $sdc]
  if {[regexp {STA-0(349|35[0-9]|36[0-9]|471)[^\n]*} $messages unmatched_name]} {
    error "$sdc: $unmatched_name"
  }
}
set_propagated_clock [all_clocks]

# Swap rules. The step ratios are the kit's median SS delay ratios between
# flavours with room for load and slew. A cell whose worst slack is at least
# (margin + ratio x period) / (1 + ratio) can step whatever else on its paths
# steps too. Below that slack, paths share theirs out in the rounds.
set setup_margin_ps 10.0
set hold_margin_ps 8.0
set slew_limit_ps 288.0
set period_ps 1111.0
set step_ratio {SL,L 0.30 SL,R 0.65 L,R 0.38}
set rounds 3
set safe_slack_ps 444.0
# Registers' clock pin loads move their leaf buffers, and incremental timing
# drifts by a few tenths of a ps, so an endpoint already under its margin
# counts as pushed only when it loses more than this.
set tolerance_ps 0.5

set db [ord::get_db]
set block [ord::get_db_block]

proc slack_value {value} {
  if {$value eq "" || [string match *INF* $value]} {
    return 1e9
  }
  return $value
}

proc flavour {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt
  return $vt
}

# Clock tree cells and clock gates, latches and hold delay cells keep their
# threshold, as does anything that drives a clock.
proc kept_reason {inst master} {
  if {[regexp {^(ICG|HB|DLL|DHL)} $master]} {
    return [string range $master 0 2]
  }
  set pins [[sta::find_instance [$inst getName]] pin_iterator]
  set reason ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "output" && [sta::is_clock $pin]} {
      set reason clock
    }
  }
  $pins finish
  return $reason
}

# Worst setup and hold slack through a cell, and its output slew
proc cell_timing {inst} {
  set setup 1e9
  set hold 1e9
  set slew 0
  set pins [[sta::find_instance [$inst getName]] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set setup [expr {min($setup, [slack_value [get_property $pin slack_max]])}]
    set hold [expr {min($hold, [slack_value [get_property $pin slack_min]])}]
    if {[sta::pin_direction $pin] eq "output"} {
      set slew [expr {max($slew, [slack_value [get_property $pin slew_max]])}]
    }
  }
  $pins finish
  return [list $setup $hold $slew]
}

# Endpoints under a margin: {pin {slack path_end}}
proc endpoints_under {delay margin} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack $path_end]
    }
  }
  return $found
}

# Instances on the net of a pin. A swap changes its input pins' load, so a
# path can move through a neighbour's swap as well as its own: a register's
# clock pin load moves its leaf buffer's delay, and with it every register on
# that leaf (0.15 ps of hold at an untouched endpoint on r36b).
proc net_neighbours {pin} {
  set names {}
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return $names
  }
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    lappend names [get_full_name [[$pins next] instance]]
  }
  $pins finish
  return $names
}

# Undo of a batch {name {inst master_before}}: swaps on the worst path of
# each endpoint that the batch pushed under its margin or further under it,
# on the nets of that path and on the capturing register's clock leaf, and
# swaps on the net of each new slew violation. An offence with no swap to
# blame undoes the whole batch. Returns the count.
proc undo_offenders {batch_name setup_before hold_before slew_before label} {
  upvar $batch_name batch
  set undone 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set undo [dict create]
    set offenders 0
    foreach {delay margin before} [list max $::setup_margin_ps $setup_before min $::hold_margin_ps $hold_before] {
      dict for {pin entry} [endpoints_under $delay $margin] {
        lassign $entry slack path_end
        if {[dict exists $before $pin] && $slack >= [lindex [dict get $before $pin] 0] - $::tolerance_ps} continue
        incr offenders
        set before_text "over the margin"
        if {[dict exists $before $pin]} {
          set before_text [format %.2f [lindex [dict get $before $pin] 0]]
        }
        puts [format "%s: %s %s at %.2f ps, %s before" $label $delay $pin $slack $before_text]
        set pins [lmap point [get_property $path_end points] { get_property $point pin }]
        set capture [[get_property $path_end endpoint] instance]
        set capture_pins [$capture pin_iterator]
        while {[$capture_pins has_next]} {
          set capture_pin [$capture_pins next]
          if {[sta::is_clock $capture_pin]} {
            lappend pins $capture_pin
          }
        }
        $capture_pins finish
        foreach pin $pins {
          foreach name [net_neighbours $pin] {
            if {[dict exists $batch $name]} {
              dict set undo $name 1
            }
          }
        }
      }
    }
    foreach name [dict keys [slew_violators]] {
      if {[dict exists $slew_before $name]} continue
      incr offenders
      puts "$label: new slew violation at $name"
      foreach neighbour [net_neighbours [sta::find_pin $name]] {
        if {[dict exists $batch $neighbour]} {
          dict set undo $neighbour 1
        }
      }
    }
    if {$offenders == 0 && [dict size $undo] == 0} break
    if {($offenders > 0 && [dict size $undo] == 0) || $pass == 6} {
      puts "$label: $offenders endpoints under their margin without a swap to undo, so the batch is undone"
      set undo $batch
    }
    dict for {name value} $undo {
      lassign [dict get $batch $name] inst master
      $inst swapMaster [$::db findMaster $master]
      dict unset batch $name
      incr undone
    }
  }
  return $undone
}

proc timing_line {} {
  format "%9.1f %9.2f %9.1f %9.2f %6d" [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}] \
    [worst_slack -min] [expr {[total_negative_slack -min] / 1000.0}] [sta::max_slew_violation_count]
}

# Func mode chooses the swaps and writes them to swaps.tsv. Shift mode starts
# again from the closed database, applies that list and writes the result.
if {$mode eq "func"} {
  # Candidates: every SLVT and LVT cell that is not kept
  set kept [dict create]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L)$} $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    set reason [kept_reason $inst $master]
    if {$reason ne ""} {
      dict incr kept $reason
    } else {
      lappend candidates $inst
    }
  }
  puts "threshold candidates: [llength $candidates] SLVT and LVT cells; kept: $kept"
  set eligible [dict create]
  foreach inst $candidates {
    dict set eligible [$inst getName] $inst
  }

  # Rounds: candidates from one timing update, swapped in a batch to the
  # highest threshold that their slack allows, timed again, offenders undone
  set swapped [dict create]
  set log [open $out/rounds.rpt w]
  puts $log [format "%-6s %7s %7s %7s %9s %9s %9s %9s %6s %6s" round "to LVT" "to RVT" undone \
    "setup ps" "TNS ns" "hold ps" "THS ns" slew "time s"]
  puts $log [format "%-6s %7s %7s %7s %s" start - - - [timing_line]]
  flush $log
  for {set round 1} {$round <= $rounds} {incr round} {
    set start [clock seconds]
    set setup_before [endpoints_under max $setup_margin_ps]
    set hold_before [endpoints_under min $hold_margin_ps]
    set slew_before [slew_violators]

    # Budgets: each endpoint's worst path under the safe slack, tightest
    # first, gives its slack less the margin to the cells on it, in path
    # order, SLVT cells first as they leak most. A cell takes its step when
    # the estimated increase (step ratio times its delay on that path) fits
    # what is left, and once refused it stays refused for the round. Every later
    # path counts the steps already given.
    set decision [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $safe_slack_ps \
                        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
      set budget [expr {[get_property $path_end slack] - $setup_margin_ps}]
      set previous ""
      set cells {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [sta::pin_direction $pin] eq "output"} {
          lassign $previous previous_pin previous_arrival
          set instance [$pin instance]
          if {[$previous_pin instance] eq $instance} {
            set name [get_full_name $instance]
            set vt ""
            if {[dict exists $eligible $name]} {
              set vt [flavour [[[dict get $eligible $name] getMaster] getName]]
            }
            lappend cells [list $name [expr {$arrival - $previous_arrival}] $vt]
          }
        }
        set previous [list $pin $arrival]
      }
      set used 0.0
      foreach cell $cells {
        lassign $cell name delay
        if {[dict exists $decision $name] && [lindex [dict get $decision $name] 0] ne "refused"} {
          set used [expr {$used + [lindex [dict get $decision $name] 1] * $delay}]
        }
      }
      foreach cell [concat [lsearch -all -inline -index 2 $cells SL] [lsearch -all -inline -index 2 $cells L]] {
        lassign $cell name delay vt
        if {[dict exists $decision $name] || ![dict exists $eligible $name]} continue
        set target [expr {$vt eq "SL" ? "L" : "R"}]
        set ratio [dict get $step_ratio $vt,$target]
        if {$used + $ratio * $delay + 0.5 <= $budget} {
          dict set decision $name [list $target $ratio]
          set used [expr {$used + $ratio * $delay + 0.5}]
        } else {
          dict set decision $name [list refused 0]
        }
      }
    }

    set moves {}
    if {$round == 1} {
      set start_file [open $out/start_slack.tsv w]
    }
    foreach inst $candidates {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set vt [flavour $master]
      if {$vt eq "R"} continue
      lassign [cell_timing $inst] setup hold slew
      if {$round == 1} {
        puts $start_file "$name\t$master\t$setup\t$hold\t$slew"
      }
      if {$slew > $slew_limit_ps} continue
      if {[regexp {^(DFF|SDF)} $master] && $hold < $hold_margin_ps} continue
      if {[dict exists $decision $name]} {
        set target [lindex [dict get $decision $name] 0]
        if {$target eq "refused"} continue
      } else {
        # on no path under the safe slack: the highest step that its own slack allows
        set target ""
        foreach step {R L} {
          if {![dict exists $step_ratio $vt,$step]} continue
          set ratio [dict get $step_ratio $vt,$step]
          if {$setup >= ($setup_margin_ps + $ratio * $period_ps) / (1.0 + $ratio)} {
            set target $step
            break
          }
        }
        if {$target eq ""} continue
      }
      set twin [$db findMaster [regsub {_(SL|L)$} $master _$target]]
      if {$twin ne "NULL"} {
        lappend moves [list $inst $master $twin $target]
      }
    }
    if {$round == 1} {
      close $start_file
    }
    set batch [dict create]
    set steps {L 0 R 0}
    foreach move $moves {
      lassign $move inst master twin target
      dict set batch [$inst getName] [list $inst $master]
      $inst swapMaster $twin
      dict incr steps $target
    }

    set undone [undo_offenders batch $setup_before $hold_before $slew_before "leakage round $round"]
    dict for {name entry} $batch {
      if {![dict exists $swapped $name]} {
        dict set swapped $name [lindex $entry 1]
      }
    }
    set line [format "%-6d %7d %7d %7d %s %6d" $round [dict get $steps L] [dict get $steps R] \
      $undone [timing_line] [expr {[clock seconds] - $start}]]
    puts $log $line
    flush $log
    puts "leakage round: $line"
    if {[dict size $batch] == 0} break
  }
  close $log

  # Swap list for the shift session
  set file [open $out/swaps.tsv w]
  dict for {name master} $swapped {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
      puts $file "$name\t$master\t$now"
    }
  }
  close $file

  # Where SLVT stays: the endpoint of each cell's worst setup path, found by
  # following the load with the worst slack from its output
  proc worst_endpoint {inst} {
    set pin ""
    set pins [[sta::find_instance [$inst getName]] pin_iterator]
    while {[$pins has_next]} {
      set candidate [$pins next]
      if {[sta::pin_direction $candidate] eq "output" && ($pin eq "" ||
          [slack_value [get_property $candidate slack_max]] < [slack_value [get_property $pin slack_max]])} {
        set pin $candidate
      }
    }
    $pins finish
    for {set step 0} {$pin ne "" && $step < 500} {incr step} {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        return -
      }
      set load ""
      set loads [$net pin_iterator]
      while {[$loads has_next]} {
        set candidate [$loads next]
        if {$candidate eq $pin || [sta::pin_direction $candidate] eq "output" && ![$candidate is_top_level_port]} continue
        if {$load eq "" || [slack_value [get_property $candidate slack_max]] < [slack_value [get_property $load slack_max]]} {
          set load $candidate
        }
      }
      $loads finish
      if {$load eq ""} {
        return -
      }
      if {[$load is_top_level_port]} {
        return [get_full_name $load]
      }
      set master [[[sta::sta_to_db_inst [$load instance]] getMaster] getName]
      if {[regexp {^(DFF|SDF|DLL|DHL|ICG|fakeram)} $master]} {
        return [get_full_name $load]
      }
      set pin ""
      set outputs [[$load instance] pin_iterator]
      while {[$outputs has_next]} {
        set candidate [$outputs next]
        if {[sta::pin_direction $candidate] eq "output" && ($pin eq "" ||
            [slack_value [get_property $candidate slack_max]] < [slack_value [get_property $pin slack_max]])} {
          set pin $candidate
        }
      }
      $outputs finish
    }
    return -
  }

  set file [open $out/slvt_kept.tsv w]
  puts $file "instance\tmaster\treason\tsetup_ps\thold_ps\tendpoint"
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    set reason [kept_reason $inst $master]
    if {$reason eq ""} {
      set reason slack
    }
    lassign [cell_timing $inst] setup hold
    puts $file [join [list [$inst getName] $master $reason [format %.1f $setup] [format %.1f $hold] [worst_endpoint $inst]] \t]
  }
  close $file
  exit
}

# Shift mode: the closed design's own endpoints under each margin, then the
# swaps from the func session, and any that shift mode does not allow undone
set setup_before [endpoints_under max $setup_margin_ps]
set hold_before [endpoints_under min $hold_margin_ps]
set slew_before [slew_violators]
set start_line [timing_line]
set batch [dict create]
set file [open $out/swaps.tsv]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name master target
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "swaps.tsv does not match the database at $name"
  }
  dict set batch $name [list $inst $master]
  $inst swapMaster [$db findMaster $target]
}
close $file
set applied [dict size $batch]
set undone [undo_offenders batch $setup_before $hold_before $slew_before "shift mode"]
set file [open $out/shift.rpt w]
puts $file [format "%-10s %9s %9s %9s %9s %6s" "" "setup ps" "TNS ns" "hold ps" "THS ns" slew]
puts $file [format "%-10s %s" "closed" $start_line]
puts $file [format "%-10s %s" "swapped" [timing_line]]
puts $file "swaps from func mode: $applied, undone in shift mode: $undone"
close $file
exec cat $out/shift.rpt >@ stdout

# The filler beside a cell carries its implant, so the rows are filled again
# with the final stage's fillers. The gaps are the same, so every filler must
# keep its name and place, and only its flavour follows its neighbour.
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    dict set fillers [$inst getName] [$inst getLocation]
  }
}
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
remove_fillers
filler_placement $filler_masters
set refilled 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  incr refilled
  set name [$inst getName]
  if {![dict exists $fillers $name] || [dict get $fillers $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$refilled != [dict size $fillers] || $moved > 0} {
  error "fillers changed: [dict size $fillers] before, $refilled after, $moved new or moved"
}
check_placement
global_connect

# Database and views, as the final stage writes them
set physical_only [concat $filler_masters TAPCELL_ASAP7_75t_R]
write_db $out/leakage.odb
write_def $out/paju_rtu.def
write_verilog -remove_cells $physical_only $out/paju_rtu.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out/paju_rtu_pg.v
