# lane regions
# Each lane's cells are held to a region over its own column, and the shared logic to a region of its own
# across the band under the sample buffer, with a strip by the sample pads (west). The SPI slave has the
# strip by the SPI pads (east) to itself, so that spi_cs_n's inverter and its loads stay by the pads.
# Boxes are in micrometres from the core's lower left corner; the specification (Floorplan, Lane regions)
# derives them.
set region_names {}
for {set lane 0} {$lane < $part_lanes} {incr lane} {
  lappend region_names lane$lane
}
lappend region_names shared spi

# strips of the shared region above the outer macros, by the sample and SPI pads
# The lanes end at lane_top, under the shared band. Above keepout_bottom and capture_bottom, the part's first
# rows clear of the keep-out and 16 rows under the sample buffer's halo, the last lane keeps only the gap
# west of the keep-out, and the shared band the rows across its column for the capture registers.
set west_strip_width 40.32
set east_strip_width 80.16
set strip_bottom 797.58

proc site_floor {value} {
  return [expr {floor($value / 0.48 + 1e-6) * 0.48}]
}

# {lx ly ux uy} boxes of each region, from the lane columns of the floorplan
proc region_boxes {} {
  global lane_top west_strip_width east_strip_width strip_bottom keepout_bottom capture_bottom
  global core_width core_height part_lanes
  set channel 60.0
  set column [expr {($core_width - 2 * $channel) / $part_lanes}]
  set edges {}
  for {set lane 0} {$lane <= $part_lanes} {incr lane} {
    lappend edges [site_floor [expr {$channel + $lane * $column}]]
  }
  lset edges end [expr {$core_width - $channel}]
  set x0 [lindex $edges 0]
  set last [expr {$part_lanes - 1}]
  set last_x [lindex $edges $last]
  set x_end [lindex $edges end]
  set keepout_left [site_floor [expr {$core_width - 450.0}]]
  set west_strip [expr {$x0 + $west_strip_width}]
  set east_strip [expr {$x_end - $east_strip_width}]
  set boxes [dict create]
  dict set boxes lane0 [list \
    [list $x0 0 [lindex $edges 1] $strip_bottom] \
    [list $west_strip $strip_bottom [lindex $edges 1] $lane_top]]
  for {set lane 1} {$lane < $last} {incr lane} {
    dict set boxes lane$lane [list [list [lindex $edges $lane] 0 [lindex $edges [expr {$lane + 1}]] $lane_top]]
  }
  dict set boxes lane$last [list \
    [list $last_x 0 $x_end $strip_bottom] \
    [list $last_x $strip_bottom $east_strip $keepout_bottom] \
    [list $last_x $keepout_bottom $keepout_left $capture_bottom]]
  dict set boxes shared [list \
    [list $x0 $strip_bottom $west_strip $lane_top] \
    [list $x0 $lane_top $last_x $capture_bottom] \
    [list $x0 $capture_bottom $keepout_left $core_height]]
  dict set boxes spi [list [list $east_strip $strip_bottom $x_end $keepout_bottom]]
  return $boxes
}

# region of an instance by its name, or {} for a cell that synthesis left without a unit
proc region_by_name {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^lane_slice\[([0-9]+)\]} $name -> lane]} {
    return lane$lane
  }
  if {[string match u_control.u_spi_slave.* $name]} {
    return spi
  }
  if {[regexp {[./]} $name]} {
    return shared
  }
  return {}
}

# owner of every standard cell and macro, as a dict from instance to region
# Named cells belong to their unit. Synthesis leaves the combinational cells of the flattened units without
# a unit name, so each of these takes the region of its named neighbours when they all agree, repeated
# until nothing changes; the rest join the shared region. Nets of more than 24 pins (clocks, resets,
# enables) tell nothing of a unit and are not followed.
proc region_owners {block} {
  set owners {}
  set unknown {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ne "BLOCK" && ![string match CORE* $type]} {
      continue
    }
    if {[[$inst getMaster] isFiller] || $type in {CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    set owner [region_by_name [$inst getName]]
    if {$owner eq ""} {
      lappend unknown $inst
    } else {
      dict set owners $inst $owner
    }
  }
  set changed 1
  while {$changed && [llength $unknown]} {
    set changed 0
    set left {}
    foreach inst $unknown {
      set seen {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $owners $neighbour]} {
            dict set seen [dict get $owners $neighbour] 1
          }
        }
      }
      if {[dict size $seen] == 1} {
        dict set owners $inst [lindex [dict keys $seen] 0]
        set changed 1
      } else {
        lappend left $inst
      }
    }
    set unknown $left
  }
  foreach inst $unknown {
    dict set owners $inst shared
  }
  return $owners
}

# region boxes in database units on the die, as a dict from region to {lx ly ux uy} boxes
proc region_boxes_dbu {block} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set result {}
  dict for {name boxes} [region_boxes] {
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
      dict lappend result $name [list [expr {[$core xMin] + $lx}] [expr {[$core yMin] + $ly}] \
        [expr {[$core xMin] + $ux}] [expr {[$core yMin] + $uy}]]
    }
  }
  return $result
}

# one inclusive region and group per entry of region_boxes, holding its cells, for global placement
proc create_regions {block owners} {
  global region_names
  set boxes [region_boxes_dbu $block]
  foreach name $region_names {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box [dict get $boxes $name] {
      odb::dbBox_create $region {*}$box
    }
    set group($name) [odb::dbGroup_create $region $name]
  }
  dict for {inst name} $owners {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      $group($name) addInst $inst
    }
  }
}

# regions and groups taken out again once the copy bands hold the registers
# The resizer and the detailed placer keep cells of no group out of every region, and the regions cover
# the core, so the buffers that repair and the clock tree add would find no room. Later legalisation
# moves cells only locally, and the floorplan check measures each lane's share inside its region.
proc release_regions {block} {
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# area of a box inside a list of boxes that do not overlap each other
proc area_inside {lx ly ux uy boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {min($ux, $bx1) - max($lx, $bx0)}]
    set dy [expr {min($uy, $by1) - max($ly, $by0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}

# placeable area of each region in um2: its boxes' overlap with the rows, less hard blockages
proc region_free_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set areas {}
  dict for {name boxes} [region_boxes_dbu $block] {
    set area 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_corners [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
      set inside [area_inside {*}$row_corners $boxes]
      if {$inside == 0} {
        continue
      }
      foreach blocked $blockages {
        lassign $blocked bx0 by0 bx1 by1
        set clipped [list [expr {max($bx0, [lindex $row_corners 0])}] [expr {max($by0, [lindex $row_corners 1])}] \
          [expr {min($bx1, [lindex $row_corners 2])}] [expr {min($by1, [lindex $row_corners 3])}]]
        lassign $clipped cx0 cy0 cx1 cy1
        if {$cx1 > $cx0 && $cy1 > $cy0} {
          set inside [expr {$inside - [area_inside {*}$clipped $boxes]}]
        }
      }
      set area [expr {$area + $inside}]
    }
    dict set areas $name [expr {$area / $dbu / $dbu}]
  }
  return $areas
}
