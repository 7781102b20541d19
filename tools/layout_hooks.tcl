# Layout tool hooks

# Map the SDC fan-in and fan-out queries onto the layout tool's own
if {[info commands all_fanout] eq ""} {
  proc all_fanout {args} {
    get_fanout {*}$args
  }
  proc all_fanin {args} {
    get_fanin {*}$args
  }
}

# Price the layout's estimates from the extraction rules
# With the platform's wire values, routed slews read about a third higher than the estimates.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules -flow

# Repair the routed layout
# Each round extracts, repairs slew, setup and hold, routes the changes and undoes a round that
# made timing worse.
proc routed_repair {rounds setup_margin hold_margin} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(RCX_ARGS)] \
    -design_args [list -case_ports -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
}

# Extract the routed layout in full and hand the parasitics to timing at once
# The layout tool otherwise gives timing the extraction only through a written and read SPEF.
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(RCX_ARGS) -for_timing
}

# Route the nets of cells edited on the routed layout
# edits_open starts the layout tool's incremental session before the edits, edits_route places the
# changed cells, routes their nets globally and in detail and extracts them for timing, and
# edits_close ends the session.
proc edits_open {} {
  follow_edits
}

proc edits_route {} {
  return [follow_edits -detailed -route_args [list -bottom_routing_layer M2 -top_routing_layer M7] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(RCX_ARGS)]]
}

proc edits_close {} {
  global_route -end_incremental
}

# Keep nets to a range of routing layers
# The routers and the repairs keep to it as far as they can, and the buffers that repair puts on
# such a net take it over.
proc keep_nets_to_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets { get_nets [$net getName] }]
}
