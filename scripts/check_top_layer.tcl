source [file join [file dirname [info script]] .. flow platform.tcl]

set design [expr {[info exists ::env(TOP_LAYER_DESIGN)] ? $::env(TOP_LAYER_DESIGN) : "$results_dir/7_final.def"}]
if {![file exists $design]} {
  puts "FAIL $design is missing"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_kit_lefs
  read_def $design
}
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set top_layer [$tech findLayer Metal5]
if {$top_layer eq "NULL"} {
  puts "FAIL the technology has no Metal5"
  exit 1
}
set top_level [$top_layer getRoutingLevel]

# a via counts when its top layer lies above Metal5, and is named by its cut layer
proc via_layer {via} {
  if {[$via getTopLayer] eq "NULL" || [[$via getTopLayer] getRoutingLevel] <= $::top_level} {
    return ""
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return "via to [[$via getTopLayer] getName]"
}

proc shape_layer {layer} {
  if {$layer eq "NULL" || [$layer getRoutingLevel] <= $::top_level} {
    return ""
  }
  return [$layer getName]
}

proc record {net layer} {
  if {$layer ne ""} {
    dict incr ::shapes [list [$net getName] $layer]
  }
}

# pin shapes of the pad and bond pad cells on a net, by layer
proc pad_pin_shapes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set type [[$inst getMaster] getType]
    if {![string match PAD* $type] && $type ne "COVER"} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        dict lappend found [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $found
}

proc on_pad_pin {box pads} {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $pads $layer]} {
    return 0
  }
  foreach rect [dict get $pads $layer] {
    lassign $rect lx ly ux uy
    if {[$box xMin] >= $lx && [$box yMin] >= $ly && [$box xMax] <= $ux && [$box yMax] <= $uy} {
      return 1
    }
  }
  return 0
}

# wires, vias and ports of every net but the supplies
set shapes {}
set nets 0
set routed 0
set pad_ports 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        record $net [via_layer $via]
      } else {
        record $net [shape_layer [$shape getTechLayer]]
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        record $net [via_layer $via]
      } else {
        record $net [shape_layer [$box getTechLayer]]
      }
    }
  }

  # a port drawn exactly on a pad's own pin is that pin, not a wire
  set pads ""
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [shape_layer [$box getTechLayer]]
        if {$layer eq ""} {
          continue
        }
        if {$pads eq ""} {
          set pads [pad_pin_shapes $net]
        }
        if {[on_pad_pin $box $pads]} {
          incr pad_ports
        } else {
          record $net "$layer port"
        }
      }
    }
  }
}

if {$routed == 0} {
  puts "FAIL no net of $design has routed wires"
  exit 1
}
puts "top layer: $nets signal and clock nets, $routed routed, in $design"
puts "top layer: $pad_ports port shapes above Metal5 lie on pad pins and are left out"

set total 0
set failed_nets {}
foreach key [lsort [dict keys $shapes]] {
  lassign $key name layer
  set number [dict get $shapes $key]
  incr total $number
  lappend failed_nets $name
  puts [format "  %-40s %-16s %6d" $name $layer $number]
}
set failed_nets [lsort -unique $failed_nets]
if {$total} {
  puts "FAIL $total shapes above Metal5 on [llength $failed_nets] signal or clock nets, first [lindex $failed_nets 0]"
  exit 1
}
puts "PASS no signal or clock wire, via or port above Metal5"
