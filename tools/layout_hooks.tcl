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
