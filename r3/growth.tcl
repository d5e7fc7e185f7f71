# Usage: GROWTH_NETLIST=npd.v GROWTH_SDC=func.sdc GROWTH_OUT=file.tsv
#    or: GROWTH_DATABASE=file.odb GROWTH_SPEF=file.spef GROWTH_SDC=func.sdc GROWTH_OUT=file.tsv
#   openroad -no_splash -threads N -exit r3/growth.tcl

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
  puts "FAIL growth: $message"
  exit 1
}

set routed [expr {![info exists ::env(GROWTH_NETLIST)]}]
set inputs [expr {$routed ? {GROWTH_DATABASE GROWTH_SPEF GROWTH_SDC} : {GROWTH_NETLIST GROWTH_SDC}}]
foreach name [concat $inputs GROWTH_OUT] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name $inputs {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "cannot read $::env($name)"
  }
}
set ::env(SDC_FUNC) $::env(GROWTH_SDC)

# the synthesized netlist with an ideal clock, or the routed database
if {$routed} {
  read_db $::env(GROWTH_DATABASE)
  read_timing_libraries
  set ::clock_tree_built 1
} else {
  read_physical_libraries
  read_timing_libraries
  read_verilog $::env(GROWTH_NETLIST)
  link_design npd
}
set unmatched [read_mode_constraints func]
if {$unmatched > 0} {
  fail "$unmatched constraints matched nothing"
}

# The stage budget takes the 5% derate as an item of its own, so the
# delays are measured without it.
unset_timing_derate

if {$routed} {
  read_spef $::env(GROWTH_SPEF)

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
    fail "$loaded drivers with loads have no parasitics in $::env(GROWTH_SPEF)"
  }
}

# flops, not macros, and the clock gates' enables beside their D pins
set flops {}
foreach cell [all_registers -cells] {
  if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    lappend flops $cell
  }
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set data_pins [concat [get_pins -of_objects $flops -filter "name == D"] [get_pins -of_objects $gates -filter "name == ENA"]]

# Arrivals count from the launch clock pin, so the clock tree's latency
# is left out and clock-to-Q is kept. An ideal clock reaches every pin at
# the edge. Pin arrivals are read before the paths are found, because
# reading them afterwards frees the paths.
worst_slack -max
set launch {}
foreach pin [get_pins -of_objects $flops -filter is_register_clock] {
  dict set launch [get_full_name [get_cells -of_objects $pin]] \
    [expr {$routed ? [get_property $pin arrival_max_rise] : 0.0}]
}
set path_ends [find_timing_paths -path_delay max -from $flops -to $data_pins \
  -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $path_ends]} {
  fail "no register-to-register paths"
}
set stream [open $::env(GROWTH_OUT) w]
puts $stream "unit\tendpoint\tstartpoint\tdelay_ps\tclock_to_q_ps\tsetup_ps\tslack_ps\tcells\thold_cells"
foreach path_end $path_ends {
  set start [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  set clock [dict get $launch $start]
  set points [get_property $path_end points]
  set clock_to_q [expr {[get_property [lindex $points 0] arrival] - $clock}]

  # cells after the launch flop, and the hold repair's buffers among them
  set cells 0
  set hold 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr cells
      if {[string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
        incr hold
      }
    }
  }
  set endpoint [string map {\\ {}} [get_full_name [get_cells -of_objects [$path_end pin]]]]
  set unit [expr {[string match *.* $endpoint] ? [lindex [split $endpoint .] 0] : "top"}]
  if {[get_property [$path_end pin] lib_pin_name] eq "ENA"} {
    set unit "clock gates"
  }
  puts $stream [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%d" $unit $endpoint \
    [string map {\\ {}} $start] \
    [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $clock}] $clock_to_q \
    [sta::time_sta_ui [$path_end margin]] [sta::time_sta_ui [$path_end slack]] $cells $hold]
}
close $stream
puts "growth: [llength $path_ends] endpoints written to $::env(GROWTH_OUT)"
