source [file join [file dirname [info script]] platform.tcl]

read_kit_lefs
read_kit_liberty
read_db [expr {[info exists ::env(PDN_INPUT)] ? $::env(PDN_INPUT) : "$results_dir/2_scan.odb"}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
# pdngen's own pad connections are taken out again below: it ties the ring to every pad's supply rail
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads -connect_to_pad_layers TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# Metal5 straps lie midway between two rails, clear of the rails' via stacks up to TopMetal1.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -spacing 35.8 -pitch 75.6 -offset 17.01 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 100.8 -offset 50.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# rotated 64x64 macros
# Their Metal4 supply stripes run east to west once rotated, so TopMetal1 straps cross them:
# one over the VDD! half, one over the VDDARRAY! half and one for VSS!, each reached by a via stack.
foreach {orient vdd_offsets vss_offset} {R90 {4.0 40.0} 19.0 R270 {18.36 54.36} 39.36} {
  define_pdn_grid -name lane_macros_$orient -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -orient $orient \
    -voltage_domains CORE -grid_over_boundary -halo 0.0
  foreach offset $vdd_offsets {
    add_pdn_stripe -grid lane_macros_$orient -layer TopMetal1 -nets VDD -width 6.0 -pitch 100.0 \
      -offset $offset -number_of_straps 1
  }
  add_pdn_stripe -grid lane_macros_$orient -layer TopMetal1 -nets VSS -width 6.0 -pitch 100.0 \
    -offset $vss_offset -number_of_straps 1
  add_pdn_connect -grid lane_macros_$orient -layers {Metal4 TopMetal1}
  add_pdn_connect -grid lane_macros_$orient -layers {TopMetal1 TopMetal2}
}

# 256x32 macros keep their orientation: short Metal5 straps across their upright stripes
define_pdn_grid -name sample_macros -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary -halo 0.0
add_pdn_stripe -grid sample_macros -layer Metal5 -nets VDD -width 4.0 -pitch 200.0 -offset 10.0 -number_of_straps 1
add_pdn_stripe -grid sample_macros -layer Metal5 -nets VSS -width 4.0 -pitch 200.0 -offset 25.0 -number_of_straps 1
add_pdn_stripe -grid sample_macros -layer Metal5 -nets VDD -width 4.0 -pitch 200.0 -offset 80.0 -number_of_straps 1
add_pdn_connect -grid sample_macros -layers {Metal4 Metal5}
add_pdn_connect -grid sample_macros -layers {Metal5 TopMetal1}

pdngen

# supply pad straps
# The ring is fed by the twelve core supply pads alone, each by a strap across its rail, drawn as fingers
# (proc fingers below). A strap to the outer ring stays on TopMetal1. One to the inner ring runs on TopMetal2
# over the outer ring, and on the north and south edges drops to TopMetal1 before the outer ring, which is
# TopMetal2 there.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# pdngen's connections leave the ring's outline: those wires go, with the vias under them
set outline {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [$shape getWireShapeType] eq "RING"} {
      if {$outline eq ""} {
        set outline [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      lassign $outline x0 y0 x1 y1
      set outline [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
        [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
    }
  }
}
lassign $outline ring_x0 ring_y0 ring_x1 ring_y1
set removed 0
foreach net {VDD VSS} {
  set connections {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && ([$shape xMin] < $ring_x0 || [$shape yMin] < $ring_y0 || [$shape xMax] > $ring_x1 || [$shape yMax] > $ring_y1)} {
        lappend connections [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach wire $connections {
        lassign $wire x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          odb::dbSBox_destroy $shape
          incr removed
          break
        }
      }
    }
  }
}
puts "pad connections: removed $removed shapes of pdngen's"
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]

# a side's depth counts inward from the die edge, and along runs with the edge
proc side_rect {side depth0 depth1 along0 along1} {
  global die
  switch $side {
    S {return [list $along0 $depth0 $along1 $depth1]}
    N {return [list $along0 [expr {[$die yMax] - $depth1}] $along1 [expr {[$die yMax] - $depth0}]]}
    W {return [list $depth0 $along0 $depth1 $along1]}
    E {return [list [expr {[$die xMax] - $depth1}] $along0 [expr {[$die xMax] - $depth0}] $along1]}
  }
}

proc depth_range {side box} {
  global die
  switch $side {
    S {return [list [$box yMin] [$box yMax]]}
    N {return [list [expr {[$die yMax] - [$box yMax]}] [expr {[$die yMax] - [$box yMin]}]]}
    W {return [list [$box xMin] [$box xMax]]}
    E {return [list [expr {[$die xMax] - [$box xMax]}] [expr {[$die xMax] - [$box xMin]}]]}
  }
}

# the core-side rail of a pad's supply pin on one layer: the deepest of its shapes
proc rail_depth {inst pin side layer} {
  set best {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer} {
        continue
      }
      set box [odb::Rect]
      $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $transform apply $box
      set range [depth_range $side $box]
      if {$best eq "" || [lindex $range 1] > [lindex $best 1]} {
        set best $range
      }
    }
  }
  return $best
}

