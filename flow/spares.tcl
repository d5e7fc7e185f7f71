# Called in a session that holds a globally placed database and its
# Liberty. Returns the lines of the summary.

proc spare_kind {master} {
  return [string tolower [lindex [regexp -inline {^[A-Z]+} [$master getName]] 0]]
}

proc spare_masters {setting} {
  set masters {}
  foreach {name count} $::env($setting) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 110 "$setting names $name, which no LEF read defines"
    }
    lappend masters $master $count
  }
  return $masters
}

proc spare_signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# The kit's tie cells carry no max_capacitance and their libraries give no
# default, so the smallest limit that the tie cell's own library puts on
# any pin stands in for it.
proc spare_tie_limit {master pin} {
  set library [get_property [lindex [get_lib_cells */[$master getName]] 0] library]
  set file [get_property $library filename]
  set text [exec gzip -dcf $file]
  set scale 1.0
  if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> value unit]} {
    set scale [expr {$value * [dict get {ff 1.0 pf 1000.0} [string tolower $unit]]}]
  }
  set start [string first "cell ([$master getName])" $text]
  set body ""
  if {$start >= 0} {
    set end [string length $text]
    if {[regexp -indices -start [expr {$start + 1}] {\n\s*cell\s*\(} $text next]} {
      set end [lindex $next 0]
    }
    set body [string range $text $start $end]
  }
  if {[regexp "pin\\s*\\(\\s*$pin\\s*\\)\[^\}\]*max_capacitance\\s*:\\s*(\[0-9.eE+-\]+)" $body -> limit]} {
    return [list [expr {$limit * $scale}] "$pin of [$master getName]"]
  }
  if {[regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
    return [list [expr {$limit * $scale}] "default of [file tail $file]"]
  }
  set limits [lmap {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {set value}]
  if {[llength $limits] == 0} {
    utl::error FLW 111 "no max_capacitance in [file tail $file] to bound the spare tie nets"
  }
  return [list [expr {[tcl::mathfunc::min {*}$limits] * $scale}] "smallest pin limit of [file tail $file]"]
}

# Interval lists are sorted {low high} pairs in database units.
proc spare_subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$high <= $a || $low >= $b} {
      lappend result $interval
      continue
    }
    if {$low > $a} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

proc spare_intersect {first second} {
  set result {}
  foreach one $first {
    foreach two $second {
      set low [expr {max([lindex $one 0], [lindex $two 0])}]
      set high [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# Nearest place for a group footprint centered at x y. Returns the center
# and the lower left corner.
proc spare_nearest {x y} {
  upvar #0 spare_windows windows spare_footprint footprint
  lassign $footprint width height origin site
  set best {}
  set best_distance Inf
  dict for {bottom intervals} $windows {
    set center_y [expr {$bottom + $height / 2}]
    if {abs($center_y - $y) >= $best_distance} {
      continue
    }
    foreach interval $intervals {
      lassign $interval low high
      set last [expr {$origin + ($high - $width - $origin) / $site * $site}]
      set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      set left [expr {min(max($left, $low), $last)}]
      set center_x [expr {$left + $width / 2}]
      set distance [expr {hypot($center_x - $x, $center_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $center_x $center_y $left $bottom]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 112 "no row area is wide enough for a spare group"
  }
  return $best
}

# Distance from every row point to its nearest group, as {group distance}
# pairs in the order of the points.
proc spare_reach {points centers {skip ""}} {
  set reach {}
  foreach {x y} $points {
    set best ""
    set best_distance Inf
    dict for {id center} $centers {
      if {$id eq $skip} {
        continue
      }
      set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
      if {$distance < $best_distance} {
        set best $id
        set best_distance $distance
      }
    }
    lappend reach [list $best $best_distance]
  }
  return $reach
}

proc spare_worst {reach} {
  set worst 0
  set worst_index 0
  set index 0
  foreach item $reach {
    if {[lindex $item 1] > $worst} {
      set worst [lindex $item 1]
      set worst_index $index
    }
    incr index
  }
  return [list $worst $worst_index]
}

proc insert_spare_groups {} {
  global spare_windows spare_footprint
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]

  # group contents
  set gates [spare_masters SPARE_GATES]
  set flops [spare_masters SPARE_FLOPS]
  set tie [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
  if {$tie eq "NULL"} {
    utl::error FLW 110 "SPARE_TIE_CELL names $::env(SPARE_TIE_CELL), which no LEF read defines"
  }
  set tie_pin [lindex [spare_signal_pins $tie OUTPUT] 0]
  set cells {}
  foreach {master count} $gates {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $master gate]
    }
  }
  foreach {master count} $flops {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $master flop]
    }
  }

  # Tie nets are filled up to three quarters of the tie cell's load limit,
  # from Liberty pin capacitance, and the rest is left for the wire.
  lassign [spare_tie_limit $tie $tie_pin] tie_limit limit_source
  set budget [expr {0.75 * $tie_limit}]
  set ties {}
  set load $budget
  set previous_role ""
  set index 0
  foreach cell $cells {
    lassign $cell master role
    set clock_pins {}
    if {$role eq "flop"} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          lappend clock_pins [$mterm getName]
        }
      }
      if {[llength $clock_pins] != 1} {
        utl::error FLW 113 "[$master getName] has no single clock pin"
      }
      set flop_clock [lindex $clock_pins 0]
    }

    # the flops take a tie of their own
    if {$role ne $previous_role} {
      set load $budget
      set previous_role $role
    }
    foreach pin [spare_signal_pins $master INPUT] {
      if {$pin in $clock_pins} {
        continue
      }
      set capacitance [get_property [lindex [get_lib_pins */[$master getName]/$pin] 0] capacitance]
      if {$load + $capacitance > $budget} {
        lappend ties {}
        set load 0.0
      }
      set load [expr {$load + $capacitance}]
      lset ties end [concat [lindex $ties end] [list [list $index $pin]]]
    }
    incr index
  }
  foreach net $ties {
    lappend cells [list $tie tie]
  }

  # Cells go into rows, the widest first into the shortest row, so that a
  # group is about as tall as it is wide.
  set total 0
  foreach cell $cells {
    incr total [[lindex $cell 0] getWidth]
  }
  set row_count [expr {max(1, round(sqrt(double($total) / $row_height)))}]
  set order {}
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lappend order [list $i [[lindex $cells $i 0] getWidth]]
  }
  set order [lsort -integer -decreasing -index 1 $order]
  set row_widths [lrepeat $row_count 0]
  set offsets [lrepeat [llength $cells] {}]
  foreach item $order {
    lassign $item i width
    set row 0
    for {set r 1} {$r < $row_count} {incr r} {
      if {[lindex $row_widths $r] < [lindex $row_widths $row]} {
        set row $r
      }
    }
    lset offsets $i [list [lindex $row_widths $row] $row]
    lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
  }
  set group_width [expr {int(ceil(double([tcl::mathfunc::max {*}$row_widths]) / $site_width)) * $site_width}]
  set spare_footprint [list $group_width [expr {$row_count * $row_height}] [$core xMin] $site_width]

  # free row area: rows less the macro halos and every placement blockage,
  # the hold strips among them
  set halo [dbu $::env(FP_MACRO_HALO)]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set free {}
  set orients {}
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set intervals [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$y < $y2 && $y + $row_height > $y1} {
        set intervals [spare_subtract $intervals $x1 $x2]
      }
    }
    dict lappend free $y {*}$intervals
    dict set orients $y [$row getOrient]
    for {set x [expr {[$box xMin] + [dbu 0.5]}]} {$x < [$box xMax]} {incr x [dbu 1.0]} {
      lappend points $x [expr {$y + $row_height / 2}]
    }
  }
  set spare_windows {}
  foreach bottom [lsort -integer [dict keys $free]] {
    set intervals [dict get $free $bottom]
    for {set r 1} {$r < $row_count} {incr r} {
      set y [expr {$bottom + $r * $row_height}]
      if {[dict exists $free $y]} {
        set intervals [spare_intersect $intervals [dict get $free $y]]
      } else {
        set intervals {}
      }
    }
    set fitting {}
    foreach interval $intervals {
      lassign $interval low high
      set low [expr {[$core xMin] + int(ceil(double($low - [$core xMin]) / $site_width)) * $site_width}]
      if {$high - $low >= $group_width} {
        lappend fitting [list $low $high]
      }
    }
    if {[llength $fitting] > 0} {
      dict set spare_windows $bottom $fitting
    }
  }

  # grid, at most the pitch apart
  set pitch [dbu $::env(SPARE_PITCH)]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
  set centers {}
  set moved {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $lines)}]
      set place [spare_nearest $x $y]
      set id "$i,$j"
      dict set centers $id $place
      set shift [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
      if {$shift > $row_height} {
        lappend moved [list $id $shift]
      }
    }
  }

  # A grid point that fell in a macro, halo or strip keeps its group at the
  # nearest free row area only where the rows around it need it. The plan
  # holds 1 um inside the reach, for the spread of legalization.
  set target [dbu [expr {$::env(SPARE_COVERAGE) - 1.0}]]
  set reach [spare_reach $points $centers]
  set dropped 0
  foreach item [lsort -real -decreasing -index 1 $moved] {
    set id [lindex $item 0]
    set needed 0
    set index 0
    set changes {}
    foreach {x y} $points {
      if {[lindex $reach $index 0] eq $id} {
        set other [lindex [spare_reach [list $x $y] $centers $id] 0]
        if {[lindex $other 1] > $target} {
          set needed 1
          break
        }
        lappend changes $index $other
      }
      incr index
    }
    if {!$needed} {
      dict unset centers $id
      foreach {index other} $changes {
        lset reach $index $other
      }
      incr dropped
    }
  }

  # groups added where a stretch of rows is still out of reach
  set added 0
  lassign [spare_worst $reach] worst index
  while {$worst > $target} {
    if {$added >= 20} {
      utl::error FLW 114 "rows still [format %.1f [microns $worst]] um from a spare group after $added added groups"
    }
    set place [spare_nearest [lindex $points [expr {2 * $index}]] [lindex $points [expr {2 * $index + 1}]]]
    dict set centers "added$added" $place
    incr added
    set reach [spare_reach $points $centers]
    lassign [spare_worst $reach] worst index
  }

  # cells, named by group from south to north and west to east
  set clock_port [$block findBTerm clk_core]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    utl::error FLW 117 "no net on port clk_core for the spare flops"
  }
  set clock_net [$clock_port getNet]
  set places [lsort -integer -index 3 [lsort -integer -index 2 [dict values $centers]]]
  set group 0
  set area 0
  set counts {}
  set tie_nets {}
  set spares {}
  foreach place $places {
    lassign $place center_x center_y left bottom
    set insts {}
    set serials {}
    foreach cell $cells offset $offsets {
      lassign $cell master role
      set kind [expr {$role eq "gate" ? [spare_kind $master] : $role}]
      set serial [expr {[dict exists $serials $kind] ? [dict get $serials $kind] : 0}]
      dict set serials $kind [expr {$serial + 1}]
      set inst [odb::dbInst_create $block $master spare_${group}_$kind$serial]
      if {$inst eq "NULL"} {
        utl::error FLW 116 "cannot create spare_${group}_$kind$serial, which may exist already"
      }
      lassign $offset x row
      set y [expr {$bottom + $row * $row_height}]
      $inst setOrient [dict get $orients $y]
      $inst setLocation [expr {$left + $x}] $y
      # Placed, not fixed, so that the legalizer can move the group onto
      # free sites among the cells that global placement left there.
      $inst setPlacementStatus PLACED
      lappend insts $inst
      dict incr counts [$master getName]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }

    set tie_insts [lrange $insts end-[expr {[llength $ties] - 1}] end]
    set serial 0
    foreach pins $ties tie_inst $tie_insts {
      set net [odb::dbNet_create $block spare_${group}_low$serial]
      incr serial
      [$tie_inst findITerm $tie_pin] connect $net
      foreach pin $pins {
        lassign $pin index name
        [[lindex $insts $index] findITerm $name] connect $net
      }
      lappend tie_nets $net
    }
    foreach inst $insts cell $cells {
      if {[lindex $cell 1] eq "flop"} {
        [$inst findITerm $flop_clock] connect $clock_net
      }
    }
    lappend spares {*}$insts
    incr group
  }

  # Supplies are connected first, because global_connect passes over a
  # dont_touch instance.
  global_connect
  foreach inst $spares {
    if {![string match *_flop* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # tie loads with the placement wire estimate
  set_wire_parasitics
  estimate_parasitics -placement
  set worst_load 0.0
  foreach net $tie_nets {
    set load [expr {1e15 * [[get_nets [$net getName]] capacitance [sta::cmd_scene] max]}]
    set worst_load [expr {max($worst_load, $load)}]
    if {$load > $tie_limit} {
      utl::error FLW 115 [format "%s carries %.2f fF, over the %.2f fF limit" [$net getName] $load $tie_limit]
    }
  }

  set summary [list \
    [format "%-28s %d" "spare groups" $group] \
    [format "%-28s %d on the grid, %d moved off a keep-out, %d dropped, %d added" "spare grid" \
      [expr {$columns * $lines - [llength $moved]}] [expr {[llength $moved] - $dropped}] $dropped $added] \
    [format "%-28s %d" "spare cells" [expr {$group * [llength $cells]}]] \
    [format "%-28s %.1f um2" "spare cell area" [expr {double($area) / [$block getDbUnitsPerMicron] ** 2}]] \
    [format "%-28s %.1f um" "spare reach, planned" [microns $worst]] \
    [format "%-28s %d, %.2f fF at most" "spare tie nets" [llength $tie_nets] $worst_load] \
    [format "%-28s %.2f fF (%s)" "tie load limit" $tie_limit $limit_source]]
  dict for {master count} $counts {
    lappend summary [format "  %-26s %d" $master $count]
  }
  foreach line $summary {
    puts $line
  }
  return $summary
}
