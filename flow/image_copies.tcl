source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] copies.tcl]

read_kit_lefs
read_kit_liberty
read_db $::env(IMAGE_DB)

# outlines for the pictures, in microns: kind, x0, y0, x1, y1
# Cells of a lane are laneN, and the registers of one lane's copies (IMAGE_LANE) are copyK.
set lane [expr {[info exists ::env(IMAGE_LANE)] ? $::env(IMAGE_LANE) : ""}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
array set kind {}
if {$lane ne ""} {
  foreach cell [sequential_cells] {
    set copy [copy_of [get_full_name $cell]]
    if {[llength $copy] && [string match "lane_slice\\\[$lane\\\].*" [get_full_name $cell]]} {
      set kind([[sta::sta_to_db_inst $cell] getName]) copy[lindex $copy 0]
    }
  }
}

proc outline {out label box} {
  global dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $label [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set out [open $::env(IMAGE_CELLS) w]
outline $out die [$block getDieArea]
outline $out core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    outline $out blockage [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  set name [string map {\\ ""} [$inst getName]]
  if {$type eq "BLOCK"} {
    set label macro
  } elseif {[string match PAD* $type] || $type eq "COVER"} {
    set label pad
  } elseif {[info exists kind([$inst getName])]} {
    set label $kind([$inst getName])
  } elseif {[regexp {^lane_slice\[([0-9]+)\]\.} $name -> index]} {
    set label lane$index
  } elseif {[string match CORE* $type] && ![string match *FILL* [[$inst getMaster] getName]] && ![string match *fill* [[$inst getMaster] getName]]} {
    set label cell
  } else {
    continue
  }
  outline $out $label [$inst getBBox]
}
close $out
