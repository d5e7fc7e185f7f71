# Usage: ARRIVALS_DB=file.odb ARRIVALS_SDC=func.sdc ARRIVALS_CORNER=SS|FF
#   [ARRIVALS_SPEF=file.spef] ARRIVALS_OUT=file.tsv
#   openroad -no_splash -threads N -exit scripts/clock_arrivals.tcl
#
# The late rising clock arrival at every clock sink (register, spare flop,
# clock gate and memory clock pin) and at every tree buffer's input, at one
# corner, without the constraints' derates. Without ARRIVALS_SPEF the wires
# are estimated from placement as the clock tree stage estimates them (clock
# wires on CTS_WIRE_LAYER, M5 unless set). Each line: kind, pin, arrival in
# ps, and the instance that drives the pin's net.

proc fail {message} {
  puts "FAIL clock_arrivals: $message"
  exit 1
}

foreach name {ARRIVALS_DB ARRIVALS_SDC ARRIVALS_CORNER ARRIVALS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ARRIVALS_DB ARRIVALS_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set corner $::env(ARRIVALS_CORNER)
if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ARRIVALS_DB)
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
if {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne ""} {
  if {![file readable $::env(ARRIVALS_SPEF)]} {
    fail "cannot read $::env(ARRIVALS_SPEF)"
  }
  read_spef $::env(ARRIVALS_SPEF)
} else {
  source $platform/setRC.tcl
  set layer [expr {[info exists ::env(CTS_WIRE_LAYER)] ? $::env(CTS_WIRE_LAYER) : "M5"}]
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
}
unset_timing_derate

set out [open $::env(ARRIVALS_OUT) w]
set count 0
foreach {kind pattern} {sink */CLK sink */clk buffer clkbuf_*/A} {
  foreach pin [get_pins -hierarchical -quiet $pattern] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set net [get_nets -of_objects $pin]
    # the trunk's first buffer is driven by the clock port
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    set driver [expr {$driver eq "" ? "port" : [get_full_name $driver]}]
    puts $out [format "%s\t%s\t%.2f\t%s" $kind [get_full_name $pin] $arrival $driver]
    incr count
  }
}
close $out
if {$count == 0} {
  fail "no clock pins in $::env(ARRIVALS_DB)"
}
puts "clock_arrivals: $count pins at $corner written to $::env(ARRIVALS_OUT)"
