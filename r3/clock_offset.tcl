# Usage: OFFSET_DATABASE=file.odb OFFSET_SPEF=file.spef OFFSET_SDC=func.sdc OFFSET_OUT=folder
#   openroad -no_splash -threads N -exit r3/clock_offset.tcl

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
set ::env(NUM_THREADS) [thread_count]

source $flow_dir/common.tcl

proc fail {message} {
  puts "FAIL clock_offset: $message"
  exit 1
}

foreach name {OFFSET_DATABASE OFFSET_SPEF OFFSET_SDC OFFSET_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {OFFSET_DATABASE OFFSET_SPEF OFFSET_SDC} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "cannot read $::env($name)"
  }
}
set ::env(SDC_FUNC) $::env(OFFSET_SDC)
file mkdir $::env(OFFSET_OUT)

read_db $::env(OFFSET_DATABASE)
read_timing_libraries
set ::clock_tree_built 1
set unmatched [read_mode_constraints func]
if {$unmatched > 0} {
  fail "$unmatched constraints matched nothing"
}

# The offset is the tree's own, so the derates are taken off, as the
# clock tree check does. Without the uncertainty, a path's clock skew is
# its late launch less its early capture, net of reconvergence.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
read_spef $::env(OFFSET_SPEF)

# the kit's unused memory outputs drive no load and stay unannotated
tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  fail "cannot read report_parasitic_annotation"
}
set loaded 0
foreach name [lrange [split $text \n] 1 $count] {
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
if {$loaded > 0} {
  fail "$loaded drivers with loads have no parasitics in $::env(OFFSET_SPEF)"
}

# register clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    set kind macro
  } elseif {[string match spare_* [get_full_name $cell]]} {
    set kind spare
  } else {
    set kind flop
  }
  dict set sinks [get_full_name $pin] $kind
}

# walk the tree from the port, naming the last clock gate passed
set branch {}
set strays 0
set pending [list [get_nets [[[[ord::get_db_block] findBTerm clk_core] getNet] getName]] free]
while {[llength $pending]} {
  set pending [lassign $pending net gate]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      dict set branch $name $gate
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      incr strays
      continue
    }
    set next [expr {[string match ICG* $master] ? [string map {\\ {}} [get_full_name $cell]] : $gate}]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ni {"" NULL}} {
        lappend pending $output_net $next
      }
    }
  }
}
if {$strays} {
  fail "the clock reaches $strays pins that are neither tree cells nor register clock pins"
}
set unreached [expr {[dict size $sinks] - [dict size $branch]}]
if {$unreached} {
  fail "$unreached register clock pins are not reached from clk_core"
}

