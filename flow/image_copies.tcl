source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] copies.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_kit_lefs
read_kit_liberty
read_db $::env(IMAGE_DB)

# outlines for the pictures, in microns: kind, x0, y0, x1, y1
# Cells of a lane are laneN and of the shared logic shared, by the regions' owners; spare cells are spare.
# For one lane (IMAGE_LANE) the registers of its copies are copyK and the clock and scan enable buffers
# that serve copy K alone are treeK.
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

  # buffers and inverters whose loads, through further buffers, are copy K's cells alone
  proc buffer_copies {inst} {
    global kind buffer_copy
    if {[info exists buffer_copy($inst)]} {
      return $buffer_copy($inst)
    }
    set buffer_copy($inst) {}
    set found {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {$other eq $inst || ![$load isInputSignal]} {
          continue
        }
        set name [$other getName]
        if {[info exists kind($name)]} {
          dict set found [string range $kind($name) 4 end] 1
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$other getMaster] getName]]} {
          foreach copy [buffer_copies $other] {
            dict set found $copy 1
          }
        } else {
          dict set found other 1
        }
      }
    }
    set buffer_copy($inst) [dict keys $found]
    return $buffer_copy($inst)
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *scan_en* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set copies [buffer_copies [$driver getInst]]
    if {[llength $copies] == 1 && $copies ne "other"} {
      set kind([[$driver getInst] getName]) tree$copies
    }
  }
}
set owners [region_owners $block]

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
dict for {name boxes} [region_boxes_dbu $block] {
  foreach box $boxes {
    puts $out [format "region %.3f %.3f %.3f %.3f" {*}[lmap value $box {expr {$value / $dbu}}]]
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
  } elseif {[string match spare* $name]} {
    set label spare
  } elseif {[dict exists $owners $inst] && ![string match *fill* [[$inst getMaster] getName]]} {
    set label [dict get $owners $inst]
  } elseif {[string match CORE* $type] && ![string match *fill* [[$inst getMaster] getName]]} {
    set label cell
  } else {
    continue
  }
  outline $out $label [$inst getBBox]
}
close $out
