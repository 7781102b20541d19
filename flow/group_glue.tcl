# Region membership of glue logic

# Put clock gates and the combinational cells that serve one fenced unit into that unit's group
# Synthesis flattens the design, so only registers keep their unit's name. The legalizer keeps every
# ungrouped cell out of the fenced regions, and the AHB slave's output gates and decoders were
# placed 60 to 100 um from their pins, below the first window bank (r15). A clock gate joins the
# group of the registers that it drives. A combinational cell joins a group when every cell that it
# meets is in that group, is a port or is combinational and ungrouped, and at least one is in the
# group. Each pass takes one more level of logic, up to four from the unit's registers. Only the
# groups named in growing take in gates. In the bank channels the first level of the bank select
# joined, which cost the cycle 6 paths 120 ps at placement (r18), and in the release queue's region
# the gates between the counters and their release records joined, 200 um from both (r19). Nets of
# more than 16 pins do not draw cells in, but count against every group that they reach, so that a
# bus or an enable tree keeps its driver out. In every region, a gate at a port joins when its
# other cells are all in the region at the pin.
proc group_glue {growing} {
  set block [ord::get_db_block]

  # Put each clock gate into the group of the registers that it drives
  array set joined {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match {ICG*} [[$inst getMaster] getName]]} continue
    set names {}
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      set load [$term getInst]
      if {$load eq $inst} continue
      lappend names [expr {[$load getGroup] eq "NULL" ? "outside" : [[$load getGroup] getName]}]
    }
    set names [lsort -unique $names]
    if {[llength $names] != 1 || $names eq "outside"} continue
    [$block findGroup $names] addInst $inst
    incr joined($names)
  }

  # Find the ungrouped combinational cells
  array set glue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || ![$master isCore] || [$master isSequential]} continue
    if {[string match {ICG*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} continue
    set glue($inst) {}
  }

  # List each glue cell's neighbours on small nets and the groups that its large nets reach
  # With GLUE_PORT_SIDE set, a port counts as its pin's region where that is a growing group, and
  # as outside elsewhere, so that a gate at a pin on another edge stays out. Without it a port
  # counts as nothing: r89's output gates of seg2_valid and seg7_valid, whose other input comes
  # from the AHB unit's registers, joined the AHB region 260 um from their east pins, and the
  # seg7_ready paths to the port queues' clock gates crossed the core twice.
  set port_side [expr {[info exists ::env(GLUE_PORT_SIDE)] && $::env(GLUE_PORT_SIDE) ne ""}]
  array set marks {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set insts [lmap term [$net getITerms] { $term getInst }]
    set cells {}
    foreach inst $insts {
      if {[info exists glue($inst)]} {
        lappend cells $inst
      }
    }
    if {![llength $cells]} continue
    if {$port_side} {
      foreach port [$net getBTerms] {
        set found [pin_group [$port getName] 5]
        set side [expr {$found ne "NULL" && [$found getName] in $growing ? [$found getName] : "outside"}]
        foreach cell $cells {
          lappend marks($cell) $side
        }
      }
    }
    if {[llength $insts] <= 16} {
      foreach cell $cells {
        lappend glue($cell) {*}$insts
      }
      continue
    }
    set reached {}
    foreach inst $insts {
      if {[info exists glue($inst)]} continue
      set group [$inst getGroup]
      lappend reached [expr {$group ne "NULL" && [$group getName] in $growing ? [$group getName] : "outside"}]
    }
    foreach cell $cells {
      lappend marks($cell) {*}$reached
    }
  }

  # Join cells level by level
  for {set pass 0} {$pass < 4} {incr pass} {
    set joining {}
    foreach cell [array names glue] {
      if {[$cell getGroup] ne "NULL"} continue
      set names [expr {[info exists marks($cell)] ? $marks($cell) : {}}]
      foreach other $glue($cell) {
        if {$other eq $cell} continue
        set group [$other getGroup]
        if {$group ne "NULL" && [$group getName] in $growing} {
          lappend names [$group getName]
        } elseif {$group ne "NULL" || ![info exists glue($other)]} {
          lappend names outside
        }
      }
      set names [lsort -unique $names]
      if {[llength $names] == 1 && $names ne "outside"} {
        lappend joining $cell $names
      }
    }
    if {![llength $joining]} break
    foreach {cell name} $joining {
      [$block findGroup $name] addInst $cell
      incr joined($name)
    }
  }

  # Put each gate at a port into the region at the pin, where its other cells are in that region
  foreach cell [array names glue] {
    if {[$cell getGroup] ne "NULL"} continue
    set group ""
    foreach term [$cell getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach port [$net getBTerms] {
        set found [pin_group [$port getName] 5]
        set group [expr {$group eq "" || $group eq $found ? $found : "NULL"}]
      }
    }
    if {$group in {"" NULL}} continue
    foreach other $glue($cell) {
      if {$other ne $cell && [$other getGroup] ne $group} {
        set group NULL
      }
    }
    if {$group eq "NULL"} continue
    $group addInst $cell
    incr joined([$group getName])
  }

  foreach name [lsort [array names joined]] {
    puts "floorplan: $joined($name) clock gates and glue cells joined $name"
  }
}

