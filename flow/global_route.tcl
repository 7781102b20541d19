# Global route of par

source flow/corners.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/free_test_controls.tcl
source $platform/setRC.tcl
source flow/join_regions.tcl
source flow/port_buffers.tcl
source flow/port_reference.tcl
set_wire_rc -clock -layer M5
bar_repair_cells

# Keep signals and clocks on M2 to M7
# M1 holds the cell pins and the rails, and M8 and M9 belong to the chip's power grid.
set_routing_layers -signal M2-M7 -clock M2-M7

# Reserve routing capacity by layer
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Count the gcells that straddle a macro edge as blocked
# Otherwise the router takes their tracks as free, and the wires over a bank edge overflow.
if {$::env(GRT_MACRO_EXTENSION) > 0} {
  set_macro_extension $::env(GRT_MACRO_EXTENSION)
}

# Keep the window banks' write data bus off M6, where GRT_BUS_LAYERS is set
source flow/bus_nets.tcl
keep_bus_layers

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/5_1_grt_congestion.rpt -verbose

# Repair slew and timing on the global routes
estimate_parasitics -global_routing
puts "grt: timing before repair"
report_by_corner

# Repair limits, setup and hold, legalize the new cells and route their nets again
# A second round takes back what the detours of the first incremental route cost.
# With GRT_EDIT_SESSION set, each round's edit session opens before the repairs, so that the
# router follows every net that they change; opened after them, the routes that it keeps of those
# nets overflowed by 1,785 tracks before the round's incremental route (r36).
set early_session [expr {[info exists ::env(GRT_EDIT_SESSION)] && $::env(GRT_EDIT_SESSION) ne ""}]
for {set round 1} {$round <= 2} {incr round} {
  if {$early_session} {
    global_route -start_incremental
  }
  repair_design {*}$::env(REPAIR_DESIGN_ARGS) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_by_corner $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
  buffer_bare_ports $::env(PORT_BUF) $::env(PORT_BUF_SKIP) $::env(PORT_BUF_REACH)
  if {!$early_session} {
    global_route -start_incremental
  }
  join_regions
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "grt: timing after round $round"
  report_by_corner
}

# Route every net afresh, where GRT_FINAL_ROUTE is set
# The repair rounds' incremental routes may stop with overflow that a full route of the same nets clears.
if {[info exists ::env(GRT_FINAL_ROUTE)] && $::env(GRT_FINAL_ROUTE) ne ""} {
  global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/5_1_grt_final_congestion.rpt -verbose
  estimate_parasitics -global_routing
  puts "grt: timing after the fresh route"
  report_by_corner
}

# Repair antennas
# The kit's LEF has no antenna rules, so the check normally finds nothing to repair.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas
  check_antennas
}

write_db $::env(RESULTS)/5_1_grt.odb
write_def $::env(RESULTS)/5_1_grt.def

# Report timing on the global routes
estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow
report_by_corner 1
source flow/clock_report.tcl
