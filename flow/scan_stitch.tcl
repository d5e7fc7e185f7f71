source [file join [file dirname [info script]] common.tcl]

load_stage global_place
read_mode_constraints func
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Drop a driver whose net lost its last load, and go on up the cone while
# it holds only buffers and tie cells.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    set input NULL
    if {$driver ne "NULL"} {
      if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        return
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 20 "only $flop_count scan flops for $chain_count chains"
}

# The core is cut into as many vertical slices as chains, each with an
# equal share of flops. A chain climbs the west half of its slice and comes
# back down the east half, so that both of its ends are at the south edge
# where the scan ports are. Within a half it snakes across bands of two rows.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set slice [lsort -integer -index 1 [lrange $flops $start [expr {$end - 1}]]]
  set start $end
  set half [expr {([llength $slice] + 1) / 2}]
  set order {}
  foreach part [list [lrange $slice 0 [expr {$half - 1}]] [lrange $slice $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set across [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst [expr {$direction * $row}] $across]
    }
    set keyed [lsort -integer -index 2 $keyed]
    foreach flop [lsort -integer -index 1 $keyed] {
      lappend order [lindex $flop 0]
    }
  }
  lappend chains $order
}

# stitch
set record [open $build/scan_chains.txt w]
puts $record "chain position instance inverted"
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 21 "no scan_in or scan_out port for chain $chain"
  }

  # chain input, through the port buffer
  set in_net [$scan_in getNet]
  set first_load NULL
  foreach iterm [$in_net getITerms] {
    set first_load $iterm
  }
  if {[llength [$in_net getITerms]] == 1 && [regexp {^BUF} [[[$first_load getInst] getMaster] getName]]} {
    set previous [output_net [$first_load getInst]]
  } else {
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$buffer findITerm Y] connect $previous
    lassign [center [lindex $order 0]] x y
    place_near $buffer $x $y
  }

  set position 0
  foreach flop $order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
    puts $record "$chain $position [$flop getName] [expr {$position % 2}]"
    incr position
  }

  # The RTL ties scan_out low. The tie goes, and the last flop drives the
  # port through a buffer of its own.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {[$old_net getName] eq [$scan_out getName]} {
    $old_net rename "scan_chain_${chain}_tie"
  }
  remove_dead_driver $old_net
  set out_net [odb::dbNet_create $block [$scan_out getName]]
  if {$out_net eq "NULL"} {
    utl::error FLW 22 "cannot create the net of [$scan_out getName]"
  }
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [center [lindex $order end]] x y
  place_near $buffer $x $y

  lappend summary [format "chain %d  %-12s %-12s %5d flops" $chain [$scan_in getName] [$scan_out getName] [llength $order]]
}
close $record

# spare cells, outside the chains
if {$::env(SPARE_PITCH) > 0} {
  source [file join [file dirname [info script]] spares.tcl]
  lappend summary {*}[insert_spare_groups]
}
global_connect

write_summary scan_stitch $summary
write_stage scan_stitch
