# Setup ECO after the Vt recovery, by flavor swaps alone. Every session
# loads one corner and reads the parasitics ahead of the constraints, as
# sign-off does, since the port delays count from the mean clock arrival
# that the constraints take when they are read. vt_recover.tcl runs three
# sessions of this script where VT_SETUP_ECO is set:
#   hold    FF: hold slack at each cell that may be swapped
#   setup   SS: swaps on every path under VT_ECO_SETUP_MARGIN, writes the stage
#   verify  FF: hold after the swaps
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set phase $::env(SETUP_ECO_PHASE)
set ::env(TIMING_CORNERS) [dict get {hold FF setup SS verify FF} $phase]
set corner $::env(TIMING_CORNERS)
load_corner_stage vt_recover
read_spef -corner $corner $build/route_repair_after.spef
set ::clock_tree_built 1
read_mode_constraints func
set block [ord::get_db_block]
set eco_dir $build/setup_eco
file mkdir $eco_dir

# cells that may change flavor: logic off the clock network, no flop, no
# tie cell. A hold cell may change too, under the same hold guard as the
# rest, since one that sits on a setup path can have hold to spare.
proc clock_cells {} {
  set cells {}
  set nets [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]]} {
          continue
        }
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          continue
        }
        dict set cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc swappable {inst clocks} {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $clocks [$inst getName]]} {
    return 0
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|SDF|DFF|ICG|TIE)} $master]} {
    return 0
  }
  return [regexp {_ASAP7_75t_(L|R)$} $master]
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc hold_slack {inst} {
  set slack Inf
  foreach pin [output_pins $inst] {
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

switch $phase {
  hold {
    set clocks [clock_cells]
    set out [open $eco_dir/hold.txt w]
    foreach inst [$block getInsts] {
      if {[swappable $inst $clocks]} {
        puts $out "[$inst getName] [hold_slack $inst]"
      }
    }
    close $out
    set out [open $eco_dir/hold_before.txt w]
    puts $out [worst_slack -min]
    close $out
  }

  setup {
    set clocks [clock_cells]
    set hold {}
    set stream [open $eco_dir/hold.txt]
    foreach line [split [read $stream] \n] {
      if {[llength $line] == 2} {
        dict set hold {*}$line
      }
    }
    close $stream
    if {[dict size $hold] == 0} {
      utl::error FLW 120 "no hold slacks in $eco_dir/hold.txt"
    }

    set margin $::env(VT_ECO_SETUP_MARGIN)
    set guard $::env(VT_ECO_HOLD_GUARD)
    set lines [list [format "setup ECO at SS, parasitics before constraints: wns %.1f ps before" [worst_slack -max]]]
    set swapped {}
    for {set round 0} {$round < 4} {incr round} {
      set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        break
      }
      set step {}
      foreach path $paths {
        foreach point [get_property $path points] {
          set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [dict exists $step $name] || ![dict exists $hold $name]} {
            continue
          }
          if {[dict get $hold $name] < $guard || ![swappable $inst $clocks]} {
            continue
          }
          dict set step $name 1
        }
      }
      if {[dict size $step] == 0} {
        break
      }
      # one flavor faster: RVT to LVT, LVT to SLVT
      foreach name [dict keys $step] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set twin [regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L]
        if {$twin eq $master} {
          set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
        }
        replace_cell $cell $twin
        dict set swapped $name $twin
      }
      lappend lines [format "round %d: %d paths under %.1f ps, %d cells one flavor faster, wns %.1f ps" \
        $round [llength $paths] $margin [dict size $step] [worst_slack -max]]
    }
    set left [llength [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]]
    lappend lines [format "setup ECO: %d cells swapped, wns %.1f ps at SS, %d endpoints left under %.1f ps" \
      [dict size $swapped] [worst_slack -max] $left $margin]
    set out [open $eco_dir/swaps.txt w]
    dict for {name master} $swapped {
      puts $out "$name $master"
    }
    close $out
    set out [open $eco_dir/setup.txt w]
    puts $out [join $lines \n]
    close $out
    write_stage vt_recover
  }

  verify {
    set stream [open $eco_dir/hold_before.txt]
    set before [string trim [read $stream]]
    close $stream
    set after [worst_slack -min]
    set out [open $eco_dir/verify.txt w]
    puts $out [format "setup ECO: hold wns at FF %.1f ps before, %.1f ps after" $before $after]
    close $out
    if {$after < min($before, $::env(VT_ECO_HOLD_FLOOR))} {
      utl::error FLW 121 "the setup ECO left hold at FF at $after ps, from $before ps"
    }
  }
}
