# copy bands
# Registers and clock gates of the three copies are placed only in rows of their own copy's band. The
# core's rows are counted from its bottom edge in periods of three bands and three gaps, so two registers
# of different copies always have at least the gap's rows between their outlines.
set band_rows [expr {[info exists ::env(COPY_BAND_ROWS)] ? $::env(COPY_BAND_ROWS) : 3}]
set gap_rows 3
set band_period [expr {3 * ($band_rows + $gap_rows)}]

source [file join [file dirname [info script]] copies.tcl]

proc copy_cells {} {
  set members {}
  set keys {}
  foreach cell [sequential_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set copy [copy_of [$inst getName]]
    if {[llength $copy]} {
      lappend members $inst [lindex $copy 0]
      lappend keys [lindex $copy 1] [lindex $copy 0]
    }
  }
  set incomplete [incomplete_copies $keys]
  if {[llength $incomplete]} {
    error "copy bands: [llength $incomplete] bits lack a copy or have two of one, first [lindex $incomplete 0]"
  }
  return $members
}

# copy index of a row, or -1 for a gap row
proc row_copy {row_number} {
  global band_rows gap_rows band_period
  set offset [expr {$row_number % $band_period}]
  set index [expr {$offset / ($band_rows + $gap_rows)}]
  return [expr {$offset % ($band_rows + $gap_rows) < $band_rows ? $index : -1}]
}

# free intervals of every row, in sites
# Row segments give the placeable area; hard blockages and fixed cells are taken out of it.
proc free_rows {} {
  global row_free row_orient row_y site_width row_height core_y
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_y [$core yMin]
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  array unset row_free
  foreach row [$block getRows] {
    set box [$row getBBox]
    set number [expr {([$box yMin] - $core_y) / $row_height}]
    lappend row_free($number) [list [expr {[$box xMin] / $site_width}] [expr {[$box xMax] / $site_width}]]
    set row_orient($number) [$row getOrient]
    set row_y($number) [$box yMin]
  }
  set obstacles {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach box $obstacles {
    set first [expr {max(0, ([$box yMin] - $core_y) / $row_height)}]
    set last [expr {([$box yMax] - $core_y - 1) / $row_height}]
    set x0 [expr {[$box xMin] / $site_width}]
    set x1 [expr {([$box xMax] + $site_width - 1) / $site_width}]
    for {set number $first} {$number <= $last} {incr number} {
      if {[info exists row_free($number)]} {
        set row_free($number) [cut_interval $row_free($number) $x0 $x1]
      }
    }
  }

  # each lane region's share of the rows, so that a register stays in its own lane's region
  foreach region [$block getRegions] {
    foreach number [array names row_free] {
      set row_free([$region getName],$number) {}
    }
    foreach box [$region getBoundaries] {
      set first [expr {max(0, ([$box yMin] - $core_y) / $row_height)}]
      set last [expr {([$box yMax] - $core_y) / $row_height - 1}]
      set x0 [expr {([$box xMin] + $site_width - 1) / $site_width}]
      set x1 [expr {[$box xMax] / $site_width}]
      for {set number $first} {$number <= $last} {incr number} {
        if {![info exists row_free($number)]} {
          continue
        }
        foreach interval $row_free($number) {
          lassign $interval start end
          set start [expr {max($start, $x0)}]
          set end [expr {min($end, $x1)}]
          if {$start < $end} {
            lappend row_free([$region getName],$number) [list $start $end]
          }
        }
      }
    }
  }
}

# rows that a cell may take: those of its region's share, else all
proc row_key {inst number} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return $number
  }
  return "[[$group getRegion] getName],$number"
}

proc cut_interval {intervals x0 x1} {
  set result {}
  foreach interval $intervals {
    lassign $interval start end
    if {$x1 <= $start || $x0 >= $end} {
      lappend result $interval
      continue
    }
    if {$start < $x0} {
      lappend result [list $start $x0]
    }
    if {$x1 < $end} {
      lappend result [list $x1 $end]
    }
  }
  return $result
}

# nearest free place of a given width in a row, as {cost site}
proc nearest_site {key desired width} {
  global row_free
  set best {}
  if {![info exists row_free($key)]} {
    return $best
  }
  foreach interval $row_free($key) {
    lassign $interval start end
    if {$end - $start < $width} {
      continue
    }
    set site [expr {min(max($desired, $start), $end - $width)}]
    set cost [expr {abs($site - $desired)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $site]
    }
  }
  return $best
}

