# deliberate test bug: the VDD pin of one standard cell of the placed design is left on no net; the
# database is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_place.odb"}]
read_db $design
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {[[$inst getMaster] getType] eq "CORE" && $pin ne "NULL"} {
    $pin disconnect
    puts "open_supply: [$inst getName]/VDD disconnected"
    break
  }
}

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
