# Usage: SCAN_EN_ODB=final.odb SCAN_EN_SPEF=final.spef LIB_CORNER=SS|FF (flow settings exported)
#   openroad -no_splash -threads N -exit scripts/scan_en_tree.tcl
# The scan_en tree in mode shift, read as written: its insertion from its
# first buffer to every scan enable, clock-gate test enable and memory gate input,
# and the worst hold through it.

source flow/common.tcl

foreach name {SCAN_EN_ODB SCAN_EN_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    utl::error FLW 320 "$name names no file"
  }
}
read_db $::env(SCAN_EN_ODB)
read_timing_libraries
read_spef $::env(SCAN_EN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)

# endpoints of the tree, found through its buffers
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set ends {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master] && ![string match spare_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend ends [list $iterm $master]
    }
  }
}
if {[llength $ends] == 0} {
  utl::error FLW 321 "scan_en reaches no pin"
}

# The port's input delay counts from a register's clock pin, which leaves
# the port itself without an arrival, so the tree is timed from the input
# of its first buffer.
set first [lindex [lsort [lmap iterm [[lindex $nets 0] getITerms] {
  expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]] 0]
set start [get_property [get_pins $first] arrival_max_rise]
set start_min [get_property [get_pins $first] arrival_min_rise]
if {![string is double -strict $start] || ![string is double -strict $start_min] || abs($start) > 1e20} {
  utl::error FLW 322 "no arrival at $first"
}
set kinds {}
foreach end $ends {
  lassign $end iterm master
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set kind [expr {[regexp {^SDF} $master] ? "scan enables" : ([regexp {^ICG} $master] ? "clock-gate test enables" : "memory gates and other")}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set hold [get_property $pin slack_min]
  foreach value [list $late $early $hold] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      utl::error FLW 323 "[get_full_name $pin] has no arrival or slack"
    }
  }
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list 0 Inf -Inf Inf]
  }
  lassign [dict get $kinds $kind] count earliest latest slack
  dict set kinds $kind [list [incr count] [expr {min($earliest, $early - $start_min)}] [expr {max($latest, $late - $start)}] \
    [expr {min($slack, $hold)}]]
}

puts [format "scan_en tree at %s from %s: %d buffers, %d loads" $::env(LIB_CORNER) $first [expr {[llength $nets] - 1}] [llength $ends]]
puts [format "%-26s %6s %12s %12s %14s" loads count "earliest ps" "latest ps" "hold slack ps"]
dict for {kind values} $kinds {
  lassign $values count earliest latest slack
  puts [format "%-26s %6d %12.1f %12.1f %14.1f" $kind $count $earliest $latest $slack]
}
