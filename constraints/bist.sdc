source [file join [file dirname [info script]] mission.sdc]

# bist_en high: memory BIST runs at the functional clock after reset, and the host reads its status over SPI
set_case_analysis 1 [get_ports bist_en]
