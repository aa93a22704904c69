# deliberate test bug: of the same-bit registers of copies 0 and 1, the pair farthest apart is placed on
# one spot; the database is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_stitch.odb"}]
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set farthest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string first {copy\[0\]} $name] < 0} {
    continue
  }
  set twin [$block findInst [string map {{copy\[0\]} {copy\[1\]}} $name]]
  if {$twin eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$twin getLocation] twin_x twin_y
  set distance [expr {hypot($x - $twin_x, $y - $twin_y)}]
  if {$distance > $farthest} {
    set farthest $distance
    set pair [list $inst $twin]
  }
}
if {$farthest == 0} {
  puts "twin_register: no register of copy 0 has a twin in copy 1"
  exit 1
}

lassign $pair inst twin
lassign [$inst getLocation] x y
$twin setPlacementStatus PLACED
$twin setLocation $x $y
puts [format "twin_register: %s moved %.1f um onto %s" [$twin getName] [expr {$farthest / $dbu}] [$inst getName]]

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
