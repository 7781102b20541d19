# Timing repair on the routed layout of par

source flow/corners.tcl
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/free_test_controls.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Repair slew, setup and hold on extracted wires, and route the changes
# The estimates of global route cannot see the detailed router's detours, so the last misses are
# mended here on the extracted layout, in rounds that each route and extract again. The rounds
# read the slow corner's port budgets, so the hold margin takes on the difference between the
# two corners' budgets at the fast corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(RCX_ARGS)
source flow/port_reference.tcl
set spread [read_port_budgets slow]
routed_repair $::env(ECO_ROUNDS) $::env(ECO_SETUP_MARGIN) [expr {$::env(ECO_HOLD_MARGIN) + $spread}]

# Size cells with slack to spare one drive strength down
# Off unless ECO_SIZE_MARGIN is set. The nets of the sized cells are routed again, and the sizes are
# judged on a full extraction as the threshold swaps are.
if {[info exists ::env(ECO_SIZE_MARGIN)] && $::env(ECO_SIZE_MARGIN) ne ""} {
  extract_for_timing
  read_port_budgets slow
  source flow/vt_recovery.tcl
  source flow/size_recovery.tcl
  size_recover $::env(ECO_SIZE_MARGIN) $::env(ECO_SIZE_GUARDS) $::env(ECO_HOLD_MARGIN) $::env(ECO_VT_MAX_SLEW)
}

# Take cells with slack to spare back to a higher threshold voltage
# Off unless ECO_VT_MARGIN is set. The swaps keep each cell's outline and pins, so no wire changes.
# They are judged on a full extraction, at the slow corner's port budgets for setup and at the fast
# corner's for hold.
if {[info exists ::env(ECO_VT_MARGIN)] && $::env(ECO_VT_MARGIN) ne ""} {
  extract_for_timing
  read_port_budgets slow
  source flow/vt_recovery.tcl
  vt_recover $::env(ECO_VT_MARGIN) $::env(ECO_VT_GUARDS) $::env(ECO_HOLD_MARGIN) $::env(ECO_VT_MAX_SLEW)
}

write_db $::env(RESULTS)/5_3_eco.odb
write_def $::env(RESULTS)/5_3_eco.def

# Report timing on the repaired wires, extracted again in full
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(RCX_ARGS)
write_spef $::env(RESULTS)/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS)/5_3_eco.spef
}
report_design_area
report_by_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow
