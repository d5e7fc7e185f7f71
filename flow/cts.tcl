source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] mirror.tcl]

load_corner_stage detail_place
read_mode_constraints func
set_clocked_parasitics
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# The SRAMs are taken off the clock while the tree is built and hung on it
# afterwards, each behind a buffer of its own. Clock cells are kept out of
# the macros and their halos, since legalization otherwise pushes a gate
# and its first buffer to opposite sides of a macro.
set macro_clocks {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
    set box [$inst getBBox]
    set margin [dbu [expr {$::env(FP_MACRO_HALO) + 1}]]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc legal_point {x y} {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
        [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point is an input pin with its location. Driving a list of points
# places one buffer at their centroid and returns its input as a point.
set buffer_index 0
proc drive_points {points master} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  lassign [legal_point [expr {round(double($x) / [llength $points])}] [expr {round(double($y) / [llength $points])}]] x y

  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $master clkbuf_tree_$::buffer_index]
  set net [odb::dbNet_create $::block clknet_tree_$::buffer_index]
  incr ::buffer_index
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$inst findITerm A] $x $y]
}

proc spans {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halve a set of points across its longer side. The first half gets the
# given share of them.
proc bisect {points share} {
  lassign [spans $points] width height
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {max(1, min([llength $points] - 1, round($share * [llength $points])))}]
  return [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]]
}

proc split_points {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set first [expr {$count / 2}]
  lassign [bisect $points [expr {double($first) / $count}]] low high
  return [concat [split_points $low $first] [split_points $high [expr {$count - $first}]]]
}

# Leaf clusters are halved until they hold at most the cluster size and
# span at most the cluster diameter.
proc cluster_points {points} {
  lassign [spans $points] width height
  if {[llength $points] <= $::env(CTS_CLUSTER_SIZE) && max($width, $height) <= [dbu $::env(CTS_CLUSTER_DIAMETER)]} {
    return [list $points]
  }
  lassign [bisect $points 0.5] low high
  return [concat [cluster_points $low] [cluster_points $high]]
}

# Above the leaves every branch has the same number of levels. Each level
# cuts its points into parts and drives the roots of their subtrees from
# one buffer at their centroid.
proc build_levels {points levels} {
  if {$levels == 0} {
    return [lindex $points 0]
  }
  if {$levels == 1} {
    return [drive_points $points $::env(CTS_BRANCH_BUFFER)]
  }
  set count [expr {max(1, int(ceil(pow([llength $points], 1.0 / $levels))))}]
  set roots {}
  foreach part [split_points $points $count] {
    lappend roots [build_levels $part [expr {$levels - 1}]]
  }
  return [drive_points $roots $::env(CTS_BRANCH_BUFFER)]
}

# A leaf with few sinks takes a smaller buffer, which draws less power.
proc leaf_master {count} {
  foreach {limit master} $::env(CTS_LEAF_SIZES) {
    if {$count <= $limit} {
      return $master
    }
  }
  return $::env(CTS_LEAF_BUFFER)
}

proc build_subtree {points} {
  set leaves {}
  foreach cluster [cluster_points $points] {
    lappend leaves [drive_points $cluster [leaf_master [llength $cluster]]]
  }
  set levels 0
  while {pow($::env(CTS_FANOUT), $levels) < [llength $leaves]} {
    incr levels
  }
  return [list [build_levels $leaves $levels] [expr {$levels + 1}]]
}

# sinks of each clock gate, and the free registers
set clock_net [[$block findBTerm clk_core] getNet]
$clock_net setSigType CLOCK

# Spare flops join the tree at its nearest leaf once it is balanced, so
# that they add no level to it.
set spare_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lappend spare_clocks $iterm
  }
}
foreach iterm $spare_clocks {
  $iterm disconnect
}
set groups {}
set free_points {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set points {}
    foreach sink [$gated_net getITerms] {
      if {[$sink isInputSignal]} {
        lappend points [list $sink {*}[center [$sink getInst]]]
      }
    }
    dict set groups [$inst getName] $points
  } else {
    lappend free_points [list $iterm {*}[center $inst]]
  }
}
dict set groups free $free_points

