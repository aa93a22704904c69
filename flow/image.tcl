source [file join [file dirname [info script]] platform.tcl]

read_kit_lefs
read_def $::env(IMAGE_DEF)
# cells and macros stand out better without the supply nets
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.5}] $::env(IMAGE_FILE)
