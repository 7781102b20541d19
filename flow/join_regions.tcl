# Region membership of new cells

# Put each ungrouped cell whose loads all lie in one region into that region's group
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
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
          set group NULL
          break
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_group [[$load getInst] getGroup]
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
      if {$group in {"" NULL} || !$count} continue
      set clock_cell [expr {[$net getSigType] eq "CLOCK"}]
      set inside 1
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        foreach source [[$term getNet] getITerms] {
          if {[$source isOutputSignal] && [[$source getInst] getGroup] ne $group} {
            set inside 0
          }
        }
      }
      if {!$clock_cell && !$inside} continue
      $group addInst $inst
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      incr added
    }
    incr joined $added
    if {!$added} break
  }
  puts "regions: $joined cells joined the region of their loads"
}
