# deliberate test bug: copy 2's spare flop 0 of lane 0 is taken out with its ties, which leaves the triple
# with two copies; the database is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_place.odb"}]
read_db $design
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^lane_slice\\?\[0\\?\]\.u_lane\.copy\\?\[2\\?\]\.core/spare_flop_0(_tiehi|_tielo)?$} [$inst getName]]} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  puts "spare_triple_broken: no spare flop 0 of lane 0's copy 2"
  exit 1
}
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
# the spare's cells and tie nets are dont_touch, which is cleared first
set nets [lsort -unique $nets]
foreach object [concat $cells $nets] {
  $object setDoNotTouch 0
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "spare_triple_broken: [llength $cells] cells of lane 0's copy 2 spare flop 0 taken out"

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
