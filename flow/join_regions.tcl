# Region membership of new cells

# Put each ungrouped cell whose loads all lie in one region into that region's group
# A cell that drives an output port alone joins the group of the region at the pin, at the pin.
# Buffers from the tree builder and from repair join no group, and the legalizer keeps them out of
# the fenced west column and bank channels, up to 70 um from the registers that they drive. Each
# such cell is moved to its loads' centre, so that the next legalization places it inside. A data
# cell joins only where its inputs come from the same region, because moving it would otherwise
# stretch its input wire instead.
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set group ""
      set count 0
      set x 0
      set y 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} {
          set group NULL
          break
        }
        foreach port [$net getBTerms] {
          set port_box [[lindex [$port getBPins] 0] getBBox]
          set port_name [$port getName]
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_group [member_group [$load getInst]]
          if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
            set group NULL
            break
          }
          set group $load_group
          lassign [$load getAvgXY] found load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
          incr count
        }
      }
      if {$group eq "NULL"} {
        unset -nocomplain port_box
        continue
      }

      # Take the group of the region at the pin for a cell that drives a port alone
      if {!$count && [info exists port_box]} {
        set group [pin_group $port_name 5]
        if {$group eq "NULL"} {
          unset port_box
          continue
        }
        set x [$port_box xCenter]
        set y [$port_box yCenter]
        set count 1
        set port_driver 1
        unset port_box
      }
      unset -nocomplain port_box
      if {$group eq "" || !$count} continue
      set clock_cell [expr {[$net getSigType] eq "CLOCK"}]
      set inside 1
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        foreach source [[$term getNet] getITerms] {
          if {[$source isOutputSignal] && [member_group [$source getInst]] ne $group} {
            set inside 0
          }
        }
      }
      if {!$clock_cell && !$inside && ![info exists port_driver]} continue
      unset -nocomplain port_driver
      $group addInst $inst
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      incr added
    }
    incr joined $added
    if {!$added} break
  }
  puts "regions: $joined cells joined the region of their loads"
}

# Return an instance's group, and for a bank macro the group of its channel
# The floorplan gives a bank macro the property channel_group where FLOORPLAN_CHANNEL_MACROS names
# its channel, so that a cell that drives only the bank's pins joins the channel in front of them.
# Without the property a macro has no group, as before.
proc member_group {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" || ![[$inst getMaster] isBlock]} {
    return $group
  }
  set property [odb::dbStringProperty_find $inst channel_group]
  if {$property eq "NULL"} {
    return NULL
  }
  return [[ord::get_db_block] findGroup [$property getValue]]
}

# Return the group whose region holds a port's pin, or lies within reach of it, else NULL
# The west column's regions run to the core edge, so the pins of the AHB slave, the descriptor
# and the release ports lie 2 to 3 um outside their region.
proc pin_group {port_name reach} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set best NULL
  set best_distance 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach area [$region getBoundaries] {
      set dx [expr {max([$area xMin] - $x, 0, $x - [$area xMax])}]
      set dy [expr {max([$area yMin] - $y, 0, $y - [$area yMax])}]
      set distance [expr {$dx + $dy}]
      if {$distance <= $limit && ($best eq "NULL" || $distance < $best_distance)} {
        set best $group
        set best_distance $distance
      }
    }
  }
  return $best
}
