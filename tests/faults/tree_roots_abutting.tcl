# deliberate test bug: the scan enable root of one unit's copy 0 is placed against the same unit's copy 1
# root; the database is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_stitch.odb"}]
read_db $design
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
  if {![string match *.scan_enable_copy0.root [$inst getName]]} {
    continue
  }
  set neighbour [$block findInst [string map {scan_enable_copy0 scan_enable_copy1} [$inst getName]]]
  if {$neighbour eq "NULL"} {
    continue
  }
  set box [$neighbour getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [$box xMax] [$box yMin]
  puts "tree_roots_abutting: [$inst getName] placed against [$neighbour getName]"
  set moved 1
  break
}
if {!$moved} {
  puts "tree_roots_abutting: no unit has scan enable roots of copies 0 and 1"
  exit 1
}

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
