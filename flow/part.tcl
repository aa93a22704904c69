# outline and floorplan figures of each part
# The specification derives them (Floorplan: Outline, Lane regions; Spare cells). The lane count comes from
# the part's design file through make, as PART_LANES.
if {![info exists ::env(PART_LANES)] || ![string is integer -strict $::env(PART_LANES)]} {
  puts "PART_LANES is not set; make exports it from the part's design file"
  exit 1
}
set part_lanes $::env(PART_LANES)

switch -- $part_name {
  blanes_corr {
    set core_width 1747.68
    set core_height 1750.14
    set die_side 2476.0
    set lane_top 1270.08
    set keepout_bottom 1296.54
    set sample_bottom 1617.84
    set capture_bottom 1557.36
    set spare_tiles 13
  }
  blanes_corr24 {
    set core_width 1956.48
    set core_height 1958.04
    set die_side 2684.0
    set lane_top 1428.84
    set keepout_bottom 1504.44
    set sample_bottom 1825.74
    set capture_bottom 1765.26
    set spare_tiles 15
  }
  default {
    puts "part: no outline for $part_name"
    exit 1
  }
}
