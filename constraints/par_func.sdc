# Functional mode constraints

# Clocks
set core_period 943
set fabric_period 2000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan and test controls at 0 so that only the functional paths are timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Slew limit
# The SRAM views allow 227 ps at their pins and no more, and the broadcast buses to the window
# banks span the north edge; a design-wide limit makes repair buffer them.
set_max_transition 227 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Widen the derate to 10% on the SRAM macros, because they have a typical view only.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Descriptor port, west
set desc_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max [expr {0.65 * $core_period}] $desc_in
set_input_delay {*}$core -min 0 $desc_in
set_output_delay {*}$core -max [expr {0.65 * $core_period}] [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Release port, west
set release_out [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $release_out
set_output_delay {*}$core -min 0 $release_out

# Segment ports, east
set segment_in [get_ports {seg*_ready}]
set segment_out [get_ports {seg*_valid seg*_data[*]}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $segment_in
set_input_delay {*}$core -min 0 $segment_in
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $segment_out
set_output_delay {*}$core -min 0 $segment_out

# Completion ports, east
set completion_in [get_ports {cpl*_valid cpl*_data[*]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $completion_in
set_input_delay {*}$core -min 0 $completion_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {cpl*_ready}]
set_output_delay {*}$core -min 0 [get_ports {cpl*_ready}]

# Scan ports of the core chains, south
# Chains 0 to 14 hold core registers and chain 15 the fabric registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# AHB-Lite slave, north
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max [expr {0.50 * $fabric_period}] $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max [expr {0.50 * $fabric_period}] $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports of the fabric chain, south
set_input_delay {*}$fabric -max [expr {0.50 * $fabric_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max [expr {0.50 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Clock domain crossings
# Bound every path between the asynchronous clocks to one core period and drop its hold check.
# The configuration request and acknowledge pass two-flop synchronizers, and the request data is
# held stable while the request is up, so only the delay has to be bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Reset inputs
# Bound the asynchronous reset inputs to one core period and drop their hold check, because each
# one reaches only the first stages of its two-flop synchronizers in this mode. The zero input
# delay only gives the timer a start for the bound.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
set reset_in [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# The fabric reset pin holds ahb_hreadyout high and ahb_hresp low through gates, as AHB-Lite asks
# during reset. Bound that path to one fabric period, because the master samples it on its own clock.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_ports {ahb_hreadyout ahb_hresp}]
