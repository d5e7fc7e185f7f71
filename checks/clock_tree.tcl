# Usage: tclsh checks/clock_tree.tcl DATABASE ?-spef CORNER=FILE ...? ?-sdc MODE=FILE ...? ?-threads N?
#
# The script runs itself once in openroad for every corner and mode. Those
# sessions find the environment variable CLOCK_TREE_RESULT set.

set corners {SS FF}
set modes {func shift}
set insertion_limit 350.0
set skew_limit 80.0

proc library_files {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set files {}
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      lappend files $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}_${corner}_nldm_$date.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }

  # the macros have a typical view only
  lappend files $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram7_256x32.lib
  return $files
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc measure {} {
  set result [open $::env(CLOCK_TREE_RESULT) w]
  read_db $::env(CLOCK_TREE_DB)
  foreach file [library_files $::env(CLOCK_TREE_CORNER)] {
    read_liberty $file
  }

  # keep the clock-path slew limits that the constraints set
  set ::clock_slew_limits {}
  rename set_max_transition ::clock_tree_set_max_transition
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      lappend ::clock_slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
    }
    uplevel 1 [list ::clock_tree_set_max_transition {*}$args]
  }

  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_TREE_SDC)

  # Insertion and skew are the tree's own delays, so the derates for
  # on-chip variation are taken off.
  unset_timing_derate

  # scan_en holds every clock gate open in shift mode, and OpenSTA then
  # passes no clock edge through the gate. The test enables are set to 0
  # instead, which leaves the same arcs from CLK to GCLK.
  if {$::env(CLOCK_TREE_MODE) eq "shift"} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
  }

  if {$::env(CLOCK_TREE_SPEF) ne ""} {
    read_spef $::env(CLOCK_TREE_SPEF)
    puts $result "parasitics SPEF"
  } else {
    # The clock is routed on M5 to M7, so its wires are estimated with the M5
    # values. The platform's clock estimate has 2.7 times their resistance.
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts $result "parasitics estimated"
  }

  set macros {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros}]
  }

  # walk the tree from the port to the sinks
  set tree {}
  set strays {}
  set pending [get_nets [[[[ord::get_db_block] findBTerm clk_core] getNet] getName]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      set pin_name [get_full_name $pin]
      dict set tree $pin_name $pin
      if {[get_property $pin direction] ne "input" || [dict exists $sinks $pin_name]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [get_property $cell ref_name]]} {
        lappend strays $pin_name
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict set tree [get_full_name $output] $output
        lappend pending {*}[get_nets -quiet -of_objects $output]
      }
    }
  }

  set source_arrival [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
  set registers 0
  set unclocked {}
  set latest -1e30
  set earliest 1e30
  set register_latest -1e30
  set register_earliest 1e30
  set macro_latest -1e30
  set macro_earliest 1e30
  set insertion -1e30
  foreach {pin_name is_macro} $sinks {
    if {![dict exists $tree $pin_name]} {
      lappend unclocked $pin_name
      continue
    }
    set arrival [get_property [dict get $tree $pin_name] arrival_max_rise]
    if {![finite $arrival]} {
      lappend unclocked $pin_name
      continue
    }
    set arrival [expr {$arrival - $source_arrival}]
    if {$arrival > $insertion} {
      set insertion $arrival
      set insertion_pin $pin_name
    }
    # skew over every sink, the memories' clock pins included
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin_name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin_name
    }
    if {$is_macro} {
      set macro_latest [expr {max($macro_latest, $arrival)}]
      set macro_earliest [expr {min($macro_earliest, $arrival)}]
    } else {
      incr registers
      set register_latest [expr {max($register_latest, $arrival)}]
      set register_earliest [expr {min($register_earliest, $arrival)}]
    }
  }

  set worst_slew 0
  set worst_slew_pin none
  foreach {pin_name pin} $tree {
    set slew [get_property $pin slew_max]
    if {[finite $slew] && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $pin_name
    }
  }
  set slew_limit [expr {[llength $::clock_slew_limits] ? [tcl::mathfunc::min {*}$::clock_slew_limits] : "none"}]
  set over_limit 0
  if {$slew_limit ne "none"} {
    foreach {pin_name pin} $tree {
      set slew [get_property $pin slew_max]
      if {![finite $slew] || $slew > $slew_limit} {
        incr over_limit
      }
    }
  }

  puts $result "sinks [dict size $sinks]"
  puts $result "registers $registers"
  puts $result "tree_pins [dict size $tree]"
  puts $result "unclocked [llength $unclocked]"
  puts $result "first_unclocked [list [lindex $unclocked 0]]"
  puts $result "strays [llength $strays]"
  puts $result "first_stray [list [lindex $strays 0]]"
  if {$registers} {
    puts $result [format "insertion %.1f" $insertion]
    puts $result "insertion_pin [list $insertion_pin]"
    puts $result [format "skew %.1f" [expr {$latest - $earliest}]]
    puts $result "latest_pin [list $latest_pin]"
    puts $result "earliest_pin [list $earliest_pin]"
    puts $result [format "register_skew %.1f" [expr {$register_latest - $register_earliest}]]
    puts $result [format "register_arrivals %.1f-%.1f" $register_earliest $register_latest]
    if {$macro_latest > -1e30} {
      puts $result [format "macro_arrivals %.1f-%.1f" $macro_earliest $macro_latest]
    } else {
      puts $result "macro_arrivals none"
    }
  }
  puts $result [format "worst_slew %.1f" $worst_slew]
  puts $result "worst_slew_pin [list $worst_slew_pin]"
  puts $result "slew_limit $slew_limit"
  puts $result "over_limit $over_limit"
  close $result
}

