source [file join [file dirname [info script]] mission.sdc]

# bist_en low: functional operation after reset
set_case_analysis 0 [get_ports bist_en]
