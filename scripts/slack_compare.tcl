# Usage: COMPARE_SPEFS="label=file ..." COMPARE_MODE=func|shift COMPARE_OUT=folder [COMPARE_STYLE=flow|signoff]
#   [COMPARE_CORNERS="SS FF"] [COMPARE_SIGNOFF=timing folder] [COMPARE_LIBERTY=folder]
#   openroad -no_splash -threads N -exit scripts/slack_compare.tcl

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
cd [file dirname $flow_dir]

# settings of the flow, unless the caller exports them
set settings [open $flow_dir/settings.mk]
foreach line [split [read $settings] \n] {
  if {[regexp {^([A-Z_]+)\s*\??=\s*(.*)$} $line -> name value] && ![info exists ::env($name)]} {
    set ::env($name) [string map [list {$(FLOW_HOME)} $::env(FLOW_HOME)] [string trim $value]]
  }
}
close $settings

# corners in reading order
set ::env(TIMING_CORNERS) [expr {[info exists ::env(COMPARE_CORNERS)] ? $::env(COMPARE_CORNERS) : "SS FF"}]
set corners [split $::env(TIMING_CORNERS)]

# common.tcl sets the thread count again, so it is kept at -threads
set ::env(NUM_THREADS) [thread_count]

source $flow_dir/common.tcl
source $flow_dir/corners.tcl

proc fail {message} {
  puts "FAIL slack_compare: $message"
  exit 1
}

foreach name {COMPARE_SPEFS COMPARE_MODE COMPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(COMPARE_MODE)
set style [expr {[info exists ::env(COMPARE_STYLE)] ? $::env(COMPARE_STYLE) : "flow"}]
set out $::env(COMPARE_OUT)
if {$mode ni {func shift}} {
  fail "COMPARE_MODE must be func or shift"
}
if {$style ni {flow signoff}} {
  fail "COMPARE_STYLE must be flow or signoff"
}
set spefs {}
foreach pair $::env(COMPARE_SPEFS) {
  if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $pair -> label path] || ![file readable $path]} {
    fail "cannot read SPEF '$pair'"
  }
  lappend spefs $label $path
}
file mkdir $out

# Sign-off times with its own copy of the SEQ libraries, in which the clock
# gates' CLK to GCLK arc has no when condition. The kit's files are swapped
# for that copy as they are read, so the rest of corners.tcl stays in use.
if {$style eq "signoff"} {
  if {![info exists ::env(COMPARE_LIBERTY)] || ![file isdirectory $::env(COMPARE_LIBERTY)]} {
    fail "the signoff style needs COMPARE_LIBERTY"
  }
  rename read_liberty kit_read_liberty
  proc read_liberty {args} {
    set path [lindex $args end]
    set copy [file join $::env(COMPARE_LIBERTY) [string trimleft $path /]]
    if {[string match *_SEQ_* [file tail $path]]} {
      if {![file exists $copy]} {
        fail "no sign-off copy of $path"
      }
      set path $copy
      incr ::swapped_libraries
    }
    kit_read_liberty {*}[lrange $args 0 end-1] $path
  }
  set ::swapped_libraries 0
}

read_db $build/final.odb
read_corner_libraries
if {$style eq "signoff" && $::swapped_libraries != 3 * [llength $corners]} {
  fail "$::swapped_libraries SEQ libraries swapped, [expr {3 * [llength $corners]}] expected"
}
set ::clock_tree_built 1

# The kit's unused memory outputs drive no load and stay unannotated, so
# only a driver with loads and no parasitics fails the session.
proc read_parasitics {path} {
  foreach corner [split $::env(TIMING_CORNERS)] {
    read_spef -corner $corner $path
  }
  tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "cannot read report_parasitic_annotation after $path"
  }
  set loaded {}
  foreach line [lrange [split $text \n] 1 $count] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[set pin [get_ports -quiet $name]] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "cannot find unannotated driver '$name'"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded [get_full_name $pin]
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics in $path, first [lindex $loaded 0]"
  }
  puts "$path: $count unannotated drivers, none with a load"
}

# Sign-off reads the parasitics ahead of the SDC, so that the register
# nearest the mean clock arrival, which the port delays refer to, is chosen
# on extracted wires. In shift mode it keeps the clock gates as the SDC
# leaves them, where the flow holds their SE pins at 0.
if {$style eq "signoff"} {
  read_parasitics [lindex $spefs 1]
  tee -variable ::sdc_messages [list read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects|matched)} $::sdc_messages]
} else {
  set unmatched [read_mode_constraints $mode]
}
if {$unmatched > 0} {
  fail "$unmatched constraints matched nothing"
}
set reference_pins [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 1}]

proc endpoint_slacks {side corner} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

proc write_slacks {path slacks} {
  set stream [open $path w]
  dict for {pin slack} $slacks {
    puts $stream [format "%s\t%.3f" $pin $slack]
  }
  close $stream
}

# sign-off's own slacks, in ps
proc signoff_slacks {side corner} {
  global mode
  set path [file join $::env(COMPARE_SIGNOFF) $mode $corner sta.tsv]
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set stream [open $path]
  set slacks {}
  set worst {}
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
      dict set slacks [lindex $fields 5] [expr {1000.0 * [lindex $fields 4]}]
    } elseif {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq $side} {
      set worst [expr {1000.0 * [lindex $fields 2]}]
    }
  }
  close $stream
  if {![dict size $slacks] || $worst eq ""} {
    fail "no $side slacks in $path"
  }
  return [list $slacks $worst]
}

