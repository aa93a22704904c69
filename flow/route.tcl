source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] antenna.tcl]
source [file join [file dirname [info script]] separation.tcl]

read_kit_lefs
read_db [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "$results_dir/5_cts.odb"}]
sram_antenna_gates

# slow and fast libraries
set kit_libs [file dirname $sram_dir]
set corner_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_libs/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend corner_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend corner_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach corner {slow fast} {
  foreach file $corner_files($corner) {
    read_liberty $file
  }
}

# every mode at both corners, clocks built
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set modes {func shift bist}
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_files($corner)
  }
}
set_mode func
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp* sg13g2_antennanp}

proc report_scenes {stage} {
  global reports_dir modes
  set report [open $reports_dir/$stage.rpt w]
  foreach mode $modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set line [format "%-11s setup WNS %7.3f ns, TNS %9.3f ns, hold WNS %7.3f ns, TNS %9.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
      puts $report $line
      puts $line
    }
  }
  close $report
}

# global route
# The lane columns crowd Metal2 and Metal4 with vertical voter and bus wires. With 40% of Metal2 and
# Metal3 kept back for pin access and 10% above, one or two gcell edges in the middle lane stay a track
# over, which the detailed router clears in under a minute.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2-Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_report_file $reports_dir/6_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes 6_global_route

# repair on the global routes, only where the routes took slack
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.1}]
set setup_slack inf
set hold_slack inf
foreach mode $modes {
  foreach corner {slow fast} {
    set setup_slack [expr {min($setup_slack, [sta::worst_slack -max -scene ${mode}_$corner])}]
    set hold_slack [expr {min($hold_slack, [sta::worst_slack -min -scene ${mode}_$corner])}]
  }
}
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports_dir/6_route_congestion.rpt
  estimate_parasitics -global_routing
  report_scenes 6_global_route_repaired
}

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# detailed route
detailed_route -output_drc $reports_dir/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1

check_antennas -report_file $reports_dir/6_route_antenna.rpt

# Timing on the extracted wires is the next stage's (flow/eco.tcl).
check_copy_bands
write_stage 6_route
