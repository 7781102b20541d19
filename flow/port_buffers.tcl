# Buffers at the ports

# Give each data port that meets logic directly a buffer of its own
# Timing repair takes out port buffers that do not pay, but every switching port must meet a
# buffer. The new buffers are kept from later repairs by dont_touch. The test controls, which
# case analysis holds, and ports with a wide fanout keep the trees that repair_design builds.
proc buffer_bare_ports {cell skip} {
  set block [ord::get_db_block]
  set added 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$name in $skip || $net eq "NULL" || [llength [$net getITerms]] > 8} continue
    set bare 0
    foreach term [$net getITerms] {
      if {![regexp {^(BUF|INV|CKINV)} [[[$term getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {[get_property $port direction] eq "output"} {
      if {[llength [$net getITerms]] > 1} {
        set bare 1
      }
      if {!$bare} continue
      set buffer [insert_buffer -buffer_cell $cell -load_pins $port -buffer_name port_buffer -net_name port_net]
    } else {
      if {!$bare} continue
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] -buffer_name port_buffer \
        -net_name port_net]
    }
    set_dont_touch $buffer
    incr added
  }
  puts "ports: $added ports given a buffer"
}
