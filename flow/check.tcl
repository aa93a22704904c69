source [file join [file dirname [info script]] platform.tcl]

read_kit_lefs
read_kit_liberty
set design [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$results_dir/4_place.odb"}]
read_db $design

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# constraints of every mode, each in a mode and scene of its own
# Every message of read_sdc counts: a clean file gives none, and a name that matches nothing gives a warning.
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set modes {func shift bist}
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode $modes {
  utl::teeStringBegin
  set status [catch {read_sdc -mode $mode $sdc_dir/$mode.sdc} message]
  set messages [utl::teeStringEnd]
  if {$status} {
    fail "constraints of $mode: read_sdc stopped: $message"
  }
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
      fail "constraints of $mode: $line"
    }
  }
  define_scene $mode -mode $mode -liberty $libraries
}

# unconstrained endpoints
# The scan data inputs stay open until the chains are stitched after placement, so an open SCD pin is
# counted but passes. Any other endpoint without a constraint fails.
foreach mode $modes {
  set_mode $mode
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  set heading ""
  set open_scan_inputs 0
  set listed 0
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      continue
    }
    if {![regexp {^\s+(\S.*)$} $line -> item]} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $heading] && [regexp {^(.*)/SCD$} $item -> owner]} {
      set inst [$block findInst $owner]
      if {$inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
        incr open_scan_inputs
        continue
      }
    }
    incr listed
    if {$listed <= 20} {
      fail "$mode: $heading: $item"
    }
  }
  if {$listed > 20} {
    fail "$mode: [expr {$listed - 20}] more items from check_setup"
  }
  puts "$mode: check_setup lists $listed faults, and $open_scan_inputs scan data inputs left open"
}

# inputs whose paths end untimed
# check_setup passes a register pin that some other path constrains, so each input's own paths are searched.
# Ends at a dead pin (a mux input cut by case analysis, a bond pad) are not endpoints.
foreach mode $modes {
  set_mode $mode
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set untimed 0
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] in $clock_sources} {
      continue
    }
    set ends [find_timing_paths -from $port -unconstrained -path_delay max -scenes $mode \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      if {![$end is_unconstrained]} {
        continue
      }
      set pin [get_property $end endpoint]
      if {![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_sequential] && ![get_property $cell is_memory]} {
          continue
        }
      }
      incr untimed
      if {$untimed <= 10} {
        fail "$mode: path from [get_full_name $port] to [get_full_name $pin] is unconstrained"
      }
    }
  }
  if {$untimed > 10} {
    fail "$mode: [expr {$untimed - 10}] more unconstrained paths from inputs"
  }
  puts "$mode: $untimed unconstrained paths from inputs"
}

# macros: fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macros in the design"
}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name at ([um [$box xMin]], [um [$box yMin]]) lies outside the core"
  }
  lassign [$inst getOrigin] x y
  foreach value [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      fail "macro $name at ([um $x], [um $y]) is off the [um $grid] um manufacturing grid"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "macros [string map {\\ ""} [[lindex $macros $i] getName]] and [string map {\\ ""} [[lindex $macros $j] getName]] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# supply pins: pads' io pins on IOVDD and IOVSS, all others on VDD and VSS
set supply_pins 0
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set pin [[$iterm getMTerm] getName]
    set expected [expr {[string match -nocase io* $pin] ? "IO" : ""}][expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$found ne $expected} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "supply pin [$inst getName]/$pin on $found, expected $expected"
      }
    }
  }
}
if {$unconnected > 20} {
  fail "[expr {$unconnected - 20}] more supply pins off their nets"
}
puts "supply pins: $supply_pins checked, $unconnected off their nets"

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports_dir/check_grid_$net.rpt} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures} {
  puts "check: $failures failures in $design"
  exit 1
}
puts "check: clean, $design"
