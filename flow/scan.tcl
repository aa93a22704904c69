source [file join [file dirname [info script]] platform.tcl]

read_kit_lefs
read_kit_liberty
read_db [expr {[info exists ::env(SCAN_INPUT)] ? $::env(SCAN_INPUT) : "$results_dir/1_floorplan.odb"}]

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable from its pad
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[regexp {(^|[./])pad_s_scan_en$} [$inst getName]]} {
    set scan_enable [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  error "scan: no net behind the scan_en pad"
}

# swap every flop for its scan twin
# scan_replace crashes here once the grid exists, so the swap is done on the database before it.
# The scan data inputs stay open until the chains are stitched by location after placement.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped for scan flops, $plain plain flops left"
if {$plain} {
  error "scan: flops without a scan twin"
}

write_stage 2_scan