# vias of the straps keep clear of pdngen's own vias where a core strap meets the ring
proc via_array {swire rect} {
  global top_via dbu block
  lassign $rect x0 y0 x1 y1
  set taken {}
  foreach net {VDD VSS} {
    foreach other [[$block findNet $net] getSWires] {
      foreach shape [$other getWires] {
        if {[$shape isVia] && [$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          lappend taken [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set pitch [expr {2 * $dbu}]
  set inset [expr {round(1.5 * $dbu)}]
  set clear [expr {round(2.1 * $dbu)}]
  for {set x [expr {$x0 + $inset}]} {$x <= $x1 - $inset} {incr x $pitch} {
    for {set y [expr {$y0 + $inset}]} {$y <= $y1 - $inset} {incr y $pitch} {
      set free 1
      foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$x + $clear > $bx0 && $x - $clear < $bx1 && $y + $clear > $by0 && $y - $clear < $by1} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $top_via $x $y STRIPE
      }
    }
  }
}

# TopMetal1 and TopMetal2 wider than 30 um need slits (the kit's rule Slt.c), which the database can't
# hold: a strap is drawn as fingers of at most 20 um, 5 um apart (TM2.bR asks 5 um beside a line wider
# than 5 um over a parallel run of 50 um). Each finger has its own via arrays. The fingers of one piece,
# from a0 to a1 along the edge:
proc fingers {a0 a1} {
  global dbu
  set widest [expr {round(20.0 * $dbu)}]
  set gap [expr {round(5.0 * $dbu)}]
  set grid [expr {round(0.01 * $dbu)}]
  set count [expr {int(ceil(double($a1 - $a0 + $gap) / ($widest + $gap)))}]
  set width [expr {(($a1 - $a0 - ($count - 1) * $gap) / $count / $grid) * $grid}]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set start [expr {$a0 + $i * ($width + $gap)}]
    set end [expr {$i == $count - 1 ? $a1 : $start + $width}]
    if {$end - $start > $widest + $count * $grid} {
      error "pad straps: a finger of [expr {($end - $start) / double($dbu)}] um"
    }
    lappend result [list $start $end]
  }
  return $result
}

# A core strap or ring of the strap's own net on the same layer that reaches into a gap between two
# fingers would stand closer than the layer's spacing to a finger (TM1.b 1.64 um, TM2.b 2 um). The gap is
# closed over the depth where that shape lies within the strap; a bridge deeper than 25 um would make the
# fingers one wide plate again, and stops the stage.
proc bridge_gaps {swire net side layer depth0 depth1 gaps} {
  global block dbu
  set clear [expr {round(2.5 * $dbu)}]
  set bridges 0
  foreach gap $gaps {
    lassign $gap g0 g1
    foreach other [[$block findNet $net] getSWires] {
      if {[$other getId] == [$swire getId]} {
        continue
      }
      foreach shape [$other getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        lassign [depth_range $side $shape] s0 s1
        if {$side in {S N}} {
          lassign [list [$shape xMin] [$shape xMax]] along0 along1
        } else {
          lassign [list [$shape yMin] [$shape yMax]] along0 along1
        }
        if {$s1 <= $depth0 || $s0 >= $depth1 || $along1 <= $g0 - $clear || $along0 >= $g1 + $clear} {
          continue
        }
        set b0 [expr {max($depth0, $s0)}]
        set b1 [expr {min($depth1, $s1)}]
        if {$b1 - $b0 > 25 * $dbu} {
          error "pad straps: a bridge of [expr {($b1 - $b0) / double($dbu)}] um between fingers"
        }
        strap $swire $layer [side_rect $side $b0 $b1 $g0 $g1]
        incr bridges
      }
    }
  }
  return $bridges
}

proc strap {swire layer rect} {
  lassign $rect x0 y0 x1 y1
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
}

set straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    lassign {VDD vdd VSS vss} net pin other_net other_pin
  } elseif {$master eq "sg13g2_IOPadVss"} {
    lassign {VSS vss VDD vdd} net pin other_net other_pin
  } else {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} {
    set side S
  } elseif {[$box yMin] >= [$core yMax]} {
    set side N
  } elseif {[$box xMax] <= [$core xMin]} {
    set side W
  } else {
    set side E
  }
  set inset [expr {round(7.5 * $dbu)}]
  if {$side in {S N}} {
    lassign [list [expr {[$box xMin] + $inset}] [expr {[$box xMax] - $inset}]] along0 along1
  } else {
    lassign [list [expr {[$box yMin] + $inset}] [expr {[$box yMax] - $inset}]] along0 along1
  }

  # ring segments of both nets on this side
  foreach ring_net [list $net $other_net] {
    set ring($ring_net) {}
    foreach swire [[$block findNet $ring_net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
          continue
        }
        set vertical [expr {[$shape getDX] < [$shape getDY]}]
        if {$vertical != ($side in {W E})} {
          continue
        }
        set range [depth_range $side $shape]
        if {$ring($ring_net) eq "" || [lindex $range 0] < [lindex $ring($ring_net) 0]} {
          set ring($ring_net) [concat $range [list [$shape getTechLayer]]]
        }
      }
    }
  }
  lassign $ring($net) ring0 ring1 ring_layer
  lassign $ring($other_net) other0 other1
  lassign [rail_depth $inst $pin $side $top1] rail0 rail1
  lassign [rail_depth $inst $other_pin $side $top1] other_rail0 other_rail1

  # segments as {layer depth0 depth1}, and the depth ranges of their via arrays
# A strap starts on the pad's own pin shape of its layer, since the pad's abstract obstructs the rest.
  if {$ring0 < $other0} {
    set segments [list [list $top1 $rail0 $ring1]]
    set vias [expr {$ring_layer eq $top2 ? [list [list $ring0 $ring1]] : {}}]
  } elseif {$ring_layer eq $top1} {
    set segments [list [list $top2 [lindex [rail_depth $inst $pin $side $top2] 0] $ring1]]
    set vias [list [list $ring0 $ring1]]
  } else {
    set drop0 [expr {$other_rail1 + 3 * $dbu}]
    set drop1 [expr {$other0 - 3 * $dbu}]
    set segments [list [list $top2 [lindex [rail_depth $inst $pin $side $top2] 0] $drop1] [list $top1 $drop0 $ring1]]
    set vias [list [list $drop0 $drop1] [list $ring0 $ring1]]
  }

  # the strap splits around the other net's core straps that reach its ring through the strap's path
  set pieces [list [list $along0 $along1]]
  set gap [expr {3 * $dbu}]
  foreach segment $segments {
    lassign $segment layer depth0 depth1
    lassign [side_rect $side [expr {$depth0 - $gap}] [expr {$depth1 + $gap}] [expr {$along0 - $gap}] [expr {$along1 + $gap}]] x0 y0 x1 y1
    foreach swire [[$block findNet $other_net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
          continue
        }
        if {$side in {S N}} {
          lassign [list [expr {[$shape xMin] - $gap}] [expr {[$shape xMax] + $gap}]] cut0 cut1
        } else {
          lassign [list [expr {[$shape yMin] - $gap}] [expr {[$shape yMax] + $gap}]] cut0 cut1
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece a0 a1
          if {$cut1 <= $a0 || $cut0 >= $a1} {
            lappend kept $piece
            continue
          }
          if {$cut0 - $a0 >= 5 * $dbu} {
            lappend kept [list $a0 $cut0]
          }
          if {$a1 - $cut1 >= 5 * $dbu} {
            lappend kept [list $cut1 $a1]
          }
        }
        set pieces $kept
      }
    }
  }

  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set fingers 0
  set gaps {}
  foreach piece $pieces {
    set previous {}
    foreach finger [fingers {*}$piece] {
      lassign $finger a0 a1
      incr fingers
      foreach segment $segments {
        lassign $segment layer depth0 depth1
        strap $swire $layer [side_rect $side $depth0 $depth1 $a0 $a1]
      }
      foreach range $vias {
        lassign $range depth0 depth1
        via_array $swire [side_rect $side $depth0 $depth1 $a0 $a1]
      }
      if {$previous ne ""} {
        lappend gaps [list $previous $a0]
      }
      set previous $a1
    }
  }
  set bridges 0
  foreach segment $segments {
    lassign $segment layer depth0 depth1
    incr bridges [bridge_gaps $swire $net $side $layer $depth0 $depth1 $gaps]
  }
  if {![llength $pieces]} {
    error "pad straps: no room for a strap at [$inst getName]"
  }
  puts "pad straps: [$inst getName] in [llength $pieces] pieces, $fingers fingers, $bridges bridges"
  incr straps
}
puts "pad straps: $straps core supply pads joined to the ring"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports_dir/grid_$net.rpt
}

# every macro signal pin needs an access point before placement goes on
pin_access

write_stage 3_pdn
