# registers held in three copies
# Most lie under a level copy[k], g_copy[k], NAME_copy[k] or copyK. The others are listed by unit: levels
# whose index is the copy, and packed arrays that synthesis flattens into one index, with the width of one
# copy's slice (a [lane][copy][bit] array of 30-bit words has a slice of 30).
set copy_levels {
  {u_sample_fifo crossing}
  {u_reset_control core_reset}
}
set copy_arrays {
  {u_sample_fifo write_gray 4}
  {u_sample_fifo write_binary 4}
  {u_sample_capture odd 1}
  {u_sample_distribution sample_word 30}
  {u_control.u_scrubber corrected_data 57}
}

# {copy key} of a register, where the key is the name with the copy taken out, or {} outside the copies
proc copy_of {name} {
  global copy_levels copy_arrays
  set name [string map {\\ ""} $name]
  set elements [split $name ./]
  set found {}
  for {set position 0} {$position < [llength $elements]} {incr position} {
    set element [lindex $elements $position]
    set parent [join [lrange $elements 0 [expr {$position - 1}]] .]
    set index ""
    if {[regexp {^((?:\w*_)?copy)(?:\[([0-9]+)\]|_?([0-9]+))$} $element -> stem bracket plain]} {
      set index [expr {$bracket ne "" ? $bracket : $plain}]
      set stem "$stem\[*\]"
    } else {
      foreach level $copy_levels {
        lassign $level unit level_name
        if {$parent eq $unit && [regexp "^${level_name}\\\[(\[0-9\]+)\\\]\$" $element -> index]} {
          set stem "$level_name\[*\]"
          break
        }
      }
      foreach array $copy_arrays {
        lassign $array unit array_name slice
        if {$parent eq $unit && [regexp "^${array_name}\\\[(\[0-9\]+)\\\](.*)\$" $element -> bit rest]} {
          set index [expr {($bit / $slice) % 3}]
          set stem "$array_name\[[expr {$bit / (3 * $slice) * $slice + $bit % $slice}]/*\]$rest"
          break
        }
      }
    }
    if {$index ne ""} {
      lappend found $index [join [lreplace $elements $position $position $stem] .]
    }
  }
  if {[llength $found] > 2} {
    error "$name lies in more than one copy"
  }
  if {[llength $found] && [lindex $found 0] > 2} {
    error "$name has copy index [lindex $found 0]"
  }
  return $found
}

# every bit once in each of copies 0, 1 and 2: a list of {key indices} for the bits that are not
proc incomplete_copies {keys_and_indices} {
  set indices {}
  foreach {key index} $keys_and_indices {
    dict lappend indices $key $index
  }
  set incomplete {}
  dict for {key found} $indices {
    if {[lsort -integer $found] ne {0 1 2}} {
      lappend incomplete [list $key $found]
    }
  }
  return $incomplete
}

# registers, latches and clock gates
# A clock gate's latch holds its copy's enable, so the gates count as registers here.
proc sequential_cells {} {
  set cells [all_registers -cells]
  foreach cell [get_cells -hierarchical *] {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell ni {"" NULL} && [get_property $library_cell is_clock_gate]} {
      lappend cells $cell
    }
  }
  return $cells
}
