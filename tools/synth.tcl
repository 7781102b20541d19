# Synthesis of par

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Read libraries
# The regular Vt comes first, so it sets the units and gives the registers and clock cells.
# The macros' typical-only views come last.
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells
# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan, and the weakest
# drives (x1p, xp) stall repair on long wires.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*]

# Keep registers
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# register-by-register checks of the netlist against the RTL hold.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read design
read_rtl -top $top {*}$::env(RTL_FILES)

# Gate clocks
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Tie cells and port buffers
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Read constraints
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# Synthesize
file mkdir $out/stages
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# Report
report_cell_usage > $out/cells.rpt
report_design_area
report_wns
report_tns
report_checks -path_count 5 > $out/paths.rpt
