# extraction as sign-off does it, shared by the ECO stage and the hand-off SPEF
# Source this after the LEFs and before the database: it keeps the technology LEF's cut resistance, which
# the platform's RC settings replace with a tenth of it and the routed database then holds.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    set ::cut_resistance([$layer getName]) [$layer getResistance]
  }
}
array set ::capacitance_scale {slow 1.12 typ 1 fast 0.88}

# extracted parasitics of one corner in a SPEF: nominal extraction with the LEF's cut resistance, the
# corner's capacitance scale (max and min RC) in the header, and the nets of a pad and its bond pad alone
# without capacitance
# Those nets have no wire. The extraction counts the pads' pin metal on them, which the pads' Liberty
# already holds and sign-off does not extract, so they keep their resistors and lose their capacitance.
proc write_corner_spef {block rules corner file} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[info exists ::cut_resistance([$layer getName])]} {
      $layer setResistance $::cut_resistance([$layer getName])
    }
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  write_spef $file.nominal

  set pad_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || ![llength [$net getITerms]]} {
      continue
    }
    set inside [lmap pin [$net getITerms] {
      if {[regexp {^(PAD|COVER)} [[[$pin getMTerm] getMaster] getType]]} continue
      set pin
    }]
    if {![llength $inside]} {
      lappend pad_nets [$net getName]
    }
  }

  set input [open $file.nominal]
  set output [open $file w]
  set scaled 0
  set pad_indices {}
  set cleared 0
  set in_pad_net 0
  set in_capacitance 0
  while {[gets $input line] >= 0} {
    if {[string index $line 0] ne "*"} {
      if {$in_capacitance} {
        regsub {\S+\s*$} $line 0 line
      }
    } elseif {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $::capacitance_scale($corner) PF"
      set scaled 1
    } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
      if {[string map {\\ {}} $name] in $pad_nets} {
        dict set pad_indices $index 1
      }
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
      set in_pad_net [dict exists $pad_indices $index]
      if {$in_pad_net} {
        set line "*D_NET $index 0"
        incr cleared
      }
    } else {
      set in_capacitance [expr {$in_pad_net && [string match {\*CAP*} $line]}]
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $file.nominal
  if {!$scaled} {
    error "extraction: no '*C_UNIT 1 PF' line in the extracted SPEF"
  }
  if {$cleared > [llength $pad_nets]} {
    error "extraction: [llength $pad_nets] pad nets in the layout, $cleared cleared in the extracted SPEF"
  }
  puts "extraction: $corner corner, [llength $pad_nets] pad nets, $cleared of them in the SPEF and written without capacitance"
}
