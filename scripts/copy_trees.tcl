source [file join [file dirname [info script]] .. flow platform.tcl]

set design [expr {[info exists ::env(COPY_TREES_DESIGN)] ? $::env(COPY_TREES_DESIGN) : "$results_dir/4_stitch.odb"}]
set scope [expr {[info exists ::env(COPY_TREES_SCOPE)] ? $::env(COPY_TREES_SCOPE) : "all"}]
if {![file exists $design]} {
  puts "FAIL $design is missing"
  exit 1
}
switch $scope {
  all {
    set ports {core_clk samp_clk spi_sck scan_en rst_n}
  }
  scan_enable {
    set ports {scan_en rst_n}
    puts "copy trees: the scan enable and reset trees alone, since the clock trees are built at the clock tree stage"
  }
  default {
    puts "FAIL unknown scope $scope, expected all or scan_enable"
    exit 1
  }
}

# the specification's copy separation (Protection)
set limit 10.0

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_kit_lefs
  read_def $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] .. flow copies.tcl]

# registers, latches and clock gates of the copies
set registers {}
foreach cell [sequential_cells] {
  set inst [sta::sta_to_db_inst $cell]
  set copy [copy_of [$inst getName]]
  if {[llength $copy]} {
    dict set registers $inst [lindex $copy 0]
  }
}
if {![dict size $registers]} {
  puts "FAIL no register of a copy in $design"
  exit 1
}

# the output through which a tree passes a cell from an input pin: a buffer, inverter or delay cell (one
# signal input, one output) passes it on, a clock gate passes its clock, a clock mux its data inputs
proc passes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return NULL
  }
  set pin [[$iterm getMTerm] getName]
  if {[string match *lgcp* [$master getName]]} {
    return [expr {$pin eq "CLK" ? [$inst findITerm GCLK] : "NULL"}]
  }
  if {[string match *mux2* [$master getName]]} {
    return [expr {$pin in {A0 A1} ? [$inst findITerm X] : "NULL"}]
  }
  set inputs 0
  set outputs {}
  foreach other [$inst getITerms] {
    if {[$other isInputSignal]} {
      incr inputs
    } elseif {[$other isOutputSignal]} {
      lappend outputs $other
    }
  }
  return [expr {$inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

# walk from each port's pad through the tree
# A tree passes buffers, inverters and delay cells, clock gates from their clock pin and clock muxes from
# their data pins; every other pin it reaches is a sink. A copy root is the first cell on a path from the
# pad whose name places it in a copy. The nets that a root drives, and every net and cell reached from them,
# are below that root and must reach the root's copy alone. All above the roots is the shared part, which
# may feed roots and sinks outside the copies but no pin of a copy's register.
set pending {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  set pads {}
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
        lappend pads [$iterm getInst]
      }
    }
  }
  if {[llength $pads] != 1 || [[lindex $pads 0] findITerm p2c] eq "NULL" || [[[lindex $pads 0] findITerm p2c] getNet] eq "NULL"} {
    puts "FAIL no pad drives $port into the core"
    exit 1
  }
  lappend pending [list [[[lindex $pads 0] findITerm p2c] getNet] NULL -1 NULL \
    [dict get {scan_en "scan enable" rst_n reset core_clk clock samp_clk clock spi_sck clock} $port]]
}

