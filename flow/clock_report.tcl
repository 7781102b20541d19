# Clock skew and insertion delay

# Find the macros
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ {}} [$inst getName]] 1
  }
}

# Latency of each rising-edge register clock pin at one corner, midway between early and late
proc register_latencies {clock corner} {
  set head "([get_name $clock] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $::macro_names [get_full_name [$pin instance]]]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# Find the registers on port paths
# Scan, test and reset inputs are left out, since they reach every register or only synchronizers.
set data_inputs [get_ports {desc_valid desc_data[*] seg*_ready cpl*_valid cpl*_data[*] ahb_*}]
set port_registers {}
set port_paths [concat [all_fanout -from $data_inputs -endpoints_only -flat] \
  [all_fanin -to [all_outputs] -startpoints_only -flat]]
foreach pin $port_paths {
  set name [get_full_name $pin]
  if {[string first / $name] > 0} {
    dict set port_registers [regsub {/[^/]+$} $name {}] 1
  }
}

# Report the slowest register clock pin of each clock, over both corners
foreach clock [all_clocks] {
  set slowest 0.0
  set worst ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set worst [get_full_name $pin]
    }
  }
  puts [format "clock: %-10s slowest clock pin %5.1f at %s" [get_name $clock] $slowest $worst]
}

# Report each clock at each corner
# Skew is the spread of register latencies. Port registers are measured from the mean, as the
# port budgets count from it. Macro clock pins are listed against the same mean.
foreach clock [all_clocks] {
  foreach corner {slow fast} {
    set latencies [register_latencies $clock $corner]
    if {![dict size $latencies]} continue
    set values [dict values $latencies]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_offset 0.0
    set port_count 0
    dict for {pin latency} $latencies {
      if {[dict exists $port_registers [regsub {/[^/]+$} $pin {}]]} {
        set port_offset [expr {max($port_offset, abs($latency - $mean))}]
        incr port_count
      }
    }
    puts [format "clock: %-10s %-4s registers %5d  latency min %6.1f mean %6.1f max %6.1f  skew %5.1f  port registers %4d within %5.1f of mean" \
      [get_name $clock] $corner [llength $values] $low $mean $high [expr {$high - $low}] $port_count $port_offset]
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![dict exists $macro_names [get_full_name [$pin instance]]]} continue
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set head "([get_name $clock] ^) r "
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        puts [format "clock: %-10s %-4s macro %-60s latency %6.1f  from mean %+6.1f" [get_name $clock] $corner \
          [get_full_name $pin] [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
      }
    }
  }
}
