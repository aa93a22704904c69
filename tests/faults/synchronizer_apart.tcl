# deliberate test bug: the second stage of the bist_done synchronizer is moved 60 um north of its first
# stage; the database is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_place.odb"}]
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set second {}
foreach inst [$block getInsts] {
  if {[string match {*u_bist_sync.stage2*} [$inst getName]]} {
    lappend second $inst
  }
}
if {[llength $second] != 1} {
  puts "synchronizer_apart: [llength $second] second stages of the bist_done synchronizer, not one"
  exit 1
}
set inst [lindex $second 0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 60 * $dbu}]
puts "synchronizer_apart: [$inst getName] moved 60 um north"

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
