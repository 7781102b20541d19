# Layers of the window banks' write data bus

# The write data bus reaches the same pin of all eight window banks, one tree of buffers a bit.
# Over a bank M6 is the only horizontal layer, and the bus ran along the bank row over the banks,
# where it took about one M6 track in seven across each bank (r50). Kept to M2 to M5, it cannot
# cross a bank and runs in a street above the bank row (FLOORPLAN_TOP_STREET), where M2 and M4
# are free, and down each channel to the pins. Tried in r61, the repair's buffers on the longer
# trees overflowed the street and the channel mouths (2,797 tracks at the stage's end), so no
# layout sets it.

# Nets of the buffer trees that end at the pins matching pins of the macros matching macros
# A tree's root is the first net upstream whose driver is not a buffer or an inverter. Every net
# below it through buffers and inverters belongs to the tree, including branches to other loads.
proc bus_tree_nets {macros pins} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $macros [string map {\\ {}} [$inst getName]]]} continue
    foreach term [$inst getITerms] {
      if {![string match $pins [[$term getMTerm] getName]]} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      while {1} {
        set driver [bus_net_driver $net]
        if {$driver eq "" || ![bus_repeater $driver]} break
        set net [[bus_repeater_input $driver] getNet]
      }
      dict set roots [$net getName] $net
    }
  }
  set nets {}
  set queue [dict values $roots]
  array set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    lappend nets $net
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      if {![bus_repeater $load]} continue
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  puts "bus: [dict size $roots] trees of $pins on $macros, [llength $nets] nets"
  if {![dict size $roots]} {
    error "bus: no net reaches $pins on $macros"
  }
  return $nets
}

proc bus_net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc bus_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc bus_repeater_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  error "bus: [$inst getName] has no input"
}

# Keep the write data bus to GRT_BUS_LAYERS, where that is set
proc keep_bus_layers {} {
  if {![info exists ::env(GRT_BUS_LAYERS)] || $::env(GRT_BUS_LAYERS) eq ""} {
    return
  }
  keep_nets_to_layers [bus_tree_nets {u_front.g_bank\[*\].u_bank.u_macro.u_macro} {wd_in*}] $::env(GRT_BUS_LAYERS)
}
