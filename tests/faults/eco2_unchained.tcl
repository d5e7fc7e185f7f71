# deliberate test bug: the enable flop leaves its scan chain, the next flop
# takes its SI from the previous flop again and the enable flop's SI and SE
# go back to a tie net, as on an unused spare
read_db build/eco2/final.odb
set block [ord::get_db_block]
set stream [open build/eco2/enable_flop.txt]
set name [string trim [read $stream]]
close $stream
set flop [$block findInst $name]
if {$name eq "" || $flop eq "NULL"} {
  error "enable flop '$name' of build/eco2/enable_flop.txt is not in build/eco2/final.odb"
}
set flop_si [$flop findITerm SI]
set scan_net [$flop_si getNet]
set output [[$flop findITerm QN] getNet]
if {$scan_net eq "NULL" || $output eq "NULL"} {
  error "$name is in no scan chain"
}

# next SI, through any hold buffers
set next {}
set nets [list $output]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
}
if {[llength $next] != 1} {
  error "$name reaches [llength $next] SI pins, not 1"
}

# nearest tie net
set location [$flop getLocation]
set tie NULL
set best Inf
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set distance [expr {abs([lindex [$inst getLocation] 0] - [lindex $location 0])
    + abs([lindex [$inst getLocation] 1] - [lindex $location 1])}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $distance < $best} {
      set best $distance
      set tie [$iterm getNet]
    }
  }
}
if {$tie eq "NULL"} {
  error "no tie net for $name"
}

# dont_touch marks, as on the spare tie nets, are lifted for the move
proc move_pin {iterm net} {
  foreach touched [list [$iterm getNet] $net] {
    set kept($touched) [$touched isDoNotTouch]
    $touched setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach {touched mark} [array get kept] {
    $touched setDoNotTouch $mark
  }
}

set next [lindex $next 0]
move_pin $next $scan_net
move_pin [$flop findITerm SI] $tie
move_pin [$flop findITerm SE] $tie
write_db build/eco2/final.odb
puts "$name taken out of its chain, [[$next getInst] getName] follows [$scan_net getName] again"
