# deliberate test bug: one standard cell of the placed design is moved into the middle of the northeast
# keep-out; the database is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_place.odb"}]
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set x [expr {[$core xMax] - 225 * $dbu}]
set y [expr {[$core yMax] - 225 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation $x $y
    puts "keepout_cell: [$inst getName] moved to ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    break
  }
}

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
