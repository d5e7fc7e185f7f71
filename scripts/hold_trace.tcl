source flow/common.tcl
source flow/corners.tcl
set started [clock seconds]

if {![info exists ::env(PRE_HOLD_ODB)]} {
  utl::error FLW 308 "PRE_HOLD_ODB names no database to trace"
}
set database $::env(PRE_HOLD_ODB)
set out_dir [expr {[info exists ::env(TRACE_DIR)] ? $::env(TRACE_DIR) : [file dirname $database]}]
set cts_margin 5.0
set route_margin 20.0
set trace_limit 20.0
set trace_corner FF

# the view in which the clock tree stage repairs hold
read_db $database
read_corner_libraries
set ::clock_tree_built 1
# Parasitics are estimated before the SDC is read as well, because the port
# delays count from a register picked at the mean clock arrival, and the
# stage picks it on estimated wires.
set_clocked_parasitics
estimate_parasitics -placement
read_mode_constraints func
set_clocked_parasitics
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# the clock gate above a clock net, or free for the ungated tree
proc clock_gate {net} {
  set name [$net getName]
  if {[dict exists $::gates $name]} {
    return [dict get $::gates $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set gate free
  } else {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [string map {\\ ""} [$inst getName]]
    } else {
      set gate [clock_gate [[$inst findITerm A] getNet]]
    }
  }
  dict set ::gates $name $gate
  return $gate
}
set gates {}

# leaf buffer and gate of a register clock pin
proc clock_source {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf [[[$net getFirstOutput] getInst] getName]
  return [list $leaf [clock_gate $net]]
}

proc relation {launch capture} {
  if {[lindex $launch 0] eq [lindex $capture 0]} {
    return same_leaf
  }
  if {[lindex $launch 1] eq [lindex $capture 1]} {
    return same_gate
  }
  return cross_gate
}

proc bucket {slack} {
  if {$slack < 0} {
    return "<0"
  }
  if {$slack < $::cts_margin} {
    return "0-5"
  }
  return "5-20"
}

