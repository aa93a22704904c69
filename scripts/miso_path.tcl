source [file join [file dirname [info script]] .. flow platform.tcl]
set corner $::env(MISO_CORNER)
set kit_libs [file dirname $sram_dir]

set stdcell(slow) sg13g2_stdcell_slow_1p08V_125C
set stdcell(typ) sg13g2_stdcell_typ_1p20V_25C
set stdcell(fast) sg13g2_stdcell_fast_1p32V_m40C
set io(slow) sg13g2_io_slow_1p08V_3p0V_125C
set io(typ) sg13g2_io_typ_1p2V_3p3V_25C
set io(fast) sg13g2_io_fast_1p32V_3p6V_m40C
set sram(slow) slow_1p08V_125C
set sram(typ) typ_1p20V_25C
set sram(fast) fast_1p32V_m55C

read_liberty $platform_dir/lib/$stdcell($corner).lib
read_liberty $kit_libs/sg13g2_io/lib/$io($corner).lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram($corner).lib
}
read_liberty signoff/views/bondpad_70x70.lib

read_kit_lefs
read_def $::env(MISO_LAYOUT)
read_spef $::env(MISO_SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# each pad input, pin edge and check, worst path of every group: data from the SCK tree, READY under
# its maximum delay from the core clock, and the enable from spi_cs_n
set fields {slew cap input_pins fanout}
foreach check {max min} {
  foreach pin {c2p c2p_en} {
    foreach edge {rise fall} {
      puts "== $check $pin $edge $corner"
      report_checks -path_delay $check -through [get_pins pad_e_spi_miso/$pin] -${edge}_to [get_ports spi_miso] \
        -format full_clock_expanded -fields $fields -digits 4
    }
  }
}
puts "== end"
