# optimize_mirroring walks a map keyed by net address, so the order in which
# it tries cells, and with it the result, changes from one run to the next.
# This pass flips each movable cell about its vertical axis where that
# shortens the bounding boxes of its nets, in an order fixed by the nets'
# lengths and names. Nets above max_pins are left out of the sums.
proc mirror_cells {{max_pins 100}} {
  set block [ord::get_db_block]
  set lengths {}
  set ranked {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    dict set lengths [$net getName] $length
    lappend ranked [list [$net getName] $length $net]
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]]

  set before [tcl::mathop::+ {*}[dict values $lengths]]
  set tried {}
  set mirrored 0
  foreach item $ranked {
    foreach iterm [[lindex $item 2] getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $tried $name] || ![$inst isCore] || [$inst isFixed]} {
        continue
      }
      dict set tried $name 1
      set nets {}
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [dict exists $lengths [$net getName]]} {
          dict set nets [$net getName] $net
        }
      }
      set old 0
      dict for {net_name net} $nets {
        incr old [dict get $lengths $net_name]
      }
      set orient [$inst getOrient]
      $inst setLocationOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
      set new 0
      set updated {}
      dict for {net_name net} $nets {
        set box [$net getTermBBox]
        set length [expr {[$box dx] + [$box dy]}]
        dict set updated $net_name $length
        incr new $length
      }
      if {$new < $old} {
        dict for {net_name length} $updated {
          dict set lengths $net_name $length
        }
        incr mirrored
      } else {
        $inst setLocationOrient $orient
      }
    }
  }
  set after [tcl::mathop::+ {*}[dict values $lengths]]
  utl::info FLW 50 [format "mirrored %d of %d cells, net bounding boxes %.1f um to %.1f um" \
    $mirrored [dict size $tried] [microns $before] [microns $after]]
}