proc percentile {sorted share} {
  set position [expr {([llength $sorted] - 1) * $share / 100.0}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, [llength $sorted] - 1)}]
  set first [lindex $sorted $low]
  return [expr {$first + ([lindex $sorted $high] - $first) * ($position - $low)}]
}

# other minus reference, endpoint by endpoint
proc compare {report title reference other {near 50.0}} {
  if {![dict size $reference] || ![dict size $other]} {
    return
  }
  set differences {}
  set missing 0
  dict for {pin slack} $reference {
    if {![dict exists $other $pin]} {
      incr missing
      continue
    }
    lappend differences [list [expr {[dict get $other $pin] - $slack}] $pin $slack [dict get $other $pin]]
  }
  set extra [expr {[dict size $other] - [llength $differences]}]
  puts $report "== $title"
  puts $report "endpoints [llength $differences] common, $missing in reference only, $extra in other only"
  if {![llength $differences]} {
    puts $report "no common endpoint"
    return
  }
  set sorted [lsort -real [lmap item $differences {lindex $item 0}]]
  set spread {}
  foreach share {1 5 25 50 75 95 99} {
    lappend spread [format "p%d %.2f" $share [percentile $sorted $share]]
  }
  puts $report [format "difference ps: min %.2f %s max %.2f" [lindex $sorted 0] [join $spread " "] [lindex $sorted end]]
  set near_margin [lmap item $differences {if {[lindex $item 2] >= $near} continue; lindex $item 0}]
  if {[llength $near_margin]} {
    set close_sorted [lsort -real $near_margin]
    puts $report [format "reference slack below %.0f ps: %d endpoints, difference min %.2f p1 %.2f median %.2f max %.2f" \
      $near [llength $close_sorted] [lindex $close_sorted 0] [percentile $close_sorted 1] \
      [percentile $close_sorted 50] [lindex $close_sorted end]]
  }
  puts $report "worst 20 (difference, reference, other, endpoint):"
  foreach item [lrange [lsort -real -index 0 $differences] 0 19] {
    lassign $item difference pin slack other_slack
    puts $report [format "  %8.2f %9.2f %9.2f  %s" $difference $slack $other_slack $pin]
  }
}

set session ${mode}_${style}_[join $corners ""]
set report [open $out/$session.txt w]
puts $report "design build/final.odb, mode $mode, $style style, corners $corners"
puts $report "port delays refer to [join $reference_pins { }]"
set cases [expr {$mode eq "func" ? {case no_case} : {case}}]
set signoff_hold {}
set signoff_setup {}
if {[info exists ::env(COMPARE_SIGNOFF)] && $::env(COMPARE_SIGNOFF) ne ""} {
  if {"FF" in $corners} {
    lassign [signoff_slacks min FF] signoff_hold worst
    puts $report [format "sign-off sta.tsv: FF hold worst %.2f ps" $worst]
  }
  if {"SS" in $corners} {
    lassign [signoff_slacks max SS] signoff_setup worst
    puts $report [format "sign-off sta.tsv: SS setup worst %.2f ps" $worst]
  }
}

set tables {}
foreach {label path} $spefs {
  if {$style ne "signoff" || $path ne [lindex $spefs 1]} {
    read_parasitics $path
  }
  foreach case $cases {
    # The repair on routed wires times func with scan_en free.
    if {$case eq "no_case"} {
      unset_case_analysis [get_ports scan_en]
    }
    set run ${label}_$case
    set hold {}
    set setup {}
    if {"FF" in $corners} {
      set hold [endpoint_slacks min FF]
      write_slacks $out/${session}_${run}_FF_hold.tsv $hold
      puts $report [format "%-20s FF hold worst %.2f ps (%d endpoints)" $run [worst_slack -scene FF -min] [dict size $hold]]
    }
    if {"SS" in $corners} {
      set setup [endpoint_slacks max SS]
      write_slacks $out/${session}_${run}_SS_setup.tsv $setup
      puts $report [format "%-20s SS setup worst %.2f ps (%d endpoints)" $run [worst_slack -scene SS -max] [dict size $setup]]
    }
    dict set tables $run [list $hold $setup]
    if {$case eq "no_case"} {
      set_case_analysis 0 [get_ports scan_en]
    }
  }
}

set runs [dict keys $tables]
set first [lindex $runs 0]
foreach run [lrange $runs 1 end] {
  lassign [dict get $tables $first] first_hold first_setup
  lassign [dict get $tables $run] hold setup
  compare $report "FF hold: $run minus $first" $first_hold $hold
  compare $report "SS setup: $run minus $first" $first_setup $setup
}
if {[dict size $signoff_hold] || [dict size $signoff_setup]} {
  foreach run $runs {
    lassign [dict get $tables $run] hold setup
    compare $report "FF hold: sign-off minus $run" $hold $signoff_hold
    compare $report "SS setup: sign-off minus $run" $setup $signoff_setup
  }
}
close $report
puts "wrote $out/$session.txt"
