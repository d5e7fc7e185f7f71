# One corner to a session, as sign-off reads them. With two corners loaded
# the first Liberty read of a cell sets its arcs, and the RVT XOR2, XNOR2
# and HAxp5 arcs differ between SS and FF.

suppress_message STA 1212

proc eco2_timing_corners_loaded {} {
  set corners {}
  foreach library [get_libs -quiet *] {
    if {[regexp {_(SS|TT|FF)_} [get_name $library] -> corner] && $corner ni $corners} {
      lappend corners $corner
    }
  }
  return $corners
}

# every flavor of the standard cells and the macros' typical view
proc eco2_timing_read_libraries {corner} {
  if {$corner ni {SS TT FF}} {
    utl::error FLW 350 "unknown corner $corner"
  }
  set loaded [eco2_timing_corners_loaded]
  if {[llength $loaded] > 0} {
    utl::error FLW 351 "libraries of $loaded are loaded already; open a new session for $corner"
  }
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach flavor $::env(LIB_FLAVORS) {
    set vt [dict get {L LVT R RVT SL SLVT} $flavor]
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty $library_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::env(MACRO_MASTERS) {
    read_liberty $library_dir/$macro.lib
  }
}

proc eco2_timing_read_parasitics {spef} {
  if {![file exists $spef]} {
    utl::error FLW 352 "no parasitics at $spef"
  }
  read_spef $spef
  set ::eco2_timing_spef $spef
}

# Constraints that name nothing only warn in OpenSTA, and here they stop the
# session. The mean clock arrival that sets the port delays is measured
# while the SDC is read, so the parasitics must be in place by then.
proc eco2_timing_read_constraints {mode sdc} {
  if {![info exists ::eco2_timing_spef]} {
    utl::error FLW 353 "read the parasitics before the $mode constraints"
  }
  set ::clock_tree_built 1
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages \n] {
    if {[regexp {^\[WARNING STA-\d+\].*(not found|no valid objects|matched)} $line]} {
      utl::error FLW 354 "$mode constraints match nothing: $line"
    }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set ::eco2_timing_mode $mode
  set ::eco2_timing_sdc $sdc
}

# A load set by the SDC after the arrival was measured is timed wrongly
# until the parasitics are read again, so they are read twice.
proc eco2_timing_session {odb corner mode sdc spef} {
  read_db $odb
  eco2_timing_read_libraries $corner
  eco2_timing_read_parasitics $spef
  eco2_timing_read_constraints $mode $sdc
  read_spef $spef
  set ::eco2_timing_odb $odb
  set ::eco2_timing_corner $corner
}

# Drivers without parasitics whose net reaches a load. Spare outputs and
# the memories' unused read bits drive nothing and are left out.
proc eco2_timing_unannotated {} {
  tee -variable report -quiet {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    utl::error FLW 355 "no parasitic annotation report"
  }
  set block [ord::get_db_block]
  set count 0
  foreach line [lrange [split [string trim $report] \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Figures in ps, three decimals, one item to a line:
#   setup wns WNS tns TNS
#   hold wns WNS tns TNS
proc eco2_timing_summary {} {
  set lines [list "session [file normalize $::eco2_timing_odb]" \
    "corners [eco2_timing_corners_loaded]" \
    "mode $::eco2_timing_mode" \
    "corner $::eco2_timing_corner" \
    "sdc [file normalize $::eco2_timing_sdc]" \
    "spef [file normalize $::eco2_timing_spef]" \
    "unannotated [eco2_timing_unannotated]"]
  foreach {check side} {setup max hold min} {
    lappend lines [format "%s wns %.3f tns %.3f" $check [worst_slack -$side] [total_negative_slack -$side]]
  }
  return $lines
}

# worst setup and hold slack of the paths that the options select
proc eco2_timing_slack {label args} {
  set lines {}
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend lines [format "path %s %s none" $label $check]
      continue
    }
    set path [lindex $paths 0]
    lappend lines [format "path %s %s %.3f %s %s" $label $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}
