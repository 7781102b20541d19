# Layout tool options of the stages after placement

# Clock tree
# The tree builder spends skew on timing unless a bound is given.
CTS_ARGS = -max_skew $(CTS_MAX_SKEW)
export CTS_ARGS

# Hooks
# The flow's scripts source this file after reading the libraries.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Extraction
# Extraction keeps its result over shorts that the router left, so that the hand-off SPEF and
# the final timing can still be read while they stand.
RCX_ARGS = -allow_connection_faults
export RCX_ARGS

# Design repair
# Repair leaves the nets of ports under case analysis unbuffered unless told, and scan_en and
# test_mode fan out to every scan flop.
REPAIR_DESIGN_ARGS = -case_ports
export REPAIR_DESIGN_ARGS
