source [file join [file dirname [info script]] .. flow platform.tcl]
set design [expr {[info exists ::env(SAMPLE_BUS_DESIGN)] ? $::env(SAMPLE_BUS_DESIGN) : "$results_dir/4_place.odb"}]
read_kit_lefs
read_db $design
read_kit_liberty
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# worst setup path of the sample bus into each copy of each lane, slow corner, functional mode
set sources [get_cells -quiet {u_sample_distribution.*}]
if {![llength $sources]} {
  puts "sample bus: no cells of u_sample_distribution"
  exit 1
}
set worst {}
for {set lane 0} {$lane < $part_lanes} {incr lane} {
  for {set copy 0} {$copy < 3} {incr copy} {
    set sinks [get_cells -quiet "lane_slice\\\[$lane\\\].u_lane.copy\\\[$copy\\\].*"]
    set paths [find_timing_paths -from $sources -to $sinks -path_delay max]
    if {![llength $sinks] || ![llength $paths]} {
      puts "sample bus: no path into lane $lane copy $copy"
      exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "sample bus to lane %d copy %d: worst slack %.3f ns at %s" $lane $copy $slack \
      [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
}
puts [format "FIGURE sample_bus_slack_ns %.3f" $worst]
