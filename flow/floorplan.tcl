source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST)
link_design npd
read_mode_constraints func
set block [ord::get_db_block]

# counted area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Macro origins sit on a 2.16 um grid from the core origin: eight rows and
# 45 M4 tracks, so that every macro pin lands on an M4 track.
set macro_grid [expr {8 * $row_height}]

proc snap {value step {mode round}} {
  return [expr {[tcl::mathfunc::$mode [expr {$value / $step}]] * $step}]
}

# The outline was fixed at RTL freeze from the starting utilization and
# the aspect ratio, and no longer follows the synthesized area.
set core_height [snap $::env(FP_CORE_HEIGHT) [expr {2 * $row_height}]]
set core_width [snap $::env(FP_CORE_WIDTH) $site_width]
set margin $::env(FP_CORE_MARGIN)
set core_x $margin
set core_y $margin
initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_SIGNAL_LAYERS) -clock $::env(ROUTING_CLOCK_LAYERS)

# macros
set weight_macros [find_macros fakeram7_64x256]
set activation_macros [find_macros fakeram7_256x32]
if {[llength $weight_macros] != 4 || [llength $activation_macros] != 4} {
  utl::error FLW 1 "expected four fakeram7_64x256 and four fakeram7_256x32, found [llength $weight_macros] and [llength $activation_macros]"
}
set weight_master [[lindex $weight_macros 0] getMaster]
set weight_width [microns [$weight_master getWidth]]
set weight_height [microns [$weight_master getHeight]]
set activation_master [[lindex $activation_macros 0] getMaster]
set activation_width [microns [$activation_master getWidth]]
set activation_height [microns [$activation_master getHeight]]
set halo $::env(FP_MACRO_HALO)
set gap $::env(FP_MACRO_GAP)

# band widths from the free width, west band : array : east band
lassign $::env(FP_BAND_SHARES) west_share array_share east_share
set free_width [expr {$core_width - 2 * $weight_width}]
set share_total [expr {double($west_share + $array_share + $east_share)}]
set west_band [expr {$free_width * $west_share / $share_total}]
set array_width [expr {$free_width * $array_share / $share_total}]
set east_band [expr {$free_width * $east_share / $share_total}]

# Rows in a band narrower than 14 um would get no taps, so the array gives
# way to keep both bands wide enough.
set narrowest [expr {$::env(FP_SHORT_ROW) + $halo}]
set east_band [expr {max($east_band, $narrowest)}]
set array_width [expr {$free_width - $west_band - $east_band}]
set west_column_x [snap $west_band $site_width]
set east_column_x [snap [expr {$west_band + $weight_width + $array_width}] $site_width floor]

proc place_macro_at {inst x y orient} {
  global core_x core_y
  $inst setOrient $orient
  $inst setLocation [dbu [expr {$core_x + $x}]] [dbu [expr {$core_y + $y}]]
  $inst setPlacementStatus FIRM
}

# Weight columns are stacked and centered. Macro k feeds array rows 2k and
# 2k+1, so macros 0 and 1 stand west of rows 0 to 3 and macros 2 and 3 east
# of rows 4 to 7, the lower index to the north.
set column_height [expr {2 * $weight_height + $gap}]
set lower_y [snap [expr {($core_height - $column_height) / 2}] $macro_grid]
set upper_y [snap [expr {$lower_y + $weight_height + $gap}] $macro_grid ceil]
lassign $weight_macros weight0 weight1 weight2 weight3
place_macro_at $weight0 $west_column_x $upper_y MY
place_macro_at $weight1 $west_column_x $lower_y MY
place_macro_at $weight2 $east_column_x $upper_y R0
place_macro_at $weight3 $east_column_x $lower_y R0

# The activation macros fill the north of the west band in two columns whose
# pins face a shared channel. The outer column is flush with the west core
# edge, and the inner one backs onto the west weight column, so that no short
# rows are left beside either.
set activation_upper_y [snap [expr {$core_height - $activation_height}] $macro_grid floor]
set activation_lower_y [snap [expr {$activation_upper_y - $gap - $activation_height}] $macro_grid floor]
set inner_column_x [snap [expr {$west_column_x - $gap - $activation_width}] $site_width floor]
lassign $activation_macros activation0 activation1 activation2 activation3
place_macro_at $activation0 0 $activation_upper_y MY
place_macro_at $activation1 0 $activation_lower_y MY
place_macro_at $activation2 $inner_column_x $activation_upper_y R0
place_macro_at $activation3 $inner_column_x $activation_lower_y R0

