source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set mode $::env(MODE)
read_db $eco/$stage.odb
read_corner_libraries
set ::clock_tree_built 1
eco1_read_mode $mode

# routed stages are timed on their extraction, the placed one on the
# Release 1.0 extraction with the new nets unwired
set spef [expr {[file exists $eco/$stage.spef] ? "$eco/$stage.spef" : "$build/final.spef"}]
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $spef
}

set report [open $eco/reports/${stage}_timing.txt a]
puts $report "mode $mode"
puts $report "parasitics from [file tail $spef]"
puts $report [format "wns %.1f ps" [worst_slack -max]]
puts $report [format "hold_wns %.1f ps" [worst_slack -min]]
foreach corner [split $::env(TIMING_CORNERS)] {
  puts $report [format "corner %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" $corner \
    [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
    [worst_slack -scene $corner -min] [total_negative_slack -scene $corner -min]]
}

# the new paths: scan_en, and the memory enables through the gates
set gates [get_cells eco1_*_gate_*]
foreach corner [split $::env(TIMING_CORNERS)] {
  set gate_outputs [get_pins -of_objects $gates -filter "direction == output"]
  foreach {label options} [list "scan_en" [list -from [get_ports scan_en]] \
                             "memory gates" [list -through $gate_outputs] \
                             "scan_en at the memories" [list -from [get_ports scan_en] -through $gate_outputs]] {
    foreach delay {max min} {
      tee -variable paths -quiet [list report_checks -path_delay $delay -scenes $corner {*}$options -digits 1 -format end]
      if {$mode eq "func" && [string match "scan_en*" $label]} {
        continue
      }
      puts $report "$label $delay $corner"
      puts $report $paths
    }
  }
}
foreach corner [split $::env(TIMING_CORNERS)] {
  tee -variable paths -quiet [list report_checks -path_delay max -scenes $corner -group_path_count 2 -fields {slew cap} -digits 1]
  tee -variable hold_paths -quiet [list report_checks -path_delay min -scenes $corner -group_path_count 2 -digits 1]
  puts $report $paths
  puts $report $hold_paths
}
close $report
