# Usage: HOLD_DATABASE=file.odb HOLD_SPEF=file.spef HOLD_OUT=file.tsv
#   openroad -no_splash -threads N -exit scripts/hold_margin.tcl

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

# the corners that route repair loads
set ::env(TIMING_CORNERS) $::env(ECO_CORNERS)

# common.tcl sets the thread count again, so it is kept at -threads
set ::env(NUM_THREADS) [thread_count]

source $flow_dir/common.tcl
source $flow_dir/corners.tcl

proc fail {message} {
  puts "FAIL hold_margin: $message"
  exit 1
}

foreach name {HOLD_DATABASE HOLD_SPEF HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {HOLD_DATABASE HOLD_SPEF} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "cannot read $::env($name)"
  }
}
if {"FF" ni [split $::env(TIMING_CORNERS)]} {
  fail "FF is not among the corners $::env(TIMING_CORNERS)"
}

# func as route repair times it
read_db $::env(HOLD_DATABASE)
read_corner_libraries
set ::clock_tree_built 1
set unmatched [read_mode_constraints func]
if {$unmatched > 0} {
  fail "$unmatched constraints matched nothing"
}

foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $::env(HOLD_SPEF)
}
unset_case_analysis [get_ports scan_en]

# The kit's unused memory outputs drive no load and stay unannotated, so
# only a driver with loads and no parasitics fails the session.
tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  fail "cannot read report_parasitic_annotation"
}
set loaded 0
foreach line [lrange [split $text \n] 1 $count] {
  set name [string trim $line]
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "cannot find unannotated driver '$name'"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
  }
}
if {$loaded > 0} {
  fail "$loaded drivers with loads have no parasitics in $::env(HOLD_SPEF)"
}

# worst FF hold path of every endpoint, in ps
set slacks {}
foreach end [find_timing_paths -path_delay min -scenes FF -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [$end pin]
  set name [get_full_name $pin]
  set slack [sta::time_sta_ui [$end slack]]
  if {[dict exists $slacks $name] && [lindex [dict get $slacks $name] 0] <= $slack} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set kind port
  } else {
    set port [get_property $pin lib_pin_name]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
      set kind macro
    } elseif {$port eq "SI"} {
      set kind scan_in
    } elseif {$port eq "D"} {
      set kind data
    } else {
      set kind other
    }
  }
  dict set slacks $name [list $slack $kind]
}
if {![dict size $slacks]} {
  fail "no FF hold endpoints"
}

set stream [open $::env(HOLD_OUT) w]
puts $stream "endpoint\tslack_ps\tclass"
dict for {name entry} $slacks {
  puts $stream [format "%s\t%.3f\t%s" $name {*}$entry]
}
close $stream
puts [format "%s: FF hold worst %.2f ps, %d endpoints, written to %s" \
  $::env(HOLD_DATABASE) [worst_slack -scene FF -min] [dict size $slacks] $::env(HOLD_OUT)]