# subtrees, each gate placed beside the root of its own
set tops {}
set roots {}
set group_lines {}
dict for {name points} $groups {
  lassign [build_subtree $points] root levels
  lassign $root input x y
  dict set roots $name [$input getInst]
  if {$name eq "free"} {
    dict set tops $name $root
  } else {
    set gate [$block findInst $name]
    $input disconnect
    $input connect [[$gate findITerm GCLK] getNet]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] - 200}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    dict set tops $name [list [$gate findITerm CLK] $x $y]
  }
  lappend group_lines [format "%-44s %5d sinks %d levels" $name [llength $points] $levels]
}

# The largest group hangs on the hub itself, the others on zone buffers
# around it.
set largest ""
dict for {name points} $groups {
  if {$largest eq "" || [llength $points] > [llength [dict get $groups $largest]]} {
    set largest $name
  }
}
set others {}
dict for {name top} $tops {
  if {$name ne $largest} {
    lappend others $top
  }
}
set hub_points [list [dict get $tops $largest]]
foreach part [split_points $others $::env(CTS_ZONES)] {
  lappend hub_points [drive_points $part $::env(CTS_BRANCH_BUFFER)]
}
lassign [dict get $tops $largest] input hub_x hub_y
set hub_input [lindex [drive_points $hub_points $::env(CTS_TRUNK_BUFFER)] 0]
set hub [$hub_input getInst]
$hub setLocation [expr {$hub_x + 200}] [expr {$hub_y - [[$hub getMaster] getHeight] / 2}]

# The trunk runs east along the south edge from the port and then north to
# the hub, with a repeater at the port and one every segment length.
set port_box [[$block findBTerm clk_core] getBBox]
set core [$block getCoreArea]
set start_x [expr {[$core xMin] + [dbu 2]}]
set start_y [expr {max([$core yMin] + [dbu 1], ([$port_box yMin] + [$port_box yMax]) / 2)}]
set run_x [expr {$hub_x - $start_x}]
set run_y [expr {$hub_y - $start_y}]
set length [expr {abs($run_x) + abs($run_y)}]
set segments [expr {max(1, int(ceil(double($length) / [dbu $::env(CTS_TRUNK_SEGMENT)])))}]
set trunk_nets [list $clock_net [[$hub findITerm Y] getNet]]
set next_input $hub_input
for {set index [expr {$segments - 1}]} {$index >= 0} {incr index -1} {
  set distance [expr {double($index) * $length / $segments}]
  if {$distance <= abs($run_x)} {
    set x [expr {round($start_x + ($run_x < 0 ? -$distance : $distance))}]
    set y $start_y
  } else {
    set x $hub_x
    set y [expr {round($start_y + ($run_y < 0 ? -1 : 1) * ($distance - abs($run_x)))}]
  }
  set next_input [lindex [drive_points [list [list $next_input $x $y]] $::env(CTS_TRUNK_BUFFER)] 0]
  set inst [$next_input getInst]
  $inst setLocation $x $y
  lappend trunk_nets [[$inst findITerm Y] getNet]
}
$next_input connect $clock_net

