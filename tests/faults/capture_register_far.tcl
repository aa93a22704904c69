# deliberate test bug: the capture register of bit 0 of lane 0's state macro is moved 200 um east of its
# pin; the database is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_place.odb"}]
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set inst [$block findInst {lane_slice\[0\].u_lane.state_ram.dout\[0\]$_DFF_P_}]
if {$inst eq "NULL"} {
  puts "capture_register_far: no capture register of bit 0 of lane 0's state macro"
  exit 1
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 200 * $dbu}] $y
puts "capture_register_far: [$inst getName] moved 200 um east"

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
