source [file join [file dirname [info script]] platform.tcl]

read_kit_lefs
read_kit_liberty
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$part_build/synth/blanes_corr.v"}]
read_verilog $netlist
link_design blanes_corr

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# buffers that drive nothing
# Synthesis keeps each copy's ports and buffers port bits that share a net. Where the parent reads none
# of those bits, the buffer is left without a load once the design is flat.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
      break
    }
  }
}
puts "floorplan: removed $removed buffers without a load"

# outline, fixed at RTL freeze
# The core and die were derived from the cell area at freeze for 53% utilization (specification, Outline)
# and are now fixed, so a later netlist only changes the utilization reported here.
set target_utilization 0.53
set keepout_size 450.0
set core_margin 362.88
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set cell_area 0.0
set scan_cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
      incr flop_count
      set twin [$db findMaster [dict get $scan_twins [$master getName]]]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set scan_cell_area [expr {$scan_cell_area + $area}]
  }
}

set site_width 0.48
set row_height 3.78
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set utilization [expr {($scan_cell_area + $macro_area) / ($core_width * $core_height - $keepout_size * $keepout_size)}]

puts "outline: $cell_count cells, $flop_count flops"
puts [format "outline: cell area %.0f um2 (%.0f with scan flops), macro area %.0f um2" $cell_area $scan_cell_area $macro_area]
puts [format "outline: core %.2f x %.2f um, die %.0f x %.0f um (core + 2 x %.2f of pad ring)" \
  $core_width $core_height $die_side $die_side $core_margin]
puts [format "outline: utilization %.1f%% of the core less the keep-out, %.0f%% at freeze" \
  [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]

# pad ring depth: seal ring 70, bond pad 70, pad 180
set io_offset 140.0
set pad_depth 180.0

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 \
    -x_offset [expr {fmod($core_lx, 0.48)}] -y_offset [expr {fmod($core_ly, 0.42)}]
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal Metal1-Metal5
$block setMinRoutingLayer 1
$block setMaxRoutingLayer 5

# pad ring
proc pad_function {name edge} {
  regexp "pad_${edge}_(.*)\$" $name -> function
  regsub -all {\\?\[[0-9]+\\?\]} $function {} function
  regsub {_[0-9]+$} $function {} function
  return $function
}

proc pad_bit {name} {
  set numbers [regexp -all -inline {[0-9]+} $name]
  return [expr {[llength $numbers] ? [lindex $numbers end] : 0}]
}

# order from south to north (west, east) and from west to east (north, south)
set pad_order(w) {core_clk {samp_data 0 5} VDD VSS samp_clk {samp_data 6 11}}
set pad_order(e) {err_uncorr err_corr irq VDD VSS spi_sck spi_mosi spi_miso spi_cs_n VDD VSS
  IOVDD IOVSS IOVDD IOVSS IOVDD}
set pad_order(n) {IOVDD IOVSS IOVDD IOVSS VDD VSS IOVDD IOVSS IOVDD VDD VSS
  IOVSS IOVDD IOVSS IOVDD IOVSS}
set pad_order(s) {rst_n test_mode {scan_in 0 0} {scan_out 0 0} {scan_in 1 1} {scan_out 1 1} scan_en
  VDD VSS bist_en {scan_in 2 2} {scan_out 2 2} {scan_in 3 3} {scan_out 3 3} bist_done bist_fail}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

set pad_insts {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && [regexp {(^|[./])pad_([nesw])_} [$inst getName] -> _ edge]} {
    lappend edge_pads($edge) $inst
    lappend pad_insts $inst
  }
}

# supply pads join their nets before the ring buses are joined by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site \
  -offset $io_offset

set edge_rows {w IO_WEST e IO_EAST n IO_NORTH s IO_SOUTH}
set edge_length [expr {$die_side - 2 * ($io_offset + $pad_depth)}]
foreach edge {w e n s} {
  set slots {}
  foreach item $pad_order($edge) {
    if {[llength $item] == 3} {
      lassign $item function first last
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend slots [list $function $bit]
      }
    } else {
      lappend slots [list $item 0]
    }
  }
  set pitch [expr {$edge_length / [llength $slots]}]

  # supply pads of one kind are taken in name order
  set free $edge_pads($edge)
  set free [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $free]
  set index 0
  foreach slot $slots {
    lassign $slot function bit
    set found {}
    foreach inst $free {
      set name [$inst getName]
      if {[dict exists $supply_masters $function]} {
        set hit [expr {[[$inst getMaster] getName] eq [dict get $supply_masters $function]}]
      } else {
        set hit [expr {[pad_function $name $edge] eq $function && [pad_bit $name] == $bit}]
      }
      if {$hit} {
        set found $inst
        break
      }
    }
    if {$found eq {}} {
      error "pad ring: no pad for $function $bit on edge $edge"
    }
    set free [lsearch -all -inline -not -exact $free $found]
    set pad_width [expr {[[$found getMaster] getWidth] / double($dbu)}]
    set location [expr {round($io_offset + $pad_depth + ($index + 0.5) * $pitch - $pad_width / 2)}]
    place_pad -row [dict get $edge_rows $edge] -location $location [$found getName]
    incr index
  }
  if {[llength $free]} {
    error "pad ring: pads left over on edge $edge: [lmap inst $free {$inst getName}]"
  }
}

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -70.0] [lmap inst $pad_insts {$inst getName}]
remove_io_rows

