# Free the test controls

# Release scan_en and test_mode from case analysis in the layout steps
# The timer computes no slew on a net that case analysis holds constant, while the slew limit
# holds on those nets in every mode. Freed, both nets get buffer trees from repair, and the shift
# paths through the scan inputs get hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]
