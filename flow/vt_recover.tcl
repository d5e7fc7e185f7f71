source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::env(TIMING_CORNERS) $::env(ECO_CORNERS)
load_corner_stage route_repair
set ::clock_tree_built 1
read_mode_constraints func
set block [ord::get_db_block]

# The three flavors of a cell share its footprint and pins, so a swap
# needs no placement or routing, and the wires that route_repair extracted
# still hold. Extracting in this session would drop the router's patches
# from the database that it writes.
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $build/route_repair_after.spef
}
set setup_corner $::env(LIB_CORNER)

proc flavor_of {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor
  return $flavor
}

proc cell_counts {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    dict incr counts [flavor_of [$master getName]]
  }
  return $counts
}

proc share_line {label} {
  set counts [cell_counts]
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  set shares {}
  foreach flavor {SL L R} {
    lappend shares [expr {100.0 * [dict get $counts $flavor] / $total}]
  }
  return [format "%-10s cells %d  SLVT %.1f%%  LVT %.1f%%  RVT %.1f%%  setup wns %.1f ps  hold wns %.1f ps" \
    $label $total {*}$shares [worst_slack -scene $::setup_corner -max] [worst_of_corners -min]]
}

proc worst_of_corners {min_max} {
  set worst Inf
  foreach corner [split $::env(TIMING_CORNERS)] {
    set worst [expr {min($worst, [worst_slack -scene $corner $min_max])}]
  }
  return $worst
}

proc leakage {} {
  tee -variable report -quiet {report_power -scene TT -digits 6}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $report -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $report -> macros]} {
    utl::error FLW 91 "no leakage in the power report"
  }
  return [format "leakage at TT %.1f uW in standard cells, %.1f uW in macros" \
    [expr {($total - $macros) * 1e6}] [expr {$macros * 1e6}]]
}

proc violation_count {} {
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {VIOLATED} $report]
}

# clock network, from the port through buffers and gates to the sinks
set clock_cells {}
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# Clock cells keep the flavor that the tree was balanced with, and the
# flops keep theirs, so that the clock pins' loads and the hold windows
# that the repair met stay as they are. Tie cells drive no timed path.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_cells [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP|SDF|DFF|ICG|TIE)} $master]} {
    continue
  }
  if {![string match *_ASAP7_75t_L $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  dict set candidates [$inst getName] $outputs
}
set outputs_of $candidates
set recovered {}

proc cell_slack {outputs} {
  set slack Inf
  foreach pin $outputs {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc set_flavor {name flavor} {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavor" twin
  replace_cell $inst $twin
}

set lines [list [share_line before] [leakage]]
set hold_before [worst_of_corners -min]
set violations_before [violation_count]
set margin $::env(VT_SETUP_MARGIN)

# Cells move to RVT in steps of falling slack. After each step, the cells
# of that step that lie on a path below the margin go back to LVT, until
# no such path holds one. Paths that were below the margin before stay as
# they were. A cell that went back stays in LVT.
foreach threshold $::env(VT_THRESHOLDS) {
  set step {}
  dict for {name outputs} $candidates {
    if {[cell_slack $outputs] > $threshold} {
      dict set step $name 1
    }
  }
  foreach name [dict keys $step] {
    set_flavor $name R
  }
  foreach name [dict keys $step] {
    dict unset candidates $name
  }

  set reverted 0
  while {1} {
    set back {}
    foreach path [find_timing_paths -path_delay max -scenes $setup_corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[dict exists $step $name]} {
          dict set back $name 1
        }
      }
    }
    if {[dict size $back] == 0} {
      break
    }
    dict for {name unused} $back {
      set_flavor $name L
      dict unset step $name
      incr reverted
    }
  }
  set recovered [dict merge $recovered $step]
  lappend lines [format "step over %4d ps: %6d cells to RVT, %5d back to LVT" $threshold [expr {[dict size $step] + $reverted}] $reverted]
}

# A driver in RVT whose loads see a slew near the library's limit, or
# that breaks a slew or load limit, goes back to LVT. The margin covers the
# difference between this extraction and sign-off's.
proc driver_of {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

set back {}
dict for {name unused} $recovered {
  foreach pin [dict get $outputs_of $name] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load slew_max] > $::env(VT_MAX_SLEW)} {
        dict set back $name 1
      }
    }
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
  set found 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      set driver [driver_of [get_pins $pin_name]]
      if {[string match *_75t_R [get_property $driver ref_name]] && ![dict exists $back [get_full_name $driver]]} {
        dict set back [get_full_name $driver] 1
        incr found
      }
    }
  }
  foreach name [dict keys $back] {
    if {[dict exists $recovered $name]} {
      set_flavor $name L
      dict unset recovered $name
    }
  }
  if {$found == 0} {
    break
  }
}
set violations_after [violation_count]
lappend lines [format "%-28s %d" "back to LVT for slew or load" [dict size $back]]
lappend lines [format "slew and load violations %d before, %d after" $violations_before $violations_after]
if {$violations_after > $violations_before} {
  utl::error FLW 92 "the swaps left $violations_after slew or load violations"
}

# The swaps leave stale entries in the incremental slack record (-423.3 ps
# in the Release 2.0 summary, where no path failed), so the summary is timed
# afresh where VT_RETIME_SUMMARY is set. Releases 1.0 and 2.0 keep their
# summaries as recorded.
if {[info exists ::env(VT_RETIME_SUMMARY)] && $::env(VT_RETIME_SUMMARY)} {
  sta::delays_invalid
}
lappend lines [share_line after] [leakage]
set hold_after [worst_of_corners -min]
if {$hold_after < min($hold_before, 0)} {
  utl::error FLW 90 "hold wns fell from $hold_before to $hold_after ps"
}
write_stage vt_recover
write_summary vt_recover $lines

# Where VT_SETUP_ECO is set, paths that the recovery session saw above the
# margin but that fall under it with the parasitics read ahead of the
# constraints (as sign-off reads them) get faster flavors, in sessions of one
# corner each (flow/setup_eco.tcl), which rewrite the stage's database.
if {[info exists ::env(VT_SETUP_ECO)] && $::env(VT_SETUP_ECO)} {
  set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 1}]
  foreach phase {hold setup verify} {
    set ::env(SETUP_ECO_PHASE) $phase
    set log $build/logs/setup_eco_$phase.log
    if {[catch {exec openroad -no_splash -threads $threads -exit [file join [file dirname [info script]] setup_eco.tcl] >& $log}]} {
      utl::error FLW 122 "setup ECO session $phase failed, see $log"
    }
  }
  set summary [open $build/reports/vt_recover.txt a]
  foreach name {setup verify} {
    set stream [open $build/setup_eco/$name.txt]
    puts -nonewline $summary [read $stream]
    close $stream
  }
  close $summary
}
