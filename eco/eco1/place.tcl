source [file join [file dirname [info script]] common.tcl]

read_db $build/final.odb
read_corner_libraries
set ::clock_tree_built 1
eco1_read_mode shift
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# The global route follows the edit, so that only the nets that it changes
# get new guides.
set_routing_layers -signal $::env(ROUTING_SIGNAL_LAYERS) -clock $::env(ROUTING_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $build/final.spef
}

# placement status of every Release 1.0 cell, restored after each legalisation
set frozen_status {}
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}

proc lock_frozen {} {
  foreach name [dict keys $::frozen_status] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_frozen {} {
  dict for {name status} $::frozen_status {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# netlist edit
# Each inverter reads the scan_en buffer whose output lies nearest to its
# macro's ce_in pin, so that the new branch is short.
set scan_en_nets [eco1_scan_en_nets]
proc nearest_scan_en {macro} {
  lassign [eco1_pin_center [$macro findITerm ce_in]] x y
  set best ""
  foreach net $::scan_en_nets {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      continue
    }
    lassign [eco1_pin_center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set added [eco1_insert_gates nearest_scan_en]

# windows along the pin edges
# Each macro's ce_in and we_in sit on one edge. The gates and the inverter go
# beside them, in a window cleared of fill in the hold strip.
set halo [dbu $::env(FP_MACRO_HALO)]
set margin [dbu 2.16]
set depth [dbu 3.24]
set windows {}
set index 0
foreach macro [eco1_macros] {
  set box [$macro getBBox]
  lassign [eco1_pin_center [$macro findITerm ce_in]] ce_x ce_y
  lassign [eco1_pin_center [$macro findITerm we_in]] we_x we_y
  set west [expr {$ce_x < ([$box xMin] + [$box xMax]) / 2}]
  if {$west} {
    set window [list [expr {[$box xMin] - $halo - $depth}] [expr {min($ce_y, $we_y) - $margin}] [$box xMin] [expr {max($ce_y, $we_y) + $margin}]]
    set x [expr {[$box xMin] - $halo - $depth / 2}]
  } else {
    set window [list [$box xMax] [expr {min($ce_y, $we_y) - $margin}] [expr {[$box xMax] + $halo + $depth}] [expr {max($ce_y, $we_y) + $margin}]]
    set x [expr {[$box xMax] + $halo + $depth / 2}]
  }
  lappend windows $window
  foreach {name y} [list eco1_ce_in_gate_$index $ce_y eco1_we_in_gate_$index $we_y eco1_scan_n_$index [expr {($ce_y + $we_y) / 2}]] {
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr index
}
set cleared [eco1_clear_fill $windows]
puts "eco1: [llength $added] cells added, [llength $cleared] fill cells cleared along the pin edges"

lock_frozen
detailed_placement
unlock_frozen
foreach inst $added {
  puts [format "eco1: %-22s %-20s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}

write_db $eco/eco1_gates.odb

# scan_en hold
# The timer keeps the extracted wires of Release 1.0. The new nets are a few
# microns long and are timed by their pins alone until they are routed.
proc scan_en_hold {} {
  set worst {}
  foreach corner [split $::env(TIMING_CORNERS)] {
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO1_HOLD_TARGET)] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
        dict set worst $end [list $slack $corner]
      }
    }
  }
  return $worst
}

# A delay buffer goes in front of the failing loads of each net, a stage a
# round. A memory gate's own net stays as it is, so the gate remains the
# last cell before the pin, and its branch is delayed ahead of the inverter.
set delay_master $::env(ECO1_DELAY_CELL)
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set delays 0
for {set round 0} {$round < $::env(ECO1_HOLD_ROUNDS)} {incr round} {
  set failing [scan_en_hold]
  puts "eco1: round $round, [dict size $failing] scan_en endpoints under the hold target"
  if {[dict size $failing] == 0} {
    break
  }
  set groups {}
  dict for {end item} $failing {
    puts [format "eco1:   %-60s %7.1f ps at %s" $end {*}$item]
    set pin [get_pins $end]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      set index [string index [[[$inst findITerm ce_in] getNet] getName] end]
      set load [[$block findInst eco1_scan_n_$index] findITerm A]
    } else {
      set load [$inst findITerm [lindex [split $end /] end]]
    }
    dict lappend groups [[$load getNet] getName] $load
  }
  set windows {}
  set placed {}
  dict for {name loads} $groups {
    set x 0
    set y 0
    set pins {}
    foreach load [lsort -unique $loads] {
      lassign [eco1_pin_center $load] load_x load_y
      incr x $load_x
      incr y $load_y
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    lappend windows [list [expr {$x - [dbu 2.0]}] [expr {$y - 2 * $site_height}] [expr {$x + [dbu 2.0]}] [expr {$y + 2 * $site_height}]]
    set buffer eco1_scan_delay_$delays
    insert_buffer -buffer_cell $delay_master -net [get_nets $name] -load_pins $pins \
      -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_net
    incr delays
  }
  lappend cleared {*}[eco1_clear_fill $windows]
  lock_frozen
  detailed_placement
  unlock_frozen
}
set failing [scan_en_hold]
if {[dict size $failing] > 0} {
  utl::error FLW 201 "[dict size $failing] scan_en endpoints still under the hold target after $round rounds"
}
puts "eco1: $delays delay buffers on the scan_en branches, [llength $cleared] fill cells cleared in all"

# Nets whose pins changed lose their wires in the route stage: those of the
# new cells, which include the nets that they split.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_status [$inst getName]]} {
    lappend new_cells $inst
  }
}
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set stream [open $eco/eco1_touched.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set counts {}
foreach inst $new_cells {
  dict incr counts [[$inst getMaster] getName]
}
set stream [open $eco/reports/eco1_place.txt w]
puts $stream [format "%-28s %d" "cells added" [llength $new_cells]]
dict for {master count} $counts {
  puts $stream [format "  %-26s %d" $master $count]
}
puts $stream [format "%-28s %d" "fill cells cleared" [llength $cleared]]
puts $stream [format "%-28s %d" "nets touched" [dict size $touched]]
close $stream

global_route -end_incremental -congestion_report_file $eco/reports/eco1_place_congestion.rpt
write_guides $eco/eco1_place.guide
write_db $eco/eco1_place.odb
