source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The typical corner is loaded too, since sign-off found hold misses there
# that neither end of the range showed.
set ::env(TIMING_CORNERS) $::env(ECO_CORNERS)
load_corner_stage detail_route
set ::clock_tree_built 1
read_mode_constraints func
set_clocked_parasitics
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_SIGNAL_LAYERS) -clock $::env(ROUTING_CLOCK_LAYERS)
set block [ord::get_db_block]

proc read_extracted {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner [split $::env(TIMING_CORNERS)] {
    read_spef -corner $corner $build/$name.spef
  }
}

proc slack_lines {label} {
  set lines {}
  foreach corner [split $::env(TIMING_CORNERS)] {
    lappend lines [format "%-12s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" $label $corner \
      [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
      [worst_slack -scene $corner -min] [total_negative_slack -scene $corner -min]]
  }
  return $lines
}

# The clock nets take other routes in detailed routing than in the global
# route that the last repair saw, which moves the tree's arrivals by some
# tens of picoseconds. Timing is repaired once more on extracted wires.
read_extracted route_repair_before
unset_case_analysis [get_ports scan_en]
set lines [slack_lines before]

foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Pin swaps, buffer removal and gate cloning would change the nets on
# cells that stay in place, so only sizing and new buffers are used.
set pins_before [net_pins]
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}

# Leaves whose clock pins are slower than the limit at the worst corner
# get a stronger driver of the same flavor, a step a pass.
set stronger {}
foreach flavor $::env(LIB_FLAVORS) {
  foreach {weaker next} {BUFx4f BUFx6f BUFx6f BUFx12f BUFx12f BUFx16f BUFx16f BUFx24} {
    dict set stronger ${weaker}_ASAP7_75t_$flavor ${next}_ASAP7_75t_$flavor
  }
}
set upsized {}
for {set pass 0} {$pass < 2} {incr pass} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[dict exists $stronger [get_property $driver ref_name]]} {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  dict for {name driver} $drivers {
    replace_cell $driver [dict get $stronger [get_property $driver ref_name]]
    dict set upsized $name [get_property $driver ref_name]
  }
}
lappend lines [format "%-28s %d" "clock buffers upsized" [dict size $upsized]]

# A leaf that is still too slow with the strongest buffer is slowed by its
# wire, so it is split in two at the median of its sinks along their wider
# spread, and the second half gets a buffer of its own on the same input.
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[string match BUFx24_ASAP7_75t_* [get_property $driver ref_name]]} {
    dict set leaves [get_full_name $driver] [sta::sta_to_db_inst $driver]
  }
}
set index 0
dict for {name leaf} $leaves {
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set x_values [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set y_values [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $x_values end] - [lindex $x_values 0] >= [lindex $y_values end] - [lindex $y_values 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]

  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$index]
  set net [odb::dbNet_create $block clknet_split_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  set x_sum 0
  set y_sum 0
  foreach sink $moved {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $net
    incr x_sum $x
    incr y_sum $y
  }
  $buffer setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  incr index
}
lappend lines [format "%-28s %d" "clock leaves split" $index]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION) {*}$repair_options

# With ECO_HOLD_FREE the hold repair may use cells that the don't-use list
# bars elsewhere. A delay cell gives about twice the hold delay of a BUFx2
# at FF, so a repair on extracted wires takes fewer cells.
set hold_free [expr {[info exists ::env(ECO_HOLD_FREE)] ? $::env(ECO_HOLD_FREE) : ""}]
if {$hold_free ne ""} {
  unset_dont_use $hold_free
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION) {*}$repair_options
repair_shift_hold $::env(ECO_HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION) {*}$repair_options
if {$hold_free ne ""} {
  set_dont_use $hold_free
}
detailed_placement
set violations [check_placement -verbose -report_file_name $build/reports/route_repair_violations.txt]
if {$violations > 0} {
  utl::error FLW 80 "$violations placement violations, see reports/route_repair_violations.txt"
}

# Every signal wire is removed and routed again along the guides, which
# the incremental global route has updated for the nets that changed. A
# detailed route that kept the other wires reported over a million
# violations in its first pass.
set touched 0
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    incr touched
  }
}
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $build/reports/route_repair_drc.rpt -verbose 1

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build/route_repair_failed.odb
  utl::error FLW 81 "$violations routing violations left, see reports/route_repair_drc.rpt"
}

# The database is written ahead of the extraction, which drops the
# router's patches.
read_mode_constraints func
write_stage route_repair

read_extracted route_repair_after
if {!$::env(CTS_SHIFT_REPAIR)} {
  unset_case_analysis [get_ports scan_en]
}
lappend lines {*}[slack_lines after]
write_summary route_repair [concat [list [format "%-28s %d" "nets changed by the repair" $touched] ""] $lines]