if {[info exists ::env(CLOCK_TREE_RESULT)]} {
  measure
  exit 0
}

# arguments
set database [lindex $argv 0]
set spef {}
set sdc [dict create func constraints/func.sdc shift constraints/shift.sdc]
set threads 3
foreach {option value} [lrange $argv 1 end] {
  switch -- $option {
    -spef {
      lassign [split $value =] corner file
      dict set spef [string toupper $corner] $file
    }
    -sdc {
      lassign [split $value =] mode file
      dict set sdc $mode $file
    }
    -threads {
      set threads $value
    }
    default {
      puts "FAIL clock_tree: unknown option $option"
      exit 1
    }
  }
}

set problems {}
if {$database eq "" || ![file isfile $database]} {
  puts "FAIL clock_tree: no database '$database'"
  exit 1
}
if {![info exists ::env(FLOW_HOME)]} {
  puts "FAIL clock_tree: FLOW_HOME is not set"
  exit 1
}
foreach corner $corners {
  foreach file [library_files $corner] {
    if {![file isfile $file]} {
      lappend problems "$file not found"
    }
  }
  if {[dict exists $spef $corner] && ![file isfile [dict get $spef $corner]]} {
    lappend problems "[dict get $spef $corner] not found"
  }
}
dict for {mode file} $sdc {
  if {$mode ni $modes || ![file isfile $file]} {
    lappend problems "no constraints '$file' for mode $mode"
  }
}
if {[auto_execok openroad] eq ""} {
  lappend problems "openroad not found"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL clock_tree: $problem"
  }
  exit 1
}

# the sessions' files go beside the database, so that builds can be checked side by side
set build [file join [file dirname $database] checks clock_tree]
file mkdir $build
set pin_cpus {}
if {[info exists ::env(CPUS)] && $::env(CPUS) ne ""} {
  set pin_cpus [list taskset -c $::env(CPUS)]
}

