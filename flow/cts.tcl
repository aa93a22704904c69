source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] separation.tcl]
source [file join [file dirname [info script]] balance.tcl]

read_kit_lefs
read_db [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$results_dir/4_stitch.odb"}]

# slow and fast libraries
set kit_libs [file dirname $sram_dir]
set corner_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_libs/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend corner_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend corner_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach corner {slow fast} {
  foreach file $corner_files($corner) {
    read_liberty $file
  }
}

# every mode at both corners
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set modes {func shift bist}
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_files($corner)
  }
}
set_mode func
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp* sg13g2_antennanp}

# per-copy clock roots
# A copy's registers that no clock gate of their own copy serves are taken off the shared clock net and
# given a root buffer of that copy, one for each unit, clock, copy and place, named under the unit so that
# its name gives the copy. The roots are held in their copy's bands, and the tree builder keeps them and
# builds each copy's tree below its root, balanced against the rest of the clock.
set block [ord::get_db_block]
set db [ord::get_db]
set_mode func
set root_groups {}
foreach cell [sequential_cells] {
  set inst [sta::sta_to_db_inst $cell]
  set copy [copy_of [$inst getName]]
  set pin [$inst findITerm CLK]
  if {![llength $copy] || $pin eq "NULL" || [tree_kind [$inst getMaster]] eq "gate"} {
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [tree_kind [[$driver getInst] getMaster]] eq "gate"
      && [lindex [copy_of [[$driver getInst] getName]] 0] eq [lindex $copy 0]} {
    continue
  }
  set clock [get_name [lindex [get_property [get_pins "[$inst getName]/CLK"] clocks] 0]]
  lassign [$pin getAvgXY] _ x y
  dict lappend root_groups [list [copy_unit [$inst getName]] [lindex $copy 0] $clock [$pin getNet]] [list $pin $x $y]
}
set root_count 0
dict for {group loads} $root_groups {
  lassign $group unit index clock net
  set name $unit.${clock}_copy$index
  set places [split_places $loads]
  foreach place $places {
    set suffix [expr {[llength $places] > 1 ? "_[incr place_number($name)]" : ""}]
    set master [$db findMaster [expr {[llength $place] > 8 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    set buffer [odb::dbInst_create $block $master $name.root$suffix]
    if {$buffer eq "NULL"} {
      error "cts: two clock nets for the registers of $name"
    }
    set sum_x 0
    set sum_y 0
    foreach load $place {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    $buffer setLocation [expr {$sum_x / [llength $place]}] [expr {$sum_y / [llength $place]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $name.clock$suffix]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $place {
      set pin [lindex $load 0]
      $pin disconnect
      $pin connect $branch
    }
    incr root_count
  }
}
puts "cts: $root_count per-copy clock roots"

# cells outside the copies behind a copy's clock gate move up to the gate's input
# A lockup latch is clocked from the flop before it, which may be behind a lane copy's gate. Clocked
# earlier, ahead of the gate, it still opens only after the launching edge.
foreach inst [$block getInsts] {
  if {[tree_kind [$inst getMaster]] ne "gate" || ![llength [copy_of [$inst getName]]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![llength [copy_of [[$iterm getInst] getName]]]} {
      puts "cts: [[$iterm getInst] getName] moved ahead of [$inst getName]"
      $iterm disconnect
      $iterm connect [[$inst findITerm CLK] getNet]
    }
  }
}
place_tree_bands

# clock trees: core_clk, samp_clk and spi_sck
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take eight sinks at most. The
# tree spends no skew on data paths: the three copies of a bit feed each other's voters every cycle, and
# a tree built for timing had slowed one copy's root of lane 1 by 130 ps with half-size buffers.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -no_timing
place_tree_bands

# sram clocks early
# Each macro gets one clock buffer beside its pins, driving A_CLK and A_BIST_CLK. The buffer's input
# then moves up its tree to the net, with a free place under the fanout limit, whose arrival at the
# pins comes closest to 0.5 ns before the registers' mean.
set sram_lead 0.5
set_scene func_slow
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$register_latency - $sram_lead}]
puts [format "cts: core_clk register latency %.3f ns over %d pins, sram target %.3f ns" \
  $register_latency [llength $arrivals] $target]

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
foreach inst $macros {
  set clock_pins [lmap name {A_CLK A_BIST_CLK} {$inst findITerm $name}]
  set leaf [[lindex $clock_pins 0] getNet]
  set before [pin_arrival [lindex $clock_pins 0]]
  lassign [[lindex $clock_pins 0] getAvgXY] _ x y
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] [$inst getName]_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block [$inst getName]_clock]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  set old_nets [lsort -unique [lmap iterm $clock_pins {$iterm getNet}]]
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set input [$buffer findITerm A]

  # climb the tree
  set best_net $leaf
  set best_error inf
  set net $leaf
  while {$net ne "NULL"} {
    if {[load_count $net] < 8} {
      $input connect $net
      estimate_parasitics -placement
      set error [expr {abs([pin_arrival [lindex $clock_pins 0]] - $target)}]
      if {$error < $best_error} {
        set best_net $net
        set best_error $error
      }
      $input disconnect
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $input connect $best_net

  # leaves left without loads go, with their buffers
  foreach net $old_nets {
    while {$net ne "NULL" && [load_count $net] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      set net $above
    }
  }
  estimate_parasitics -placement
  puts [format "cts: %s clock from %.3f to %.3f ns" [$inst getName] $before [pin_arrival [lindex $clock_pins 0]]]
}
detailed_placement

# timing again with the tree
# The constraints are read again, so that port budgets count from the built tree.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# the copies' trees to one insertion delay
balance_copy_trees
place_tree_bands
detailed_placement
estimate_parasitics -placement

proc report_scenes {stage} {
  global reports_dir modes
  set report [open $reports_dir/$stage.rpt w]
  foreach mode $modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set line [format "%-11s setup WNS %7.3f ns, TNS %9.3f ns, hold WNS %7.3f ns, TNS %9.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
      puts $report $line
      puts $line
    }
  }
  close $report
}
report_scenes 5_cts_tree
report_clock_skew > $reports_dir/5_cts_skew.rpt

# setup, then hold at both corners
# Hold into the SRAMs wants 0.1 ns in hand, since the macros' fast-corner hold time moves with slew.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.1}]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_design
place_tree_bands
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes 5_cts
foreach mode $modes {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes ${mode}_$corner -format full_clock_expanded > $reports_dir/5_cts_setup_${mode}_$corner.rpt
    report_checks -path_delay min -scenes ${mode}_$corner -format full_clock_expanded > $reports_dir/5_cts_hold_${mode}_$corner.rpt
  }
}
report_clock_skew >> $reports_dir/5_cts_skew.rpt
report_design_area

# nets of the copies' trees kept from the repairs of routing, which would leave new buffers outside the bands
set kept_nets 0
foreach inst [dict keys [copy_tree_cells]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr kept_nets
    }
  }
}
puts "cts: $kept_nets nets of the copies' trees kept"

check_copy_bands
write_stage 5_cts
