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
