# Detailed route of par

source flow/corners.tcl
read_db $::env(RESULTS)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/free_test_controls.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Put the signal pins where the reference layout has them, and route globally again
# The changed pins' nets need new guides, and a global route of all nets gives them without
# the overflow that the global route stage's incremental routes left (r31).
if {$::env(PIN_REFERENCE) ne ""} {
  source flow/reference_pins.tcl
  restore_reference_pins $::env(PIN_REFERENCE)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {$::env(GRT_MACRO_EXTENSION) > 0} {
    set_macro_extension $::env(GRT_MACRO_EXTENSION)
  }
  source flow/bus_nets.tcl
  keep_bus_layers
  global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/5_2_pins_congestion.rpt -verbose
}

# Route in detail on the global route guides
detailed_route -output_drc $::env(REPORTS)/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1

write_db $::env(RESULTS)/5_2_route.odb
write_def $::env(RESULTS)/5_2_route.def
