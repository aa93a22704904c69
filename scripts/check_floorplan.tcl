source [file join [file dirname [info script]] .. flow platform.tcl]

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$results_dir/4_place.odb"}]

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_kit_lefs
  read_def $design
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set violations 0
proc fail {message} {
  global violations
  puts "FAIL $message"
  incr violations
}
proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}
proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}
proc is_spare {inst} {
  return [regexp {(^|[./])spare_} [string map {\\ ""} [$inst getName]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set keepout_size [expr {450 * $dbu}]
set keep_lx [expr {[$core xMax] - $keepout_size}]
set keep_ly [expr {[$core yMax] - $keepout_size}]
set keep_ux [$core xMax]
set keep_uy [$core yMax]

# utilization: cells and macros over the core less the keep-out, spare cells counted apart
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]] && ![$master isFiller]} {
    if {[is_spare $inst]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - double($keepout_size) * $keepout_size}]
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $free_area}]
puts [format "utilization %.1f%% (cells %.0f um2, spare cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$spare_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {$free_area / $dbu / $dbu}]]
if {$utilization > 60.0 || $utilization < 45.0} {
  fail [format "utilization %.1f%% outside 45 to 60%%" $utilization]
}

# keep-out: cells, signal wires and supply shapes
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keep_lx $keep_ly $keep_ux $keep_uy]} {
    fail "cell [$inst getName] in the keep-out"
  }
}
set wire_shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keep_lx $keep_ly $keep_ux $keep_uy]} {
        fail "strap of [$net getName] in the keep-out at ([um [$box xMin]], [um [$box yMin]])"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $wire_shape]} {
    if {[overlaps $wire_shape $keep_lx $keep_ly $keep_ux $keep_uy]} {
      fail "wire of [$net getName] in the keep-out"
      break
    }
  }
}

# pads: edge by pinout, supply counts, supply only over the keep-out
set pinout {
  core_clk w samp_clk w samp_data w
  spi_sck e spi_cs_n e spi_mosi e spi_miso e irq e err_corr e err_uncorr e
  rst_n s test_mode s scan_en s scan_in s scan_out s bist_en s bist_done s bist_fail s
}
set core_pairs {n 2 e 2 w 1 s 1}
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}

proc pad_edge {inst} {
  global die
  set box [$inst getBBox]
  set distance [dict create \
    w [expr {[$box xMin] - [$die xMin]}] e [expr {[$die xMax] - [$box xMax]}] \
    s [expr {[$box yMin] - [$die yMin]}] n [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

foreach edge {n e s w} {
  set pad_count($edge) 0
  set vdd_count($edge) 0
  set vss_count($edge) 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set edge [pad_edge $inst]
  incr pad_count($edge)
  if {$master eq "sg13g2_IOPadVdd"} {
    incr vdd_count($edge)
  } elseif {$master eq "sg13g2_IOPadVss"} {
    incr vss_count($edge)
  }
  if {[regexp {(^|[./])pad_([nesw])_} [$inst getName] -> _ named_edge] && $named_edge ne $edge} {
    fail "pad [$inst getName] stands on edge $edge"
  }
  set box [$inst getBBox]
  set over_keepout [expr {($edge eq "n" && [$box xMax] > $keep_lx && [$box xMin] < $keep_ux)
    || ($edge eq "e" && [$box yMax] > $keep_ly && [$box yMin] < $keep_uy)}]
  if {$over_keepout && $master ni $supply_masters} {
    fail "signal pad [$inst getName] over the keep-out"
  }
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
    foreach bterm [[$pad_pin getNet] getBTerms] {
      regsub {\[[0-9]+\]$} [$bterm getName] {} port
      if {![dict exists $pinout $port]} {
        fail "port [$bterm getName] is not in the pinout"
      } elseif {[dict get $pinout $port] ne $edge} {
        fail "port [$bterm getName] on edge $edge, pinout says [dict get $pinout $port]"
      }
    }
  }
}
foreach edge {n e s w} {
  puts "pads $edge: $pad_count($edge), core supply $vdd_count($edge) VDD $vss_count($edge) VSS"
  if {$pad_count($edge) != 16} {
    fail "edge $edge has $pad_count($edge) pads"
  }
  set pairs [dict get $core_pairs $edge]
  if {$vdd_count($edge) != $pairs || $vss_count($edge) != $pairs} {
    fail "edge $edge has $vdd_count($edge) VDD and $vss_count($edge) VSS pads, not $pairs pairs"
  }
}

# macros: orientation, pin sides and supply vias
proc signal_pin_side {inst} {
  set box [$inst getBBox]
  set sides {w 0 e 0 s 0 n 0}
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set pin [odb::Rect]
        $pin init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $pin
        foreach {side distance} [list w [expr {[$pin xMin] - [$box xMin]}] e [expr {[$box xMax] - [$pin xMax]}] \
            s [expr {[$pin yMin] - [$box yMin]}] n [expr {[$box yMax] - [$pin yMax]}]] {
          if {$distance == 0} {
            dict incr sides $side
          }
        }
      }
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

proc supply_pins_without_via {inst} {
  set box [$inst getBBox]
  set transform [$inst getTransform]
  set missing 0
  set total 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set vias {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] && [overlaps $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            set via [$wire getBlockVia]
            set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$wire getTechVia] getBottomLayer]}]
            lappend vias [list [$bottom getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set pin [odb::Rect]
        $pin init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $pin
        incr total
        set reached 0
        foreach via $vias {
          lassign $via layer lx ly ux uy
          if {$layer eq [[$geometry getTechLayer] getName] && [overlaps $pin $lx $ly $ux $uy]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          incr missing
        }
      }
    }
  }
  return [list $missing $total]
}

