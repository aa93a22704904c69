source [file join [file dirname [info script]] .. flow platform.tcl]

set design [expr {[info exists ::env(SPARES_DESIGN)] ? $::env(SPARES_DESIGN) : "$results_dir/4_place.odb"}]
set list_file [expr {[info exists ::env(SPARES_LIST)] ? $::env(SPARES_LIST) : "$results_dir/spares.txt"}]

# the specification's reach of a gate group and copy separation
set reach 100.0
set separation 10.0
set macro_halo 10.0

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_kit_lefs
  read_def $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
source [file join [file dirname [info script]] .. flow regions.tcl]
source [file join [file dirname [info script]] .. flow separation.tcl]

set failed 0
proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}
proc plain {name} {
  return [string map {\\ ""} $name]
}
proc um {value} {
  global dbu
  return [format %.2f [expr {$value / $dbu}]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# region of a cell: the one whose boxes hold its whole outline, else {}
set region_boxes [region_boxes_dbu $block]
proc region_of {inst} {
  global region_boxes
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  dict for {name boxes} $region_boxes {
    if {[area_inside [$box xMin] [$box yMin] [$box xMax] [$box yMax] $boxes] >= $area} {
      return $name
    }
  }
  return {}
}

# spares by name, the rest of the standard cells
set spares {}
set others {}
set design_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$inst isPlaced]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {(^|[./])spare_} [plain [$inst getName]]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend others $inst
    if {![$master isFiller]} {
      set design_area [expr {$design_area + $area}]
    }
  }
}

# macro outlines with their halo
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set margin [expr {round($macro_halo * $dbu)}]
    lappend halos [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# every spare: its region, clear of macros and halos; gates free while their inputs are tied and outputs open
set groups {}
set flops {}
set region {}
set copy {}
set in_use 0
set state {}
foreach inst $spares {
  set name [plain [$inst getName]]
  dict set region $inst [region_of $inst]
  if {[dict get $region $inst] eq ""} {
    fail "spare $name at ([um [lindex [$inst getLocation] 0]], [um [lindex [$inst getLocation] 1]]) lies outside every region"
  }
  set box [$inst getBBox]
  foreach halo $halos {
    if {[area_inside [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list $halo]] > 0} {
      fail "spare $name stands in a macro or its halo"
      break
    }
  }
  set found [copy_of $name]
  dict set copy $inst [expr {[llength $found] ? [lindex $found 0] : "-"}]
  if {[regexp {^spare_group_([0-9]+)_} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
  dict set state $inst free
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK" || $net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        dict set state $inst used
      }
    } elseif {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[$inst getMaster] getName]] \
        && [llength [$net getITerms]] > 1} {
      dict set state $inst used
    }
  }
  if {[dict get $state $inst] eq "used"} {
    incr in_use
  }
}
if {![dict size $groups]} {
  fail "no spare gate group in $design"
}
if {![llength $flops]} {
  fail "no spare flop in $design"
}

# gate groups: each in one region, measured from the centre of its outline
set group_centres {}
dict for {group members} $groups {
  set names [lsort -unique [lmap inst $members {dict get $region $inst}]]
  if {[llength $names] != 1} {
    fail "gate group $group stands in regions [join $names {, }]"
  }
  set boxes [lmap inst $members {$inst getBBox}]
  set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend group_centres $group [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]
}

# nearest group centre, searched in buckets of the reach around a point, else over all groups
set bucket [expr {$reach * $dbu}]
foreach {group x y} $group_centres {
  lappend buckets([expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]) $group $x $y
}
proc nearest_group {x y} {
  global buckets bucket group_centres
  set bx [expr {int(floor($x / $bucket))}]
  set by [expr {int(floor($y / $bucket))}]
  set best Inf
  set nearest {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![info exists buckets([expr {$bx + $dx}],[expr {$by + $dy}])]} {
        continue
      }
      foreach {group gx gy} $buckets([expr {$bx + $dx}],[expr {$by + $dy}]) {
        set square [expr {($gx - $x) * ($gx - $x) + ($gy - $y) * ($gy - $y)}]
        if {$square < $best} {
          set best $square
          set nearest $group
        }
      }
    }
  }
  if {$best > $bucket * $bucket} {
    foreach {group gx gy} $group_centres {
      set square [expr {($gx - $x) * ($gx - $x) + ($gy - $y) * ($gy - $y)}]
      if {$square < $best} {
        set best $square
        set nearest $group
      }
    }
  }
  return [list [expr {sqrt($best)}] $nearest]
}

# reach from every placed standard cell
set farthest {0 {} {}}
set beyond 0
foreach inst $others {
  lassign [centre $inst] x y
  lassign [nearest_group $x $y] distance group
  if {$distance > $bucket} {
    incr beyond
  }
  if {$distance > [lindex $farthest 0]} {
    set farthest [list $distance [plain [$inst getName]] [list $x $y] $group]
  }
}
lassign $farthest distance name point group
set cell_distance [expr {$distance / $dbu}]
puts [format "reach: %d placed cells, the farthest %.2f um from gate group %s (%s at %s, %s um)" \
  [llength $others] $cell_distance $group $name [um [lindex $point 0]] [um [lindex $point 1]]]
if {$beyond} {
  fail [format "%d cells are farther than %.1f um from a gate group, the farthest %.2f um" $beyond $reach $cell_distance]
}

