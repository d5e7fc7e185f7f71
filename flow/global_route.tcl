source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage cts
set ::clock_tree_built 1
read_mode_constraints func
set_clocked_parasitics
set_dont_use $::env(DONT_USE)

set_routing_layers -signal $::env(ROUTING_SIGNAL_LAYERS) -clock $::env(ROUTING_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops on any overflow that is left.
global_route \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $build/reports/global_route_congestion.rpt \
  -verbose
estimate_parasitics -global_routing

# repair against the routed wires, shift paths included
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)
# With GRT_HOLD_REPAIR = 0 hold is left to the route repair, which times it
# on the extraction of the detailed route.
if {![info exists ::env(GRT_HOLD_REPAIR)] || $::env(GRT_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)
  repair_shift_hold $::env(GRT_HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_incremental_congestion.rpt
read_mode_constraints func

set violations [check_placement -verbose -report_file_name $build/reports/global_route_violations.txt]
if {$violations > 0} {
  utl::error FLW 50 "$violations placement violations, see reports/global_route_violations.txt"
}

# The kit's technology LEF has no antenna rules and no diode cell, so this
# is a check and nothing is repaired.
set antenna_violations [check_antennas -report_file $build/reports/global_route_antennas.txt]
if {$antenna_violations > 0} {
  utl::error FLW 51 "$antenna_violations antenna violations after global routing"
}

estimate_parasitics -global_routing -spef_file $build/global_route.spef
global_connect
write_guides $build/global_route.guide
write_summary global_route [list [format "%-28s %d" "antenna violations" $antenna_violations]]
write_stage global_route