# one openroad session for each corner and mode
set results {}
foreach corner $corners {
  foreach mode $modes {
    set result $build/${corner}_$mode.txt
    set log $build/${corner}_$mode.log
    file delete -force $result
    set ::env(CLOCK_TREE_RESULT) $result
    set ::env(CLOCK_TREE_DB) $database
    set ::env(CLOCK_TREE_CORNER) $corner
    set ::env(CLOCK_TREE_MODE) $mode
    set ::env(CLOCK_TREE_SDC) [dict get $sdc $mode]
    set ::env(CLOCK_TREE_SPEF) [expr {[dict exists $spef $corner] ? [dict get $spef $corner] : ""}]
    set failed [catch {exec {*}$pin_cpus timeout 1800 openroad -no_splash -threads $threads -exit [info script] >& $log}]
    set values {}
    if {!$failed && [file isfile $result]} {
      set stream [open $result]
      foreach line [split [read $stream] \n] {
        if {[llength $line] == 2} {
          dict set values {*}$line
        }
      }
      close $stream
    }
    dict set results $corner $mode $values
    if {$failed || ![dict exists $values worst_slew]} {
      lappend problems "$corner $mode: the openroad session failed, see $log"
    }
  }
}
unset ::env(CLOCK_TREE_RESULT)

# report
puts "database $database"
puts [format "%-6s %-6s %-10s %7s %10s %9s %9s %13s %13s %11s %11s  %s" corner mode parasitics sinks insertion skew \
  "reg skew" "registers" "memories" "clock slew" "slew limit" result]
foreach corner $corners {
  foreach mode $modes {
    set values [dict get $results $corner $mode]
    if {![dict exists $values worst_slew]} {
      puts [format "%-6s %-6s %s" $corner $mode "no result"]
      continue
    }
    set label "$corner $mode"
    set before [llength $problems]
    if {![dict exists $values insertion] || [dict get $values registers] == 0} {
      lappend problems "$label: no register clock pin reached from clk_core"
      set insertion -
      set skew -
      dict set values register_skew -
      dict set values register_arrivals -
      dict set values macro_arrivals -
    } else {
      set insertion [dict get $values insertion]
      set skew [dict get $values skew]
      if {$insertion > $insertion_limit} {
        lappend problems "$label: insertion $insertion ps at [dict get $values insertion_pin] exceeds $insertion_limit ps"
      }
      if {$skew > $skew_limit} {
        lappend problems "$label: skew $skew ps between [dict get $values earliest_pin] and [dict get $values latest_pin] exceeds $skew_limit ps"
      }
    }
    if {[dict get $values unclocked]} {
      lappend problems "$label: [dict get $values unclocked] sinks get no clock arrival, for example [dict get $values first_unclocked]"
    }
    if {[dict get $values strays]} {
      lappend problems "$label: the clock reaches [dict get $values strays] pins that are neither clock tree cells nor register clock pins, for example [dict get $values first_stray]"
    }
    if {[dict get $values over_limit]} {
      lappend problems "$label: [dict get $values over_limit] clock tree pins exceed the slew limit of [dict get $values slew_limit] ps, worst [dict get $values worst_slew] ps at [dict get $values worst_slew_pin]"
    }
    puts [format "%-6s %-6s %-10s %7d %10s %9s %9s %13s %13s %11s %11s  %s" $corner $mode [dict get $values parasitics] \
      [dict get $values sinks] $insertion $skew [dict get $values register_skew] [dict get $values register_arrivals] \
      [dict get $values macro_arrivals] [dict get $values worst_slew] [dict get $values slew_limit] \
      [expr {[llength $problems] > $before ? "fail" : "pass"}]]
  }
}
puts "times in ps without derates, limits $insertion_limit insertion and $skew_limit skew at every corner and mode"
puts "skew is taken over every sink of clk_core, the memories' clock pins included; reg skew over the registers alone"
foreach problem $problems {
  puts "  $problem"
}
if {[llength $problems]} {
  puts "FAIL clock_tree"
  exit 1
}
puts "PASS clock_tree"
