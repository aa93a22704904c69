source [file join [file dirname [info script]] .. flow platform.tcl]
set corner $::env(RELEASE_CORNER)
set kit_libs [file dirname $sram_dir]

set stdcell(slow) sg13g2_stdcell_slow_1p08V_125C
set stdcell(fast) sg13g2_stdcell_fast_1p32V_m40C
set io(slow) sg13g2_io_slow_1p08V_3p0V_125C
set io(fast) sg13g2_io_fast_1p32V_3p6V_m40C
set sram(slow) slow_1p08V_125C
set sram(fast) fast_1p32V_m55C

read_liberty $platform_dir/lib/$stdcell($corner).lib
read_liberty $kit_libs/sg13g2_io/lib/$io($corner).lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram($corner).lib
}
read_liberty signoff/views/bondpad_70x70.lib

read_kit_lefs
read_def $::env(RELEASE_LAYOUT)
read_spef $::env(RELEASE_SPEF)
read_sdc $::env(RELEASE_SDC)
set_propagated_clock [all_clocks]

# every register pin inside the spi side that rst_n reaches, and its worst path from the pin
set endpoints {}
foreach pin [get_fanout -from [get_ports rst_n] -endpoints_only -flat] {
  if {[string match "u_control.u_spi_slave.*" [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
puts "== endpoints [llength $endpoints] $corner"
foreach pin $endpoints {
  puts "== path [get_full_name $pin]"
  report_checks -path_delay max -from [get_ports rst_n] -to $pin -format full_clock_expanded -digits 4
}
puts "== end"