# Walk the tree from its root net down through buffers and inverters.
proc clock_levels {root_net} {
  set levels [list [list $root_net]]
  while {1} {
    set next {}
    foreach net [lindex $levels end] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $next] == 0} {
      return $levels
    }
    lappend levels $next
  }
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc drives_leaves {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
        && [drives_registers [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Each macro gets a buffer of its own at its clock pin, driven from the
# nearest net of the free registers' tree that feeds leaf buffers, so that
# the macro and those registers sit at the same depth.
set buffer_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set macro_lines {}
set index 0
dict for {name net_name} $macro_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance Inf
  foreach level [clock_levels [$block findNet $net_name]] {
    foreach net $level {
      if {![drives_leaves $net]} {
        continue
      }
      lassign [center [[$net getFirstOutput] getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no branch of $net_name found for $name"
  }

  # A memory clock taken some levels above the leaves arrives earlier,
  # which its inputs' 50 ps of hold time can use.
  for {set level 0} {$level < $::env(CTS_MACRO_LEVELS)} {incr level} {
    set driver [[$best getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set best [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set macro_net [odb::dbNet_create $block clknet_macro_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  set offset [dbu [expr {$::env(FP_MACRO_HALO) + 0.5}]]
  set buffer_x [expr {[$inst getOrient] eq "MY" ? $pin_x + $offset : $pin_x - $offset - [$buffer_master getWidth]}]
  set buffer_y $pin_y

  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  # A net above the leaves is tapped by a buffer beside its driver, and
  # the tap drives the buffer at the memory, so that the long wire to the
  # memory neither loads the branch nor hangs on the memory's own buffer.
  if {$::env(CTS_MACRO_LEVELS) > 0} {
    set tap [odb::dbInst_create $block $buffer_master clkbuf_macro_tap_$index]
    set tap_net [odb::dbNet_create $block clknet_macro_tap_$index]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$tap findITerm A] connect $best
    [$tap findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    lassign [legal_point {*}[center [[$best getFirstOutput] getInst]]] tap_x tap_y
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED
  }
  lappend macro_lines [format "%-40s %-16s %-32s %6.1f um" $name [$buffer getName] [$best getName] [microns $best_distance]]
  incr index
}

set_placement_padding -global -left $::env(DPL_PAD_SITES) -right $::env(DPL_PAD_SITES)
detailed_placement

# A small group is balanced as a whole. A large one is taken apart into
# the subtrees below its root, down to subtrees of the balance size or to
# leaves.
proc subtree_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks {*}[subtree_sinks [$iterm getInst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc add_units {inst} {
  set sinks [subtree_sinks $inst]
  if {[llength $sinks] <= $::env(CTS_BALANCE_SIZE) || [drives_registers [[$inst findITerm Y] getNet]]} {
    dict set ::units [$inst getName] [list [list [$inst findITerm A] {*}[center $inst]] $sinks]
    return
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      add_units [$iterm getInst]
    }
  }
}

set units {}
dict for {name points} $groups {
  if {[llength $points] <= $::env(CTS_BALANCE_SIZE)} {
    dict set units $name [list [dict get $tops $name] [lmap point $points {lindex $point 0}]]
  } else {
    add_units [dict get $roots $name]
  }
}

# The memories' inputs need about 50 ps of hold and have several hundred
# ps of setup slack, so the memories can be left out of the balance and
# clocked ahead of the registers.
if {$::env(CTS_MACRO_UNBALANCED)} {
  dict for {name unit} $units {
    set registers 0
    foreach iterm [lindex $unit 1] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers == 0} {
      dict unset units $name
    }
  }
}

# With CTS_MACRO_LEAD, units that clock memories alone are balanced to that
# lead ahead of the registers, which leaves the memories' inputs some hold
# time and keeps every sink within the skew limit.
set macro_lead [expr {[info exists ::env(CTS_MACRO_LEAD)] ? $::env(CTS_MACRO_LEAD) : 0}]
set macro_units {}
dict for {name unit} $units {
  set blocks 1
  foreach iterm [lindex $unit 1] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks 0
    }
  }
  if {$blocks} {
    dict set macro_units $name 1
  }
}

# The arrivals that the balance reads. With CTS_BALANCE_ROUTED the clock
# and signal nets are routed globally and timed on those routes, which
# follow the detailed routes closely; the placement estimate misjudges the
# long branch nets by up to some tens of ps at SS, a different amount on
# each branch, and the routed tree keeps that skew.
set balance_routed [expr {[info exists ::env(CTS_BALANCE_ROUTED)] && $::env(CTS_BALANCE_ROUTED)}]
if {$balance_routed} {
  set_routing_layers -signal $::env(ROUTING_SIGNAL_LAYERS) -clock $::env(ROUTING_CLOCK_LAYERS)
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
proc balance_arrivals {pass} {
  if {$::balance_routed} {
    if {$pass == 0} {
      global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
    } else {
      global_route -end_incremental
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set latest {}
  dict for {name unit} $::units {
    set arrivals [lmap iterm [lindex $unit 1] {
      get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
    }]
    dict set latest $name [tcl::mathfunc::max {*}$arrivals]
  }
  if {$::balance_routed} {
    global_route -start_incremental
  }
  return $latest
}

proc add_delay_buffer {name master} {
  lassign [dict get $::units $name] top sinks
  set driver_net [[lindex $top 0] getNet]
  set top [drive_points [list $top] $master]
  [lindex $top 0] connect $driver_net
  dict set ::units $name [list $top $sinks]
  dict set ::delay_insts [[lindex $top 0] getInst] 1
}

set ::clock_tree_built 1
read_mode_constraints func
set_clocked_parasitics
set target ""
set delay_buffers 0
set delay_swaps 0
set delay_insts {}
set balance_lines {}
if {[info exists ::env(CTS_DELAY_FLAVORS)] && $::env(CTS_DELAY_FLAVORS) ne ""} {
  # Fine balance. CTS_DELAY_FLAVORS lists the flavors of the delay buffer
  # with their delays at SS, fastest first. A unit early by more than the
  # tolerance gets the buffers whose delays come nearest to its lack; a
  # unit late or early by more than the tolerance has the flavor of its
  # first delay buffer changed one step. The goal is the latest unit of
  # the first pass, so a unit can end up to the tolerance past it.
  set base [regsub {_ASAP7_75t_[A-Z]+$} $::env(CTS_DELAY_BUFFER) {}]
  set flavors {}
  foreach {flavor delay} $::env(CTS_DELAY_FLAVORS) {
    lappend flavors [list ${base}_ASAP7_75t_$flavor $delay]
  }
  set tolerance $::env(CTS_DELAY_TOLERANCE)
  for {set pass 0} {$pass < $::env(CTS_BALANCE_PASSES)} {incr pass} {
    set latest [balance_arrivals $pass]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $latest]]
    }
    set added 0
    set swapped 0
    set worst 0.0
    dict for {name arrival} $latest {
      set goal [expr {[dict exists $macro_units $name] ? $target - $macro_lead : $target}]
      set lack [expr {$goal - $arrival}]
      set worst [expr {max($worst, abs($lack))}]
      if {abs($lack) <= $tolerance} {
        continue
      }
      set top_inst [[lindex [dict get $units $name] 0 0] getInst]
      set index -1
      if {[dict exists $delay_insts $top_inst]} {
        set index [lsearch -exact -index 0 $flavors [[$top_inst getMaster] getName]]
      }
      # a step of flavor, where that comes nearer than a new buffer
      set add_miss [expr {abs($lack)}]
      if {$lack > 0} {
        foreach flavor $flavors {
          set add_miss [expr {min($add_miss, abs($lack - [lindex $flavor 1]))}]
        }
      }
      set step_index [expr {$lack > 0 ? $index + 1 : $index - 1}]
      if {$index >= 0 && $step_index >= 0 && $step_index < [llength $flavors]} {
        set change [expr {[lindex $flavors $step_index 1] - [lindex $flavors $index 1]}]
        set swap_miss [expr {abs($lack - $change)}]
        if {$swap_miss < abs($lack) && $swap_miss <= $add_miss} {
          $top_inst swapMaster [[ord::get_db] findMaster [lindex $flavors $step_index 0]]
          incr swapped
          continue
        }
      }
      while {$lack > $tolerance} {
        set best ""
        foreach flavor $flavors {
          lassign $flavor master delay
          if {$best eq "" || abs($lack - $delay) < abs($lack - [lindex $best 1])} {
            set best $flavor
          }
        }
        if {abs($lack - [lindex $best 1]) >= abs($lack)} {
          break
        }
        add_delay_buffer $name [lindex $best 0]
        set lack [expr {$lack - [lindex $best 1]}]
        incr added
      }
    }
    lappend balance_lines [format "balance pass %d: %d units, goal %.1f ps, worst miss %.1f ps, %d delay buffers, %d flavor changes" \
      $pass [dict size $units] $target $worst $added $swapped]
    incr delay_buffers $added
    incr delay_swaps $swapped
    if {$added == 0 && $swapped == 0} {
      break
    }
  }
  if {$balance_routed} {
    global_route -end_incremental
  }
} else {
  # Every unit whose latest sink is early by a delay step or more gets delay
  # buffers in front of it. The step is taken on the long side of the
  # buffer's delay, so that no unit passes the latest one.
  for {set pass 0} {$pass < 4} {incr pass} {
    set latest [balance_arrivals $pass]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $latest]]
    }
    set added 0
    dict for {name arrival} $latest {
      set goal [expr {[dict exists $macro_units $name] ? $target - $macro_lead : $target}]
      set count [expr {int(floor(($goal - $arrival) / $::env(CTS_DELAY_STEP)))}]
      for {set step 0} {$step < $count} {incr step} {
        add_delay_buffer $name $::env(CTS_DELAY_BUFFER)
        incr added
      }
    }
    lappend balance_lines [format "balance pass %d: %d units, latest sink %.1f ps, %d delay buffers" \
      $pass [dict size $units] $target $added]
    incr delay_buffers $added
    if {$added == 0} {
      break
    }
  }
  if {$balance_routed} {
    global_route -end_incremental
  }
}
lappend balance_lines [format "%-28s %d" "clock tree buffers" $buffer_index]
if {$delay_swaps > 0} {
  lappend balance_lines [format "%-28s %d" "delay buffer flavor changes" $delay_swaps]
}

detailed_placement

# Only leaves of the ungated tree take spare flops, so that a flop put to
# use later has a free-running clock.
proc ungated {inst} {
  while {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set inst [[$net getFirstOutput] getInst]
  }
  return 0
}

set leaf_nets {}
if {[llength $spare_clocks] > 0} {
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [drives_registers $net] && [ungated $inst]} {
        lappend leaf_nets [list $net {*}[center $inst]]
      }
    }
  }
}
set spare_distance 0
foreach iterm $spare_clocks {
  lassign [center [$iterm getInst]] x y
  set best ""
  set best_distance Inf
  foreach leaf $leaf_nets {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$distance < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  $iterm connect $best
  set spare_distance [expr {max($spare_distance, $best_distance)}]
}

# Spare flops beyond CTS_SPARE_REACH of every free leaf get leaves of
# their own, driven from the nearest net above the free leaves, since one
# leaf that gathers the flops of a wide area misses the clock slew limit.
set spare_leaves 0
if {[info exists ::env(CTS_SPARE_REACH)] && $::env(CTS_SPARE_REACH) > 0 && [llength $spare_clocks] > 0} {
  set reach [dbu $::env(CTS_SPARE_REACH)]
  # CTS_SPARE_LEVELS above the free leaves: a spare-flop leaf with a long
  # wire to its flops is slower than a free leaf, and a level higher makes
  # up for it.
  set spare_levels [expr {[info exists ::env(CTS_SPARE_LEVELS)] ? $::env(CTS_SPARE_LEVELS) : 1}]
  set parents {}
  foreach leaf $leaf_nets {
    set input_net [[[[lindex $leaf 0] getFirstOutput] getInst] findITerm A]
    set input_net [$input_net getNet]
    for {set level 1} {$level < $spare_levels} {incr level} {
      set driver [$input_net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input_net [[[$driver getInst] findITerm A] getNet]
    }
    if {![dict exists $parents [$input_net getName]] && [$input_net getFirstOutput] ne "NULL"} {
      dict set parents [$input_net getName] [list $input_net {*}[center [[$input_net getFirstOutput] getInst]]]
    }
  }

  # far flops gathered around seeds, in a fixed order
  set clusters {}
  foreach iterm $spare_clocks {
    lassign [center [[[$iterm getNet] getFirstOutput] getInst]] leaf_x leaf_y
    lassign [center [$iterm getInst]] x y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $reach} {
      continue
    }
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] seed_x seed_y members
      if {abs($seed_x - $x) + abs($seed_y - $y) <= $reach && [llength $members] < $::env(CTS_CLUSTER_SIZE)} {
        lset clusters $index 2 [concat $members [list [list $iterm $x $y]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $x $y [list [list $iterm $x $y]]]
    }
  }

  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    set best ""
    set best_distance Inf
    dict for {name parent} $parents {
      set distance [expr {abs([lindex $parent 1] - $x) + abs([lindex $parent 2] - $y)}]
      if {$distance < $best_distance} {
        set best [lindex $parent 0]
        set best_distance $distance
      }
    }
    set master [[ord::get_db] findMaster [leaf_master [llength $members]]]
    set buffer [odb::dbInst_create $block $master clkbuf_spare_$spare_leaves]
    set net [odb::dbNet_create $block clknet_spare_$spare_leaves]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [legal_point $x $y] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    incr spare_leaves
  }
  if {$spare_leaves > 0} {
    detailed_placement
  }
}

if {[llength $spare_clocks] > 0} {
  set spare_distance 0
  foreach iterm $spare_clocks {
    lassign [center [[[$iterm getNet] getFirstOutput] getInst]] leaf_x leaf_y
    lassign [center [$iterm getInst]] x y
    set spare_distance [expr {max($spare_distance, abs($leaf_x - $x) + abs($leaf_y - $y))}]
  }
  lappend balance_lines [format "%-28s %d, at most %.1f um from the leaf buffer" "spare flops on free leaves" \
    [llength $spare_clocks] [microns $spare_distance]]
  if {[info exists ::env(CTS_SPARE_REACH)] && $::env(CTS_SPARE_REACH) > 0} {
    lappend balance_lines [format "%-28s %d" "spare flop leaves" $spare_leaves]
  }
}

# Chains stitched again in the order of the tree, so that most scan hops
# run between flops of one leaf.
set restitch_lines {}
if {$::env(CTS_SCAN_RESTITCH)} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
  set restitch_lines [restitch_chains $build/scan_chains.txt]
}

# Port budgets count from the mean clock arrival from here on.
read_mode_constraints func
set_clocked_parasitics
estimate_parasitics -placement

# scan_en is left free for the repair, so that the shift paths through the
# scan inputs get their hold fixed along with the functional ones.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)
# With CTS_HOLD_REPAIR = 0 hold is left to the global route stage, which
# times it on routed wires: a tree balanced on routed wires looks skewed to
# the placement estimate, and a repair on that estimate adds buffers for
# skew that the routed tree does not have.
if {![info exists ::env(CTS_HOLD_REPAIR)] || $::env(CTS_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)
  repair_shift_hold $::env(CTS_HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)
}

detailed_placement
mirror_cells
set violations [check_placement -verbose -report_file_name $build/reports/cts_violations.txt]
if {$violations > 0} {
  utl::error FLW 41 "$violations placement violations, see reports/cts_violations.txt"
}

# The trunk runs from the port to the hub at double spacing. It keeps the
# default width, because the kit's width tables have no double width (M5
# takes 0.024 or 0.12 um), and a double-width trunk broke the RECTONLY rule
# at its vias in detailed routing. The rule is set after the repair, which
# can stop on nets that carry one (ODB-0445).
set tech [ord::get_db_tech]
set spacings {}
lassign [split $::env(ROUTING_CLOCK_LAYERS) -] lowest highest
for {set level [[$tech findLayer $lowest] getRoutingLevel]} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  lappend spacings [$layer getName] [expr {2 * [microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -spacing $spacings
set trunk_lines {}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk_lines "trunk net [$net getName]"
}

read_mode_constraints func
set_clocked_parasitics
estimate_parasitics -placement
global_connect

tee -variable latency -quiet {report_clock_latency}
tee -variable skew -quiet {report_clock_skew}
write_summary cts [concat $group_lines $balance_lines $restitch_lines $macro_lines $trunk_lines [list "" $latency $skew]]
write_stage cts
