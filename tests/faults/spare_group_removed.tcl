# deliberate test bug: the spare gate group nearest the middle of the core is taken out, which leaves the
# cells of its tile beyond the reach of every other group; the database is rewritten in place, so run it
# only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_place.odb"}]
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst [$block getInsts] {
  if {[regexp {^spare_group_([0-9]+)_} [$inst getName] -> group]} {
    lappend members($group) $inst
  }
}
if {![array size members]} {
  puts "spare_group_removed: no spare gate group"
  exit 1
}
set nearest {}
foreach group [array names members] {
  lassign [[lindex $members($group) 0] getLocation] x y
  set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $group]
  }
}

# the group's cells and tie nets are dont_touch, which is cleared first
lassign $nearest distance group
set nets {}
foreach inst $members($group) {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach object [concat $members($group) $nets] {
  $object setDoNotTouch 0
}
foreach inst $members($group) {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts [format "spare_group_removed: %d cells of gate group %s taken out, %.1f um from the middle of the core" \
  [llength $members($group)] $group [expr {$distance / $dbu}]]

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
