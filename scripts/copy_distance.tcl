source [file join [file dirname [info script]] .. flow platform.tcl]

set design [expr {[info exists ::env(COPY_DISTANCE_DESIGN)] ? $::env(COPY_DISTANCE_DESIGN) : "$results_dir/4_place.odb"}]

# the specification's copy separation (Protection)
set limit 10.0

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_kit_lefs
  read_def $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# registers and clock gates by copy, as the flow's list of copies gives them
source [file join [file dirname [info script]] .. flow copies.tcl]
set registers 0
set copies {}
foreach cell [sequential_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set copy [copy_of [$inst getName]]
  if {![llength $copy]} {
    continue
  }
  lassign $copy index key
  dict lappend copies $key $index $inst
  regexp {^([^./]+(?:\.[^./]+)??)\.(?:g_)?copy|^([^./]+)} [string map {\\ ""} [$inst getName]] -> lane top
  dict set units $key [expr {$lane ne "" ? $lane : $top}]
  incr registers
}
if {$registers == 0} {
  puts "FAIL no register of a copy in $design"
  exit 1
}

# gap between the outlines of same-bit registers of different copies
# Abutting cells are 0 um apart. The sensitive nodes lie inside the cells, so the real spacing is larger.
proc gap {a b} {
  global dbu
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dx [expr {max(0, [$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
  set dy [expr {max(0, [$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
  return [expr {hypot($dx, $dy) / $dbu}]
}

set pairs {}
set alone {}
dict for {key members} $copies {
  if {[lsort -integer [dict keys $members]] ne {0 1 2} || [llength $members] != 6} {
    lappend alone $key
    continue
  }
  foreach {index_a inst_a} $members {
    foreach {index_b inst_b} $members {
      if {$index_a < $index_b} {
        lappend pairs [list [gap $inst_a $inst_b] [dict get $units $key] \
          [string map {\\ ""} [$inst_a getName]] [string map {\\ ""} [$inst_b getName]]]
      }
    }
  }
}
if {![llength $pairs]} {
  puts "FAIL no register has a twin in another copy"
  exit 1
}
set pairs [lsort -real -index 0 $pairs]
set count [llength $pairs]
set minimum [lindex $pairs 0 0]

# distribution
puts "copy distance: $registers registers in copies, $count same-bit pairs of different copies"
set edges {1 2 5 10 20 50 100 200}
set histogram [lrepeat [expr {[llength $edges] + 2}] 0]
foreach pair $pairs {
  set value [lindex $pair 0]
  set bin [expr {[llength $edges] + 1}]
  if {$value == 0} {
    set bin 0
  } else {
    for {set edge 0} {$edge < [llength $edges]} {incr edge} {
      if {$value < [lindex $edges $edge]} {
        set bin [expr {$edge + 1}]
        break
      }
    }
  }
  lset histogram $bin [expr {[lindex $histogram $bin] + 1}]
}
set labels [list "0 (abutting)" "under 1"]
for {set edge 1} {$edge < [llength $edges]} {incr edge} {
  lappend labels "[lindex $edges [expr {$edge - 1}]] to [lindex $edges $edge]"
}
lappend labels "[lindex $edges end] and over"
puts [format "%-14s %8s %7s" "gap (um)" pairs share]
foreach label $labels number $histogram {
  puts [format "%-14s %8d %6.1f%%" $label $number [expr {100.0 * $number / $count}]]
}
foreach share {0.01 0.1 0.5} {
  puts [format "%2.0f%% of pairs within %.2f um" [expr {100 * $share}] [lindex $pairs [expr {int($share * ($count - 1))}] 0]]
}

# by unit
set unit_minimum {}
set unit_pairs {}
foreach pair $pairs {
  lassign $pair value unit
  if {![dict exists $unit_minimum $unit]} {
    dict set unit_minimum $unit $value
  }
  dict incr unit_pairs $unit
}
puts [format "%-40s %8s %10s" unit pairs "min (um)"]
foreach unit [lsort [dict keys $unit_minimum]] {
  puts [format "%-40s %8d %10.2f" $unit [dict get $unit_pairs $unit] [dict get $unit_minimum $unit]]
}

puts "closest pairs:"
foreach pair [lrange $pairs 0 9] {
  lassign $pair value unit name_a name_b
  puts [format "  %7.2f um  %s  %s" $value $name_a $name_b]
}
puts [format "FIGURE copy_min_distance_um %.3f" $minimum]

# a bit without all three copies is not measured, so the figure would be too kind
set failed 0
if {[llength $alone]} {
  puts "FAIL [llength $alone] bits are not held once in each of copies 0, 1 and 2, first [string map {\\ ""} [lindex $alone 0]]"
  set failed 1
}
# scan enable leaves: no net drives the scan enables of two copies
# A transient on such a net in the functional mode would load the scan input of two copies of a bit.
set enable_copies {}
dict for {key members} $copies {
  foreach {index inst} $members {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict set enable_copies [[$pin getNet] getName] $index 1
    }
  }
}
set shared_enables 0
dict for {net indices} $enable_copies {
  if {[dict size $indices] > 1} {
    incr shared_enables
    if {$shared_enables <= 3} {
      puts "scan enable net $net reaches copies [lsort [dict keys $indices]]"
    }
  }
}
puts "FIGURE copy_shared_scan_enable_nets $shared_enables"
if {$shared_enables} {
  puts "FAIL $shared_enables scan enable nets reach more than one copy"
  set failed 1
}

set below 0
foreach pair $pairs {
  if {[lindex $pair 0] < $limit} {
    incr below
  }
}
puts "FIGURE copy_pairs_below_limit $below"
if {$below} {
  puts [format "FAIL %d pairs are closer than %.1f um, the closest %.3f um" $below $limit $minimum]
  set failed 1
} else {
  puts [format "PASS every pair at least %.1f um apart" $limit]
}
exit $failed
