# deliberate test bug: one register of lane 1 is moved into the middle of lane 0's column; the database
# is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_place.odb"}]
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set x [expr {[$core xMin] + 330 * $dbu}]
set y [expr {[$core yMin] + 400 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {[string match {lane_slice\\\[1\\\].*} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    puts "lane_register_out: [$inst getName] moved to ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    set moved 1
    break
  }
}
if {!$moved} {
  puts "lane_register_out: no register of lane 1"
  exit 1
}

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
