# balance of the copies' clock trees
# Each copy's tree is built below its own root and then moved into the copy's bands, so the three trees of
# a unit came out up to 135 ps apart at the slow corner. An early root is slowed by narrower sizes at the
# top of its tree, which keep every cell in its place and legal in its band. A sample clock root takes
# core_clk in shift mode through the clock mux above all three roots, so the arrivals over every mode keep
# the copies' differences.

set balance_threshold {0.020 0.010}
set balance_fast_weight 2.5
set balance_max_slew {0.150 0.300}
set balance_levels 3
set balance_sizes {1 2 4 8}

# a buffer or inverter of the kit and its size, as {family size}, or {} for another cell
proc balance_family {name} {
  if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $name -> family size]} {
    return [list $family $size]
  }
  return {}
}

# the master of a cell's family at a size, but never wider than the cell's own
proc balance_sized {name size} {
  lassign [balance_family $name] family own
  return [expr {$size < $own ? "${family}_$size" : $name}]
}

# tree buffers and inverters that a list of cells drives
proc balance_children {cells tree} {
  set children {}
  foreach cell $cells {
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $tree $load] && [llength [balance_family [[$load getMaster] getName]]]} {
          lappend children $load
        }
      }
    }
  }
  return [lsort -unique $children]
}

# the head of a root's tree: a root buffer itself, else the buffers and inverters that the root drives
proc balance_heads {root tree} {
  if {[llength [balance_family [[$root getMaster] getName]]]} {
    return [list $root]
  }
  return [balance_children [list $root] $tree]
}

# clock pin of a register or clock gate
proc balance_clock_pin {inst} {
  foreach name {CLK GATE_N GATE} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# the topmost copy cell above a register on its clock net: its copy root, or NULL
proc balance_root_of {inst tree} {
  set net [[balance_clock_pin $inst] getNet]
  set root NULL
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set kind [tree_kind [$cell getMaster]]
    if {[dict exists $tree $cell] && $kind eq "buffer"} {
      set input [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    } elseif {$kind eq "gate" && [llength [copy_of [$cell getName]]]} {
      set input [$cell findITerm CLK]
    } else {
      break
    }
    set root $cell
    set net [$input getNet]
  }
  return $root
}

# another master for a tree cell, with its dont_touch lifted for the swap
proc balance_swap {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

# mean arrival over each root's registers, as a dict from root to {slow fast} in ns: the latest arrival at
# the slow corner and the earliest at the fast one
proc balance_means {registers} {
  set means {}
  dict for {root pins} $registers {
    set slow 0.0
    set fast 0.0
    foreach iterm $pins {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
      set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    }
    dict set means $root [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
  }
  return $means
}

# a root earlier than its group's latest by more than the threshold at slow or at fast
proc balance_early {mean latest} {
  global balance_threshold
  return [expr {[lindex $latest 0] - [lindex $mean 0] > [lindex $balance_threshold 0]
    || [lindex $latest 1] - [lindex $mean 1] > [lindex $balance_threshold 1]}]
}

# worst slews at the slow corner, as {registers tree}: at the root's registers' clock pins, and on the
# loads of the resized cells inside the tree
proc balance_slew {cells pins} {
  set inner {}
  foreach cell $cells {
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inner $iterm
          }
        }
      }
    }
  }
  set worst {}
  foreach group [list $pins $inner] {
    set value 0.0
    foreach iterm $group {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set value [expr {max($value, [get_property $pin slew_max])}]
    }
    lappend worst $value
  }
  return $worst
}

proc balance_find {parent_name root} {
  upvar $parent_name parent
  while {[dict get $parent $root] ne $root} {
    set root [dict get $parent $root]
  }
  return $root
}

# how far a root stands from its group's latest: the larger of the slow gap and the weighted fast one,
# since a narrower cell adds two to five times as much delay at slow as at fast; a root pushed past the
# latest by more than the threshold would only move the group's spread to the other side
proc balance_cost {mean target} {
  global balance_fast_weight balance_threshold
  set slow [expr {[lindex $target 0] - [lindex $mean 0]}]
  set fast [expr {[lindex $target 1] - [lindex $mean 1]}]
  if {$slow < -[lindex $balance_threshold 0] || $fast < -[lindex $balance_threshold 1]} {
    return inf
  }
  return [expr {max(abs($slow), $balance_fast_weight * abs($fast))}]
}