set lane_macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  set side [signal_pin_side $inst]
  if {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    incr lane_macros
    set expected [expr {[string match *state_ram* $name] ? {R90 e} : {R270 w}}]
    if {[list $orient $side] ne $expected} {
      fail "macro $name is $orient with pins facing $side, expected $expected"
    }
    if {[[$inst getBBox] yMin] - [$core yMin] > 20 * $dbu} {
      fail "macro $name is not in the row along the south edge"
    }
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    if {$orient ne "R0" || $side ne "s"} {
      fail "macro $name is $orient with pins facing $side, expected R0 s"
    }
    if {[$core yMax] - [[$inst getBBox] yMax] > 20 * $dbu || [[$inst getBBox] xMax] > $keep_lx} {
      fail "macro $name is not on the north edge west of the keep-out"
    }
  }
  lassign [supply_pins_without_via $inst] missing total
  puts "macro $name $orient pins $side: $total supply pin shapes, $missing without a via"
  if {$missing > 0} {
    fail "macro $name has $missing supply pin shapes without a via to the grid"
  }
}
if {$lane_macros == 0} {
  fail "no lane macros found"
}

# lane regions: every register of a lane inside its region, and at least 95% of its cell area
source [file join [file dirname [info script]] .. flow regions.tcl]
set region_boxes [region_boxes_dbu $block]
set register_pattern {^sg13g2_(s?df|dl[hl]|s?lgcp)}
set owners [region_owners $block]
foreach name $region_names {
  set owned($name) 0.0
  set owned_inside($name) 0.0
  set registers($name) 0
  set registers_outside($name) 0
  set placed($name) 0.0
}
dict for {inst name} $owners {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced] || [is_spare $inst]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  set inside [area_inside [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $region_boxes $name]]
  set owned($name) [expr {$owned($name) + $area}]
  set owned_inside($name) [expr {$owned_inside($name) + $inside}]
  if {[regexp $register_pattern [$master getName]]} {
    incr registers($name)
    if {$inside < $area} {
      incr registers_outside($name)
      if {$registers_outside($name) <= 3} {
        puts "register [$inst getName] of $name stands outside its region at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}

# density: every placed standard cell in a region, whatever its owner, over the region's rows
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || ![string match CORE* [$master getType]] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name boxes} $region_boxes {
    if {[area_inside $x $y [expr {$x + 1}] [expr {$y + 1}] $boxes] > 0} {
      set placed($name) [expr {$placed($name) + double([$box dx]) * [$box dy]}]
      break
    }
  }
}
set free_areas [region_free_areas $block]
dict for {name boxes} [region_boxes] {
  puts "region $name boxes (um from the core's lower left corner): [join [lmap box $boxes {format {(%s)} [join $box {, }]}] {, }]"
}
puts [format "%-7s %10s %10s %8s %9s %10s" region "free um2" "cells um2" density "own cells" "own inside"]
foreach name $region_names {
  set share [expr {$owned($name) > 0 ? 100.0 * $owned_inside($name) / $owned($name) : 0.0}]
  puts [format "%-7s %10.0f %10.0f %7.1f%% %9.0f %9.1f%%" $name [dict get $free_areas $name] \
    [expr {$placed($name) / $dbu / $dbu}] [expr {100.0 * $placed($name) / $dbu / $dbu / [dict get $free_areas $name]}] \
    [expr {$owned($name) / $dbu / $dbu}] $share]
  puts [format "FIGURE region_%s_density_pct %.1f" $name [expr {100.0 * $placed($name) / $dbu / $dbu / [dict get $free_areas $name]}]]
  puts [format "FIGURE region_%s_containment_pct %.2f" $name $share]
  if {![string match lane* $name]} {
    continue
  }
  if {$registers($name) == 0} {
    fail "no register of $name found"
  } elseif {$registers_outside($name)} {
    fail "$registers_outside($name) of the $registers($name) registers of $name stand outside its region"
  }
  if {$share < 95.0} {
    fail [format "%.1f%% of the cell area of %s lies inside its region, under 95%%" $share $name]
  }
}

# capture registers beside their macro's pins with nothing between, and synchronizer stages together
set capture_limit 50.0
set stage_limit 20.0
set captures 0
set worst_capture 0.0
set synchronizers 0
set worst_stage 0.0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {_ram[0-9]?\.dout\[} $name]} {
    incr captures
    set data [$inst findITerm D]
    set driver [expr {[$data getNet] eq "NULL" ? "NULL" : [[$data getNet] getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "BLOCK"} {
      fail "capture register $name is not driven by its macro's pin alone"
    } else {
      lassign [$driver getAvgXY] _ pin_x pin_y
      lassign [$data getAvgXY] _ data_x data_y
      set distance [expr {(abs($pin_x - $data_x) + abs($pin_y - $data_y)) / double($dbu)}]
      set worst_capture [expr {max($worst_capture, $distance)}]
      if {$distance > $capture_limit} {
        fail [format "capture register %s stands %.1f um from its macro pin" $name $distance]
      }
    }
  }
  if {[string first stage1 $name] >= 0} {
    set second [$block findInst [string map {stage1 stage2} [$inst getName]]]
    if {$second eq "NULL"} {
      continue
    }
    incr synchronizers
    set first_box [$inst getBBox]
    set second_box [$second getBBox]
    set distance [expr {(abs([$first_box xMin] - [$second_box xMin]) + abs([$first_box yMin] - [$second_box yMin])) / double($dbu)}]
    set worst_stage [expr {max($worst_stage, $distance)}]
    if {$distance > $stage_limit} {
      fail [format "synchronizer stages of %s stand %.1f um apart" $name $distance]
    }
  }
}
puts [format "capture registers: %d, farthest %.1f um from its macro pin (limit %.0f um)" $captures $worst_capture $capture_limit]
puts [format "synchronizers: %d, stages at most %.1f um apart (limit %.0f um)" $synchronizers $worst_stage $stage_limit]
if {$captures == 0} {
  fail "no capture register of a macro found"
}
if {$synchronizers == 0} {
  fail "no synchronizer found"
}

# every flop a scan flop; spare flops stay out of the chains and are counted apart
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    fail "flop [$inst getName] is $master, not a scan flop"
  } elseif {[regexp {^sg13g2_sdf} $master] && [is_spare $inst]} {
    incr spare_flops
  } elseif {[regexp {^sg13g2_sdf} $master]} {
    incr scan_flops
  }
}
puts "scan flops: $scan_flops, spare flops: $spare_flops"

# signal routing layers
set top_layer [[[$block getTech] findLayer Metal5] getRoutingLevel]
if {[file extension $design] ne ".odb"} {
  puts "routing layers: a DEF holds no layer setting, so only its wires are checked"
} elseif {[$block getMaxRoutingLayer] > $top_layer || [$block getMaxRoutingLayer] <= 0} {
  fail "signal routing reaches level [$block getMaxRoutingLayer], above Metal5"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $wire_shape]} {
    set layer [$wire_shape getTechLayer]
    if {[$wire_shape isVia]} {
      set layer [[$wire_shape getTechVia] getTopLayer]
    }
    if {[$layer getRoutingLevel] > $top_layer} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

if {$violations} {
  puts "check_floorplan: $violations violations"
  exit 1
}
puts "check_floorplan: clean"
exit 0