# Put the drivers of a bus that only macros read into one group
# The window banks' write data is a broadcast bus: one gate a bit drives the write data pin of all
# eight banks and nothing else. Placed freely, these gates stood in the gap east of bank 1, between
# their inputs from the west column and the banks east of it, so that each bit crossed bank 1 twice
# on M6, its only horizontal layer (r50). In the group of a region west of bank 1, each bit crosses
# it once. A cell joins when it is ungrouped and combinational, and every load of its output is a
# pin of a macro whose name matches macros and whose pin name matches pins. In r56 the first route
# then left bank 1 clear, but the repair's buffers of the bus stood east of bank 1 again, and the
# overflow moved to bank 6; no layout uses it (FLOORPLAN_BUS_GROUP).
proc group_bus_drivers {macros pins name} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    error "floorplan: no group $name"
  }
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || ![$master isCore] || [$master isSequential]} continue
    set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
    set net [[lindex $outputs 0] getNet]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      if {![[$load_inst getMaster] isBlock] || ![string match $macros [string map {\\ {}} [$load_inst getName]]]
          || ![string match $pins [[$load getMTerm] getName]]} {
        set loads 0
        break
      }
      incr loads
    }
    if {$loads < 2} continue
    $group addInst $inst
    incr joined
  }
  puts "floorplan: $joined bus drivers joined $name"
  if {$joined == 0} {
    error "floorplan: no driver of $pins on $macros alone"
  }
}

# The tried switches below stay for the record of r69 to r76 (runs/r68_overflow.rst); no layout
# sets them.

# Return a map from each bank macro to the name of the channel region whose unit prefix it carries
# Only the regions named in names and the macros whose names match macros are listed.
proc channel_macro_map {names macros} {
  set block [ord::get_db_block]
  set map [dict create]
  foreach entry $::floorplan_regions {
    lassign $entry name x1 y1 x2 y2 prefixes
    if {$name ni $names} continue
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set inst_name [string map {\\ {}} [$inst getName]]
      if {![string match $macros $inst_name]} continue
      foreach prefix $prefixes {
        if {[string first $prefix $inst_name] == 0} {
          dict set map $inst $name
        }
      }
    }
  }
  if {![dict size $map]} {
    error "floorplan: no macro in the regions $names"
  }
  return $map
}

