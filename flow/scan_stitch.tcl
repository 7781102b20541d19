# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 800
set chains_of_domain {core_clk {0 14} fabric_clk {15 15}}

# Walk back from an input pin through buffers, inverters and clock gates to its source
# Returns {port NAME}, {inst INST} or {}.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

# Sort the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [scan_source [$inst findITerm CLK]] kind clock
  if {$kind ne "port" || ![dict exists $chains_of_domain $clock]} {
    error "scan: [$inst getName] is clocked by no known clock port"
  }
  dict lappend flops $clock $inst
}
set domain_of {}
dict for {clock insts} $flops {
  foreach inst $insts {
    dict set domain_of $inst $clock
  }
}

# Find the registers that sample another domain or a reset pin
# These are the synchronizers' first stages and the registers of held crossing data. A chain must
# not end on one, because its scan output would then be a crossing of its own.
set sampling {}
foreach inst [dict keys $domain_of] {
  lassign [scan_source [$inst findITerm D]] kind source
  if {$kind eq "port" && $source in {core_rst_n fabric_rst_n}} {
    dict set sampling $inst 1
  } elseif {$kind eq "inst" && [dict exists $domain_of $source]
            && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    dict set sampling $inst 1
  }
}
puts "scan: [dict size $sampling] registers sample another domain or a reset pin"

# Order one chain as a loop that runs north along its west half and back south along its east half
proc loop_order {insts} {
  set placed [lmap inst $insts {
    set box [$inst getBBox]
    list $inst [$box xCenter] [$box yCenter]
  }]
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  lmap item [concat $west $east] { lindex $item 0 }
}

# Connect a pin to a net, creating the net when the pin has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Find the test mode net that gates the scan outputs
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
  error "scan: test_mode has no net"
}

# Split each domain into vertical stripes, one chain each, and stitch them
set report {}
dict for {clock range} $chains_of_domain {
  lassign $range first last
  set count [expr {$last - $first + 1}]
  set insts [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
  set total [llength $insts]
  if {$total > $count * $chain_limit} {
    error "scan: $total flops on $clock need more than $count chains of $chain_limit"
  }
  set by_x [lmap item [lsort -integer -index 1 [lmap inst $insts { list $inst [[$inst getBBox] xCenter] }]] { lindex $item 0 }]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set index [expr {$chain - $first}]
    set from [expr {$total * $index / $count}]
    set to [expr {$total * ($index + 1) / $count - 1}]
    set order [loop_order [lrange $by_x $from $to]]
    if {![llength $order]} {
      error "scan: chain $chain on $clock is empty"
    }

    # Move such a register away from the end of the chain
    set end [expr {[llength $order] - 1}]
    for {set swap [expr {$end - 1}]} {[dict exists $sampling [lindex $order end]] && $swap >= 0} {incr swap -1} {
      if {![dict exists $sampling [lindex $order $swap]]} {
        set last [lindex $order end]
        set other [lindex $order $swap]
        set order [lreplace [lreplace $order $swap $swap $last] end end $other]
      }
    }

    # Stitch scan input to scan input
    # Each SDFH stage passes its inverted state on through QN.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $order {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [net_of [$inst findITerm QN] "scan_chain${chain}_[llength $report]_[$inst getId]"]
    }

    # Drive the scan output through a gate that test_mode opens
    # In functional mode the last flop of a chain has no reset, so an open output would be unknown
    # after reset. An odd number of stages is inverted back ahead of the gate. The gate is kept
    # from repair, which would otherwise swap its inputs or merge it.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $scan_out connect $out_net
    }
    foreach term [$out_net getITerms] {
      if {[$term isOutputSignal]} {
        odb::dbInst_destroy [$term getInst]
      }
    }
    set last_box [[lindex $order end] getBBox]
    if {[llength $order] % 2} {
      set driver [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_out_driver_$chain"]
      [$driver findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_true_$chain"]
      [$driver findITerm Y] connect $previous
      $driver setLocation [$last_box xMin] [$last_box yMin]
      $driver setPlacementStatus PLACED
    }
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $out_net
    $gate setLocation [$last_box xMin] [$last_box yMin]
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1

    puts [format "scan: chain %2d on %s, %d flops, from %s to %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    lappend report [list $chain $clock [llength $order]]
  }
}
global_connect
