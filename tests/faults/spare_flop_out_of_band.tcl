# deliberate test bug: copy 1's spare flop 1 of lane 2 is moved three rows up, out of its copy's band
# into the next gap or band; the database is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_place.odb"}]
read_db $design
set block [ord::get_db_block]

set found {}
foreach inst [$block getInsts] {
  if {[regexp {^lane_slice\\?\[2\\?\]\.u_lane\.copy\\?\[1\\?\]\.core/spare_flop_1$} [$inst getName]]} {
    lappend found $inst
  }
}
if {[llength $found] != 1} {
  puts "spare_flop_out_of_band: [llength $found] spare flops 1 of lane 2's copy 1, not one"
  exit 1
}
set inst [lindex $found 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 3 * $row_height}]
puts "spare_flop_out_of_band: [$inst getName] moved three rows up"

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
