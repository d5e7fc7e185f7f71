set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(NUM_THREADS)

# liberty noise from the kit: output pins with timing groups
suppress_message STA 1212

proc read_physical_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $::env(LIB_FLAVORS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
  }
}

proc read_timing_libraries {} {
  global platform
  set corner $::env(LIB_CORNER)
  foreach flavor $::env(LIB_FLAVORS) {
    set vt [dict get {L LVT R RVT SL SLVT} $flavor]
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # the macros have a typical view only, derated in the SDC
  foreach macro $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc load_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_timing_libraries
}

# Constraints that name nothing only warn in OpenSTA. Keep the text so that
# the caller can treat those warnings as errors.
proc read_mode_constraints {mode} {
  set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
  tee -variable ::sdc_messages [list read_sdc $sdc]
  set ::unmatched_constraints {}
  foreach line [split $::sdc_messages \n] {
    if {[regexp {^\[WARNING STA-\d+\].*(not found|no valid objects|matched)} $line]} {
      lappend ::unmatched_constraints $line
    }
  }
  if {$mode eq "shift" && (![info exists ::env(SHIFT_GATE_CASE)] || $::env(SHIFT_GATE_CASE))} {
    release_clock_gates
  }
  return [llength $::unmatched_constraints]
}

# Where the shift constraints hold scan_en at 1, every clock gate is open
# through its test enable, and OpenSTA then passes no clock edge through the
# gate, so the registers behind it go untimed. The flow's own sessions hold
# the gates' SE pins at 0 instead, which lets the clock through with the
# same arcs. Sign-off reads the SDC as written and times those registers
# itself. Constraints that time scan_en as an input need no such case
# (SHIFT_GATE_CASE = 0).
proc release_clock_gates {} {
  suppress_message STA 1521
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
}

proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

proc find_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_sdc -no_timestamp $build/$stage.sdc
}

proc write_summary {stage {lines {}}} {
  global build
  set block [ord::get_db_block]
  set counts [dict create cells 0 flops 0 taps 0 macros 0]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getName] eq $::env(FP_TAP_CELL)} {
      set kind taps
    } else {
      set kind cells
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        dict incr counts flops
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

  set report [open $build/reports/$stage.txt w]
  puts $report [format "%-28s %d" "standard cells" [dict get $counts cells]]
  puts $report [format "%-28s %d" "flops" [dict get $counts flops]]
  puts $report [format "%-28s %d" "taps" [dict get $counts taps]]
  puts $report [format "%-28s %d" "macros" [dict get $counts macros]]
  puts $report [format "%-28s %.1f um2" "standard cell area" [dict get $areas cells]]
  puts $report [format "%-28s %.1f um2" "macro area" [dict get $areas macros]]
  puts $report [format "%-28s %.3f x %.3f um" "core" [microns [$core dx]] [microns [$core dy]]]
  puts $report [format "%-28s %.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]
  foreach line $lines {
    puts $report $line
  }
  close $report
}