# hold buffer room along the pin edges
set strip $::env(FP_HOLD_STRIP)
foreach inst [concat $weight_macros $activation_macros] {
  set box [$inst getBBox]
  set x1 [microns [$box xMin]]
  set x2 [microns [$box xMax]]
  set y1 [microns [$box yMin]]
  set y2 [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set region [list [expr {$x2 + $halo}] $y1 [expr {$x2 + $halo + $strip}] $y2]
  } else {
    set region [list [expr {$x1 - $halo - $strip}] $y1 [expr {$x1 - $halo}] $y2]
  }
  create_blockage -region $region -max_density $::env(FP_HOLD_STRIP_DENSITY)
}

# Rows and taps. The macro grid leaves a few rows between stacked macros,
# so the vertical halo grows to half the widest such gap and cuts them away.
set stacking_gap 0
foreach {upper lower} [list $weight0 $weight1 $activation0 $activation1] {
  set stacking_gap [expr {max($stacking_gap, [microns [[$upper getBBox] yMin]] - [microns [[$lower getBBox] yMax]])}]
}
tapcell \
  -tapcell_master $::env(FP_TAP_CELL) \
  -endcap_master $::env(FP_TAP_CELL) \
  -distance $::env(FP_TAP_DISTANCE) \
  -halo_width_x $halo \
  -halo_width_y [expr {max($halo, $stacking_gap / 2)}]

# Every row must reach a tap within the kit's distance, the short rows in
# the activation channel included.
set tap_limit [dbu $::env(FP_TAP_LIMIT)]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FP_TAP_CELL)} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centers {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        lappend centers $x
      }
    }
  }
  set reach [list [$box xMin] {*}[lsort -integer $centers] [$box xMax]]
  if {[llength $centers] == 0} {
    utl::error FLW 2 "row [$row getName] has no tap"
  }
  for {set i 1} {$i < [llength $reach]} {incr i} {
    set span [expr {[lindex $reach $i] - [lindex $reach [expr {$i - 1}]]}]
    if {($i == 1 || $i == [llength $reach] - 1) && $span > $tap_limit || $span > 2 * $tap_limit} {
      utl::error FLW 3 "row [$row getName] has a cell site beyond $::env(FP_TAP_LIMIT) um of a tap"
    }
  }
}

# pins
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set die_box [$block getDieArea]
set die_width [microns [$die_box xMax]]
set layer_h $::env(FP_PIN_LAYER_H)
set layer_v $::env(FP_PIN_LAYER_V)

# Ports are spread evenly along their stretch of edge, in the order given.
proc spread_pins {names edge from to} {
  global layer_h layer_v die_width
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position]; set layer $layer_h; set size {0.2 0.024} }
      east { set location [list $die_width $position]; set layer $layer_h; set size {0.2 0.024} }
      south { set location [list $position 0]; set layer $layer_v; set size {0.024 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# The clock comes in from the spine at the southwest corner. The ingress
# ports follow it, south of the activation macros.
set west_top [expr {$core_y + $activation_lower_y - $halo}]
spread_pins clk_core west $core_y [expr {$core_y + 1}]
spread_pins [concat rst_core_n in_valid in_ready [port_names in_data*]] west [expr {$core_y + 2}] $west_top
spread_pins [concat res_valid res_ready [port_names res_data*]] east [expr {$core_y + $core_height / 2}] [expr {$core_y + $core_height}]
spread_pins [concat cor_valid cor_ready [port_names cor_data*]] east $core_y [expr {$core_y + $core_height / 2}]
set scan_ports {scan_en}
foreach bit [port_names scan_in*] {
  lappend scan_ports $bit [string map {scan_in scan_out} $bit]
}
spread_pins $scan_ports south [expr {$core_x + 4}] [expr {$die_width / 2}]

foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 4 "port [$bterm getName] was given no edge"
  }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Spread the upper via arrays: pdngen's default cut pitch breaks the V6, V7
# and V8 spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the macros' M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_MASTERS) \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# report
set lines [list \
  [format "%-28s %.1f um2" "synthesized cell area" $cell_area] \
  [format "%-28s %.1f %%" "starting utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  [format "%-28s %.2f um" "west band" $west_column_x] \
  [format "%-28s %.2f um" "array" [expr {$east_column_x - $west_column_x - $weight_width}]] \
  [format "%-28s %.2f um" "east band" [expr {$core_width - $east_column_x - $weight_width}]] \
  "" \
  [format "%-40s %-16s %-6s %9s %9s" instance master orient x y]]
foreach inst [concat $weight_macros $activation_macros] {
  set box [$inst getBBox]
  lappend lines [format "%-40s %-16s %-6s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
write_summary floorplan $lines

write_stage floorplan
