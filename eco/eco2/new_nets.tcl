source [file join [file dirname [file normalize [info script]]] timing.tcl]

proc fail {message} {
  puts "FAIL new_nets: $message"
  exit 1
}

foreach name {ECO2_ODB ECO2_SPEF ECO2_SDC_FUNC ECO2_TOUCHED NEW_NETS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ECO2_ODB ECO2_SPEF ECO2_SDC_FUNC ECO2_TOUCHED} {
  if {![file isfile $::env($name)]} {
    fail "$::env($name) not found"
  }
}

set stream [open $::env(ECO2_TOUCHED)]
set touched [split [string trim [read $stream]] \n]
close $stream
if {[llength $touched] == 0} {
  fail "$::env(ECO2_TOUCHED) lists no net"
}

eco2_timing_session $::env(ECO2_ODB) SS func $::env(ECO2_SDC_FUNC) $::env(ECO2_SPEF)
set block [ord::get_db_block]
set scenes [sta::parse_scenes_or_all {}]

# Constant nets (tie cells, scan enable in the functional mode) have no
# slew or capacitance check in STA, so the driver's limits are read from
# its Liberty file and every net is compared with them.
proc liberty_limits {cell pin} {
  set key "$cell/$pin"
  if {[info exists ::liberty_limits($key)]} {
    return $::liberty_limits($key)
  }
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq ""} {
    fail "no Liberty cell $cell"
  }
  set path [get_property $lib_cell filename]
  set stream [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $text] || ![regexp {time_unit\s*:\s*"1ps"} $text]} {
    fail "$path is not in fF and ps"
  }
  set default_transition "-"
  regexp {default_max_transition\s*:\s*([\d.]+)} $text -> default_transition
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    fail "$cell not found in $path"
  }
  set end [string first "  cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set start [string first "pin ($pin)" $body]
  if {$start < 0} {
    fail "$cell/$pin not found in $path"
  }
  set end [string first "pin (" $body [expr {$start + 1}]]
  set body [string range $body $start [expr {$end < 0 ? "end" : $end}]]
  set transition $default_transition
  set capacitance "-"
  regexp {max_transition\s*:\s*([\d.]+)} $body -> transition
  regexp {max_capacitance\s*:\s*([\d.]+)} $body -> capacitance
  set ::liberty_limits($key) [list $capacitance $transition]
  return $::liberty_limits($key)
}

# violations that STA finds on the net's pins, limits set by the SDC
# included
proc check_violations {kind net} {
  tee -quiet -variable text [list sta::report_${kind}_checks $net 10000 1 0 $::scenes max]
  return [regexp -all {\(VIOLATED\)} $text]
}

# routed length along the wire's center lines, in microns
proc wire_length {wire} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set total 0
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set total [expr {$total + abs([$point getX] - $x) + abs([$point getY] - $y)}]
      set x [$point getX]
      set y [$point getY]
    }
  }
  return [expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set header [format "%-24s %-30s %-22s %8s %5s %8s %8s %8s %8s  %s" \
  net driver master wire_um loads cap_fF cap_max slew_ps slew_max verdict]
set lines [list $header]
set failures 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "touched net $name is not in $::env(ECO2_ODB)"
  }
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    fail "$name is not in the timing graph"
  }

  # driver and loads
  set driver "-"
  set master "-"
  set limits {- -}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set instance [$pin instance]
      set driver [get_full_name $instance]
      set master [get_property $instance ref_name]
      set limits [liberty_limits $master [get_property $pin lib_pin_name]]
    } elseif {$direction eq "input"} {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $sta_net] {
    if {[get_property $port direction] eq "input"} {
      set driver [get_full_name $port]
      set master port
    } else {
      lappend loads $port
    }
  }
  lassign $limits cap_limit slew_limit

  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [wire_length $wire]}]

  # loading at SS
  set capacitance [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
  set worst_slew 0.0
  foreach load $loads {
    set slew [get_property $load slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
    }
  }

  # verdict
  set reasons {}
  if {$wire eq "NULL" || $length == 0.0} {
    lappend reasons "no wire"
  }
  if {$master eq "-"} {
    lappend reasons "no driver"
  } elseif {$master ne "port"} {
    if {$slew_limit eq "-"} {
      lappend reasons "no Liberty max_transition"
    }
    if {$cap_limit ne "-" && $capacitance > $cap_limit} {
      lappend reasons "capacitance over limit"
    }
    if {$slew_limit ne "-" && $worst_slew > $slew_limit} {
      lappend reasons "slew over limit"
    }
  }
  set slew_violations [check_violations slew $sta_net]
  set cap_violations [check_violations capacitance $sta_net]
  if {$slew_violations > 0} {
    lappend reasons "$slew_violations pins over the STA slew limit"
  }
  if {$cap_violations > 0} {
    lappend reasons "$cap_violations pins over the STA capacitance limit"
  }
  if {[llength $reasons] > 0} {
    incr failures
  }
  set verdict [expr {[llength $reasons] == 0 ? "ok" : [join $reasons ", "]}]
  if {[llength $reasons] == 0 && $cap_limit eq "-" && $master ne "port"} {
    set verdict "ok, no Liberty max_capacitance"
  }
  lappend lines [format "%-24s %-30s %-22s %8.1f %5d %8.2f %8s %8.1f %8s  %s" \
    $name $driver $master $length [llength $loads] $capacitance $cap_limit $worst_slew $slew_limit $verdict]
}

set summary "[llength $touched] touched nets at SS, $failures failing"
lappend lines "" "database $::env(ECO2_ODB)" "parasitics $::env(ECO2_SPEF)" "constraints $::env(ECO2_SDC_FUNC)" $summary
set stream [open $::env(NEW_NETS_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

if {$failures > 0} {
  fail $summary
}
puts "PASS new_nets: $summary"