proc balance_spreads {groups means} {
  set widest {0.0 0.0}
  dict for {name roots} $groups {
    foreach corner {0 1} {
      set values [lmap root $roots {lindex [dict get $means $root] $corner}]
      lset widest $corner [expr {max([lindex $widest $corner], [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
  }
  return [format "%.1f ps at slow, %.1f ps at fast" [expr {1000 * [lindex $widest 0]}] [expr {1000 * [lindex $widest 1]}]]
}

# with estimate 0 the wires' parasitics stay as loaded: a swap between sizes of one family keeps a net's
# parasitics, and the timer takes the new pin capacitance from Liberty
proc balance_wires {estimate} {
  if {$estimate} {
    estimate_parasitics -placement
  }
}

# returns the number of cells resized
proc balance_copy_trees {{estimate 1}} {
  global balance_levels balance_sizes balance_max_slew
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tree [copy_tree_cells]

  # registers of the copies by root, and triples of one bit by key
  set registers {}
  set triples {}
  foreach cell [sequential_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set copy [copy_of [$inst getName]]
    if {![llength $copy] || [tree_kind [$inst getMaster]] eq "gate"} {
      continue
    }
    set pin [balance_clock_pin $inst]
    if {$pin eq "NULL"} {
      continue
    }
    set root [balance_root_of $inst $tree]
    if {$root eq "NULL"} {
      continue
    }
    dict lappend registers $root $pin
    dict set triples [lindex $copy 1] [lindex $copy 0] $root
  }

  # groups of roots joined by triples
  set parent {}
  dict for {root pins} $registers {
    dict set parent $root $root
  }
  dict for {key copies} $triples {
    set first [balance_find parent [lindex [dict values $copies] 0]]
    foreach root [lrange [dict values $copies] 1 end] {
      set other [balance_find parent $root]
      if {$other ne $first} {
        dict set parent $other $first
      }
    }
  }
  set groups {}
  dict for {root pins} $registers {
    dict lappend groups [balance_find parent $root] $root
  }

  # roots to slow down, with the group's latest mean arrivals at slow and fast
  set means [balance_means $registers]
  set before [balance_spreads $groups $means]
  set targets {}
  dict for {name roots} $groups {
    if {[llength $roots] < 3} {
      puts "balance: roots [join [lmap root $roots {$root getName}] {, }] hold fewer than three copies and stay as built"
      continue
    }
    set latest [list [tcl::mathfunc::max {*}[lmap root $roots {lindex [dict get $means $root] 0}]] \
      [tcl::mathfunc::max {*}[lmap root $roots {lindex [dict get $means $root] 1}]]]
    foreach root $roots {
      if {[balance_early [dict get $means $root] $latest]} {
        dict set targets $root $latest
      }
    }
  }

  # the head of each early root's tree, and then the level below, takes the narrower size that brings the
  # root nearest; the cells keep their places
  set heads {}
  dict for {root latest} $targets {
    set cells [balance_heads $root $tree]
    if {[llength $cells]} {
      dict set heads $root $cells
    }
  }
  set resized 0
  for {set level 0} {$level < $balance_levels && [dict size $heads]} {incr level} {
    set originals {}
    dict for {root cells} $heads {
      foreach cell $cells {
        dict set originals $cell [[$cell getMaster] getName]
      }
    }
    set costs {}
    foreach size $balance_sizes {
      dict for {root cells} $heads {
        foreach cell $cells {
          balance_swap $cell [balance_sized [dict get $originals $cell] $size]
        }
      }
      balance_wires $estimate
      set now [balance_means [dict filter $registers script {root pins} {dict exists $heads $root}]]
      dict for {root cells} $heads {
        set cost [balance_cost [dict get $now $root] [dict get $targets $root]]
        lassign [balance_slew $cells [dict get $registers $root]] register_slew tree_slew
        if {$register_slew > [lindex $balance_max_slew 0] || $tree_slew > [lindex $balance_max_slew 1]} {
          set cost inf
        }
        dict set costs $root $size $cost
      }
    }
    dict for {root cells} $heads {
      set best ""
      set best_cost [expr {[balance_cost [dict get $means $root] [dict get $targets $root]] - 0.001}]
      dict for {size cost} [dict get $costs $root] {
        if {$cost < $best_cost} {
          set best $size
          set best_cost $cost
        }
      }
      foreach cell $cells {
        set master [expr {$best eq "" ? [dict get $originals $cell] : [balance_sized [dict get $originals $cell] $best]}]
        balance_swap $cell $master
        if {$master ne [dict get $originals $cell]} {
          incr resized
        }
      }
      if {$best ne ""} {
        puts [format "balance: %s %.1f ps early at slow, level %d of its tree (%d cells) at size %s or less" \
          [$root getName] [expr {1000 * ([lindex [dict get $targets $root] 0] - [lindex [dict get $means $root] 0])}] \
          [expr {$level + 1}] [llength $cells] $best]
      }
    }
    balance_wires $estimate
    set means [dict merge $means [balance_means [dict filter $registers script {root pins} {dict exists $heads $root}]]]
    set next {}
    dict for {root cells} $heads {
      if {[balance_early [dict get $means $root] [dict get $targets $root]]} {
        set below [balance_children $cells $tree]
        if {[llength $below]} {
          dict set next $root $below
        }
      }
    }
    set heads $next
  }
  dict for {root latest} $targets {
    if {[balance_early [dict get $means $root] $latest]} {
      puts [format "balance: %s stays %.1f ps early at slow and %.1f ps at fast" [$root getName] \
        [expr {1000 * ([lindex $latest 0] - [lindex [dict get $means $root] 0])}] \
        [expr {1000 * ([lindex $latest 1] - [lindex [dict get $means $root] 1])}]]
    }
  }
  balance_wires $estimate
  set after [balance_spreads $groups [balance_means $registers]]
  puts "balance: [dict size $groups] groups of roots, [dict size $targets] early, $resized tree cells resized"
  puts "balance: widest spread of the roots' mean arrivals in a group $before before, $after after"
  return $resized
}
