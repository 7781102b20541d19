# Floorplan of par

source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design par
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source $::env(FLOORPLAN_PLAN)

# Size the die
initialize_floorplan -die_area $floorplan_die -core_area $floorplan_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Place macros in their slots
# Instances of one master are taken in name order, so bank b goes to the b-th slot from the west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc masters_in_order {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
proc place_in_slots {insts slots} {
  foreach inst $insts slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
place_in_slots [masters_in_order $block fakeram_256x128] $floorplan_window_slots
place_in_slots [masters_in_order $block fakeregfile_128x64] $floorplan_counter_slots

# Put the context macro first among the 256x64 tables, then the weight macros by number
set tables [masters_in_order $block fakeram_256x64]
set context {}
set weights {}
foreach inst $tables {
  if {[string match -nocase *context* [$inst getName]]} {
    lappend context $inst
  } else {
    lappend weights $inst
  }
}
place_in_slots [concat $context $weights] $floorplan_table_slots

# Cut rows under the macro halos and insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo

# Keep channel mouths clear
# Soft blockages keep the placer from filling the mouths, where every bank wire leaves its channel.
foreach box $floorplan_mouths {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# Hold down density in the crossbar strip
# The strip carries 1,024 segment wires to the east pins, so its cells get extra room.
lassign [lmap value $floorplan_strip { expr {round($value * $dbu)} }] x1 y1 x2 y2
set strip [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
$strip setMaxDensity $floorplan_strip_density

# Swap in scan flops
source flow/scan_replace.tcl

# Fence units beside their pins and in the bank channels
# The west column holds the AHB slave with the core side of its crossing, the descriptor skid and
# the release queue. Each channel holds the address and read registers of the two banks facing it.
# FLOORPLAN_CHANNEL_FENCE, where set, changes the window bank channels: 'suggested' makes their
# regions soft, so that other cells may stand in them and their own may leave, 'none' gives them no
# region at all, and 'pairs' (set in the plan) widens each over its pair and half of each gap.
set channel_fence [expr {[info exists ::env(FLOORPLAN_CHANNEL_FENCE)] ? $::env(FLOORPLAN_CHANNEL_FENCE) : ""}]
if {$channel_fence ni {"" suggested none pairs}} {
  error "floorplan: FLOORPLAN_CHANNEL_FENCE is '$channel_fence', not suggested, none or pairs"
}
set regions {}
foreach entry $floorplan_regions {
  lassign $entry name x1 y1 x2 y2 prefixes
  set window_channel [string match window_channel* $name]
  if {$window_channel && $channel_fence eq "none"} continue
  set region [odb::dbRegion_create $block $name]
  $region setRegionType [expr {$window_channel && $channel_fence eq "suggested" ? "SUGGESTED" : "INCLUSIVE"}]
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $block $name]
  $group setType PHYSICAL_CLUSTER
  $region addGroup $group
  lappend regions [list $group $prefixes 0]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach entry $regions {
    lassign $entry group prefixes
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        $group addInst $inst
        break
      }
    }
  }
}

# Place pins by edge, in the order of each group
foreach group $floorplan_pin_groups {
  lassign $group edge low high names
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high -group -order
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 3 -min_distance_in_tracks

# Add the glue logic of the west column's units to their regions
# Gates at a port go to the region at their pin, so the pins must stand first.
source flow/join_regions.tcl
source flow/group_glue.tcl
group_glue {west_ahb west_descriptor}
if {[info exists ::env(FLOORPLAN_BUS_GROUP)] && $::env(FLOORPLAN_BUS_GROUP) ne ""} {
  group_bus_drivers {u_front.g_bank\[*\].u_bank.u_macro.u_macro} {wd_in*} $::env(FLOORPLAN_BUS_GROUP)
}
if {[info exists ::env(FLOORPLAN_BUS_SPLIT)] && $::env(FLOORPLAN_BUS_SPLIT) ne ""} {
  split_bus_by_channel {u_front.g_bank\[*\].u_bank.u_macro.u_macro} {wd_in*} {*}$::env(FLOORPLAN_BUS_SPLIT)
}
if {[info exists ::env(FLOORPLAN_CHANNEL_MACROS)] && $::env(FLOORPLAN_CHANNEL_MACROS) ne ""} {
  mark_channel_macros $::env(FLOORPLAN_CHANNEL_MACROS)
}
if {[info exists ::env(FLOORPLAN_CHANNEL_GLUE)] && $::env(FLOORPLAN_CHANNEL_GLUE) ne ""} {
  group_channel_glue $::env(FLOORPLAN_CHANNEL_GLUE)
}
foreach entry $regions {
  set group [lindex $entry 0]
  puts "floorplan: region [$group getName] holds [llength [$group getInsts]] cells"
}

# Build the power grid
source flow/pdn.tcl

# Save
write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
report_design_area
