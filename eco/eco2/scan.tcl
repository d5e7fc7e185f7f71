# The enable flop joins a scan chain of 924 flops. Chains are traced from
# the scan_in ports through buffers and inverters, so generated net and
# buffer names play no part.

proc eco2_pin_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {abs(([$a xMin] + [$a xMax]) / 2 - ([$b xMin] + [$b xMax]) / 2)
    + abs(([$a yMin] + [$a yMax]) / 2 - ([$b yMin] + [$b yMax]) / 2)}]
}

proc eco2_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc eco2_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco2_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan loads reached from a net: {flop SI-pin inversions} or
# {port name inversions}. Functional loads end the search.
proc eco2_scan_loads {start} {
  set found {}
  set pending [list [list $start 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm $inversions]
      } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
        set output [eco2_output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set step [regexp {^(INV|CKINV)} $master]
          lappend pending [list [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# Each chain as a list of {flop si_pin inversions}, where inversions count
# from scan_in to the flop's SI.
proc eco2_trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  set seen {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 440 "scan_in\[$chain\] has no net"
    }
    set members {}
    set inversions 0
    while {1} {
      set loads [eco2_scan_loads $net]
      if {[llength $loads] != 1} {
        utl::error FLW 441 "chain $chain has [llength $loads] scan loads after [llength $members] flops"
      }
      lassign [lindex $loads 0] kind target step
      incr inversions $step
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          utl::error FLW 441 "chain $chain ends at $target"
        }
        break
      }
      set flop [$target getInst]
      if {[dict exists $seen [$flop getName]]} {
        utl::error FLW 442 "[$flop getName] is reached twice by the chains"
      }
      dict set seen [$flop getName] 1
      lappend members [list $flop $target $inversions]
      set output [$flop findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        utl::error FLW 441 "chain $chain breaks at [$flop getName], which drives no net"
      }
      set net [$output getNet]
      incr inversions
    }
    dict set chains $chain $members
  }
  if {[dict size $chains] == 0} {
    utl::error FLW 440 "no scan_in ports"
  }
  return $chains
}

proc eco2_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [eco2_driver_iterm $net]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

# scan_en and the buffers that carry it, with the SE pins on each net
proc eco2_scan_en_branches {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 443 "no net on port scan_en"
  }
  set nets [list [$port getNet]]
  set branches {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        lappend loads $iterm
      } elseif {[string match BUF* $master]} {
        set output [eco2_output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
          lappend nets [$output getNet]
        }
      }
    }
    if {[llength $loads] > 0} {
      dict set branches $net $loads
    }
  }
  return $branches
}

proc eco2_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The spare tie nets are dont_touch. The mark is lifted for the move and
# put back, because the tie cell keeps its other loads.
proc eco2_move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    puts "eco2: scan disconnect [$old getName] [eco2_pin_name $iterm]"
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  puts "eco2: scan connect [$net getName] [eco2_pin_name $iterm]"
  return $old
}

proc eco2_join_chain {name} {
  set block [ord::get_db_block]
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    utl::error FLW 444 "no instance $name"
  }

  # the flop must be a spare scan flop with its scan pins still tied
  if {![string match spare_* $name] || ![string match SDFH* [[$flop getMaster] getName]]} {
    utl::error FLW 444 "$name is not a spare SDFH flop"
  }
  set flop_si [$flop findITerm SI]
  set flop_se [$flop findITerm SE]
  set flop_qn [$flop findITerm QN]
  if {![eco2_tie_net [$flop_si getNet]] || ![eco2_tie_net [$flop_se getNet]]} {
    utl::error FLW 444 "$name is not an unused spare, its SI or SE is off the tie net"
  }
  if {[[$flop findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 444 "$name has no clock"
  }

  # cheapest hop among the chains of 924 flops
  set chains [eco2_trace_chains]
  set best ""
  set best_cost Inf
  dict for {chain members} $chains {
    if {[llength $members] != 924} {
      continue
    }
    for {set position 1} {$position < [llength $members]} {incr position} {
      set si [lindex $members $position 1]
      set driver [eco2_driver_iterm [$si getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      set cost [expr {[eco2_pin_distance $driver $flop_si] + [eco2_pin_distance $flop_qn $si]
        - [eco2_pin_distance $driver $si]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $chain $position $driver $si]
      }
    }
  }
  if {$best eq ""} {
    set lengths [lmap members [dict values $chains] {llength $members}]
    utl::error FLW 445 "no chain of 924 flops, the chains hold $lengths"
  }
  lassign $best chain position driver next_si
  set previous [lindex [dict get $chains $chain] [expr {$position - 1}] 0]
  set next [$next_si getInst]
  puts [format "eco2: scan hop chain %d position %d %s -> %s added %.3f um" $chain $position \
    [$previous getName] [$next getName] [eco2_microns $best_cost]]

  # nearest scan_en branch by its nearest SE load
  set branch ""
  set branch_distance Inf
  dict for {net loads} [eco2_scan_en_branches] {
    foreach load $loads {
      set distance [eco2_pin_distance $load $flop_se]
      if {$distance < $branch_distance} {
        set branch_distance $distance
        set branch $net
      }
    }
  }
  if {$branch eq ""} {
    utl::error FLW 446 "no scan_en branch drives an SE pin"
  }
  puts [format "eco2: scan enable branch %s nearest SE %.3f um" [$branch getName] \
    [eco2_microns $branch_distance]]

  # The functional edit may already drive the enable net from QN, and the
  # next SI then joins that net, because a pin sits on one net only.
  set scan_net [$next_si getNet]
  set changed [list $scan_net]
  lappend changed [eco2_move_pin $flop_si $scan_net]
  set output [$flop_qn getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block eco2_scan_$name]
    if {$output eq "NULL"} {
      utl::error FLW 447 "net eco2_scan_$name exists already"
    }
    $flop_qn connect $output
    puts "eco2: scan connect [$output getName] [eco2_pin_name $flop_qn]"
  }
  eco2_move_pin $next_si $output
  lappend changed $output
  lappend changed [eco2_move_pin $flop_se $branch] $branch

  # the join is read back from the netlist
  set members [dict get [eco2_trace_chains] $chain]
  if {[llength $members] != 925 || [lindex $members $position 0] ne $flop} {
    utl::error FLW 448 "$name is not at position $position of chain $chain after the join"
  }
  return [lsort -unique [lmap net $changed {$net getName}]]
}

# chain record in the format of the flow's restitch
proc eco2_write_chains {file} {
  set record [open $file w]
  puts $record "chain position instance inverted"
  dict for {chain members} [eco2_trace_chains] {
    set position 0
    foreach member $members {
      lassign $member flop si inversions
      puts $record "$chain $position [$flop getName] [expr {$inversions % 2}]"
      incr position
    }
  }
  close $record
}
