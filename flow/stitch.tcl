source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] separation.tcl]

read_kit_lefs
read_kit_liberty
read_db [expr {[info exists ::env(STITCH_INPUT)] ? $::env(STITCH_INPUT) : "$results_dir/4_place.odb"}]
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$part_build/synth/blanes_corr.sdc"}]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

proc pad_pin {name pin} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "stitch: no pad $name"
  }
  return [$inst findITerm $pin]
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock tree of a register: the pad or clock mux that its clock comes from
# Buffers and clock gates belong to the tree above them, so a gated copy stays on the core tree.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [string match *mux* $master]} {
      return [$source getName]
    }
    set next NULL
    foreach name {CLK A} {
      set input [$source findITerm $name]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return unknown
}

# scan flops by clock tree, spare flops aside
set flops {}
foreach inst [$block getInsts] {
  set spare [regexp {(^|[./])spare_} [string map {\\ ""} [$inst getName]]]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && !$spare} {
    lappend flops $inst
    lappend tree_flops([clock_root $inst]) $inst
  }
}
set flop_count [llength $flops]
foreach root [array names tree_flops] {
  puts "stitch: [llength $tree_flops($root)] flops on the tree of $root"
}

# order: a few core flops, sample tree, core tree, spi tree
# Each change of tree is a crossing that the mission constraints already bound (core to sample, sample to
# core, core to spi), so the one scan path across it is timed in every mode. The chains start on the core
# tree because scan_in is timed against core_clk and is false in func and bist.
set core_root pad_w_core_clk
set tree_order {}
foreach root [lsort [array names tree_flops]] {
  if {[string match *samp* $root]} {
    set tree_order [linsert $tree_order 0 $root]
  } elseif {$root ne $core_root && ![string match *spi* $root]} {
    lappend tree_order $root
  }
}
lappend tree_order $core_root
foreach root [array names tree_flops] {
  if {[string match *spi* $root]} {
    lappend tree_order $root
  }
}

# each tree in a serpentine over bands of the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set band [expr {int(sqrt($core_area / $flop_count) * 2.5)}]
set order {}
set head_length 16
foreach root $tree_order {
  set keyed {}
  foreach inst $tree_flops($root) {
    lassign [location [$inst findITerm CLK]] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  # the core tree's first flops go ahead of the sample tree
  if {$root eq $core_root} {
    set head [lrange $sorted 0 [expr {$head_length - 1}]]
    set order [concat [lmap item $head {list [lindex $item 2] $root}] $order]
    set sorted [lrange $sorted $head_length end]
  }
  foreach item $sorted {
    lappend order [list [lindex $item 2] $root]
  }
}

# four chains within one flop of each other
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# chain ends
# scan_out shows the last flop in every mode, so each chain ends on a core flop with a reset, which is
# known after reset, and never on a synchronizer's first stage. The closest such flop trades places with
# the last one.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc can_end {item} {
  global core_root
  lassign $item flop root
  return [expr {$root eq $core_root && [has_reset $flop] && ![string match *stage1* [$flop getName]]}]
}

# A chain over the lanes' datapath rows can hold no such flop. It then trades its last flop for the
# nearest one of another chain that the other chain can spare, which keeps every chain's length.
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  if {[lsearch -exact [lmap item $chain {can_end $item}] 1] >= 0} {
    continue
  }
  lassign [location [[lindex $chain end 0] findITerm CLK]] last_x last_y
  set best {}
  for {set j 0} {$j < $chain_count} {incr j} {
    set other_chain [lindex $chains $j]
    set candidates [lsearch -all [lmap item $other_chain {can_end $item}] 1]
    if {$j == $k || [llength $candidates] < 2} {
      continue
    }
    foreach position $candidates {
      lassign [location [[lindex $other_chain $position 0] findITerm CLK]] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $j $position]
      }
    }
  }
  if {$best eq ""} {
    error "stitch: chain $k has no core flop with a reset to end on, and no other chain can spare one"
  }
  lassign $best distance j position
  set other_chain [lindex $chains $j]
  set taken [lindex $other_chain $position]
  lset other_chain $position [lindex $chain end]
  lset chain end $taken
  lset chains $j $other_chain
  lset chains $k $chain
  puts "stitch: chain $k ends on [[lindex $taken 0] getName] from chain $j"
}

