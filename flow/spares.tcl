# spare cells for metal-only changes
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_core [$spare_block getCoreArea]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_regions [region_boxes_dbu $spare_block]

# free sites of each region
free_rows
foreach number [array names row_free] {
  set row_bottom [expr {$core_y + $number * $row_height}]
  dict for {region boxes} $spare_regions {
    set row_free($region,$number) {}
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$row_bottom < $ly || $row_bottom + $row_height > $uy} {
        continue
      }
      set x0 [expr {($lx + $site_width - 1) / $site_width}]
      set x1 [expr {$ux / $site_width}]
      foreach interval $row_free($number) {
        lassign $interval start end
        set start [expr {max($start, $x0)}]
        set end [expr {min($end, $x1)}]
        if {$start < $end} {
          lappend row_free($region,$number) [list $start $end]
        }
      }
    }
  }
}

# nearest free place of a cell's centre to a point in a region, as {distance row site}
# Without a list of rows the search widens from the point's row until no nearer row is left.
proc spare_place {region x y width {rows {}}} {
  global row_height core_y site_width
  set here [expr {int(floor(double($y - $core_y) / $row_height))}]
  set desired [expr {int(round(double($x) / $site_width - $width / 2.0))}]
  set search $rows
  if {![llength $search]} {
    set search [list $here]
    for {set reach 1} {$reach < 500} {incr reach} {
      lappend search [expr {$here - $reach}] [expr {$here + $reach}]
    }
  }
  set best {}
  foreach number $search {
    set dy [expr {abs($core_y + ($number + 0.5) * $row_height - $y)}]
    if {![llength $rows] && $best ne "" && $dy > [lindex $best 0] + $row_height} {
      break
    }
    set place [nearest_site "$region,$number" $desired $width]
    if {$place eq ""} {
      continue
    }
    set dx [expr {([lindex $place 1] + $width / 2.0) * $site_width - $x}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $number [lindex $place 1]]
    }
  }
  return $best
}

proc spare_cell {master name} {
  global spare_block spare_db
  set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master] $name]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {
        $iterm connect [$spare_block findNet VDD]
      }
      GROUND {
        $iterm connect [$spare_block findNet VSS]
      }
    }
  }
  return $inst
}

# a cell on the free site of a region nearest to a point
# It is held FIRM, so that the cells of global placement are legalized around it.
proc spare_put {inst region x y {rows {}}} {
  global row_free row_orient row_y site_width
  set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
  set place [spare_place $region $x $y $width $rows]
  if {$place eq ""} {
    error "spares: no free site in $region for [$inst getName]"
  }
  lassign $place distance number site
  set row_free($region,$number) [cut_interval $row_free($region,$number) $site [expr {$site + $width}]]
  $inst setOrient $row_orient($number)
  $inst setLocation [expr {$site * $site_width}] $row_y($number)
  $inst setPlacementStatus FIRM
  return $distance
}

