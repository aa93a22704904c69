source [file join [file dirname [info script]] platform.tcl]

set view $::env(HANDOFF_VIEW)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$part_build/handoff"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set work_dir $handoff_dir/work
file mkdir $handoff_dir $work_dir

# the scan-inserted netlist comes from the stitched placement, every other view from the final database
set default_input [expr {$view eq "scan_netlist" ? "$results_dir/4_stitch.odb" : "$results_dir/7_final.odb"}]
read_kit_lefs

read_db [expr {[info exists ::env(HANDOFF_INPUT)] ? $::env(HANDOFF_INPUT) : $default_input}]
set block [ord::get_db_block]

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
    write_abstract_lef $handoff_dir/$part_name.lef
  }

  scan_netlist {
    write_netlist $block {COVER PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} $handoff_dir/${part_name}_scan.v
  }

  netlist {
    # Bond pads and antenna diodes stay, because the SPEF connects them.
    write_netlist $block {PAD_SPACER CORE_SPACER CORE_WELLTAP} $handoff_dir/$part_name.v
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
    read_spef $handoff_dir/${part_name}_$corner.spef
    write_timing_model -library_name ${part_name}_$corner $handoff_dir/${part_name}_$corner.lib
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    read_kit_liberty
    read_sdc $sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $handoff_dir/${part_name}_$mode.sdc
  }

  default {
    error "handoff: unknown view $view"
  }
}
