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