set net_state {}
set net_parent {}
set roots {}
set tree_cells {}
set shared_cells {}
set tree_kinds {}
set foreign {}
set shared_copy_pins {}
set misnamed {}
set reset_vote_pins {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net root index parent kind
  if {[dict exists $net_state $net]} {
    if {[dict get $net_state $net] ne [list $root $index]} {
      lappend foreign [list $net "below two roots"]
    }
    continue
  }
  dict set net_state $net [list $root $index]
  dict set net_parent $net $parent
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set output [passes $iterm]
    if {$output eq "NULL"} {
      set copy [copy_of [$cell getName]]
      if {$kind eq "reset" && $index < 0 && [string match {u_reset_control.core_reset*} [$cell getName]]} {
        # the chip reset reaches each copy's synchronizer, which is that copy's reset root
        continue
      } elseif {$kind eq "reset" && $index >= 0 && ![llength $copy] && ![regexp {^sg13g2_(s?df|dl[hl])} [[$cell getMaster] getName]]} {
        # the vote of the three copies' resets for the registers kept once
        dict set reset_vote_pins "[$cell getName]/[[$iterm getMTerm] getName]" $index
        continue
      } elseif {$index < 0 && [llength $copy]} {
        lappend shared_copy_pins "[$cell getName]/[[$iterm getMTerm] getName]"
      } elseif {$index >= 0 && (![llength $copy] || [lindex $copy 0] != $index)} {
        lappend foreign [list $net "[$cell getName]/[[$iterm getMTerm] getName] of [expr {[llength $copy] ? "copy [lindex $copy 0]" : "no copy"}]"]
      }
      continue
    }
    set cell_root $root
    set cell_index $index
    set copy [copy_of [$cell getName]]
    if {$index < 0 && [llength $copy]} {
      set cell_root $cell
      set cell_index [lindex $copy 0]
      dict set roots $cell $cell_index
    } elseif {$index >= 0 && [llength $copy] && [lindex $copy 0] != $index} {
      lappend misnamed "[$cell getName] of copy [lindex $copy 0] below the root [$root getName] of copy $index"
    }
    if {$cell_index >= 0 && ![dict exists $registers $cell]} {
      dict set tree_cells $cell $cell_index
      dict set tree_kinds $cell $kind
    } elseif {$cell_index < 0} {
      dict set shared_cells $cell $kind
    }
    if {[$output getNet] ne "NULL"} {
      lappend pending [list [$output getNet] $cell_root $cell_index $net $kind]
    }
  }
}

# nets below a root that reach another copy or a cell of no copy, with every net above them up to the root
set joined {}
foreach item $foreign {
  set net [lindex $item 0]
  while {$net ne "NULL" && [lindex [dict get $net_state $net] 1] >= 0 && ![dict exists $joined $net]} {
    dict set joined $net [lindex $item 1]
    set net [dict get $net_parent $net]
  }
}
set joined_cells 0
dict for {net reason} $joined {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ([dict exists $tree_cells [$driver getInst]] || [dict exists $roots [$driver getInst]])} {
    incr joined_cells
  }
}

# counts by tree and copy
foreach kind [expr {$scope eq "all" ? {clock "scan enable" reset} : {"scan enable" reset}}] {
  set root_counts [lrepeat 3 0]
  set cell_counts [lrepeat 3 0]
  dict for {cell index} $roots {
    if {[dict exists $tree_kinds $cell] ? [dict get $tree_kinds $cell] eq $kind : $kind eq "clock"} {
      lset root_counts $index [expr {[lindex $root_counts $index] + 1}]
    }
  }
  dict for {cell index} $tree_cells {
    if {[dict get $tree_kinds $cell] eq $kind} {
      lset cell_counts $index [expr {[lindex $cell_counts $index] + 1}]
    }
  }
  set shared [llength [lsearch -all -exact [dict values $shared_cells] $kind]]
  puts "copy trees, $kind: roots of copies 0, 1 and 2 [join $root_counts {, }], buffers at or below them\
    [join $cell_counts {, }], $shared cells in the shared part"
}

