source [file join [file dirname [info script]] platform.tcl]

read_kit_lefs
read_kit_liberty
read_db [expr {[info exists ::env(REPORT_INPUT)] ? $::env(REPORT_INPUT) : "$results_dir/4_place.odb"}]
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "build/synth/blanes_corr.sdc"}]
source $platform_dir/setRC.tcl

# slow corner with 5% derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set report [open $reports_dir/4_place.rpt w]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts $report [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $wns $tns $hold]
close $report
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded > $reports_dir/4_place_setup.rpt
report_checks -path_delay max -group_path_count 3 >> $reports_dir/4_place_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} > $reports_dir/4_place_hold.rpt
report_design_area
report_design_area > $reports_dir/4_place_area.rpt
puts [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $wns $tns $hold]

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
