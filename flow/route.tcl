# Detailed route of par

source flow/corners.tcl
read_db $::env(RESULTS)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/free_test_controls.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Route in detail on the global route guides
detailed_route -output_drc $::env(REPORTS)/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1

write_db $::env(RESULTS)/5_2_route.odb
write_def $::env(RESULTS)/5_2_route.def
