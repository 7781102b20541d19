# Scan shift mode constraints

# Clocks
# Both clocks come from the tester at 100 MHz during shift.
set core_period 10000
set fabric_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan enable and test mode at 1, so that the chains shift and the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Core clock ports
# Chains 0 to 14 hold core registers and chain 15 the fabric registers.
set core_in [get_ports {core_rst_n desc_valid desc_data[*] seg*_ready cpl*_valid cpl*_data[*]}]
set core_out [get_ports {desc_ready rel_valid rel_data[*] seg*_valid seg*_data[*] cpl*_ready}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $core_out
set_output_delay {*}$core -min 0 $core_out

# Fabric clock ports
set fabric_in [get_ports {fabric_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] scan_in[15]}]
set fabric_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$fabric -max [expr {0.50 * $fabric_period}] $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max [expr {0.50 * $fabric_period}] $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Clock domain crossings
# Bound every path between the two clocks to one core period and drop its hold check. The chains
# never mix clocks, so no shift path crosses, and the functional crossings keep their bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Reset inputs
# Bound the reset inputs to one core period and drop their hold check, because the tester holds
# them steady while it shifts and they stay asynchronous to both clocks.
set reset_in [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# The fabric reset pin reaches ahb_hreadyout and ahb_hresp through gates only. The tester strobes
# those outputs no earlier than the cycle after it moves the pin, so the path gets two shift periods.
set_max_delay [expr {2 * $fabric_period}] -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_ports {ahb_hreadyout ahb_hresp}]