# Return an instance's group name, or its channel's for a listed macro, or "" outside any group
proc channel_member {inst map} {
  if {[dict exists $map $inst]} {
    return [dict get $map $inst]
  }
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

# Put the gates that serve one bank channel alone into that channel's group
# A channel's group holds the registers of its two banks, but the gates between them and the banks'
# read pins, such as the multiplexer before each stage 5 window register, have no unit name and
# the fence keeps them out: in r68 those of the last pair stood west of bank 6 and those of the
# first pair east of bank 1, so that each bit crossed a bank three times on M6. A combinational
# cell joins a channel's group when every load of its output is a cell of that group or a pin of
# one of its banks, at least one input comes from the group or its banks, and no input comes from
# another group or a port; an ungrouped driver does not keep it out, so that the buffer of a select
# line joins in a later pass, once its loads have. Passes repeat until none joins (r69 to r73).
proc group_channel_glue {names} {
  set block [ord::get_db_block]
  set map [channel_macro_map $names *]
  array set joined {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set joining {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || ![$master isCore] || [$master isSequential]} continue
      if {[string match {ICG*} [$master getName]] || [string match {TAP*} [$master getName]]} continue
      set load_groups {}
      set input_groups {}
      set outputs 0
      set at_port 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$term isOutputSignal]} {
          incr outputs
          if {[llength [$net getBTerms]]} {
            set at_port 1
            break
          }
          foreach other [$net getITerms] {
            if {$other ne $term} {
              lappend load_groups [channel_member [$other getInst] $map]
            }
          }
        } elseif {[llength [$net getBTerms]]} {
          lappend input_groups port
        } else {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              lappend input_groups [channel_member [$other getInst] $map]
            }
          }
        }
      }
      if {$at_port || !$outputs} continue
      set load_groups [lsort -unique $load_groups]
      if {[llength $load_groups] != 1 || [lindex $load_groups 0] ni $names} continue
      set name [lindex $load_groups 0]
      set own 0
      set foreign 0
      foreach group $input_groups {
        if {$group eq $name} {
          set own 1
        } elseif {$group ne ""} {
          set foreign 1
        }
      }
      if {$own && !$foreign} {
        lappend joining $inst $name
      }
    }
    if {![llength $joining]} break
    foreach {inst name} $joining {
      [$block findGroup $name] addInst $inst
      incr joined($name)
    }
  }
  foreach name [lsort [array names joined]] {
    puts "floorplan: $joined($name) gates that serve the channel alone joined $name"
  }
}

# Give each bank channel its own driver of the window banks' write data
# Every bit of the write data reaches the same pin of all eight banks. Placement's repair buffered
# these long nets with buffers in the gaps beside the channels, which drove the pins of the channel
# west of them back across a bank (r56, r68). Here each net that reaches the pins of banks in more
# than one channel gets a buffer of the cell master in each such channel's group, which drives
# that channel's bank pins alone, so that the net between them runs along the bank row. With keep,
# the buffers are marked do-not-touch: without it, placement's repair took them out and built its
# own trees again (r73, r74); with it, setup at the global route stage's end was 145 ps short (r75,
# r76).
proc split_bus_by_channel {macros pins master_name {keep ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan: no cell $master_name"
  }
  if {$keep ni {"" keep}} {
    error "floorplan: FLOORPLAN_BUS_SPLIT takes a cell and optionally keep, not $keep"
  }
  set map [channel_macro_map [lmap entry $::floorplan_regions { lindex $entry 0 }] $macros]
  set split 0
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set by_group [dict create]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[dict exists $map $inst] && [string match $pins [[$term getMTerm] getName]]} {
        dict lappend by_group [dict get $map $inst] $term
      }
    }
    if {[dict size $by_group] < 2} continue
    incr split
    foreach name [lsort [dict keys $by_group]] {
      set buffer [odb::dbInst_create $block $master "wd_split_${count}"]
      set branch [odb::dbNet_create $block "wd_split_${count}_net"]
      incr count
      foreach term [dict get $by_group $name] {
        $term disconnect
        $term connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      [$block findGroup $name] addInst $buffer
      if {$keep eq "keep"} {
        $buffer setDoNotTouch 1
      }
    }
  }
  puts "floorplan: $count buffers split $split write data nets by channel"
  if {$split == 0} {
    error "floorplan: no net reaches $pins of banks in two channels"
  }
}

# Mark each bank macro with the group of the channel in front of its pins
# join_regions reads the property channel_group (member_group), so that a repair or hold buffer
# that drives only a bank's pins joins the channel instead of being moved out of its fence into the
# nearest gap (r71, r72, r75).
proc mark_channel_macros {names} {
  set map [channel_macro_map $names *]
  dict for {inst name} $map {
    odb::dbStringProperty_create $inst channel_group $name
  }
  puts "floorplan: [dict size $map] bank macros marked with their channel"
}
