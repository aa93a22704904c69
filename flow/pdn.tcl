source [file join [file dirname [info script]] platform.tcl]

read_kit_lefs
read_kit_liberty
read_db [expr {[info exists ::env(PDN_INPUT)] ? $::env(PDN_INPUT) : "$results_dir/2_scan.odb"}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads -connect_to_pad_layers TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# Metal5 straps lie midway between two rails, clear of the rails' via stacks up to TopMetal1.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -spacing 35.8 -pitch 75.6 -offset 17.01 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 100.8 -offset 50.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# rotated 64x64 macros
# Their Metal4 supply stripes run east to west once rotated, so TopMetal1 straps cross them:
# one over the VDD! half, one over the VDDARRAY! half and one for VSS!, each reached by a via stack.
foreach {orient vdd_offsets vss_offset} {R90 {4.0 40.0} 19.0 R270 {18.36 54.36} 39.36} {
  define_pdn_grid -name lane_macros_$orient -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -orient $orient \
    -voltage_domains CORE -grid_over_boundary -halo 0.0
  foreach offset $vdd_offsets {
    add_pdn_stripe -grid lane_macros_$orient -layer TopMetal1 -nets VDD -width 6.0 -pitch 100.0 \
      -offset $offset -number_of_straps 1
  }
  add_pdn_stripe -grid lane_macros_$orient -layer TopMetal1 -nets VSS -width 6.0 -pitch 100.0 \
    -offset $vss_offset -number_of_straps 1
  add_pdn_connect -grid lane_macros_$orient -layers {Metal4 TopMetal1}
  add_pdn_connect -grid lane_macros_$orient -layers {TopMetal1 TopMetal2}
}

# 256x32 macros keep their orientation: short Metal5 straps across their upright stripes
define_pdn_grid -name sample_macros -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary -halo 0.0
add_pdn_stripe -grid sample_macros -layer Metal5 -nets VDD -width 4.0 -pitch 200.0 -offset 10.0 -number_of_straps 1
add_pdn_stripe -grid sample_macros -layer Metal5 -nets VSS -width 4.0 -pitch 200.0 -offset 25.0 -number_of_straps 1
add_pdn_stripe -grid sample_macros -layer Metal5 -nets VDD -width 4.0 -pitch 200.0 -offset 80.0 -number_of_straps 1
add_pdn_connect -grid sample_macros -layers {Metal4 Metal5}
add_pdn_connect -grid sample_macros -layers {Metal5 TopMetal1}

pdngen

# The ring is fed by the core supply pads alone: pdngen also ties it to the core supply pins
# that every other pad carries, so those connections are taken out again.
set block [ord::get_db_block]
set other_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master] && $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    lappend other_pads [$inst getBBox]
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      foreach pad $other_pads {
        if {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pad connections: removed $removed shapes at pads other than core supply pads"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports_dir/grid_$net.rpt
}

# every macro signal pin needs an access point before placement goes on
pin_access

write_stage 3_pdn
