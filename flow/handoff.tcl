source [file join [file dirname [info script]] platform.tcl]

set view $::env(HANDOFF_VIEW)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set work_dir $handoff_dir/work
file mkdir $handoff_dir $work_dir

# the scan-inserted netlist comes from the stitched placement, every other view from the final database
set default_input [expr {$view eq "scan_netlist" ? "$results_dir/4_stitch.odb" : "$results_dir/7_final.odb"}]
read_kit_lefs

# cut resistance of the technology LEF, which the database no longer holds
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    set cut_resistance([$layer getName]) [$layer getResistance]
  }
}

read_db [expr {[info exists ::env(HANDOFF_INPUT)] ? $::env(HANDOFF_INPUT) : $default_input}]
set block [ord::get_db_block]

# extraction corners
# Every corner is extracted with the kit's one rules file at nominal RC. The slow and fast files scale its
# capacitance by 1.12 and 0.88 in the C_UNIT line, which are the max and min RC corners of sign-off.
set rc_rules $platform_dir/rcx_patterns.rules
array set capacitance_scale {slow 1.12 typ 1 fast 0.88}

# netlist without the layout-only cells of the given types
proc write_netlist {block types file} {
  set left_out {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $types} {
      lappend left_out [$master getName]
    }
  }
  read_kit_liberty
  suppress_message STA 101
  write_verilog -remove_cells [lsort -unique $left_out] $file
  unsuppress_message STA 101
}

switch $view {
  lef {
    write_abstract_lef $handoff_dir/blanes_corr.lef
  }

  scan_netlist {
    write_netlist $block {COVER PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} $handoff_dir/blanes_corr_scan.v
  }

  netlist {
    # Bond pads and antenna diodes stay, because the SPEF connects them.
    write_netlist $block {PAD_SPACER CORE_SPACER CORE_WELLTAP} $handoff_dir/blanes_corr.v
  }

  spef {
    set corner $::env(HANDOFF_CORNER)
    if {![info exists capacitance_scale($corner)]} {
      error "handoff: unknown corner $corner"
    }
    # The flow's RC settings put each via at a tenth of its resistance, and the routed database keeps
    # them. Extraction takes via resistance from the database, so the cuts get the LEF's values back, which
    # are those of sign-off.
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[info exists cut_resistance([$layer getName])]} {
        $layer setResistance $cut_resistance([$layer getName])
      }
    }
    extract_parasitics -ext_model_file $rc_rules
    write_spef $work_dir/nominal_$corner.spef

    # nets of a pad and its bond pad alone
    # These have no wire. The extraction counts the pads' pin metal on them, which the pads' Liberty
    # already holds and sign-off does not extract, so they keep their resistors and lose their capacitance.
    set pad_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || ![llength [$net getITerms]]} {
        continue
      }
      set inside [lmap pin [$net getITerms] {
        if {[regexp {^(PAD|COVER)} [[[$pin getMTerm] getMaster] getType]]} continue
        set pin
      }]
      if {![llength $inside]} {
        lappend pad_nets [$net getName]
      }
    }

    # corner's capacitance scale in the header, pad nets without capacitance
    set input [open $work_dir/nominal_$corner.spef]
    set output [open $handoff_dir/blanes_corr_$corner.spef w]
    set scaled 0
    set pad_indices {}
    set cleared 0
    set in_pad_net 0
    set in_capacitance 0
    while {[gets $input line] >= 0} {
      if {[string index $line 0] ne "*"} {
        if {$in_capacitance} {
          regsub {\S+\s*$} $line 0 line
        }
      } elseif {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        set line "*C_UNIT $capacitance_scale($corner) PF"
        set scaled 1
      } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        if {[string map {\\ {}} $name] in $pad_nets} {
          dict set pad_indices $index 1
        }
      } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
        set in_pad_net [dict exists $pad_indices $index]
        if {$in_pad_net} {
          set line "*D_NET $index 0"
          incr cleared
        }
      } else {
        set in_capacitance [expr {$in_pad_net && [string match {\*CAP*} $line]}]
      }
      puts $output $line
    }
    close $input
    close $output
    file delete $work_dir/nominal_$corner.spef
    if {!$scaled} {
      error "handoff: no '*C_UNIT 1 PF' line in the extracted SPEF"
    }
    if {$cleared != [llength $pad_nets]} {
      error "handoff: [llength $pad_nets] pad nets in the layout, $cleared of them in the extracted SPEF"
    }
    puts "handoff: $cleared pad nets written without capacitance"
  }

  liberty {
    set corner $::env(HANDOFF_CORNER)
    set kit_libs [file dirname $sram_dir]
    switch $corner {
      slow {
        set liberty_files [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $kit_libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
        set sram_suffix slow_1p08V_125C
      }
      typ {
        set liberty_files [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
          $kit_libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
        set sram_suffix typ_1p20V_25C
      }
      fast {
        set liberty_files [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
          $kit_libs/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
        set sram_suffix fast_1p32V_m55C
      }
      default {
        error "handoff: unknown corner $corner"
      }
    }
    foreach master $sram_masters {
      lappend liberty_files $sram_dir/lib/${master}_$sram_suffix.lib
    }
    foreach file $liberty_files {
      read_liberty $file
    }

    # functional constraints without the board's driving cell
    # The drive at the ports belongs to the level that reads the model, so the model is written
    # without it.
    set corner_dir $work_dir/$corner
    file mkdir $corner_dir
    foreach name {func.sdc mission.sdc} {
      set handle [open $sdc_dir/$name]
      set lines [split [read $handle] \n]
      close $handle
      set handle [open $corner_dir/$name w]
      puts -nonewline $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
      close $handle
    }
    read_sdc $corner_dir/func.sdc
    set_propagated_clock [all_clocks]

    # the corner's own hand-off parasitics
    read_spef $handoff_dir/blanes_corr_$corner.spef
    write_timing_model -library_name blanes_corr_$corner $handoff_dir/blanes_corr_$corner.lib
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    read_kit_liberty
    read_sdc $sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $handoff_dir/blanes_corr_$mode.sdc
  }

  default {
    error "handoff: unknown view $view"
  }
}
