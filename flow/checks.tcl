# Flow checks on the placed design

source flow/setup.tcl
read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# Read constraints and catch names that match nothing
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matches nothing|STA-0366|STA-0363|STA-0364|STA-0365} $line]} {
    fail "constraint matches nothing: $line"
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Find unconstrained endpoints and missing delays
with_output_to_variable setup_messages { check_setup -verbose }
puts -nonewline $setup_messages
foreach line [split $setup_messages "\n"] {
  if {[string match Warning:* $line]} {
    fail "timing setup: $line"
  }
}

# Hold macros to their slots
# Every macro is fixed, R0 or MY, on the manufacturing grid, inside the core and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x1 y1 x2 y2
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      fail "macros $name and $other overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# Find supply pins that reach no supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins in all are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: constraints, endpoints, macros and supplies pass"
