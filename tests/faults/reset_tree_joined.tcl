# deliberate test bug: the reset pin of a copy 1 register is moved onto the net that resets its copy 0
# twin, below copy 0's reset root; the database is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_stitch.odb"}]
read_db $design
source [file join [file dirname [info script]] .. .. flow copies.tcl]
set block [ord::get_db_block]

# copy registers with a reset from a core reset synchronizer, not a tie cell
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  return [expr {![string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]}]
}

set twins {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match *core_reset* [$inst getName]]
      || ![has_reset $inst]} {
    continue
  }
  set copy [copy_of [$inst getName]]
  if {[llength $copy]} {
    dict set twins [lindex $copy 1] [lindex $copy 0] $inst
  }
}
set pair {}
dict for {key copies} $twins {
  if {[dict exists $copies 0] && [dict exists $copies 1]} {
    set pair [list [dict get $copies 0] [dict get $copies 1]]
    break
  }
}
if {![llength $pair]} {
  puts "reset_tree_joined: no reset register of copy 0 has a twin in copy 1"
  exit 1
}

lassign $pair first second
set net [[$first findITerm RESET_B] getNet]
set pin [$second findITerm RESET_B]
$pin disconnect
$pin connect $net
puts "reset_tree_joined: [$second getName]/RESET_B moved onto [$net getName], which resets [$first getName]"

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
