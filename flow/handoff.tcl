source [file join [file dirname [info script]] platform.tcl]

set view $::env(HANDOFF_VIEW)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
file mkdir $handoff_dir

read_kit_lefs
read_db [expr {[info exists ::env(HANDOFF_INPUT)] ? $::env(HANDOFF_INPUT) : "$results_dir/7_final.odb"}]

# Every corner is extracted with the platform's one rules file, rcx_patterns.rules, at nominal RC and
# unscaled. The kit's min, nominal and max sets (libs.tech/librelane/openrcx) give this layout 2.7 times
# the net capacitance of the platform's set, so they are not used.
set rc_rules $platform_dir/rcx_patterns.rules

switch $view {
  lef {
    write_abstract_lef $handoff_dir/blanes_corr.lef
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
    set work_dir $handoff_dir/work/$corner
    file mkdir $work_dir
    foreach name {func.sdc mission.sdc} {
      set handle [open $sdc_dir/$name]
      set lines [split [read $handle] \n]
      close $handle
      set handle [open $work_dir/$name w]
      puts -nonewline $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
      close $handle
    }
    read_sdc $work_dir/func.sdc
    set_propagated_clock [all_clocks]

    source $platform_dir/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $rc_rules
    write_timing_model -library_name blanes_corr_$corner $handoff_dir/blanes_corr_$corner.lib
  }

  spef {
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $rc_rules
    write_spef $handoff_dir/blanes_corr.spef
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
