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
# Row segments give the placeable area; hard blockages and fixed cells are taken out of it. Given a dict of
# cells about to move, every other placed cell is taken out too.
proc free_rows {{movable ""}} {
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
  if {$movable ne ""} {
    array set taken {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || ![$inst isPlaced] || [dict exists $movable $inst]
          || ![string match CORE* [[$inst getMaster] getType]]} {
        continue
      }
      set box [$inst getBBox]
      set number [expr {([$box yMin] - $core_y) / $row_height}]
      lappend taken($number) [list [expr {[$box xMin] / $site_width}] [expr {([$box xMax] + $site_width - 1) / $site_width}]]
    }
    foreach number [array names taken] {
      if {[info exists row_free($number)]} {
        set row_free($number) [cut_sorted $row_free($number) [lsort -integer -index 0 $taken($number)]]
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

# free intervals less taken intervals sorted by their start, in one sweep
proc cut_sorted {intervals taken} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    foreach block $taken {
      lassign $block x0 x1
      if {$x1 <= $start} {
        continue
      }
      if {$x0 >= $end} {
        break
      }
      if {$start < $x0} {
        lappend result [list $start $x0]
      }
      set start $x1
    }
    if {$start < $end} {
      lappend result [list $start $end]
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
  # Synchronizer pairs go first: where registers crowd, as the FIFO's do beside the sample buffer's halo,
  # a second stage placed late found its nearest free site one band period away.
  set queue {}
  set rest {}
  foreach entry [lsort -integer -index 0 $order] {
    set inst [lindex $entry 2]
    if {[dict exists $seconds $inst]} {
      lappend queue [linsert $entry 0 {}]
      lassign [dict get $seconds $inst] second second_index
      lappend queue [list $inst 0 0 $second $second_index]
    } else {
      lappend rest [linsert $entry 0 {}]
    }
  }
  set queue [concat $queue $rest]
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

  # buffers of the copies' clock and scan enable trees
  set cells [copy_tree_cells]
  dict for {inst index} $cells {
    lassign [$inst getLocation] x y
    set number [expr {($y - $core_y) / $row_height}]
    if {($y - $core_y) % $row_height || [row_copy $number] != $index} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "copy bands: tree cell [$inst getName] of copy $index lies in row $number"
      }
    }
  }
  if {$misplaced} {
    error "copy bands: $misplaced tree cells outside their copy's band"
  }
  puts "copy bands: every tree cell of a copy in its band, [dict size $cells] in all"
}

# clock, scan enable and reset trees of the copies
# The trees start at the pads of these ports and pass through buffers, inverters, delay cells, clock muxes
# and clock gates. A copy root is the first cell on a path from the pad whose own name places it in a copy:
# a copy's clock gate, a root buffer that stitching or the clock tree stage inserts, or the bypass mux at
# the output of a copy's core reset synchronizer. Every buffer, inverter and delay cell below a root, down
# to the registers, is a cell of the root's copy and takes the same bands as the copy's registers, so that
# one strike on a tree cell reaches one copy only.
set tree_ports {core_clk samp_clk spi_sck scan_en rst_n}

# what a master does in a tree: gate and mux pass their clock pins, buffer has one input and one output
proc tree_kind {master} {
  global tree_kinds
  set name [$master getName]
  if {![info exists tree_kinds($name)]} {
    set kind ""
    if {[$master getType] ne "CORE"} {
      set kind ""
    } elseif {[string match *lgcp* $name]} {
      set kind gate
    } elseif {[string match *mux2* $name]} {
      set kind mux
    } else {
      set inputs 0
      set outputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        switch [$mterm getIoType] {
          INPUT {incr inputs}
          OUTPUT {incr outputs}
        }
      }
      if {$inputs == 1 && $outputs == 1} {
        set kind buffer
      }
    }
    set tree_kinds($name) $kind
  }
  return $tree_kinds($name)
}

# output pin through which a tree passes a cell from the given input pin, or NULL at a register or other sink
proc tree_output {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  switch [tree_kind [$inst getMaster]] {
    gate {
      return [expr {$pin eq "CLK" ? [$inst findITerm GCLK] : "NULL"}]
    }
    mux {
      return [expr {$pin in {A0 A1} ? [$inst findITerm X] : "NULL"}]
    }
    buffer {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return $output
        }
      }
    }
  }
  return NULL
}

# nets that the tree ports' pads drive into the core
proc tree_sources {} {
  global tree_ports
  set block [ord::get_db_block]
  set sources {}
  foreach port $tree_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "copy trees: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set pad [$iterm getInst]
      if {[string match PAD* [[$pad getMaster] getType]]} {
        lappend sources [[$pad findITerm p2c] getNet]
      }
    }
  }
  return $sources
}

