# deliberate test bug: the scan enable pin of a copy 1 register is moved onto the net that serves its
# copy 0 twin, below copy 0's root; the database is rewritten in place, so run it only in a copy of the build
set design [expr {[info exists ::env(FAULT_DESIGN)] ? $::env(FAULT_DESIGN) : "build/flow/4_stitch.odb"}]
read_db $design
source [file join [file dirname [info script]] .. .. flow copies.tcl]
set block [ord::get_db_block]

set twins {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$inst findITerm SCE] getNet] eq "NULL"} {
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
  puts "tree_joined_copies: no register of copy 0 has a scan-enabled twin in copy 1"
  exit 1
}

lassign $pair first second
set net [[$first findITerm SCE] getNet]
set pin [$second findITerm SCE]
$pin disconnect
$pin connect $net
puts "tree_joined_copies: [$second getName]/SCE moved onto [$net getName], which serves [$first getName]"

# a new file in place of the old, so a link to another build is replaced and not written through
write_db $design.new
file rename -force $design.new $design
