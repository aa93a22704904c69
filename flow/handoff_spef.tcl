source [file join [file dirname [info script]] platform.tcl]

# the hand-off SPEF of one corner, extracted from the final DEF by the extractor that sign-off runs
set corner $::env(HANDOFF_CORNER)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$part_build/handoff"}]
file mkdir $handoff_dir

read_kit_lefs
source [file join [file dirname [info script]] extraction.tcl]
read_def [expr {[info exists ::env(HANDOFF_DEF)] ? $::env(HANDOFF_DEF) : "$results_dir/7_final.def"}]
set block [ord::get_db_block]

if {![info exists capacitance_scale($corner)]} {
  error "handoff: unknown corner $corner"
}
write_corner_spef $block [kit_path PDK_ROOT]/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  $corner $handoff_dir/${part_name}_$corner.spef