# Launch arrival is the earliest one at the launching clock pin, which is
# the fast corner's early arrival. Uncertainty and reconvergence credit are
# solved from the reported skew and required time, and a path whose
# uncertainty does not come out at the SDC's figure marks a wrong launch.
proc trace_path {path_end} {
  set path [$path_end path]
  set end_pin [$path_end pin]
  set end_port [get_property $end_pin lib_pin_name]
  set start_pin [[$path start_path] pin]
  set start_name [get_full_name $start_pin]
  set capture_pin [[$path_end target_clk_path] pin]
  set capture [ps [$path_end target_clk_delay]]
  set hold [ps [$path_end margin]]
  set arrival [ps [$path_end data_arrival_time]]
  set required [ps [$path_end data_required_time]]
  set row [dict create pin $end_pin endpoint [get_full_name $end_pin] start $start_name \
    slack [ps [$path_end slack]] hold $hold capture_pin [get_full_name $capture_pin] \
    capture $capture launch_pin - launch - crpr - skew - data - \
    launch_leaf - launch_gate - relation port]
  lassign [clock_source $capture_pin] capture_leaf capture_gate
  dict set row capture_leaf $capture_leaf
  dict set row capture_gate $capture_gate

  set pins [$path pins]
  set start_index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start_name]
  set start_is_port [expr {[get_ports -quiet $start_name] ne ""}]
  if {$start_is_port || $start_index < 0 || $start_index + 1 >= [llength $pins]} {
    set kind port
  } else {
    set launch_pin [lindex $pins [expr {$start_index + 1}]]
    set vertex [lindex [$launch_pin vertices] 0]
    set launch [ps [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
    set credit_and_uncertainty [expr {$launch - $capture - [ps [$path_end clk_skew]]}]
    set uncertainty_less_credit [expr {$required - $capture - $hold}]
    set uncertainty [expr {($credit_and_uncertainty + $uncertainty_less_credit) / 2}]
    set crpr [expr {($credit_and_uncertainty - $uncertainty_less_credit) / 2}]
    if {abs($uncertainty - $::hold_uncertainty) > 0.01} {
      lappend ::bad_launches [get_full_name $end_pin]
    }
    lassign [clock_source $launch_pin] launch_leaf launch_gate
    dict set row launch_pin [get_full_name $launch_pin]
    dict set row launch $launch
    dict set row crpr $crpr
    dict set row skew [expr {$capture - $launch - $crpr}]
    dict set row data [expr {$arrival - $launch}]
    dict set row launch_leaf $launch_leaf
    dict set row launch_gate $launch_gate
    dict set row relation [relation [list $launch_leaf $launch_gate] [list $capture_leaf $capture_gate]]
    set kind register
  }

  set start_port [get_property $start_pin lib_pin_name]
  set end_cell [get_property [get_cells -of_objects $end_pin] ref_name]
  if {$end_port eq "SI"} {
    if {$kind eq "register" && $start_port eq "QN"} {
      dict set row class scan_hop
    } elseif {$kind eq "port"} {
      dict set row class scan_port
    } else {
      dict set row class scan_other
    }
  } elseif {$end_port eq "D"} {
    dict set row class data_pin
  } elseif {[string match fakeram* $end_cell]} {
    dict set row class macro_input
  } else {
    dict set row class other
  }
  return $row
}

set sdc [open constraints/func/clk_core.sdc]
if {![regexp {set_clock_uncertainty -hold (\S+)} [read $sdc] line hold_uncertainty]} {
  utl::error FLW 303 "no hold uncertainty found for clk_core"
}
close $sdc
set bad_launches {}

# every path at the fast corner, one per endpoint
set path_ends [find_timing_paths -path_delay min -corner $trace_corner -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows {}
set hops {}
foreach path_end $path_ends {
  set slack [ps [$path_end slack]]
  set end_port [get_property [$path_end pin] lib_pin_name]
  if {$slack >= $trace_limit && $end_port ne "SI"} {
    continue
  }
  set row [trace_path $path_end]
  if {[dict get $row class] eq "scan_hop"} {
    dict set hops [dict get $row endpoint] $row
  }
  if {$slack < $trace_limit} {
    lappend rows [list $slack $row]
  }
}
if {[llength $bad_launches] > 0} {
  utl::error FLW 304 "[llength $bad_launches] paths with an unexpected launch arrival, first [lindex $bad_launches 0]"
}

# endpoint table
set columns {endpoint class relation start slack slack_less_cts slack_less_route bucket
  launch_pin launch_leaf launch_gate capture_pin capture_leaf capture_gate
  launch capture crpr skew hold data}
set table [open $out_dir/hold_trace.tsv w]
puts $table [join $columns \t]
set rows [lmap item [lsort -real -index 0 $rows] {lindex $item 1}]
foreach row $rows {
  set slack [dict get $row slack]
  dict set row slack_less_cts [expr {$slack - $cts_margin}]
  dict set row slack_less_route [expr {$slack - $route_margin}]
  dict set row bucket [bucket $slack]
  set fields {}
  foreach column $columns {
    set value [dict get $row $column]
    lappend fields [expr {[string is double -strict $value] ? [format %.3f $value] : $value}]
  }
  puts $table [join $fields \t]
}
close $table

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {round($fraction * ([llength $sorted] - 1))}]]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set summary {}
proc say {line} {
  puts $line
  lappend ::summary $line
}

# counts by class and margin bucket
set stage_count [llength [find_timing_paths -path_delay min -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $cts_margin]]
say "Hold endpoints at $trace_corner below $trace_limit ps: [llength $rows]\
 (below $cts_margin ps at any corner: $stage_count, the count the stage's hold repair starts from)"
say ""
say [format "%-12s %-11s %6s %6s %6s %6s %8s %8s %7s %7s %6s" class relation "<0" "0-5" "5-20" total \
  "need@5" "need@20" data skew hold]
