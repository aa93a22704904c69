source [file join [file dirname [info script]] platform.tcl]

# REPORT_STAGE names the checkpoint; stages behind the clock tree are timed at both corners
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_place"}]
set clocked [expr {$stage ni {4_place 4_stitch}}]

read_kit_lefs
read_db [expr {[info exists ::env(REPORT_INPUT)] ? $::env(REPORT_INPUT) : "$results_dir/$stage.odb"}]
set block [ord::get_db_block]

set kit_libs [file dirname $sram_dir]
set corner_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_libs/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend corner_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend corner_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set corners [expr {$clocked ? {slow fast} : {slow}}]
foreach corner $corners {
  foreach file $corner_files($corner) {
    read_liberty $file
  }
}

# every mode, each corner with its own scene
# The constraints carry the 5% derates.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set modes {func shift bist}
set ::clock_tree_built $clocked
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  if {$clocked} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  foreach corner $corners {
    define_scene [expr {$clocked ? "${mode}_$corner" : $mode}] -mode $mode -liberty $corner_files($corner)
  }
}
set_mode func
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# routed stages are extracted, others estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set report [open $reports_dir/$stage.rpt w]
foreach mode $modes {
  foreach corner $corners {
    set scene [expr {$clocked ? "${mode}_$corner" : $mode}]
    set wns [sta::worst_slack -max -scene $scene]
    set tns [sta::total_negative_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    if {$clocked} {
      set line [format "%-5s %-4s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $mode $corner \
        $wns $tns $hold [sta::total_negative_slack -min -scene $scene]]
    } else {
      set line [format "%-5s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $wns $tns $hold]
    }
    puts $report $line
    puts $line
    set suffix [expr {$clocked ? "${mode}_$corner" : $mode}]
    report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -format full_clock_expanded > $reports_dir/${stage}_setup_$suffix.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 3 >> $reports_dir/${stage}_setup_$suffix.rpt
    report_checks -path_delay min -scenes $scene -fields {slew cap fanout} > $reports_dir/${stage}_hold_$suffix.rpt
  }
}
close $report
report_design_area
report_design_area > $reports_dir/${stage}_area.rpt
if {$clocked} {
  # late clock arrivals at the registers of each clock: earliest, mean and latest
  set latency [open $reports_dir/${stage}_latency.rpt w]
  foreach clock [all_clocks] {
    set arrivals [lmap pin [all_registers -edge_triggered -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
    if {![llength $arrivals]} {
      continue
    }
    set line [format "%-8s %5d registers, latency %.3f to %.3f ns, mean %.3f ns" [get_name $clock] \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    puts $latency $line
    puts $line
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set line [format "%-50s clock at %.3f ns" [$inst getName] \
        [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]]
      puts $latency $line
      puts $line
    }
  }
  close $latency
  report_clock_skew > $reports_dir/${stage}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${stage}_electrical.rpt
}

# supply connections of the placed cells
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/${stage}_grid_$net.rpt
}

# scan chains traced from each scan_in pad through buffers and lockup latches to its scan_out pad
set chain_file $results_dir/scan_chains.txt
if {$stage ne "4_place" && [file exists $chain_file]} {
  set handle [open $chain_file]
  set chain -1
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain ([0-9]+)} $line -> chain]} {
      set listed($chain) {}
    } elseif {[llength [split $line " "]] == 3} {
      lappend listed($chain) [lindex [split $line " "] 0]
    }
  }
  close $handle
  foreach chain [lsort -integer [array names listed]] {
    set net [[[$block findInst pad_s_scan_in_$chain] findITerm p2c] getNet]
    set found {}
    set end ""
    while {$end eq ""} {
      # the next scan element behind this net, through buffers, delay cells and pairs of inverters
      set reached {}
      set pending [list [list $net 0]]
      while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item search inverted
        foreach iterm [$search getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master]) || ($pin eq "c2p" && [string match pad_s_scan_out_* [$inst getName]])} {
            lappend reached [list $inst $inverted]
          } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend pending [list [[$inst findITerm X] getNet] $inverted]
          } elseif {$pin eq "A" && [string match sg13g2_inv_* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
          }
        }
      }
      if {[llength $reached] == 1 && [lindex $reached 0 1]} {
        set end "an inverted scan path after [lindex $found end]"
        break
      }
      set reached [lmap item $reached {lindex $item 0}]
      if {[llength $reached] != 1} {
        set end "[llength $reached] scan elements after [lindex $found end]"
      } elseif {[string match PAD* [[[lindex $reached 0] getMaster] getType]]} {
        set end [[lindex $reached 0] getName]
      } else {
        lappend found [[lindex $reached 0] getName]
        set net [[[lindex $reached 0] findITerm Q] getNet]
      }
    }
    set status [expr {$found eq $listed($chain) && $end eq "pad_s_scan_out_$chain" ? "traced" : "BROKEN"}]
    if {[string match *stage1* [lindex $found end]]} {
      set status "BROKEN, ends on a synchronizer's first stage,"
    }
    puts "scan chain $chain: $status, [llength $found] cells from pad_s_scan_in_$chain to $end"
    if {$status ne "traced"} {
      error "scan chain $chain does not match $chain_file"
    }
  }
}

# congestion estimate before routing
if {!$routed} {
  set_routing_layers -signal Metal1-Metal5
  set_global_routing_layer_adjustment Metal1 0.8
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -allow_congestion -congestion_report_file $reports_dir/${stage}_congestion.rpt -verbose
}
