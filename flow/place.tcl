source [file join [file dirname [info script]] platform.tcl]

read_kit_lefs
read_kit_liberty
read_db [expr {[info exists ::env(PLACE_INPUT)] ? $::env(PLACE_INPUT) : "$results_dir/3_pdn.odb"}]
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "build/synth/blanes_corr.sdc"}]
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp* sg13g2_antennanp}

# routing capacity as the placer and global router see it
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global placement
# Timing-driven placement is switched off with GPL_TIMING_DRIVEN=0 where the scan flops break it.
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.62}]
set placement_options [list -density $place_density -skip_io -routability_driven]
if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair at placement, REPAIR_TIMING=0 leaves it to the clock tree stage
if {![info exists ::env(REPAIR_TIMING)] || $::env(REPAIR_TIMING)} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
}

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 4_place
