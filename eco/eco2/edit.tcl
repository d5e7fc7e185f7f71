source [file join [file dirname [info script]] common.tcl]

# One corner in the session, as sign-off times it: hold at FF decides the
# repair of the new paths.
read_db $start
read_timing_libraries
set ::clock_tree_built 1
eco2_read_mode func
read_spef $::env(ECO2_SPEF)
set block [ord::get_db_block]

set_routing_layers -signal $::env(ECO2_SIGNAL_LAYERS) -clock $::env(ROUTING_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set signals [eco2_signals]
foreach {role value} $signals {
  if {$role eq "decide_load"} {
    puts "eco2: signal $role [[$value getInst] getName]/[[$value getMTerm] getName] on [[$value getNet] getName]"
  } else {
    puts "eco2: signal $role [$value getName] driven by [[[eco2_driver $value] getInst] getName]"
  }
}

# the flop
# Candidates stand within reach of the address decode. Each is scored by its
# clock arrival against the mean of the registers that it talks to (ps) plus
# its distance from the decode (um).
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

set talkers [list [eco2_register {^reg_we\$}] [eco2_register {^rst_config\$}] {*}[eco2_address_registers]]
foreach inst [$block getInsts] {
  if {[regexp {^u_decision\.stage_(flip|fault|toggle)} [$inst getName]] && [eco2_is_register $inst]} {
    lappend talkers $inst
  }
}
set total 0.0
foreach inst $talkers {
  set total [expr {$total + [clock_arrival $inst]}]
}
set mean_arrival [expr {$total / [llength $talkers]}]
puts [format "eco2: %d registers talk to the enable, mean clock arrival %.1f ps at FF" [llength $talkers] $mean_arrival]

set decode_point [eco2_center [[eco2_driver [dict get $signals decode]] getBBox]]
set reach [ord::microns_to_dbu $::env(ECO2_FLOP_REACH)]
set best ""
foreach inst [eco2_unused_of flop] {
  set group [eco2_group_of $inst]
  if {[llength [eco2_unused_of nand $group]] == 0 || [llength [eco2_unused_of aoi $group]] == 0} {
    continue
  }
  set distance [eco2_distance [eco2_center [$inst getBBox]] $decode_point]
  if {$distance > $reach} {
    continue
  }
  set skew [expr {abs([clock_arrival $inst] - $mean_arrival)}]
  set score [expr {$skew + [ord::dbu_to_microns $distance]}]
  puts [format "eco2: candidate %-16s skew %5.1f ps, %5.1f um from the decode" [$inst getName] $skew [ord::dbu_to_microns $distance]]
  if {$best eq "" || $score < $best_score} {
    set best $inst
    set best_score $score
  }
}
if {$best eq ""} {
  utl::error FLW 340 "no spare group with a flop, a NAND2 and an AOI22 within $::env(ECO2_FLOP_REACH) um of the decode"
}
set flop $best
set group [eco2_group_of $flop]
dict set cells flop $flop
dict set cells nand [lindex [eco2_unused_of nand $group] 0]
dict set cells aoi [lindex [eco2_unused_of aoi $group] 0]

# The inverter of reg_we stands beside its register, so that the register's
# own net stays short, and the AO22 beside the decide cone.
set reg_we_point [eco2_center [[eco2_driver [dict get $signals reg_we_n]] getBBox]]
dict set cells inverter [eco2_nearest_spare inv $reg_we_point]
dict set cells ao [eco2_nearest_spare ao [eco2_center [[dict get $signals decide_load] getBBox]]]

# tie nets that the used inputs leave
proc tie_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_low* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set touched {}
dict for {role inst} $cells {
  foreach name [tie_nets $inst] {
    dict set touched $name 1
  }
  puts [format "eco2: %-8s %-18s %s" $role [$inst getName] [[$inst getMaster] getName]]
}

# netlist edit, then the chain
foreach net [eco2_connect $signals $cells] {
  dict set touched [$net getName] 1
}
foreach net [eco2_join_chain [$flop getName]] {
  dict set touched [eco2_net_name $net] 1
}

# hold on the new paths
# Every register input on a changed net is checked at FF. A failing pin gets
# a spare BUFx2 from the nearest group in front of it, a stage a round.
proc failing_holds {nets target} {
  set failing {}
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [string match spare_*_low* $name]} {
      continue
    }
    foreach load [eco2_loads $net] {
      if {![eco2_is_register [$load getInst]] || [[$load getMTerm] getName] eq "CLK"} {
        continue
      }
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $target} {
        lappend failing [list $load $slack]
      }
    }
  }
  return $failing
}

set buffers {}
for {set round 0} {$round < $::env(ECO2_HOLD_ROUNDS)} {incr round} {
  set failing [failing_holds [dict keys $touched] $::env(ECO2_HOLD_TARGET)]
  puts "eco2: hold round $round, [llength $failing] pins under $::env(ECO2_HOLD_TARGET) ps at FF"
  if {[llength $failing] == 0} {
    break
  }
  foreach item $failing {
    lassign $item load slack
    set net [$load getNet]
    set buffer [eco2_nearest_spare buf [eco2_center [$load getBBox]]]
    foreach name [tie_nets $buffer] {
      dict set touched $name 1
    }
    set output [odb::dbNet_create $block eco2_hold_[llength $buffers]]
    eco2_attach [$buffer findITerm A] $net
    eco2_attach [$buffer findITerm Y] $output
    eco2_attach $load $output
    dict set touched [$output getName] 1
    lappend buffers $buffer
    puts [format "eco2:   %-40s %6.1f ps, %s in front" "[[$load getInst] getName]/[[$load getMTerm] getName]" $slack [$buffer getName]]
  }
}
set failing [failing_holds [dict keys $touched] $::env(ECO2_HOLD_TARGET)]
if {[llength $failing] > 0} {
  utl::error FLW 341 "[llength $failing] pins of the new paths still under the hold target"
}

# spans of the new and changed nets; an x1 spare drives no long one
set stream [open $eco/reports/eco2_nets.txt w]
puts $stream [format "%-28s %-24s %8s %6s" net driver span_um loads]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set driver [eco2_driver $net]
  set master [expr {$driver eq "" ? "-" : [[[$driver getInst] getMaster] getName]}]
  set span [eco2_span $net]
  puts $stream [format "%-28s %-24s %8.1f %6d" $name $master $span [llength [eco2_loads $net]]]
  if {[regexp {x1_} $master] && [string match "spare_*" [[$driver getInst] getName]] && $span > $::env(ECO2_X1_REACH)} {
    utl::error FLW 342 "$name is driven by an x1 spare over $span um"
  }
}
close $stream

set stream [open $eco/enable_flop.txt w]
puts $stream [$flop getName]
close $stream
set stream [open $eco/eco2_cells.txt w]
dict for {role inst} $cells {
  puts $stream "$role [$inst getName] [[$inst getMaster] getName]"
}
foreach buffer $buffers {
  puts $stream "hold [$buffer getName] [[$buffer getMaster] getName]"
}
close $stream
set stream [open $eco/eco2_touched.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "eco2: [dict size $cells] spare cells and [llength $buffers] spare buffers used, [dict size $touched] nets touched"

global_route -end_incremental -congestion_report_file $eco/reports/eco2_edit_congestion.rpt
write_guides $eco/eco2_edit.guide
write_db $eco/eco2_edit.odb