# Each register goes to the free place of its copy's rows nearest to where global placement put it,
# searched outwards over its copy's bands inside its region until no nearer place can remain, and is then
# held there (FIRM) so that later legalisation moves only the other cells around it.
proc place_copy_bands {} {
  global row_free row_orient row_y site_width row_height core_y band_period band_rows gap_rows
  free_rows
  set block [ord::get_db_block]
  set members [copy_cells]
  # a synchronizer's second stage follows its first, to the free site nearest it
  set seconds {}
  foreach {inst index} $members {
    if {[string match *stage2* [$inst getName]]} {
      set first [$block findInst [string map {stage2 stage1} [$inst getName]]]
      if {$first ne "NULL"} {
        dict set seconds $first [list $inst $index]
      }
    }
  }
  set order {}
  foreach {inst index} $members {
    lassign [$inst getLocation] x y
    if {![string match *stage2* [$inst getName]] || ![dict exists $seconds [$block findInst [string map {stage2 stage1} [$inst getName]]]]} {
      lappend order [list $x $y $inst $index]
    }
  }
  set queue {}
  foreach entry [lsort -integer -index 0 $order] {
    lappend queue [linsert $entry 0 {}]
    set inst [lindex $entry 2]
    if {[dict exists $seconds $inst]} {
      lassign [dict get $seconds $inst] second second_index
      lappend queue [list $inst 0 0 $second $second_index]
    }
  }
  set moved 0
  set total_shift 0.0
  set largest 0.0
  set farthest {}
  foreach entry $queue {
    lassign $entry first x y inst index
    if {$first ne ""} {
      lassign [$first getLocation] x y
    }
    set master [$inst getMaster]
    set width [expr {([$master getWidth] + $site_width - 1) / $site_width}]
    set desired [expr {round(double($x) / $site_width)}]
    set here [expr {round(double($y - $core_y) / $row_height)}]
    set base [expr {$here - $here % $band_period + $index * ($band_rows + $gap_rows)}]
    set best {}
    for {set reach 0} {$reach < 100} {incr reach} {
      set bound [expr {max(0, ($reach - 1) * $band_period - $band_rows) * $row_height}]
      if {$best ne "" && $bound > [lindex $best 0]} {
        break
      }
      foreach period [lsort -unique [list [expr {-$reach}] $reach]] {
        for {set row 0} {$row < $band_rows} {incr row} {
          set number [expr {$base + $period * $band_period + $row}]
          set place [nearest_site [row_key $inst $number] $desired $width]
          if {$place eq ""} {
            continue
          }
          set cost [expr {[lindex $place 0] * $site_width + abs($number - $here) * $row_height}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $number [lindex $place 1]]
          }
        }
      }
    }
    if {$best eq ""} {
      error "no free place in the band of copy $index for [$inst getName]"
    }
    lassign $best cost number site
    if {[row_copy $number] != $index} {
      error "row $number is not a row of copy $index"
    }
    set key [row_key $inst $number]
    set row_free($key) [cut_interval $row_free($key) $site [expr {$site + $width}]]
    $inst setOrient $row_orient($number)
    $inst setLocation [expr {$site * $site_width}] $row_y($number)
    $inst setPlacementStatus FIRM
    incr moved
    set shift [expr {double($cost) / [$block getDbUnitsPerMicron]}]
    set total_shift [expr {$total_shift + $shift}]
    if {$shift > $largest} {
      set largest $shift
      set farthest [$inst getName]
    }
  }
  puts [format "copy bands: %d registers and clock gates placed in bands of %d rows with %d rows between, mean move %.1f um, largest %.1f um (%s)" \
    $moved $band_rows $gap_rows [expr {$total_shift / max(1, $moved)}] $largest $farthest]

  # the other registers of a region: nearest free site in any of its rows, then held
  # Capture registers of the macros go first, to the free site nearest their macro's pin, then the first
  # stages of synchronizers and the second stages beside them.
  set others {}
  foreach cell [sequential_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getGroup] eq "NULL" || [$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set rank 2
    set data [$inst findITerm D]
    set driver [expr {$data eq "NULL" || [$data getNet] eq "NULL" ? "NULL" : [[$data getNet] getFirstOutput]}]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
      set rank 0
      lassign [$driver getAvgXY] _ x y
    } elseif {[string match *stage1* [$inst getName]]} {
      set rank 1
    } elseif {[string match *stage2* [$inst getName]]} {
      set rank 2
    } else {
      set rank 3
    }
    lappend others [list $rank $inst $x $y]
  }
  set held 0
  set largest 0.0
  set farthest {}
  foreach entry [lsort -integer -index 0 $others] {
    lassign $entry rank inst x y
    if {$rank == 2} {
      set first [$block findInst [string map {stage2 stage1} [$inst getName]]]
      if {$first ne "NULL"} {
        lassign [$first getLocation] x y
      }
    }
    set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
    set desired [expr {round(double($x) / $site_width)}]
    set here [expr {round(double($y - $core_y) / $row_height)}]
    set best {}
    for {set reach 0} {$reach < 2000} {incr reach} {
      if {$best ne "" && $reach * $row_height > [lindex $best 0]} {
        break
      }
      foreach number [lsort -unique [list [expr {$here - $reach}] [expr {$here + $reach}]]] {
        set place [nearest_site [row_key $inst $number] $desired $width]
        if {$place eq ""} {
          continue
        }
        set cost [expr {[lindex $place 0] * $site_width + $reach * $row_height}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $number [lindex $place 1]]
        }
      }
    }
    if {$best eq ""} {
      error "no free place in the region of [$inst getName]"
    }
    lassign $best cost number site
    set key [row_key $inst $number]
    set row_free($key) [cut_interval $row_free($key) $site [expr {$site + $width}]]
    $inst setOrient $row_orient($number)
    $inst setLocation [expr {$site * $site_width}] $row_y($number)
    $inst setPlacementStatus FIRM
    incr held
    set shift [expr {double($cost) / [$block getDbUnitsPerMicron]}]
    if {$shift > $largest} {
      set largest $shift
      set farthest [$inst getName]
    }
  }
  puts [format "region registers: %d registers outside the copies held in their regions, largest move %.1f um (%s)" \
    $held $largest $farthest]
}

# every copy register still in a row of its own band
proc check_copy_bands {} {
  global row_height core_y
  set core_y [[[ord::get_db_block] getCoreArea] yMin]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set misplaced 0
  foreach {inst index} [copy_cells] {
    lassign [$inst getLocation] x y
    set number [expr {($y - $core_y) / $row_height}]
    if {($y - $core_y) % $row_height || [row_copy $number] != $index} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "copy bands: [$inst getName] of copy $index lies in row $number"
      }
    }
  }
  if {$misplaced} {
    error "copy bands: $misplaced registers outside their copy's band"
  }
  puts "copy bands: every copy register in its band, [expr {[llength [copy_cells]] / 2}] in all"
}
