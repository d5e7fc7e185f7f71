# Scan chains in the order of the clock tree. Each chain keeps the flops
# that the placement stitch gave it, and its ends stay on the port
# buffers, so only SI nets change.

proc restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the clock gate above a leaf, or "free" for the ungated tree
proc restitch_gate {leaf} {
  set inst $leaf
  while {$inst ne "NULL"} {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $name]} {
      break
    }
    set inst [restitch_driver [[$inst findITerm A] getNet]]
  }
  return free
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest-neighbour walk over items {key x y} from a point
proc restitch_walk {items point} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [restitch_distance $point [lrange $item 1 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set point [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return [list $order $point]
}

proc restitch_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Drop buffers that drove only SI pins and lost them.
proc restitch_remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return 0
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::restitch_removed
    set net $input
  }
  return 0
}

proc restitch_si_length {} {
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    set net [$si getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [restitch_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    incr total [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return [microns $total]
}

proc restitch_hops {chains} {
  set counts [dict create leaf 0 gate 0 across 0]
  foreach order $chains {
    set previous ""
    foreach flop $order {
      set leaf [restitch_driver [[$flop findITerm CLK] getNet]]
      set gate [restitch_gate $leaf]
      if {$previous ne ""} {
        lassign $previous previous_leaf previous_gate
        if {$leaf eq $previous_leaf} {
          dict incr counts leaf
        } elseif {$gate eq $previous_gate} {
          dict incr counts gate
        } else {
          dict incr counts across
        }
      }
      set previous [list $leaf $gate]
    }
  }
  return [format "same leaf %d, same gate %d, across gates %d" [dict get $counts leaf] [dict get $counts gate] [dict get $counts across]]
}

# The pin that a net reaches through buffers: an SI pin, or the given
# tail pin. Returns the pin and the net that it sits on.
proc restitch_next {net tail} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$iterm eq $tail || [[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $current]
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return {}
}

proc restitch_chains {record_file} {
  set block [ord::get_db_block]
  set ::restitch_removed 0

  # chains as the netlist has them, from each scan_in port to its scan_out
  # buffer
  set chains {}
  set heads {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [$block findInst scan_out_buffer_$chain]
    if {$port eq "NULL" || $buffer eq "NULL"} {
      utl::error FLW 42 "chain $chain has no scan_in port or no scan_out buffer"
    }
    set tail [$buffer findITerm A]
    set members {}
    set net [$port getNet]
    set head ""
    while {1} {
      set found [restitch_next $net $tail]
      if {[llength $found] == 0} {
        utl::error FLW 43 "chain $chain breaks after [llength $members] flops"
      }
      lassign $found pin net
      if {$head eq ""} {
        set head $net
      }
      if {$pin eq $tail} {
        break
      }
      set flop [$pin getInst]
      if {[llength $members] > 100000 || [lsearch -exact $members $flop] >= 0} {
        utl::error FLW 43 "chain $chain loops at [$flop getName]"
      }
      lappend members $flop
      set net [[$flop findITerm QN] getNet]
    }
    dict set chains $chain $members
    dict set heads $chain $head
  }
  set old_chains [dict values $chains]
  set lines [list "scan hops before the restitch: [restitch_hops $old_chains]" \
    [format "SI wire length before the restitch: %.0f um" [restitch_si_length]]]

  set new_chains {}
  dict for {chain members} $chains {
    set head [dict get $heads $chain]
    set tail [[$block findInst scan_out_buffer_$chain] findITerm A]
    set source [restitch_driver $head]
    set start [expr {$source eq "NULL" ? [restitch_center [lindex $members 0]] : [restitch_center $source]}]

    # leaf groups, each under its clock gate
    set groups {}
    foreach flop $members {
      set leaf [restitch_driver [[$flop findITerm CLK] getNet]]
      dict lappend groups [$leaf getName] [list $flop {*}[restitch_center $flop]]
    }
    set xs [lsort -integer [lmap flop $members {lindex [restitch_center $flop] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]

    # The chain climbs the west half and comes back down the east half, a
    # clock gate at a time, so that both ends stay at the south edge.
    set halves {west {} east {}}
    dict for {leaf flops} $groups {
      set centroid [restitch_centroid [lmap flop $flops {lrange $flop 1 2}]]
      set gate [restitch_gate [$block findInst $leaf]]
      set half [expr {[lindex $centroid 0] < $middle ? "west" : "east"}]
      dict lappend halves $half [list $leaf $gate {*}$centroid]
    }
    set order {}
    set point $start
    foreach half {west east} direction {1 -1} {
      set gates {}
      foreach group [dict get $halves $half] {
        dict lappend gates [lindex $group 1] [lindex $group 3]
      }
      set gate_order {}
      dict for {gate ys} $gates {
        lappend gate_order [list $gate [expr {$direction * [tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
      foreach entry [lsort -real -index 1 $gate_order] {
        set gate [lindex $entry 0]
        set items {}
        foreach group [dict get $halves $half] {
          if {[lindex $group 1] eq $gate} {
            lappend items [list [lindex $group 0] {*}[lrange $group 2 3]]
          }
        }
        lassign [restitch_walk $items $point] leaves point
        foreach leaf $leaves {
          lassign [restitch_walk [dict get $groups $leaf] $point] flops point
          lappend order {*}$flops
        }
      }
    }
    if {[llength $order] != [llength $members]} {
      utl::error FLW 44 "chain $chain lost flops in the restitch"
    }

    # stitch
    set dead {}
    set previous $head
    foreach flop $order {
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        $si connect $previous
        lappend dead $old
      }
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }
    set old [$tail getNet]
    if {$old ne $previous} {
      $tail disconnect
      $tail connect $previous
      lappend dead $old
    }
    foreach net [lsort -unique $dead] {
      restitch_remove_dead $net
    }
    dict set new_chains $chain $order
  }

  set record [open $record_file w]
  puts $record "chain position instance inverted"
  dict for {chain order} $new_chains {
    set position 0
    foreach flop $order {
      puts $record "$chain $position [$flop getName] [expr {$position % 2}]"
      incr position
    }
  }
  close $record

  lappend lines "scan hops after the restitch: [restitch_hops [dict values $new_chains]]" \
    [format "SI wire length after the restitch: %.0f um" [restitch_si_length]] \
    [format "%-28s %d" "SI buffers removed" $::restitch_removed]
  return $lines
}
