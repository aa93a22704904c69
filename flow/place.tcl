source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] separation.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_kit_lefs
read_kit_liberty
read_db [expr {[info exists ::env(PLACE_INPUT)] ? $::env(PLACE_INPUT) : "$results_dir/3_pdn.odb"}]
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$part_build/synth/blanes_corr.sdc"}]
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
# Without regions, 0.62 gathered the cells in the middle of the core and the lane columns overflowed
# Metal2. The regions now bound each lane, and at 0.56 every region's cells spread evenly over its
# whole area, 21% more routed wire than 1.0; at 0.65 they stay nearer their connections (14% more).
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.65}]
set placement_options [list -density $place_density -skip_io -routability_driven]
if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
set block [ord::get_db_block]
create_regions $block [region_owners $block]
global_placement {*}$placement_options
place_copy_bands
release_regions $block
source [file join [file dirname [info script]] spares.tcl]

# tri-state enables next to their pads
# The spi_miso enable is spi_cs_n inverted, and the two pads take most of that port-to-port budget. So the
# inverter is moved to the core edge between the two pad pins, and after both repairs it is wired straight
# from the input pad and straight to the enable, with the buffers that repair adds serving only the other loads.
set block [ord::get_db_block]
set core [$block getCoreArea]
set enable_paths {}
foreach pad [$block getInsts] {
  if {[[$pad getMaster] getName] ne "sg13g2_IOPadTriOut16mA"} {
    continue
  }
  set enable [$pad findITerm c2p_en]
  set inverter [[[$enable getNet] getFirstOutput] getInst]
  set input [lsearch -inline -all -not [lmap iterm [$inverter getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  set source [expr {[llength $input] == 1 ? [[[lindex $input 0] getNet] getFirstOutput] : "NULL"}]
  if {$source eq "NULL" || ![string match PAD* [[[$source getInst] getMaster] getType]]} {
    puts "enable of [$pad getName]: [$inverter getName] is not fed by an input pad, left to the placer"
    continue
  }
  lassign [$enable getAvgXY] _ enable_x enable_y
  lassign [$source getAvgXY] _ source_x source_y
  set x [expr {min(max(($enable_x + $source_x) / 2, [$core xMin]), [$core xMax] - [[$inverter getMaster] getWidth])}]
  set y [expr {min(max(($enable_y + $source_y) / 2, [$core yMin]), [$core yMax] - [[$inverter getMaster] getHeight])}]
  $inverter setLocation $x $y
  lappend enable_paths $pad [$inverter getName] $source
  puts "enable of [$pad getName]: [$inverter getName] moved to ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# buffers beside the input pads of ports held by case analysis
# The timer gives a constant net no slew, so repair never sees the input pad's 1.2 ns limit there, and
# bist_en's pad drove 2.3 mm of wire to its synchronizer at 1.22 ns. The buffer takes that wire.
foreach port {bist_en test_mode} {
  set pad_pin [[$block findInst pad_s_$port] findITerm p2c]
  lassign [$pad_pin getAvgXY] _ pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / 1000.0}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / 1000.0}]
  set net [get_nets -of_objects [get_pins pad_s_$port/p2c]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list $x $y] -buffer_name ${port}_pad_buffer]
  puts "pad of $port: [get_full_name $buffer] at ($x, $y)"
}

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair at placement, REPAIR_TIMING=0 leaves it to the clock tree stage
if {![info exists ::env(REPAIR_TIMING)] || $::env(REPAIR_TIMING)} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
}

# enable inverters wired straight again
proc move_load {load net} {
  set old_net [$load getNet]
  if {$old_net eq $net} {
    return
  }
  $load disconnect
  $load connect $net
  if {[llength [$old_net getITerms]] == 1} {
    odb::dbInst_destroy [[$old_net getFirstOutput] getInst]
    odb::dbNet_destroy $old_net
  }
}
foreach {pad name source} $enable_paths {
  set inverter [$block findInst $name]
  if {$inverter eq "NULL"} {
    puts "enable of [$pad getName]: $name was taken out by repair"
    continue
  }
  foreach iterm [$inverter getITerms] {
    if {[$iterm isInputSignal]} {
      move_load $iterm [$source getNet]
    } elseif {[$iterm isOutputSignal]} {
      move_load [$pad findITerm c2p_en] [$iterm getNet]
    }
  }

  # Later repair rebuffered the enable net in front of the pad (+0.12 ns), so both nets are kept as
  # they stand. The inverter can still be resized.
  [[$pad findITerm c2p_en] getNet] setDoNotTouch 1
  [$source getNet] setDoNotTouch 1
}

# the buffers that repair put on each copy's reset net into that copy's band
place_tree_bands

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_copy_bands

write_stage 4_place

# netlist for equivalence, without the cells that are layout only
# The pad fillers and corners have no Liberty cell, which write_verilog warns of, but it leaves them out.
set layout_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    lappend layout_only [$master getName]
  }
}
suppress_message STA 101
write_verilog -remove_cells [lsort -unique $layout_only] $results_dir/4_place.v
unsuppress_message STA 101