# keep-out: no cells, wires or straps
set keepout [list [expr {$core_ux - $keepout_size}] [expr {$core_uy - $keepout_size}] $core_ux $core_uy]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_lx keep_ly keep_ux keep_uy
odb::dbBlockage_create $block $keep_lx $keep_ly $keep_ux $keep_uy
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keep_lx $keep_ly $keep_ux $keep_uy
  }
}

# pad net channels along the west and east core edges
set channel_width 60.0
set west_channel [list $core_lx $core_ly [expr {$core_lx + $channel_width}] $core_uy]
set east_channel [list [expr {$core_ux - $channel_width}] $core_ly $core_ux [lindex $keepout 1]]
foreach box [list $west_channel $east_channel] {
  odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]
}

# lane macros: one column per lane along the south edge
# Rotated so that the long side runs north to south; R90 faces the pins east, R270 west.
set sample_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane] || ![regexp {(state|dump)_ram} $name -> kind]} {
      error "macros: cannot tell lane and kind of $name"
    }
    set lane_macro($lane,$kind) $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend sample_macros [list [pad_bit $name] $inst]
  }
}
set lanes [lsort -integer -unique [lmap key [array names lane_macro] {lindex [split $key ,] 0}]]
if {[llength [array names lane_macro]] != 2 * [llength $lanes] || [llength $sample_macros] != 2} {
  error "macros: expected a state and a dump macro per lane and two sample macros"
}

set macro_halo 10.0
set back_gap 20.0
set lane_x0 [expr {$core_lx + $channel_width}]
set column_width [expr {($core_ux - $channel_width - $lane_x0) / [llength $lanes]}]
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set column 0
foreach lane $lanes {
  set column_lx [expr {$lane_x0 + $column * $column_width}]
  set column_ux [expr {$column_lx + $column_width}]
  set state $lane_macro($lane,state)
  set dump $lane_macro($lane,dump)
  set macro_width [expr {[[$dump getMaster] getHeight] / double($dbu)}]
  set state_x [snap [expr {$column_lx + ($column == 0 ? 0 : $back_gap / 2)}] $site_width]
  set dump_x [snap [expr {$column_ux - ($column == [llength $lanes] - 1 ? 0 : $back_gap / 2) - $macro_width}] $site_width]
  place_inst -name [$state getName] -location [list $state_x $core_ly] -orientation R90 -status FIRM
  place_inst -name [$dump getName] -location [list $dump_x $core_ly] -orientation R270 -status FIRM
  incr column
}

# sample buffer: along the north edge west of the keep-out, pins facing south
set sample_macros [lmap item [lsort -integer -index 0 $sample_macros] {lindex $item 1}]
set sample_gap [expr {2 * $macro_halo}]
set sample_width [expr {[[[lindex $sample_macros 0] getMaster] getWidth] / double($dbu)}]
set sample_height [expr {[[[lindex $sample_macros 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $sample_width + $sample_gap}]
set pair_lx [expr {($core_lx + $core_ux - $pair_width) / 2}]
set pair_lx [expr {min($pair_lx, [lindex $keepout 0] - $macro_halo - $pair_width)}]
set sample_y [expr {$core_uy - ceil($sample_height / $row_height) * $row_height}]
set x $pair_lx
foreach inst $sample_macros {
  place_inst -name [$inst getName] -location [list [snap $x $site_width] $sample_y] -orientation R0 -status FIRM
  set x [expr {$x + $sample_width + $sample_gap}]
}

# rows: cut around macros and out of the keep-out
# The channels keep their rows under the blockages, so that the rows still span the whole core in a DEF.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $keep_uy || [$row_box yMax] <= $keep_ly || [$row_box xMax] <= $keep_lx} {
    continue
  }
  set site [$row getSite]
  set kept_sites [expr {($keep_lx - [$row_box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$kept_sites > 0} {
    odb::dbRow_create $block $name $site [$row_box xMin] [$row_box yMin] $orient HORIZONTAL \
      $kept_sites [$site getWidth]
  }
}

report_design_area
write_stage 1_floorplan
