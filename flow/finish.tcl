source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] antenna.tcl]

read_kit_lefs
read_db [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$results_dir/6_eco.odb"}]
sram_antenna_gates
set block [ord::get_db_block]

# filler cells
# Plain fill only: the decap cells break Metal1 spacing (M1.b) in the kit's deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_stage 7_final

# netlist without the cells that are layout only
set layout_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    lappend layout_only [$master getName]
  }
}
read_kit_liberty
suppress_message STA 101
write_verilog -remove_cells [lsort -unique $layout_only] $results_dir/7_final.v
unsuppress_message STA 101

# router's own check of the final wires
drt::check_drc -output_file $reports_dir/7_final_drc.rpt
check_antennas -report_file $reports_dir/7_final_antenna.rpt

# stream out: the DEF with the kit's cells, the macros and the pads
# The technology file gets absolute LEF paths, since KLayout reads them relative to the DEF otherwise
# and then drops the vias with a warning only.
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
  lappend gds_files $sram_dir/gds/$master.gds
}
set handle [open $platform_dir/sg13g2.lyt]
set technology [read $handle]
close $handle
set lef_entries [join [lmap file $lef_files {string cat "<lef-files>" [file normalize $file] "</lef-files>"}] ""]
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>[file normalize $platform_dir/sg13g2.map]</map-file>" technology
set handle [open $results_dir/sg13g2.lyt w]
puts -nonewline $handle $technology
close $handle

# seal ring over the die's outer 70 um, then fill inside it
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pdk_root [kit_path PDK_ROOT]
set klayout_env [list env PDK_ROOT=$pdk_root PDK=ihp-sg13g2 KLAYOUT_PATH=$pdk_root/ihp-sg13g2/libs.tech/klayout]
set scripts $pdk_root/ihp-sg13g2/libs.tech/klayout/tech/scripts
exec {*}$klayout_env klayout -n sg13g2 -zz -r $scripts/sealring.py \
  -rd width=[expr {[$die dx] / double($dbu)}] -rd height=[expr {[$die dy] / double($dbu)}] \
  -rd output=$results_dir/sealring.gds >& $results_dir/7_sealring.log

# The macros' GDS leaves a few of their bit-cell frame cells empty on purpose.
set flow_home [kit_path FLOW_HOME]
set empty_cells {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec {*}$klayout_env GDS_ALLOW_EMPTY=$empty_cells klayout -zz -rd design_name=[$block getName] -rd in_def=$results_dir/7_final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file=$results_dir/sealring.gds \
  -rd tech_file=$results_dir/sg13g2.lyt -rd layer_map= -rd out_file=$results_dir/7_merged.gds \
  -r $flow_home/util/def2stream.py >& $results_dir/7_merge.log

# tiled fill of every density layer, as the kit's Activ fill takes hours on this die
exec {*}$klayout_env klayout -n sg13g2 -zz -r [file join [file dirname [info script]] fill.py] \
  -rd input=$results_dir/7_merged.gds -rd output=$results_dir/7_final.gds >& $results_dir/7_fill.log
puts "finish: wrote $results_dir/7_final.gds"