# reach from every site where a cell can stand: the rows less hard blockages
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set farthest_site {0 {}}
set sites_beyond 0
set samples 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach blocked $blockages {
    lassign $blocked bx0 by0 bx1 by1
    if {$by0 < [$box yMax] && $by1 > [$box yMin]} {
      set intervals [cut_interval $intervals $bx0 $bx1]
    }
  }
  foreach interval $intervals {
    lassign $interval start end
    for {set x $start} {$x <= $end} {incr x $step} {
      lassign [nearest_group $x $y] distance
      incr samples
      if {$distance > $bucket} {
        incr sites_beyond
      }
      if {$distance > [lindex $farthest_site 0]} {
        set farthest_site [list $distance [list $x $y]]
      }
    }
  }
}
lassign $farthest_site distance point
set site_distance [expr {$distance / $dbu}]
puts [format "reach: %d row sites, the farthest %.2f um from a gate group (%s, %s um)" \
  $samples $site_distance [um [lindex $point 0]] [um [lindex $point 1]]]
if {$sites_beyond} {
  fail [format "%d row sites are farther than %.1f um from a gate group, the farthest %.2f um" $sites_beyond $reach $site_distance]
}

# flop triples: one member in each copy, each in its band and its unit's region, apart, below its copy's root
set core_y [$core yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set triples {}
set unrooted 0
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match *_copy*.root* [$inst getName]] && ![string match *scan_enable* [$inst getName]]} {
    set tree_built 1
    break
  }
}
foreach inst $flops {
  set name [plain [$inst getName]]
  set found [copy_of $name]
  if {![llength $found]} {
    fail "spare flop $name is named under no copy"
    continue
  }
  lassign $found index key
  dict lappend triples $key $index $inst
  set lane [region_by_name $name]
  if {[dict get $region $inst] ne $lane} {
    fail "spare flop $name of $lane stands in region [dict get $region $inst]"
  }
  set y [expr {[lindex [$inst getLocation] 1] - $core_y}]
  set number [expr {$y / $row_height}]
  if {$y % $row_height || [row_copy $number] != $index} {
    fail "spare flop $name of copy $index lies in row $number, outside its copy's band"
  }
  # its copy's root: the first cell above it that a copy's name holds, its clock gate or a root buffer
  set net [[$inst findITerm CLK] getNet]
  set source NULL
  set root {}
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set source [[$net getFirstOutput] getInst]
    set root [copy_of [$source getName]]
    if {[llength $root] || ![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  if {[llength $root]} {
    if {[lindex $root 0] != $index || [region_by_name [$source getName]] ne $lane} {
      fail "spare flop $name of copy $index is clocked below [$source getName], a root of copy [lindex $root 0]"
    }
  } elseif {$tree_built} {
    fail "spare flop $name is clocked below no root of copy $index"
  } else {
    incr unrooted
  }
}
if {$unrooted} {
  puts "spares: $unrooted spare flops on clocks without a gate wait for their copies' roots, which the clock tree stage builds"
}
set closest Inf
dict for {key members} $triples {
  if {[lsort -integer [dict keys $members]] ne {0 1 2} || [llength $members] != 6} {
    fail "spare triple $key holds copies [lsort -integer [dict keys $members]], not one of each of 0, 1 and 2"
    continue
  }
  foreach {index_a a} $members {
    foreach {index_b b} $members {
      if {$index_a >= $index_b} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set dx [expr {max(0, [$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
      set dy [expr {max(0, [$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
      set gap [expr {hypot($dx, $dy) / $dbu}]
      set closest [expr {min($closest, $gap)}]
      if {$gap < $separation} {
        fail [format "spare triple %s: copies %d and %d are %.2f um apart" $key $index_a $index_b $gap]
      }
    }
  }
}

# the list for the hand-off
file mkdir [file dirname $list_file]
set out [open $list_file w]
puts $out "# Blanes-CORR spare cells of $design"
puts $out "# name cell copy x_um y_um region state (x and y: lower left corner on the die; state free, used by a"
puts $out "# metal-only change, or freed: a design cell that such a change left unread, its inputs tied low)"
set rows {}
foreach inst $spares {
  lassign [$inst getLocation] x y
  lappend rows [list [plain [$inst getName]] [[$inst getMaster] getName] [dict get $copy $inst] [um $x] [um $y] \
    [dict get $region $inst] [dict get $state $inst]]
}
set freed 0
if {[info exists ::env(SPARES_FREED)] && $::env(SPARES_FREED) ne ""} {
  set handle [open $::env(SPARES_FREED)]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 2} {
      fail "unread line in $::env(SPARES_FREED): $line"
      continue
    }
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
      fail "freed cell [lindex $line 0] is not in $design"
      continue
    }
    lassign [$inst getLocation] x y
    set found [copy_of [plain [$inst getName]]]
    lappend rows [list [plain [$inst getName]] [[$inst getMaster] getName] [expr {[llength $found] ? [lindex $found 0] : "-"}] \
      [um $x] [um $y] [region_of $inst] freed]
    incr freed
  }
  close $handle
}
foreach row [lsort -dictionary -index 0 $rows] {
  puts $out [join $row " "]
}
close $out

set share [expr {100.0 * $spare_area / $design_area}]
puts [format "spares: %d gate groups, %d flops in %d triples, %d cells, %.0f um2, %.2f%% of the design's %.0f um2 of cells" \
  [dict size $groups] [llength $flops] [dict size $triples] [llength $spares] $spare_area $share $design_area]
puts [format "spares: %d in use, %d design cells freed, closest members of a triple %.2f um apart; list in %s" \
  $in_use $freed $closest $list_file]
puts [format "FIGURE spare_area_pct %.2f" $share]
puts [format "FIGURE spare_cell_distance_um %.2f" $cell_distance]
puts [format "FIGURE spare_site_distance_um %.2f" $site_distance]
if {$failed} {
  puts "spares: FAIL"
  exit 1
}
puts [format "PASS every cell and row site within %.1f um of a gate group, every triple whole, in its bands and apart" $reach]
exit 0
