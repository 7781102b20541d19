# Placement of par

source flow/setup.tcl
read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source flow/free_test_controls.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Place globally, timing driven
# With PLACE_ROUTABILITY set, placement also routes globally as it spreads and swells the cells
# where the routes overflow. It then sees the capacity of the global route stage: the same layer
# adjustments and macro extension.
set place_args {}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY) ne ""} {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {$::env(GRT_MACRO_EXTENSION) > 0} {
    set_macro_extension $::env(GRT_MACRO_EXTENSION)
  }
  lappend place_args -routability_driven
}
# Hold down density along the window bank row's south edge, where PLACE_BANK_STREET is set
# The band runs from the bottom of the channel mouths up to the banks and across the bank row.
if {[info exists ::env(PLACE_BANK_STREET)] && $::env(PLACE_BANK_STREET) ne ""} {
  set block [ord::get_db_block]
  set banks [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] {u_front.g_bank*u_macro}]
  set bank_boxes [lmap name $banks { [$block findInst $name] getBBox }]
  set street_x1 [tcl::mathfunc::min {*}[lmap box $bank_boxes { $box xMin }]]
  set street_x2 [tcl::mathfunc::max {*}[lmap box $bank_boxes { $box xMax }]]
  set street_y2 [tcl::mathfunc::min {*}[lmap box $bank_boxes { $box yMin }]]
  set street_y1 $street_y2
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMax] == $street_y2} {
      set street_y1 [expr {min($street_y1, [$box yMin])}]
    }
  }
  if {[llength $banks] != 8 || $street_y1 == $street_y2} {
    error "place: found [llength $banks] window banks and no channel mouth below them"
  }
  set street [odb::dbBlockage_create $block $street_x1 $street_y1 $street_x2 $street_y2]
  $street setMaxDensity $::env(PLACE_BANK_STREET)
  set dbu [$block getDbUnitsPerMicron]
  puts "place: street at [expr {double($street_y1) / $dbu}] to [expr {double($street_y2) / $dbu}] um under $::env(PLACE_BANK_STREET)% density"
}
global_placement -timing_driven {*}$place_args -density $::env(PLACE_DENSITY)

# Stitch scan chains by location, then place their end cells
source flow/scan_stitch.tcl

# Release the window channels' regions, where PLACE_CHANNEL_RELEASE is set
# The regions then hold the bank registers through the first placement only, and the gates that
# serve a channel may take its free rows. With 'hold' the registers stay fixed beside their banks
# through the incremental placement; with 'free' they move with the rest.
set channel_release [expr {[info exists ::env(PLACE_CHANNEL_RELEASE)] ? $::env(PLACE_CHANNEL_RELEASE) : ""}]
if {$channel_release ni {"" hold free}} {
  error "place: PLACE_CHANNEL_RELEASE is '$channel_release', not hold or free"
}
set held_registers {}
if {$channel_release ne ""} {
  set block [ord::get_db_block]
  set released 0
  set channels [lsearch -all -inline -glob [lmap group [$block getGroups] { $group getName }] window_channel*]
  foreach name $channels {
    set group [$block findGroup $name]
    if {$channel_release eq "hold"} {
      lappend held_registers {*}[$group getInsts]
    }
    set region [$group getRegion]
    if {[info exists ::env(PLACE_CHANNEL_DENSITY)] && $::env(PLACE_CHANNEL_DENSITY) ne ""} {
      foreach box [$region getBoundaries] {
        set cap [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $cap setMaxDensity $::env(PLACE_CHANNEL_DENSITY)
      }
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    incr released
  }
  if {$released != 4} {
    error "place: released $released window channel regions, not 4"
  }
  foreach inst $held_registers {
    $inst setPlacementStatus FIRM
  }
  puts "place: released $released window channel regions, [llength $held_registers] of their cells held"
}
global_placement -incremental -timing_driven {*}$place_args -density $::env(PLACE_DENSITY)
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}
write_db $::env(RESULTS)/3_global.odb
write_def $::env(RESULTS)/3_global.def

# Drop the strip's partial blockage
# Legalization would count the taps under it as overlaps, and global placement has already spread the strip.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)

# With FLOORPLAN_CHANNEL_MACROS set, a new cell whose loads all lie in one region, a channel's bank
# pins counting as that channel's, joins the region after each repair here, as it does in the clock
# tree and global route stages (r71, r72, r75)
set join_channels [expr {[info exists ::env(FLOORPLAN_CHANNEL_MACROS)] && $::env(FLOORPLAN_CHANNEL_MACROS) ne ""}]
if {$join_channels} {
  source flow/join_regions.tcl
  join_regions
}

# Add the spare cell clusters
if {$::env(SPARE_PITCH) ne ""} {
  source flow/spare_cells.tcl
  insert_spare_cells
}

# Place in detail
detailed_placement

# Hold the spare cells in place
# A FIRM cell is fixed to the legalizer, so later legalization and repair build around the clusters.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Repair setup at the slow corner, then legalize again
# The configuration buses fan out from the west column to every table macro; without this the
# placed slack reflects unsized buffer chains on them rather than the logic. Repair comes after
# legalization because buffers that it drops into a fenced unit's region would be moved far out.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
if {$join_channels} {
  join_regions
}
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
