source [file join [file dirname [info script]] .. flow platform.tcl]
set design [expr {[info exists ::env(REGISTERS_DESIGN)] ? $::env(REGISTERS_DESIGN) : "$results_dir/1_floorplan.odb"}]
read_db $design
set block [ord::get_db_block]

# flip-flops by unit, each copy of a lane apart
set counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^lane_slice\[([0-9]+)\]\.u_lane\.copy\[([0-9]+)\]} $name -> lane copy]} {
    set unit "lane_slice\[$lane\] copy $copy"
  } elseif {[regexp {^lane_slice\[([0-9]+)\]} $name -> lane]} {
    set unit "lane_slice\[$lane\] outside the copies"
  } elseif {[regexp {^(u_control\.u_[A-Za-z0-9_]+)} $name -> unit]} {
  } elseif {![regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    set unit "top level"
  }
  dict incr counts $unit
}
set total 0
foreach unit [lsort -dictionary [dict keys $counts]] {
  puts [format "registers %-36s %6d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts [format "registers %-36s %6d" all $total]
