# Drive-strength recovery on the routed layout
#
# Data cells whose paths have setup slack to spare at the slow corner go one drive strength down,
# to the next smaller cell of the same function and threshold flavour with the same pins. The smaller
# cell is no wider, so it stays at its place in the row, but its pins lie elsewhere: the nets of the
# sized cells are routed again and extracted before the result is judged. Registers, clock gates,
# cells on the clock network, hold delay cells, cells on a port's net, the cells that repair keeps
# out of use (the x1p and xp sizes) and cells under dont_touch (the spare cells) stay as they are.
#
# Each round sizes the candidates whose slack exceeds the round's guard and takes back, on the
# parasitics at hand, the cells that break the slew bound and then those under the margin or at the
# side inputs of the paths under the floor, until the worst slack holds, as the threshold recovery
# does (flow/vt_recovery.tcl, whose timing procs this file uses). Once routed and extracted, the
# cells under the margin go back and are routed again while the worst slack is below the floor. A
# round is taken back whole if the fast corner's worst hold slack falls below its value before or a
# capacitance limit is newly broken.

proc size_parts {master} {
  if {[regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive flavour]} {
    return [list $base $drive $flavour]
  }
  return {}
}

# Signal pin names of a master, sorted
proc size_pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

# The next smaller cell of each library cell that repair may use, as a dict
proc size_table {} {
  set db [ord::get_db]
  set groups [dict create]
  set names {}
  foreach lib_cell [get_lib_cells *_ASAP7_75t_*] {
    lappend names [get_name $lib_cell]
  }
  foreach name [lsort -unique $names] {
    if {[string match *x1p* $name] || [string match *xp* $name]} continue
    set parts [size_parts $name]
    if {$parts eq ""} continue
    lassign $parts base drive flavour
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|DECAP|TAP|HB)} $base]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} continue
    set area [get_property [vt_lib_cell $name] area]
    dict lappend groups "$base $flavour" [list $name $area [$master getWidth] [size_pin_names $master]]
  }
  set table [dict create]
  dict for {key cells} $groups {
    foreach cell $cells {
      lassign $cell name area width pins
      set best ""
      set best_area 0
      foreach other $cells {
        lassign $other other_name other_area other_width other_pins
        if {$other_area < $area && $other_width <= $width && $other_pins eq $pins && $other_area > $best_area} {
          set best $other_name
          set best_area $other_area
        }
      }
      if {$best ne ""} {
        dict set table $name $best
      }
    }
  }
  return $table
}

# Cells that may be sized down, with the size one step down
proc size_candidates {table} {
  set candidates {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $table $master]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch]} continue
    set skip 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] ni {SIGNAL}} continue
      if {[llength [$net getBTerms]]} {
        set skip 1
        break
      }
    }
    if {$skip} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set skip 1
      }
    }
    if {$skip} continue
    lappend candidates $cell [dict get $table $master]
  }
  return $candidates
}

# Take back the sized cells under the margin until the worst slack holds
proc size_take_back_slow {round margin floor} {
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
        puts "size recovery: the paths under the floor have no sized cell on them or at their inputs"
        break
      }
      puts "size recovery: [expr {([llength $round] - [llength $left]) / 3}] sized drivers of side inputs of the paths under the floor taken back"
    }
    set round $left
  }
  return $round
}

# margin: setup slack in ps that a sized cell keeps; guards: one round for each, in ps above the
# margin; hold_margin: hold slack in ps that the fast corner keeps, or its value before where that is
# less; max_slew: slew in ps that no net of a sized cell may exceed
proc size_recover {margin guards hold_margin max_slew} {
  set table [size_table]
  puts "size recovery: [dict size $table] library cells have a smaller size"
  set setup_start [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_start [vt_worst_hold]
  set caps_start [vt_cap_violations]
  set floor [expr {min($margin, $setup_start) - 0.5}]
  set sized {}
  edits_open
  foreach guard $guards {
    set caps_before [vt_cap_violations]
    set round {}
    foreach {cell target} [size_candidates $table] {
      if {[vt_cell_slack $cell] >= $margin + $guard} {
        lappend round $cell [get_property $cell ref_name] $target
      }
    }
    foreach {cell old target} $round {
      replace_cell $cell [vt_lib_cell $target]
    }
    set tried [expr {[llength $round] / 3}]
    set left {}
    foreach {cell old target} $round {
      if {[vt_cell_net_slew $cell] > $max_slew} {
        replace_cell $cell [vt_lib_cell $old]
      } else {
        lappend left $cell $old $target
      }
    }
    set round [size_take_back_slow $left $margin $floor]
    set hold_after [vt_worst_hold]
    set caps_after [vt_cap_violations]
    if {$hold_after < min($hold_start, $hold_margin) || $caps_after > $caps_before} {
      puts "size recovery: guard $guard ps taken back (hold $hold_after ps, capacitance violations $caps_after)"
      vt_take_back $round
      set round {}
    }
    puts [format "size recovery: guard %g ps, %d of %d sized, setup %.1f ps, hold %.1f ps on the old wires" \
      $guard [expr {[llength $round] / 3}] $tried [expr {[sta::worst_slack_cmd max] * 1e12}] $hold_after]
    lappend sized {*}$round
  }

  # Route the nets of the sized cells and judge them on their new wires
  set routes 0
  while {1} {
    set result [edits_route]
    incr routes
    puts "size recovery: route $routes: $result"
    extract_for_timing
    read_port_budgets slow
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [vt_worst_hold]
    puts [format "size recovery: route %d: setup %.1f ps, hold %.1f ps, capacitance violations %d" \
      $routes $setup $hold [vt_cap_violations]]
    if {$setup >= $floor && $hold >= min($hold_start, $hold_margin) || $routes >= 3} break
    set left {}
    set back 0
    foreach {cell old target} $sized {
      if {[vt_cell_slack $cell] < $margin || $hold < min($hold_start, $hold_margin)} {
        replace_cell $cell [vt_lib_cell $old]
        incr back
      } else {
        lappend left $cell $old $target
      }
    }
    puts "size recovery: $back sized cells taken back after route $routes"
    set sized $left
    if {$back == 0} break
  }
  edits_close
  if {$setup < $floor || $hold < min($hold_start, $hold_margin)} {
    error [format "size recovery: setup %.1f ps or hold %.1f ps still under the floor after %d routes" $setup $hold $routes]
  }

  set counts [dict create]
  foreach {cell old target} $sized {
    dict incr counts "[lindex [size_parts $old] 0] [lindex [size_parts $old] 1] -> [lindex [size_parts $target] 1]"
  }
  puts "size recovery: [expr {[llength $sized] / 3}] cells sized down"
  foreach key [lsort [dict keys $counts]] {
    puts [format "size recovery: %6d %s" [dict get $counts $key] $key]
  }
  return [expr {[llength $sized] / 3}]
}
