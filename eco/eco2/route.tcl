source [file join [file dirname [info script]] common.tcl]

read_db $eco/eco2_edit.odb
set block [ord::get_db_block]
# The guides of the untouched nets reach M7, so the router takes the flow's
# layers. The edit's global route kept the touched nets' guides below M6.
set_routing_layers -signal $::env(ROUTING_SIGNAL_LAYERS) -clock $::env(ROUTING_CLOCK_LAYERS)
read_guides $eco/eco2_edit.guide

# Only the nets that the edit changed lose their wires. The router keeps
# every other wire of Release 2.0.
set source [open $eco/eco2_touched.txt]
set touched [split [string trim [read $source]] \n]
close $source
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 350 "touched net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2: [llength $touched] nets routed again"

detailed_route \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -output_drc $eco/reports/eco2_route_drc.rpt \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $eco/eco2_route_failed.odb
  utl::error FLW 351 "$violations routing violations left, see reports/eco2_route_drc.rpt"
}
set antenna_violations [check_antennas -report_file $eco/reports/eco2_route_antennas.txt]
if {$antenna_violations > 0} {
  utl::error FLW 352 "$antenna_violations antenna violations after the ECO route"
}

write_db $eco/eco2_route.odb