set groups {}
foreach row $rows {
  dict lappend groups "[dict get $row class] [dict get $row relation]" $row
}
set totals {"<0" 0 "0-5" 0 "5-20" 0}
foreach key [lsort [dict keys $groups]] {
  set counts {"<0" 0 "0-5" 0 "5-20" 0}
  set need_cts 0.0
  set need_route 0.0
  foreach row [dict get $groups $key] {
    set slack [dict get $row slack]
    dict incr counts [bucket $slack]
    dict incr totals [bucket $slack]
    set need_cts [expr {$need_cts + max(0.0, $cts_margin - $slack)}]
    set need_route [expr {$need_route + max(0.0, $route_margin - $slack)}]
  }
  set members [dict get $groups $key]
  set data {}
  set skew {}
  foreach row $members {
    if {[dict get $row data] ne "-"} {
      lappend data [dict get $row data]
      lappend skew [dict get $row skew]
    }
  }
  set data [mean $data]
  set skew [mean $skew]
  set hold [mean [lmap row $members {dict get $row hold}]]
  say [format "%-12s %-11s %6d %6d %6d %6d %8.0f %8.0f %7.1f %7.1f %6.1f" {*}$key \
    [dict get $counts "<0"] [dict get $counts "0-5"] [dict get $counts "5-20"] [llength $members] \
    $need_cts $need_route $data $skew $hold]
}
say [format "%-24s %6d %6d %6d %6d" total [dict get $totals "<0"] [dict get $totals "0-5"] \
  [dict get $totals "5-20"] [llength $rows]]
say "need@5 and need@20: summed delay (ps) missing to a 5 ps and a 20 ps margin;\
 data, skew, hold: means in ps, with slack = data - skew - $hold_uncertainty ps uncertainty - hold"

# every scan hop of the chains, failing or not
set chains [open $build/scan_chains.txt]
gets $chains
set previous {}
set chain_hops {}
set missing {}
while {[gets $chains line] >= 0} {
  if {![regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position name inverted]} {
    utl::error FLW 305 "unreadable line in scan_chains.txt: $line"
  }
  set name [string map {\\ ""} $name]
  if {[dict exists $previous $chain]} {
    set endpoint $name/SI
    if {![dict exists $hops $endpoint]} {
      lappend missing $endpoint
    } elseif {[dict get $hops $endpoint start] ne "[dict get $previous $chain]/QN"} {
      lappend missing "$endpoint from [dict get $hops $endpoint start]"
    } else {
      set hop [dict get $hops $endpoint]
      dict set hop chain $chain
      dict set hop position $position
      lappend chain_hops $hop
    }
  }
  dict set previous $chain $name
}
close $chains
if {[llength $missing] > 0} {
  utl::error FLW 306 "[llength $missing] chain hops without a timed QN to SI path, first [lindex $missing 0]"
}

set table [open $out_dir/scan_hops.tsv w]
set columns {chain position start endpoint relation launch_leaf capture_leaf launch_gate capture_gate slack skew crpr hold data}
puts $table [join $columns \t]
foreach hop $chain_hops {
  set fields {}
  foreach column $columns {
    set value [dict get $hop $column]
    lappend fields [expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.3f $value] : $value}]
  }
  puts $table [join $fields \t]
}
close $table

say ""
say "Scan hops in build/scan_chains.txt: [llength $chain_hops], all timed QN to SI at $trace_corner"
say [format "%-11s %6s %6s %6s %6s %6s   %-40s %-40s" relation hops "<0" "<5" "<20" share \
  "skew min p10 p50 p90 max (ps)" "slack min p10 p50 p90 max (ps)"]