# tree cells against the other copies' tree cells and registers, over a grid of the limit's size
set step [expr {round($limit * $dbu)}]
set grid {}
foreach {kind members} [list tree $tree_cells register $registers] {
  dict for {inst index} $members {
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $step}]} {$gx <= [$box xMax] / $step} {incr gx} {
      for {set gy [expr {[$box yMin] / $step}]} {$gy <= [$box yMax] / $step} {incr gy} {
        dict lappend grid "$gx,$gy" [list $inst $index]
      }
    }
  }
}
proc gap {a b} {
  global dbu
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dx [expr {max(0, [$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
  set dy [expr {max(0, [$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
  return [expr {hypot($dx, $dy) / $dbu}]
}
set close {}
set minimum inf
set closest {}
dict for {inst index} $tree_cells {
  set box [$inst getBBox]
  for {set gx [expr {([$box xMin] - 2 * $step) / $step}]} {$gx <= ([$box xMax] + 2 * $step) / $step} {incr gx} {
    for {set gy [expr {([$box yMin] - 2 * $step) / $step}]} {$gy <= ([$box yMax] + 2 * $step) / $step} {incr gy} {
      if {![dict exists $grid "$gx,$gy"]} {
        continue
      }
      foreach other [dict get $grid "$gx,$gy"] {
        lassign $other other_inst other_index
        if {$other_index == $index} {
          continue
        }
        set distance [gap $inst $other_inst]
        if {$distance < $minimum} {
          set minimum $distance
          set closest [list [$inst getName] $index [$other_inst getName] $other_index]
        }
        if {$distance < $limit} {
          set pair [lsort [list [$inst getName] [$other_inst getName]]]
          dict set close $pair $distance
        }
      }
    }
  }
}

# figures and verdict
set failed 0
if {![dict size $roots]} {
  puts "FAIL no copy root on the trees of [join $ports {, }]"
  set failed 1
}
puts "FIGURE copy_tree_roots [dict size $roots]"
puts "FIGURE copy_tree_buffers [dict size $tree_cells]"
puts "FIGURE copy_tree_joined_nets [dict size $joined]"
puts "FIGURE copy_tree_joined_buffers $joined_cells"
puts "FIGURE copy_tree_shared_copy_pins [llength $shared_copy_pins]"
puts "FIGURE copy_tree_misnamed_buffers [llength $misnamed]"
puts "FIGURE copy_tree_close_pairs [dict size $close]"
puts "copy trees, reset: [dict size $reset_vote_pins] pins of the reset vote for registers kept once below the copies' reset roots"
if {$minimum < inf} {
  puts [format "FIGURE copy_tree_min_distance_um %.3f" $minimum]
  puts [format "closest: %.2f um between %s of copy %d and %s of copy %d" $minimum \
    [string map {\\ ""} [lindex $closest 0]] [lindex $closest 1] [string map {\\ ""} [lindex $closest 2]] [lindex $closest 3]]
} else {
  puts [format "FIGURE copy_tree_min_distance_um %.3f" [expr {2 * $limit}]]
  puts [format "closest: no cell of another copy within %.1f um of a tree cell" [expr {2 * $limit}]]
}
if {[dict size $joined]} {
  set shown 0
  dict for {net reason} $joined {
    if {[incr shown] > 5} {
      break
    }
    puts "  [string map {\\ ""} [$net getName]] reaches $reason"
  }
  puts "FAIL [dict size $joined] nets and $joined_cells buffers below a copy root reach another copy or a cell of no copy"
  set failed 1
}
if {[llength $shared_copy_pins]} {
  puts "  first: [string map {\\ ""} [lindex $shared_copy_pins 0]]"
  puts "FAIL [llength $shared_copy_pins] pins of copy registers hang on the shared part of a tree, below no root of their copy"
  set failed 1
}
if {[llength $misnamed]} {
  puts "  first: [string map {\\ ""} [lindex $misnamed 0]]"
  puts "FAIL [llength $misnamed] tree cells named in one copy stand below a root of another"
  set failed 1
}
if {[dict size $close]} {
  set shown 0
  dict for {pair distance} $close {
    if {[incr shown] > 5} {
      break
    }
    puts [format "  %.2f um  %s" $distance [string map {\\ ""} [join $pair "  "]]]
  }
  puts [format "FAIL %d pairs of a tree cell and a cell of another copy are closer than %.1f um" [dict size $close] $limit]
  set failed 1
}
if {!$failed} {
  puts [format "PASS every copy's tree below its roots serves that copy alone, at least %.1f um from the other copies" $limit]
}
exit $failed
