source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set stage $::env(STAGE)
set mode $::env(MODE)
read_db [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/$stage.odb"}]
read_corner_libraries

# Routed stages bring their own parasitics, one file or one for each
# corner. The tree stage is estimated from placement.
proc read_stage_parasitics {} {
  global build stage
  set parasitics "parasitics estimated from placement"
  foreach corner [split $::env(TIMING_CORNERS)] {
    foreach spef [list $build/${stage}_$corner.spef $build/$stage.spef] {
      if {[file exists $spef]} {
        read_spef -corner $corner $spef
        set parasitics "parasitics from [file tail $spef]"
        break
      }
    }
  }
  if {[string match "*placement" $parasitics]} {
    estimate_parasitics -placement
  }
  return $parasitics
}

# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks as it is read. With REPORT_CORNER_SESSIONS set the
# wires are read first and again after the SDC, whose loads reach the
# timing only then, and the Makefile runs one corner a session, as sign-off
# does. Releases 1.0 and 2.0 keep the order that their records were made
# with.
set corner_sessions [expr {[info exists ::env(REPORT_CORNER_SESSIONS)] && $::env(REPORT_CORNER_SESSIONS)}]
if {$corner_sessions} {
  read_stage_parasitics
}
set ::clock_tree_built 1
read_mode_constraints $mode
set_clocked_parasitics
set parasitics [read_stage_parasitics]

set report [open $build/reports/${stage}_timing.txt a]
puts $report "mode $mode"
puts $report [format "wns %.1f ps" [worst_slack -max]]
puts $report [format "tns %.1f ps" [total_negative_slack -max]]
puts $report [format "hold_wns %.1f ps" [worst_slack -min]]
puts $report $parasitics
foreach corner [split $::env(TIMING_CORNERS)] {
  puts $report [format "corner %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" $corner \
    [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
    [worst_slack -scene $corner -min] [total_negative_slack -scene $corner -min]]
}
puts $report "[llength $::unmatched_constraints] constraints matched nothing"
puts $report ""
foreach corner [split $::env(TIMING_CORNERS)] {
  tee -variable paths -quiet [list report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1]
  tee -variable hold_paths -quiet [list report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1]
  puts $report $paths
  puts $report $hold_paths
}
tee -variable limits -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
puts $report $limits

# Insertion and skew are the tree's own delays, so the derates are taken
# off for them.
unset_timing_derate
foreach corner [split $::env(TIMING_CORNERS)] {
  tee -variable latency -quiet [list report_clock_latency -scenes $corner]
  tee -variable skew -quiet [list report_clock_skew -scenes $corner]
  puts $report "clock tree at $corner"
  puts $report $latency
  puts $report $skew
}
close $report
