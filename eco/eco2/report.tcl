source [file join [file dirname [file normalize [info script]]] timing.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [dict get [list func $::env(ECO2_SDC_FUNC) shift $::env(ECO2_SDC_SHIFT)] $mode]
eco2_timing_session $::env(ECO2_ODB) $corner $mode $sdc $::env(ECO2_SPEF)

set lines [eco2_timing_summary]

# the cone that the decision enable joins, and the write strobe's sources
set stage_pins [get_pins -quiet {u_decision.stage_flip*/D u_decision.stage_fault*/D u_decision.stage_toggle*/D}]
set center_register [get_cells -quiet center_valid*]
set config_registers [get_cells -quiet {reg_we* reg_addr*}]
if {[llength $stage_pins] != 42 || [llength $center_register] != 1 || [llength $config_registers] != 6} {
  utl::error FLW 356 "expected 42 decision stage inputs, the center valid register and 6 write registers,\
    found [llength $stage_pins], [llength $center_register] and [llength $config_registers]"
}
lappend lines {*}[eco2_timing_slack decision_stage -to $stage_pins]
lappend lines {*}[eco2_timing_slack center_valid_to_stage -from $center_register -to $stage_pins]
lappend lines {*}[eco2_timing_slack register_write -from $config_registers]

# the new paths of Release 2.1, net by net
set new_nets {}
foreach net [get_nets -quiet eco2_*] {
  lappend new_nets [get_full_name $net]
}
foreach net [lsort $new_nets] {
  lappend lines {*}[eco2_timing_slack $net -through [get_nets $net]]
}

set report [open $::env(ECO2_TIMING_REPORT) w]
puts $report [join $lines \n]
puts $report ""
foreach side {max min} {
  tee -variable paths -quiet [list report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1]
  puts $report $paths
}
tee -variable paths -quiet [list report_checks -path_delay max -to $stage_pins -group_path_count 3 -fields {slew cap fanout} -digits 1]
puts $report $paths
close $report
puts [join $lines \n]
