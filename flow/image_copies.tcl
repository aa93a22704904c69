source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] copies.tcl]

read_kit_lefs
read_kit_liberty
read_db $::env(IMAGE_DB)

# cell outlines for the copy picture, in microns: kind, x0, y0, x1, y1
# The kind is the copy index for registers of one lane's three copies, else cell or macro.
set lane [expr {[info exists ::env(IMAGE_LANE)] ? $::env(IMAGE_LANE) : 1}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
array set kind {}
foreach cell [sequential_cells] {
  set copy [copy_of [get_full_name $cell]]
  if {[llength $copy] && [string match "lane_slice\\\[$lane\\\].*" [get_full_name $cell]]} {
    set kind([[sta::sta_to_db_inst $cell] getName]) [lindex $copy 0]
  }
}
set out [open $::env(IMAGE_CELLS) w]
set core [$block getCoreArea]
puts $out [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    set label macro
  } elseif {$type eq "CORE"} {
    set label [expr {[info exists kind([$inst getName])] ? "copy$kind([$inst getName])" : "cell"}]
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $label [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
