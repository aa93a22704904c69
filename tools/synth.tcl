# output folder, the part's design file, thread count
if {[llength $argv] != 3} {
    puts "synth: arguments are the output folder, the design file and the thread count"
    exit 1
}
lassign $argv out_dir design_file threads
file mkdir $out_dir
set started [clock seconds]
set_thread_count $threads

foreach name {PDK_ROOT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "synth: $name is not set; make exports it from tools/tools.mk"
        exit 1
    }
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)

# libraries, slow corner, macros last
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# wires from the layers, not from a wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# cells the platform bars, and the pads, which would otherwise serve as buffers
set config [open $platform/config.mk]
set platform_text [read $config]
close $config
regexp {DONT_USE_CELLS\s*\+?=\s*((?:[^\n]*\\\n)*[^\n]*)} $platform_text -> dont_use
set dont_use [string map {\\ " "} $dont_use]
set_dont_use [concat $dont_use {sg13g2_IOPad*}]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# sources and defines from the part's design file; its define of the lane count sets the RTL's LANES default,
# and no parameter is overridden
set handle [open $design_file]
set design_text [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list]} {
    puts "synth: $design_file lists no files"
    exit 1
}
set sources [regexp -all -inline {[^",\s]+} $file_list]
set define_args {}
if {![regexp {"defines"\s*:\s*\{([^\}]*)\}} $design_text -> define_list]} {
    puts "synth: $design_file has no defines"
    exit 1
}
foreach {all name value} [regexp -all -inline {"([A-Za-z_][A-Za-z0-9_]*)"\s*:\s*"?([^",\s]+)"?} $define_list] {
    lappend define_args -define $name=$value
    set defined($name) $value
}
if {![info exists defined(BLANES_LANES)] || ![string is integer -strict $defined(BLANES_LANES)]} {
    puts "synth: $design_file defines no lane count BLANES_LANES"
    exit 1
}
set lanes $defined(BLANES_LANES)
read_rtl -top blanes_corr {*}$define_args -ignore_assertions {*}$sources
set listing [open $out_dir/sources.f w]
puts $listing [join $sources \n]
close $listing

# three copies stay three: kept copy modules, kept registers, stored values as written
set_keep_hierarchy *_copy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# functional constraints
read_sdc constraints/func.sdc

# the ring: every pad stays, read or not
set_dont_touch [get_cells pad_*]

synthesize -effort high -stages $out_dir/stages

# results
write_netlist $out_dir/blanes_corr.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 4 > $out_dir/paths.txt

# counts: all cells, and logic cells without buffers and ties
set all_cells 0
set buffers 0
set ties 0
set pads 0
set macros 0
foreach cell [get_cells *] {
    incr all_cells
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master]} {
        incr pads
    } elseif {[string match RM_IHPSG13_* $master]} {
        incr macros
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    }
}
set registers 0
foreach cell [all_registers -cells -edge_triggered] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} { incr registers }
}
set counts [open $out_dir/counts.txt w]
puts $counts "lanes $lanes"
puts $counts "cells $all_cells"
puts $counts "logic_cells [expr {$all_cells - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "registers $registers"
puts $counts "pads $pads"
puts $counts "macros $macros"
puts $counts "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $counts "seconds [expr {[clock seconds] - $started}]"
close $counts