# buffers, inverters, delay cells and reset bypass muxes at or below copy roots, as a dict from instance to
# copy index
proc copy_tree_cells {} {
  set cells {}
  set seen {}
  set pending [lmap net [tree_sources] {list $net -1}]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net index
    if {[dict exists $seen $net]} {
      if {[dict get $seen $net] != $index} {
        error "copy trees: [$net getName] lies below roots of copies [dict get $seen $net] and $index"
      }
      continue
    }
    dict set seen $net $index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [tree_output $iterm]
      if {$output eq "NULL"} {
        continue
      }
      set cell [$iterm getInst]
      set below $index
      if {$below < 0} {
        set copy [copy_of [$cell getName]]
        if {[llength $copy]} {
          set below [lindex $copy 0]
        }
      }
      if {$below >= 0 && [tree_kind [$cell getMaster]] in {buffer mux}} {
        dict set cells $cell $below
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $below]
      }
    }
  }
  return $cells
}

# Each tree cell of a copy that does not stand in a row of its copy's band goes to the nearest site of those
# rows that no other cell takes, and every tree cell of a copy is then held (FIRM and dont_touch), so that
# repair cannot remove it and legalization moves only the other cells.
proc place_tree_bands {} {
  global row_free row_orient row_y site_width row_height core_y band_period band_rows gap_rows
  set block [ord::get_db_block]
  set core_y [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cells [copy_tree_cells]
  set moving {}
  dict for {inst index} $cells {
    lassign [$inst getLocation] x y
    if {($y - $core_y) % $row_height || [row_copy [expr {($y - $core_y) / $row_height}]] != $index
        || [$inst getPlacementStatus] ne "FIRM"} {
      dict set moving $inst $index
    }
  }
  free_rows $moving
  set total_shift 0.0
  set largest 0.0
  dict for {inst index} $moving {
    lassign [$inst getLocation] x y
    set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
    set desired [expr {round(double($x) / $site_width)}]
    set here [expr {round(double($y - $core_y) / $row_height)}]
    set base [expr {$here - $here % $band_period + $index * ($band_rows + $gap_rows)}]
    set best {}
    set periods {-1 0 1}
    for {set reach 2} {$best eq "" && $reach < 100} {incr reach} {
      foreach period $periods {
        for {set row 0} {$row < $band_rows} {incr row} {
          set number [expr {$base + $period * $band_period + $row}]
          set place [nearest_site $number $desired $width]
          if {$place eq ""} {
            continue
          }
          set cost [expr {[lindex $place 0] * $site_width + abs($number - $here) * $row_height}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $number [lindex $place 1]]
          }
        }
      }
      set periods [list [expr {-$reach}] $reach]
    }
    if {$best eq ""} {
      error "no free place in the band of copy $index for [$inst getName]"
    }
    lassign $best cost number site
    set row_free($number) [cut_interval $row_free($number) $site [expr {$site + $width}]]
    $inst setOrient $row_orient($number)
    $inst setLocation [expr {$site * $site_width}] $row_y($number)
    $inst setPlacementStatus FIRM
    set shift [expr {double($cost) / [$block getDbUnitsPerMicron]}]
    set total_shift [expr {$total_shift + $shift}]
    set largest [expr {max($largest, $shift)}]
  }
  dict for {inst index} $cells {
    $inst setDoNotTouch 1
  }
  set counts [lrepeat 3 0]
  dict for {inst index} $cells {
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  puts [format "tree bands: %d tree cells of copies 0, 1 and 2 (%s), %d moved into their bands, mean move %.1f um, largest %.1f um" \
    [dict size $cells] [join $counts ", "] [dict size $moving] [expr {$total_shift / max(1, [dict size $moving])}] $largest]
}

# unit of a copy register: its name above the level or array that holds the copies, as the database writes it
proc copy_unit {name} {
  set key_elements [split [lindex [copy_of $name] 1] ./]
  set unit {}
  set position 0
  foreach token [regexp -all -inline {[^./]+|[./]} [string map {\\ ""} $name]] {
    if {$token in {. /}} {
      append unit $token
      continue
    }
    if {$token ne [lindex $key_elements $position]} {
      break
    }
    append unit $token
    incr position
  }
  return [string map {[ \\[ ] \\]} [string trimright $unit ./]]
}

# places of a group of loads, each {object x y} in database units: loads in neighbouring squares of
# place_side join one place; returns the places from west to east
# A unit's copy can stand in separate places (the sample distribution beside each lane, the register file
# in the shared band and by the SPI pads), and a tree of one copy over both would run its leaves across.
set place_side 200.0

proc split_places {loads} {
  global place_side
  set side [expr {round($place_side * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set squares {}
  foreach load $loads {
    lassign $load object x y
    dict lappend squares "[expr {$x / $side}] [expr {$y / $side}]" $load
  }
  set places {}
  set seen {}
  dict for {square members} $squares {
    if {[dict exists $seen $square]} {
      continue
    }
    dict set seen $square 1
    set place {}
    set pending [list $square]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      lappend place {*}[dict get $squares $current]
      lassign $current sx sy
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set next "[expr {$sx + $dx}] [expr {$sy + $dy}]"
          if {[dict exists $squares $next] && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend pending $next
          }
        }
      }
    }
    set west [tcl::mathfunc::min {*}[lmap load $place {lindex $load 1}]]
    lappend places [list $west $place]
  }
  return [lmap item [lsort -integer -index 0 $places] {lindex $item 1}]
}
