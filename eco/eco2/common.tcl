set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir corners.tcl]
source [file join [file dirname [file normalize [info script]]] gates.tcl]
source [file join [file dirname [file normalize [info script]]] scan.tcl]

set eco $::env(ECO2_BUILD)
set start $::env(ECO2_START)

proc eco2_read_mode {mode} {
  set sdc [dict get [list func $::env(ECO2_SDC_FUNC) shift $::env(ECO2_SDC_SHIFT)] $mode]
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages \n] {
    if {[regexp {^\[WARNING STA-\d+\].*(not found|no valid objects|matched)} $line]} {
      utl::error FLW 330 "$mode constraints match nothing: $line"
    }
  }
}

proc eco2_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco2_distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# spare cells by group and kind, unused ones only: every input but the
# clock on a spare tie net and the output open
proc eco2_spares {} {
  if {![info exists ::eco2_spare_cells]} {
    set ::eco2_spare_cells {}
    foreach inst [[eco2_block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        lappend ::eco2_spare_cells $inst
      }
    }
  }
  set spares {}
  foreach inst $::eco2_spare_cells {
    if {![regexp {^spare_(\d+)_([a-z]+)\d+$} [$inst getName] -> group kind] || $kind eq "tie"} {
      continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} {
        set unused 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set unused 0
      }
    }
    if {$unused} {
      dict lappend spares $group $kind $inst
    }
  }
  return $spares
}

# groups' centers, in database units
proc eco2_group_centers {} {
  set sums {}
  foreach inst [[eco2_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      lassign [eco2_center [$inst getBBox]] x y
      if {![dict exists $sums $group]} {
        dict set sums $group {0 0 0}
      }
      lassign [dict get $sums $group] sx sy count
      dict set sums $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
  }
  set centers {}
  dict for {group sum} $sums {
    lassign $sum sx sy count
    dict set centers $group [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  return $centers
}

# the nearest unused spare of a kind to a point
proc eco2_nearest_spare {kind point} {
  set best ""
  foreach inst [eco2_unused_of $kind] {
    set distance [eco2_distance [eco2_center [$inst getBBox]] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 331 "no unused spare $kind left"
  }
  return $best
}

proc eco2_unused_of {kind {group ""}} {
  set found {}
  dict for {name kinds} [eco2_spares] {
    if {$group ne "" && $name ne $group} {
      continue
    }
    foreach {spare_kind inst} $kinds {
      if {$spare_kind eq $kind} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc eco2_group_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  return $group
}

proc eco2_net_name {net} {
  if {[catch {$net getName} name]} {
    return $net
  }
  return $name
}

# pin-to-pin span of a net in microns, and its driver's master
proc eco2_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [eco2_center [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}
