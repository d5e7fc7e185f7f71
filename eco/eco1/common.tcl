set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir corners.tcl]
source [file join [file dirname [file normalize [info script]]] gates.tcl]

set eco $::env(ECO1_BUILD)
set ::env(TIMING_CORNERS) $::env(ECO_CORNERS)

# The Release 1.1 constraints are read as written. In mode shift scan_en is
# an input like any other, so the clock reaches the registers through every
# clock gate and the gates' test enables are timed, and nothing holds them.
proc eco1_read_mode {mode} {
  set sdc [dict get [list func $::env(ECO1_SDC_FUNC) shift $::env(ECO1_SDC_SHIFT)] $mode]
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages \n] {
    if {[regexp {^\[WARNING STA-\d+\].*(not found|no valid objects|matched)} $line]} {
      utl::error FLW 200 "$mode constraints match nothing: $line"
    }
  }
}

# scan_en and the buffers that fan it out to the scan enables
proc eco1_scan_en_nets {} {
  set start [[[ord::get_db_block] findBTerm scan_en] getNet]
  set nets [list $start]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc eco1_box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco1_pin_center {iterm} {
  set box [$iterm getBBox]
  return [eco1_box_center $box]
}

# Fill is removed where any window, {xMin yMin xMax yMax} in database
# units, overlaps it. The names are returned.
proc eco1_clear_fill {windows} {
  set cleared {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set cell [$inst getBBox]
    foreach window $windows {
      lassign $window x_min y_min x_max y_max
      if {[$cell xMax] > $x_min && [$cell xMin] < $x_max && [$cell yMax] > $y_min && [$cell yMin] < $y_max} {
        lappend cleared [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $cleared
}
