source flow/common.tcl

set stage $::env(STAGE)
set out $::env(TRIAL_OUT)
file mkdir $out
load_stage $stage
if {[info exists ::env(TRIAL_SPEF)] && $::env(TRIAL_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_mode_constraints func
  read_spef $::env(TRIAL_SPEF)
} else {
  read_mode_constraints func
  set_wire_parasitics
  estimate_parasitics -placement
}
if {[llength $::unmatched_constraints] > 0} {
  utl::error FLW 101 "constraints matched nothing: [lindex $::unmatched_constraints 0]"
}
set block [ord::get_db_block]

proc unit_of {name} {
  if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^g_weight\[} $name]} {
    return u_weight
  }
  return top
}

proc flavor_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    return $flavor
  }
  return ""
}

# endpoints: register data pins, clock-gate enables, macro inputs and
# output ports
proc endpoint_line {stream kind name pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return
  }
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  puts $stream [format "%s %s %s %.1f %.1f %s" [unit_of $name] $kind $name $slack \
    [sta::time_sta_ui [$path data_arrival_time]] [get_full_name [get_property $path startpoint]]]
}

set endpoints [open $out/endpoints.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    set pin [get_pins -quiet "$name/D"]
    if {$pin ne ""} {
      endpoint_line $endpoints register $name $pin
    }
  } elseif {[regexp {^ICG} [$master getName]]} {
    endpoint_line $endpoints gate $name [get_pins "$name/ENA"]
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        endpoint_line $endpoints macro $name [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
foreach port [all_outputs] {
  endpoint_line $endpoints output [get_full_name $port] $port
}
close $endpoints

# clock network, left out of the cell slacks
set clock_cells {}
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# every standard cell with its worst output slack
set cells [open $out/cells.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set kind logic
  if {[dict exists $clock_cells [$inst getName]]} {
    set kind clock
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set kind flop
  } elseif {[regexp {^TIE} $master]} {
    set kind tie
  }
  set slack INF
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$value ne "" && $value ne "INF" && ($slack eq "INF" || $value < $slack)} {
        set slack $value
      }
    }
  }
  puts $cells [format "%s %s %s %s" [$inst getName] $kind [flavor_of $master] $slack]
}
close $cells

# worst paths of each unit
set worst [open $out/paths.txt w]
set pins_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {$pin ne ""} {
      dict lappend pins_of [unit_of [$inst getName]] $pin
    }
  } elseif {[regexp {^ICG} $master]} {
    dict lappend pins_of "[unit_of [$inst getName]]/gates" [get_pins "[$inst getName]/ENA"]
  }
}
foreach unit [lsort [dict keys $pins_of]] {
  foreach path [find_timing_paths -to [dict get $pins_of $unit] -path_delay max -group_path_count 5 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $worst [format "%-12s %7.1f %7.1f %3d %s -> %s" $unit [get_property $path slack] \
      [sta::time_sta_ui [$path data_arrival_time]] [llength [get_property $path points]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $worst
puts "trial report of $stage written to $out"
