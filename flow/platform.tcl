# kit files shared by every stage, under the roots that make exports
proc kit_path {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$name is not set; make exports it from tools/tools.mk"
    exit 1
  }
  return $::env($name)
}
set platform_dir [kit_path PLATFORM_DIR]
set sram_dir [kit_path SRAM_DIR]
# the part's build folder and name, which make exports: the three-lane part's build/ unless told
set part_build [expr {[info exists ::env(PART_BUILD)] && $::env(PART_BUILD) ne "" ? $::env(PART_BUILD) : "build"}]
set part_name [expr {[info exists ::env(PART_NAME)] && $::env(PART_NAME) ne "" ? $::env(PART_NAME) : "blanes_corr"}]
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$part_build/flow"}]
source [file join [file dirname [info script]] part.tcl]
set reports_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "$results_dir/reports"}]
file mkdir $results_dir $reports_dir

set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc read_kit_lefs {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# slow corner only: placement is judged there
proc read_kit_liberty {} {
  global platform_dir sram_dir sram_masters
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
}

proc write_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}