# a tie cell beside a point, driving a list of pins on a net of its own
proc spare_tie {master name net_name region x y pins} {
  global spare_block
  set tie [spare_cell $master $name]
  spare_put $tie $region $x $y
  set net [odb::dbNet_create $spare_block $net_name]
  [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  return $tie
}

proc spare_area {inst} {
  global spare_dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
}

# gate groups
# One group stands at the free site nearest the centre of each tile of the part's grid that holds free sites,
# in that site's region. A tile's corner lies at most 95.1 um from its centre (13 x 13 tiles on the
# three-lane core, 15 x 15 on the four-lane one), which leaves about 5 um of the 100 um reach to the group's
# own spread. A tie cell takes eight inputs, the kit's fanout limit.
set group_cells {
  sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_2 2 sg13g2_buf_4 1 sg13g2_mux2_2 2
  sg13g2_xor2_1 2 sg13g2_xnor2_1 1 sg13g2_nand3_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
}
set tiles $spare_tiles
set tie_loads 8
set tile_x [expr {double([$spare_core dx]) / $tiles}]
set tile_y [expr {double([$spare_core dy]) / $tiles}]
set group 0
set group_area 0.0
set largest_move 0.0
for {set j 0} {$j < $tiles} {incr j} {
  for {set i 0} {$i < $tiles} {incr i} {
    set x0 [expr {[$spare_core xMin] + $i * $tile_x}]
    set y0 [expr {[$spare_core yMin] + $j * $tile_y}]
    set first_site [expr {int(ceil($x0 / $site_width))}]
    set last_site [expr {int(floor(($x0 + $tile_x) / $site_width))}]
    set has_sites 0
    foreach number [array names row_free] {
      if {[string first , $number] >= 0} {
        continue
      }
      set centre [expr {$core_y + ($number + 0.5) * $row_height}]
      if {$centre < $y0 || $centre >= $y0 + $tile_y} {
        continue
      }
      foreach interval $row_free($number) {
        lassign $interval start end
        if {min($end, $last_site) > max($start, $first_site)} {
          set has_sites 1
          break
        }
      }
      if {$has_sites} {
        break
      }
    }
    if {!$has_sites} {
      continue
    }

    set x [expr {$x0 + $tile_x / 2}]
    set y [expr {$y0 + $tile_y / 2}]
    set best {}
    foreach region $region_names {
      set place [spare_place $region $x $y 1]
      if {$place ne "" && ($best eq "" || [lindex $place 0] < [lindex $best 0])} {
        set best [list {*}$place $region]
      }
    }
    if {$best eq ""} {
      error "spares: no free site for the group of tile $i $j"
    }
    lassign $best move number site region
    set largest_move [expr {max($largest_move, $move / $spare_dbu)}]
    set x [expr {($site + 0.5) * $site_width}]
    set y [expr {$core_y + ($number + 0.5) * $row_height}]

    set inputs {}
    set gates {}
    foreach {master count} $group_cells {
      for {set k 0} {$k < $count} {incr k} {
        set inst [spare_cell $master spare_group_${group}_[string range $master 7 end]_$k]
        spare_put $inst $region $x $y
        lappend gates $inst
        set group_area [expr {$group_area + [spare_area $inst]}]
        set inputs_of($inst) {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs_of($inst) $iterm
            lappend inputs $iterm
          }
        }
      }
    }

    # Each input goes to the tie with the fewest loads among those that no other input of its gate takes,
    # so that no tie net joins two pins of one gate. Sign-off's extraction of the final DEF split four tie
    # nets that joined three pins of an a21oi, an o21ai and a nand3, which the layout tool's extraction and
    # LVS found whole.
    set tie_count [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
    set tie_pins [lrepeat $tie_count {}]
    foreach gate $gates {
      set taken {}
      foreach iterm $inputs_of($gate) {
        set best -1
        for {set k 0} {$k < $tie_count} {incr k} {
          if {$k in $taken || [llength [lindex $tie_pins $k]] >= $tie_loads} {
            continue
          }
          if {$best < 0 || [llength [lindex $tie_pins $k]] < [llength [lindex $tie_pins $best]]} {
            set best $k
          }
        }
        if {$best < 0} {
          error "spares: no tie left for [$gate getName]/[[$iterm getMTerm] getName]"
        }
        lset tie_pins $best [concat [lindex $tie_pins $best] [list $iterm]]
        lappend taken $best
      }
    }
    for {set k 0} {$k < $tie_count} {incr k} {
      set tie [spare_tie sg13g2_tielo spare_group_${group}_tielo_$k spare_group_${group}_low_$k $region $x $y \
        [lindex $tie_pins $k]]
      set group_area [expr {$group_area + [spare_area $tie]}]
    }
    set tie [spare_cell sg13g2_tiehi spare_group_${group}_tiehi_0]
    spare_put $tie $region $x $y
    set group_area [expr {$group_area + [spare_area $tie]}]
    foreach inst [list {*}$gates $tie] {
      $inst setDoNotTouch 1
    }
    incr group
  }
}
puts [format "spares: %d gate groups on %d x %d tiles of %.2f x %.2f um, %.0f um2, largest move from a tile centre %.1f um" \
  $group $tiles $tiles [expr {$tile_x / $spare_dbu}] [expr {$tile_y / $spare_dbu}] $group_area $largest_move]

# spare flops
# Six triples a lane, at the centres of two columns and three rows of its region's bounding box. Each
# member stands in its own copy's band, on its copy's gated clock, with its test and data inputs tied low
# and its reset high. The flops are not kept from repair, because the clock tree builder stops on one.
set triple_columns 2
set triple_rows 3
foreach inst [$spare_block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set region [region_by_name [$inst getName]]
  set copy [copy_of [$inst getName]]
  if {[string match lane* $region] && [llength $copy]} {
    set copy_gate($region,[lindex $copy 0]) $inst
  }
}

set flops 0
set flop_area 0.0
foreach region $region_names {
  if {![string match lane* $region]} {
    continue
  }
  set boxes [dict get $spare_regions $region]
  set lx [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set triple 0
  for {set row 0} {$row < $triple_rows} {incr row} {
    for {set column 0} {$column < $triple_columns} {incr column} {
      set x [expr {$lx + ($column + 0.5) * ($ux - $lx) / $triple_columns}]
      set y [expr {$ly + ($row + 0.5) * ($uy - $ly) / $triple_rows}]
      set here [expr {int(($y - $core_y) / $row_height)}]
      set base [expr {$here - $here % $band_period}]
      for {set copy 0} {$copy < 3} {incr copy} {
        if {![info exists copy_gate($region,$copy)]} {
          error "spares: no clock gate of copy $copy in $region"
        }
        set gate $copy_gate($region,$copy)
        set path [string range [$gate getName] 0 [string last / [$gate getName]]]
        if {$path eq ""} {
          error "spares: clock gate [$gate getName] lies in no copy instance"
        }
        set rows {}
        foreach period {0 -1 1 -2 2} {
          for {set band_row 0} {$band_row < $band_rows} {incr band_row} {
            lappend rows [expr {$base + $period * $band_period + $copy * ($band_rows + $gap_rows) + $band_row}]
          }
        }
        set name ${path}spare_flop_$triple
        set flop [spare_cell sg13g2_sdfrbpq_1 $name]
        spare_put $flop $region $x $y $rows
        set flop_area [expr {$flop_area + [spare_area $flop]}]
        [$flop findITerm CLK] connect [[$gate findITerm GCLK] getNet]
        lassign [$flop getLocation] flop_x flop_y
        set flop_x [expr {$flop_x + [[$flop getMaster] getWidth] / 2}]
        set flop_y [expr {$flop_y + $row_height / 2}]
        set low [spare_tie sg13g2_tielo ${name}_tielo ${name}_low $region $flop_x $flop_y \
          [lmap pin {D SCD SCE} {$flop findITerm $pin}]]
        set high [spare_tie sg13g2_tiehi ${name}_tiehi ${name}_high $region $flop_x $flop_y \
          [list [$flop findITerm RESET_B]]]
        set flop_area [expr {$flop_area + [spare_area $low] + [spare_area $high]}]
        incr flops
      }
      incr triple
    }
  }
}
# spare flops on clocks without a gate
# A fix to a register that no gate clocks (a lane's sequencer and ports, the register file) needs spares on
# the same clock. Two triples a lane and four under the register file copies take the clock of a register of
# their copy and unit that no gate clocks, so the clock tree stage gives them that copy's root.
proc free_clock_net {prefix} {
  global spare_block
  foreach inst [$spare_block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![string match $prefix [$inst getName]]
        || [string match *spare* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
        && ![string match sg13g2_slgcp* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      return $net
    }
  }
  error "spares: no register of $prefix on a clock without a gate"
}

proc spare_flop {name region x y copy clock} {
  global band_period band_rows gap_rows core_y row_height flops flop_area
  set here [expr {int(($y - $core_y) / $row_height)}]
  set base [expr {$here - $here % $band_period}]
  set rows {}
  foreach period {0 -1 1 -2 2} {
    for {set band_row 0} {$band_row < $band_rows} {incr band_row} {
      lappend rows [expr {$base + $period * $band_period + $copy * ($band_rows + $gap_rows) + $band_row}]
    }
  }
  set flop [spare_cell sg13g2_sdfrbpq_1 $name]
  spare_put $flop $region $x $y $rows
  set flop_area [expr {$flop_area + [spare_area $flop]}]
  [$flop findITerm CLK] connect $clock
  lassign [$flop getLocation] flop_x flop_y
  set flop_x [expr {$flop_x + [[$flop getMaster] getWidth] / 2}]
  set flop_y [expr {$flop_y + $row_height / 2}]
  set low [spare_tie sg13g2_tielo ${name}_tielo ${name}_low $region $flop_x $flop_y \
    [lmap pin {D SCD SCE} {$flop findITerm $pin}]]
  set high [spare_tie sg13g2_tiehi ${name}_tiehi ${name}_high $region $flop_x $flop_y \
    [list [$flop findITerm RESET_B]]]
  set flop_area [expr {$flop_area + [spare_area $low] + [spare_area $high]}]
  incr flops
}

set free_triples {}
foreach region $region_names {
  if {![string match lane* $region]} {
    continue
  }
  set lane [string range $region 4 end]
  set boxes [dict get $spare_regions $region]
  set lx [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  foreach fraction {0.25 0.75} number {0 1} {
    lappend free_triples [list $region [expr {($lx + $ux) / 2}] [expr {$ly + $fraction * ($uy - $ly)}] \
      "lane_slice\\\[$lane\\\].u_lane.copy\\\[%d\\\].core/spare_free_flop_$number" \
      "lane_slice\\\\\\\[$lane\\\\\\\].u_lane.copy\\\\\\\[%d\\\\\\\].core/*"]
  }
}
set boxes [dict get $spare_regions shared]
set band [lindex $boxes 1]
foreach fraction {0.125 0.375 0.625 0.875} number {0 1 2 3} {
  lappend free_triples [list shared [expr {[lindex $band 0] + $fraction * ([lindex $band 2] - [lindex $band 0])}] \
    [expr {([lindex $band 1] + [lindex $band 3]) / 2}] \
    "u_control.u_reg_file.g_copy\\\[%d\\\].u_copy/spare_free_flop_$number" \
    "u_control.u_reg_file.g_copy\\\\\\\[%d\\\\\\\].u_copy/*"]
}
foreach triple $free_triples {
  lassign $triple region x y name_format prefix_format
  for {set copy 0} {$copy < 3} {incr copy} {
    spare_flop [format $name_format $copy] $region $x $y $copy [free_clock_net [format $prefix_format $copy]]
  }
}

puts [format "spares: %d flops in triples with their tie cells, %.0f um2; %.0f um2 of spares in all" \
  $flops $flop_area [expr {$group_area + $flop_area}]]
