# Usage: BUILD=build/r3 SDC_FUNC=... SDC_SHIFT=... SHIFT_GATE_CASE=0 LIB_FIRST_CORNER=FF
#   TRIAL_MARGIN=13 [TRIAL_FREE='HB*_ASAP7_75t_L']
#   openroad -no_splash -threads N -exit scripts/hold_repair_trial.tcl
#
# The hold repair of the route repair stage, tried on its input (the
# detailed route and its extraction, route_repair_before.spef) at another
# margin or with more cells free, in a session that writes nothing. It
# prints the cells named hold<N> before and after, by master. The route
# repair's own count of 'hold buffers' is not a count of cells.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
cd [file dirname $flow_dir]

# settings of the flow, unless the caller exports them
set settings [open $flow_dir/settings.mk]
foreach line [split [read $settings] \n] {
  if {[regexp {^([A-Z_]+)\s*\??=\s*(.*)$} $line -> name value] && ![info exists ::env($name)]} {
    set ::env($name) [string map [list {$(FLOW_HOME)} $::env(FLOW_HOME)] [string trim $value]]
  }
}
close $settings
set ::env(TIMING_CORNERS) $::env(ECO_CORNERS)
set ::env(NUM_THREADS) [thread_count]

source $flow_dir/common.tcl
source $flow_dir/corners.tcl

proc fail {message} {
  puts "FAIL hold_repair_trial: $message"
  exit 1
}
if {![info exists ::env(TRIAL_MARGIN)] || ![string is double -strict $::env(TRIAL_MARGIN)]} {
  fail "TRIAL_MARGIN is not a number"
}
foreach file [list $build/detail_route.odb $build/route_repair_before.spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

load_corner_stage detail_route
set ::clock_tree_built 1
if {[read_mode_constraints func] > 0} {
  fail "constraints matched nothing"
}
set_clocked_parasitics
set_dont_use $::env(DONT_USE)
if {[info exists ::env(TRIAL_FREE)] && $::env(TRIAL_FREE) ne ""} {
  unset_dont_use $::env(TRIAL_FREE)
}
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $build/route_repair_before.spef
}
unset_case_analysis [get_ports scan_en]

proc hold_cells {} {
  set masters {}
  foreach cell [get_cells -quiet hold*] {
    if {[regexp {^hold\d+$} [get_full_name $cell]]} {
      dict incr masters [get_property $cell ref_name]
    }
  }
  return $masters
}
proc total {masters} {
  return [tcl::mathop::+ 0 {*}[dict values $masters]]
}

set before [hold_cells]
puts [format "before: FF hold %.2f ps, SS setup %.2f ps, %d hold cells" \
  [worst_slack -scene FF -min] [worst_slack -scene SS -max] [total $before]]
repair_timing -hold -hold_margin $::env(TRIAL_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set after [hold_cells]
puts [format "after margin %s: FF hold %.2f ps, SS setup %.2f ps, %d hold cells (%d added), by master: %s" \
  $::env(TRIAL_MARGIN) [worst_slack -scene FF -min] [worst_slack -scene SS -max] [total $after] \
  [expr {[total $after] - [total $before]}] $after]