set by_relation {}
foreach row $chain_hops {
  dict lappend by_relation [dict get $row relation] $row
}
set failure_rates {}
foreach relation {same_leaf same_gate cross_gate} {
  set members [expr {[dict exists $by_relation $relation] ? [dict get $by_relation $relation] : {}}]
  set skews [lsort -real [lmap row $members {dict get $row skew}]]
  set slacks [lsort -real [lmap row $members {dict get $row slack}]]
  set fails {0 0 5 0 20 0}
  foreach slack $slacks {
    foreach limit {0 5 20} {
      if {$slack < $limit} {
        dict incr fails $limit
      }
    }
  }
  set count [llength $members]
  foreach limit {0 5 20} {
    dict set failure_rates $relation $limit [expr {$count ? double([dict get $fails $limit]) / $count : 0.0}]
  }
  set skew_line [join [lmap fraction {0 0.1 0.5 0.9 1} {format %.1f [percentile $skews $fraction]}] " "]
  set slack_line [join [lmap fraction {0 0.1 0.5 0.9 1} {format %.1f [percentile $slacks $fraction]}] " "]
  say [format "%-11s %6d %6d %6d %6d %5.1f%%   %-40s %-40s" $relation $count [dict get $fails 0] \
    [dict get $fails 5] [dict get $fails 20] [expr {100.0 * $count / [llength $chain_hops]}] $skew_line $slack_line]
}

# A chain ordered by the tree changes leaf only where a cluster ends and
# gate only where a gate's flops end. Cutting the order into chains can only
# remove such hops, so these counts are an upper bound.
set leaves {}
set gate_groups {}
foreach row $chain_hops {
  dict set leaves [dict get $row launch_leaf] 1
  dict set leaves [dict get $row capture_leaf] 1
  dict set gate_groups [dict get $row launch_gate] 1
  dict set gate_groups [dict get $row capture_gate] 1
}
set cross_gate_hops [expr {[dict size $gate_groups] - 1}]
set cross_leaf_hops [expr {[dict size $leaves] - 1}]
set ordered_hops [dict create \
  same_leaf [expr {[llength $chain_hops] - $cross_leaf_hops}] \
  same_gate [expr {$cross_leaf_hops - $cross_gate_hops}] \
  cross_gate $cross_gate_hops]
say ""
say "Tree-order restitch: [dict size $leaves] leaf clusters and [dict size $gate_groups] gate groups hold\
 chain flops, so at most $cross_leaf_hops hops change leaf and $cross_gate_hops change gate."
say "Failing hops at the present rate of each relation (tree order is an estimate):"
foreach limit {0 5 20} {
  set projected 0.0
  dict for {relation count} $ordered_hops {
    set projected [expr {$projected + $count * [dict get $failure_rates $relation $limit]}]
  }
  set now [tcl::mathop::+ {*}[lmap row $chain_hops {expr {[dict get $row slack] < $limit}}]]
  say [format "  slack below %2d ps: %5d now, about %5.0f in tree order" $limit $now $projected]
}

# worst paths in full
set worst {}
foreach row $rows {
  set class [dict get $row class]
  set kind [expr {[string match scan_* $class] ? $class : "functional"}]
  if {![dict exists $worst $kind]} {
    dict set worst $kind [dict get $row pin]
  }
  if {![dict exists $worst $class]} {
    dict set worst $class [dict get $row pin]
  }
}
set reports [open $out_dir/hold_trace_paths.txt w]
say ""
say "Worst paths at $trace_corner (full reports in hold_trace_paths.txt):"
foreach kind {scan_hop functional data_pin} {
  if {![dict exists $worst $kind]} {
    continue
  }
  set pin [dict get $worst $kind]
  tee -variable text -quiet [list report_checks -path_delay min -corner $trace_corner -format full_clock_expanded \
    -to $pin -digits 3]
  puts $reports $text
  if {$kind eq "data_pin"} {
    continue
  }
  say "$kind [get_full_name $pin]"
  foreach line [split $text \n] {
    if {[regexp {/(CLK|clk) \((SDF|DFF|fakeram)|reconvergence|library hold time|slack \(} $line]} {
      say "  [string trimright $line]"
    }
  }
}
close $reports

set file [open $out_dir/hold_trace_summary.txt w]
puts $file [join $summary \n]
close $file
utl::info FLW 307 "hold trace written to $out_dir in [expr {[clock seconds] - $started}] s"
