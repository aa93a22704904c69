source [file join [file dirname [info script]] .. flow platform.tcl]

set design [expr {[info exists ::env(COPY_SKEW_DESIGN)] ? $::env(COPY_SKEW_DESIGN) : "$results_dir/5_cts.odb"}]
set report_path [expr {[info exists ::env(COPY_SKEW_REPORT)] ? $::env(COPY_SKEW_REPORT) : "$reports_dir/copy_skew.rpt"}]
if {![file exists $design]} {
  puts "FAIL $design is missing"
  exit 1
}

read_kit_lefs
read_db $design

# one mode a session (COPY_SKEW_MODE, func unless given), since the timer's arrival at a pin is the latest
# and earliest over every scene loaded, and in shift the sample and SPI trees start at the core clock pad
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
# a sign-off run's parasitics for each corner where a folder of them is given, else extracted wires on a
# routed database, else estimates
set parasitics [expr {[info exists ::env(COPY_SKEW_PARASITICS)] ? $::env(COPY_SKEW_PARASITICS) : ""}]
set scene_options {}
if {$parasitics ne ""} {
  foreach corner {slow fast} {
    set files [glob -nocomplain $parasitics/${corner}_*.spef]
    if {[llength $files] != 1} {
      puts "FAIL no single $corner corner SPEF in $parasitics"
      exit 1
    }
    read_spef -name $corner [lindex $files 0]
    dict set scene_options $corner [list -spef $corner]
  }
  set wires "the parasitics of $parasitics"
}
set ::clock_tree_built 1
set mode [expr {[info exists ::env(COPY_SKEW_MODE)] ? $::env(COPY_SKEW_MODE) : "func"}]
if {![file exists constraints/$mode.sdc]} {
  puts "FAIL no constraints for mode $mode"
  exit 1
}
read_sdc -mode $mode constraints/$mode.sdc
foreach corner {slow fast} {
  define_scene ${mode}_$corner -mode $mode -liberty $corner_files($corner) {*}[expr {$parasitics ne "" ? [dict get $scene_options $corner] : ""}]
}
set_mode $mode
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$parasitics eq ""} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set wires "extracted wires"
  } else {
    estimate_parasitics -placement
    set wires "estimated wires"
  }
}

# clock pins of every same-bit triple
source [file join [file dirname [info script]] .. flow copies.tcl]
set pins {}
set gates {}
set data_pins {}
foreach cell [sequential_cells] {
  set inst [sta::sta_to_db_inst $cell]
  set copy [copy_of [$inst getName]]
  if {![llength $copy]} {
    continue
  }
  set clock_pin [lindex [lmap name {CLK GATE_N GATE} {expr {[$inst findITerm $name] ne "NULL" ? $name : [continue]}}] 0]
  dict set pins [lindex $copy 1] [lindex $copy 0] [get_pins "[$inst getName]/$clock_pin"]
  if {[get_property [get_property $cell liberty_cell] is_clock_gate]} {
    dict set gates [lindex $copy 1] 1
  } else {
    foreach name {D SCD} {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend data_pins [get_pins "[$inst getName]/$name"]
      }
    }
  }
}
if {![dict size $pins]} {
  puts "FAIL no register of a copy in $design"
  exit 1
}

# spread of the arrival over the three copies: latest arrivals at the slow corner, earliest at the fast one
set report [open $report_path w]
puts $report "copy skew of $design in mode $mode ($wires)"
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set spreads {}
  dict for {key copies} $pins {
    if {[lsort [dict keys $copies]] ne {0 1 2}} {
      puts "FAIL [string map {\\ ""} $key] is not held once in each copy"
      exit 1
    }
    set arrivals [lmap index {0 1 2} {get_property [dict get $copies $index] $property}]
    lappend spreads [list [expr {1000 * ([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}] $key $arrivals]
  }
  set spreads [lsort -real -decreasing -index 0 $spreads]
  set count [llength $spreads]
  foreach index {0 1 2} {
    set arrivals [lmap item $spreads {lindex $item 2 $index}]
    set line [format "%s %s: copy %d insertion delay mean %.3f ns, %.3f to %.3f ns" $mode $corner $index \
      [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts $line
    puts $report $line
  }
  set line [format "%s %s: %d triples, worst %.1f ps, median %.1f ps, 90%% within %.1f ps, 99%% within %.1f ps" \
    $mode $corner $count [lindex $spreads 0 0] [lindex $spreads [expr {$count / 2}] 0] \
    [lindex $spreads [expr {$count / 10}] 0] [lindex $spreads [expr {$count / 100}] 0]]
  puts $line
  puts $report $line
  foreach item $spreads {
    if {![dict exists $gates [lindex $item 1]]} {
      set line [format "%s %s: worst over registers alone, clock gates aside, %.1f ps" $mode $corner [lindex $item 0]]
      puts $line
      puts $report $line
      break
    }
  }
  set edges {10 20 50 100 200}
  set histogram [lrepeat [expr {[llength $edges] + 1}] 0]
  foreach item $spreads {
    set bin 0
    while {$bin < [llength $edges] && [lindex $item 0] >= [lindex $edges $bin]} {
      incr bin
    }
    lset histogram $bin [expr {[lindex $histogram $bin] + 1}]
  }
  set lower 0
  foreach edge [concat $edges over] number $histogram {
    puts $report [format "  %4s to %4s ps %6d" $lower $edge $number]
    set lower $edge
  }
  puts $report "  widest spreads (arrivals of copies 0, 1 and 2 in ns):"
  foreach item [lrange $spreads 0 9] {
    lassign $item spread key arrivals
    puts $report [format "  %6.1f ps  %s  %s" $spread [string map {\\ ""} $key] [lmap value $arrivals {format %.3f $value}]]
  }
  puts [format "FIGURE copy_skew_%s%s_worst_ps %.1f" [expr {$mode eq "func" ? "" : "${mode}_"}] $corner [lindex $spreads 0 0]]
  puts [format "FIGURE copy_skew_%s%s_median_ps %.1f" [expr {$mode eq "func" ? "" : "${mode}_"}] $corner [lindex $spreads [expr {$count / 2}] 0]]
}
# hold at the copies' data and scan inputs, which the voters and the chains feed
set hold_slack inf
set hold_pin ""
foreach pin $data_pins {
  set slack [get_property $pin slack_min]
  if {$slack < $hold_slack} {
    set hold_slack $slack
    set hold_pin [get_full_name $pin]
  }
}
set line [format "%s: worst hold slack at the copies' data inputs %.3f ns (%s), both corners" $mode $hold_slack $hold_pin]
puts $line
puts $report $line
puts [format "FIGURE copy_hold_slack%s_ns %.3f" [expr {$mode eq "func" ? "" : "_$mode"}] $hold_slack]
close $report
puts "copy skew: report in $report_path"
