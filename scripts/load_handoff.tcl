source [file join [file dirname [info script]] .. flow platform.tcl]

# LOAD_PART: abstract (die LEF and Liberty beside the kit's), netlist (final netlist, SPEF and SDC), scan,
# timing (one mode at one corner, LOAD_MODE and LOAD_CORNER)
set part $::env(LOAD_PART)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$part_build/handoff"}]
set work_dir $handoff_dir/work
file mkdir $work_dir

set kit_libs [file dirname $sram_dir]
set corner_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_files(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set corner_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_libs/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend corner_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend corner_files(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
  lappend corner_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set corners {slow typ fast}
set modes {func shift bist}

proc fault {message} {
  puts "LOAD-FAULT $message"
  incr ::faults
}
set faults 0

switch $part {
  abstract {
    read_kit_lefs
    read_lef $handoff_dir/$part_name.lef
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [concat $corner_files($corner) [list $handoff_dir/${part_name}_$corner.lib]] {
        read_liberty -corner $corner $file
      }
    }

    # one die in an assembly, connected pin for pin as a package netlist holds it
    set master [[ord::get_db] findMaster blanes_corr]
    if {$master eq "NULL"} {
      error "load: $part_name.lef defines no macro blanes_corr"
    }
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
      } else {
        lappend signals $name
      }
    }
    set buses {}
    foreach name $signals {
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
      } else {
        dict set buses $name {}
      }
    }
    set declarations {}
    set connections {}
    dict for {bus bits} $buses {
      set direction [string tolower [[$master findMTerm [expr {$bits eq "" ? $bus : "$bus\[[lindex $bits 0]\]"}]] getIoType]]
      set range [expr {$bits eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
      lappend declarations "  $direction $range$bus;"
      lappend connections "    .$bus\($bus\)"
    }
    set handle [open $work_dir/assembly.v w]
    puts $handle "module blanes_corr_assembly ([join [dict keys $buses] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  blanes_corr die (\n[join $connections ,\n]\n  );"
    puts $handle "endmodule"
    close $handle
    read_verilog $work_dir/assembly.v
    link_design blanes_corr_assembly

    # every LEF pin in every corner's model, and no model pin without one
    foreach corner $corners {
      set cell [get_lib_cells ${part_name}_$corner/blanes_corr]
      set model_pins {}
      foreach pin [get_lib_pins -of_objects $cell] {
        lappend model_pins [get_property $pin name]
      }
      foreach name $signals {
        if {$name ni $model_pins} {
          fault "$corner: pin $name of the LEF is missing from ${part_name}_$corner.lib"
        }
      }
      foreach name $model_pins {
        if {$name ni $signals && $name ni $supplies} {
          fault "$corner: pin $name of ${part_name}_$corner.lib is missing from the LEF"
        }
      }
      puts "load abstract $corner: [llength $model_pins] model pins, [llength $signals] LEF signal pins"
    }
    set die [get_cells die]
    puts "load abstract: die [get_property $die ref_name], [llength [get_pins die/*]] pins linked,\
      LEF size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
  }

  netlist {
    read_kit_lefs
    foreach corner $corners {
      foreach file $corner_files($corner) {
        read_liberty $file
      }
    }

    # the bond pads' own one-pin view serves every corner
    read_liberty $handoff_dir/bondpad_70x70.lib
    foreach corner $corners {
      lappend corner_files($corner) $handoff_dir/bondpad_70x70.lib
    }
    read_verilog $handoff_dir/$part_name.v
    link_design blanes_corr
    puts "load netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets"

    foreach corner $corners {
      read_spef -name $corner $handoff_dir/${part_name}_$corner.spef
    }
    foreach mode $modes {
      read_sdc -mode $mode $handoff_dir/${part_name}_$mode.sdc
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_files($corner) -spef $corner
      }
    }

    # parasitics on every driven net
    report_parasitic_annotation -report_unannotated

    # constraints complete in each mode
    foreach mode $modes {
      set_mode $mode
      check_setup -verbose > $work_dir/check_setup_$mode.txt
    }
  }

  timing {
    # The layout tool's timer gives a path launched on one clock edge and caught on the other less credit
    # for the clock tree that they share than sign-off does (21 ps on scan_lockup_0_0 at the fast corner).
    # This part runs in sign-off's timer, with one mode and one corner in a session, as sign-off times them.
    set mode $::env(LOAD_MODE)
    set corner $::env(LOAD_CORNER)
    set part "timing $mode $corner"
    foreach file [concat $corner_files($corner) [list $handoff_dir/bondpad_70x70.lib]] {
      read_liberty $file
    }
    read_verilog $handoff_dir/$part_name.v
    link_design blanes_corr
    read_spef $handoff_dir/${part_name}_$corner.spef
    read_sdc $handoff_dir/${part_name}_$mode.sdc
    report_parasitic_annotation -report_unannotated

    # worst setup and hold as sign-off gives them, without recovery and removal
    foreach side {max min} {
      set worst($side) {}
      foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        if {[$end check_role] in {recovery removal}} {
          continue
        }
        set slack [expr {[$end slack] * 1e9}]
        if {![llength $worst($side)] || $slack < [lindex $worst($side) 0]} {
          set worst($side) [list $slack [sta::get_full_name [$end pin]]]
        }
      }
    }
    if {[llength $worst(max)] && [llength $worst(min)]} {
      puts [format "load timing %s %s: setup %.4f ns at %s, hold %.4f ns at %s" $mode $corner \
        {*}$worst(max) {*}$worst(min)]
    } else {
      fault "$mode $corner: no setup or no hold check was timed"
    }
  }

  scan {
    read_kit_lefs
    read_kit_liberty
    read_verilog $handoff_dir/${part_name}_scan.v
    link_design blanes_corr
    read_sdc $handoff_dir/${part_name}_shift.sdc
    check_setup -verbose > $work_dir/check_setup_scan.txt
    set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
    puts "load scan: [llength [get_cells *]] instances, [llength $scan_flops] scan flops"
    if {![llength $scan_flops]} {
      fault "the scan-inserted netlist holds no scan flop"
    }
  }

  default {
    error "load: unknown part $part"
  }
}

puts "load $part: $faults faults"
