source [file join [file dirname [info script]] platform.tcl]

read_kit_lefs
read_kit_liberty
read_db [expr {[info exists ::env(REPORT_INPUT)] ? $::env(REPORT_INPUT) : "$results_dir/4_place.odb"}]
source $platform_dir/setRC.tcl

# every mode at the slow corner, each with its own scene
# The constraints carry the 5% derates.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set modes {func shift bist}
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  define_scene $mode -mode $mode -liberty $libraries
}
estimate_parasitics -placement

set report [open $reports_dir/4_place.rpt w]
foreach mode $modes {
  set wns [sta::worst_slack -max -scene $mode]
  set tns [sta::total_negative_slack -max -scene $mode]
  set hold [sta::worst_slack -min -scene $mode]
  set line [format "%-5s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $wns $tns $hold]
  puts $report $line
  puts $line
  report_checks -path_delay max -scenes $mode -fields {slew cap fanout} -format full_clock_expanded > $reports_dir/4_place_setup_$mode.rpt
  report_checks -path_delay max -scenes $mode -group_path_count 3 >> $reports_dir/4_place_setup_$mode.rpt
  report_checks -path_delay min -scenes $mode -fields {slew cap fanout} > $reports_dir/4_place_hold_$mode.rpt
}
close $report
report_design_area
report_design_area > $reports_dir/4_place_area.rpt

# supply connections of the placed cells
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/4_place_grid_$net.rpt
}

# congestion estimate
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $reports_dir/4_place_congestion.rpt -verbose
