# SRAM antenna gates on Metal2
# The macro LEFs give a few input pins of each macro their gate area from Metal3 up, while their ports lie on
# Metal2. The layout tool then leaves a long Metal2 run into such a pin unchecked, but sign-off counts the
# gate on Metal2 too, and found lane 1's dump macro A_ADDR[2] at a ratio of 238 (run signoff-whole-7). The
# same gate area is entered for Metal2, so that repair sees what sign-off sees.
proc sram_antenna_gates {} {
  global sram_masters
  set metal2 [[[ord::get_db] getTech] findLayer Metal2]
  set added 0
  foreach name $sram_masters {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      set model [$mterm getDefaultAntennaModel]
      if {$model eq "NULL" || ![llength [$model getGateArea]]} {
        continue
      }
      set layers [lmap entry [$model getGateArea] {[lindex $entry 1] getName}]
      if {"Metal2" ni $layers} {
        $model addGateAreaEntry [lindex [$model getGateArea] 0 0] $metal2
        incr added
      }
    }
  }
  puts "antenna: Metal2 gate area entered on $added SRAM pins"
}
