# Threshold-voltage recovery on the routed layout
#
# Cells that the repairs left in the low or super-low threshold flavour, where their paths have slack
# to spare at the slow corner, go back one flavour at a time (SLVT to LVT, LVT to RVT). The three
# flavours of a cell have the same outline, pins and blockages in the kit's LEF, so a swap moves no
# wire. Registers, clock gates, cells that drive a clock and cells under dont_touch (the spare cells)
# stay as they are, so the clock tree keeps its delays.
#
# Each round swaps the candidates whose slack exceeds the round's guard, times the layout again, and
# takes back every swap of the round whose cell now has less than the margin, until the worst slack
# of the round is no worse than the margin or than the worst slack before the round. Where the paths
# under that floor hold no swapped cell under the margin, the swapped cells that drive the other
# inputs of their cells go back, and only where there are none either is the round taken back
# whole. Hold can only gain from slower data cells, and the round is taken back whole if the fast
# corner's worst hold slack falls below its value before the round or a slew or capacitance limit
# is newly broken.

proc vt_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# The library cell of a name, from the first corner's libraries
proc vt_lib_cell {name} {
  return [lindex [get_lib_cells $name] 0]
}

# Worst setup slack in ps through the output pins of a cell
proc vt_cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells that may change flavour, with the flavour one step up
proc vt_candidates {} {
  set up {SL L L R}
  set candidates {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set parts [vt_flavour $master]
    if {$parts eq ""} continue
    lassign $parts base flavour
    if {$flavour eq "R"} continue
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|DECAP|TAP)} $base]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch]} continue
    set clocked 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set clocked 1
      }
    }
    if {$clocked} continue
    set target ${base}_ASAP7_75t_[dict get $up $flavour]
    if {[get_lib_cells -quiet $target] eq ""} continue
    lappend candidates $cell $target
  }
  return $candidates
}

# Capacitance violations at the slow corner, as a count
proc vt_cap_violations {} {
  return [sta::max_capacitance_violation_count]
}

# Largest slew in ps on the nets that a cell drives
proc vt_cell_net_slew {cell} {
  set worst 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -of_objects $net] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc vt_worst_hold {} {
  read_port_budgets fast
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  read_port_budgets slow
  return $worst
}

proc vt_take_back {round} {
  foreach {cell old target} $round {
    replace_cell $cell [vt_lib_cell $old]
  }
}

# Take back the changed cells of a round that drive the side inputs of the paths under the floor
# A cell's output slew is the worst over its input arcs, so a path with no changed cell on it slows
# down where a changed, slower cell drives another input of one of its cells. On r50, after the
# first take-back of the threshold recovery's first round, the worst path held no swapped cell,
# and 13 of its cells had a swapped cell on another input; the round was then taken back whole,
# and so were the two after it. Taking back the swapped cells that load the path's nets instead
# made it 1.3 ps worse, so those stay. Returns the cells of the round that are left; the
# paths are those of up to 200 endpoints.
proc vt_take_back_side {round floor} {
  set members [dict create]
  foreach {cell old target} $round {
    dict set members [get_full_name $cell] 1
  }
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $floor -group_path_count 200 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} continue
        foreach source [get_pins -of_objects $net -filter "direction == output"] {
          set name [get_full_name [get_cells -of_objects $source]]
          if {[dict exists $members $name]} {
            dict set drivers $name 1
          }
        }
      }
    }
  }
  set left {}
  foreach {cell old target} $round {
    if {[dict exists $drivers [get_full_name $cell]]} {
      replace_cell $cell [vt_lib_cell $old]
    } else {
      lappend left $cell $old $target
    }
  }
  return $left
}

# margin: setup slack in ps that a swapped cell keeps; guards: one round for each, in ps above the
# margin; hold_margin: hold slack in ps that the fast corner keeps, or its value before a round where
# that is less; max_slew: slew in ps that no net of a swapped cell may exceed
proc vt_recover {margin guards hold_margin max_slew} {
  set swapped_total 0
  set counts [dict create]
  foreach guard $guards {
    set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_before [vt_worst_hold]
    set caps_before [vt_cap_violations]
    set floor [expr {min($margin, $setup_before) - 0.5}]
    set round {}
    foreach {cell target} [vt_candidates] {
      if {[vt_cell_slack $cell] >= $margin + $guard} {
        lappend round $cell [get_property $cell ref_name] $target
      }
    }
    foreach {cell old target} $round {
      replace_cell $cell [vt_lib_cell $target]
    }
    set tried [expr {[llength $round] / 3}]

    # Take back the swaps that slow a net beyond the slew bound
    set left {}
    foreach {cell old target} $round {
      if {[vt_cell_net_slew $cell] > $max_slew} {
        replace_cell $cell [vt_lib_cell $old]
      } else {
        lappend left $cell $old $target
      }
    }
    set round $left

    # Take back the swaps on paths under the margin, until the worst slack holds
    set pass 0
    while {[expr {[sta::worst_slack_cmd max] * 1e12}] < $floor} {
      set left {}
      foreach {cell old target} $round {
        if {[vt_cell_slack $cell] < $margin} {
          replace_cell $cell [vt_lib_cell $old]
        } else {
          lappend left $cell $old $target
        }
      }
      incr pass
      if {[llength $left] == [llength $round]} {
        set left [vt_take_back_side $round $floor]
        if {[llength $left] == [llength $round]} {
          puts "vt recovery: guard $guard ps taken back, the paths under the floor have no swapped cell on them or at their inputs"
          vt_take_back $round
          set left {}
        } else {
          puts "vt recovery: guard $guard ps, [expr {([llength $round] - [llength $left]) / 3}] swapped drivers of side inputs of the paths under the floor taken back"
        }
      }
      set round $left
    }
    set hold_after [vt_worst_hold]
    set caps_after [vt_cap_violations]
    if {$hold_after < min($hold_before, $hold_margin) || $caps_after > $caps_before} {
      puts "vt recovery: guard $guard ps taken back (hold $hold_after ps, capacitance violations $caps_after)"
      vt_take_back $round
      set round {}
    }
    set n [expr {[llength $round] / 3}]
    foreach {cell old target} $round {
      dict incr counts "[lindex [vt_flavour $old] 1] -> [lindex [vt_flavour $target] 1]"
    }
    incr swapped_total $n
    puts [format "vt recovery: guard %g ps, %d of %d swapped in %d passes, setup %.1f ps, hold %.1f ps" \
      $guard $n $tried $pass [expr {[sta::worst_slack_cmd max] * 1e12}] [vt_worst_hold]]
  }
  puts "vt recovery: $swapped_total swaps"
  foreach key [lsort [dict keys $counts]] {
    puts [format "vt recovery: %6d swaps %s" [dict get $counts $key] $key]
  }
  return $swapped_total
}