set balanced {}
foreach chain $chains {
  set other [expr {[llength $chain] - 1}]
  while {$other >= 0 && ![can_end [lindex $chain $other]]} {
    incr other -1
  }
  if {$other < 0} {
    error "stitch: a chain has no core flop with a reset to end on"
  }
  set moved [lindex $chain $other]
  set chain [lreplace $chain $other $other]
  lappend chain $moved
  lappend balanced $chain
}
set chains $balanced

# A synchronizer's first stage must feed its second stage alone, so no lockup latch may follow it. Where one
# would, the nearest earlier flop of the same tree takes its place.
set ordered {}
foreach chain $chains {
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set before [lindex $chain [expr {$i - 1}]]
    set root [lindex $before 1]
    if {$root eq [lindex $chain $i 1] || ![string match *stage1* [[lindex $before 0] getName]]} {
      continue
    }
    set j [expr {$i - 2}]
    while {$j >= 0 && [lindex $chain $j 1] eq $root && [string match *stage1* [[lindex $chain $j 0] getName]]} {
      incr j -1
    }
    if {$j < 0 || [lindex $chain $j 1] ne $root} {
      error "stitch: no flop of its tree can follow [[lindex $before 0] getName] ahead of a lockup latch"
    }
    set other [lindex $chain $j]
    lset chain $j $before
    lset chain [expr {$i - 1}] $other
    puts "stitch: [[lindex $other 0] getName] ends its segment in place of [[lindex $before 0] getName]"
  }
  lappend ordered $chain
}
set chains $ordered

# scan data nets
proc output_net {iterm prefix} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${prefix}_[[$iterm getInst] getId]]
    $iterm connect $net
  }
  return $net
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
set report [open $results_dir/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set source [[pad_pin pad_s_scan_in_$k p2c] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block scan_in_$k]
    [pad_pin pad_s_scan_in_$k p2c] connect $source
  }
  set previous_root ""
  set previous_flop NULL
  set elements {}
  foreach item $chain {
    lassign $item flop root

    # lockup latch where the chain changes clock tree
    # The latch opens while the launching tree's clock is low, so the data holds for half a period
    # beyond the launching edge whatever the two trees' latencies are.
    if {$previous_root ne "" && $root ne $previous_root} {
      set name scan_lockup_${k}_$latches
      set latch [odb::dbInst_create $block $latch_master $name]
      lassign [location [$previous_flop findITerm Q]] x1 y1
      lassign [location [$flop findITerm CLK]] x2 y2
      $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      $tie setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $tie setPlacementStatus PLACED
      set high [odb::dbNet_create $block ${name}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set source [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $source
      lappend elements [list $name lockup $previous_root]
      incr latches
    }

    [$flop findITerm SCD] connect $source
    set source [output_net [$flop findITerm Q] scan_q]
    lappend elements [list [$flop getName] flop $root]
    set previous_root $root
    set previous_flop $flop
  }

  # scan_out pad: from its tie cell to the chain's last flop
  set output [pad_pin pad_s_scan_out_$k c2p]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $source
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] flops [llength $chain]"
  foreach element $elements {
    puts $report [join $element " "]
  }
  puts "stitch: chain $k, [llength $chain] flops, last [[lindex $chain end 0] getName]"
}
close $report
puts "stitch: $latches lockup latches"

# scan_en tree
# Repair buffers scan_en as a constant net, into a chain up to forty cells deep. That network is
# taken out and a tree of clusters of eight is built from the pad instead.
set enable_net [[pad_pin pad_s_scan_en p2c] getNet]
set sinks {}
set network {}
set pending [list [list $enable_net 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      lappend network $inst
      set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      }
    } elseif {[string match PAD* [[$inst getMaster] getType]]} {
      continue
    } else {
      if {$inverted} {
        error "stitch: [$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
      }
      lappend sinks $iterm
    }
  }
}
foreach inst $network {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $enable_net && [$iterm isOutputSignal]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $enable_net
}
set gates 0
foreach iterm $sinks {
  if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
    incr gates
  }
}
puts "stitch: scan_en reaches [llength $sinks] pins ([expr {[llength $sinks] - $gates}] flops, $gates clock gates), [llength $network] old buffers removed"
set all_gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    incr all_gates
  }
}
if {[llength $sinks] - $gates != $flop_count || $gates != $all_gates} {
  error "stitch: scan_en misses [expr {$flop_count - [llength $sinks] + $gates}] scan flops and [expr {$all_gates - $gates}] clock gates"
}