# latency from the port at every register clock pin
worst_slack -max
set source [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
set latency {}
set members {}
set others {}
set stream [open $::env(OFFSET_OUT)/latency.tsv w]
puts $stream "pin\tkind\tgate\tlatency_ps"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set value [expr {[get_property $pin arrival_max_rise] - $source}]
  set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  set kind [dict get $sinks $name]
  set gate [dict get $branch $name]
  dict set latency $cell $value
  if {$kind eq "flop"} {
    dict lappend members $gate [get_cells -of_objects $pin]
  } else {
    dict lappend others $kind $value
  }
  puts $stream [format "%s\t%s\t%s\t%.2f" [string map {\\ {}} $name] $kind $gate $value]
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
foreach gate $gates {
  dict set latency [string map {\\ {}} [get_full_name $gate]] \
    [expr {[get_property [get_pins -of_objects $gate -filter "name == CLK"] arrival_max_rise] - $source}]
}
close $stream

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]]
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# launch and capture of a path, the launch branch, both offsets and the slack
proc offsets {path_end} {
  global branch latency
  set start [get_cells -of_objects [get_property $path_end startpoint]]
  set launch [string map {\\ {}} [get_full_name $start]]
  set capture [string map {\\ {}} [get_full_name [get_cells -of_objects [$path_end pin]]]]
  set launch_gate [dict get $branch [get_full_name [get_pins -of_objects $start -filter is_register_clock]]]
  set tree_offset [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
  set timed_offset [expr {-[sta::time_sta_ui [$path_end clk_skew]]}]
  return [list $launch $capture $launch_gate $tree_offset $timed_offset [sta::time_sta_ui [$path_end slack]]]
}

# worst path into each capture flop from every other branch, and from
# its own for comparison
set crossings {}
set stream [open $::env(OFFSET_OUT)/crossings.tsv w]
puts $stream "launch\tcapture\tlaunch_gate\tcapture_gate\ttree_offset_ps\ttimed_offset_ps\tslack_ps"
foreach capture_gate [dict keys $members] {
  set data_pins [get_pins -of_objects [dict get $members $capture_gate] -filter "name == D"]
  foreach side {other own} {
    set launch_cells {}
    dict for {gate cells} $members {
      if {($gate eq $capture_gate) == ($side eq "own")} {
        lappend launch_cells {*}$cells
      }
    }
    foreach path_end [find_timing_paths -path_delay max -from $launch_cells -to $data_pins \
        -group_path_count 1000000 -endpoint_path_count 1] {
      lassign [offsets $path_end] launch capture launch_gate tree_offset timed_offset slack
      if {$side eq "own"} {
        set kind "same branch"
      } elseif {$launch_gate eq "free"} {
        set kind "free to gated"
      } elseif {$capture_gate eq "free"} {
        set kind "gated to free"
      } else {
        set kind "gated to another gate"
      }
      dict lappend crossings $kind [list $tree_offset $timed_offset $slack $launch $capture]
      puts $stream [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $launch $capture $launch_gate $capture_gate \
        $tree_offset $timed_offset $slack]
    }
  }
}

# Every enable is checked at its gate's clock pin, which sits higher in
# the tree than the flops that launch the enable.
foreach path_end [find_timing_paths -path_delay max -from [concat {*}[dict values $members]] \
    -to [get_pins -of_objects $gates -filter "name == ENA"] -group_path_count 1000000 -endpoint_path_count 1] {
  lassign [offsets $path_end] launch capture launch_gate tree_offset timed_offset slack
  dict lappend crossings "flop to gate enable" [list $tree_offset $timed_offset $slack $launch $capture]
  puts $stream [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $launch $capture $launch_gate enable \
    $tree_offset $timed_offset $slack]
}
close $stream
if {![dict size $crossings]} {
  fail "no path crosses between branches"
}

set report [open $::env(OFFSET_OUT)/clock_offset.txt w]
puts $report "clock latency from clk_core at register clock pins, SS with parasitics, no derates"
puts $report [format "%-40s %6s %8s %8s %8s %8s  %s" branch flops min mean max "gate CLK" "units (flops)"]
set gated {}
foreach gate [concat free [lsort [lsearch -all -inline -not [dict keys $members] free]]] {
  set cells [dict get $members $gate]
  set values {}
  set units {}
  foreach cell $cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    lappend values [dict get $latency $name]
    dict incr units [expr {[string match *.* $name] ? [lindex [split $name .] 0] : "top"}]
  }
  if {$gate ne "free"} {
    lappend gated {*}$values
  }
  set listed [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {string cat "$unit $count"}]
  set gate_clock [expr {$gate eq "free" ? "-" : [format %.1f [dict get $latency $gate]]}]
  puts $report [format "%-40s %6d %8.1f %8.1f %8.1f %8s  %s" $gate [llength $values] {*}[summary $values] \
    $gate_clock [join $listed ", "]]
}
puts $report [format "%-40s %6d %8.1f %8.1f %8.1f" "gated, all gates" [llength $gated] {*}[summary $gated]]
dict for {kind values} $others {
  puts $report [format "%-40s %6d %8.1f %8.1f %8.1f %8s  not counted above" "${kind}s" [llength $values] {*}[summary $values] -]
}

puts $report ""
puts $report "capture less launch clock latency on the worst path into each capture flop from another branch"
puts $report "(same branch for comparison; a gate enable is captured at its gate's clock pin)"
puts $report "(tree: late arrivals at both pins; timed: early capture less late launch, net of reconvergence;"
puts $report " slack without uncertainty or derates)"
puts $report [format "%-22s %-6s %6s %8s %8s %8s %8s %8s %9s  %s" kind basis paths worst p10 median p90 max negative \
  "worst-slack path: offset, slack, launch -> capture"]
foreach kind {"free to gated" "gated to free" "gated to another gate" "same branch" "flop to gate enable"} {
  if {![dict exists $crossings $kind]} {
    continue
  }
  set paths [dict get $crossings $kind]
  lassign [lindex [lsort -real -index 2 $paths] 0] tree_offset timed_offset slack launch capture
  foreach basis {tree timed} column {0 1} worst_offset [list $tree_offset $timed_offset] {
    set offsets [lmap path $paths {lindex $path $column}]
    set negative 0
    foreach offset $offsets {
      if {$offset < 0} {
        incr negative
      }
    }
    puts $report [format "%-22s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %9d  %.1f, %.1f, %s -> %s" $kind $basis [llength $paths] \
      [percentile $offsets 0] [percentile $offsets 0.1] [percentile $offsets 0.5] [percentile $offsets 0.9] \
      [percentile $offsets 1] $negative $worst_offset $slack $launch $capture]
  }
}
close $report
puts "clock_offset: written to $::env(OFFSET_OUT)"