# clusters of eight in a serpentine over the loads' own area, each driven by a buffer at its centre
# Returns the buffers' inputs, which are left on the pad's net as loads of the next level. A level of
# one cluster takes the root's name when one is given.
set fanout 8
proc cluster_level {loads base level {root ""}} {
  global block db dbu fanout enable_net
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $dbu)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $dbu)}]
  set band [expr {max(1, int(sqrt(double($width) * $height * $fanout / [llength $loads])))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach load $loads {
    lassign $load iterm x y
    set row [expr {($y - $bottom) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $load]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set cell [$db findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
  set next {}
  for {set i 0} {$i < [llength $keyed]} {incr i $fanout} {
    set cluster [lmap item [lrange $keyed $i [expr {$i + $fanout - 1}]] {lindex $item 2}]
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set number [expr {$i / $fanout}]
    if {$root ne "" && [llength $keyed] <= $fanout} {
      set buffer [odb::dbInst_create $block $cell $root]
      set branch [odb::dbNet_create $block ${root}_net]
    } else {
      set buffer [odb::dbInst_create $block $cell ${base}_buffer_${level}_$number]
      set branch [odb::dbNet_create $block ${base}_${level}_$number]
    }
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $branch
    foreach load $cluster {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    set input [$buffer findITerm A]
    $input connect $enable_net
    lappend next [list $input {*}[location $input]]
  }
  return $next
}

# per-copy trees
# The pins of each unit's copy (its registers and clock gate) get a tree of their own for each place where
# the copy stands, up to a root buffer of that copy, named under the unit so that its name gives the copy,
# and a transient below the root reaches one copy alone. Each copy's tree stays local to its unit.
set copy_loads {}
set shared_loads {}
foreach iterm $sinks {
  set name [[$iterm getInst] getName]
  set copy [copy_of $name]
  if {[llength $copy]} {
    dict lappend copy_loads [list [copy_unit $name] [lindex $copy 0]] [list $iterm {*}[location $iterm]]
  } else {
    lappend shared_loads [list $iterm {*}[location $iterm]]
  }
}
set copy_buffers 0
set copy_roots 0
dict for {group loads} $copy_loads {
  lassign $group unit index
  set name $unit.scan_enable_copy$index
  set places [split_places $loads]
  set number 0
  foreach place $places {
    set suffix [expr {[llength $places] > 1 ? "_[incr number]" : ""}]
    set level 0
    while {$level == 0 || [llength $place] > 1} {
      set place [cluster_level $place $name$suffix $level $name.root$suffix]
      incr copy_buffers [llength $place]
      incr level
    }
    lappend shared_loads {*}$place
    incr copy_roots
  }
}
puts "stitch: scan_en trees of [dict size $copy_loads] unit copies in $copy_roots places, $copy_buffers buffers with their roots"

# shared tree over the roots and the pins outside the copies
set level 0
set loads $shared_loads
set shared_buffers 0
while {[llength $loads] > $fanout} {
  set loads [cluster_level $loads scan_enable $level]
  incr shared_buffers [llength $loads]
  puts "stitch: shared scan_en level $level, [llength $loads] buffers"
  incr level
}
puts "stitch: shared scan_en tree of $level levels, $shared_buffers buffers, [llength $loads] loads on the pad's net"
place_tree_bands

# long scan wires and the pad nets
# A buffer that repair puts below a copy's root joins that copy's tree, so it is taken into the bands too.
estimate_parasitics -placement
repair_design
place_tree_bands

detailed_placement
optimize_mirroring
check_placement -verbose

check_copy_bands
write_stage 4_stitch
